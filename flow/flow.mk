FLOW_BUILD   ?= build/flow
# Threads of every stage. The router's result depends on its thread count,
# and the recorded runs of both levels used 8, so a rebuild with 8 repeats them.
FLOW_THREADS ?= 8
FLOW_PYTHON  ?= python3
FLOW_DESIGNS ?= dcc_quadrant
SIGNOFF      ?= signoff

# STAGES
# Each stage reads the database of the one before and writes its own. A stage
# is redone when the stamp of its inputs changes: the variables listed here,
# the files those variables name, its scripts and the previous database.
# ECO_ROUNDS = 2 adds a second ECO round (13_eco2) on the first one's
# rerouted, extracted database, and ECO_ROUNDS = 3 a third (13_eco3) on the
# second's, which first holds back the clock of clock gates whose enables miss
# setup (flow/scripts/gate_skew.tcl); ECO_ROUNDS = 4 a fourth (13_eco4), a
# round as the second, on the third's, and ECO_ROUNDS = 5 a fifth (13_eco5)
# on the fourth's, which first gives back gate skew past sign-off's bar and
# splits nets that still break an antenna rule (flow/scripts/eco5.tcl).
# The patch stage (13_patch) then mends what the last round's reroute left,
# routing only the nets that it touches (flow/scripts/patch.tcl; PATCH = 0
# passes the database through).
# Three rounds are the default: on the two-channel floorplan the fourth
# round's repair stops on a net whose global route reaches one of its three
# pins (RSZ-0074, q-eco-25), and rounds 1 to 3 left setup where detailed
# routing had it. Rounds 4 and 5 ran last at commit 582ff31 (q-eco-24).
ECO_ROUNDS ?= 3
FLOW_STAGES := 2_floorplan 3_scan_replace 4_power_grid 5_global_place 6_scan_stitch 7_repair_design 8_detail_place \
  9_clock_tree 10_repair_timing 11_global_route 12_detail_route 13_eco $(if $(filter 2 3 4 5,$(ECO_ROUNDS)),13_eco2) \
  $(if $(filter 3 4 5,$(ECO_ROUNDS)),13_eco3) $(if $(filter 4 5,$(ECO_ROUNDS)),13_eco4) \
  $(if $(filter 5,$(ECO_ROUNDS)),13_eco5) 13_patch 14_fill 15_final

# A stage runs the script of its name without the number, on the database of
# the stage before.
$(foreach stage,$(FLOW_STAGES),$(eval FLOW_SCRIPT_$(stage) := $(patsubst $(firstword $(subst _, ,$(stage)))_%,%,$(stage))))
FLOW_INPUT_2_floorplan := 1_synth.v
$(foreach pair,$(filter-out :%,$(join $(wordlist 2,$(words $(FLOW_STAGES)),$(FLOW_STAGES)),$(addprefix :,$(FLOW_STAGES)))), \
  $(eval FLOW_INPUT_$(firstword $(subst :, ,$(pair))) := $(lastword $(subst :, ,$(pair))).odb))

# Helper scripts that a stage sources besides flow_util.tcl
FLOW_FILES_5_global_place   := flow/scripts/band_regions.tcl flow/scripts/tie_share.tcl
FLOW_FILES_7_repair_design  := flow/scripts/channel_split.tcl flow/scripts/clock_trunk.tcl flow/scripts/reset_tree.tcl \
  flow/top/buffer_chains.tcl
FLOW_FILES_8_detail_place   := flow/scripts/band_regions.tcl
FLOW_FILES_9_clock_tree     := flow/scripts/timing_util.tcl flow/scripts/band_regions.tcl flow/scripts/channel_split.tcl \
  flow/scripts/clock_trunk.tcl
FLOW_FILES_10_repair_timing := flow/scripts/timing_util.tcl flow/scripts/band_regions.tcl flow/scripts/channel_split.tcl \
  flow/top/buffer_chains.tcl
FLOW_FILES_11_global_route  := flow/scripts/timing_util.tcl flow/scripts/band_regions.tcl flow/scripts/channel_split.tcl \
  flow/top/buffer_chains.tcl flow/scripts/macro_antennas.tcl
