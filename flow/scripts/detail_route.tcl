source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl
set ::clock_tree_built 1
flow_open

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(FLOW_REPORTS)/12_detail_route_drc.rpt -output_maze $::env(FLOW_REPORTS)/12_detail_route_maze.log \
  -drc_report_iter_step 10 -verbose 1]
if {[flow_env DETAIL_ROUTE_END_ITER] ne ""} {
  lappend route_args -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)
}
detailed_route {*}$route_args

# ANTENNAS
# A repair adds diodes and reroutes their nets, so each round ends with
# another detailed route.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_REPORTS)/12_detail_route_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

flow_save
