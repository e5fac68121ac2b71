# Instances of MASTER whose name matches PATTERN, keyed by the number that
# its one group captures. The indices 0 to COUNT-1 must all be found.
proc top_numbered {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  set expected {}
  for {set index 0} {$index < $count} {incr index} {
    lappend expected $index
  }
  if {[lsort -integer [dict keys $found]] ne $expected} {
    error "expected $count instances of $master matching $pattern, found [dict keys $found]"
  }
  return $found
}

proc top_quadrants {} {
  return [top_numbered $::env(QUADRANT_NAME) {(?:^|/)u_quadrant_(\d+)$} 4]
}

# Event buffer slices by their wrapper, u_slice_0 to u_slice_3.
proc top_slices {} {
  return [top_numbered $::env(SRAM_NAME) {(?:^|/)u_slice_(\d+)/} 4]
}

proc top_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# Centre of a master pin along x from the master's origin, or empty when the
# abstract gives the pin no shape.
proc top_pin_offset {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return ""
}

proc top_is_tie {inst} {
  set name [[$inst getMaster] getName]
  return [expr {$name eq [lindex $::env(TIELO_CELL_AND_PORT) 0] || $name eq [lindex $::env(TIEHI_CELL_AND_PORT) 0]}]
}

# TopMetal1 strap pitch of the top's grid: the target pitch, rounded so that
# it divides the quadrant pitch.
proc top_strap_pitch {} {
  set quadrants [top_quadrants]
  set first [[dict get $quadrants 0] getBBox]
  set second [[dict get $quadrants 1] getBBox]
  set quadrant_pitch [flow_um [expr {[$second xMin] - [$first xMin]}]]
  set target [lindex $::env(GRID_TOPMETAL1) 2]
  return [expr {$quadrant_pitch / max(1, round($quadrant_pitch / $target))}]
}
