source flow/top/top_timing.tcl
source flow/top/clock_balance.tcl
top_open
estimate_parasitics -placement
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts the quadrants and the SRAMs on a macro tree of their
# own, hangs the quadrant pins deep in it and then pads the registers' tree
# to the quadrants' own latency, which took the top's registers past the
# insertion limit. So the macros' clock pins leave the net before the tree
# is built, and a trunk of their own drives them afterwards (see TRUNK).
# Each group of macro pins is one endpoint: a quadrant's clock pin, whose
# registers lie the quadrant's own latency (from its view) behind it, or
# the clock pins of SRAMs that stand together, which are sinks themselves.
set core_net ""
set endpoints {}
set sram_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flow_macros]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    if {$core_net eq ""} {
      set core_net $net
    } elseif {$net ne $core_net} {
      error "macro clock pin [cb_pin_name $iterm] is not on [$core_net getName]"
    }
    if {[[$inst getMaster] getName] eq $::env(QUADRANT_NAME)} {
      set offset [dict create]
      foreach corner $::env(CORNERS) {
        dict set offset $corner [top_quadrant_latency $corner]
      }
      lappend endpoints [dict create name [$inst getName] iterms [list $iterm] offset $offset]
    } else {
      lappend sram_pins $iterm
    }
  }
}
# SRAM clock pins within two cluster diameters of each other share a driver.
set reach [flow_dbu [expr {2 * $::env(CTS_CLUSTER_DIAMETER)}]]
while {[llength $sram_pins]} {
  set group [list [lindex $sram_pins 0]]
  lassign [cb_location [lindex $group 0]] x0 y0
  set rest {}
  foreach iterm [lrange $sram_pins 1 end] {
    lassign [cb_location $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) <= $reach && [llength $group] < $::env(CTS_CLUSTER_SIZE)} {
      lappend group $iterm
    } else {
      lappend rest $iterm
    }
  }
  set sram_pins $rest
  set offset [dict create]
  foreach corner $::env(CORNERS) {
    dict set offset $corner 0.0
  }
  lappend endpoints [dict create name [join [lmap iterm $group {cb_pin_name $iterm}] ","] iterms $group \
    offset $offset]
}
foreach endpoint $endpoints {
  foreach iterm [dict get $endpoint iterms] {
    $iterm disconnect
  }
}
puts "Took [llength $endpoints] macro clock endpoints off [$core_net getName]"

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunk is buffered every CTS_BUF_DISTANCE.
set cluster [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
clock_tree_synthesis {*}$cluster -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) -dont_use_dummy_load -repair_clock_nets

# CLOCK FANOUT
clock_fanout_split $::env(CTS_CLUSTER_SIZE)

