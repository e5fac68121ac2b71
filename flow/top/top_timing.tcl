source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl

# Electrical repair. Wires are cut at MAX_WIRE_LENGTH, and slew and
# capacitance keep the configured margins.
proc top_repair_design {} {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin [flow_env SLEW_MARGIN 0] \
    -cap_margin [flow_env CAP_MARGIN 0] -match_cell_footprint
}

# A buffer on every signal net that drives SRAM input pins and other loads
# too, driving the SRAM pins alone from beside them (their centroid). Returns
# the number of buffers.
proc top_sram_branches {cell} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $::env(SRAM_NAME)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # The clock pins (A_CLK, B_CLK) are signal pins in the SRAM's LEF.
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}
          || [string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      dict lappend nets [$net getName] $iterm
    }
  }
  set count 0
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    set others 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $iterms $load] < 0} {
        incr others
      }
    }
    # Constants from tie cells need no branch.
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [[[$term getInst] getMaster] getName]
      }
    }
    if {!$others || $driver in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
      continue
    }
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / [$block getDbUnitsPerMicron]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $cell -net $name -load_pins $pins -location [list $x $y] \
      -buffer_name sram_branch_$count -net_name sram_branch_net_$count
    incr count
  }
  puts "SRAM input branches: $count buffers"
  return $count
}

# Setup at the slow corner and hold at the fast one, in one pass with both
# corners loaded.
proc top_repair_timing {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -match_cell_footprint -verbose
}

# The ECO and patch stages' repair, inside an incremental global route that
# the caller has started: electrical repair first and last; setup by sizing,
# pin swaps and buffering (no gate cloning and no buffer removal, which would
# leave a net whose pins changed without a changed cell on it); hold by delay
# cells, which only the hold repair may use (ECO_DELAY_CELLS); and no weak
# buffers on new nets (ECO_DONT_USE).
proc top_eco_repair {} {
  set_dont_use [concat [flow_env ECO_DONT_USE ""] [flow_env ECO_DELAY_CELLS ""]]
  top_repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -skip_gate_cloning -match_cell_footprint -verbose
  unset_dont_use [flow_env ECO_DELAY_CELLS ""]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -match_cell_footprint -verbose
  set_dont_use [flow_env ECO_DELAY_CELLS ""]
  top_repair_design
  unset_dont_use [concat [flow_env ECO_DONT_USE ""] [flow_env ECO_DELAY_CELLS ""]]
}

# One nominal extraction, its capacitance scaled by corner (RC_CORNER_FACTORS)
# and its resistance nominal, as sign-off's corner SPEFs are. Each corner's SPEF goes to DIR and is read back.
proc top_extract {dir} {
  file mkdir $dir
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} $::env(RC_CORNER_FACTORS) {
    set spef $dir/$::env(DESIGN_NAME)_$corner.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $spef
    if {$corner in $::env(CORNERS)} {
      read_spef -corner $corner $spef
    }
  }
}

# Antenna repair adds diodes and reroutes their nets, so each round ends
# with another detailed route. The design must then be fully routed.
proc top_antennas {route_args report} {
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
}

# The quadrant's session, with the top's flow constraints in place of the
# functional ones: they time both modes at once, with the scan enable and
# test_mode free.
proc top_open {} {
  set ::env(SDC_FILE) $::env(FLOW_SDC_FILE)
  flow_open
}

# Stage summary, and the worst setup paths at the slow corner and hold paths
# at the fast one.
proc top_reports {stage parasitics} {
  set stem $::env(FLOW_REPORTS)/$stage
  stage_summary ${stem}_summary.txt $parasitics
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  report_checks -path_delay max -scenes $slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${stem}_setup.rpt
  report_checks -path_delay min -scenes $fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${stem}_hold.rpt
}

# Clock arrival of one clock at a pin, as {corner ns}: midway between the
# earliest and the latest rising arrival at each corner.
proc top_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
        dict lappend times $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }]
}

