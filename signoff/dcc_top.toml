include = "signoff/dcc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/dcc_top/synth.v"
odb = "build/flow/dcc_top/final.odb"
gds = "build/flow/dcc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "dcc_quadrant"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by placement"
