source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

# one mode a session, since constraints once read stay
set views $::env(VIEWS)
set mode $::env(MODE)
load_libraries typ
read_db $build/6_final.odb
read_sdc $sdc($mode)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${top}_$mode.sdc
puts "views: constraints of $top in $mode written"
