source flow/scripts/flow_util.tcl
flow_open
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design -slew_margin [flow_env SLEW_MARGIN 0] -cap_margin [flow_env CAP_MARGIN 0] -match_cell_footprint
report_design_area

flow_save
