# IRQ comes from a flip-flop that no reset reaches and that only holds its own state

set clock [[[$block findInst pad_CLK] findITerm p2c] getNet]
set state [odb::dbNet_create $block fault_irq_state]
set high [odb::dbNet_create $block fault_irq_high]

set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] fault_irq_tie]
[$tie findITerm L_HI] connect $high

set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] fault_irq_reg]
[$flop findITerm CLK] connect $clock
[$flop findITerm RESET_B] connect $high
[$flop findITerm D] connect $state
[$flop findITerm Q] connect $state

set pin [[$block findInst pad_IRQ] findITerm c2p]
$pin disconnect
$pin connect $state
puts "fault: IRQ driven by [$flop getName], which no reset reaches"
