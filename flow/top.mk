TOP_DIR     ?= build/flow/dcc_top
TOP_THREADS ?= 4
TOP_CONFIG  := flow/dcc_top/config.mk
SIGNOFF     ?= signoff

# The interim abstract is cut from the quadrant's floorplan with its power
# grid, before placement, so that it has the quadrant's outline and its
# TopMetal1 supply pins. Setting QUADRANT_LEF to the quadrant's own LEF
# replaces it.
QUADRANT_ODB ?= build/flow/dcc_quadrant/4_power_grid.odb

TOP_ABSTRACT := $(TOP_DIR)/abstract/dcc_quadrant.lef
QUADRANT_LEF ?= $(TOP_ABSTRACT)

TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  NUM_CORES=$(TOP_THREADS) QUADRANT_LEF=$(abspath $(QUADRANT_LEF)) RESULTS_DIR=$(abspath $(TOP_DIR)/synth) LOG_DIR=$(abspath $(TOP_DIR)/logs) \
  REPORTS_DIR=$(abspath $(TOP_DIR)/reports) OBJECTS_DIR=$(abspath $(TOP_DIR)/synth/objects)
TOP_RUN = $(TOP_ORFS) run FLOW_REPORTS=$(TOP_DIR)/reports

TOP_RTL := $(wildcard rtl/*.sv) design.json flow/top/synth_blackboxes.tcl
TOP_SCRIPTS := flow/scripts/flow_util.tcl flow/top/corridor.tcl flow/top/top_objects.tcl

.PHONY: top-synth top-count top-early top-abstract top-floorplan top-scan top-power top

# SYNTHESIS
$(TOP_DIR)/synth.v: $(TOP_RTL) $(TOP_CONFIG) constraints/dcc_top_func.sdc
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

# QUADRANT ABSTRACT
$(TOP_ABSTRACT): $(QUADRANT_ODB) flow/top/quadrant_abstract.tcl
	@mkdir -p $(@D)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(TOP_RUN) RUN_SCRIPT=flow/top/quadrant_abstract.tcl RUN_LOG_NAME_STEM=quadrant_abstract

top-abstract: $(TOP_ABSTRACT)

# FLOORPLAN AND POWER GRID
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(QUADRANT_LEF) $(TOP_CONFIG) \
  constraints/dcc_top_func.sdc flow/top/floorplan.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_DIR)/reports
	FLOW_INPUT=$< FLOW_OUTPUT=$@.partial $(TOP_RUN) RUN_SCRIPT=flow/top/floorplan.tcl RUN_LOG_NAME_STEM=floorplan
	mv $@.partial $@

# The scan swap is the quadrant flow's own stage, which must come before the
# power grid.
$(TOP_DIR)/scan.odb: $(TOP_DIR)/floorplan.odb flow/scripts/scan_replace.tcl flow/scripts/flow_util.tcl
	FLOW_INPUT=$< FLOW_OUTPUT=$@.partial $(TOP_RUN) RUN_SCRIPT=flow/scripts/scan_replace.tcl RUN_LOG_NAME_STEM=scan
	mv $@.partial $@

$(TOP_DIR)/power.odb: $(TOP_DIR)/scan.odb flow/top/power.tcl flow/top/grid.tcl $(TOP_SCRIPTS)
	FLOW_INPUT=$< FLOW_OUTPUT=$@.partial $(TOP_RUN) RUN_SCRIPT=flow/top/power.tcl RUN_LOG_NAME_STEM=power
	mv $@.partial $@

top-floorplan: $(TOP_DIR)/floorplan.odb
top-scan: $(TOP_DIR)/scan.odb
top-power: $(TOP_DIR)/power.odb
top: top-count top-power
