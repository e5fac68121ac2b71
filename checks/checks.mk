CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_PYTHON  ?= python3
CHECKS_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECKS_TIMEOUT ?= 3600
CHECKS_ANTENNA_TIMEOUT ?= 10800
CHECKS_SDC_DIR ?= constraints

# KIT
CHECKS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECKS_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_BANK_SRAM   := RM_IHPSG13_1P_256x48_c2_bm_bist
CHECKS_BUFFER_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
CHECKS_CORNERS := slow fast
CHECKS_MODES   := func shift
CHECKS_LIBS_slow := $(CHECKS_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(CHECKS_BANK_SRAM) $(CHECKS_BUFFER_SRAM),$(CHECKS_SRAMS)/lib/$(sram)_slow_1p08V_125C.lib)
CHECKS_LIBS_fast := $(CHECKS_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(CHECKS_BANK_SRAM) $(CHECKS_BUFFER_SRAM),$(CHECKS_SRAMS)/lib/$(sram)_fast_1p32V_m55C.lib)
CHECKS_LIBS_typ := $(CHECKS_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(CHECKS_BANK_SRAM) $(CHECKS_BUFFER_SRAM),$(CHECKS_SRAMS)/lib/$(sram)_typ_1p20V_25C.lib)
CHECKS_CELL_MODELS := $(CHECKS_CELLS)/verilog/sg13g2_stdcell.v $(CHECKS_CELLS)/verilog/sg13g2_udp.v
CHECKS_SRAM_MODELS := $(CHECKS_SRAMS)/verilog/$(CHECKS_BANK_SRAM).v $(CHECKS_SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECKS_SRAMS)/verilog/$(CHECKS_BUFFER_SRAM).v $(CHECKS_SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
CHECKS_FILL := sg13g2_fill_1 sg13g2_fill_2

CHECKS_RUN = $(CHECKS_PYTHON) checks/run_check.py --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

# INPUTS
# Every input defaults to the final one and can be given on the command line,
# e.g. CHECK_dcc_quadrant_DB=build/flow/dcc_quadrant/10_repair_timing.odb
# with CHECK_dcc_quadrant_PARASITICS=estimate while the layout is not routed.
CHECK_dcc_quadrant_FLOW ?= build/flow/dcc_quadrant
CHECK_dcc_quadrant_DB ?= $(CHECK_dcc_quadrant_FLOW)/15_final.odb
CHECK_dcc_quadrant_FLOORPLAN ?= $(CHECK_dcc_quadrant_FLOW)/2_floorplan.odb
CHECK_dcc_quadrant_NETLIST ?= $(CHECK_dcc_quadrant_FLOW)/final/dcc_quadrant.v
CHECK_dcc_quadrant_SPEF_slow ?= $(CHECK_dcc_quadrant_FLOW)/final/dcc_quadrant_slow.spef
CHECK_dcc_quadrant_SPEF_fast ?= $(CHECK_dcc_quadrant_FLOW)/final/dcc_quadrant_fast.spef
CHECK_dcc_quadrant_PARASITICS ?= extracted
CHECK_dcc_quadrant_SCAN_REPORT ?= $(CHECK_dcc_quadrant_FLOW)/reports/scan_chains.txt
CHECK_dcc_quadrant_TREE_REPORT ?= $(CHECK_dcc_quadrant_FLOW)/reports/9_clock_tree.txt
CHECK_dcc_quadrant_TREE_DB ?= $(CHECK_dcc_quadrant_FLOW)/9_clock_tree.odb
CHECK_dcc_quadrant_FINAL_OFFSETS ?= $(CHECK_dcc_quadrant_FLOW)/reports/15_final_sram_offsets.txt
CHECK_dcc_quadrant_GDS ?= $(CHECK_dcc_quadrant_FLOW)/15_final.gds

CHECK_dcc_top_FLOW ?= build/flow/dcc_top
CHECK_dcc_top_DB ?= $(CHECK_dcc_top_FLOW)/final.odb
CHECK_dcc_top_FLOORPLAN ?= $(CHECK_dcc_top_FLOW)/floorplan.odb
CHECK_dcc_top_NETLIST ?= $(CHECK_dcc_top_FLOW)/final/dcc_top.v
CHECK_dcc_top_SPEF_slow ?= $(CHECK_dcc_top_FLOW)/final/dcc_top_slow.spef
CHECK_dcc_top_SPEF_fast ?= $(CHECK_dcc_top_FLOW)/final/dcc_top_fast.spef
CHECK_dcc_top_PARASITICS ?= extracted
CHECK_dcc_top_SCAN_REPORT ?= $(CHECK_dcc_top_FLOW)/reports/scan_chains.txt
CHECK_dcc_top_GDS ?= $(CHECK_dcc_top_FLOW)/final.gds
CHECK_QUADRANT_VIEWS ?= $(CHECK_dcc_quadrant_FLOW)/views

# LEVELS
# The quadrant always, the top once its flow has begun.
CHECKS_LEVELS ?= dcc_quadrant $(if $(wildcard $(CHECK_dcc_top_FLOW)),dcc_top)
CHECKS_BLOCKS := u_quadrant_0 u_quadrant_1 u_quadrant_2 u_quadrant_3

# Resets stay released while the chains shift.
CHECK_dcc_quadrant_RESETS := rst_core_n=1
CHECK_dcc_top_RESETS      := rst_core_n=1 presetn=1
CHECK_dcc_quadrant_CHAINS := 2
CHECK_dcc_top_CHAINS      := 10
CHECK_dcc_quadrant_CLOCKS := clk_core
CHECK_dcc_top_CLOCKS      := clk_core pclk
CHECK_dcc_quadrant_XPROP_NETLISTS = $(CHECK_dcc_quadrant_NETLIST)
CHECK_dcc_top_XPROP_NETLISTS      = $(CHECK_dcc_top_NETLIST) $(CHECK_dcc_quadrant_NETLIST)
CHECK_dcc_quadrant_SCAN_INPUTS = --odb $(CHECK_dcc_quadrant_DB)
CHECK_dcc_top_SCAN_INPUTS      = --odb $(CHECK_dcc_top_DB) --block-odb $(CHECK_dcc_quadrant_DB) \
  --block-report $(CHECK_dcc_quadrant_SCAN_REPORT) --block-chains 2
CHECK_dcc_quadrant_LIBS_slow = $(CHECKS_LIBS_slow)
CHECK_dcc_quadrant_LIBS_fast = $(CHECKS_LIBS_fast)
CHECK_dcc_top_LIBS_slow = $(CHECKS_LIBS_slow) $(CHECK_QUADRANT_VIEWS)/dcc_quadrant_slow.lib
CHECK_dcc_top_LIBS_fast = $(CHECKS_LIBS_fast) $(CHECK_QUADRANT_VIEWS)/dcc_quadrant_fast.lib

# Tree limits. Only the bank SRAM clocks are scheduled, as the skew table
# lists them. The top's own SRAMs count as ordinary sinks.
CHECK_dcc_quadrant_INSERTION_NS := 2.7
CHECK_dcc_top_INSERTION_NS      := 5.1
CHECK_PARTITION_SPREAD_NS       := 0.6
CHECK_HIERARCHY_SPREAD_NS       := 0.8
CHECK_dcc_quadrant_SCHEDULED := $(CHECKS_BANK_SRAM)
CHECK_dcc_top_SCHEDULED      ?=

# Utilization. The floorplan sizes the quadrant's core by whole rows, and one
# row moves its utilization by about 0.28 points, so the start must lie within
# 0.3 points of 53%. The top's die is the 2:1 outline that the quadrant row
# sets, on the 0.48 um site grid.
CHECK_dcc_quadrant_AREA := CHECK_UTILIZATION_PCT=53 CHECK_UTILIZATION_TOLERANCE=0.3
CHECK_dcc_top_AREA      := CHECK_ASPECT=2 CHECK_ASPECT_TOLERANCE_UM=0.48
CHECK_HOLD_PCT := 10

.PHONY: signoff-checks signoff-checks-faults checks-tm2-gds checks-tm2-db skew-table checks-skew

check_parasitics = $(if $(filter estimate,$(CHECK_$(1)_PARASITICS)),estimate,$(CHECK_$(1)_SPEF_$(2)))
check_spef_input = $(if $(filter estimate,$(CHECK_$(1)_PARASITICS)),,--input $(CHECK_$(1)_SPEF_$(2)))

# $(1) level
define checks_level
.PHONY: checks-scan-$(1) checks-xprop-$(1) checks-area-$(1) checks-antenna-$(1)

# SCAN SHIFT
checks-scan-$(1):
	$(CHECKS_PYTHON) checks/scan_shift.py --top $(1) $$(CHECK_$(1)_SCAN_INPUTS) --chains $(CHECK_$(1)_CHAINS) \
	  --sdc $(CHECKS_SDC_DIR)/$(1)_shift.sdc $(addprefix --set ,$(CHECK_$(1)_RESETS)) --report $$(CHECK_$(1)_SCAN_REPORT) \
	  --liberty $(firstword $(CHECKS_LIBS_typ)) $$(foreach lib,$(wordlist 2,9,$(CHECKS_LIBS_typ)),--macro-liberty $$(lib)) \
	  $$(foreach model,$(CHECKS_SRAM_MODELS),--macro-model $$(model)) \
	  --work $(CHECKS_BUILD)/$(1)/scan --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

# RESET X PROPAGATION
checks-xprop-$(1):
	$(CHECKS_PYTHON) checks/reset_xprop.py --level $(1) $$(CHECK_$(1)_XPROP_NETLISTS) \
	  $$(foreach model,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS),--model $$(model)) \
	  --work $(CHECKS_BUILD)/$(1)/xprop --timeout $(CHECKS_TIMEOUT)

