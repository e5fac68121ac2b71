export DESIGN_NAME = dcc_top
export PLATFORM    = ihp-sg13g2

# SOURCES
export VERILOG_FILES := $(shell $(PYTHON_EXE) flow/design_files.py design.json)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE       = constraints/dcc_top_func.sdc
export SHIFT_SDC_FILE = constraints/dcc_top_shift.sdc
export FLOW_SDC_FILE  = constraints/dcc_top_flow.sdc

# QUADRANTS
# The four quadrants are hardened: synthesis keeps them as black boxes, and
# the later stages see them through the views that flow/top.mk passes in
# QUADRANT_LEF, QUADRANT_LIB_SLOW, QUADRANT_LIB_FAST and QUADRANT_GDS.
export QUADRANT_NAME    = dcc_quadrant
export SYNTH_BLACKBOXES = $(QUADRANT_NAME)
export SYNTH_CANONICALIZE_TCL = flow/top/synth_blackboxes.tcl

# The interim timing views are written from a quadrant stage database with
# the quadrant's own constraints and libraries.
export QUADRANT_SDC = constraints/dcc_quadrant_func.sdc

# EVENT BUFFER
# The quadrant's bank SRAM is read too, since its RTL stands among the top's
# sources and must elaborate, though the quadrant's abstract hides it.
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
export BANK_SRAM_NAME = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_LEF             = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LEFS      = $(SRAM_LEF) $(QUADRANT_LEF)
export ADDITIONAL_LIBS      = $(foreach name,$(SRAM_NAME) $(BANK_SRAM_NAME),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS) $(QUADRANT_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAME) $(BANK_SRAM_NAME),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib) \
  $(QUADRANT_LIB_FAST)
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(QUADRANT_GDS)
export QUADRANT_LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(BANK_SRAM_NAME)_slow_1p08V_125C.lib
export QUADRANT_LIBS_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(BANK_SRAM_NAME)_typ_1p20V_25C.lib
export QUADRANT_LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(BANK_SRAM_NAME)_fast_1p32V_m55C.lib

