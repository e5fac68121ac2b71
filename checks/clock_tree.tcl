source [file join [file dirname [info script]] check_util.tcl]

if {[catch {
  set corner [setting CHECK_CORNER]
  set label [setting CHECK_LABEL]

  # DESIGN
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  if {[setting CHECK_DB none] ne "none"} {
    read_db [setting CHECK_DB]
    puts "database [setting CHECK_DB]"
  } else {
    foreach netlist [setting CHECK_NETLISTS] {
      read_verilog $netlist
    }
    link_design [setting CHECK_TOP]
    puts "netlists [setting CHECK_NETLISTS]"
  }
  read_clocks [setting CHECK_SDC]

  # PARASITICS
  set parasitics [read_parasitics [setting CHECK_SPEF]]
  if {$parasitics eq "extracted"} {
    foreach instance [listed CHECK_BLOCK_INSTANCES] {
      read_spef -path $instance [setting CHECK_BLOCK_SPEF]
    }
  } else {
    puts "note: $label parasitics are a placement estimate, not the final layout"
  }
  puts "$label at $corner: $parasitics parasitics, latest rising arrival with the late derate"

  # SINKS
  # Scheduled sinks are the clock pins that the skew table lists, so only
  # their masters and pins are named here. Clock pins of hardened blocks are
  # shown but not judged, since the flat run sees the registers behind them.
  set insertion_limit [setting CHECK_INSERTION_NS]
  set spread_limit [setting CHECK_SPREAD_NS]
  set scheduled_masters [listed CHECK_SCHEDULED_MASTERS]
  set scheduled_pins [listed CHECK_SCHEDULED_PINS]
  set block_masters [listed CHECK_BLOCK_MASTERS]
  foreach clock [setting CHECK_CLOCKS] {
    set own {}
    set scheduled {}
    set blocks {}
    set unclocked {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
      } elseif {$master in $block_masters} {
        lappend blocks [list $name $arrival]
      } elseif {$master in $scheduled_masters && [get_property $pin lib_pin_name] in $scheduled_pins} {
        lappend scheduled [list $name $arrival]
      } else {
        lappend own [list $name $arrival]
      }
    }
    set figure "[llength $own] unscheduled, [llength $scheduled] scheduled, [llength $blocks] hardened block pins"
    append figure ", [llength $unclocked] without arrival"
    if {[llength $unclocked] > 0} {
      append figure ", first [lindex $unclocked 0]"
    }
    verdict [expr {[llength $unclocked] == 0 && [llength $own] > 0}] "$label $clock sinks at $corner" $figure
    if {[llength $own] == 0} {
      continue
    }

    set sorted [lsort -real -index 1 $own]
    lassign [lindex $sorted 0] earliest_pin earliest
    lassign [lindex $sorted end] latest_pin latest
    lassign [lindex [lsort -real -index 1 [concat $own $scheduled]] end] deepest_pin deepest
    verdict [expr {$deepest <= $insertion_limit}] "$label $clock insertion delay at $corner" \
      [format "%.3f ns at %s, limit %.1f ns" $deepest $deepest_pin $insertion_limit]
    verdict [expr {$latest - $earliest <= $spread_limit}] "$label $clock spread of unscheduled sinks at $corner" \
      [format "%.3f ns, %.3f at %s to %.3f at %s, limit %.1f ns" [expr {$latest - $earliest}] \
        $earliest $earliest_pin $latest $latest_pin $spread_limit]
    foreach entry [concat $scheduled $blocks] {
      lassign $entry name arrival
      puts [format "note: %s %.3f ns, %+.3f ns from the unscheduled mean" $name $arrival \
        [expr {$arrival - ([tcl::mathop::+ {*}[lmap item $own {lindex $item 1}]] / [llength $own])}]]
    }
  }
} message]} {
  verdict 0 "[setting CHECK_LABEL clock] tree" "could not run: $message"
}

finish
