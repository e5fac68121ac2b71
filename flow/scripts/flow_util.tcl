proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_read_liberty {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# The flow times the functional mode with the scan enable left free, so that
# shift paths are placed and repaired too.
proc flow_read_constraints {} {
  set_dont_use [flow_env DONT_USE_CELLS]
  set ::flow_scan_free 1
  read_sdc $::env(SDC_FILE)
  # Wire RC fitted to the routed, extracted quadrant (flow/rc_fit.py), per
  # corner; the platform's values are the fallback.
  source [flow_env RC_TCL $::env(PLATFORM_DIR)/setRC.tcl]
}

proc flow_open {} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(FLOW_INPUT)
  flow_read_liberty
  flow_read_constraints
}

proc flow_save {} {
  write_db $::env(FLOW_OUTPUT)
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $::env(PLACE_SITE) not found"
}

proc flow_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc flow_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    }
  }
  return $area
}

proc flow_row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [flow_um [$box dx]] * [flow_um [$box dy]]}]
  }
  return $area
}

# Standard cells, buffers among them, and their areas in um2.
proc flow_cell_counts {} {
  set counts {cells 0 buffers 0 area 0.0 buffer_area 0.0}
  set buffer_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $buffer_masters $name]} {
      set cell [get_lib_cells -quiet */$name]
      dict set buffer_masters $name [expr {[llength $cell] > 0 && [[lindex $cell 0] is_buffer]}]
    }
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[dict get $buffer_masters $name]} {
      dict incr counts buffers
      dict set counts buffer_area [expr {[dict get $counts buffer_area] + $area}]
    }
  }
  return $counts
}
