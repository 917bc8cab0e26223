# faults planted in a good database, sourced after its parasitics

# the PIX_CLK_C pad three times slower
set_timing_derate -late -cell_delay 3.0 [get_cells pad_PIX_CLK_C]

# BD_M cut from its synchronizer
set_disable_timing -from pad -to p2c [get_cells pad_BD_M]
