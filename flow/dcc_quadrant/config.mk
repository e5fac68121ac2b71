export DESIGN_NAME = dcc_quadrant
export PLATFORM    = ihp-sg13g2

# SOURCES
export VERILOG_FILES := $(shell python3 flow/design_files.py designs/dcc_quadrant.json)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE       = constraints/dcc_quadrant_func.sdc
export SHIFT_SDC_FILE = constraints/dcc_quadrant_shift.sdc

# MACROS
export SRAM_NAME = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
# ADDITIONAL_LIBS makes synthesis treat the SRAM as a black box. The kit gives
# the SRAM's fast view at -55 C only, beside the cells' -40 C.
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# CORNERS
# Synthesis maps against the slow corner, where setup binds.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export CORE_UTILIZATION = 53
# The outline was fixed at RTL freeze (commit 1e211b1, 839.52 x 1,205.82 um).
# The hit port's input stage came after it, so the cells now fill more than
# CORE_UTILIZATION of the free area.
export CORE_HEIGHT      = 1198.26
export CORE_MARGIN_X    = 4.80
export CORE_MARGIN_Y    = 3.78
# The channels west and east of b1 and b2 carry the wires between the band
# and the central region, each net in the nearer one. With one west channel of
# 233.28 um, global routing stood over at its two mouths, where all 450 nets
# met (q-route-39: 2,352); split in two, the first route stood 54 over
# (q-route-51). b3
# stays flush with the east edge, and the ports' corner west of it spans both
# channels. The core's rounding to whole sites goes to the west channel. The
# RMW pipelines' area sizes the band. The halo is a multiple of both track
# pitches.
export WEST_CHANNEL     = 116.64
export EAST_CHANNEL     = 116.64
export RMW_INSTANCES    = gen_rmw
export MACRO_HALO       = 10.08
export MACRO_PLACEMENT_TCL = flow/scripts/quadrant_macros.tcl
export CHANNEL_FILL_CELLS  = sg13g2_fill_8 sg13g2_fill_1
export CHANNEL_BUFFER      = sg13g2_buf_4
# Every net between the band and the central region runs along the band to one
# of its ends, so the band keeps rows free for their horizontal tracks. With
# the single west channel: at 53% the 445 nets and the pipelines' own wiring
# overflowed there. At 35% on the frozen outline the band's east half stayed
# nearly empty while the central region was full, and global routing did not
# converge (q-route-14); at 45% the central region gains 30 um of rows. At 45%
# the cut across the band's west end, which every net to the channel crosses,
# was 111 over after the first global route (q-route-20); at 40% the band
# gains 15 um of rows there. The record age limit added 16,000 um2, and at 40%
# the central region's south-west filled up: legalization after the tree-stage
# repair moved cells up to 535 um and read -2.982 ns (q-route-30). At 44% it
# moved them up to 293 um and read -1.584 ns (q-route-31), but global routing
# ended 3,537 over (q-route-32); at 50% it ended 2,300 over at the band's west
# end (q-route-34). With the two channels, 56% (137.34 um) left the first
# global route 54 over (q-route-51).
export BAND_UTILIZATION    = 56
# One tie cell serves up to TIE_MAX_FANOUT pins within TIE_REACH um. With one
# a pin, the 3,215 tie-high cells on the reset pins of registers without a
# reset took 23,000 um2, and at global route q-route-16 filled 93% of the
# rows left free by the channel and corner filler.
export TIE_MAX_FANOUT = 8
export TIE_REACH      = 40
# The ports stand on the south edge west of b3, where the west channel meets
# the central region; the floorplan script adds that exclusion. Vertical pins
# alternate between Metal2 and Metal4, since 304 signal ports need more
# Metal2 slots than the corner's width gives.
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
# Signals route on Metal1 to Metal5, and TopMetal1 carries the supply pins
# that the top joins. The platform starts signals at Metal2; Metal1 adds
# horizontal room beside the cells' own pins.
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# POWER GRID
export PDN_TCL = flow/scripts/block_grid.tcl

# SCAN
export SCAN_CHAINS = 2
export SCAN_CLOCK  = clk_core
export SCAN_ENABLE = scan_en
export SCAN_IN     = scan_in
export SCAN_OUT    = scan_out
export SCAN_ROW_BAND = 15.12

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.08
# The band fences the RMW pipelines of b0 and b1. Left free, the placer pulled
# 331 cells of each into the central region, and 463 nets crossed the level of
# b1 and b2 in place of 293.
export BAND_FENCES = 1
# The time hold and the ages of an implant and of a decay against now take the
# late `now` port straight into a register, so they stand in a fence of their
# own just above the ports' corner (flow/scripts/band_regions.tcl): 10 rows
# over the corner's width, about twice their cell area.
export PORT_FENCE_INSTANCES = u_time_hold u_request_age u_evaluator/u_decay_age
export PORT_FENCE_HEIGHT    = 37.8

