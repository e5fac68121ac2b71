source flow/scripts/flow_util.tcl
source flow/top/top_objects.tcl
source flow/top/corridor.tcl
set_thread_count $::env(NUM_CORES)

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [flow_env ADDITIONAL_LEFS] {
  read_lef $lef
}
flow_read_liberty
read_verilog $::env(FLOW_INPUT)
link_design $::env(DESIGN_NAME)
flow_read_constraints

set block [ord::get_db_block]
set quadrants [top_quadrants]
set slices [top_slices]

# TRIAL OUTLINE
# Tie cells are split and ABC's buffers removed on the narrowest outline
# first, because both change the cell area that the die must hold.
set trial [corridor_layout [corridor_first_step]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [dict get $trial die] -core_area [dict get $trial core]

foreach variable {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($variable) tie_cell tie_port
  set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation [flow_env TIE_SEPARATION 0] $tie_lib/$tie_cell/$tie_port
}

if {[flow_env REMOVE_ABC_BUFFERS 0]} {
  remove_buffers
}

# DIE OUTLINE
# The die is the smallest 2:1 outline that holds the quadrant row, the event
# buffer cluster and the cells, and whose strip passes the corridor budget.
set cell_area [flow_cell_area]
lassign [corridor_anchors $quadrants $slices] nets shapeless
set plan [corridor_plan $nets $cell_area]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [dict get $plan die] -core_area [dict get $plan core]

# MACROS
# Only the slices get a halo. A quadrant's halo would also close its channels
# to the power grid, and rows are cut around both alike.
set halo [flow_dbu $::env(MACRO_HALO)]
foreach {kind instances} [list quadrant $quadrants slice $slices] {
  dict for {index inst} $instances {
    lassign [dict get $plan $kind $index] x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus FIRM
    if {$kind eq "slice" && [$inst getHalo] eq "NULL"} {
      odb::dbBox_create $inst $halo $halo $halo $halo
    }
  }
}

# The tie cells still stand where the trial outline put them, which may now
# lie under a macro, so global placement places them afresh.
foreach inst [$block getInsts] {
  if {[top_is_tie $inst]} {
    $inst setPlacementStatus NONE
  }
}

# ROWS
# Row pieces shorter than the TopMetal1 strap pitch could miss every strap,
# so they are dropped with the rows under the macros and their halos.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width [top_strap_pitch]

# TRACKS AND LAYERS
# Metal1 to Metal5 take the cell grid (0.48 um across, 0.42 um up) in place of
# the platform's tracks, which miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PINS
# Hit and event pins run east from the core's west corner in the neighbor's
# order. Clocks, resets, scan and APB take the west edge of the strip.
dict for {name place} [dict get $plan port] {
  lassign $place x y layer
  set routing [$tech findLayer $layer]
  set pin_width [flow_um [$routing getWidth]]
  set pin_length [expr {max(2 * $pin_width, ceil([$routing getArea] / $pin_width / 0.02) * 0.02)}]
  if {$layer eq "Metal2"} {
    set size [list $pin_width $pin_length]
    set y [expr {$y + $pin_length / 2}]
  } else {
    set size [list $pin_length $pin_width]
    set x [expr {$x + $pin_length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# REPORTS
corridor_report $plan $nets $::env(FLOW_REPORTS)/corridor.txt $shapeless
puts [exec cat $::env(FLOW_REPORTS)/corridor.txt]
report_design_area
flow_save
