include = "signoff/dcc_quadrant.limits.toml"
design = "designs/dcc_quadrant.json"

# The quadrant's build. -D flow=DIR judges a build in another folder.
[vars]
flow = "build/flow/dcc_quadrant"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/15_final.odb"
gds = "$flow/15_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcc_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_quadrant_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# used by the top around the quadrant in the bench
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the two chains are stitched by placement"

# Every quadrant port meets a register at the top, which takes 40% of the period.
[[timing.port]]
name = "*"
input_pct = [1.37, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["event_data[126]", "event_data[127]"]
reason = "the quadrant result word always carries the data type 10 in bits 127:126 (the plan, Quadrant result word)"

[[allow]]
what = "unread_input"
names = ["hit_data[58]", "hit_data[59]", "hit_data[62]"]
reason = "the top sends bits 59:58 of the quadrant hit word as 0 and never sends a marker (bit 62) to a quadrant (the plan, Quadrant hit word)"
