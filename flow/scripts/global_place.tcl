source flow/scripts/flow_util.tcl
flow_open
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[flow_env BAND_FENCES 0]} {
  source flow/scripts/band_regions.tcl
  band_regions_create
}

# DENSITY
set utilization [expr {[flow_cell_area] / [flow_row_area]}]
set density [expr {min(1.0, $utilization + $::env(PLACE_DENSITY_LB_ADDON))}]
puts [format "Utilization %.1f%%, placement density %.2f" [expr {100 * $utilization}] $density]

# CELLS, THEN PINS, THEN CELLS AGAIN
global_placement -skip_io -density $density
source flow/scripts/tie_share.tcl
foreach variable {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  tie_share [lindex $::env($variable) 0] $::env(TIE_MAX_FANOUT) [flow_dbu $::env(TIE_REACH)]
}
set pin_args [flow_env PLACE_PINS_ARGS]
if {[info exists ::env(MACRO_PLACEMENT_TCL)]} {
  source $::env(MACRO_PLACEMENT_TCL)
  if {[info procs floorplan_pin_args] ne ""} {
    lappend pin_args {*}[floorplan_pin_args]
  }
}
puts "place_pins $pin_args"
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$pin_args
global_placement -density $density -routability_driven -timing_driven

flow_save
