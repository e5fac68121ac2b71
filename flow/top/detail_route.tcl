source flow/top/top_timing.tcl
set ::clock_tree_built 1
top_open

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(FLOW_REPORTS)/detail_route_drc.rpt \
  -output_maze $::env(FLOW_REPORTS)/detail_route_maze.log -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

top_antennas $route_args $::env(FLOW_REPORTS)/detail_route_antennas.txt

flow_save

# EXTRACTION
# For the patch stage, which reads it: extracted after the database is
# written, since extraction drops the router's patches.
top_extract [file join [file dirname $::env(FLOW_OUTPUT)] detail_route]
top_reports detail_route "extracted"
