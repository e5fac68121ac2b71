# Clock arrival at a pin, in ns, as {corner value}: the mean of the earliest
# and latest rising arrival at each corner.
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        continue
      }
      dict lappend times $corner [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  set arrival {}
  dict for {corner values} $times {
    dict set arrival $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $arrival
}

# Clock pins of the registers, without clock gates and macros.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Mean, earliest and latest register arrival at each corner, as
# {corner {mean low high}}.
proc register_arrival {pins} {
  set sums {}
  dict for {corner _} [clock_arrival [lindex $pins 0]] {
    dict set sums $corner [list 0.0 1e9 -1e9]
  }
  foreach pin $pins {
    dict for {corner time} [clock_arrival $pin] {
      lassign [dict get $sums $corner] sum low high
      dict set sums $corner [list [expr {$sum + $time}] [expr {min($low, $time)}] [expr {max($high, $time)}]]
    }
  }
  set count [llength $pins]
  return [dict map {corner entry} $sums {
    lassign $entry sum low high
    list [expr {$sum / $count}] $low $high
  }]
}

# Setup and hold at each corner, standard-cell area and utilization, to a
# stage's summary file.
proc stage_summary {path parasitics} {
  set summary [open $path w]
  puts $summary "parasitics $parasitics"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $summary [format "%s %s wns %.3f tns %.3f" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  set fill [flow_env FILL_CELLS]
  set cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set rows [flow_row_area]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$inst getPlacementStatus] in {FIRM LOCKED}} {
      set rows [expr {$rows - [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
      continue
    }
    if {[$master isBlock] || [$master getName] in $fill} {
      continue
    }
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $summary [format "cells %d area %.0f utilization %.2f%%" $cells $cell_area \
    [expr {100.0 * $cell_area / $rows}]]
  puts $summary [format "hold_buffers %d area %.0f share %.2f%%" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  exec cat $path >@ stdout
}

# Each bank's clock offset from the registers' mean at every corner, the worst
# slack of the paths that the offset moves, and their far ends.
proc sram_offset_report {path} {
  set registers [register_arrival [register_clock_pins]]
  set report [open $path w]
  foreach bank [lsort [lmap macro [flow_macros] {$macro getName}]] {
    set inputs [get_pins $bank/A_* -filter "direction == input"]
    set outputs [get_pins $bank/A_DOUT*]
    set arrival [clock_arrival [get_full_name [get_pins $bank/A_CLK]]]
    foreach corner $::env(CORNERS) {
      set scene [sta::find_scene $corner]
      set time [dict get $arrival $corner]
      set line [format "sram %s corner %s arrival %.3f offset %.3f" $bank $corner $time \
        [expr {$time - [lindex [dict get $registers $corner] 0]}]]
      foreach {label selector side} [list write [list -to $inputs] max input_hold [list -to $inputs] min \
          read [list -through $outputs] max read_hold [list -through $outputs] min] {
        set worst [lindex [find_timing_paths {*}$selector -path_delay $side -scenes $scene -sort_by_slack] 0]
        append line [format " %s %.3f" $label [get_property $worst slack]]
      }
      puts $report $line
    }
    set reads [lsort -unique [lmap pin [get_fanout -from $outputs -endpoints_only -flat] {get_full_name $pin}]]
    set writes [lsort -unique [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {get_full_name $pin}]]
    puts $report "sram $bank read_endpoints [join $reads { }]"
    puts $report "sram $bank write_startpoints [join $writes { }]"
  }
  close $report
}

# The tree builder leaves the root of some gated branches driving 16
# buffers, against Liberty's limit of 8 that holds on clock nets too. Such
# loads are split by location among new buffers of the driver's own kind, one
# level deeper. The split is made in the database, since insert_buffer does
# not find pins whose instance names hold an escaped slash.
proc clock_fanout_split {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit || ![[$driver getMaster] isCore]} {
      continue
    }
    set master [$driver getMaster]
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set pin([$term getIoType]) [$term getName]
      }
    }
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
      set group [lrange $loads $start [expr {$start + $size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master clock_split_$split]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clock_split_net_$split]
      $branch setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm $pin(INPUT)] connect $net
      [$buffer findITerm $pin(OUTPUT)] connect $branch
      incr split
    }
    puts "Split the [llength $loads] loads of [$net getName] among $groups buffers"
  }
  global_connect
}
