INTEGRATION_VIEWS   ?= $(or $(HANDOFF_DIR),build/handoff)
INTEGRATION_WORK    ?= $(INTEGRATION_VIEWS)/work/integration
INTEGRATION_RUN     ?=
INTEGRATION_THREADS ?= 1
INTEGRATION_PYTHON  ?= $(or $(PYTHON_EXE),python3)
INTEGRATION_OUTPUT  ?= doc/integration_tables.rst

.PHONY: integration-tables

# SOURCES
# The databases are the ones that the manifest names, so that the clock
# arrivals and the views come from the same runs.
INTEGRATION_MANIFEST := $(INTEGRATION_VIEWS)/MANIFEST.txt
integration_source = $(shell sed -n 's/^# $(1) from //p' $(INTEGRATION_MANIFEST) 2>/dev/null)
INTEGRATION_TOP_DIR      ?= $(call integration_source,dcc_top)
INTEGRATION_QUADRANT_DIR ?= $(call integration_source,dcc_quadrant)
INTEGRATION_CORNERS := slow typ fast
INTEGRATION_MODES   := func shift

# CLOCK SESSIONS
# One OpenROAD session a corner and mode, in the top's settings with the
# quadrant's hand-off views. The top's settings have no typical corner, so
# its Liberty list is completed here as the hand-off does.
INTEGRATION_QUADRANT_VIEWS = $(abspath $(INTEGRATION_VIEWS)/dcc_quadrant)
INTEGRATION_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/dcc_top/config.mk \
  NUM_CORES=$(INTEGRATION_THREADS) RESULTS_DIR=$(abspath $(INTEGRATION_WORK)) LOG_DIR=$(abspath $(INTEGRATION_WORK)/logs) \
  REPORTS_DIR=$(abspath $(INTEGRATION_WORK)) OBJECTS_DIR=$(abspath $(INTEGRATION_WORK)/objects) \
  QUADRANT_LEF=$(INTEGRATION_QUADRANT_VIEWS)/dcc_quadrant.lef \
  QUADRANT_LIB_SLOW=$(INTEGRATION_QUADRANT_VIEWS)/dcc_quadrant_slow.lib \
  QUADRANT_LIB_FAST=$(INTEGRATION_QUADRANT_VIEWS)/dcc_quadrant_fast.lib \
  ADDITIONAL_TYP_LIBS='$$(SRAM_DIR)/lib/$$(SRAM_NAME)_typ_1p20V_25C.lib $(INTEGRATION_QUADRANT_VIEWS)/dcc_quadrant_typ.lib'

# $(1) corner, $(2) mode
define integration_session
$(INTEGRATION_WORK)/clocks_$(1)_$(2).txt: $(INTEGRATION_MANIFEST) flow/scripts/integration_clocks.tcl
	@mkdir -p $$(@D)
	@test -f "$(INTEGRATION_TOP_DIR)/final.odb" || { echo "no final database for dcc_top in $(INTEGRATION_MANIFEST)"; exit 1; }
	INTEGRATION_CORNER=$(1) INTEGRATION_ODB=$(abspath $(INTEGRATION_TOP_DIR))/final.odb \
	  INTEGRATION_SDC=$(abspath $(INTEGRATION_VIEWS))/dcc_top/dcc_top_$(2).sdc \
	  INTEGRATION_SPEF=$(abspath $(INTEGRATION_VIEWS))/dcc_top/dcc_top_$(1).spef INTEGRATION_OUT=$$(abspath $$@) \
	  $$(INTEGRATION_ORFS) run RUN_SCRIPT=flow/scripts/integration_clocks.tcl RUN_LOG_NAME_STEM=clocks_$(1)_$(2)
endef
$(foreach corner,$(INTEGRATION_CORNERS),$(foreach mode,$(INTEGRATION_MODES),\
  $(eval $(call integration_session,$(corner),$(mode)))))
INTEGRATION_CLOCKS := $(foreach corner,$(INTEGRATION_CORNERS),$(foreach mode,$(INTEGRATION_MODES),\
  $(INTEGRATION_WORK)/clocks_$(corner)_$(mode).txt))

# TABLES
integration-tables: $(INTEGRATION_CLOCKS) flow/integration_tables.py
	@test -n "$(INTEGRATION_RUN)" || { echo "INTEGRATION_RUN must name the run of the views"; exit 1; }
	$(INTEGRATION_PYTHON) flow/integration_tables.py --views $(INTEGRATION_VIEWS) --run '$(INTEGRATION_RUN)' \
	  --top-scan $(INTEGRATION_TOP_DIR)/reports/scan_chains.txt \
	  --quadrant-scan $(INTEGRATION_QUADRANT_DIR)/reports/scan_chains.txt \
	  --output $(INTEGRATION_OUTPUT) $(INTEGRATION_CLOCKS)
