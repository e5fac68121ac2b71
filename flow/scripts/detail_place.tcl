source flow/scripts/flow_util.tcl
flow_open

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

flow_save
