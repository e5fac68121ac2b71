export DESIGN_NAME = dcc_top
export PLATFORM    = ihp-sg13g2

# SOURCES
export VERILOG_FILES = $(shell $(PYTHON_EXE) flow/design_files.py design.json)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE       = constraints/dcc_top_func.sdc
export SHIFT_SDC_FILE = constraints/dcc_top_shift.sdc

# QUADRANTS
# The four quadrants are hardened: synthesis keeps them as black boxes, and
# placement sees them through the quadrant's abstract.
export QUADRANT_NAME    = dcc_quadrant
export SYNTH_BLACKBOXES = $(QUADRANT_NAME)
export SYNTH_CANONICALIZE_TCL = flow/top/synth_blackboxes.tcl
export QUADRANT_LEF    ?= build/flow/dcc_top/abstract/$(QUADRANT_NAME).lef

# EVENT BUFFER
# The quadrant's bank SRAM is read too, since its RTL stands among the top's
# sources and must elaborate, though the quadrant's abstract hides it.
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
export BANK_SRAM_NAME = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_LEF             = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LEFS      = $(SRAM_LEF) $(QUADRANT_LEF)
export ADDITIONAL_LIBS      = $(foreach name,$(SRAM_NAME) $(BANK_SRAM_NAME),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAME) $(BANK_SRAM_NAME),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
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
# Die, strip and channels follow from the quadrant's outline and the corridor
# budget, in flow/top/corridor.tcl. BUFFER_GAP holds the 196 hit and event
# pins, three tracks apart, between the two pairs of the event buffer.
export CORE_MARGIN_X    = 9.60
export CORE_MARGIN_Y    = 7.56
export QUADRANT_CHANNEL = 15.12
export MACRO_HALO       = 7.56
export BAND_HEIGHT      = 60.48
export BUFFER_GAP       = 320.16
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
