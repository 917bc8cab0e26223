source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/decap.tcl
source flow/lib/block_diodes.tcl
set_thread_count $threads

load_corners {slow fast}
read_db $build/4_spares.odb
read_built_constraints

# Decap stays where the spares stage put it. Legalization after repair pushed it out of the rows
# beside the memories, where repeaters crowd in (route-6: 343 of 370 um2 of decap in one window
# fell to 203, and the window to 5.5%).
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

source flow/lib/rc.tcl
source flow/soroti/repair.tcl
set_dont_use $dont_use

# Metal2 and Metal3 keep most of their room for the detailed router's pin access; Metal5 has
# already lost its straps and the memories' blockages
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc route_or_stop {report} {
    global build reports
    if {[catch {global_route -congestion_iterations 50 -congestion_report_file $report -verbose} message]} {
        write_db $build/5_1_grt-failed.odb
        save_congestion_image $reports/congestion.png
        error $message
    }
}

proc save_congestion_image {file} {
    save_image -resolution 3.0 -display_option {{Heat Maps/Routing Congestion} true} $file
}

# every pad terminal has two pins, its bond pad and a 3 um strip where that meets the pad; the
# router accepts one pin a terminal, so the strip goes
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins {}
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend pins [list [expr {double([$box dx]) * [$box dy]}] $pin]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 1 end] {
        odb::dbBPin_destroy [lindex $entry 1]
    }
}

# electrical repair on placement estimates before routing: done on global routes, every repeater
# routed its nets again, and the stage had not finished repair_design after 50 minutes
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $electrical_margin -cap_margin $electrical_margin
place_memory_input_diodes
block_diodes
detailed_placement

pin_access
route_or_stop $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# timing repair on routed wires, where only changed nets are routed again; route repair closes the
# rest on extracted parasitics, so no setup margin is taken here. Hold takes 0.1 ns: the shift paths
# of signoff-2 lost 0.06 ns between the global routes and extraction (-0.035 ns, fast corner).
# repair_timing routes the nets that it changes itself, by an incremental routing of its own while
# the parasitics come from global routes. With an incremental routing opened around it as well, the
# stage stopped at the end of that routing with an edge usage of 65,535 (GRT-0228, route-11 and
# route-12), so the incremental routing here covers only the legalization.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# antennas: diodes where the ratio runs over, then the touched nets again
global_route -start_incremental
block_diodes
repair_antennas_released sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antenna.rpt
top_up_decap
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt

estimate_parasitics -global_routing
report_stage grt
save_congestion_image $reports/congestion.png
write_db $build/5_1_grt.odb
