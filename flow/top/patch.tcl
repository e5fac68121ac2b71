# PATCH
# Repair on the routed top's extracted parasitics, then route only the nets
# that the repair touched, over the stored wires of every other net
# (flow/scripts/patch_util.tcl). The full-reroute ECO (flow/top/eco.tcl) moved
# the long paths from the stream skids to the merger by tenths of a
# nanosecond either way: its repair reached +0.099 ns on its own figure in
# top-route-18, and the reroute of the whole top then read -0.375 ns against
# -0.229 ns before it. The parasitics are those that the previous stage
# extracted in a session of its own after saving its database (an extraction
# in this session, before the route, would drop the router's patches; the
# first full pass's route of the changed nets over stored wires read 390,997
# faults after such an extraction). The stage keeps its result only if setup
# is no worse than before it and hold still passes; otherwise its input goes on.
source flow/top/top_timing.tcl
source flow/scripts/patch_util.tcl
set ::clock_tree_built 1
top_open
set block [ord::get_db_block]
set out_dir [file join [file dirname $::env(FLOW_OUTPUT)] patch]

# PARASITICS
# The placement estimate first, for the nets that the patch makes, then the
# previous stage's extraction over it: detail_route writes it into the folder
# detail_route, the ECO stage into eco/after.
estimate_parasitics -placement
set input_stage [file rootname [file tail $::env(FLOW_INPUT)]]
set spef_dir [file join [file dirname $::env(FLOW_INPUT)] $input_stage]
if {$input_stage eq "eco"} {
  set spef_dir [file join $spef_dir after]
}
foreach corner $::env(CORNERS) {
  set spef $spef_dir/$::env(DESIGN_NAME)_$corner.spef
  if {![file exists $spef]} {
    error "patch: $spef, the extraction of the input database, is missing"
  }
  read_spef -corner $corner $spef
}
top_reports patch_before "extracted by $input_stage, before the patch"
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# REPAIR
# As in the ECO stage: electrical repair first and last, setup by sizing, pin
# swaps and buffering (no gate cloning and no buffer removal, which would
# leave a net whose pins changed without a changed cell on it), hold by delay
# cells, which only the hold repair may use, and no weak buffers on new nets.
set cells_before [patch_cells]
set nets_before [patch_net_names]
patch_route_layers
global_route -start_incremental
top_eco_repair
patch_legalize $cells_before

# ROUTE THE CHANGED NETS
set route_args [list -output_drc $::env(FLOW_REPORTS)/patch_drc.rpt -output_maze $::env(FLOW_REPORTS)/patch_maze.log \
  -drc_report_iter_step 10 -verbose 1]
# The incremental global route of a fresh session reads the top as
# congested where the global-route stage had no overflow, and its congestion
# rounds took the changed nets on detours of up to 4.3 mm (top-patch-2).
# With PATCH_GRT_ITERATIONS = 0 it takes none; the detailed router then
# refused the guides that it had flagged as congested (DRT-0352, top-patch-3),
# so they are written again without the flag.
set grt_args {}
set uncongest 0
if {[flow_env PATCH_GRT_ITERATIONS] ne ""} {
  lappend grt_args -congestion_iterations $::env(PATCH_GRT_ITERATIONS)
  set uncongest 1
}
lassign [patch_route $cells_before $nets_before $route_args $::env(FLOW_REPORTS)/patch_antennas.txt $grt_args \
  $uncongest] moved routed restored
puts "Patch: $moved cells new or changed, $routed nets routed, $restored kept nets restored"

# Saved before the extraction, which drops the router's patches.
flow_save
top_extract $out_dir
foreach corner [dict keys $::env(RC_CORNER_FACTORS)] {
  patch_check_spef $out_dir/$::env(DESIGN_NAME)_$corner.spef
}
top_reports patch "extracted, after the patch"
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_before >= 0 && ($setup_after < $setup_before || $hold_after < 0)} {
  puts [format "Patch: setup %.3f ns after against %.3f ns before, hold %.3f against %.3f ns: the input database goes on" \
    $setup_after $setup_before $hold_after $hold_before]
  # The patched database stays in the patch folder, to be read.
  file rename -force $::env(FLOW_OUTPUT) $out_dir/patched.odb
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
} else {
  puts [format "Patch: setup %.3f ns after against %.3f ns before, hold %.3f against %.3f ns: the patched database goes on" \
    $setup_after $setup_before $hold_after $hold_before]
}
