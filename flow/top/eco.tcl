source flow/top/top_timing.tcl
set ::clock_tree_built 1
top_open
set block [ord::get_db_block]
# A later round (eco2.tcl) sets ::eco_stage to its own stage name, which
# names its reports and its folder of parasitics.
if {![info exists ::eco_stage]} {
  set ::eco_stage eco
}
set stage $::eco_stage
set eco_dir [file join [file dirname $::env(FLOW_OUTPUT)] $stage]

# EXTRACTED PARASITICS
# The same extraction and corner scaling as the final stage, so that repair
# sees the slack that sign-off will.
# The placement estimate goes first, so that the nets that the repair makes
# or changes get an estimate of their wire, while every other net keeps its
# extracted parasitics from the SPEF read over it. With no estimate in force,
# a new net is timed as free wire (the quadrant's q-eco-4: a fanout buffer
# sg13g2_buf_1 that then drove 171 fF as routed).
estimate_parasitics -placement
top_extract $eco_dir/before
top_reports ${stage}_before "extracted, before the ECO"
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# REPAIR
# Electrical repair first and last. Setup is repaired by sizing, pin swaps
# and buffering, as in the quadrant's ECO, with the new nets estimated.
# Hold repair adds delay cells.
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The repair may not use the ECO_DONT_USE buffers (see the quadrant's ECO
# stage: a fanout buffer sg13g2_buf_1 on loads far apart, twice).
# Nor may any repair but hold repair use the delay cells (ECO_DELAY_CELLS),
# which the quadrant's fanout repair took for buffers once the two were left
# out (q-eco-9: 1.72 ns of sg13g2_dlygate4sd3_1 on one net).
global_route -start_incremental
top_eco_repair

# Only new and resized cells may move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
      && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "ECO: [llength $held] unchanged cells held in place"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE AGAIN
# Every signal wire goes and the whole top is routed again on the kept
# guides, the changed nets' guides from the incremental global route.
# Routing only the changed nets over the stored wires left 390,997 faults
# after one round on the first full pass, the stored wires' off-grid pin
# patches read back as faults; the quadrant's ECO stage reroutes the same way.
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/${stage}_congestion.rpt -allow_congestion
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed for the reroute"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(FLOW_REPORTS)/${stage}_drc.rpt -output_maze $::env(FLOW_REPORTS)/${stage}_maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
top_antennas $route_args $::env(FLOW_REPORTS)/${stage}_antennas.txt

# REPORT
# The database is written first, since extraction drops the router's patches.
flow_save
# top-route-14's ECO stopped here on "extra characters after close-quote",
# which the same extraction and reports in a session of their own did not
# repeat; the Tcl trace goes to the log before the error stops the stage.
if {[catch {
  top_extract $eco_dir/after
  top_reports $stage "extracted, after the ECO"
} message]} {
  puts "ECO: the final extraction and reports stopped: $::errorInfo"
  error $message
}

# The whole top is routed again, and the reroute moves the long paths from
# the stream skids to the merger by tenths of a nanosecond either way:
# top-route-14's ECO took setup from -0.395 to -0.308 ns, top-route-16's from
# -0.269 to -0.537 ns. Where its input passes hold, the stage keeps its result
# only if setup is no worse than before it and hold still passes; otherwise
# its input database goes on.
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_before >= 0 && ($setup_after < $setup_before || $hold_after < 0)} {
  puts [format "ECO: setup %.3f ns after against %.3f ns before, hold %.3f against %.3f ns: the input database goes on" \
    $setup_after $setup_before $hold_after $hold_before]
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
  # The extraction that goes with the database that goes on (the patch
  # stage reads it from eco/after).
  foreach corner [dict keys $::env(RC_CORNER_FACTORS)] {
    file copy -force $eco_dir/before/$::env(DESIGN_NAME)_$corner.spef $eco_dir/after/$::env(DESIGN_NAME)_$corner.spef
  }
} else {
  puts [format "ECO: setup %.3f ns after against %.3f ns before, hold %.3f against %.3f ns: the ECO's database goes on" \
    $setup_after $setup_before $hold_after $hold_before]
}
