# CORRECTIONS ON THE ROUTED DATABASE
# Two corrections that the fifth ECO round makes on the fourth round's routed,
# extracted database, once, ahead of its first repair_design, while the
# routed wires are still in place. Both answer misses that sign-off read on
# q-eco-23 (q-signoff-19) and that a plain round would not see or mend.
#
# Clock bar. The third round's clock gate skew bounds the gated port
# registers at GATE_SKEW_PORT_SKEW (0.4 ns) from the registers' mean, on the
# placement estimate of its new clock nets. Routed, those nets came out
# slower: the hit queue's entry registers under u_hit_queue/gen_entry[7]'s
# gate reached 0.523 ns after the mean (2.870 against 2.347 ns at slow, the
# flow's extraction and sign-off alike), past sign-off's 0.5 ns, while that
# gate's enable kept over 0.115 ns of setup. A gate whose gated port
# registers lie further than GATE_SKEW_PORT_BAR from the mean, at the slow
# corner or at the fast one scaled as in the skew, gives back one of its
# delay buffers at a time, nearest the gate first, while it has one. The
# repair that follows sees the enable's new slack.
#
# Antenna split. A net that still breaks an antenna rule on the routed input
# gets a buffer (ANTENNA_SPLIT_BUFFER) halfway between its driver and the
# violating input pin, which then hangs on the buffer. In q-eco-23 the fourth
# round's three antenna rounds each put a diode beside
# channel_design_north_225/A, in the rows above it, and the gate's Metal2
# component kept its ratio of 254.6 (limit 200): its net runs 627 um up the
# west channel from channel_design_south_225 on Metal2, and the reroute keeps
# its guides. Halved, each piece has about half the area.

# The eco_gate_delay buffers ahead of a gate's clock pin, nearest first.
proc eco_gate_delay_chain {inst} {
  set chain {}
  set iterm [$inst findITerm CLK]
  while {[$iterm getNet] ne "NULL"} {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match eco_gate_delay_* [file tail [$driver getName]]]} {
      break
    }
    lappend chain $driver
    set iterm ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ne "POWER"
          && [[$term getNet] getSigType] ne "GROUND"} {
        set iterm $term
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  return $chain
}

proc eco_clock_bar {gate_master feed_master step setup_margin hold_margin} {
  # The port registers, as the skew reads them (no step is taken here).
  eco_gate_skew $gate_master $feed_master $step $setup_margin $hold_margin 0
  set block [ord::get_db_block]
  # eco_gate_skew_port_room measures against GATE_SKEW_PORT_SKEW; here the
  # bar is GATE_SKEW_PORT_BAR.
  set skew $::env(GATE_SKEW_PORT_SKEW)
  set ::env(GATE_SKEW_PORT_SKEW) $::env(GATE_SKEW_PORT_BAR)
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} {
      continue
    }
    set chain [eco_gate_delay_chain $inst]
    set ::eco_gate_skew_means [eco_gate_skew_port_means]
    while {[llength $chain] && [set room [eco_gate_skew_port_room $inst]] < 0} {
      set buffer [lindex $chain 0]
      puts [format "Clock bar %s: port registers %.3f ns over the bar, %s taken out (%d left)" \
        [$inst getName] [expr {-$room}] [$buffer getName] [expr {[llength $chain] - 1}]]
      set count [llength $chain]
      set name [$buffer getName]
      # The buffer's loads go back to its input net, and the buffer and its
      # output net go, by odb: remove_buffers under the incremental global
      # route stopped on the merged net (GRT-0703 in the first try of
      # q-eco-24), whose wires the reroute replaces anyway.
      set input ""
      set output ""
      foreach term [$buffer getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$term isInputSignal]} {
          set input $net
        } elseif {[$term isOutputSignal]} {
          set output $net
        }
      }
      if {$input eq "" || $output eq ""} {
        error "eco_clock_bar: [$buffer getName] has no input or output net"
      }
      foreach net [list $input $output] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      foreach term [$output getITerms] {
        if {[$term getInst] ne $buffer} {
          $term disconnect
          $term connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set chain [eco_gate_delay_chain $inst]
      if {[llength $chain] >= $count} {
        error "eco_clock_bar: $name was not taken out"
      }
      set ::eco_gate_skew_means [eco_gate_skew_port_means]
    }
  }
  set ::env(GATE_SKEW_PORT_SKEW) $skew
  puts "Clock bar: $removed delay buffers taken out"
  return $removed
}

# Nets that break an antenna rule, as {net pin} with the violating input
# pins, read from check_antennas' report. A VIOLATED line outside a net and
# pin stops the round.
proc eco_antenna_violations {report} {
  check_antennas -report_file $report
  set found {}
  set net ""
  set pin ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "eco_antenna_violations: a violation outside a net and pin in $report: $line"
      }
      if {[lsearch -exact $found [list $net $pin]] < 0} {
        lappend found [list $net $pin]
      }
    }
  }
  close $handle
  return $found
}

proc eco_antenna_split {report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set split 0
  foreach entry [eco_antenna_violations $report] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set sink [$block findITerm $pin_name]
    if {$net eq "NULL" || $sink eq "NULL"} {
      error "eco_antenna_split: $net_name or $pin_name not found"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      puts "Antenna split: $net_name has no driving cell, left to the antenna rounds"
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    lassign [$sink getAvgXY] - sx sy
    set x [expr {($dx + $sx) / 2.0 / $units}]
    set y [expr {($dy + $sy) / 2.0 / $units}]
    insert_buffer -buffer_cell $::env(ANTENNA_SPLIT_BUFFER) -net [get_full_name [get_nets -of_objects \
      [get_pins [string map {\\ ""} $pin_name]]]] -load_pins [get_pins [string map {\\ ""} $pin_name]] \
      -location [list $x $y] -buffer_name eco_antenna_split_$split -net_name eco_antenna_split_${split}_net
    puts [format "Antenna split: %s at %s, buffer at (%.1f, %.1f) um" $net_name $pin_name $x $y]
    incr split
  }
  puts "Antenna split: $split nets"
  return $split
}

# Both run once, at the round's first repair_design.
set ::eco_corrections_done 0
if {[info commands eco_repair_design_before_corrections] eq ""} {
  rename repair_design eco_repair_design_before_corrections
  proc repair_design {args} {
    if {!$::eco_corrections_done} {
      set ::eco_corrections_done 1
      # The antenna check reads the routed wires, so it goes first: a net
      # that the clock bar merges has wires of two nets (GRT-0703 in the
      # first try of q-eco-24).
      eco_antenna_split $::env(FLOW_REPORTS)/$::eco_stage\_antennas_before.txt
      set db [ord::get_db]
      eco_clock_bar [$db findMaster $::env(CLOCK_GATE_CELL)] [$db findMaster $::env(CLOCK_FEED_BUFFER)] \
        $::env(CLOCK_DELAY_STEP) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
    }
    eco_repair_design_before_corrections {*}$args
  }
}