# CORNERS
# Synthesis maps against the slow corner, where setup binds, without the
# quadrant's view.
export CORNERS   = slow fast
export LIB_FILES = $(filter-out $(QUADRANT_LIB_SLOW),$(SLOW_LIB_FILES))

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Die, strip and channels follow from the quadrant's outline and the corridor
# budget, in flow/top/corridor.tcl. The 196 hit and event pins, three tracks
# apart, start at the west corner of the south edge. The event buffer stands
# BUFFER_OFFSET east of the last of them, its two pairs BUFFER_GAP apart.
export CORE_MARGIN_X    = 9.60
export CORE_MARGIN_Y    = 7.56
export QUADRANT_CHANNEL = 15.12
export MACRO_HALO       = 7.56
export BAND_HEIGHT      = 60.48
export BUFFER_OFFSET    = 30.24
export BUFFER_GAP       = 60.48
export PIN_TRACKS       = 3
export TOP_UTILIZATION  = 60
export WEST_UNITS       = u_apb_slave/* u_clock_mux_* u_reset_sync_*
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# CORRIDOR BUDGET
# The global router's adjustments by layer, which the budget takes as the
# share of tracks that local wiring uses. The clock trunk and the top's two
# unstitched chains get fixed tracks through every cut.
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
export CLOCK_TRACKS      = 4
export SCAN_TRACKS       = 2
export CORRIDOR_BIN      = 4.0

# SCAN
export SCAN_ENABLE = scan_en

# POWER GRID
# Strap width, spacing within a pair, pitch and offset. TopMetal1 gives a
# target pitch, which the grid rounds to divide the quadrant pitch. Metal5,
# over the event buffer only, gives width, pitch and offset.
export PDN_TCL         = flow/top/grid.tcl
export FOLLOWPIN_WIDTH = 0.44
export GRID_TOPMETAL1  = 2.2 4.0 75.6
export GRID_TOPMETAL2  = 8.0 5.0 50.4 20.0
export GRID_METAL5     = 1.2 22.68 4.0

# PLACEMENT
# The strip has room for far more cells than the top holds.
export PLACE_DENSITY = 0.55

# SCAN CHAINS
# Chain 8 takes the clk_core registers and chain 9 the pclk registers. A
# lockup latch, tied out of reset, goes where a chain steps from one clock
# net to another: cell, then its D, GATE_N, RESET_B and Q pins.
export TOP_CHAINS    = 8 clk_core 9 pclk
export LOCKUP_CELL   = sg13g2_dllrq_1 D GATE_N RESET_B Q

# PORT BUFFERS AND ELECTRICAL REPAIR
# The placement and global-route estimates underrate long strip wires. A
# stream-skid flop (sdfrbpq_1) on 500 um of wire met setup there and drove
# 0.23 pF at a 1.46 ns slew once extracted, and unbuffered 2.6 mm quadrant nets
# broke the slew limit at their far diodes. Every wire is therefore buffered
# at MAX_WIRE_LENGTH (um), and electrical repair keeps 50% of the slew limit
# and 20% of the capacitance limit in hand for the routed nets.
export PORT_BUFFER     = sg13g2_buf_4
export MAX_WIRE_LENGTH = 400
export SLEW_MARGIN     = 50
export CAP_MARGIN      = 20

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well. The quadrants' clock
# pins carry their own tree's latency, which the top's registers must match.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF         = sg13g2_buf_8
# The quadrants' and SRAMs' clock pins hang on a trunk of their own, with a
# cell every CTS_TRUNK_DISTANCE (um) or less, and delay stages of the same
# cell balance the partitions (flow/top/clock_balance.tcl). The same distance
# bounds each group of registers that gets a tree of its own (width plus
# height), and every clock load further than it from its driver is reached
# through a chain of cells.
export CLOCK_BALANCE_BUFFER = sg13g2_buf_8
export CTS_TRUNK_DISTANCE   = 400
# A clock gate whose loads lie beyond one cluster diameter gets a buffer of
# that cell at its output.
export CLOCK_GATE_CELL      = sg13g2_slgcp_1

# TIMING REPAIR
export SETUP_SLACK_MARGIN  = 0.15
export HOLD_SLACK_MARGIN   = 0.08
export HOLD_BUFFER_PERCENT = 10
# The shift mode's hold is repaired in a stage of its own. Its margin must not
# exceed HOLD_SLACK_MARGIN: at 0.10 it also delayed clk_core endpoints that
# the functional repair had left between 0.08 and 0.10 ns, among them the
# start of the register file's counter carry chains (-1.46 ns of setup at
# global route).
export SHIFT_HOLD_MARGIN   = $(HOLD_SLACK_MARGIN)

# GLOBAL ROUTE
# The strip's horizontal tracks are short where the TopMetal1 straps drop
# their via stacks to the rails. With the corridor budget's adjustments the
# first route overflowed in those columns, and the rounds that removed the
# overflow took about 120 nets of 300 to 400 um on detours of up to 6.6 mm
# (setup -7.2 ns at global route). The strip's cells fill a quarter of its
# rows, so the router gets more of each layer than the budget assumes.
export GRT_LAYER_ADJUSTMENTS  = Metal2 0.5 Metal3 0.25 Metal4 0.1 Metal5 0.05 TopMetal1 0.15
export GRT_SETUP_SLACK_MARGIN = 0.05
# Repair buffers in a row, each driving only the next, that the global-route
# stage takes out again (flow/top/buffer_chains.tcl).
export BUFFER_CHAIN_LIMIT = 4
# Rounds of the incremental global route after the repair's legalization. With
# the default, that route ran for over 70 minutes without output on the views
# of q-eco-25 (top-route-19) or stopped on its overflow (GRT-0232), as the
# quadrant's had run for 45 minutes (q-route-23).
export GRT_INCREMENTAL_ITERATIONS = 5
# Passes of the register groups' balance on a global route's parasitics
# (flow/top/route_balance.tcl, with TOP_ROUTE_BALANCE = 1 in flow/top.mk).
export TOP_GRT_CLOCK_PASSES = 2

# ANTENNAS
# The quadrant's abstract has no antenna values, so every net across its
# edge gets a diode beside each quadrant input and each gate that a quadrant
# drives, ahead of the router's own repair.
export DIODE_CELL           = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export ANTENNA_ROUNDS       = 3

# ECO
# Repair on the routed top with extracted parasitics. The hold margin is
# smaller than before routing, since the slack it guards is now extracted.
# The setup margin covers what the full reroute changes, as in the quadrant,
# whose ECO stage lost 0.13 ns (q-eco-5) and 0.28 ns (q-eco-7) between its
# repair and the extraction after the reroute.
export ECO_SETUP_MARGIN = 0.15
export ECO_HOLD_MARGIN  = 0.03
# Buffers that the ECO stage's repairs may not use (weak drivers on new nets).
export ECO_DONT_USE = sg13g2_buf_1 sg13g2_buf_2
# Delay cells, which only the ECO stage's hold repair may use.
export ECO_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# FILL AND FINAL
# No decap cells among the fill. Row stretches of more than FILL_GAP um
# without logic keep no filler, apart from FILL_KEEP um beside each cell.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export FILL_GAP   = 20
export FILL_KEEP  = 4
# The factors scale capacitance only: sign-off writes the nominal extraction
# with its capacitance unit at 1.12 (slow) and 0.88 (fast) and resistance
# nominal. With R and C both at 1.1 the flow read q-eco-5 at -0.083 ns where
# sign-off read -0.157 ns.
export RC_CORNER_FACTORS = typ 1.0 slow 1.12 fast 0.88
# Wire RC of the estimates, fitted to the routed and extracted quadrant by
# flow/rc_fit.py (the same layers and stack): the platform's Metal5 value is
# 0.086 fF/um where the fit reads 0.197, and the routed trunk of top-route-7
# loaded its buffers up to four times the estimate.
export RC_TCL = flow/rc/sg13g2_fitted.tcl

# GDS
# The platform lets the SRAM's bit cells stream empty. Without the quadrant's
# own GDS, an interim run lets the quadrant stream empty too.
override export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_.*$(if $(QUADRANT_GDS),,|$(QUADRANT_NAME))