# ANTENNA RATIOS ON THE GDS
# With the metal and gates inside the SRAMs and quadrants, a diode or driver
# counting only from the metal that joins it (checks/antenna_strict.py). The
# kit's deck takes over half an hour on the quadrant.
checks-antenna-$(1):
	$(CHECKS_PYTHON) checks/antenna_strict.py --gds $$(CHECK_$(1)_GDS) --top $(1) --name $(1) \
	  --work $(CHECKS_BUILD)/$(1)/antenna --threads $(CHECKS_THREADS) --timeout $(CHECKS_ANTENNA_TIMEOUT)

# UTILIZATION, OUTLINE AND HOLD BUFFERS
checks-area-$(1):
	$(CHECKS_RUN) checks/area.tcl --name "$(1) area" --log $(CHECKS_BUILD)/$(1)/area.log \
	  --input $$(CHECK_$(1)_DB) --input $$(CHECK_$(1)_FLOORPLAN) \
	  --set CHECK_LABEL=$(1) --set CHECK_DB=$$(CHECK_$(1)_DB) --set CHECK_FLOORPLAN_DB=$$(CHECK_$(1)_FLOORPLAN) \
	  --set "CHECK_FILL_CELLS=$(CHECKS_FILL)" --set CHECK_HOLD_PCT=$(CHECK_HOLD_PCT) $$(addprefix --set ,$(CHECK_$(1)_AREA))