# RESET TREE
# The reset's release is timed as recovery, so it gets a buffered tree of its
# own from the input buffer, with leaf buffers for 8 nearby reset pins each.
export RESET_PORT         = rst_core_n
export RESET_LEAF_BUFFER  = sg13g2_buf_8
export RESET_TRUNK_BUFFER = sg13g2_buf_16
export RESET_CLUSTER_SIZE = 8

# CLOCK TREE
# A trunk of buf_16 from the pin to one tap a zone, then buf_8 feeds for the
# registers and the clock gates; the builder makes the leaf trees. The trunk
# nets take twice the minimum width and spacing. One delay step is about the
# delay of a lightly loaded buf_8 at the slow corner.
export CLOCK_PORT          = clk_core
export CLOCK_GATE_CELL     = sg13g2_slgcp_1
export CLOCK_TRUNK_BUFFER  = sg13g2_buf_16
export CLOCK_FEED_BUFFER   = sg13g2_buf_8
export CLOCK_TRUNK_WIDTH   = Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4
export CLOCK_TRUNK_SPACING = Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42
export CLOCK_DELAY_STEP    = 0.115
# A buf_16 on 350 um of trunk keeps the far slew near 100 ps at the slow
# corner; longer links get repeaters.
export CLOCK_TRUNK_REACH   = 350
# Liberty's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF         = sg13g2_buf_8
# The bank clocks run ahead of the registers, which gives the SRAM read path
# time from the write path and the SRAM inputs hold margin.
export SRAM_CLOCK_ADVANCE     = 0.75
export SRAM_CLOCK_BUFFER      = sg13g2_buf_4
export SRAM_CLOCK_BUFFER_PINS = A X

# TIMING REPAIR
# Setup reads worse at global route than on placement parasitics, so repair
# after the tree keeps a margin. Hold buffers must stay under 10% of the cells.
export SETUP_SLACK_MARGIN  = 0.15
export HOLD_SLACK_MARGIN   = 0.08
export HOLD_BUFFER_PERCENT = 10

# GLOBAL ROUTE
# Detailed routing slows down where Metal2 is crowded, and Metal1 also carries
# the cells' pins and rails. Metal3 keeps more room than the layers above, as
# for other blocks of this size on the kit (Metal2 0.65, Metal3 0.5, 0.15
# above halved detailed routing); Metal3 stays at 0.3 since it carries the
# band's nets to the channels. The adjustments of the first pass (Metal3
# 0.25, Metal4 0.1, Metal5 0) were set where global routing counted open
# Metal4 over the banks, which the blockages over the banks now close.
export GRT_LAYER_ADJUSTMENTS  = Metal1 0.65 Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15
# The channels and the ports' corner hold filler and the channel buffers only,
# so Metal2 there keeps the room of the layers above: global routing of
# q-route-40 left 267 over in the channel and sent about 40 nets across b1
# and b2 at zero capacity.
export GRT_CHANNEL_ADJUSTMENTS = Metal2 0.15
# Metal5 has no room over the banks at global route, though the SRAMs
# obstruct only Metal1 to Metal4: the router blocks its top layer over a macro
# that obstructs the layer below. With TopMetal1 in its range at no capacity
# Metal5 counted over the banks and the first route's overflow outside the
# banks' edges fell from 73 to 48, but 48 nets then met the banks' edges at
# zero capacity and detailed routing stopped at 136 Metal4 shorts with the
# SRAMs' supply pins (q-route-24). Metal5 stays the top layer.
export GRT_INCREMENTAL_ITERATIONS = 5
export GRT_SETUP_SLACK_MARGIN = 0.05
# The repair at global route can string repair buffers one after another and
# stop on them. A run of BUFFER_CHAIN_LIMIT or more is taken out again.
export BUFFER_CHAIN_LIMIT = 4
# Sign-off of q-route-15 found SRAM data pins at 0.792 ns (limit 0.595) and
# port buffers at 397 fF (limit 300). The fitted wire RC estimates routed nets
# within about 10% (median 8.3%), which the electrical repair at global route
# keeps as its margin.
export GRT_SLEW_MARGIN = 10
export GRT_CAP_MARGIN  = 10

# DETAILED ROUTE
# With the first floorplan, detailed routing fell only from 6,062 to 5,298
# faults over rounds 5 to 8 at about five minutes a round. The limit of 10
# rounds stops a route that does not converge.
export DETAIL_ROUTE_END_ITER ?= 10

