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
export CORE_MARGIN_X    = 4.80
export CORE_MARGIN_Y    = 3.78
# The west channel carries the wires between the bands and the south logic.
# The RMW pipelines' area sizes the bands. The halo is a multiple of both
# track pitches.
export WEST_CHANNEL     = 233.28
export RMW_INSTANCES    = gen_rmw
export MACRO_HALO       = 10.08
export MACRO_PLACEMENT_TCL = flow/scripts/quadrant_macros.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
# Signals may use Metal1, where the platform starts at Metal2.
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