FLOW_FILES_12_detail_route  := flow/scripts/timing_util.tcl
FLOW_FILES_13_eco           := flow/scripts/timing_util.tcl flow/scripts/macro_antennas.tcl
FLOW_FILES_13_eco2          := flow/scripts/timing_util.tcl flow/scripts/eco.tcl flow/scripts/macro_antennas.tcl
FLOW_FILES_13_eco3          := flow/scripts/timing_util.tcl flow/scripts/eco.tcl flow/scripts/clock_trunk.tcl flow/scripts/gate_skew.tcl \
  flow/scripts/eco_cap.tcl flow/scripts/macro_antennas.tcl
FLOW_FILES_13_eco4          := flow/scripts/timing_util.tcl flow/scripts/eco.tcl flow/scripts/eco_cap.tcl flow/scripts/macro_antennas.tcl
FLOW_FILES_13_eco5          := flow/scripts/timing_util.tcl flow/scripts/eco.tcl flow/scripts/clock_trunk.tcl flow/scripts/gate_skew.tcl \
  flow/scripts/eco_cap.tcl flow/scripts/eco_corrections.tcl flow/scripts/macro_antennas.tcl
FLOW_FILES_13_patch         := flow/scripts/timing_util.tcl flow/scripts/eco_corrections.tcl flow/scripts/clock_trunk.tcl \
  flow/scripts/gate_skew.tcl flow/scripts/patch_util.tcl flow/spef_split.py flow/scripts/macro_antennas.tcl
FLOW_FILES_15_final         := flow/scripts/timing_util.tcl flow/scripts/macro_antennas.tcl

FLOW_SESSION_VARS := CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS SDC_FILE PLATFORM_DIR RC_TCL

FLOW_VARS_1_synth := DESIGN_NAME PLATFORM VERILOG_FILES VERILOG_DEFINES VERILOG_TOP_PARAMS \
  VERILOG_INCLUDE_DIRS SYNTH_HDL_FRONTEND SDC_FILE LIB_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS \
  DONT_USE_CELLS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_KEEP_MODULES SYNTH_ARGS \
  ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE LATCH_MAP_FILE CLKGATE_MAP_FILE
FLOW_VARS_2_floorplan := $(FLOW_SESSION_VARS) DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS \
  PLACE_SITE CORE_UTILIZATION CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO MACRO_PLACEMENT_TCL \
  WEST_CHANNEL EAST_CHANNEL RMW_INSTANCES CHANNEL_FILL_CELLS BAND_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER REMOVE_ABC_BUFFERS \
  TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT TIE_SEPARATION