endef

# $(1) level, $(2) corner
define checks_corner
.PHONY: checks-clock-$(1)-$(2)

# CLOCK TREE
checks-clock-$(1)-$(2):
	$(CHECKS_RUN) checks/clock_tree.tcl --name "$(1) clock tree at $(2)" --log $(CHECKS_BUILD)/$(1)/clock_tree_$(2).log \
	  --input $$(CHECK_$(1)_DB) $$(call check_spef_input,$(1),$(2)) $$(addprefix --input ,$$(CHECK_$(1)_LIBS_$(2))) \
	  --set CHECK_LABEL=$(1) --set CHECK_CORNER=$(2) --set CHECK_DB=$$(CHECK_$(1)_DB) \
	  --set "CHECK_LIBS=$$(CHECK_$(1)_LIBS_$(2))" --set CHECK_SDC=$(CHECKS_SDC_DIR)/$(1)_func.sdc --set CHECK_RC=$(CHECKS_RC) \
	  --set CHECK_SPEF=$$(call check_parasitics,$(1),$(2)) --set "CHECK_CLOCKS=$(CHECK_$(1)_CLOCKS)" \
	  --set CHECK_INSERTION_NS=$(CHECK_$(1)_INSERTION_NS) --set CHECK_SPREAD_NS=$(CHECK_PARTITION_SPREAD_NS) \
	  --set "CHECK_SCHEDULED_MASTERS=$$(CHECK_$(1)_SCHEDULED)" --set CHECK_SCHEDULED_PINS=A_CLK \
	  --set CHECK_BLOCK_MASTERS=dcc_quadrant
endef

# $(1) level, $(2) mode, $(3) corner
define checks_mode
.PHONY: checks-slew-$(1)-$(2)-$(3)