# TRUNK
# From a cell beside the clock mux, a spine of CLOCK_BALANCE_BUFFER runs
# along the quadrants' pins, a cell every CTS_TRUNK_DISTANCE or less, and a
# tap leaves it at each endpoint. Its last cell stands by the endpoint.
set cell $::env(CLOCK_BALANCE_BUFFER)
set step [flow_dbu $::env(CTS_TRUNK_DISTANCE)]
set root [cb_location [cb_driver $core_net]]
set tree_roots [cb_loads $core_net]
lassign [cb_cell $cell $core_net {*}$root] head head_net
set placed {}
foreach endpoint $endpoints {
  set xs {}
  set ys {}
  foreach iterm [dict get $endpoint iterms] {
    lassign [cb_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set endpoint at [cb_outside $x $y]
  lappend placed $endpoint
}
set endpoints $placed
unset placed
set quadrants {}
set srams {}
foreach endpoint $endpoints {
  if {[llength [dict get $endpoint iterms]] == 1 && \
      [[[[lindex [dict get $endpoint iterms] 0] getInst] getMaster] getName] eq $::env(QUADRANT_NAME)} {
    lappend quadrants $endpoint
  } else {
    lappend srams $endpoint
  }
}
set spine_y [expr {round([tcl::mathop::+ {*}[lmap endpoint $quadrants {lindex [dict get $endpoint at] 1}]] / \
  double([llength $quadrants])) - [flow_dbu 10]}]
set far [tcl::mathfunc::max {*}[lmap endpoint $quadrants {lindex [dict get $endpoint at] 0}]]
set spine [cb_chain $head_net $root [list $far $spine_y] $step $cell]
set spine [linsert $spine 0 [list $head $head_net]]
set tapped {}
foreach endpoint $quadrants {
  lassign [dict get $endpoint at] x y
  set best ""
  foreach link $spine {
    lassign [[lindex $link 0] getLocation] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $link
      set distance $d
    }
  }
  lassign $best inst -
  set net [[$inst findITerm [lindex [cb_ports [$inst getMaster]] 1]] getNet]
  set tap [lindex [cb_chain $net [$inst getLocation] [list $x $y] $step $cell] end 1]
  foreach iterm [dict get $endpoint iterms] {
    $iterm connect $tap
  }
  dict set endpoint last [[cb_driver $tap] getInst]
  dict set endpoint follows ""
  lappend tapped $endpoint
}
set quadrants $tapped

# The top's own tree starts from one cell, so that delay can go ahead of it.
lassign [cb_ports [top_master $cell]] cell_in cell_out
if {[llength $tree_roots] > 1} {
  set root_input [[cb_insert $tree_roots $cell {*}$root] findITerm $cell_in]
} else {
  set root_input [lindex $tree_roots 0]
}
global_connect
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set registers {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
  if {![[$inst getMaster] isBlock]} {
    lappend registers [get_full_name $clock_pin]
  }
}
set corner [lindex $::env(CORNERS) 0]

# SRAM TAPS
# The SRAMs stand by the root, far ahead of the registers' mean on the
# trunk. Each group takes the ungated net of the top's own tree, driven
# within CTS_TRUNK_DISTANCE of it, that is latest while still a cell ahead
# of the registers' mean.
set mean [dict get [cb_register_mean $registers clk_core clk_core] $corner]
set sources {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [cb_loads $net]] >= $::env(CTS_CLUSTER_SIZE) || \
      [string match clock_balance_* [$net getName]]} {
    continue
  }
  set driver [cb_driver $net]
  if {$driver eq "" || ![cb_ungated $net $core_net] || $net eq $core_net} {
    continue
  }
  set time [cb_arrival [cb_pin_name $driver] clk_core $corner]
  if {$time ne ""} {
    lappend sources [list $net $time [cb_location $driver]]
  }
}
foreach endpoint $srams {
  lassign [dict get $endpoint at] x y
  set best ""
  foreach source $sources {
    lassign $source net time at
    lassign $at sx sy
    if {abs($sx - $x) + abs($sy - $y) > $step || $time > $mean - 0.2} {
      continue
    }
    if {$best eq "" || $time > [lindex $best 1]} {
      set best $source
    }
  }
  if {$best eq ""} {
    puts "No net of the top's tree near [dict get $endpoint name]: it hangs on the trunk"
    set best [list [lindex $spine 0 1] 0 $root]
  } else {
    puts [format "%s hangs on %s at %.3f ns" [dict get $endpoint name] [[lindex $best 0] getName] [lindex $best 1]]
  }
  lassign $best net - at
  set tap [lindex [cb_chain $net $at [list $x $y] $step $cell] end 1]
  foreach iterm [dict get $endpoint iterms] {
    $iterm connect $tap
  }
  dict set endpoint last [[cb_driver $tap] getInst]
  dict set endpoint follows [expr {[lindex $best 1] ? "tree" : ""}]
  lappend quadrants $endpoint
}
set endpoints $quadrants
estimate_parasitics -placement

