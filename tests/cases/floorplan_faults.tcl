# faults planted in a good placed database, one for each group of the floorplan check

# a signal layer above Metal5
set signal_layers {Metal2 TopMetal1}

# a cell in the process monitor keep-out
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        $inst setLocation [expr {[$core xMin] + [dbu 100.0]}] [expr {[$core yMax] - [dbu 100.0]}]
        break
    }
}

# two north pads swapped
set first [$block findInst pad_TMS]
set second [$block findInst pad_TDI]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
set location [$first getLocation]
$first setLocation {*}[$second getLocation]
$second setLocation {*}$location

# a memory turned by 90 degrees
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# a scan chain cut
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
        break
    }
}
