# board: the ports are the pads' outside pins
set board_inputs [get_ports {CLK RST_N TEST_MODE SCAN_EN REQ_READY TILE_CLK TILE_DATA[*] TILE_VALID TCK TMS TDI TRST_N BD_*}]
set board_outputs [get_ports {REQ_CLK REQ_DATA[*] REQ_VALID IRQ TILE_AFULL TDO PIX_CLK_* PIX_DATA_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs
set_load 5.0 $board_outputs

# margins for every clock and corner
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
