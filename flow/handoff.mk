HANDOFF_QUADRANT_DIR ?= $(FLOW_BUILD)/dcc_quadrant
HANDOFF_TOP_DIR      ?= $(TOP_DIR)
HANDOFF_DIR          ?= build/handoff
HANDOFF_THREADS      ?= 2
HANDOFF_PYTHON       ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-check handoff-check-fault

ifeq ($(HANDOFF_ALONE),)
# The Makefile's own make also holds the stage rules of both flows, where a
# final database named as a prerequisite would start its stage. The views are
# made by a make that reads this file alone, so a missing input stops it.
handoff handoff-check handoff-check-fault:
	@$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_ALONE=1 HANDOFF_QUADRANT_DIR=$(HANDOFF_QUADRANT_DIR) \
	  HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_PYTHON=$(HANDOFF_PYTHON) $@

else
SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

HANDOFF_LEVELS  := dcc_quadrant dcc_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_WORK    := $(HANDOFF_DIR)/work

# FINAL DATABASES
HANDOFF_SOURCE_dcc_quadrant := $(HANDOFF_QUADRANT_DIR)
HANDOFF_ODB_dcc_quadrant    := $(HANDOFF_QUADRANT_DIR)/15_final.odb
HANDOFF_GDS_dcc_quadrant    := $(HANDOFF_QUADRANT_DIR)/15_final.gds
HANDOFF_SOURCE_dcc_top      := $(HANDOFF_TOP_DIR)
HANDOFF_ODB_dcc_top         := $(HANDOFF_TOP_DIR)/final.odb
HANDOFF_GDS_dcc_top         := $(HANDOFF_TOP_DIR)/final.gds

# SESSIONS
# Every session is an ORFS run in the level's own settings, with its results
# and logs kept under the work folder.
HANDOFF_QUADRANT_VIEWS := $(abspath $(HANDOFF_DIR)/dcc_quadrant)
define handoff_orfs
TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  NUM_CORES=$(HANDOFF_THREADS) RESULTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)) LOG_DIR=$(abspath $(HANDOFF_WORK)/logs) \
  REPORTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)) OBJECTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)/objects)
endef
HANDOFF_ORFS_dcc_quadrant := $(call handoff_orfs,dcc_quadrant)

# The top is timed with the quadrant views written here. Its settings have no
# typical corner, so the SRAM's and the quadrant's typical views are added
# here. SRAM_DIR and SRAM_NAME are expanded by the top's own settings.
HANDOFF_ORFS_dcc_top := $(call handoff_orfs,dcc_top) QUADRANT_LEF=$(HANDOFF_QUADRANT_VIEWS)/dcc_quadrant.lef \
  QUADRANT_GDS=$(HANDOFF_QUADRANT_VIEWS)/dcc_quadrant.gds \
  QUADRANT_LIB_SLOW=$(HANDOFF_QUADRANT_VIEWS)/dcc_quadrant_slow.lib \
  QUADRANT_LIB_FAST=$(HANDOFF_QUADRANT_VIEWS)/dcc_quadrant_fast.lib \
  ADDITIONAL_TYP_LIBS='$$(SRAM_DIR)/lib/$$(SRAM_NAME)_typ_1p20V_25C.lib $(HANDOFF_QUADRANT_VIEWS)/dcc_quadrant_typ.lib'
# Quadrant views that each view of a level waits for, by corner
HANDOFF_NEEDS_dcc_quadrant :=
HANDOFF_NEEDS_dcc_top      := $(HANDOFF_DIR)/dcc_quadrant/dcc_quadrant_%.lib

# VIEWS
# $(1) level
define handoff_level
HANDOFF_FINAL_$(1) := $$(HANDOFF_SOURCE_$(1))/final
HANDOFF_RUN_$(1) = HANDOFF_ODB=$$(HANDOFF_ODB_$(1)) HANDOFF_FINAL=$$(HANDOFF_FINAL_$(1)) HANDOFF_OUT=$$(@D) \
  $$(HANDOFF_ORFS_$(1)) run RUN_SCRIPT=flow/scripts/handoff_views.tcl
HANDOFF_FILES_$(1) := $$(addprefix $$(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
  $$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$$(HANDOFF_MODES),_$$(mode).sdc))

$$(HANDOFF_DIR)/$(1)/$(1).gds: $$(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_DIR)/$(1)/$(1).v: $$(HANDOFF_FINAL_$(1))/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $$(HANDOFF_FINAL_$(1))/$(1)_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_DIR)/$(1)/$(1).lef: $$(HANDOFF_ODB_$(1)) flow/scripts/handoff_views.tcl
	@mkdir -p $$(@D)
	HANDOFF_VIEW=abstract $$(HANDOFF_RUN_$(1)) RUN_LOG_NAME_STEM=$(1)_abstract

