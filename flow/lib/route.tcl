source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/block_diodes.tcl
set_thread_count $threads

load_libraries slow
read_db $build/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# detailed routing on the global routes kept in the database
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -droute_end_iter 64 -verbose 1
write_db $build/5_route.odb

# the diodes that the global route missed, routed again, at most three rounds
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/route_antennas.txt]} {incr round} {
    repair_antennas_released sg13g2_antennanp -iterations 1
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    write_db $build/5_route.odb
}
check_antennas -report_file $reports/route_antennas.txt
global_connect
report_design_area
write_db $build/5_route.odb
