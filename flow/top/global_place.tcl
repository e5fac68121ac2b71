source flow/top/top_timing.tcl
top_open
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DENSITY
# The strip has far more rows than the cells need, so the target density
# keeps each unit together instead of spreading it over the whole strip.
set utilization [expr {[flow_cell_area] / [flow_row_area]}]
puts [format "Utilization %.1f%%, placement density %.2f" [expr {100 * $utilization}] $::env(PLACE_DENSITY)]

# PLACEMENT
# The pins are placed at the floorplan, and the macros stay where it put them.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

flow_save
