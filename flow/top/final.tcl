source flow/top/top_timing.tcl
source flow/top/save_image.tcl
set final_dir [file join [file dirname $::env(FLOW_OUTPUT)] final]
file mkdir $final_dir
set ::clock_tree_built 1
top_open
global_connect

# DATABASE, DEF AND NETLIST
# They are written before extraction, which drops the router's patches.
flow_save
write_def $final_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$::env(DESIGN_NAME).v
top_picture $::env(FLOW_REPORTS)/routed.png {TopMetal2}

# EXTRACTION
top_extract $final_dir
top_reports final "extracted, RC scaled by corner ($::env(RC_CORNER_FACTORS))"
top_clock_report $::env(FLOW_REPORTS)/final_clocks.txt
