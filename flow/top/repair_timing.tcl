source flow/top/top_timing.tcl
set ::clock_tree_built 1
top_open
estimate_parasitics -placement

# ELECTRICAL REPAIR
top_repair_design

# SRAM INPUT BRANCHES
# Hold repair puts its delay cell at the driver of the net that misses, so
# on a net that feeds an SRAM's inputs and registers alike the registers'
# paths carry it too. In top-route-9 the event buffer's read pointer passed a
# delay cell (1.11 ns) placed for the SRAM address pins' hold, and the
# pointer's increment missed setup by 0.536 ns at sign-off. Each such net
# gets a buffer that drives its SRAM pins alone, placed by them, so that
# hold delay lands on that branch.
top_sram_branches $::env(PORT_BUFFER)

# SETUP, THEN HOLD
top_repair_timing $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_reports repair_timing "placement estimate"

flow_save
