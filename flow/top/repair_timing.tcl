source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl
source flow/top/top_timing.tcl
set ::clock_tree_built 1
top_open
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin [flow_env SLEW_MARGIN 0] -cap_margin [flow_env CAP_MARGIN 0] -match_cell_footprint

# SETUP, THEN HOLD
# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one in the same pass.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -match_cell_footprint -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_reports repair_timing "placement estimate"

flow_save
