TOP_DIR     ?= build/flow/dcc_top
# As FLOW_THREADS in flow/flow.mk: the recorded runs used 8.
TOP_THREADS ?= 8
TOP_PYTHON  ?= python3
TOP_CONFIG  := flow/dcc_top/config.mk
SIGNOFF     ?= signoff

# QUADRANT VIEWS
# QUADRANT_VIEWS names the folder of the quadrant's own views. Left empty,
# the top runs on interim views: an abstract and one Liberty view a corner,
# cut from a copy of QUADRANT_ODB, and no GDS for the quadrant. The copy is
# taken once, so that a quadrant run in progress does not restart the top;
# top-interim-refresh takes it again. Each view can also be set alone.
QUADRANT_VIEWS ?=
QUADRANT_ODB   ?= build/flow/dcc_quadrant/10_repair_timing.odb
TOP_INTERIM    := $(TOP_DIR)/interim
ifneq ($(QUADRANT_VIEWS),)
QUADRANT_LEF      ?= $(QUADRANT_VIEWS)/dcc_quadrant.lef
QUADRANT_LIB_SLOW ?= $(QUADRANT_VIEWS)/dcc_quadrant_slow.lib
QUADRANT_LIB_FAST ?= $(QUADRANT_VIEWS)/dcc_quadrant_fast.lib
QUADRANT_GDS      ?= $(QUADRANT_VIEWS)/dcc_quadrant.gds
else
QUADRANT_LEF      ?= $(TOP_INTERIM)/dcc_quadrant.lef
QUADRANT_LIB_SLOW ?= $(TOP_INTERIM)/dcc_quadrant_slow.lib
QUADRANT_LIB_FAST ?= $(TOP_INTERIM)/dcc_quadrant_fast.lib
QUADRANT_GDS      ?=
endif

TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  NUM_CORES=$(TOP_THREADS) QUADRANT_LEF=$(abspath $(QUADRANT_LEF)) \
  QUADRANT_LIB_SLOW=$(abspath $(QUADRANT_LIB_SLOW)) QUADRANT_LIB_FAST=$(abspath $(QUADRANT_LIB_FAST)) \
  QUADRANT_GDS=$(if $(QUADRANT_GDS),$(abspath $(QUADRANT_GDS))) \
  RESULTS_DIR=$(abspath $(TOP_DIR)/synth) LOG_DIR=$(abspath $(TOP_DIR)/logs) \
  REPORTS_DIR=$(abspath $(TOP_DIR)/reports) OBJECTS_DIR=$(abspath $(TOP_DIR)/synth/objects)
TOP_RUN = QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run FLOW_REPORTS=$(TOP_DIR)/reports
TOP_VIEW_FILES = $(QUADRANT_LEF) $(QUADRANT_LIB_SLOW) $(QUADRANT_LIB_FAST) $(QUADRANT_GDS)

# STAGES
# As in the quadrant flow, each stage reads the database of the one before,
# writes its own, and is redone when the stamp of its inputs changes: the
# variables listed here, the files they name, its scripts and the previous
# database.
# TOP_ECO = 1 puts the full-reroute ECO stage between detailed routing and
# fill: repair on extracted parasitics, then the whole top routed again on
# the kept guides. It is off (TOP_ECO = 0): the reroute of the whole top
# moved the long paths from the stream skids to the merger by tenths of a
# nanosecond either way, and its last two runs made setup worse (top-route-16
# -0.269 to -0.537 ns, top-route-18 -0.229 to -0.375 ns, whose stage kept its
# input database).
TOP_ECO ?= 0
# TOP_ECO_ROUNDS = 2 adds a second ECO round (eco2) on the first one's
# rerouted, extracted database. It is off: on top-route-11 (top-route-12)
# the second round's repair reached only -0.103 ns on its own figure, and its
# full reroute moved the wires of nets it had not touched, so setup went from
# -0.123 to -0.319 ns (TNS -1.3 to -18.2 ns).
TOP_ECO_ROUNDS ?= 1
# TOP_PATCH = 1 puts the patch stage after the last routing stage: repair on
# that stage's extraction, then route only the nets that the repair touched
# over the stored wires (flow/top/patch.tcl). It is off (TOP_PATCH = 0): its
# one test on top-route-18's routed top routed clean (no fault, no antenna
# net, no net split in extraction) but read -7.214 ns, since the repaired
# nets took detours of up to 4.3 mm through the channels between the
# quadrants (u_seam_combiner/net21321: 0.91 pF, against 0.108 pF in the
# full-reroute ECO); the cause is not found.
TOP_PATCH ?= 0
# TOP_ROUTE_BALANCE = 1 puts the stage route_balance ahead of global
# routing: the register groups balanced again on the parasitics of a global
# route (flow/top/route_balance.tcl). It is off (TOP_ROUTE_BALANCE = 0): on
# the same interim quadrant views it narrowed the routed spread of the top's
# registers from 0.691 to 0.524 ns at slow, but setup after routing read
# -0.255 ns against -0.110 ns without it (top-interim-1 and -2).
TOP_ROUTE_BALANCE ?= 0
TOP_STAGES := floorplan scan power place stitch resize detail_place clock_tree repair_timing shift_hold \
  $(if $(filter 1,$(TOP_ROUTE_BALANCE)),route_balance) global_route detail_route $(if $(filter 1,$(TOP_ECO)),eco $(if $(filter 2,$(TOP_ECO_ROUNDS)),eco2)) \
  $(if $(filter 1,$(TOP_PATCH)),patch) fill final

