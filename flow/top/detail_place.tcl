source flow/top/top_timing.tcl
source flow/top/save_image.tcl
top_open

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

estimate_parasitics -placement
top_reports detail_place "placement estimate"
top_picture $::env(FLOW_REPORTS)/placed.png

flow_save
