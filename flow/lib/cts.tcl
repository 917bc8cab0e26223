source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
set_thread_count $threads

load_corners {slow fast}
read_db $build/3_place.odb
read_sdc $sdc(func)
source flow/lib/rc.tcl
source flow/soroti/repair.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use

source flow/soroti/clock.tcl
estimate_parasitics -placement
detailed_placement
report_stage tree
write_db $build/4_1_tree.odb

# setup at slow, then hold at fast; a setup round stops after about 1,200 moves here
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.03 -repair_tns 100 -verbose
detailed_placement

# legalizing the hold buffers moves cells in crowded rows, so setup is repaired once more
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $build/4_cts.odb
save_image -resolution 3.0 -display_option {{Nets/Signal} false} $reports/cts.png
