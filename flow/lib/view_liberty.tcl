source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

# One corner a session: with several corners loaded, a view takes the slow corner's clock latency
# and clock to output at the fast corner too.
set views $::env(VIEWS)
set corner $::env(CORNER)
load_libraries [lindex [split $corner _] 0]
read_db $build/6_final.odb

# write_timing_model counts a port's driving cell into every arc from it, so the board's drivers
# are left out of the functional constraints here
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc(func)
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

# OpenSTA reads a timing group whose related pin is an output as an error, and the model relates a
# forwarded clock's output to its own generated clock, so those clocks are deleted here and REQ_CLK
# and PIX_CLK_x are modelled as outputs of CLK
delete_generated_clock [get_clocks {REQ_CLK PIX_CLK_*}]
set_propagated_clock [all_clocks]

# derates and uncertainty belong to the analysis that reads the view, so the model has neither
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]

read_spef $views/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "views: timing model of $top at $corner written"