# ANTENNAS
export DIODE_CELL           = sg13g2_antennanp
# On q-route-15 one round at a margin of 10 left 18 of 208 nets over the
# limit, their reroute around the new diodes lengthening them again: the
# repair now aims 30% under the limit, and up to three rounds run.
export ANTENNA_RATIO_MARGIN = 30
# Each round after detailed routing adds diodes and routes again.
export ANTENNA_ROUNDS       = 3

# ECO
# The last violations are repaired on the routed database with extracted
# parasitics, and the block is routed again on the kept guides. The setup
# margin covers what the reroute changes: q-eco-5 repaired to +0.051 ns and
# read -0.083 ns extracted after its reroute.
export ECO_SETUP_MARGIN = 0.15
export ECO_HOLD_MARGIN  = 0.05
# Buffers that the ECO stage's repairs may not use (weak drivers on new nets).
export ECO_DONT_USE = sg13g2_buf_1 sg13g2_buf_2
# Delay cells, which only the ECO stage's hold repair may use.
export ECO_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# The reroute after the repair is a full detailed route on the kept guides,
# with the first route's limit of rounds.
export ECO_ROUTE_END_ITER ?= $(DETAIL_ROUTE_END_ITER)
export ECO ?= 1
# The third ECO round's clock gate skew (flow/scripts/gate_skew.tcl): the
# scan data pins, whose hold is left to the hold repair, and the most delay
# buffers ahead of one gate.
export GATE_SKEW_SCAN_PINS = SCD
export GATE_SKEW_MAX_STEPS = 8
# No step takes a gated register's clock at slow past GATE_SKEW_INSERTION_BAR,
# or further than GATE_SKEW_SPREAD_BAR after the earliest register's, both in
# the flow's arrival without derate (the own clock check reads about 5% more):
# with the check's figures from before the record age limit, 2.911 and
# 0.806 ns.
export GATE_SKEW_INSERTION_BAR = 2.75
export GATE_SKEW_SPREAD_BAR    = 0.76
# A gated register on a port path stays within this much of the mean arrival
# of all registers (sign-off's bar is 0.5 ns with macros), and the fast
# corner's room counts at the ratio of the tree's delays there (1.094 against
# 2.445 ns in q-eco-12).
export GATE_SKEW_PORT_SKEW = 0.4
export GATE_SKEW_FAST_SCALE = 0.45
# The fifth round's corrections (flow/scripts/eco_corrections.tcl): a gate
# whose gated port registers lie further than GATE_SKEW_PORT_BAR from the
# registers' mean on the routed database gives back delay buffers (sign-off's
# bar is 0.5 ns), and a net that still breaks an antenna rule is split by an
# ANTENNA_SPLIT_BUFFER halfway.
export GATE_SKEW_PORT_BAR = 0.46
export ANTENNA_SPLIT_BUFFER = sg13g2_buf_4
# The patch stage (flow/scripts/patch.tcl) repairs setup to this margin by
# sizing, pin swaps and buffering, trims the clock of a gate whose enable
# still misses setup by resizing its delay buffers to cells of
# PATCH_TRIM_CELLS until the enable has PATCH_TRIM_MARGIN, and routes only the
# nets that it touched. PATCH = 0 passes the database through, and is the
# default: q-patch-3 met setup (+0.032 ns) and the antenna rule, but the
# stored wires that the untouched clock trunk nets take back after the route
# short with the signal nets that the router had moved into the space of their
# rewritten wires (q-signoff-21: 7 spacing faults, 4 shorts in lvs).
export PATCH ?= 0
export PATCH_SETUP_MARGIN = 0.05
export PATCH_TRIM_CELLS = sg13g2_buf_4 sg13g2_buf_1 sg13g2_dlygate4sd1_1
export PATCH_TRIM_MARGIN = 0.02

# FILL AND FINAL
# No decap cells among the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
# Extraction at nominal RC, scaled to the corners' maximum and minimum.
# The factors scale capacitance only: sign-off writes the nominal extraction
# with its capacitance unit at 1.12 (slow) and 0.88 (fast) and resistance
# nominal. With R and C both at 1.1 the flow read q-eco-5 at -0.083 ns where
# sign-off read -0.157 ns.
export RC_CORNER_FACTORS = typ 1.0 slow 1.12 fast 0.88
# Wire RC of the estimates, fitted to the routed and extracted q-route-15 by
# flow/rc_fit.py and scaled by the same corner factors. With the platform's
# values the global-route estimate of the worst path read -0.642 ns where
# extraction read -2.415; with the fitted ones it reads -2.464.
export RC_TCL = flow/rc/sg13g2_fitted.tcl
