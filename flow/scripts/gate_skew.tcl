# CLOCK GATE SKEW
# A clock gate takes its clock ahead of the registers that it gates, by the
# gate's own delay and its leaf tree, so a path into its enable has that much
# less time than a path between registers. In q-route-27 the hit queue's entry
# gates missed setup by up to 0.389 ns after two ECO rounds (q-eco-13), on
# paths from the RMW pipelines in the band through the west channel and the
# scheduler; the second round's repair stopped at -0.403 ns on its own figure,
# with no sizing or buffering left that helped. The enable holds by about
# 0.76 ns, and the entry registers have setup slack to spare on the paths
# they launch.
#
# A clock gate whose enable has less than the setup margin gets one delay
# buffer (CLOCK_FEED_BUFFER) ahead of its clock pin at a time, while that
# trades slack from the side that has more, and every gate that may move is
# tried once per pass, with the timing read again after the buffers of the
# passes before. The step is allowed when:
# - the worst path that the gated registers launch, less one step
#   (CLOCK_DELAY_STEP), keeps more slack than the enable has. Paths that end
#   at the enable of a gate that may move too are left out: the entry gates'
#   registers launch into each other's enables, and a step of both leaves such
#   a path as it was. In q-eco-13 those paths had stopped entries 0 to 4
#   (q-eco-17, which counted them: -0.237 ns after the repair's estimate,
#   against -0.120 ns without them in q-eco-18);
# - the enable, and every data and reset input of the gated registers, keeps
#   ECO_HOLD_MARGIN of hold slack after the step. An input whose hold and setup
#   slack together exceed both margins and two steps does not limit it: the
#   step takes from its hold what it gives to its setup, and the hold repair
#   that follows in the same round has room for its delay cells. The scan data
#   inputs (GATE_SKEW_SCAN_PINS) are left to that repair in any case: in
#   q-eco-13 they held by only 0.04 to 0.15 ns and would have stopped every
#   gate, while a shift path runs from one register to the next.
# Slack is read at every corner, on the extracted parasitics and the
# placement estimate of the new nets, before the repair. At most max_steps
# buffers go ahead of one gate. Returns the number of buffers.
proc eco_gate_skew_limits {inst movable} {
  set enable [get_pins [string map {\\ ""} [$inst getName]]/GATE]
  set capture_hold [get_property $enable slack_min]
  if {$capture_hold eq "INF"} {
    set capture_hold 1e9
  }
  set registers {}
  foreach sink [trunk_sinks $inst] {
    set register [get_cells [string map {\\ ""} [file dirname $sink]]]
    lappend registers $register
    foreach pin [get_pins -quiet [get_full_name $register]/*] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]
          && [get_property $pin lib_pin_name] ni $::env(GATE_SKEW_SCAN_PINS)} {
        # A data input whose setup and hold slack together leave the hold
        # repair room for its delay cells does not limit the step: the step
        # takes from its hold what it gives to its setup.
        set slack [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$slack ne "INF" && $setup ne "INF" && $slack + $setup >= $::eco_gate_skew_window} {
          continue
        }
        if {$slack ne "INF" && $slack < $capture_hold} {
          set capture_hold $slack
        }
      }
    }
  }
  # The worst path that the gated registers launch, but not into the enable
  # of a gate that may move as well: a step of both leaves such a path as it
  # was.
  set launch_setup 1e9
  if {[llength $registers]} {
    foreach path [find_timing_paths -from $registers -path_delay max -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$slack eq "INF"} {
        continue
      }
      set launch_setup $slack
      if {![dict exists $movable [get_full_name [get_property $path endpoint]]]} {
        break
      }
    }
  }
  return [list [get_property $enable slack_max] $launch_setup $capture_hold]
}

# Mean clock arrival of all registers (macros and clock gates left out), as
# {corner ns}: sign-off holds the registers on port paths to this mean, the
# one that the port budgets count from. The mean of the port registers alone,
# which q-eco-22 took, lay above it, and q-signoff-18 found the hit queue's
# entry registers 0.579 ns after the mean of all (bar 0.5).
proc eco_gate_skew_port_means {{arrivals ""}} {
  if {$arrivals eq ""} {
    set arrivals [register_arrival [register_clock_pins]]
  }
  return [dict map {corner entry} $arrivals {lindex $entry 0}]
}

# How much later a gate's port registers may take their clock, in ns: the
# least room under GATE_SKEW_PORT_SKEW from the mean of all registers in the
# pass, scaled at each corner by the corner's share of the slow step.
proc eco_gate_skew_port_room {inst} {
  set room 1e9
  foreach sink [trunk_sinks $inst] {
    set register [string map {\\ ""} [file dirname $sink]]
    if {![dict exists $::eco_gate_skew_ports $register]} {
      continue
    }
    dict for {corner value} [clock_arrival [string map {\\ ""} $sink]] {
      if {![dict exists $::eco_gate_skew_means $corner]} {
        continue
      }
      set scale [expr {$corner eq [lindex $::env(CORNERS) 0] ? 1.0 : $::env(GATE_SKEW_FAST_SCALE)}]
      set room [expr {min($room, ($::env(GATE_SKEW_PORT_SKEW) - ($value - [dict get $::eco_gate_skew_means $corner])) / $scale)}]
    }
  }
  return $room
}

# How much later a gate's registers may take their clock at the first corner,
# in ns: the least room under GATE_SKEW_INSERTION_BAR and under the earliest
# register's arrival plus GATE_SKEW_SPREAD_BAR. q-eco-26's third round put
# the hit queue's window registers 0.98 ns after the earliest register, and
# the own clock check read insertion 3.052 ns and spread 1.040 ns at slow
# (checks_q26), past the 2.911 and 0.806 ns that it read on q-eco-24. The bars
# count the flow's arrival without derate; the check's late derate reads about
# 5% more.
proc eco_gate_skew_clock_room {inst} {
  set corner [lindex $::env(CORNERS) 0]
  set room 1e9
  foreach sink [trunk_sinks $inst] {
    set arrival [clock_arrival [string map {\\ ""} $sink]]
    if {![dict exists $arrival $corner]} {
      continue
    }
    set value [dict get $arrival $corner]
    set room [expr {min($room, $::env(GATE_SKEW_INSERTION_BAR) - $value,
                        $::eco_gate_skew_earliest + $::env(GATE_SKEW_SPREAD_BAR) - $value)}]
  }
  return $room
}

proc eco_gate_skew {gate_master feed_master step setup_margin hold_margin max_steps} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master && [get_pins -quiet [string map {\\ ""} [$inst getName]]/GATE] ne ""} {
      dict set gates [$inst getName] [list $inst [$inst findITerm CLK] 0]
    }
  }
  # A data input with this much setup and hold slack together leaves the
  # hold repair room for two steps of delay cells and both margins.
  set ::eco_gate_skew_window [expr {$setup_margin + $hold_margin + 2 * $step}]
  # Gates that may move: those whose enables have less than the setup margin.
  set movable {}
  dict for {name entry} $gates {
    set enable [get_pins [string map {\\ ""} $name]/GATE]
    set slack [get_property $enable slack_max]
    if {$slack ne "INF" && $slack < $setup_margin} {
      dict set movable [get_full_name $enable] 1
    }
  }
  # Registers on port paths: sign-off holds their clock within a bar of the
  # mean arrival of all registers (0.5 ns with macros), and q-eco-20's third
  # round, without this limit, put the hit queue's entry registers 0.944 ns
  # after it (q-signoff-17). A step may not take a gated port register further than
  # GATE_SKEW_PORT_SKEW from the mean, at any corner.
  # The set is every register with a timed path from a data input (its data,
  # scan and reset pins alike: sign-off counts the recovery paths from
  # rst_core_n) or to an output. q-eco-22 took only data pins reached from
  # the inputs and found 509 registers, where q-signoff-18 counted 902. The
  # scan enable (SCAN_ENABLE) is left out: the flow's constraints leave it
  # free, its paths reach every register, and sign-off holds it constant in
  # each mode.
  set ::eco_gate_skew_ports {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne $::env(SCAN_ENABLE)} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
      continue
    }
    dict set ::eco_gate_skew_ports [get_full_name [get_cells -of_objects $end]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100000] {
    set start [get_property $path startpoint]
    if {[get_property $start is_register_clock]} {
      dict set ::eco_gate_skew_ports [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  puts "Gate skew: [dict size $::eco_gate_skew_ports] registers on port paths"
  set inserted 0
  for {set pass 1} {$pass <= $max_steps} {incr pass} {
    set arrivals [register_arrival [register_clock_pins]]
    set ::eco_gate_skew_means [eco_gate_skew_port_means $arrivals]
    set ::eco_gate_skew_earliest [lindex [dict get $arrivals [lindex $::env(CORNERS) 0]] 1]
    set moved 0
    dict for {name entry} $gates {
      lassign $entry inst input steps
      lassign [eco_gate_skew_limits $inst $movable] enable_setup launch_setup capture_hold
      if {$enable_setup eq "INF" || $enable_setup >= $setup_margin || $steps >= $max_steps
          || $launch_setup - $step <= $enable_setup || $capture_hold - $step < $hold_margin
          || [eco_gate_skew_port_room $inst] < $step || [eco_gate_skew_clock_room $inst] < $step} {
        continue
      }
      # Through the resizer, so that its parasitics stay in step (buffers
      # made with odb alone stopped the repair with EST-0104).
      set clock_pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
      set location [lmap value [$input getAvgXY] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
      insert_buffer -buffer_cell [$feed_master getName] -net [get_full_name [get_nets -of_objects $clock_pin]] \
        -load_pins $clock_pin -location [lrange $location 1 2] -buffer_name eco_gate_delay_$inserted \
        -net_name eco_gate_delay_${inserted}_net
      dict set gates $name [list $inst $input [incr steps]]
      puts [format "Gate skew pass %d %s: enable setup %.3f ns, launch setup %.3f, hold %.3f; step %d" \
        $pass $name $enable_setup $launch_setup $capture_hold $steps]
      incr inserted
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  dict for {name entry} $gates {
    lassign $entry inst input steps
    if {$steps > 0} {
      lassign [eco_gate_skew_limits $inst $movable] enable_setup launch_setup capture_hold
      puts [format "Gate skew %s: %d buffers; enable setup %.3f ns, launch setup %.3f, hold %.3f" \
        $name $steps $enable_setup $launch_setup $capture_hold]
    }
  }
  puts "Gate skew: $inserted delay buffers ahead of clock gates"
  return $inserted
}
