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

# REGISTER GROUPS
# The tree builder spreads one H-tree over all the registers of a net and
# puts its leaves where the registers are dense, so that registers strewn
# over a millimetre of the strip hang on leaves far from them. A stream-skid
# leaf net took registers at x = 1,408, 1,918 and 2,142 um, 2,212 um of
# wire as routed and 592 ps of slew at the typical corner. The registers of
# the root and of each clock gate are therefore halved along the longer side
# until every group spans at most CTS_TRUNK_DISTANCE (width plus height),
# and each group gets a buffer at its centre, behind which the tree builder
# builds a tree of its own.
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}
set span [flow_dbu $::env(CTS_TRUNK_DISTANCE)]
set group_nets 0
set group_buffers 0
set register_groups {}
foreach net [$block getNets] {
  set driver [cb_driver $net]
  if {$driver eq "" || ($net ne $core_net && [[[$driver getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL))} {
    continue
  }
  set sinks {}
  foreach iterm [cb_loads $net] {
    if {[dict exists $registers $iterm]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [cb_sink_groups $sinks $span]
  if {[llength $groups] < 2} {
    # A clock gate's registers that form one group are balanced ahead of
    # the gate's clock input (see GROUP BALANCE).
    if {$net ne $core_net} {
      set gate_input ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set gate_input [[$iterm getMTerm] getName]
        }
      }
      if {$gate_input ne ""} {
        lappend register_groups [list [[$driver getInst] getName] [lmap iterm $sinks {cb_pin_name $iterm}] \
          $gate_input ""]
      }
    }
    continue
  }
  foreach group $groups {
    set xs [lmap iterm $group {lindex [cb_location $iterm] 0}]
    set ys [lmap iterm $group {lindex [cb_location $iterm] 1}]
    set group_buffer [cb_insert $group $::env(CLOCK_BALANCE_BUFFER) \
      [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    # The clock gate that drives the groups, if any (see GATE LIFT).
    lappend register_groups [list [$group_buffer getName] [lmap iterm $group {cb_pin_name $iterm}] "" \
      [expr {$net eq $core_net ? "" : [[$driver getInst] getName]}]]
  }
  incr group_nets
  incr group_buffers [llength $groups]
}
puts "Register groups: $group_buffers buffers on $group_nets nets"

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunk is buffered every CTS_BUF_DISTANCE.
# The tree builder's own latency balance stays on. It pads the shallow
# branches to its estimate of the deepest gated one (196 delay buffers in
# t21's tree stage, 17 in a row ahead of the event buffer's read pointer,
# whose registers came latest at 5.158 ns at slow), but without it
# (-no_insertion_delay, tried on t21's placement) the top's registers spread
# over 1.148 ns after the balance passes, against 0.630 ns with it.
set cluster [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
clock_tree_synthesis {*}$cluster -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) -dont_use_dummy_load -repair_clock_nets

# CLOCK FANOUT
clock_fanout_split $::env(CTS_CLUSTER_SIZE)

# CLOCK GATE OUTPUTS
# The tree builder roots each gated tree at its sinks' centroid, while the
# placer leaves the gate by its enable logic. A stream-skid gate drove 515 um
# of wire to its tree's first buffer (0.155 pF and 0.98 ns of slew on an
# sg13g2_slgcp_1). A gate whose loads lie beyond one cluster diameter gets a
# buffer beside its output.
set cell $::env(CLOCK_BALANCE_BUFFER)
set reach [flow_dbu $::env(CTS_CLUSTER_DIAMETER)]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  lassign [cb_location $output] gx gy
  set loads [cb_loads [$output getNet]]
  set far 0
  foreach load $loads {
    lassign [cb_location $load] x y
    set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
  }
  if {$far > $reach} {
    cb_insert $loads $cell $gx $gy
    incr gate_buffers
  }
}
puts "Clock gates with a buffer at their output: $gate_buffers"

# LONG CLOCK WIRES
# The tree builder roots each tree at its sinks' centre and leaves the wire
# from the driver unbuffered. The root cell beside the mux drove 1,445 um
# to the roots of the top's trees, and a clock gate's buffer 737 um to its
# tree's first buffer, which the fitted wire capacitance puts at 0.28 and
# 0.15 pF. Every clock load over CTS_TRUNK_DISTANCE from its driver is
# reached through a chain of cells.
set step [flow_dbu $::env(CTS_TRUNK_DISTANCE)]
set chains 0
foreach net [$block getNets] {
  set driver [cb_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set count [cb_reach $net $step $cell]
  if {$count} {
    puts "  [$net getName]: $count"
    incr chains $count
  }
}
puts "Long clock wires: $chains chains"

# TRUNK
# The trunk is balanced by its shape. From a cell beside the clock mux it
# runs east along the strip to the midpoint of the quadrants' clock pins and
# then splits twice into halves of equal length and equal cell count, so
# that every quadrant pin lies the same wire and the same number of
# CLOCK_BALANCE_BUFFER cells from the root. Cells stand every
# CTS_TRUNK_DISTANCE or less, and the last of each branch stands by its pin.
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
set quadrants [lsort -command {apply {{a b} {
  expr {[lindex [dict get $a at] 0] - [lindex [dict get $b at] 0]}
}}} $quadrants]
if {[llength $quadrants] != 4} {
  error "clock trunk: expected four quadrant clock pins, found [llength $quadrants]"
}

# A branch of COUNT cells along the path from A to B, driven by net FROM;
# returns its cells as {inst net}.
proc trunk_branch {from a b count cell} {
  set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  set spacing [expr {max(1, $length / double($count) + 1)}]
  set cells [cb_chain $from $a $b $spacing $cell]
  if {[llength $cells] != $count} {
    error "clock trunk: branch to $b has [llength $cells] cells, not $count"
  }
  return $cells
}
proc trunk_count {lengths step} {
  return [expr {max(1, int(ceil([tcl::mathfunc::max {*}$lengths] / double($step))))}]
}
proc trunk_output {inst} {
  return [[$inst findITerm [lindex [cb_ports [$inst getMaster]] 1]] getNet]
}

set trunk_y [expr {[tcl::mathfunc::min {*}[lmap endpoint $quadrants {lindex [dict get $endpoint at] 1}]] - \
  [flow_dbu 10]}]
set pin_x [lmap endpoint $quadrants {lindex [dict get $endpoint at] 0}]
set middle [list [expr {round(([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0)}] $trunk_y]
set pairs [list [lrange $quadrants 0 1] [lrange $quadrants 2 3]]
set pair_points [lmap pair $pairs {
  list [expr {round(([lindex [dict get [lindex $pair 0] at] 0] + [lindex [dict get [lindex $pair 1] at] 0]) / 2.0)}] \
    $trunk_y
}]

# Root to the midpoint
set spine [cb_chain $head_net $root $middle $step $cell]
set split [lindex $spine end 0]

# First split, to the midpoint of each pair
set lengths [lmap point $pair_points {expr {abs([lindex $point 0] - [lindex $middle 0])}}]
set pair_count [trunk_count $lengths $step]
set pair_ends [lmap point $pair_points {
  lindex [trunk_branch [trunk_output $split] [$split getLocation] $point $pair_count $cell] end 0
}]

# Second split, to the pins
set lengths {}
foreach pair $pairs point $pair_points {
  foreach endpoint $pair {
    lassign [dict get $endpoint at] x y
    lappend lengths [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  }
}
set count [trunk_count $lengths $step]
set tapped {}
foreach pair $pairs pair_end $pair_ends {
  foreach endpoint $pair {
    set branch [trunk_branch [trunk_output $pair_end] [$pair_end getLocation] [dict get $endpoint at] $count $cell]
    set tap [lindex $branch end 1]
    foreach iterm [dict get $endpoint iterms] {
      $iterm connect $tap
    }
    dict set endpoint last [lindex $branch end 0]
    dict set endpoint follows ""
    lappend tapped $endpoint
  }
}
set quadrants $tapped
puts [format "Clock trunk: %d cells to the split at %.1f um, %d to each pair, %d to each pin" [llength $spine] \
  [flow_um [lindex $middle 0]] $pair_count $count]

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
    set best [list $head_net 0 $root]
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
# The trunk balances the quadrants by its shape, so delay goes only where the
# top's own registers and the quadrants part. The top's registers (their
# mean at the slow corner) are brought to the midpoint of the range that the
# quadrants' registers span (pin plus their own tree): delay stages ahead of
# the top's tree when it is early, ahead of the trunk when it is late. SRAM
# groups on the top's tree follow its mean, those on the trunk the midpoint.
# Each pass counts the stages from the measured delay of one stage.
set head_input [$head findITerm $cell_in]
set stage 0.1
for {set pass 1} {$pass <= 5} {incr pass} {
  set mean [dict get [cb_register_mean $registers clk_core clk_core] $corner]
  set inside {}
  foreach endpoint $endpoints {
    set times [lmap iterm [dict get $endpoint iterms] {cb_arrival [cb_pin_name $iterm] clk_core $corner}]
    set time [expr {[tcl::mathop::+ {*}$times] / [llength $times] + [dict get $endpoint offset $corner]}]
    dict set reached [dict get $endpoint name] $time
    if {[[[[lindex [dict get $endpoint iterms] 0] getInst] getMaster] getName] eq $::env(QUADRANT_NAME)} {
      lappend inside $time
    }
  }
  set low [tcl::mathfunc::min {*}$inside]
  set high [tcl::mathfunc::max {*}$inside]
  set target [expr {($low + $high) / 2.0}]

  # One stage's delay, from the stages already in place.
  set delays {}
  foreach input [list $root_input $head_input] {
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
  puts [format "Balance pass %d at %s: top registers' mean %.3f, quadrant registers %.3f to %.3f, midpoint %.3f, stage %.3f ns" \
    $pass $corner $mean $low $high $target $stage]

  set top_now [cb_stages $root_input]
  set trunk_now [cb_stages $head_input]
  set net [expr {$top_now - $trunk_now + round(($target - $mean) / $stage)}]
  set top_want [expr {max(0, $net)}]
  set trunk_want [expr {max(0, -$net)}]
  puts [format "  %-40s %d stages, now %d" "top's own tree" $top_now $top_want]
  puts [format "  %-40s %d stages, now %d" "quadrant trunk" $trunk_now $trunk_want]
  set changed 0
  if {$top_want != $top_now} {
    cb_set_stages $root_input $top_want $cell
    set changed 1
  }
  if {$trunk_want != $trunk_now} {
    cb_set_stages $head_input $trunk_want $cell
    set changed 1
  }
  foreach endpoint $endpoints {
    set name [dict get $endpoint name]
    if {[[[[lindex [dict get $endpoint iterms] 0] getInst] getMaster] getName] eq $::env(QUADRANT_NAME)} {
      puts [format "  %-40s registers at %.3f" $name [dict get $reached $name]]
      continue
    }
    set input [[dict get $endpoint last] findITerm $cell_in]
    set now [cb_stages $input]
    # An SRAM group on the top's own tree moves with it.
    set goal [expr {[dict get $endpoint follows] eq "" ? $target : $mean}]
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

# GROUP BALANCE
# Each register group has a tree of its own below its buffer, and the trees'
# depths differ: in top-route-9 the top's registers reached from 4.285 ns,
# 0.89 ns ahead of the latest quadrant registers at the slow corner, while
# their mean stood at the quadrants' midpoint. A group whose registers' mean
# arrives a stage or more ahead of that midpoint gets delay stages ahead of
# its buffer; a later group loses stages it has. Stages count from the
# measured delay of one stage above.
#
# GATE LIFT
# A clock gate whose registers form several groups takes its clock ahead of
# their group buffers' delay stages too. In top-route-14 the stream skid's
# gate of g_stream[0] took its clock 2.7 ns before its registers at the slow
# corner, six stages of it ahead of the group buffers, and its enable, which
# the skid's own out_valid drives through the seam combiner, was the top's
# worst path after the ECO (-0.308 ns). After each group pass, the stages
# that all of a gate's groups have in common go ahead of the gate's clock
# input instead: the registers keep their arrival, and the gate and its
# enable's setup check move later by as much. The next pass corrects what
# the move changed.
set gate_groups {}
foreach unit $register_groups {
  set gate [lindex $unit 3]
  if {$gate ne ""} {
    dict lappend gate_groups $gate [lindex $unit 0]
  }
}
proc gate_lift {gate_groups cell cell_in} {
  set block [ord::get_db_block]
  set moved 0
  dict for {gate names} $gate_groups {
    set inputs [lmap name $names {[$block findInst $name] findITerm $cell_in}]
    set common [tcl::mathfunc::min {*}[lmap input $inputs {cb_stages $input}]]
    if {$common == 0} {
      continue
    }
    set gate_input ""
    foreach iterm [[$block findInst $gate] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set gate_input $iterm
      }
    }
    if {$gate_input eq ""} {
      error "gate lift: no clock input on $gate"
    }
    foreach input $inputs {
      cb_set_stages $input [expr {[cb_stages $input] - $common}] $cell
    }
    set now [cb_stages $gate_input]
    cb_set_stages $gate_input [expr {$now + $common}] $cell
    puts [format "  gate %-40s %d groups, %d common stages ahead of its clock, now %d" $gate [llength $names] \
      $common [expr {$now + $common}]]
    incr moved
  }
  return $moved
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  set lifted 0
  foreach unit $register_groups {
    lassign $unit name pins pin_name
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      error "group balance: the group's cell $name is gone"
    }
    set input [$buffer findITerm [expr {$pin_name eq "" ? $cell_in : $pin_name}]]
    set times {}
    foreach pin $pins {
      set time [cb_arrival $pin clk_core $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set now [cb_stages $input]
    set want [expr {max(0, $now + round(($target - $group_mean) / $stage))}]
    if {$want != $now} {
      puts [format "  group %-28s %3d registers at %.3f, %d stages, now %d" $name [llength $times] $group_mean \
        $now $want]
      cb_set_stages $input $want $cell
      set changed 1
      incr lifted
    }
  }
  puts [format "Group pass %d at %s: midpoint %.3f, stage %.3f ns, %d of %d groups changed" $pass $corner $target \
    $stage $lifted [llength $register_groups]]
  set gates [gate_lift $gate_groups $cell $cell_in]
  puts [format "Gate lift pass %d: %d clock gates" $pass $gates]
  if {!$changed && !$gates} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The groups' cells, for the balance on the global route's parasitics.
odb::dbStringProperty_create $block top_clock_groups \
  [lmap unit $register_groups {list [lindex $unit 0] [lindex $unit 2]}]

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
