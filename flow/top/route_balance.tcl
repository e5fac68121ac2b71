# ROUTE BALANCE
# The register groups balanced again on the parasitics of a global route
# (cb_group_balance_routed in flow/top/clock_balance.tcl), ahead of the
# global-route stage, which routes the top again and repairs on it. The tree
# stage balances the groups on the placement estimate, and the routed wire
# moves them apart again: in top-route-17 the merger's queues took their
# clock at 4.75 ns on average and the stream skids at 4.9 to 5.14 ns at slow,
# and the worst paths run from the skids to the merger.
#
# The stage is a session of its own: with the balance and the repair in one
# session, the setup repair stopped on EST-0104 ("inconsistent parasitics
# state"), with the tree's edits routed incrementally and with the whole top
# routed again alike.
source flow/top/top_timing.tcl
source flow/top/clock_balance.tcl
set ::clock_tree_built 1
top_open

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set congestion $::env(FLOW_REPORTS)/route_balance_congestion.rpt
set corner [lindex $::env(CORNERS) 0]
for {set pass 1} {$pass <= $::env(TOP_GRT_CLOCK_PASSES)} {incr pass} {
  global_route -congestion_report_file $congestion -congestion_iterations 50
  estimate_parasitics -global_routing
  if {$pass == 1} {
    top_clock_report $::env(FLOW_REPORTS)/route_balance_before.txt
    top_reports route_balance_before "global route estimate, before the balance"
  }
  puts "Route balance pass $pass"
  if {![cb_group_balance_routed $corner $::env(CLOCK_BALANCE_BUFFER)]} {
    break
  }
  detailed_placement
}
global_route -congestion_report_file $congestion -congestion_iterations 50
estimate_parasitics -global_routing
top_clock_report $::env(FLOW_REPORTS)/route_balance.txt
top_reports route_balance "global route estimate, after the balance"

flow_save
