source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
set_thread_count $threads

load_libraries slow
read_db $build/2_floorplan.odb
read_sdc $sdc(func)
source flow/lib/rc.tcl
source flow/soroti/repair.tcl

# the test pins stay free while nets are buffered, since case analysis would leave their nets
# unrepaired; SCAN_EN stays free after that too, so that shift paths are seen
unset_case_analysis [get_ports {TEST_MODE SCAN_EN}]
set_routing_layers -signal [join $signal_layers -]

# one tie cell for each tied pin
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# buffer trees sized by gain ahead of placement, where the mapped netlist has none
repair_design -pre_placement

# global placement, then chains stitched by location
global_placement -density $place_density -skip_io -timing_driven
scan_stitch [lmap k {0 1 2 3} {set _ pad_TILE_DATA_$k}] \
    {pad_PIX_DATA_C_0 pad_PIX_DATA_M_0 pad_PIX_DATA_Y_0 pad_PIX_DATA_K_0}

# electrical repair, legal placement, then setup repair; the margins and the wire length cover
# what the estimate misses against extraction (sign-off found 250 fF on a 545 um net of an o21ai_1)
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
set_case_analysis 0 [get_ports TEST_MODE]

# before the tree exists, a forwarded clock's edge at its pin lacks the delay of its divider flop
# and of its pad, which the data beside it has: give it that delay, measured here, as source latency
# (the clock tree stage reads the constraints afresh)
foreach clock {REQ_CLK PIX_CLK_C PIX_CLK_M PIX_CLK_Y PIX_CLK_K} {
    set path [find_timing_paths -through [get_pins pad_$clock/c2p] -unconstrained]
    set delay [get_property [lindex [get_property $path points] end] arrival]
    set_clock_latency -source $delay [get_clocks $clock]
    puts "$clock reaches its pin [format %.3f $delay] ns after CLK"
}

# a round of setup repair stops after about 1,200 moves on this design, so it gets a second one
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
set file [open $reports/place_timing.txt w]
puts $file "worst setup slack [format %.3f [worst_slack -max]] ns, total negative slack [format %.3f [total_negative_slack -max]] ns"
close $file
report_checks -path_delay max -format end -group_path_count 20 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
puts "placed: worst setup slack [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"

# supply pins of the cells added by repair
global_connect

write_db $build/3_place.odb
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/placed.png
