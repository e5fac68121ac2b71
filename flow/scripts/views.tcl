source flow/scripts/flow_util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_INPUT)
set views $::env(FLOW_VIEWS)
file mkdir $views

# ABSTRACT
if {$::env(VIEW_CORNER) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, every view gets the slow
# corner's clock to output. The constraints leave out the ports' driving
# cell, which write_timing_model would count into every arc, and leave the
# scan enable free, so that the view has the shift paths too.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::flow_scan_free 1
set ::flow_timing_view 1
read_sdc $::env(SDC_FILE)
read_spef $::env(FLOW_FINAL_DIR)/$::env(DESIGN_NAME)_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
