source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl
source flow/scripts/macro_antennas.tcl
set ::clock_tree_built 1
flow_open
global_connect

# DATABASE, DEF AND NETLIST
# They are written before extraction, which drops the router's patches.
flow_save
set final_dir [file join [file dirname $::env(FLOW_OUTPUT)] final]
file mkdir $final_dir
write_def $final_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$::env(DESIGN_NAME).v

# EXTRACTION
# One nominal extraction, its capacitance scaled by corner (RC_CORNER_FACTORS)
# and its resistance nominal, as sign-off's corner SPEFs are.
define_process_corner -ext_model_index 0 X
foreach {corner factor} $::env(RC_CORNER_FACTORS) {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $final_dir/$::env(DESIGN_NAME)_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final_dir/$::env(DESIGN_NAME)_$corner.spef
}
stage_summary $::env(FLOW_REPORTS)/15_final_summary.txt "extracted, capacitance scaled by corner ($::env(RC_CORNER_FACTORS))"

# CLOCKS
set arrivals [register_arrival [register_clock_pins]]
set clocks [open $::env(FLOW_REPORTS)/15_final_clocks.txt w]
foreach corner $::env(CORNERS) {
  lassign [dict get $arrivals $corner] mean low high
  puts $clocks [format "registers %s mean %.3f earliest %.3f latest %.3f spread %.3f" $corner $mean $low $high \
    [expr {$high - $low}]]
}
close $clocks
sram_offset_report $::env(FLOW_REPORTS)/15_final_sram_offsets.txt
macro_antenna_report $::env(FLOW_REPORTS)/15_final_macro_antennas.txt
exec cat $::env(FLOW_REPORTS)/15_final_clocks.txt >@ stdout
