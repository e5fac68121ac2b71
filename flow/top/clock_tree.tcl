source flow/top/top_timing.tcl
top_open
estimate_parasitics -placement

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunk is buffered every CTS_BUF_DISTANCE. The
# tree builder reads the quadrants' latency from their clock tree paths.
set cluster [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
clock_tree_synthesis {*}$cluster -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) -dont_use_dummy_load -repair_clock_nets

# CLOCK FANOUT
# The tree builder leaves the root of some gated branches driving 16
# buffers, against Liberty's limit of 8. Such loads are split by location
# among new buffers of the driver's own kind, one level deeper. The split
# is made in the database, since insert_buffer does not find pins whose
# instance names hold an escaped slash.
set block [ord::get_db_block]
set limit $::env(CTS_CLUSTER_SIZE)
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