# BALANCE
# The latest of the partitions sets the pace at the slow corner: the
# registers of the top's own tree (their mean) and of each quadrant (its pin
# plus its own tree). Delay stages go ahead of the top's tree and ahead of
# the last cell of every tap until all land on that mean, the SRAMs on it
# too. Each pass counts the stages from the measured delay of one stage.
set stage 0.1
for {set pass 1} {$pass <= 5} {incr pass} {
  set mean [dict get [cb_register_mean $registers clk_core clk_core] $corner]
  set latest $mean
  foreach endpoint $endpoints {
    set times [lmap iterm [dict get $endpoint iterms] {cb_arrival [cb_pin_name $iterm] clk_core $corner}]
    set time [expr {[tcl::mathop::+ {*}$times] / [llength $times] + [dict get $endpoint offset $corner]}]
    dict set reached [dict get $endpoint name] $time
    if {[dict get $endpoint follows] eq ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
  # One stage's delay, from the stages already in place.
  set delays {}
  foreach endpoint $endpoints {
    set input [[dict get $endpoint last] findITerm $cell_in]
    set count [cb_stages $input]
    if {$count} {
      set first $input
      for {set i 0} {$i < $count} {incr i} {
        set first [[[cb_driver [$first getNet]] getInst] findITerm $cell_in]
      }
      set span [expr {[cb_arrival [cb_pin_name $input] clk_core $corner] - \
        [cb_arrival [cb_pin_name $first] clk_core $corner]}]
      lappend delays [expr {$span / $count}]
    }
  }
  if {[llength $delays]} {
    set stage [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set changed 0
  set add [expr {round(($latest - $mean) / $stage)}]
  puts [format "Balance pass %d at %s: top registers' mean %.3f, latest partition %.3f, stage %.3f ns" \
    $pass $corner $mean $latest $stage]
  set now [cb_stages $root_input]
  set want [expr {max(0, $now + $add)}]
  puts [format "  %-40s %d stages, now %d" "top's own tree" $now $want]
  if {$want != $now} {
    cb_set_stages $root_input $want $cell
    set changed 1
  }
  foreach endpoint $endpoints {
    set name [dict get $endpoint name]
    set input [[dict get $endpoint last] findITerm $cell_in]
    set now [cb_stages $input]
    # An SRAM group on the top's own tree moves with it.
    set goal [expr {[dict get $endpoint follows] eq "" ? $latest : $mean}]
    set want [expr {max(0, $now + round(($goal - [dict get $reached $name]) / $stage))}]
    puts [format "  %-40s reaches %.3f, %d stages, now %d" $name [dict get $reached $name] $now $want]
    if {$want != $now} {
      cb_set_stages $input $want $cell
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# SHIFT MODE
# Under scan_clk both trees carry the shift clock, and the pclk tree is far
# shorter than the clk_core tree. Delay stages ahead of the pclk mux's
# scan_clk input only bring its registers to the clk_core registers' mean
# there, and leave pclk itself as it was.
set scan_net [cb_port_net scan_clk]
set pclk_mux [[lindex [cb_loads [cb_port_net pclk]] 0] getInst]
set scan_input ""
foreach iterm [$pclk_mux getITerms] {
  if {[$iterm getNet] eq $scan_net} {
    set scan_input $iterm
  }
}
if {$scan_input eq ""} {
  error "clock balance: scan_clk does not reach [$pclk_mux getName]"
}
set stage 0.1
for {set pass 1} {$pass <= 5} {incr pass} {
  set target [dict get [cb_register_mean $registers clk_core scan_clk] $corner]
  set mean [dict get [cb_register_mean $registers pclk scan_clk] $corner]
  set now [cb_stages $scan_input]
  if {$now} {
    set first $scan_input
    for {set i 0} {$i < $now} {incr i} {
      set first [[[cb_driver [$first getNet]] getInst] findITerm $cell_in]
    }
    set stage [expr {([cb_arrival [cb_pin_name $scan_input] scan_clk $corner] - \
      [cb_arrival [cb_pin_name $first] scan_clk $corner]) / $now}]
  }
  set want [expr {max(0, $now + round(($target - $mean) / $stage))}]
  puts [format "Shift pass %d at %s: scan_clk at the clk_core registers %.3f, at the pclk registers %.3f, stage %.3f ns, %d stages, now %d" \
    $pass $corner $target $mean $stage $now $want]
  if {$want == $now} {
    break
  }
  cb_set_stages $scan_input $want $cell
  detailed_placement
  estimate_parasitics -placement
}

global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement

# REPORT
top_clock_report $::env(FLOW_REPORTS)/clock_tree.txt
top_reports clock_tree "placement estimate"

flow_save
