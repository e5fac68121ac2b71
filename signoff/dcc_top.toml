include = "signoff/dcc_top.limits.toml"
design = "design.json"

# The top's build and the quadrant's own views. -D top=DIR -D quadrant=DIR/interim
# judges a top built on interim views.
[vars]
top = "build/flow/dcc_top"
quadrant = "build/flow/dcc_quadrant/views"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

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
lef = "$quadrant/dcc_quadrant.lef"
gds = "$quadrant/dcc_quadrant.gds"
lib = { slow = "$quadrant/dcc_quadrant_slow.lib", typical = "$quadrant/dcc_quadrant_typ.lib", fast = "$quadrant/dcc_quadrant_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching puts where a chain steps from one clock net to another; they lie on the scan path only"

[[allow]]
what = "constant_output"
names = ["event_data[117]", "event_data[118]", "event_data[119]", "event_data[120]", "event_data[121]",
  "event_data[125]"]
reason = "the interface note ties event_data[121:117] to 0 and the valid bit event_data[125] to 1 in every word"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[31]", "apb_penable", "hit_data[58]", "hit_data[59]",
  "hit_data[60]", "hit_data[61]"]
reason = "the interface note ignores paddr bits 1:0 and the reserved hit bits 61:58, and the registers are 31 bits wide; the APB slave starts a transfer on psel and ends it with pready, so penable is not read"

# CROSSINGS
# APB transfers reach the core by a four-phase handshake. Each side holds its
# data until the other has seen its level through a two-stage sync_bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_register_file.acknowledge"]
reason = "request and acknowledge of the APB handshake, each a level taken through sync_bit on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_core.asserted"]
to = ["u_apb_slave.u_core_reset_sync.stages"]
reason = "the APB slave sees the core's synchronized reset as a level, so that a transfer during a core reset ends with an error"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_core_n"]
to = ["u_reset_sync_apb.asserted", "u_reset_sync_core.asserted"]
reason = "reset_sync asserts at once and releases after two edges of its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.address_held", "u_apb_slave.write_held", "u_apb_slave.write_data_held"]
reason = "held by the APB slave from the start of a transfer; the core reads them only once its synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data_held", "u_register_file.error_held"]
reason = "held by the core until the acknowledge; the APB slave reads them only once its synchronised acknowledge is high"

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
