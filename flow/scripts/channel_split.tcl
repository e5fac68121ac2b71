# CHANNEL SPLIT
# Only the west channel carries nets between the band and the central region,
# since no bank lets a vertical wire through below TopMetal1. A net with pins
# on both sides had two routes of equal length, down the channel or straight
# across b1 and b2, and global routing took about 60 of them across the banks
# at zero capacity. Each such net gets two buffers: one at the band's west end
# and one at the central region's west end. The segment between them runs
# straight down the channel, and the other two stay on their own side.
# Nets added by the tree and by each repair are split again after that step.
source $::env(MACRO_PLACEMENT_TCL)

proc channel_geometry {} {
  set block [ord::get_db_block]
  set banks [quadrant_banks]
  set halo [flow_dbu $::env(MACRO_HALO)]
  set b1 [[dict get $banks 1] getBBox]
  set b2 [[dict get $banks 2] getBBox]
  set row_height [[flow_site] getHeight]
  dict set geometry bank_joint [expr {([$b1 yMin] + [$b2 yMax]) / 2}]
  dict set geometry band_bottom [expr {[$b1 yMax] + $halo}]
  dict set geometry band_top [expr {[[[dict get $banks 0] getBBox] yMin] - $halo - $row_height}]
  dict set geometry central_top [expr {[$b2 yMin] - $halo - $row_height}]
  dict set geometry central_bottom [expr {[[[dict get $banks 3] getBBox] yMax] + $halo}]
  dict set geometry x0 [expr {[[$block getCoreArea] xMin] + $halo}]
  dict set geometry x1 [expr {[$b1 xMin] - 2 * $halo}]
  dict set geometry channel_east [expr {[$b1 xMin] - $halo}]
  return $geometry
}

# Side of a pin: north or south of the joint between b1 and b2. Before
# legalization a few cells still stand in the filled channel beside the banks,
# and they go to the nearer side.
proc channel_side {geometry y} {
  return [expr {$y > [dict get $geometry bank_joint] ? "north" : "south"}]
}

proc channel_driver_side {geometry net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [channel_term_side $geometry $term]
    }
  }
  return south
}

proc channel_term_side {geometry term} {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 > [dict get $geometry bank_joint] ? [$box yMax] : [$box yMin]}]
    return [channel_side $geometry $y]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [channel_side $geometry $y]
}

# A net whose pins all stand in the channel's width, such as the segment
# between two split buffers, can only route down the channel.
proc channel_confined {geometry net} {
  set east [dict get $geometry channel_east]
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set x [[[$term getInst] getBBox] xMax]
    }
    if {$x > $east} {
      return 0
    }
  }
  foreach port [$net getBTerms] {
    lassign [$port getFirstPinLocation] found x y
    if {!$found || $x > $east} {
      return 0
    }
  }
  return 1
}

# A buffer stands in the channel's width at the height of the pins that it
# serves on its side, clamped to the band or the central region. The
# columns take the buffers in turn. Stacked at the mouths of the channel,
# 400 of them overflowed global routing there.
proc channel_slot {geometry side index terms} {
  set x0 [dict get $geometry x0]
  set x1 [dict get $geometry x1]
  set columns [expr {max(1, int(($x1 - $x0) / [flow_dbu 12]))}]
  set x [expr {$x0 + ($index % $columns) * (($x1 - $x0) / $columns)}]
  set sum 0.0
  foreach term $terms {
    lassign [channel_term_xy $term] x_term y_term
    set sum [expr {$sum + $y_term}]
  }
  set y [expr {int($sum / max(1, [llength $terms]))}]
  if {$side eq "north"} {
    set y [expr {max([dict get $geometry band_bottom], min([dict get $geometry band_top], $y))}]
  } else {
    set y [expr {max([dict get $geometry central_bottom], min([dict get $geometry central_top], $y))}]
  }
  return [list $x $y]
}

proc channel_term_xy {term} {
  if {[string match "*dbBTerm*" $term]} {
    lassign [$term getFirstPinLocation] found x y
    return [list $x $y]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc channel_split {tag} {
  set block [ord::get_db_block]
  set geometry [channel_geometry]
  set master [[ord::get_db] findMaster $::env(CHANNEL_BUFFER)]
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set pin([$term getIoType]) [$term getName]
    }
  }

  # CROSSING NETS
  # Ports stand on the south edge, and the pins of b1 and b2 count on the side
  # that the bank faces.
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver_side ""
    set loads {north {} south {}}
    foreach term [$net getITerms] {
      set side [channel_term_side $geometry $term]
      if {[$term isOutputSignal]} {
        set driver_side $side
        set driver_term $term
      } elseif {[$term isInputSignal]} {
        dict lappend loads $side $term
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set driver_side south
        set driver_term $port
      } else {
        dict lappend loads south $port
      }
    }
    if {$driver_side eq ""} {
      continue
    }
    set far [expr {$driver_side eq "north" ? "south" : "north"}]
    if {[llength [dict get $loads $far]] > 0 && ![channel_confined $geometry $net]} {
      lappend crossing [list $net $driver_side [dict get $loads $far] [dict get $loads $driver_side] $driver_term]
    }
  }

  # TWO BUFFERS A NET
  set used {north 0 south 0}
  foreach inst [$block getInsts] {
    if {[regexp {^channel_\w+_(north|south)_\d+$} [$inst getName] -> side]} {
      dict incr used $side
    }
  }
  set index 0
  foreach entry $crossing {
    lassign $entry net driver_side moved near_loads driver_term
    set far [expr {$driver_side eq "north" ? "south" : "north"}]
    set near_buffer [odb::dbInst_create $block $master channel_${tag}_${driver_side}_$index]
    set far_buffer [odb::dbInst_create $block $master channel_${tag}_${far}_$index]
    foreach buffer [list $near_buffer $far_buffer] side [list $driver_side $far] \
        terms [list [concat [list $driver_term] $near_loads] $moved] {
      $buffer setLocation {*}[channel_slot $geometry $side [dict get $used $side] $terms]
      $buffer setPlacementStatus PLACED
      dict incr used $side
    }
    set segment [odb::dbNet_create $block channel_${tag}_segment_$index]
    set branch [odb::dbNet_create $block channel_${tag}_branch_$index]
    $segment setSigType [$net getSigType]
    $branch setSigType [$net getSigType]
    foreach term $moved {
      $term disconnect
      $term connect $branch
    }
    [$near_buffer findITerm $pin(INPUT)] connect $net
    [$near_buffer findITerm $pin(OUTPUT)] connect $segment
    [$far_buffer findITerm $pin(INPUT)] connect $segment
    [$far_buffer findITerm $pin(OUTPUT)] connect $branch
    incr index
  }
  global_connect
  puts "Channel split $tag: $index nets with two buffers each"
  return $index
}
