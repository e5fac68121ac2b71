# Antenna diodes beside the hardened blocks' pins and the quadrant's inputs.
#
# check_antennas sees neither the metal nor the gates inside an SRAM, and an
# SRAM's own wire to its input gates takes up to 41% of the Metal3 ratio
# limit, so a route that check_antennas passes can break the rule on the GDS.
# Nor does it see the top's wire that joins a quadrant input from outside.
# A diode beside the pin protects the gate whichever route the net takes, so
# every such pin gets one before global routing, not only the nets that one
# route happened to break:
# - each signal input of each SRAM, beside the pin, outside the macro's halo;
# - each gate that an SRAM output drives, beside that gate;
# - each gate that a quadrant input port drives, beside that gate (the top
#   puts its own diode beside the quadrant's pin, outside the quadrant).
# detailed_placement then takes each diode to the nearest free site.

proc macro_antenna_pin {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return [$term getName]
    }
  }
  error "[$master getName] has no signal pin"
}

proc macro_antenna_skip_net {net} {
  if {$net eq "NULL"} {
    return 1
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 1
  }
  return [expr {[$net getName] in [flow_env CLOCK_PORT clk_core]}]
}

# Places a diode on net at (x, y) unless one is already beside that point on it.
proc macro_antenna_place {net x y key} {
  upvar #0 macro_antenna_state state
  if {[dict exists $state placed $key]} {
    return
  }
  dict set state placed $key 1
  set block [ord::get_db_block]
  set index [dict get $state count]
  set diode [odb::dbInst_create $block [dict get $state master] "macro_antenna_$index"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm [dict get $state pin]] connect $net
  dict incr state count
}

# A point just outside a macro's halo, on the side of the macro nearest to
# (x, y), for a diode beside the pin there.
proc macro_antenna_outside {inst x y} {
  set box [$inst getBBox]
  set halo [flow_dbu $::env(MACRO_HALO)]
  set height [[flow_site] getHeight]
  set sides [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo - $height}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - 4 * [[flow_site] getWidth]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y]]
  set nearest [lindex [lsort -integer -index 0 $sides] 0]
  return [lrange $nearest 1 2]
}

proc macro_antenna_loads {net tag} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![[$inst getMaster] isBlock]
        && [[$inst getMaster] getName] ne $::env(DIODE_CELL)} {
      lassign [$inst getLocation] x y
      macro_antenna_place $net $x $y "$tag [$inst getName] [$net getName]"
    }
  }
}

proc macro_antennas {} {
  upvar #0 macro_antenna_state state
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set state [dict create master $master pin [macro_antenna_pin $master] count 0 placed {}]
  set block [ord::get_db_block]
  set counts [dict create sram_input 0 sram_load 0 port_load 0]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[macro_antenna_skip_net $net]} {
        continue
      }
      set before [dict get $state count]
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        lassign [macro_antenna_outside $inst $x $y] x y
        macro_antenna_place $net $x $y "pin [$inst getName] [[$iterm getMTerm] getName]"
        dict incr counts sram_input [expr {[dict get $state count] - $before}]
      } elseif {[$iterm isOutputSignal]} {
        macro_antenna_loads $net load
        dict incr counts sram_load [expr {[dict get $state count] - $before}]
      }
    }
  }

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [macro_antenna_skip_net $net]} {
      continue
    }
    set before [dict get $state count]
    macro_antenna_loads $net load
    dict incr counts port_load [expr {[dict get $state count] - $before}]
  }

  puts [format "Macro antenna diodes: %d (SRAM inputs %d, gates driven by SRAMs %d, gates driven by input ports %d)" \
    [dict get $state count] [dict get $counts sram_input] [dict get $counts sram_load] [dict get $counts port_load]]
  return [dict get $state count]
}

# Writes each SRAM input whose net has no diode within REACH um of the pin,
# and the count of those with one.
proc macro_antenna_report {path {reach 40}} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![macro_antenna_skip_net [$iterm getNet]]} {
        incr total
      }
    }
  }
  set missing [lmap item [macro_antenna_uncovered $reach] {
    lassign $item inst iterm net
    format "%s/%s %s" [$inst getName] [[$iterm getMTerm] getName] [$net getName]
  }]
  set covered [expr {$total - [llength $missing]}]
  set handle [open $path w]
  puts $handle "SRAM inputs with a diode within $reach um: $covered"
  puts $handle "SRAM inputs without: [llength $missing]"
  foreach line $missing {
    puts $handle "  $line"
  }
  close $handle
  puts "Macro antenna diodes: $covered SRAM inputs with a diode within $reach um, [llength $missing] without ($path)"
}

# The SRAM inputs whose net has no diode within REACH um of the pin, as
# {inst iterm net} lists. A repair that buffers such a net leaves the diode on
# the driver's side, with the new buffer's net on the pin.
proc macro_antenna_uncovered {reach} {
  set block [ord::get_db_block]
  set limit [flow_dbu $reach]
  set uncovered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [macro_antenna_skip_net $net]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set near 0
      foreach other [$net getITerms] {
        set diode [$other getInst]
        if {[[$diode getMaster] getName] eq $::env(DIODE_CELL)} {
          lassign [$diode getLocation] dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $limit} {
            set near 1
            break
          }
        }
      }
      if {!$near} {
        lappend uncovered [list $inst $iterm $net]
      }
    }
  }
  return $uncovered
}

# A diode beside each SRAM input that the repairs left without one within
# REACH um, named with TAG; the caller legalizes and routes them. Returns the
# number placed.
proc macro_antenna_topup {tag {reach 40}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set pin [macro_antenna_pin $master]
  set count 0
  foreach item [macro_antenna_uncovered $reach] {
    lassign $item inst iterm net
    lassign [$iterm getAvgXY] found x y
    lassign [macro_antenna_outside $inst $x $y] x y
    set name "${tag}_antenna_$count"
    if {[$block findInst $name] ne "NULL"} {
      error "instance $name exists already"
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $pin] connect $net
    incr count
  }
  puts "Macro antenna diodes: $count more beside SRAM inputs that the repairs left without one ($tag)"
  return $count
}
