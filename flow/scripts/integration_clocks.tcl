source flow/scripts/flow_util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(INTEGRATION_ODB)
set corner $::env(INTEGRATION_CORNER)

# ONE CORNER
# Only this corner's Liberty is loaded, the quadrant's view among it.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(INTEGRATION_SDC)
read_spef $::env(INTEGRATION_SPEF)

# The arrivals are given without the constraints' early and late derates,
# so that the integrator can add its own.
unset_timing_derate

# Latest rising arrival of CLOCK at PIN, or nothing where it does not arrive
proc integration_arrival {pin clock} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $times]} {
    return {}
  }
  return [tcl::mathfunc::max {*}$times]
}

# CLOCK SINKS
sta::worst_slack_cmd max
set clocks [lmap clock [all_clocks] {get_name $clock}]
set lines [list "corner $corner sdc $::env(INTEGRATION_SDC) clocks $clocks"]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  foreach clock $clocks {
    set time [integration_arrival $name $clock]
    if {$time ne ""} {
      lappend lines [format "%s %s %s %s %.4f" $kind $name [$master getName] $clock $time]
    }
  }
}

# Lockup latches, since a constraint's reference pin can be one of them
foreach pin [all_registers -level_sensitive -clock_pins] {
  set name [get_full_name $pin]
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  foreach clock $clocks {
    set time [integration_arrival $name $clock]
    if {$time ne ""} {
      lappend lines [format "latch %s %s %s %.4f" $name [$master getName] $clock $time]
    }
  }
}

# The quadrants' clock pins are no register pins in their timing view. Only
# clock pins carry a propagated clock tag.
foreach inst [flow_macros] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$inst getName]/[$mterm getName]
    foreach clock $clocks {
      set time [integration_arrival $name $clock]
      if {$time ne ""} {
        lappend lines [format "macro %s %s %s %.4f" $name [[$inst getMaster] getName] $clock $time]
      }
    }
  }
}

set handle [open $::env(INTEGRATION_OUT).partial w]
puts $handle [join [lsort -unique $lines] \n]
close $handle
file rename -force $::env(INTEGRATION_OUT).partial $::env(INTEGRATION_OUT)
puts "[llength $lines] clock arrivals written to $::env(INTEGRATION_OUT)"
