source flow/scripts/flow_util.tcl
source flow/scripts/timing_util.tcl
source flow/scripts/band_regions.tcl
source flow/scripts/channel_split.tcl
flow_open
estimate_parasitics -placement
set block [ord::get_db_block]

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunk is buffered every CTS_BUF_DISTANCE. Dummy
# loads are left out: the tree builder finds no layout for its inverter here
# (CTS-0118).
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -dont_use_dummy_load -repair_clock_nets
clock_fanout_split $::env(CTS_CLUSTER_SIZE)
channel_split tree
band_regions_join
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement

# SRAM CLOCK TAPS
# The tree builder ignores set_clock_latency on pins. Each bank's clock pin
# gets a buffer of its own instead, fed from the ancestor net of its leaf whose
# arrival comes nearest to SRAM_CLOCK_ADVANCE ahead of the registers' mean at
# the slow corner.
set registers [register_clock_pins]
set slow [lindex $::env(CORNERS) 0]
set mean [lindex [dict get [register_arrival $registers] $slow] 0]
set target [expr {$mean - $::env(SRAM_CLOCK_ADVANCE)}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set row_height [[flow_site] getHeight]
set halo [flow_dbu $::env(MACRO_HALO)]
puts [format "Register mean arrival %.3f ns at %s, SRAM target %.3f ns" $mean $slow $target]

proc sink_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return "NULL"
}

# Nets from the leaf up to the clock port, through buffers only.
proc ancestor_nets {net} {
  set nets [list $net]
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![[$driver getMaster] isCore]} {
      break
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
    lappend nets $net
  }
  return $nets
}

# A leaf buffer left without loads goes, and so does its chain.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [sink_count $net] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set input "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    puts "Removed unloaded clock buffer [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set geometry [channel_geometry]
set taps {}
foreach bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flow_macros]] {
  set bank_name [$bank getName]
  regexp {u_bank_(\d+)} $bank_name -> index
  set clock_term [$bank findITerm A_CLK]
  set leaf_net [$clock_term getNet]
  set ancestors [ancestor_nets $leaf_net]

  # The buffer stands just outside the halo, in line with the clock pin.
  set pin_box [$clock_term getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set box [$bank getBBox]
  if {[$bank getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - $row_height}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "sram_clock_$index"]
  $tap_net setSigType CLOCK
  $clock_term disconnect
  $clock_term connect $tap_net
  [$buffer findITerm [lindex $::env(SRAM_CLOCK_BUFFER_PINS) 1]] connect $tap_net
  set buffer_input [$buffer findITerm [lindex $::env(SRAM_CLOCK_BUFFER_PINS) 0]]

  # Only nets on the bank's own side of the channel, so that the tap adds no
  # net across b1 and b2.
  set bank_side [expr {$index < 2 ? "north" : "south"}]
  set best {}
  foreach net $ancestors {
    if {[sink_count $net] >= 8 || [channel_driver_side $geometry $net] ne $bank_side} {
      continue
    }
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [dict get [clock_arrival [get_full_name [get_pins $bank_name/A_CLK]]] $slow]
    set error [expr {abs($arrival - $target)}]
    puts [format "  %s from %s: %.3f ns" $bank_name [$net getName] $arrival]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error $arrival]
    }
    $buffer_input disconnect
    if {$arrival < $target} {
      break
    }
  }
  if {$best eq ""} {
    error "no ancestor net of $bank_name/A_CLK has room for the tap buffer"
  }
  $buffer_input connect [lindex $best 0]
  remove_unloaded $leaf_net
  dict set taps $bank_name [list [[lindex $best 0] getName] [$buffer getName]]
  puts [format "%s/A_CLK from %s through %s: %.3f ns at %s" $bank_name [[lindex $best 0] getName] \
    [$buffer getName] [lindex $best 2] $slow]
}
channel_split taps
band_regions_join
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set arrivals [register_arrival [register_clock_pins]]
set report [open $::env(FLOW_REPORTS)/9_clock_tree.txt w]
puts $report "parasitics placement estimate, propagated clocks"
foreach corner $::env(CORNERS) {
  lassign [dict get $arrivals $corner] mean low high
  puts $report [format "registers %s mean %.3f earliest %.3f latest %.3f spread %.3f" $corner $mean $low $high \
    [expr {$high - $low}]]
}
dict for {bank_name tap} $taps {
  set line [format "sram %s tap %s buffer %s" $bank_name {*}$tap]
  set arrival [clock_arrival [get_full_name [get_pins $bank_name/A_CLK]]]
  foreach corner $::env(CORNERS) {
    set time [dict get $arrival $corner]
    append line [format " %s %.3f offset %.3f" $corner $time [expr {$time - [lindex [dict get $arrivals $corner] 0]}]]
  }
  puts $report $line
}
close $report
exec cat $::env(FLOW_REPORTS)/9_clock_tree.txt >@ stdout
stage_summary $::env(FLOW_REPORTS)/9_clock_tree_summary.txt "placement estimate"

flow_save