$$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $$(HANDOFF_ODB_$(1)) $$(HANDOFF_FINAL_$(1))/$(1)_%.spef $$(HANDOFF_NEEDS_$(1)) \
  flow/scripts/handoff_views.tcl
	@mkdir -p $$(@D)
	HANDOFF_VIEW=$$* $$(HANDOFF_RUN_$(1)) RUN_LOG_NAME_STEM=$(1)_$$*

# The constraints are written back from a session that read them, then read
# again in a second session, which must time the design exactly as the first.
$$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $$(HANDOFF_ODB_$(1)) constraints/$(1)_%.sdc $$(subst %,slow,$$(HANDOFF_NEEDS_$(1))) \
  flow/scripts/handoff_views.tcl
	@mkdir -p $$(@D)
	HANDOFF_VIEW=sdc HANDOFF_SDC=constraints/$(1)_$$*.sdc $$(HANDOFF_RUN_$(1)) RUN_LOG_NAME_STEM=$(1)_sdc_$$*
	HANDOFF_VIEW=sdc_verify HANDOFF_SDC=constraints/$(1)_$$*.sdc $$(HANDOFF_RUN_$(1)) RUN_LOG_NAME_STEM=$(1)_sdc_$$*_verify
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# A missing input is named before anything runs.
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ODB_$(level)) $(HANDOFF_GDS_$(level)) \
  $(addprefix $(HANDOFF_FINAL_$(level))/,6_final.def $(level).v $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)))
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(foreach input,$(HANDOFF_INPUTS),$(if $(wildcard $(input)),,$(error missing input $(input))))
endif

# MANIFEST AND CHECK
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)))
HANDOFF_CHECK = $(HANDOFF_PYTHON) checks/view_check.py --views $(HANDOFF_DIR) \
  $(foreach level,$(HANDOFF_LEVELS),--def $(level)=$(HANDOFF_FINAL_$(level))/6_final.def)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) flow/scripts/handoff_manifest.py
	$(HANDOFF_PYTHON) flow/scripts/handoff_manifest.py --root $(HANDOFF_DIR) --output $@ \
	  --source dcc_quadrant=$(HANDOFF_QUADRANT_DIR) --source dcc_top=$(HANDOFF_TOP_DIR) $(HANDOFF_FILES)

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_CHECK) | tee $(HANDOFF_WORK)/view_check.txt

handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_CHECK) | tee $(HANDOFF_WORK)/view_check.txt

# Each fault case is a copy of the views with one file edited, which the
# check must reject on the item that the case names. The written constraints
# get a case of their own: one input delay changed, which the second session
# must reject.
HANDOFF_SDC_FAULT := $(HANDOFF_WORK)/faults/sdc_input_delay

handoff-check-fault:
	@status=0; \
	$(HANDOFF_PYTHON) flow/scripts/handoff_faults.py --cases checks/faults/views --work $(HANDOFF_WORK)/faults \
	  -- $(HANDOFF_CHECK) || status=1; \
	rm -rf $(HANDOFF_SDC_FAULT) && mkdir -p $(HANDOFF_SDC_FAULT) && \
	cp $(HANDOFF_WORK)/logs/dcc_quadrant_sdc_func_timing.source.txt $(HANDOFF_SDC_FAULT) && \
	sed -E '0,/^set_input_delay [0-9.]+ (.*) -max /s//set_input_delay 0.500000 \1 -max /' \
	  $(HANDOFF_DIR)/dcc_quadrant/dcc_quadrant_func.sdc > $(HANDOFF_SDC_FAULT)/dcc_quadrant_func.sdc; \
	if [ $$? -ne 0 ] || cmp -s $(HANDOFF_DIR)/dcc_quadrant/dcc_quadrant_func.sdc $(HANDOFF_SDC_FAULT)/dcc_quadrant_func.sdc; then \
	  echo "BROKEN sdc_input_delay: the changed constraints could not be made"; status=1; \
	else \
	  HANDOFF_VIEW=sdc_verify HANDOFF_SDC=constraints/dcc_quadrant_func.sdc HANDOFF_ODB=$(HANDOFF_ODB_dcc_quadrant) \
	  HANDOFF_OUT=$(HANDOFF_SDC_FAULT) $(HANDOFF_ORFS_dcc_quadrant) LOG_DIR=$(abspath $(HANDOFF_SDC_FAULT)) run \
	  RUN_SCRIPT=flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=verify > $(HANDOFF_SDC_FAULT)/session.txt 2>&1; \
	  code=$$?; reason=$$(grep -m1 'times the design differently' $(HANDOFF_SDC_FAULT)/session.txt); \
	  if [ $$code -ne 0 ] && [ -n "$$reason" ]; then echo "CAUGHT sdc_input_delay: $$reason"; \
	  else echo "MISSED sdc_input_delay: exit $$code, see $(HANDOFF_SDC_FAULT)/session.txt"; status=1; fi; \
	fi; \
	exit $$status
endif
