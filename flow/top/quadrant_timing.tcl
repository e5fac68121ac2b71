source flow/scripts/flow_util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_INPUT)

# ONE CORNER
# With several corners loaded, every view gets the slow corner's clock to
# output, so each corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
foreach lib $::env(QUADRANT_LIBS_[string toupper $corner]) {
  read_liberty $lib
}

# CONSTRAINTS
# The quadrant's constraints without the ports' driving cell, which
# write_timing_model would count into every arc, and with the scan enable
# free, so that the view keeps the shift paths.
set ::clock_tree_built 1
set ::flow_scan_free 1
set ::flow_timing_view 1
read_sdc $::env(QUADRANT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The stage database is placed but not routed, so its wires are estimated.
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name $::env(QUADRANT_NAME)_$corner -cell_name $::env(QUADRANT_NAME) $::env(FLOW_OUTPUT)
puts "interim $corner view of $::env(QUADRANT_NAME) from [file tail $::env(FLOW_INPUT)]"
