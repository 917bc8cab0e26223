# clocks
create_clock -name CLK -period 8.695 [get_ports CLK]
create_clock -name TILE_CLK -period 10.0 [get_ports TILE_CLK]
create_clock -name TCK -period 100.0 [get_ports TCK]

# forwarded clocks, divided from CLK and timed at their own pins
create_generated_clock -name REQ_CLK -source [get_ports CLK] -divide_by 2 [get_ports REQ_CLK]
foreach station {C M Y K} {
    create_generated_clock -name PIX_CLK_$station -source [get_ports CLK] -divide_by 18 [get_ports PIX_CLK_$station]
}

# functional mode: scan and test muxes off
set_case_analysis 0 [get_ports TEST_MODE]
set_case_analysis 0 [get_ports SCAN_EN]

source constraints/board.sdc

# tile port on TILE_CLK
set_input_delay -clock TILE_CLK -max 4.5 [get_ports {TILE_DATA[*] TILE_VALID}]
set_input_delay -clock TILE_CLK -min 0.0 [get_ports {TILE_DATA[*] TILE_VALID}]

# the sender takes TILE_AFULL through its own synchronizer, so only its path to the pad is bounded
set_max_delay -ignore_clock_latency 10.0 -to [get_ports TILE_AFULL]
set_false_path -hold -to [get_ports TILE_AFULL]

# TILE_DATA[3:0] also feed the scan inputs of the four chains' first flip-flops through scan-mode
# hold delay cells. SCAN_EN (held at 0 here) never selects scan inputs in this mode, and scan mode
# times them, so TILE_CLK's paths to them keep only a loose bound. Named from the clock, the tile
# inputs stay synchronous to TILE_CLK.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks TILE_CLK] -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name==SCD"]

# request port on REQ_CLK
set_output_delay -clock REQ_CLK -max 7.0 [get_ports {REQ_DATA[*] REQ_VALID}]
set_output_delay -clock REQ_CLK -min 0.0 [get_ports {REQ_DATA[*] REQ_VALID}]
set_input_delay -clock REQ_CLK -max 8.0 [get_ports REQ_READY]
set_input_delay -clock REQ_CLK -min 0.0 [get_ports REQ_READY]

# REQ_DATA and REQ_VALID change only on the CLK edge on which REQ_CLK falls, so the next change
# comes one CLK cycle after the REQ_CLK edge that samples them; a testbench assertion checks this
set_multicycle_path -hold 1 -start -from [get_clocks CLK] -to [get_ports {REQ_DATA[*] REQ_VALID}]

# REQ_READY is sampled only on the CLK edge on which REQ_CLK rises, two CLK cycles after
# the REQ_CLK edge that launched it; a testbench assertion checks that the RTL never samples it between
set_multicycle_path -setup 2 -from [get_ports REQ_READY]
set_multicycle_path -hold 1 -from [get_ports REQ_READY]

# laser ports on PIX_CLK_C, _M, _Y, _K
foreach station {C M Y K} {
    set_output_delay -clock PIX_CLK_$station -max 70.0 [get_ports PIX_DATA_${station}[*]]
    set_output_delay -clock PIX_CLK_$station -min 0.0 [get_ports PIX_DATA_${station}[*]]
}

# PIX_DATA changes only on the CLK edge on which its PIX_CLK falls (or nine cycles ahead of a line's
# first rising edge), so it is launched nine CLK cycles before the edge that samples it and holds
# until nine cycles after; a testbench assertion checks this
set_multicycle_path -setup 9 -start -from [get_clocks CLK] -to [get_ports {PIX_DATA_*}]
set_multicycle_path -hold 17 -start -from [get_clocks CLK] -to [get_ports {PIX_DATA_*}]

# interrupt: level, read by the host at any time, so only its path to the pad is bounded
set_max_delay -ignore_clock_latency 8.695 -to [get_ports IRQ]
set_false_path -hold -to [get_ports IRQ]

# JTAG on TCK
set_input_delay -clock TCK -max 40.0 [get_ports {TDI TMS}]
set_input_delay -clock TCK -min 0.0 [get_ports {TDI TMS}]
set_output_delay -clock TCK -max 40.0 [get_ports TDO]
set_output_delay -clock TCK -min 0.0 [get_ports TDO]

# asynchronous inputs: beam detect reaches only its synchronizers, RST_N the reset synchronizers and TRST_N
# the TAP's asynchronous clears, so only the wire to them is bounded
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {BD_C BD_M BD_Y BD_K RST_N TRST_N}]
set_false_path -hold -from [get_ports {BD_C BD_M BD_Y BD_K RST_N TRST_N}]

# clock domain crossings: Gray pointers and handshakes through synchronizers, bounded to one CLK period
# so that the bits of a pointer or a held word arrive within one capture cycle of each other
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks TILE_CLK] -to [get_clocks CLK]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks CLK] -to [get_clocks TILE_CLK]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks TCK] -to [get_clocks CLK]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks CLK] -to [get_clocks TCK]
set_false_path -hold -from [get_clocks TILE_CLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks TILE_CLK]
set_false_path -hold -from [get_clocks TCK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks TCK]
