source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl
source flow/scripts/band_regions.tcl
source flow/scripts/channel_split.tcl
source flow/top/buffer_chains.tcl
source flow/scripts/macro_antennas.tcl
set ::clock_tree_built 1
flow_open
band_regions_remove
quadrant_bank_blockages

# MACRO ANTENNAS
# Diodes beside the SRAMs' inputs and the gates that the SRAMs and the input
# ports drive (flow/scripts/macro_antennas.tcl), placed before the route so
# that every route of these nets has them.
macro_antennas
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# CLOCK RULES
# The leaf trees' nets carry double-spacing rules from the tree builder. With
# them, global routing ran round after round, taking the rule off a few clock
# nets each time (GRT-0273), so they go before the route. The trunk's nets
# keep theirs.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Non-default rules taken off $cleared nets"

# LAYERS
# Detailed routing slows down where Metal2 and Metal3 are crowded, so global
# routing leaves them more room than the layers above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
quadrant_route_adjustments

# ROUTE
set congestion $::env(FLOW_REPORTS)/11_global_route_congestion.rpt
# A few nets still cross b1 and b2 at zero capacity after the rounds, where
# the way round is long. The route goes on with them, and detailed routing
# takes them round the banks, which it sees as blocked.
global_route -congestion_report_file $congestion -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
# The electrical repair keeps a margin for the difference between the route's
# estimate and extraction.
set slew_margin [flow_env GRT_SLEW_MARGIN [flow_env SLEW_MARGIN 0]]
set cap_margin [flow_env GRT_CAP_MARGIN [flow_env CAP_MARGIN 0]]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -match_cell_footprint -verbose
# On q-route-39 this repair strung 43 rebuffer cells in a row from the band
# pipeline's age compare to sweep_advance, 6.2 ns of buffers on a path that
# met timing without them, and stopped there at -2.922 ns. Such chains go, and
# setup is repaired again without new buffers.
if {[top_remove_buffer_chains $::env(BUFFER_CHAIN_LIMIT)]} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
  repair_timing -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering \
    -match_cell_footprint -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -match_cell_footprint -verbose
global_route -start_incremental -allow_congestion
channel_split route
# The rows above the ports' corner are full on the frozen outline, and the
# default reach left registers without a site there (DPL-0036).
detailed_placement -max_displacement {1500 300}
# The first incremental route after repair spent 45 minutes in its extra
# rounds on the overflow that the first route had left, and still ended with
# congestion (q-route-23), so the incremental routes take fewer rounds.
global_route -end_incremental -congestion_report_file $congestion -congestion_iterations $::env(GRT_INCREMENTAL_ITERATIONS) -allow_congestion

# ELECTRICAL REPAIR AFTER LEGALIZATION
# In full rows legalization moves some cells hundreds of microns: on q-route-16
# slews reached 4.2 ns and setup fell from -1.28 to -5.48 ns after it. Long
# nets are buffered once more on the new route.
# The repair's own reroutes take -allow_congestion from this call: without it
# they stopped on the overflow left by the first route (GRT-0232, q-route-23).
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
# The repairs split some SRAM input nets and left the diode on the driver's
# side: 56 of 868 SRAM inputs had none within 40 um (q-route-58).
macro_antenna_topup sram_grt
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $congestion -congestion_iterations $::env(GRT_INCREMENTAL_ITERATIONS) -allow_congestion

# ANTENNAS
# Repaired after detailed routing. Here, with overflow left, the repair's
# reroute searched the congested gcells for over 20 minutes a round.
check_placement -verbose
macro_antenna_report $::env(FLOW_REPORTS)/11_global_route_macro_antennas.txt
check_antennas -report_file $::env(FLOW_REPORTS)/11_global_route_antennas.txt

estimate_parasitics -global_routing
stage_summary $::env(FLOW_REPORTS)/11_global_route_summary.txt "global route estimate"

flow_save
