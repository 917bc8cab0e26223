source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
set_thread_count $threads

load_corners {slow fast}
read_db $build/4_cts.odb
source flow/lib/rc.tcl
source flow/soroti/repair.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use

# scan mode on the built tree: the tester drives SCAN_EN and the scan inputs against CLK at its
# pin, while the tree delivers CLK 1.3 to 2.1 ns later, so those inputs need hold delay. Only
# pins that the functional paths do not use (SE, and SI of the first flop of each chain) are
# expected to take buffers.
set ::clock_tree_built 1
read_sdc $sdc(scan)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage scan_tree

repair_timing -hold -hold_margin 0.03 -repair_tns 100 -verbose
detailed_placement

# A chain's first scan input lost 0.18 ns of hold between placement and routing (signoff-2: -0.148 ns
# at the slow corner), so the SCD pins that the tester drives from a port get a margin; no
# functional path passes them.
set scan_in_margin 0.2

# repair_timing stops (RSZ-0064) with about a dozen endpoints behind the input pads still short,
# scan inputs at SCD and the tile and request inputs that test mode clocks from CLK; each gets
# delay cells of its own, one a round, until both corners hold
set delayed 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $scan_in_margin] {
        set from_port [expr {[string first / [get_full_name [get_property $path startpoint]]] < 0}]
        if {[get_property $path slack] < 0.0 || ($from_port && [get_property [get_property $path endpoint] name] eq "SCD")} {
            lappend paths $path
        }
    }
    puts "scan_hold: round $round, [llength $paths] endpoints short"
    if {![llength $paths]} {
        break
    }
    foreach path $paths {
        set pin [get_property $path endpoint]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        incr delayed
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [location $inst] \
            -buffer_name scan_hold_$delayed -net_name scan_hold_$delayed
    }
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_stage scan_hold
write_db $build/4_scan.odb
