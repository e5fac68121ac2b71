source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl
source flow/scripts/macro_antennas.tcl
set ::clock_tree_built 1
flow_open
set block [ord::get_db_block]

# With ECO=0 the routed database passes through unchanged.
if {![flow_env ECO 1]} {
  puts "ECO switched off, the routed database passes through"
  flow_save
  exit
}

# A later round (eco2.tcl) sets ::eco_stage to its own stage name, which
# names its reports and its folder of parasitics.
if {![info exists ::eco_stage]} {
  set ::eco_stage 13_eco
}
set stage $::eco_stage

# EXTRACTED PARASITICS
# The same extraction and corner scaling as the final stage, so that repair
# sees the slack that sign-off will.
set spef_dir [file join [file dirname $::env(FLOW_OUTPUT)] [regsub {^\d+_} $stage ""]]
file mkdir $spef_dir
define_process_corner -ext_model_index 0 X
proc eco_extract {spef_dir stem} {
  foreach {corner factor} $::env(RC_CORNER_FACTORS) {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $spef_dir/${stem}_$corner.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_dir/${stem}_$corner.spef
  }
}
# The placement estimate goes first, so that the nets that the repair makes
# or changes get an estimate of their wire, while every other net keeps its
# extracted parasitics from the SPEF read over it. With no estimate in force,
# a new net is timed as free wire: q-eco-4's fanout repair put an
# sg13g2_buf_1 on u_hit_queue's window select, which then drove 171 fF as
# routed (0.91 ns), and setup fell from the predicted +0.027 to -0.711 ns.
estimate_parasitics -placement
eco_extract $spef_dir before
stage_summary $::env(FLOW_REPORTS)/${stage}_before_summary.txt "extracted, before the ECO"

# Pins of each signal net, to find the nets that the repair touches.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# REPAIR
set before [net_pins]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Timing repair after the global route left fanout, slew and capacitance
# misses, so the electrical repair runs again after it.
# The repair may not use the ECO_DONT_USE buffers. Twice a fanout repair here
# put an sg13g2_buf_1 on a net whose loads lie apart, which its estimate
# read as short: fanout11741 in q-eco-4 drove 171 fF as routed, and
# fanout11750 in q-eco-7 131 fF (0.87 ns), which turned the repair's +0.156
# into -0.122 ns on the reference clock gate's enable.
# With those two left out, the fanout repair took the delay cells for
# buffers: in q-eco-9's run (flow of commit 3a0c79e) fanout11745 and
# fanout11744, both sg13g2_dlygate4sd3_1, put 1.72 ns on u_sweep/reference[5]
# and left -0.203 ns on the reference clock gate's enable. The delay cells
# (ECO_DELAY_CELLS) are therefore left out of every repair but hold repair.
global_route -start_incremental
# The third round first holds back the clock of clock gates whose enables
# miss setup (eco3.tcl, flow/scripts/gate_skew.tcl).
if {[info exists ::eco_gate_skew]} {
  eco_gate_skew [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)] [[ord::get_db] findMaster $::env(CLOCK_FEED_BUFFER)] \
    $::env(CLOCK_DELAY_STEP) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(GATE_SKEW_MAX_STEPS)
}
set_dont_use [concat [flow_env ECO_DONT_USE ""] [flow_env ECO_DELAY_CELLS ""]]
repair_design -slew_margin [flow_env SLEW_MARGIN 0] -cap_margin [flow_env CAP_MARGIN 0]
# Setup repair may size, swap pins and buffer. Sizing and swaps alone left
# q-eco-5 at -0.157 ns at sign-off, on long wires driven by small gates; the
# buffers' new nets now get the placement estimate (above), which they
# lacked when q-eco-3 found no buffer to place (RSZ-0075). Gate cloning and
# buffer removal stay off.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_gate_cloning -verbose
unset_dont_use [flow_env ECO_DELAY_CELLS ""]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_dont_use [flow_env ECO_DELAY_CELLS ""]
repair_design -slew_margin [flow_env SLEW_MARGIN 0] -cap_margin [flow_env CAP_MARGIN 0]
unset_dont_use [concat [flow_env ECO_DONT_USE ""] [flow_env ECO_DELAY_CELLS ""]]
# A diode again beside each SRAM input whose net the repair split
# (flow/scripts/macro_antennas.tcl).
macro_antenna_topup sram_[regsub {^\d+_} $stage ""]

# Only new and resized cells may move in legalization. Moved neighbours took
# their routed pins with them, and the first pass of the reroute found 88,455
# faults.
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
# Every signal wire goes and the whole block is routed again on the kept
# guides, the changed nets' guides from the incremental global route. Routing
# only the changed nets on top of the stored wires (q-eco-1) found 98,198
# faults in its first pass, the stored wires' off-grid pin patches read back
# as faults, and did not converge.
set after [net_pins]
set changed 0
set destroyed 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/${stage}_congestion.rpt -allow_congestion
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $changed nets changed, wires of $destroyed nets removed for the reroute"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(FLOW_REPORTS)/${stage}_drc.rpt -verbose 1]
if {[flow_env ECO_ROUTE_END_ITER] ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
detailed_route {*}$route_args
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_REPORTS)/${stage}_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

# Saved before the extraction, which drops the router's patches: q-eco-2
# saved after it, and sign-off found 9,719 minimum-area faults.
flow_save
eco_extract $spef_dir after
stage_summary $::env(FLOW_REPORTS)/${stage}_summary.txt "extracted after the ECO, capacitance scaled by corner ($::env(RC_CORNER_FACTORS))"
