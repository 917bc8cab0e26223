source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

set views $::env(VIEWS)
file mkdir $views
read_db $build/6_final.odb
set block [ord::get_db_block]

# The plain netlist leaves out every cell without signal pins, as sign-off's export does. The one
# with supply pins keeps decap and the supply pads, and leaves out only fill, I/O filler and corners.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
set spacers [lsearch -all -inline -regexp $physical {^sg13g2_(fill_|Filler|Corner)}]
puts "views: cells of [llength $physical] masters left out of $top.v: [lsort $physical]"
puts "views: cells of [llength $spacers] masters left out of $top.pg.v: [lsort $spacers]"

# netlists
write_verilog -remove_cells $physical $views/$top.v
write_verilog -include_pwr_gnd -remove_cells $spacers $views/$top.pg.v

# extraction as sign-off makes it: the kit's rules with its resistance per cut
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set typical $views/$top.rcx.spef
write_spef $typical

# Sign-off scales the typical extraction's capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one through the SPEF's C_UNIT, so each corner's file differs only in that line.
set in [open $typical]
set text [read $in]
close $in
if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "views: the extraction's SPEF does not give its capacitance in PF"
}
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
    set out [open $views/${top}_$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
}
unset text
file delete $typical

# abstract: pins on the bond pads, every used layer blocked elsewhere
write_abstract_lef -bloat_occupied_layers $views/$top.lef

puts "views: netlists, parasitics and abstract of $top written to $views"
