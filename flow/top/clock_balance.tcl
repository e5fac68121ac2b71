source flow/top/top_objects.tcl

# Cells and nets made here are named clock_balance_N and clock_balance_net_N.
set ::cb_count 0

# Input and output pin names of a one-input cell.
proc cb_ports {master} {
  set in ""
  set out ""
  foreach term [$master getMTerms] {
    switch [$term getIoType] {
      INPUT {set in [$term getName]}
      OUTPUT {set out [$term getName]}
    }
  }
  return [list $in $out]
}

proc cb_location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

# A new cell at X Y (dbu), driven by net FROM, driving a new net; returns
# {inst net}.
proc cb_cell {cell from x y} {
  set block [ord::get_db_block]
  set master [top_master $cell]
  lassign [cb_ports $master] in out
  set n [incr ::cb_count]
  while {[$block findInst clock_balance_$n] ne "NULL" || [$block findNet clock_balance_net_$n] ne "NULL"} {
    set n [incr ::cb_count]
  }
  set inst [odb::dbInst_create $block $master clock_balance_$n]
  lassign [cb_outside $x $y] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_balance_net_$n]
  $net setSigType CLOCK
  [$inst findITerm $in] connect $from
  [$inst findITerm $out] connect $net
  return [list $inst $net]
}

# A new cell at X Y between ITERMS and the net that drives them now.
proc cb_insert {iterms cell x y} {
  set from [[lindex $iterms 0] getNet]
  lassign [cb_cell $cell $from $x $y] inst net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Takes out the balance cell that drives ITERM, which its input net then
# drives again.
proc cb_remove {iterm} {
  set net [$iterm getNet]
  set driver [cb_driver $net]
  set inst [$driver getInst]
  if {![string match clock_balance_* [$inst getName]]} {
    error "clock balance: [$inst getName] is not a balance cell"
  }
  lassign [cb_ports [$inst getMaster]] in out
  set up [[$inst findITerm $in] getNet]
  foreach load [cb_loads $net] {
    $load disconnect
    $load connect $up
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cb_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cb_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Balance cells in front of ITERM, counted back to the first cell that is
# not one of them.
proc cb_stages {iterm} {
  set count 0
  while 1 {
    set driver [cb_driver [$iterm getNet]]
    if {$driver eq "" || ![string match clock_balance_delay_* [[$driver getInst] getName]]} {
      return $count
    }
    incr count
    lassign [cb_ports [[$driver getInst] getMaster]] in out
    set iterm [[$driver getInst] findITerm $in]
  }
}

# Delay stages are balance cells renamed clock_balance_delay_N, so that a
# chain can be counted and shortened.
proc cb_add_stage {iterm cell} {
  lassign [cb_location $iterm] x y
  set inst [cb_insert [list $iterm] $cell $x $y]
  $inst rename [string map {clock_balance_ clock_balance_delay_} [$inst getName]]
  return $inst
}

proc cb_remove_stage {iterm} {
  set driver [cb_driver [$iterm getNet]]
  if {$driver eq "" || ![string match clock_balance_delay_* [[$driver getInst] getName]]} {
    return 0
  }
  cb_remove $iterm
  return 1
}

# Sets the number of delay stages in front of ITERM to COUNT.
proc cb_set_stages {iterm count cell} {
  set now [cb_stages $iterm]
  for {} {$now < $count} {incr now} {
    cb_add_stage $iterm $cell
  }
  for {} {$now > $count} {incr now -1} {
    cb_remove_stage $iterm
  }
}

# Rising clock arrival of CLOCK at a pin, at CORNER; "" if it has none.
proc cb_arrival {pin clock corner} {
  set arrival [top_arrival $pin $clock]
  if {[dict exists $arrival $corner]} {
    return [dict get $arrival $corner]
  }
  return ""
}

# Mean arrival of CLOCK at the top's registers that TREE reaches, by corner.
proc cb_register_mean {pins tree clock} {
  set sums {}
  set counts {}
  foreach pin $pins {
    set on [top_arrival $pin $tree]
    if {![dict size $on]} {
      continue
    }
    set arrival [expr {$tree eq $clock ? $on : [top_arrival $pin $clock]}]
    dict for {corner time} $arrival {
      dict incr counts $corner
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
}

# The net that a clock port reaches through its port buffers, and the first
# loads past them.
proc cb_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads [cb_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {![llength $cell] || ![[lindex $cell 0] is_buffer]} {
      return $net
    }
    lassign [cb_ports $master] in out
    set net [[$inst findITerm $out] getNet]
  }
}

# Points every STEP or less along the path from A to B, first down or up
# then across, without A and with B.
proc cb_path {a b step} {
  lassign $a x0 y0
  lassign $b x1 y1
  set legs [list [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]]
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / double($step))))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set d [expr {$length * $i / double($count)}]
    if {$d <= abs($y1 - $y0)} {
      lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $d : -$d)}]]
    } else {
      set d [expr {$d - abs($y1 - $y0)}]
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $d : -$d)}] $y1]
    }
  }
  return $points
}