# CLOCK SLEW
checks-slew-$(1)-$(2)-$(3):
	$(CHECKS_RUN) checks/clock_slew.tcl --name "$(1) $(2) $(3) clock slew" --log $(CHECKS_BUILD)/$(1)/clock_slew_$(2)_$(3).log \
	  --input $$(CHECK_$(1)_DB) $$(call check_spef_input,$(1),$(3)) $$(addprefix --input ,$$(CHECK_$(1)_LIBS_$(3))) \
	  --set CHECK_LABEL=$(1) --set CHECK_MODE=$(2) --set CHECK_CORNER=$(3) --set CHECK_DB=$$(CHECK_$(1)_DB) \
	  --set "CHECK_LIBS=$$(CHECK_$(1)_LIBS_$(3))" --set CHECK_SDC=$(CHECKS_SDC_DIR)/$(1)_$(2).sdc --set CHECK_RC=$(CHECKS_RC) \
	  --set CHECK_SPEF=$$(call check_parasitics,$(1),$(3))
endef

$(foreach level,dcc_quadrant dcc_top,$(eval $(call checks_level,$(level))))
$(foreach level,dcc_quadrant dcc_top,$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_corner,$(level),$(corner)))))
$(foreach level,dcc_quadrant dcc_top,$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),\
  $(eval $(call checks_mode,$(level),$(mode),$(corner))))))

# FLAT TIMING
# Both levels in one sta session, each quadrant instance with its own copy of
# the quadrant's SPEF. CHECK_FLAT_LEVEL=dcc_quadrant times the quadrant alone.
CHECK_FLAT_LEVEL ?= dcc_top
ifeq ($(CHECK_FLAT_LEVEL),dcc_top)
CHECK_FLAT_NETLISTS = $(CHECK_dcc_top_NETLIST) $(CHECK_dcc_quadrant_NETLIST)
CHECK_FLAT_BLOCKS   = $(CHECKS_BLOCKS)
CHECK_FLAT_BLOCK_SPEF_slow = $(CHECK_dcc_quadrant_SPEF_slow)
CHECK_FLAT_BLOCK_SPEF_fast = $(CHECK_dcc_quadrant_SPEF_fast)
else
CHECK_FLAT_NETLISTS = $(CHECK_$(CHECK_FLAT_LEVEL)_NETLIST)
CHECK_FLAT_BLOCKS   = none
endif

# $(1) mode, $(2) corner
define checks_flat
.PHONY: checks-timing-$(1)-$(2)

checks-timing-$(1)-$(2):
	$(CHECKS_RUN) checks/flat_timing.tcl --tool sta --name "flat timing $(1) $(2)" \
	  --log $(CHECKS_BUILD)/flat/timing_$(1)_$(2).log \
	  $$(addprefix --input ,$$(CHECK_FLAT_NETLISTS) $$(CHECK_$$(CHECK_FLAT_LEVEL)_SPEF_$(2)) $$(CHECK_FLAT_BLOCK_SPEF_$(2))) \
	  --set CHECK_TOP=$$(CHECK_FLAT_LEVEL) --set CHECK_MODE=$(1) --set CHECK_CORNER=$(2) \
	  --set "CHECK_LIBS=$(CHECKS_LIBS_$(2))" --set "CHECK_NETLISTS=$$(CHECK_FLAT_NETLISTS)" \
	  --set CHECK_SPEF=$$(CHECK_$$(CHECK_FLAT_LEVEL)_SPEF_$(2)) --set CHECK_SDC=$(CHECKS_SDC_DIR)/$$(CHECK_FLAT_LEVEL)_$(1).sdc \
	  --set "CHECK_BLOCK_INSTANCES=$$(CHECK_FLAT_BLOCKS)" --set CHECK_BLOCK_SPEF=$$(CHECK_FLAT_BLOCK_SPEF_$(2))
endef

# $(1) corner
define checks_flat_clock
.PHONY: checks-clock-flat-$(1)

