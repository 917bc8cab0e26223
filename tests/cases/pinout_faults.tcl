# faults planted in a good final database: pads that the pinout cannot classify and a cut chain

# an output pad of a drive strength that the ring does not use
[$block findInst pad_TDO] swapMaster [[ord::get_db] findMaster sg13g2_IOPadOut4mA]

# an input pad moved into the core
set core [$block getCoreArea]
set moved [$block findInst pad_BD_C]
$moved setPlacementStatus PLACED
$moved setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]

# a port that no function and no constraint name
[$block findBTerm IRQ] rename IRQ_SPARE

# chain 2 cut at its scan-out pad
[[$block findInst pad_PIX_DATA_Y_0] findITerm c2p] disconnect
