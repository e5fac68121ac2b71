source flow/scripts/flow_util.tcl
flow_open
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# CHANNEL BUFFERS
# Setup repair keeps them, since it runs without buffer removal.
if {[info exists ::env(CHANNEL_BUFFER)]} {
  source flow/scripts/channel_split.tcl
  channel_split design
  estimate_parasitics -placement
}

# ELECTRICAL REPAIR
repair_design -slew_margin [flow_env SLEW_MARGIN 0] -cap_margin [flow_env CAP_MARGIN 0] -match_cell_footprint
report_design_area

flow_save
