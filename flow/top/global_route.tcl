source flow/top/top_timing.tcl
source flow/top/top_objects.tcl
source flow/top/buffer_chains.tcl
set ::clock_tree_built 1
top_open
set block [ord::get_db_block]

# QUADRANT ANTENNAS
# The quadrant's abstract has no antenna values, so check_antennas cannot
# see a net that breaks the rule inside it. Every quadrant input and every
# gate that a quadrant drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
foreach term [$diode_master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    set diode_pin [$term getName]
  }
}
set diodes 0
proc place_diode {net x y} {
  global block diode_master diode_pin diodes
  set diode [odb::dbInst_create $block $diode_master "quadrant_antenna_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm $diode_pin] connect $net
  incr diodes
}
dict for {index quadrant} [top_quadrants] {
  foreach iterm [$quadrant getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {[$iterm isInputSignal]} {
      place_diode $net $x [expr {$y - [[flow_site] getHeight]}]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
puts "Quadrant antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# Without the tree's double-spacing rules, since with them global routing ran
# round after round, taking the rule off a few clock nets each time (GRT-0273).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set congestion $::env(FLOW_REPORTS)/global_route_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
top_reports global_route_before_repair "global route estimate"

# REPAIR ON ROUTED PARASITICS
# A chain of repair buffers is taken out and the repair runs once more; a
# chain that the second repair strings again is taken out too, and the
# electrical and hold repairs mend what that leaves (flow/top/buffer_chains.tcl).
top_repair_design
top_repair_timing $::env(GRT_SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
if {[top_remove_buffer_chains $::env(BUFFER_CHAIN_LIMIT)]} {
  top_repair_design
  top_repair_timing $::env(GRT_SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
  if {[top_remove_buffer_chains $::env(BUFFER_CHAIN_LIMIT)]} {
    top_repair_design
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
      -match_cell_footprint -verbose
  }
}
global_route -start_incremental
detailed_placement
# After the repair the incremental route leaves a few gcells one track over
# in the event buffer's strip (top-interim-4: about 160, each over by 1), and
# with its default rounds it stopped on them (GRT-0232) or ran for over 70
# minutes (top-route-19). Few rounds, and overflow allowed: the detailed
# router takes what is left, and the congestion report lists it.
global_route -end_incremental -congestion_report_file $congestion \
  -congestion_iterations $::env(GRT_INCREMENTAL_ITERATIONS) -allow_congestion

# ANTENNAS
# Repaired after detailed routing (flow/top/detail_route.tcl), as in the
# quadrant: here, with that overflow left, the repair's own reroute ran for
# over an hour after placing its diodes (top-interim-4).
check_placement -verbose
check_antennas -report_file $::env(FLOW_REPORTS)/global_route_antennas.txt

estimate_parasitics -global_routing
top_reports global_route "global route estimate"
top_clock_report $::env(FLOW_REPORTS)/global_route_clocks.txt

flow_save