# Each stage reads the output of the one before it. A stage runs
# flow/top/STAGE.tcl unless it is named here.
TOP_INPUTS := $(wordlist 1,$(words $(TOP_STAGES)),synth.v $(addsuffix .odb,$(TOP_STAGES)))
$(foreach pair,$(join $(TOP_STAGES),$(addprefix =,$(TOP_INPUTS))),$(eval TOP_INPUT_$(pair)))

TOP_SCRIPT_scan   := flow/scripts/scan_replace.tcl
TOP_SCRIPT_power  := flow/scripts/power_grid.tcl
TOP_SCRIPT_place  := flow/top/global_place.tcl
TOP_SCRIPT_stitch := flow/top/scan_stitch.tcl
TOP_SCRIPT_resize := flow/top/repair_design.tcl
$(foreach stage,$(TOP_STAGES),$(eval TOP_SCRIPT_$(stage) ?= flow/top/$(stage).tcl))

# Scripts that a stage sources besides its own and flow_util.tcl
TOP_TIMING := flow/top/top_timing.tcl flow/scripts/timing_util.tcl
TOP_FILES_floorplan     := flow/top/corridor.tcl flow/top/top_objects.tcl
TOP_FILES_power         := flow/top/top_objects.tcl
TOP_FILES_place         := $(TOP_TIMING) flow/top/top_objects.tcl flow/top/save_image.tcl
TOP_FILES_stitch        := $(TOP_TIMING) flow/top/top_objects.tcl
TOP_FILES_resize        := $(TOP_TIMING)
TOP_FILES_detail_place  := $(TOP_TIMING) flow/top/save_image.tcl
TOP_FILES_clock_tree    := $(TOP_TIMING) flow/top/clock_balance.tcl flow/top/top_objects.tcl
TOP_FILES_repair_timing := $(TOP_TIMING)
TOP_FILES_shift_hold    := $(TOP_TIMING)
TOP_FILES_route_balance := $(TOP_TIMING) flow/top/clock_balance.tcl flow/top/top_objects.tcl
TOP_FILES_global_route  := $(TOP_TIMING) flow/top/top_objects.tcl flow/top/buffer_chains.tcl
TOP_FILES_detail_route  := $(TOP_TIMING)
TOP_FILES_eco           := $(TOP_TIMING)
TOP_FILES_eco2          := $(TOP_TIMING) flow/top/eco.tcl
TOP_FILES_patch         := $(TOP_TIMING) flow/scripts/patch_util.tcl flow/spef_split.py
TOP_FILES_final         := $(TOP_TIMING) flow/top/save_image.tcl

TOP_SESSION_VARS := CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS SDC_FILE FLOW_SDC_FILE PLATFORM_DIR RC_TCL \
  ADDITIONAL_LEFS

TOP_VARS_synth := DESIGN_NAME PLATFORM VERILOG_FILES SYNTH_HDL_FRONTEND SDC_FILE LIB_FILES ADDITIONAL_LIBS \
  ADDITIONAL_LEFS DONT_USE_CELLS SYNTH_HIERARCHICAL SYNTH_BLACKBOXES SYNTH_CANONICALIZE_TCL SYNTH_ARGS ABC_AREA \
  ADDER_MAP_FILE
TOP_VARS_floorplan := $(TOP_SESSION_VARS) TECH_LEF SC_LEF PLACE_SITE QUADRANT_NAME SRAM_NAME CORE_MARGIN_X \
  CORE_MARGIN_Y QUADRANT_CHANNEL MACRO_HALO BAND_HEIGHT BUFFER_OFFSET BUFFER_GAP PIN_TRACKS TOP_UTILIZATION \
  WEST_UNITS MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENTS CLOCK_TRACKS SCAN_TRACKS CORRIDOR_BIN \
  REMOVE_ABC_BUFFERS TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT GRID_TOPMETAL1 GRID_METAL5 FOLLOWPIN_WIDTH
