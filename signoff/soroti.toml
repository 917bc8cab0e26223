include = "signoff/soroti.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/soroti/1_synth.v"
odb = "build/soroti/6_final.odb"
gds = "build/soroti/6_final.gds"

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

[power]
workload = "test=workload"

# tester timing in scan mode: 40% of the 40 ns shift period each way
[[timing.port]]
name = ["SCAN_EN", "TILE_DATA*", "TILE_VALID", "REQ_READY"]
modes = ["scan"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["REQ_CLK", "REQ_DATA*", "REQ_VALID", "PIX_CLK_*", "PIX_DATA_*"]
modes = ["scan"]
output_ns = [0.0, 16.0]

[[timing.macro_pin]]
name = ["pad_REQ_CLK/pad", "pad_REQ_DATA_*/pad", "pad_REQ_VALID/pad", "pad_IRQ/pad", "pad_TDO/pad",
        "pad_TILE_AFULL/pad", "pad_PIX_CLK_*/pad", "pad_PIX_DATA_*/pad"]
reason = "the 5 pF board load lies above the output pad's Liberty capacitance limit but within its delay tables"
