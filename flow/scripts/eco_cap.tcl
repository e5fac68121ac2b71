# CAPACITANCE DRIVERS
# In q-eco-22 the third round's hold repair put a delay cell on
# u_evaluator/request[12], whose sg13g2_sdfrbpq_1 then drove its four loads,
# up to 170 um apart, with 350 fF on the extracted parasitics (limit 300).
# The fourth round's repair_design reported the violation and left it: the
# register kept its cell, and sign-off read 331 fF after the reroute
# (q-signoff-18). Here, before and after each repair_design of the third
# and fourth rounds, a driver that breaks its capacitance limit on the
# current parasitics takes the next drive strength of its cell, the one with
# the room (sg13g2_sdfrbpq_2 allows 600 fF). Before, since the extracted
# parasitics of the nets that repair_design leaves alone are then still in
# force; after, for the nets that it made or changed, on their estimate. The
# detailed placement that follows may move the cell, as a resized one.

# Pins that break their capacitance limit, as {pin capacitance limit}, read
# from the timer's own report. A violation that the pattern can't read stops
# the round.
proc eco_cap_violators {} {
  with_output_to_variable report {
    report_check_types -max_capacitance -violators -no_line_splits
  }
  set found {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+([-\d.e]+)\s+([-\d.e]+)\s+([-\d.e]+)\s+\(VIOLATED\)} $line -> pin limit cap slack]} {
      error "eco_cap_violators: unread line in the capacitance report: $line"
    }
    lappend found [list $pin $cap $limit]
  }
  return $found
}

# The cell of the same function with the next larger drive that the library
# has, or "" if there is none.
proc eco_cap_larger_master {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  set db [ord::get_db]
  for {set size [expr {$drive + 1}]} {$size <= 16} {incr size} {
    if {[$db findMaster ${family}_$size] ne "NULL"} {
      return ${family}_$size
    }
  }
  return ""
}

proc eco_upsize_cap_drivers {} {
  set resized 0
  foreach entry [eco_cap_violators] {
    lassign $entry pin cap limit
    set inst [get_cells -of_objects [get_pins $pin]]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set larger [eco_cap_larger_master $master]
    if {$larger eq ""} {
      puts "ECO capacitance: $pin drives $cap (limit $limit), and $master has no larger drive"
      continue
    }
    replace_cell $name $larger
    puts "ECO capacitance: $pin drives $cap (limit $limit): $master to $larger"
    incr resized
  }
  set left [llength [eco_cap_violators]]
  puts "ECO capacitance: $resized drivers resized, $left pins over their limit"
  return $resized
}

# The driver step stands before and after each repair_design of the round.
if {[info commands eco_repair_design_stock] eq ""} {
  rename repair_design eco_repair_design_stock
  proc repair_design {args} {
    eco_upsize_cap_drivers
    eco_repair_design_stock {*}$args
    eco_upsize_cap_drivers
  }
}