TOP_VARS_scan          := $(TOP_SESSION_VARS) SCAN_ENABLE
TOP_VARS_power         := $(TOP_SESSION_VARS) PDN_TCL QUADRANT_NAME SRAM_NAME FOLLOWPIN_WIDTH GRID_TOPMETAL1 \
  GRID_TOPMETAL2 GRID_METAL5 MACRO_HALO PLACE_SITE
TOP_VARS_place         := $(TOP_SESSION_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY_LB_ADDON \
  TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT
TOP_VARS_stitch        := $(TOP_SESSION_VARS) TOP_CHAINS LOCKUP_CELL TIEHI_CELL_AND_PORT
TOP_VARS_resize        := $(TOP_SESSION_VARS) PORT_BUFFER MAX_WIRE_LENGTH SLEW_MARGIN CAP_MARGIN
TOP_VARS_detail_place  := $(TOP_SESSION_VARS)
TOP_VARS_clock_tree    := $(TOP_SESSION_VARS) CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUF_LIST \
  CTS_ROOT_BUF CLOCK_INSERTION_LIMIT CLOCK_BALANCE_BUFFER CTS_TRUNK_DISTANCE CLOCK_GATE_CELL QUADRANT_NAME
TOP_VARS_repair_timing := $(TOP_SESSION_VARS) SRAM_NAME PORT_BUFFER TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MAX_WIRE_LENGTH SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  HOLD_BUFFER_PERCENT
TOP_VARS_shift_hold    := $(TOP_SESSION_VARS) SHIFT_SDC_FILE SHIFT_HOLD_MARGIN HOLD_BUFFER_PERCENT
TOP_VARS_global_route  := $(TOP_SESSION_VARS) QUADRANT_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  GRT_LAYER_ADJUSTMENTS MAX_WIRE_LENGTH SLEW_MARGIN CAP_MARGIN GRT_SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT \
  DIODE_CELL ANTENNA_RATIO_MARGIN BUFFER_CHAIN_LIMIT GRT_INCREMENTAL_ITERATIONS
TOP_VARS_route_balance := $(TOP_SESSION_VARS) QUADRANT_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS \
  TOP_GRT_CLOCK_PASSES CLOCK_BALANCE_BUFFER
TOP_VARS_detail_route  := $(TOP_SESSION_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIODE_CELL \
  ANTENNA_RATIO_MARGIN ANTENNA_ROUNDS RCX_RULES RC_CORNER_FACTORS
TOP_VARS_eco           := $(TOP_SESSION_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MAX_WIRE_LENGTH SLEW_MARGIN \
  CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_DONT_USE ECO_DELAY_CELLS HOLD_BUFFER_PERCENT DIODE_CELL ANTENNA_RATIO_MARGIN \
  ANTENNA_ROUNDS RCX_RULES RC_CORNER_FACTORS
TOP_VARS_eco2          = $(TOP_VARS_eco)
TOP_VARS_patch         = $(TOP_VARS_eco) GRT_LAYER_ADJUSTMENTS
TOP_VARS_fill          := FILL_CELLS FILL_GAP FILL_KEEP
TOP_VARS_final         := $(TOP_SESSION_VARS) FILL_CELLS RCX_RULES RC_CORNER_FACTORS
TOP_VARS_gds           := DESIGN_NAME KLAYOUT_TECH_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_LAYER_MAP \
  GDS_ALLOW_EMPTY
TOP_VARS_interim       := QUADRANT_NAME PLATFORM_DIR QUADRANT_SDC \
  QUADRANT_LIBS_SLOW QUADRANT_LIBS_TYP QUADRANT_LIBS_FAST

TOP_ALL_VARS = $(sort $(foreach stage,synth $(TOP_STAGES) gds interim,$(TOP_VARS_$(stage))))
TOP_STAMP = $(TOP_PYTHON) flow/stamp.py stage $@ --variables $(TOP_DIR)/variables.txt

.PHONY: top_force top-synth top-count top-early top-abstract top-interim top-interim-refresh top-floorplan top-scan top-power \
  top-place top-cts top-route top-final top-gds top

top_force:

# Make's view of the top's settings, rewritten only when one changes.
$(TOP_DIR)/variables.txt: top_force
	@mkdir -p $(@D)
	@$(TOP_ORFS) -s $(addprefix print-,$(TOP_ALL_VARS)) | $(TOP_PYTHON) flow/stamp.py variables $@

# SYNTHESIS
$(TOP_DIR)/synth.stamp: $(TOP_DIR)/variables.txt top_force
	@$(TOP_STAMP) --names $(TOP_VARS_synth) --required VERILOG_FILES --files design.json

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(TOP_DIR)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_DIR)/synth/1_2_yosys.v $@

top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/reports/cell_count.txt: $(TOP_DIR)/synth.v flow/top/count_cells.tcl
	@mkdir -p $(@D)
	COUNT_NETLIST=$< COUNT_REPORT=$@ $(TOP_ORFS) run-yosys RUN_YOSYS_ARGS="-c flow/top/count_cells.tcl"

top-count: $(TOP_DIR)/reports/cell_count.txt

# EARLY SIGN-OFF
top-early: $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/dcc_top.toml --early $< --out build/signoff/dcc_top.early

# INTERIM QUADRANT VIEWS
# The abstract keeps the quadrant's outline, pins and TopMetal1 supply pins.
# Each Liberty view is written in an openroad session of its own.
$(TOP_INTERIM)/dcc_quadrant.odb:
	@mkdir -p $(@D)
	cp $(QUADRANT_ODB) $@
	echo "$(QUADRANT_ODB)" > $(TOP_INTERIM)/source.txt

$(TOP_INTERIM)/views.stamp: $(TOP_INTERIM)/dcc_quadrant.odb $(TOP_DIR)/variables.txt top_force
	@$(TOP_STAMP) --names $(TOP_VARS_interim) \
	  --files $< flow/scripts/flow_util.tcl flow/top/quadrant_abstract.tcl flow/top/quadrant_timing.tcl

$(TOP_INTERIM)/dcc_quadrant.lef: $(TOP_INTERIM)/views.stamp
	FLOW_INPUT=$(TOP_INTERIM)/dcc_quadrant.odb FLOW_OUTPUT=$@ $(TOP_RUN) RUN_SCRIPT=flow/top/quadrant_abstract.tcl \
	  RUN_LOG_NAME_STEM=interim_abstract
	for corner in slow typ fast; do \
	  FLOW_INPUT=$(TOP_INTERIM)/dcc_quadrant.odb FLOW_OUTPUT=$(TOP_INTERIM)/dcc_quadrant_$$corner.lib VIEW_CORNER=$$corner \
	  $(TOP_RUN) RUN_SCRIPT=flow/top/quadrant_timing.tcl RUN_LOG_NAME_STEM=interim_$$corner || exit 1; \
	done

$(addprefix $(TOP_INTERIM)/dcc_quadrant_,slow.lib typ.lib fast.lib): $(TOP_INTERIM)/dcc_quadrant.lef

top-interim top-abstract: $(TOP_INTERIM)/dcc_quadrant.lef

top-interim-refresh:
	rm -f $(TOP_INTERIM)/dcc_quadrant.odb
	$(MAKE) -f flow/top.mk top-interim

# PLACE AND ROUTE
# $(1) stage
define top_stage
$$(TOP_DIR)/$(1).stamp: $$(TOP_DIR)/$$(TOP_INPUT_$(1)) $$(TOP_DIR)/variables.txt $$(TOP_VIEW_FILES) top_force
	@$$(TOP_STAMP) --names $$(TOP_VARS_$(1)) \
	  --files flow/scripts/flow_util.tcl $$(TOP_FILES_$(1)) $$(TOP_SCRIPT_$(1)) $$<

$$(TOP_DIR)/$(1).odb: $$(TOP_DIR)/$(1).stamp
	@mkdir -p $$(TOP_DIR)/reports $$(TOP_DIR)/logs
	FLOW_INPUT=$$(TOP_DIR)/$$(TOP_INPUT_$(1)) FLOW_OUTPUT=$$@.partial $$(TOP_RUN) \
	  RUN_SCRIPT=$$(TOP_SCRIPT_$(1)) RUN_LOG_NAME_STEM=$(1)
	mv $$@.partial $$@

.PHONY: top-$(1)
top-$(1): $$(TOP_DIR)/$(1).odb
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

top-place: top-detail_place
top-cts: top-repair_timing
top-route: top-detail_route

# GDS
# ORFS streams the DEF that the final stage wrote into final/ and merges the
# kit's cells, the SRAM and the quadrant. Its layer file names the LEFs
# relative to that folder.
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.odb $(TOP_DIR)/variables.txt top_force
	@$(TOP_STAMP) --names $(TOP_VARS_gds) --files $<

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(TOP_ORFS) RESULTS_DIR=$(abspath $(TOP_DIR)/final) OBJECTS_DIR=$(abspath $(TOP_DIR)/final/objects) \
	  do-klayout_tech do-klayout do-gds-merged
	cp $(TOP_DIR)/final/6_1_merged.gds $@

top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top: top-count top-gds
