# PATCH
# The last misses, mended on the last ECO round's routed database with only
# the nets that the patch touches routed again. Each ECO round reroutes the
# whole block, and each reroute left a few new misses: in q-eco-24 the fifth
# round read setup -0.030 ns on one endpoint after its reroute, and its diode
# rounds left two nets over the antenna limit (request_timestamp[17] at
# ratio 277.6 and net13935 at 263.4, limit 200), while the net that the round
# had split was mended. The patch:
# - splits each net that breaks an antenna rule with a buffer halfway
#   (flow/scripts/eco_corrections.tcl);
# - repairs setup to PATCH_SETUP_MARGIN by sizing and pin swaps only, so that
#   no new net is made for it, and then hold with delay cells;
# - legalizes the new and resized cells with every other cell held, removes
#   the wires of the nets on their pins and of the new nets, and routes those
#   nets on top of the stored wires, which the round saved before its
#   extraction (an extraction in this session, before the route, would drop
#   the router's patches: q-eco-2 lost them and sign-off found 9,719
#   minimum-area faults).
# The parasitics are the last round's extraction of the same database.
#
# Off by default (PATCH = 0). Its one run, q-patch-1 on q-eco-24's fifth
# round: the sizing found nothing to size (-0.023 ns on its own figure at the
# hit queue's entry gate enable), the two nets were split, and the route of
# the 6 changed nets started from 294 faults and ended with none, and no
# antenna fault. But the extraction after it read the clock trunk's nets as
# bare pins (clock_repeater_3_net 36 fF against 147 fF, no wire delay),
# though each kept a routed wire, and setup -0.141 ns at slow on the hit
# queue's window registers. Not traced.
source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl
source flow/scripts/eco_corrections.tcl
set ::clock_tree_built 1
flow_open
set block [ord::get_db_block]

if {![flow_env PATCH 1]} {
  puts "Patch switched off, the routed database passes through"
  flow_save
  exit
}

# PARASITICS
# The placement estimate first, for the nets that the patch makes, then the
# last round's SPEF over it (the folder that eco.tcl names after its stage).
estimate_parasitics -placement
set round [regsub {^\d+_} [file rootname [file tail $::env(FLOW_INPUT)]] ""]
foreach corner $::env(CORNERS) {
  set spef [file join [file dirname $::env(FLOW_INPUT)] $round after_$corner.spef]
  if {![file exists $spef]} {
    error "patch: $spef, the last round's extraction, is missing"
  }
  read_spef -corner $corner $spef
}
stage_summary $::env(FLOW_REPORTS)/13_patch_before_summary.txt "extracted by $round, before the patch"

# Each cell's master, place and orientation, to find what the patch changes.
proc patch_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [patch_cells]
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# REPAIR
global_route -start_incremental
set split [eco_antenna_split $::env(FLOW_REPORTS)/13_patch_antennas_before.txt]
set_dont_use [concat [flow_env ECO_DONT_USE ""] [flow_env ECO_DELAY_CELLS ""]]
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose
unset_dont_use [flow_env ECO_DELAY_CELLS ""]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
unset_dont_use [flow_env ECO_DONT_USE ""]

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE THE CHANGED NETS
set cells_after [patch_cells]
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    dict set changed [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Patch: $split nets split, $moved cells new or changed, $destroyed of [dict size $changed] nets on them to route again"
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/13_patch_congestion.rpt -allow_congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(FLOW_REPORTS)/13_patch_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 1} {$pass <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr pass} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_REPORTS)/13_patch_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets after the patch"
}

# Saved before the extraction, which drops the router's patches.
flow_save
set spef_dir [file join [file dirname $::env(FLOW_OUTPUT)] patch]
file mkdir $spef_dir
define_process_corner -ext_model_index 0 X
foreach {corner factor} $::env(RC_CORNER_FACTORS) {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $spef_dir/after_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_dir/after_$corner.spef
}
stage_summary $::env(FLOW_REPORTS)/13_patch_summary.txt "extracted after the patch, capacitance scaled by corner ($::env(RC_CORNER_FACTORS))"
