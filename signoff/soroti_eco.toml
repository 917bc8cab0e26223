include = "signoff/soroti.limits.toml"
design = "$build/eco/design.json"
patience = 4

[vars]
build = "build/soroti"

# the change: the patched RTL synthesized, and the released routed database with spares rewired
[files]
synth = "$build/eco/synth/1_synth.v"
odb = "$build/eco/7_eco.odb"
gds = "$build/eco/7_eco.gds"

[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change after release rewires spare cells and keeps every mask below Metal1"

# nothing is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { TEST_MODE = 0, SCAN_EN = 0 }
stage = "layout"
reason = "scan flip-flops and chain stitching are added by the flow after synthesis"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["BD_C", "BD_M", "BD_Y", "BD_K"]
to = ["u_core.u_station_*.u_modulator.u_beam_detect_sync.sync_stage1"]
reason = "beam detect is asynchronous and enters each facet modulator through two flip-flops"

[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through one reset synchronizer in each of CLK and TILE_CLK"

[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["scan"]
reason = "TEST_MODE bypasses both reset synchronizers, so the tester drives the clear of every scanned register from the pin while it shifts and captures"

[[crossing]]
scheme = "other"
from = ["TRST_N"]
reason = "the TAP clear is released without a synchronizer. IEEE 1149.1 asks for TMS high while TRST_N rises, and with TMS high the controller stays in Test-Logic-Reset and every TCK register outside the synchronizers keeps its reset value, so a release close to a TCK edge changes nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tile_port.u_fifo.gen_sync[*].u_write_gray_sync.d", "u_core.u_tile_port.u_fifo.gen_sync[*].u_read_gray_sync.d"]
to = ["u_core.u_tile_port.u_fifo.gen_sync[*].u_write_gray_sync.sync_stage1", "u_core.u_tile_port.u_fifo.gen_sync[*].u_read_gray_sync.sync_stage1"]
reason = "the tile FIFO's write and read pointers are Gray coded, and each bit crosses through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tile_port.u_fifo.memory"]
to = ["u_core.tile_word"]
reason = "a tile FIFO word is written on the TILE_CLK edge that moves the write pointer past it, is read only after that pointer has passed its synchronizer, and is not written again before the synchronized read pointer has moved on"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tile_port.overflow_toggle"]
reason = "tile FIFO overflow events cross as a toggle, which is edge-detected after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.clk_ready"]
reason = "the CLK domain's out-of-reset level, which the tile port's write side and the TAP handshake each take through their own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_handshake_sync.handshake_request", "u_core.u_handshake_sync.acknowledge"]
reason = "the TAP handshake's request (TCK to CLK) and acknowledge (CLK to TCK) are levels, held until the other side answers or their own domain's reset clears them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_handshake_sync.request_data"]
to = ["u_core.command_start"]
reason = "the BIST start bit has no reset and is loaded only on the TCK edge that raises the handshake request, so TRST_N, which clears the request, leaves it as it is. CLK takes it only on the synchronized request's rising edge, within four CLK cycles of the rise, and the bit can next change only at a new request, which needs the acknowledge to have fallen or, after TRST_N, the CLK domain's ready level to have crossed again"

[[crossing]]
scheme = "qualified"
from = ["u_core.snapshot"]
to = ["u_core.u_jtag_tap.data_shift"]
reason = "the status snapshot has no reset, so RST_N leaves it as it is. CLK loads it on the edge that raises the acknowledge, and it next changes at the next request or, when a RST_N pulse shorter than two TCK cycles leaves a request raised, up to three CLK cycles after the TCK edge at which the synchronized acknowledge sets the TAP's valid flag. The TAP captures it only through an AND with that flag, which every update and the TAP's synchronized view of the CLK domain's reset clear, so a capture at that edge is masked and the next comes a TCK period later"

[power]
workload = "test=workload"

# tester timing in scan mode: inputs change from 20% to 40% of the 40 ns period after CLK,
# outputs are strobed 40% each way
[[timing.port]]
name = ["SCAN_EN", "TILE_DATA*", "TILE_VALID", "REQ_READY"]
modes = ["scan"]
input_ns = [8.0, 16.0]

[[timing.port]]
name = ["REQ_CLK", "REQ_DATA*", "REQ_VALID", "PIX_CLK_*", "PIX_DATA_*"]
modes = ["scan"]
output_ns = [0.0, 16.0]

[[timing.macro_pin]]
name = ["pad_REQ_CLK/pad", "pad_REQ_DATA_*/pad", "pad_REQ_VALID/pad", "pad_IRQ/pad", "pad_TDO/pad",
        "pad_TILE_AFULL/pad", "pad_PIX_CLK_*/pad", "pad_PIX_DATA_*/pad"]
reason = "the 5 pF board load lies above the output pad's Liberty capacitance limit but within its delay tables"

[[coverage.exclude]]
module = "facet_modulator"
text = ["default: state <= IDLE"]
reason = "the line state has three codes in two bits, and no input leads to the fourth"

[[coverage.exclude]]
module = "soroti_chip"
text = ["test_mode ? scan_out"]
reason = "TEST_MODE turns PIX_DATA_x[0] into scan chain outputs, which exist only once the flow has stitched the chains, so the RTL ties them to 0. The chip testbench also runs on the stitched netlist and holds TEST_MODE at 0 there, and the scan shift simulation of the netlist drives these paths."

[[coverage.exclude]]
module = "reset_synchronizer"
text = ["test_mode ? rst_n_in"]
reason = "TEST_MODE hands every reset to RST_N for scan. The chip testbench holds TEST_MODE at 0 because it also runs on the stitched netlist, whose PIX_DATA_x[0] are then chain outputs, and the scan shift simulation of the netlist covers scan mode."
