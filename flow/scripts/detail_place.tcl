source flow/scripts/flow_util.tcl
flow_open
if {[flow_env BAND_FENCES 0]} {
  source flow/scripts/band_regions.tcl
  band_regions_join
}

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

flow_save
