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
# - repairs setup to PATCH_SETUP_MARGIN by sizing, pin swaps and buffering
#   (no gate cloning and no buffer removal, which would leave a net whose
#   pins changed without a changed cell on it);
# - trims the clock of a clock gate whose enable still misses setup (GATE
#   TRIM below), then repairs hold with delay cells;
# - legalizes the new and resized cells with every other cell held, and
#   routes only the nets on cells whose master, place, orientation or pin
#   connections changed, and the new nets, over the stored wires, which the
#   round saved before its extraction (an extraction in this session, before
#   the route, would drop the router's patches: q-eco-2 lost them and
#   sign-off found 9,719 minimum-area faults); the clock trunk keeps its
#   stored wires (flow/scripts/patch_util.tcl);
# - extracts, and stops if a net's extracted network falls apart
#   (flow/spef_split.py).
# The parasitics before the repair are the last round's extraction of the
# same database.
#
# Its first run, q-patch-1, mended both antenna nets with no routing fault,
# but the router's incremental pass had rewritten parts of 17 trunk nets in a
# way that the extraction did not join, and setup read -0.141 ns; keeping
# the trunk's stored wires answers that.
source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl
source flow/scripts/clock_trunk.tcl
source flow/scripts/gate_skew.tcl
source flow/scripts/eco_corrections.tcl
source flow/scripts/patch_util.tcl
source flow/scripts/macro_antennas.tcl
source $::env(MACRO_PLACEMENT_TCL)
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

# GATE TRIM
# The third round's clock gate skew moves a gate's clock in steps of one
# delay buffer (CLOCK_DELAY_STEP, 0.115 ns), and the fifth round's clock bar
# takes whole steps back. In q-eco-24 the enable of u_hit_queue/gen_entry[0]'s
# gate missed setup by 0.030 ns after three steps, with its port registers
# 0.41 ns from the registers' mean at slow (sign-off's bar 0.5 ns), and
# neither sizing nor buffering found anything on the enable's path. A gate
# whose enable misses setup here has its delay buffers resized, from the one
# furthest from the gate: each buffer takes the cell of PATCH_TRIM_CELLS that
# gives the enable the most setup slack while the paths that the gated
# registers launch keep PATCH_TRIM_MARGIN, their inputs keep hold slack, and
# the port registers stay within GATE_SKEW_PORT_BAR of the mean at every
# corner, or keeps its cell if none gives more; the trim stops once the
# enable has PATCH_TRIM_MARGIN, which covers the change that the route of the
# resized buffers' nets brings. Weaker is not always slower at these light
# loads, and the buffer nearest the gate also sets the slew at the gate's
# clock pin, whose setup time grows with it: in the first tries the nearest
# buffer as sg13g2_buf_4 gave the enable +0.004 ns (-0.005 ns once routed),
# as sg13g2_buf_2 -0.013 ns; the furthest as sg13g2_buf_4 +0.011 ns, as
# sg13g2_buf_2 -0.007 ns, as sg13g2_buf_1 +0.007 ns, and as
# sg13g2_dlygate4sd1_1 +0.109 ns with the launched paths at -0.015 ns.
proc patch_gate_trim {gate_master feed_master cells} {
  set block [ord::get_db_block]
  # The port registers and the mean, as the gate skew reads them.
  eco_gate_skew $gate_master $feed_master $::env(CLOCK_DELAY_STEP) 0 0 0
  set skew $::env(GATE_SKEW_PORT_SKEW)
  set ::env(GATE_SKEW_PORT_SKEW) $::env(GATE_SKEW_PORT_BAR)
  set trimmed 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} {
      continue
    }
    set enable [get_pins -quiet [string map {\\ ""} [$inst getName]]/GATE]
    if {$enable eq "" || [set slack [get_property $enable slack_max]] eq "INF" || $slack >= 0} {
      continue
    }
    set chain [eco_gate_delay_chain $inst]
    if {![llength $chain]} {
      puts [format "Gate trim %s: enable setup %.3f ns, no delay buffer to trim" [$inst getName] $slack]
      continue
    }
    set best $slack
    set changed 0
    foreach buffer [lreverse $chain] {
      set cell [get_cells [string map {\\ ""} [$buffer getName]]]
      set original [[$buffer getMaster] getName]
      set choice $original
      foreach master $cells {
        replace_cell $cell $master
        set ::eco_gate_skew_means [eco_gate_skew_port_means]
        lassign [eco_gate_skew_limits $inst {}] enable_setup launch_setup capture_hold
        set room [eco_gate_skew_port_room $inst]
        puts [format "Gate trim %s: %s as %s, enable setup %.3f ns, launch setup %.3f, hold %.3f, port room %.3f" \
          [$inst getName] [$buffer getName] $master $enable_setup $launch_setup $capture_hold $room]
        if {$enable_setup > $best && $launch_setup >= $::env(PATCH_TRIM_MARGIN) && $capture_hold >= 0 && $room >= 0} {
          set best $enable_setup
          set choice $master
        }
      }
      replace_cell $cell $choice
      if {$choice ne $original} {
        incr changed
        puts [format "Gate trim %s: %s from %s to %s, enable setup %.3f ns" [$inst getName] [$buffer getName] \
          $original $choice $best]
      }
      if {$best >= $::env(PATCH_TRIM_MARGIN)} {
        break
      }
    }
    if {$best < $::env(PATCH_TRIM_MARGIN)} {
      puts [format "Gate trim %s: enable setup %.3f ns after %d buffers resized, short of the margin" \
        [$inst getName] $best $changed]
    }
    if {$changed} {
      incr trimmed
    }
  }
  set ::env(GATE_SKEW_PORT_SKEW) $skew
  puts "Gate trim: $trimmed clock gates"
  return $trimmed
}

# REPAIR
set cells_before [patch_cells]
set nets_before [patch_net_names]
patch_route_layers
global_route -start_incremental
set split [eco_antenna_split $::env(FLOW_REPORTS)/13_patch_antennas_before.txt]
set_dont_use [concat [flow_env ECO_DONT_USE ""] [flow_env ECO_DELAY_CELLS ""]]
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -skip_gate_cloning -verbose
set db [ord::get_db]
patch_gate_trim [$db findMaster $::env(CLOCK_GATE_CELL)] [$db findMaster $::env(CLOCK_FEED_BUFFER)] \
  $::env(PATCH_TRIM_CELLS)
unset_dont_use [flow_env ECO_DELAY_CELLS ""]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
unset_dont_use [flow_env ECO_DONT_USE ""]
macro_antenna_topup sram_patch
patch_legalize $cells_before

# ROUTE THE CHANGED NETS
set route_args [list -output_drc $::env(FLOW_REPORTS)/13_patch_drc.rpt -verbose 1]
if {[flow_env ECO_ROUTE_END_ITER] ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
lassign [patch_route $cells_before $nets_before $route_args $::env(FLOW_REPORTS)/13_patch_antennas.txt] \
  moved routed restored
puts "Patch: $split nets split, $moved cells new or changed, $routed nets routed, $restored trunk nets restored"

# Saved before the extraction, which drops the router's patches.
flow_save
set spef_dir [file join [file dirname $::env(FLOW_OUTPUT)] patch]
file mkdir $spef_dir
define_process_corner -ext_model_index 0 X
foreach {corner factor} $::env(RC_CORNER_FACTORS) {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $spef_dir/after_$corner.spef
  patch_check_spef $spef_dir/after_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_dir/after_$corner.spef
}
stage_summary $::env(FLOW_REPORTS)/13_patch_summary.txt "extracted after the patch, capacitance scaled by corner ($::env(RC_CORNER_FACTORS))"
