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

# Setup repair by sizing, pin swaps and cloning, with no buffer inserted or
# removed, then hold repair.
proc top_repair_unbuffered {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -match_cell_footprint -verbose
}

# REPAIR ON ROUTED PARASITICS
# A chain of repair buffers is taken out and the repair runs once more; a
# chain that the second repair strings again is taken out too, and the
# repair then runs without buffering, so that it strings none
# (flow/top/buffer_chains.tcl).
top_repair_design
top_repair_timing $::env(GRT_SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
if {[top_remove_buffer_chains $::env(BUFFER_CHAIN_LIMIT)]} {
  top_repair_design
  top_repair_timing $::env(GRT_SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
  if {[top_remove_buffer_chains $::env(BUFFER_CHAIN_LIMIT)]} {
    top_repair_design
    top_repair_unbuffered $::env(GRT_SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
  }
}

# After the repair the incremental route leaves a few gcells one track over
# in the event buffer's strip (top-interim-4: about 160, each over by 1), and
# with its default rounds it stopped on them (GRT-0232) or ran for over 70
# minutes (top-route-19). Few rounds, and overflow allowed: the detailed
# router takes what is left, and the congestion report lists it.
proc top_incremental_route {congestion} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion \
    -congestion_iterations $::env(GRT_INCREMENTAL_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
}
top_incremental_route $congestion
top_reports global_route_rerouted "global route estimate"

# REPAIR ON THE REROUTED NETS
# The repair sees a changed net's parasitics from its placement. Legalizing
# the repair's cells moved cells up to 225 um in the event buffer's strip,
# and the incremental route then took nets of the read pointer's increment
# round the overflow: 3-pin nets of 200 um across came to 0.37 and 0.44 pF,
# with slews up to 4.3 ns, and setup read -15.346 ns (top-route-20). The
# electrical repair buffers such nets again on the routed parasitics, the
# setup repair sizes without buffering, and the nets that changed are routed
# once more.
top_repair_design
top_repair_unbuffered $::env(GRT_SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
top_incremental_route $congestion

# ANTENNAS
# Repaired after detailed routing (flow/top/detail_route.tcl), as in the
# quadrant: here, with that overflow left, the repair's own reroute ran for
# over an hour after placing its diodes (top-interim-4).
check_placement -verbose
check_antennas -report_file $::env(FLOW_REPORTS)/global_route_antennas.txt

top_reports global_route "global route estimate"
top_clock_report $::env(FLOW_REPORTS)/global_route_clocks.txt

flow_save
