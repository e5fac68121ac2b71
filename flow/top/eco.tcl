source flow/top/top_timing.tcl
set ::clock_tree_built 1
top_open
set block [ord::get_db_block]
set eco_dir [file join [file dirname $::env(FLOW_OUTPUT)] eco]

# EXTRACTED PARASITICS
top_extract $eco_dir/before
top_reports eco_before "extracted, before the ECO"

# Master, place and nets of every instance, to find what the repair touched.
proc eco_instances {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# REPAIR
# New and resized cells are legalized around the others, which are locked.
set before [eco_instances]
global_route -start_incremental
top_repair_design
top_repair_timing $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
top_repair_design

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# Every net of a new, changed or removed instance is routed again.
set after [eco_instances]
set changed {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach net [lindex $state 3] {
      dict set changed $net 1
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    foreach net [lindex $state 3] {
      dict set changed $net 1
    }
  }
}

# The router misreads a wire that turns at a point with an extension, as
# its access to the off-grid quadrant, SRAM and port pins does, and stops
# with DRT-1010 on such nets though they are untouched. Their wires go too
# and are routed again within their global-route guides.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set changed [$net getName] 1
      incr extended
      break
    }
  }
}

set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: [expr {$rerouted - $extended}] touched nets and $extended nets with extended points to route again"
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt

# ROUTE
# Should the router still stop on an old wire (DRT-1010, or DRT-1231 for a
# pin without access), every signal wire goes and the whole top is routed
# again along the kept guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -output_maze $::env(FLOW_REPORTS)/eco_maze.log \
  -drc_report_iter_step 10 -verbose 1]
for {set round 1} {[catch {detailed_route {*}$route_args} message]} {incr round} {
  if {$round >= $::env(ECO_ROUTE_ROUNDS) || ![regexp {DRT-(1010|1231)} $message]} {
    error $message
  }
  puts "ECO: detailed route stopped ($message), all signal wires go"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

top_antennas $route_args $::env(FLOW_REPORTS)/eco_antennas.txt

# REPORT
# The database is written first, since extraction drops the router's patches.
flow_save
top_extract $eco_dir/after
top_reports eco "extracted, after the ECO"