checks-clock-flat-$(1):
	$(CHECKS_RUN) checks/clock_tree.tcl --tool sta --name "flat clock tree at $(1)" \
	  --log $(CHECKS_BUILD)/flat/clock_tree_$(1).log \
	  $$(addprefix --input ,$(CHECK_dcc_top_NETLIST) $(CHECK_dcc_quadrant_NETLIST) $(CHECK_dcc_top_SPEF_$(1)) $(CHECK_dcc_quadrant_SPEF_$(1))) \
	  --set CHECK_LABEL=flat --set CHECK_CORNER=$(1) --set CHECK_TOP=dcc_top \
	  --set "CHECK_NETLISTS=$(CHECK_dcc_top_NETLIST) $(CHECK_dcc_quadrant_NETLIST)" \
	  --set "CHECK_LIBS=$(CHECKS_LIBS_$(1))" --set CHECK_SDC=$(CHECKS_SDC_DIR)/dcc_top_func.sdc \
	  --set CHECK_SPEF=$(CHECK_dcc_top_SPEF_$(1)) --set "CHECK_BLOCK_INSTANCES=$(CHECKS_BLOCKS)" \
	  --set CHECK_BLOCK_SPEF=$(CHECK_dcc_quadrant_SPEF_$(1)) --set "CHECK_CLOCKS=$(CHECK_dcc_top_CLOCKS)" \
	  --set CHECK_INSERTION_NS=$(CHECK_dcc_top_INSERTION_NS) --set CHECK_SPREAD_NS=$(CHECK_HIERARCHY_SPREAD_NS) \
	  --set "CHECK_SCHEDULED_MASTERS=$(CHECK_dcc_quadrant_SCHEDULED) $(CHECK_dcc_top_SCHEDULED)" --set CHECK_SCHEDULED_PINS=A_CLK
endef

$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_flat,$(mode),$(corner)))))
$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_flat_clock,$(corner))))

# SHIFT-MODE HOLD EXCEPTIONS
# The top's shift SDC names each pair of cell sets, and the check reads the
# sets from its own variables.
CHECK_SHIFT_PAIRS := request:request_sync acknowledge:acknowledge_sync apb_held:apb_held_loads core_held:core_held_loads

.PHONY: checks-shift-exceptions
checks-shift-exceptions:
	$(CHECKS_RUN) checks/shift_exceptions.tcl --tool sta --name "dcc_top shift hold exceptions" \
	  --log $(CHECKS_BUILD)/dcc_top/shift_exceptions.log \
	  $(addprefix --input ,$(CHECK_dcc_top_NETLIST) $(CHECK_dcc_top_LIBS_slow) $(CHECKS_SDC_DIR)/dcc_top_shift.sdc) \
	  --set CHECK_TOP=dcc_top --set CHECK_NETLIST=$(CHECK_dcc_top_NETLIST) --set "CHECK_LIBS=$(CHECK_dcc_top_LIBS_slow)" \
	  --set CHECK_SDC=$(CHECKS_SDC_DIR)/dcc_top_shift.sdc --set CHECK_SCAN_ENABLE=scan_en \
	  --set "CHECK_PAIRS=$(CHECK_SHIFT_PAIRS)" --set CHECK_WRITTEN_SDC=$(CHECKS_BUILD)/dcc_top/shift_exceptions.sdc

# TOPMETAL2 SPACING
# Only the top draws TopMetal2, since the quadrant's supplies end on TopMetal1.
checks-tm2-gds:
	@mkdir -p $(CHECKS_BUILD)/dcc_top
	$(CHECKS_KLAYOUT_PYTHON) checks/tm2_spacing_gds.py --gds $(CHECK_dcc_top_GDS)

checks-tm2-db:
	$(CHECKS_RUN) checks/tm2_spacing.tcl --name "dcc_top TM2.bR" --log $(CHECKS_BUILD)/dcc_top/tm2_spacing.log \
	  --input $(CHECK_dcc_top_DB) --set CHECK_DB=$(CHECK_dcc_top_DB)

# SKEW TABLE
# The table comes from the clock-tree stage, measured on placement-estimated
# parasitics. Routing, repair and extraction move an arrival by a few percent
# of the 2 ns insertion delay, about 0.1 ns. An offset that moves further means
# the table no longer describes the layout.
CHECKS_SKEW_TABLE ?= doc/skew_table.rst
CHECK_SKEW_TOLERANCE_NS ?= 0.1

doc/skew_table.rst: $(CHECK_dcc_quadrant_TREE_REPORT) $(CHECK_dcc_quadrant_TREE_DB) $(CHECK_dcc_quadrant_FINAL_OFFSETS) \
    flow/skew_table.py
	$(CHECKS_PYTHON) flow/skew_table.py $(CHECK_dcc_quadrant_TREE_REPORT) $(CHECK_dcc_quadrant_TREE_DB) $@ \
	  --final $(CHECK_dcc_quadrant_FINAL_OFFSETS) $(if $(CHECK_dcc_quadrant_RUN),--run $(CHECK_dcc_quadrant_RUN)) \
	  $(addprefix --liberty ,$(wordlist 1,2,$(CHECKS_LIBS_slow))) --threads $(CHECKS_THREADS)

