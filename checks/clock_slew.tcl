source [file join [file dirname [info script]] check_util.tcl]

# Commands of a constraint file and of every file it sources, with comments
# and line continuations removed. A source whose path is computed cannot be
# followed, so it is an error.
proc sdc_commands {path {seen {}}} {
  if {$path in $seen} {
    return {}
  }
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set commands {}
  foreach line [split $text "\n"] {
    regsub {;\s*#.*$} $line "" line
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend commands [list $path $line]
    if {[regexp {^source\s+(.*)$} $line -> target]} {
      set target [string trim $target]
      if {[regexp {[$\[]} $target]} {
        error "$path sources a computed path: $line"
      }
      lappend commands {*}[sdc_commands $target [concat $seen [list $path]]]
    }
  }
  return $commands
}

# Clock-path limits as {value clocks line}, clocks * for all of them. The
# timer's slew report leaves these out, so they are applied here.
proc clock_path_limits {path} {
  set limits {}
  foreach entry [sdc_commands $path] {
    lassign $entry file line
    if {![regexp {set_max_transition} $line] || ![regexp {(^|\s)-clock_path(\s|$)} $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)} $line -> value] || ![string is double -strict $value]} {
      error "unparsed limit in $file: $line"
    }
    if {[regexp {\[all_clocks\]} $line]} {
      set clocks *
    } elseif {[regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      set clocks [string trim $names]
    } else {
      error "unparsed clocks in $file: $line"
    }
    lappend limits [list $value $clocks "$file: $line"]
  }
  return $limits
}

proc pin_limit {pin liberty limits} {
  set limit $liberty
  foreach entry $limits {
    lassign $entry value clocks
    if {$clocks ne "*"} {
      set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
      set reached 0
      foreach clock $clocks {
        if {$clock in $names} {
          set reached 1
        }
      }
      if {!$reached} {
        continue
      }
    }
    set limit [expr {min($limit, $value)}]
  }
  return $limit
}

if {[catch {
  set mode [setting CHECK_MODE]
  set corner [setting CHECK_CORNER]
  set label "[setting CHECK_LABEL] $mode $corner"
  set sdc [setting CHECK_SDC]

  # LIMIT
  set limits [clock_path_limits $sdc]
  if {[llength $limits] > 0} {
    puts "note: $label clock-path slew limits set by the SDC, with Liberty's where lower:"
    foreach limit $limits {
      puts "note: [lindex $limit 2]"
    }
    set source "SDC clock-path limit"
  } else {
    puts "note: $label no SDC sets a clock-path slew limit (set_max_transition -clock_path),\
      so the Liberty max_transition of each clock-network pin is checked instead"
    set source "Liberty max_transition"
  }

  # DESIGN
  read_db [setting CHECK_DB]
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  read_clocks $sdc
  set parasitics [read_parasitics [setting CHECK_SPEF]]
  if {$parasitics ne "extracted"} {
    puts "note: $label parasitics are a placement estimate, not the final layout"
  }

  # SLEWS
  # The verbose slew report gives every pin's limit, slew and slack, and the
  # pins that a clock reaches are kept.
  sta::redirect_string_begin
  sta::report_slew_checks NULL 10000000 0 1 [sta::scenes] max
  set report [sta::redirect_string_end]
  set checked 0
  set over {}
  set worst {}
  set pin ""
  foreach line [split $report "\n"] {
    if {[regexp {^Pin (\S+) [\^v]} $line -> pin]} {
      set limit ""
      set slew ""
    } elseif {[regexp {^max slew\s+(\S+)} $line -> limit]} {
    } elseif {[regexp {^slew\s+(\S+)} $line -> slew]} {
    } elseif {[regexp {^Slack\s+(\S+)} $line -> slack]} {
      if {$pin eq "" || ![string is double -strict $limit] || ![string is double -strict $slew] ||
          ![string is double -strict $slack]} {
        error "unparsed slew report entry for pin '$pin'"
      }
      set object [sta::find_pin $pin]
      if {[sta::is_clock $object]} {
        incr checked
        set limit [pin_limit $object $limit $limits]
        set slack [expr {$limit - $slew}]
        if {$slack < 0} {
          lappend over [list $pin $slew $limit]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $pin $slew $limit]
        }
      }
      set pin ""
    }
  }
  if {$checked == 0} {
    error "no clock-network pin in the slew report"
  }
  lassign $worst slack pin slew limit
  verdict [expr {[llength $over] == 0}] "$label clock slew" \
    [format "%d clock-network pins against the %s, %d over, least slack %.3f ns at %s (slew %.3f ns, limit %.3f ns), %s parasitics" \
      $checked $source [llength $over] $slack $pin $slew $limit $parasitics]
  puts "note: $label slews and limits as the timer's slew report gives them, to 10 ps"
  foreach entry [lrange $over 0 9] {
    puts [format "note: over at %s, slew %.3f ns, limit %.3f ns" {*}$entry]
  }
} message]} {
  verdict 0 "[setting CHECK_LABEL clock] slew" "could not run: $message"
}

finish
