set failures 0

proc verdict {ok item figure} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $figure"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# A list setting that may be left out, or given as none.
proc listed {name} {
  set value [setting $name none]
  return [expr {$value eq "none" ? {} : $value}]
}

# Clocks propagate through the built tree, and the SDCs test clock_tree_built
# for it.
proc read_clocks {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# A SPEF file, or a placement estimate where CHECK_SPEF is estimate. Returns
# which of the two it was.
proc read_parasitics {spef} {
  if {$spef eq "estimate"} {
    uplevel #0 [list source [setting CHECK_RC]]
    estimate_parasitics -placement
    return "placement estimate"
  }
  read_spef $spef
  return "extracted"
}

proc finish {} {
  global failures
  if {$failures > 0} {
    exit 1
  }
  exit 0
}
