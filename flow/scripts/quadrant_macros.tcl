proc quadrant_banks {} {
  set banks {}
  foreach macro [flow_macros] {
    if {[regexp {(?:^|/)u_bank_(\d+)(?:/|$)} [$macro getName] -> index]} {
      dict set banks $index $macro
    }
  }
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    error "expected the macros of u_bank_0 to u_bank_3, found [dict keys $banks]"
  }
  return $banks
}

# The banks stand flush with the east edge and the west channel carries the
# wires between the bands and the logic in the south.
proc floorplan_core_width {} {
  set site_width [flow_um [[flow_site] getWidth]]
  set widest 0.0
  dict for {index macro} [quadrant_banks] {
    set widest [expr {max($widest, [flow_um [[$macro getMaster] getWidth]])}]
  }
  return [expr {ceil(($::env(WEST_CHANNEL) + $widest) / $site_width) * $site_width}]
}

# Each band holds the RMW pipelines of its pair, at the target utilization,
# between the two halos.
proc quadrant_band_height {} {
  set rmw_area {0 0.0 1 0.0 2 0.0 3 0.0}
  set pattern [format {(?:^|/)%s\\?\[(\d+)\\?\]} $::env(RMW_INSTANCES)]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index] && [dict exists $rmw_area $index]} {
      set master [$inst getMaster]
      dict set rmw_area $index [expr {[dict get $rmw_area $index] + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    }
  }
  set pair_area [expr {max([dict get $rmw_area 0] + [dict get $rmw_area 1], [dict get $rmw_area 2] + [dict get $rmw_area 3])}]
  if {$pair_area == 0} {
    error "no cells under $::env(RMW_INSTANCES)\[0..3\]"
  }
  set row_height [flow_um [[flow_site] getHeight]]
  set width [flow_um [[[ord::get_db_block] getCoreArea] dx]]
  set rows [expr {ceil($pair_area / ($::env(CORE_UTILIZATION) / 100.0) / $width / $row_height)}]
  return [expr {$rows * $row_height + 2 * $::env(MACRO_HALO)}]
}

# BANK STACK
# From north to south: b0 R0, band, b1 MX, b2 R0, band, b3 MX. The SRAM pins
# lie on the bottom edge in R0, so each pair faces the band between them.
proc floorplan_place_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set band_height [quadrant_band_height]
  puts [format "Band height %.2f um" $band_height]
  set band [flow_dbu $band_height]
  set halo [flow_dbu $::env(MACRO_HALO)]
  set banks [quadrant_banks]
  set top [$core yMax]
  foreach index {0 1 2 3} orient {R0 MX R0 MX} gap [list 0 $band 0 $band] {
    set macro [dict get $banks $index]
    set master [$macro getMaster]
    set top [expr {$top - $gap}]
    set y [expr {$top - [$master getHeight]}]
    set x [expr {[$core xMax] - [$master getWidth]}]
    $macro setPlacementStatus PLACED
    $macro setOrient $orient
    $macro setLocation $x $y
    $macro setPlacementStatus FIRM
    if {[$macro getHalo] eq "NULL"} {
      odb::dbBox_create $macro $halo $halo $halo $halo
    }
    set top $y
  }
  if {$top < [$core yMin]} {
    error "the bank stack does not fit in the core"
  }
}