FLOW_VARS_3_scan_replace  := $(FLOW_SESSION_VARS) SCAN_ENABLE
FLOW_VARS_4_power_grid    := $(FLOW_SESSION_VARS) PDN_TCL SRAM_NAME
FLOW_VARS_5_global_place  := $(FLOW_SESSION_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PLACE_DENSITY_LB_ADDON IO_PLACER_H IO_PLACER_V PLACE_PINS_ARGS BAND_FENCES MACRO_PLACEMENT_TCL MACRO_HALO \
  RMW_INSTANCES TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT TIE_MAX_FANOUT TIE_REACH PORT_FENCE_INSTANCES PORT_FENCE_HEIGHT
FLOW_VARS_6_scan_stitch   := $(FLOW_SESSION_VARS) SCAN_CHAINS SCAN_CLOCK SCAN_IN SCAN_OUT SCAN_ROW_BAND
FLOW_VARS_7_repair_design := $(FLOW_SESSION_VARS) SLEW_MARGIN CAP_MARGIN MACRO_PLACEMENT_TCL CHANNEL_BUFFER MACRO_HALO \
  RESET_PORT RESET_LEAF_BUFFER RESET_TRUNK_BUFFER RESET_CLUSTER_SIZE
FLOW_VARS_8_detail_place  := $(FLOW_SESSION_VARS) BAND_FENCES MACRO_PLACEMENT_TCL MACRO_HALO PORT_FENCE_INSTANCES \
  PORT_FENCE_HEIGHT
FLOW_VARS_9_clock_tree    := $(FLOW_SESSION_VARS) CHANNEL_BUFFER CLOCK_PORT CLOCK_GATE_CELL CLOCK_TRUNK_BUFFER \
  CLOCK_FEED_BUFFER CLOCK_TRUNK_WIDTH CLOCK_TRUNK_SPACING CLOCK_DELAY_STEP CLOCK_TRUNK_REACH CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
  CTS_BUF_LIST CTS_ROOT_BUF SRAM_CLOCK_ADVANCE SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFER_PINS MACRO_HALO \
  MACRO_PLACEMENT_TCL
FLOW_VARS_10_repair_timing := $(FLOW_SESSION_VARS) CHANNEL_BUFFER MACRO_PLACEMENT_TCL MACRO_HALO PORT_FENCE_INSTANCES \
  PORT_FENCE_HEIGHT SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT
FLOW_VARS_11_global_route  := $(FLOW_SESSION_VARS) CHANNEL_BUFFER MACRO_PLACEMENT_TCL MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS GRT_CHANNEL_ADJUSTMENTS GRT_INCREMENTAL_ITERATIONS BUFFER_CHAIN_LIMIT \
  SLEW_MARGIN CAP_MARGIN GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT \
  DIODE_CELL ANTENNA_RATIO_MARGIN CLOCK_PORT
FLOW_VARS_12_detail_route  := $(FLOW_SESSION_VARS) MACRO_PLACEMENT_TCL MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_END_ITER \
  DIODE_CELL ANTENNA_RATIO_MARGIN ANTENNA_ROUNDS
FLOW_VARS_13_eco           := $(FLOW_SESSION_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES RC_CORNER_FACTORS \
  SLEW_MARGIN CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN HOLD_BUFFER_PERCENT DIODE_CELL ANTENNA_RATIO_MARGIN ANTENNA_ROUNDS \
  ECO_ROUTE_END_ITER ECO ECO_DONT_USE ECO_DELAY_CELLS MACRO_HALO CLOCK_PORT
FLOW_VARS_13_eco2          = $(FLOW_VARS_13_eco)
FLOW_VARS_13_eco4          = $(FLOW_VARS_13_eco)
FLOW_VARS_13_eco5          = $(FLOW_VARS_13_eco3) GATE_SKEW_PORT_BAR ANTENNA_SPLIT_BUFFER
FLOW_VARS_13_eco3          = $(FLOW_VARS_13_eco) CLOCK_GATE_CELL CLOCK_FEED_BUFFER CLOCK_DELAY_STEP GATE_SKEW_SCAN_PINS \
  GATE_SKEW_MAX_STEPS GATE_SKEW_PORT_SKEW GATE_SKEW_FAST_SCALE SCAN_ENABLE GATE_SKEW_INSERTION_BAR GATE_SKEW_SPREAD_BAR
FLOW_VARS_13_patch         = $(FLOW_VARS_13_eco3) PATCH PATCH_SETUP_MARGIN PATCH_TRIM_CELLS PATCH_TRIM_MARGIN ANTENNA_SPLIT_BUFFER GATE_SKEW_PORT_BAR \
  GRT_LAYER_ADJUSTMENTS GRT_CHANNEL_ADJUSTMENTS
FLOW_VARS_14_fill          := FILL_CELLS
FLOW_VARS_15_final         := $(FLOW_SESSION_VARS) FILL_CELLS RCX_RULES RC_CORNER_FACTORS DIODE_CELL CLOCK_PORT
FLOW_VARS_gds   := DESIGN_NAME KLAYOUT_TECH_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_LAYER_MAP \
  GDS_ALLOW_EMPTY
FLOW_VARS_views := DESIGN_NAME SDC_FILE SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES
FLOW_VARS_reports := SLOW_LIB_FILES PLATFORM_DIR SDC_FILE SHIFT_SDC_FILE

FLOW_ALL_VARS = $(sort $(foreach stage,1_synth $(FLOW_STAGES) gds views reports,$(FLOW_VARS_$(stage))))

.PHONY: flow flow-check flow_force
flow: $(addsuffix -reports,$(FLOW_DESIGNS))
flow-check: $(addsuffix -check,$(FLOW_DESIGNS)) $(addsuffix -check-fault,$(FLOW_DESIGNS))
flow_force:

# $(1) design
define flow_design
$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  NUM_CORES=$$(FLOW_THREADS) RESULTS_DIR=$$(abspath $$($(1)_DIR)/synth) LOG_DIR=$$(abspath $$($(1)_DIR)/logs) \
  REPORTS_DIR=$$(abspath $$($(1)_DIR)/reports) OBJECTS_DIR=$$(abspath $$($(1)_DIR)/synth/objects)
$(1)_STAGE = $$(FLOW_PYTHON) flow/stamp.py stage $$@ --variables $$($(1)_DIR)/variables.txt

# Make's view of the design's settings, rewritten only when one changes.
$$($(1)_DIR)/variables.txt: flow_force
	@mkdir -p $$(@D)
	@TMPDIR=/tmp $$($(1)_ORFS) -s $$(addprefix print-,$$(FLOW_ALL_VARS)) | $$(FLOW_PYTHON) flow/stamp.py variables $$@

# SYNTHESIS
$$($(1)_DIR)/1_synth.stamp: $$($(1)_DIR)/variables.txt flow_force
	@$$($(1)_STAGE) --names $$(FLOW_VARS_1_synth) --required VERILOG_FILES

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	TMPDIR=/tmp $$($(1)_ORFS) do-yosys-canonicalize do-yosys
	cp $$($(1)_DIR)/synth/1_2_yosys.v $$@

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_DIR)/1_synth.v

# PLACE AND ROUTE STAGES
$$(foreach stage,$$(FLOW_STAGES),$$(eval $$(call flow_stage,$(1),$$(stage))))

.PHONY: $(1)-place $(1)-route
$(1)-place: $$($(1)_DIR)/8_detail_place.odb
$(1)-route: $$($(1)_DIR)/12_detail_route.odb

# GDS
# ORFS streams the DEF that the final stage wrote into final/, with the kit's
# GDS for the cells and the SRAM. Its layer file names the LEFs relative to
# that folder.
$$($(1)_DIR)/gds.stamp: $$($(1)_DIR)/15_final.odb $$($(1)_DIR)/variables.txt flow_force
	@$$($(1)_STAGE) --names $$(FLOW_VARS_gds) --files $$<

$$($(1)_DIR)/15_final.gds: $$($(1)_DIR)/gds.stamp
	$$($(1)_ORFS) RESULTS_DIR=$$(abspath $$($(1)_DIR)/final) OBJECTS_DIR=$$(abspath $$($(1)_DIR)/final/objects) \
	  do-klayout_tech do-klayout do-gds-merged
	cp $$($(1)_DIR)/final/6_1_merged.gds $$@

.PHONY: $(1)-gds
$(1)-gds: $$($(1)_DIR)/15_final.gds

# VIEWS FOR THE TOP
# The abstract and one Liberty view a corner, each in a session of its own.
$$($(1)_DIR)/views.stamp: $$($(1)_DIR)/15_final.odb $$($(1)_DIR)/15_final.gds $$($(1)_DIR)/variables.txt flow_force
	@$$($(1)_STAGE) --names $$(FLOW_VARS_views) \
	  --files flow/scripts/flow_util.tcl flow/scripts/views.tcl $$($(1)_DIR)/15_final.odb $$($(1)_DIR)/15_final.gds

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views.stamp
	@mkdir -p $$(@D)
	for view in abstract slow typ fast; do \
	  FLOW_INPUT=$$($(1)_DIR)/15_final.odb FLOW_VIEWS=$$($(1)_DIR)/views FLOW_FINAL_DIR=$$($(1)_DIR)/final \
	  VIEW_CORNER=$$$$view $$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=15_views_$$$$view || exit 1; \
	done
	cp $$($(1)_DIR)/15_final.gds $$($(1)_DIR)/views/$(1).gds

.PHONY: $(1)-views
$(1)-views: $$($(1)_DIR)/views/$(1).lef

# REPORTS
$$($(1)_DIR)/reports.stamp: $$($(1)_DIR)/8_detail_place.odb $$($(1)_DIR)/variables.txt flow_force
	@$$($(1)_STAGE) --names $$(FLOW_VARS_reports) \
	  --files flow/scripts/flow_util.tcl flow/scripts/report_timing.tcl flow/scripts/save_images.tcl $$<

$$($(1)_DIR)/reports/8_detail_place_func_slow_summary.txt: $$($(1)_DIR)/reports.stamp
	@mkdir -p $$(@D)
	for mode in func shift; do \
	  FLOW_INPUT=$$($(1)_DIR)/8_detail_place.odb FLOW_REPORTS=$$($(1)_DIR)/reports REPORT_MODE=$$$$mode \
	  $$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=9_timing_$$$$mode || exit 1; \
	done
	FLOW_INPUT=$$($(1)_DIR)/8_detail_place.odb FLOW_REPORTS=$$($(1)_DIR)/reports QT_QPA_PLATFORM=offscreen \
	  $$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/save_images.tcl RUN_LOG_NAME_STEM=9_images

.PHONY: $(1)-reports
$(1)-reports: $$($(1)_DIR)/reports/8_detail_place_func_slow_summary.txt

# CHECKS
# The floorplan check runs on the placed database. Its fault case flips one
# bank in a copy of that database and moves a cell into each routing channel,
# and must be rejected.
.PHONY: $(1)-check $(1)-check-fault $(1)-early
$(1)-check: $$($(1)_DIR)/8_detail_place.odb $$($(1)_DIR)/variables.txt
	CHECK_FLOORPLAN=$$($(1)_DIR)/2_floorplan.odb CHECK_PLACED=$$< CHECK_SCAN_REPORT=$$($(1)_DIR)/reports/scan_chains.txt \
	  $$($(1)_ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$$($(1)_DIR)/fault/flipped_bank.odb: $$($(1)_DIR)/8_detail_place.odb flow/scripts/flip_bank.tcl
	@mkdir -p $$(@D)
	FLOW_INPUT=$$< FLOW_OUTPUT=$$@ $$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/flip_bank.tcl RUN_LOG_NAME_STEM=fault_flipped_bank

$(1)-check-fault: $$($(1)_DIR)/fault/flipped_bank.odb $$($(1)_DIR)/variables.txt
	@if CHECK_FLOORPLAN=$$($(1)_DIR)/2_floorplan.odb CHECK_PLACED=$$< CHECK_SCAN_REPORT=$$($(1)_DIR)/reports/scan_chains.txt \
	  $$($(1)_ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault; then \
	  echo "check_floorplan passed a database with a flipped bank"; exit 1; \
	else echo "check_floorplan rejected the flipped bank, as it must"; fi

$(1)-early: $$($(1)_DIR)/8_detail_place.odb
	$$(SIGNOFF) run signoff/$(1).toml --early $$< --out $$($(1)_DIR)/signoff_early
endef

# $(1) design, $(2) stage
define flow_stage
$$($(1)_DIR)/$(2).stamp: $$($(1)_DIR)/$$(FLOW_INPUT_$(2)) $$($(1)_DIR)/variables.txt flow_force
	@$$($(1)_STAGE) --names $$(FLOW_VARS_$(2)) \
	  --files flow/scripts/flow_util.tcl $$(FLOW_FILES_$(2)) flow/scripts/$$(FLOW_SCRIPT_$(2)).tcl $$<

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	@mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	FLOW_INPUT=$$($(1)_DIR)/$$(FLOW_INPUT_$(2)) FLOW_OUTPUT=$$@.partial FLOW_REPORTS=$$($(1)_DIR)/reports \
	  $$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/$$(FLOW_SCRIPT_$(2)).tcl RUN_LOG_NAME_STEM=$(2)
	mv $$@.partial $$@

.PHONY: $(1)-$$(FLOW_SCRIPT_$(2))
$(1)-$$(FLOW_SCRIPT_$(2)): $$($(1)_DIR)/$(2).odb
endef

$(foreach design,$(FLOW_DESIGNS),$(eval $(call flow_design,$(design))))
