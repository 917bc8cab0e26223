include = "signoff/soroti.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/soroti/1_synth.v"
odb = "build/soroti/6_final.odb"
gds = "build/soroti/6_final.gds"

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
