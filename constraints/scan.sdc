# clocks: shift and capture at 25 MHz on CLK, which also feeds the TILE_CLK tree in test mode;
# the TAP keeps TCK
create_clock -name CLK -period 40.0 [get_ports CLK]
create_clock -name TCK -period 100.0 [get_ports TCK]

# test mode selects CLK at the TILE_CLK mux and RST_N at every reset synchronizer; SCAN_EN stays timed
set_case_analysis 1 [get_ports TEST_MODE]

source constraints/board.sdc

# tester pins on CLK: scan enable, scan inputs on TILE_DATA[3:0] and outputs on PIX_DATA_x[0],
# and the functional pins around the capture cycle
set tester_inputs [get_ports {SCAN_EN TILE_DATA[*] TILE_VALID REQ_READY}]
set tester_outputs [get_ports {REQ_CLK REQ_DATA[*] REQ_VALID PIX_CLK_* PIX_DATA_*}]

# The tester changes its inputs 8 ns (20% of the period) or more after CLK at the pin. Changing
# them with the edge would need about 3 ns of hold delay at REQ_READY, more than the functional
# budget against REQ_CLK leaves (signoff-4: -1.98 ns behind six delay cells).
set_input_delay -clock CLK -max 16.0 $tester_inputs
set_input_delay -clock CLK -min 8.0 $tester_inputs
set_output_delay -clock CLK -max 16.0 $tester_outputs
set_output_delay -clock CLK -min 0.0 $tester_outputs

# level outputs that the host and the tile sender read at any time, so only their path to the pad is bounded
set_max_delay -ignore_clock_latency 8.695 -to [get_ports {IRQ TILE_AFULL}]
set_false_path -hold -to [get_ports {IRQ TILE_AFULL}]

# JTAG on TCK
set_input_delay -clock TCK -max 40.0 [get_ports {TDI TMS}]
set_input_delay -clock TCK -min 0.0 [get_ports {TDI TMS}]
set_output_delay -clock TCK -max 40.0 [get_ports TDO]
set_output_delay -clock TCK -min 0.0 [get_ports TDO]

# asynchronous inputs: beam detect reaches only its synchronizers, RST_N every reset through the test
# bypass and TRST_N the TAP's asynchronous clears, so only the wire to them is bounded
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {BD_C BD_M BD_Y BD_K RST_N TRST_N}]
set_false_path -hold -from [get_ports {BD_C BD_M BD_Y BD_K RST_N TRST_N}]

# TAP handshakes through synchronizers, bounded to one functional CLK period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks TCK] -to [get_clocks CLK]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks CLK] -to [get_clocks TCK]
set_false_path -hold -from [get_clocks TCK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks TCK]
