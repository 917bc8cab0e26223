source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
set_thread_count $threads

load_libraries slow
read_db $build/2_floorplan.odb
read_sdc $sdc(func)
source flow/lib/rc.tcl
source flow/soroti/repair.tcl

# the placement stage's first steps, to the chains stitched by location, then legalized so that
# the floorplan check can read cells in rows; memory pin buffers and repair follow in that stage only
unset_case_analysis [get_ports {TEST_MODE SCAN_EN}]
set_routing_layers -signal [join $signal_layers -]

foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}
repair_design -pre_placement

global_placement -density $place_density -skip_io -timing_driven
scan_stitch [lmap k {0 1 2 3} {set _ pad_TILE_DATA_$k}] \
    {pad_PIX_DATA_C_0 pad_PIX_DATA_M_0 pad_PIX_DATA_Y_0 pad_PIX_DATA_K_0}

# estimated slack at the slow corner, for the record only
set_case_analysis 0 [get_ports TEST_MODE]
estimate_parasitics -placement
puts "global placement: worst setup slack [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"

detailed_placement
global_connect
write_db $build/3_gpl.odb