skew-table: doc/skew_table.rst

checks-skew:
	$(CHECKS_PYTHON) checks/skew_check.py $(CHECKS_SKEW_TABLE) --db $(CHECK_dcc_quadrant_DB) \
	  $(foreach corner,$(CHECKS_CORNERS),--spef $(corner)=$(call check_parasitics,dcc_quadrant,$(corner)) \
	    $(addprefix --liberty $(corner)=,$(wordlist 1,2,$(CHECKS_LIBS_$(corner))))) \
	  --sdc $(CHECKS_SDC_DIR)/dcc_quadrant_func.sdc --rc $(CHECKS_RC) --scheduled-master $(CHECKS_BANK_SRAM) \
	  --tolerance $(CHECK_SKEW_TOLERANCE_NS) --work $(CHECKS_BUILD)/dcc_quadrant/skew --threads $(CHECKS_THREADS)

# ALL CHECKS
# Every step runs even after a failure, and the last line counts them.
CHECKS_LEVEL_STEPS = $(foreach level,$(CHECKS_LEVELS),checks-scan-$(level) checks-xprop-$(level) checks-area-$(level) \
  checks-antenna-$(level) \
  $(foreach corner,$(CHECKS_CORNERS),checks-clock-$(level)-$(corner)) \
  $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),checks-slew-$(level)-$(mode)-$(corner))))
CHECKS_STEPS = $(CHECKS_LEVEL_STEPS) \
  $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),checks-timing-$(mode)-$(corner))) \
  $(if $(filter dcc_top,$(CHECKS_LEVELS)),$(foreach corner,$(CHECKS_CORNERS),checks-clock-flat-$(corner)) checks-tm2-gds checks-tm2-db \
    checks-shift-exceptions) \
  checks-skew

signoff-checks:
	@mkdir -p $(CHECKS_BUILD)
	@echo "levels: $(CHECKS_LEVELS)"
	@passed=0; failed=0; failures=""; \
	for step in $(CHECKS_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "FAILED: make $$step"; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "signoff-checks: $$passed passed, $$failed failed$${failures:+ ($$failures )}"; \
	test $$failed -eq 0

# FAULTS
# Each fault corrupts a copy in CHECKS_BUILD/faults and runs its check on the
# copy, which must fail on the item that the fault breaks.
CHECKS_FAULTS := $(CHECKS_BUILD)/faults
CHECKS_EXPECT = $(CHECKS_PYTHON) checks/faults/expect_failure.py
CHECKS_OPENROAD = openroad -exit -no_splash -threads $(CHECKS_THREADS)
CHECKS_FAULT_STEPS := fault-scan fault-xprop fault-antenna fault-timing fault-clock fault-area fault-slew fault-tm2-db fault-tm2-gds fault-skew fault-skew-own \
  fault-shift-exceptions
.PHONY: $(addprefix checks-,$(CHECKS_FAULT_STEPS))

# Chain 0 loses a scan input and chain 1 a scan enable.
checks-fault-scan:
	@mkdir -p $(CHECKS_FAULTS)
	FAULT_INPUT=$(CHECK_dcc_quadrant_DB) FAULT_REPORT=$(CHECK_dcc_quadrant_SCAN_REPORT) FAULT_OUTPUT=$(CHECKS_FAULTS)/cut_chain.odb \
	  $(CHECKS_OPENROAD) checks/faults/cut_chain.tcl > $(CHECKS_FAULTS)/cut_chain.log 2>&1
	$(CHECKS_EXPECT) --fault "cut scan chain" --expect "chain 0 trace|chain 1 shift" --log $(CHECKS_FAULTS)/scan.log -- \
	  $(MAKE) --no-print-directory checks-scan-dcc_quadrant CHECK_dcc_quadrant_DB=$(CHECKS_FAULTS)/cut_chain.odb \
	  CHECKS_BUILD=$(CHECKS_FAULTS)

# The hit queue's flops lose their reset.
checks-fault-xprop:
	@mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_PYTHON) checks/faults/drop_reset.py $(CHECK_dcc_quadrant_NETLIST) $(CHECKS_FAULTS)/no_reset.v --unit u_hit_queue
	$(CHECKS_EXPECT) --fault "hit queue without reset" --expect "dcc_quadrant hit_ready" --log $(CHECKS_FAULTS)/xprop.log -- \
	  $(MAKE) --no-print-directory checks-xprop-dcc_quadrant CHECK_dcc_quadrant_NETLIST=$(CHECKS_FAULTS)/no_reset.v \
	  CHECKS_BUILD=$(CHECKS_FAULTS)

