# bit 6 of the BIST write data of station M's bank 1 (SRAM 3) is stuck at 0

set macro NULL
foreach inst [$block getInsts] {
    if {[string match *u_station_m.*u_bank1.u_macro [$inst getName]]} {
        set macro $inst
    }
}
set low [odb::dbNet_create $block fault_bist_low]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] fault_bist_tie]
[$tie findITerm L_LO] connect $low

set pin [$macro findITerm {A_BIST_DIN[6]}]
$pin disconnect
$pin connect $low
puts "fault: [$macro getName] A_BIST_DIN\[6\] tied low"