# The quadrant's own tree, from its view: the maximum clock tree path of its
# clock pin, rising, which lies within a few tens of ps of its registers'
# mean. The minimum path ends at its SRAM taps and clock gates.
proc top_quadrant_latency {corner} {
  set lib $::env(QUADRANT_LIB_[string toupper $corner])
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} \
      $text -> value]} {
    error "no max_clock_tree_path in $lib"
  }
  return $value
}

# Sinks of each tree at each corner: the top's registers by clock, the
# registers inside each quadrant (its pin plus its own tree) and the SRAM
# clock pins. Returns {corner {spread latest}} over the top's clk_core
# registers and the quadrants, and writes the table to PATH.
proc top_clock_report {path} {
  set report [open $path w]
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers [get_full_name $pin]
    }
  }
  set arrivals {}
  foreach pin $registers {
    foreach clock {clk_core pclk scan_clk} {
      dict set arrivals $pin $clock [top_arrival $pin $clock]
    }
  }
  set result {}
  foreach corner $::env(CORNERS) {
    set internal [top_quadrant_latency $corner]
    puts $report "corner $corner, quadrant tree from its view [format %.3f $internal] ns"
    # scan_clk runs through both trees, so it is reported by the tree that
    # the functional clock defines.
    foreach {tree clock} {clk_core clk_core clk_core scan_clk pclk pclk pclk scan_clk} {
      set times {}
      dict for {pin clocks} $arrivals {
        if {[dict exists $clocks $tree $corner] && [dict exists $clocks $clock $corner]} {
          lappend times [dict get $clocks $clock $corner]
        }
      }
      if {![llength $times]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "  %-8s on the %-8s tree: registers %5d mean %.3f earliest %.3f latest %.3f spread %.3f" \
        $clock $tree [llength $times] $mean $low $high [expr {$high - $low}]]
      dict set means $corner $tree $clock [list $mean $low $high]
    }
    lassign [dict get $means $corner clk_core clk_core] - low high
    foreach inst [lsort [lmap inst [flow_macros] {$inst getName}]] {
      set master [[$block findInst $inst] getMaster]
      set pins [expr {[$master getName] eq $::env(QUADRANT_NAME) ? {clk_core} : {A_CLK B_CLK}}]
      foreach name $pins {
        set arrival [top_arrival $inst/$name clk_core]
        if {![dict exists $arrival $corner]} {
          continue
        }
        set time [dict get $arrival $corner]
        if {[$master getName] eq $::env(QUADRANT_NAME)} {
          set inside [expr {$time + $internal}]
          set low [expr {min($low, $inside)}]
          set high [expr {max($high, $inside)}]
          puts $report [format "  %-16s pin %.3f registers inside %.3f" $inst/$name $time $inside]
        } else {
          puts $report [format "  %-40s %.3f" $inst/$name $time]
        }
      }
    }
    puts $report [format "  clk_core across the hierarchy: earliest %.3f latest %.3f spread %.3f" $low $high \
      [expr {$high - $low}]]
    # The top's registers by unit (the first two levels of their instance
    # names), so that each unit's arrival can be followed from the tree stage
    # to global route and the final layout.
    set units [dict create]
    dict for {pin clocks} $arrivals {
      if {[dict exists $clocks clk_core $corner]} {
        set parts [split [string map {\\ ""} $pin] /]
        set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 3)}]] /]
        if {$unit eq ""} {
          set unit (top)
        }
        dict lappend units $unit [dict get $clocks clk_core $corner]
      }
    }
    foreach unit [lsort [dict keys $units]] {
      set times [dict get $units $unit]
      puts $report [format "  unit %-44s %5d registers mean %.3f earliest %.3f latest %.3f" $unit [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]]
    }
    dict set result $corner [list [expr {$high - $low}] $high]
  }
  close $report
  exec cat $path >@ stdout
  return $result
}