# One kit inverter whose input joins a Metal1 plate and no diode
# (checks/faults/antenna_gds.py).
checks-fault-antenna:
	@mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_KLAYOUT_PYTHON) checks/faults/antenna_gds.py $(CHECKS_FAULTS)/antenna_fault.gds
	$(CHECKS_EXPECT) --fault "gate on a Metal1 plate" --expect "antenna_fault antenna" --log $(CHECKS_FAULTS)/antenna.log -- \
	  $(CHECKS_PYTHON) checks/antenna_strict.py --gds $(CHECKS_FAULTS)/antenna_fault.gds --top antenna_fault \
	  --name antenna_fault --work $(CHECKS_FAULTS)/antenna --threads $(CHECKS_THREADS) --timeout 600

# The core clock's period is cut to 2 ns in a copy of the level's SDC.
checks-fault-timing:
	@mkdir -p $(CHECKS_FAULTS)/constraints
	$(CHECKS_PYTHON) checks/faults/edit_sdc.py constraints/$(CHECK_FLAT_LEVEL)_func.sdc \
	  $(CHECKS_FAULTS)/constraints/$(CHECK_FLAT_LEVEL)_func.sdc --period clk_core 2.0
	$(CHECKS_EXPECT) --fault "clk_core at 2 ns" --expect "func slow setup" --log $(CHECKS_FAULTS)/timing.log -- \
	  $(MAKE) --no-print-directory checks-timing-func-slow CHECKS_SDC_DIR=$(CHECKS_FAULTS)/constraints \
	  CHECKS_BUILD=$(CHECKS_FAULTS)

# One register's clock comes a nanosecond late.
checks-fault-clock:
	@mkdir -p $(CHECKS_FAULTS)
	FAULT_INPUT=$(CHECK_dcc_quadrant_DB) FAULT_OUTPUT=$(CHECKS_FAULTS)/late_sink.odb \
	  $(CHECKS_OPENROAD) checks/faults/delay_sink.tcl > $(CHECKS_FAULTS)/late_sink.log 2>&1
	$(CHECKS_EXPECT) --fault "late clock sink" --expect "spread of unscheduled sinks" --log $(CHECKS_FAULTS)/clock.log -- \
	  $(MAKE) --no-print-directory checks-clock-dcc_quadrant-slow CHECK_dcc_quadrant_DB=$(CHECKS_FAULTS)/late_sink.odb \
	  CHECKS_BUILD=$(CHECKS_FAULTS)

# Delay cells named as hold repair names them take 12% of the cell area.
checks-fault-area:
	@mkdir -p $(CHECKS_FAULTS)
	FAULT_INPUT=$(CHECK_dcc_quadrant_DB) FAULT_OUTPUT=$(CHECKS_FAULTS)/inflated_hold.odb \
	  $(CHECKS_OPENROAD) checks/faults/inflate_hold.tcl > $(CHECKS_FAULTS)/inflated_hold.log 2>&1
	$(CHECKS_EXPECT) --fault "runaway hold repair" --expect "hold buffers" --log $(CHECKS_FAULTS)/area.log -- \
	  $(MAKE) --no-print-directory checks-area-dcc_quadrant CHECK_dcc_quadrant_DB=$(CHECKS_FAULTS)/inflated_hold.odb \
	  CHECKS_BUILD=$(CHECKS_FAULTS)

# A copy of the SDC sets a clock-path slew limit of 10 ps.
checks-fault-slew:
	@mkdir -p $(CHECKS_FAULTS)/constraints
	$(CHECKS_PYTHON) checks/faults/edit_sdc.py constraints/dcc_quadrant_func.sdc \
	  $(CHECKS_FAULTS)/constraints/dcc_quadrant_func.sdc --clock-slew 0.01
	$(CHECKS_EXPECT) --fault "10 ps clock-path limit" --expect "func slow clock slew" --log $(CHECKS_FAULTS)/slew.log -- \
	  $(MAKE) --no-print-directory checks-slew-dcc_quadrant-func-slow CHECKS_SDC_DIR=$(CHECKS_FAULTS)/constraints \
	  CHECKS_BUILD=$(CHECKS_FAULTS)