# X Y (dbu) moved out of any macro and its halo, to the nearest side.
proc cb_outside {x y} {
  set halo [flow_dbu [expr {[flow_env MACRO_HALO 0] + 2.0}]]
  foreach inst [flow_macros] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}

# Cells of a chain along the path from A to POINT from net FROM, as a list
# of {inst net}.
proc cb_chain {from a point step cell} {
  set cells {}
  set net $from
  foreach p [cb_path $a $point $step] {
    lassign [cb_cell $cell $net {*}$p] inst net
    lappend cells [list $inst $net]
  }
  return $cells
}

# Whether NET hangs on ROOT through buffers only, so that no clock gate
# stands between them.
proc cb_ungated {net root} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [cb_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {![llength $cell] || ![[lindex $cell 0] is_buffer]} {
      return 0
    }
    lassign [cb_ports [$inst getMaster]] in out
    set net [[$inst findITerm $in] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# ITERMS halved at the middle of the longer side of their box until each
# group spans at most SPAN (dbu, width plus height); returns the groups.
proc cb_sink_groups {iterms span} {
  set points [lmap iterm $iterms {list $iterm {*}[cb_location $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {[llength $iterms] < 2 || $x1 - $x0 + $y1 - $y0 <= $span} {
    return [list $iterms]
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set index 1
    set cut [expr {($x0 + $x1) / 2.0}]
  } else {
    set index 2
    set cut [expr {($y0 + $y1) / 2.0}]
  }
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $index] <= $cut} {
      lappend low [lindex $point 0]
    } else {
      lappend high [lindex $point 0]
    }
  }
  return [concat [cb_sink_groups $low $span] [cb_sink_groups $high $span]]
}

# Loads of NET that lie over STEP (dbu) from its driver, grouped to span at
# most STEP each, move to the end of a chain of CELL that runs to their
# centre. Returns the number of chains.
proc cb_reach {net step cell} {
  set driver [cb_driver $net]
  set from [cb_location $driver]
  lassign $from x0 y0
  set far {}
  foreach load [cb_loads $net] {
    lassign [cb_location $load] x y
    if {abs($x - $x0) + abs($y - $y0) > $step} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    return 0
  }
  # A driver that is not a buffer (the clock mux) gets the chain's first
  # cell beside it, since the next one may stand a whole step away.
  set master [[$driver getInst] getMaster]
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  if {![llength $lib_cell] || ![[lindex $lib_cell 0] is_buffer]} {
    set net [lindex [cb_cell $cell $net {*}$from] 1]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set groups [cb_sink_groups $far $step]
  foreach group $groups {
    set xs [lmap iterm $group {lindex [cb_location $iterm] 0}]
    set ys [lmap iterm $group {lindex [cb_location $iterm] 1}]
    set centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set tap [lindex [cb_chain $net $from $centre $step $cell] end 1]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  return [llength $groups]
}

# The register clock pins below ITERM's net through the tree's buffers and
# inverters, as far as the next clock gate or register.
proc cb_tree_registers {net registers} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [cb_loads $net] {
      if {[dict exists $registers $iterm]} {
        lappend found $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      lassign [cb_ports $master] in out
      set inputs 0
      foreach term [$master getMTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
          incr inputs
        }
      }
      if {$inputs == 1 && $out ne ""} {
        set next [[$iterm getInst] findITerm $out]
        if {[$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# GROUP BALANCE ON ROUTED PARASITICS
# The tree stage balances the register groups (see GROUP BALANCE in
# flow/top/clock_tree.tcl, which stores them in the database as
# top_clock_groups) on the placement estimate. The routed wire then moved
# them: in top-route-17 the merger's queues took their clock at 4.75 ns on
# average and the stream skids at 4.9 to 5.14 ns at slow, where the tree
# stage had put every group at the quadrants' midpoint, and the worst paths
# run from the skids to the merger. Here, on the parasitics of the global
# route, each group whose registers' mean lies a stage or more from the
# midpoint of the quadrants' register range gets delay stages ahead of its
# cell, or loses some. The stage delay is measured on the stages in place.
# Returns the number of groups changed.
proc cb_group_balance_routed {corner cell} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block top_clock_groups]
  if {$property eq "NULL"} {
    error "group balance: the database has no top_clock_groups from the tree stage"
  }
  lassign [cb_ports [top_master $cell]] cell_in cell_out
  set registers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
  }
  # The quadrants' registers: pin arrival plus the view's own tree.
  set internal [top_quadrant_latency $corner]
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(QUADRANT_NAME)} {
      set time [cb_arrival [$inst getName]/clk_core clk_core $corner]
      if {$time eq ""} {
        error "group balance: no clk_core arrival at [$inst getName]"
      }
      lappend inside [expr {$time + $internal}]
    }
  }
  set target [expr {([tcl::mathfunc::min {*}$inside] + [tcl::mathfunc::max {*}$inside]) / 2.0}]
  # One stage's delay, from the stages in place.
  set groups {}
  set delays {}
  foreach entry [$property getValue] {
    lassign $entry name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "group balance: the group's cell $name is gone"
    }
    set input [$inst findITerm [expr {$pin_name eq "" ? $cell_in : $pin_name}]]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq ""} {
      error "group balance: $name drives no net"
    }
    lappend groups [list $name $input $output]
    set count [cb_stages $input]
    if {$count} {
      set first $input
      for {set i 0} {$i < $count} {incr i} {
        set first [[[cb_driver [$first getNet]] getInst] findITerm $cell_in]
      }
      lappend delays [expr {([cb_arrival [cb_pin_name $input] clk_core $corner] - \
        [cb_arrival [cb_pin_name $first] clk_core $corner]) / $count}]
    }
  }
  set stage [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.1}]
  set changed 0
  set before {}
  foreach group $groups {
    lassign $group name input output
    set times {}
    foreach iterm [cb_tree_registers $output $registers] {
      set time [cb_arrival [cb_pin_name $iterm] clk_core $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend before $mean
    set now [cb_stages $input]
    set want [expr {max(0, $now + round(($target - $mean) / $stage))}]
    if {$want != $now} {
      puts [format "  group %-36s %4d registers at %.3f, %d stages, now %d" $name [llength $times] $mean $now $want]
      cb_set_stages $input $want $cell
      incr changed
    } elseif {$mean - $target > $stage / 2.0} {
      puts [format "  group %-36s %4d registers at %.3f, late with no stage to take" $name [llength $times] $mean]
    }
  }
  puts [format "Routed group balance at %s: quadrants' midpoint %.3f, groups' means %.3f to %.3f, stage %.3f ns, %d of %d groups changed" \
    $corner $target [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $stage $changed [llength $groups]]
  return $changed
}
