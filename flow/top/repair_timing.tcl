source flow/top/top_timing.tcl
set ::clock_tree_built 1
top_open
estimate_parasitics -placement

# ELECTRICAL REPAIR
top_repair_design

# SETUP, THEN HOLD
top_repair_timing $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_reports repair_timing "placement estimate"

flow_save