# A second TopMetal2 line 4 um beside the widest strap.
checks-fault-tm2-db:
	@mkdir -p $(CHECKS_FAULTS)
	FAULT_INPUT=$(CHECK_dcc_top_DB) FAULT_OUTPUT=$(CHECKS_FAULTS)/close_strap.odb \
	  $(CHECKS_OPENROAD) checks/faults/add_strap.tcl > $(CHECKS_FAULTS)/close_strap.log 2>&1
	$(CHECKS_EXPECT) --fault "TopMetal2 line 4 um from a strap" --expect "TM2.bR" --log $(CHECKS_FAULTS)/tm2_db.log -- \
	  $(MAKE) --no-print-directory checks-tm2-db CHECK_dcc_top_DB=$(CHECKS_FAULTS)/close_strap.odb CHECKS_BUILD=$(CHECKS_FAULTS)

checks-fault-tm2-gds:
	@mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_KLAYOUT_PYTHON) checks/faults/add_strap_gds.py $(CHECK_dcc_top_GDS) $(CHECKS_FAULTS)/close_strap.gds
	$(CHECKS_EXPECT) --fault "TopMetal2 line 4 um from a strap" --expect "TM2.bR" --log $(CHECKS_FAULTS)/tm2_gds.log -- \
	  $(MAKE) --no-print-directory checks-tm2-gds CHECK_dcc_top_GDS=$(CHECKS_FAULTS)/close_strap.gds CHECKS_BUILD=$(CHECKS_FAULTS)

# The first offset of a copy of the skew table moves by 0.3 ns.
checks-fault-skew:
	@mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_PYTHON) checks/faults/shift_offset.py $(CHECKS_SKEW_TABLE) $(CHECKS_FAULTS)/skew_table.rst
	$(CHECKS_EXPECT) --fault "skew table off by 0.3 ns" --expect "skew table" --log $(CHECKS_FAULTS)/skew.log -- \
	  $(MAKE) --no-print-directory checks-skew CHECKS_SKEW_TABLE=$(CHECKS_FAULTS)/skew_table.rst CHECKS_BUILD=$(CHECKS_FAULTS)

# Bank 0's clock pin behind 24 more buffers runs over 1.2 ns after its own
# read registers, on a placement estimate of the changed nets.
checks-fault-skew-own:
	@mkdir -p $(CHECKS_FAULTS)
	FAULT_INPUT=$(CHECK_dcc_quadrant_DB) FAULT_OUTPUT=$(CHECKS_FAULTS)/late_bank.odb FAULT_INST=u_bank_0/u_sram \
	  FAULT_PIN=A_CLK FAULT_STAGES=24 $(CHECKS_OPENROAD) checks/faults/delay_sink.tcl > $(CHECKS_FAULTS)/late_bank.log 2>&1
	$(CHECKS_EXPECT) --fault "late bank clock" --expect "against its read registers" --log $(CHECKS_FAULTS)/skew_own.log -- \
	  $(MAKE) --no-print-directory checks-skew CHECK_dcc_quadrant_DB=$(CHECKS_FAULTS)/late_bank.odb \
	  CHECK_dcc_quadrant_PARASITICS=estimate CHECKS_BUILD=$(CHECKS_FAULTS)

# A window register's scan enable is tied low, and the next one takes its
# scan input from the held address.
checks-fault-shift-exceptions:
	@mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_PYTHON) checks/faults/break_shift_hold.py $(CHECK_dcc_top_NETLIST) $(CHECKS_FAULTS)/shift_hold.v \
	  --tie-enable 'u_register_file/window[0]' --scan-from 'u_register_file/window[1]=u_apb_slave/address_held[0]'
	$(CHECKS_EXPECT) --fault "window register off the shift path" \
	  --expect "apb_held to apb_held_loads: .* 1 enable pins not held .* 1 scan data pins" \
	  --log $(CHECKS_FAULTS)/shift_exceptions.log -- \
	  $(MAKE) --no-print-directory checks-shift-exceptions CHECK_dcc_top_NETLIST=$(CHECKS_FAULTS)/shift_hold.v \
	  CHECKS_BUILD=$(CHECKS_FAULTS)

signoff-checks-faults:
	@passed=0; failed=0; failures=""; \
	for step in $(addprefix checks-,$(CHECKS_FAULT_STEPS)); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "FAILED: make $$step"; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "signoff-checks-faults: $$passed caught, $$failed not caught$${failures:+ ($$failures )}"; \
	test $$failed -eq 0
