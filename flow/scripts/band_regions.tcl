# BAND FENCE
# The banks block Metal1 to Metal4, so only the channels west and east of
# them carry nets between the band and the central region. Left free, the
# placer spread RMW pipelines over other regions and the channel, and global
# routing overflowed over the banks. The band is therefore a fence for the RMW pipelines of b0 and
# b1; those of b2 and b3 stand in the central region, which their banks face.
source $::env(MACRO_PLACEMENT_TCL)

# Band boxes in database units, {name {x0 y0 x1 y1} members {x0 y0 x1 y1}}.
# The last box is the band's catchment between the channels: its banks and
# halos, from where a new cell can only be legalized into the band.
proc band_boxes {} {
  set banks [quadrant_banks]
  set core [[ord::get_db_block] getCoreArea]
  set halo [flow_dbu $::env(MACRO_HALO)]
  set boxes {}
  foreach {name upper lower members} {band_0_1 0 1 {0 1}} {
    set upper_box [[dict get $banks $upper] getBBox]
    set lower_box [[dict get $banks $lower] getBBox]
    set top [expr {[$upper_box yMin] - $halo}]
    set bottom [expr {[$lower_box yMax] + $halo}]
    set catchment [list [expr {[$upper_box xMin] - $halo}] [expr {[$lower_box yMin] - $halo}] \
      [expr {[$upper_box xMax] + $halo}] [expr {[$upper_box yMax] + $halo}]]
    lappend boxes [list $name [list [$core xMin] $bottom [$core xMax] $top] $members $catchment]
  }
  return $boxes
}

# PORT FENCE
# The logic that takes the late `now` port straight into a register (the time
# hold, and the ages of an implant and of a decay against now) stands in the
# rows just above the ports' corner. Left free, the placer drew the time hold
# with the sweep control in the rows west of b0 (q-route-58), and `now` took
# 1.1 ns through the west channel before the compare. PORT_FENCE_INSTANCES
# names the instances, PORT_FENCE_HEIGHT the fence's height in um; the fence
# spans the corner's width, from the top of the corner box.
proc port_fence_box {} {
  if {[flow_env PORT_FENCE_INSTANCES ""] eq ""} {
    return {}
  }
  lassign [floorplan_corner_box] x0 - x1 y0
  set rows [expr {int(ceil([flow_dbu $::env(PORT_FENCE_HEIGHT)] / double([[flow_site] getHeight])))}]
  return [list $x0 $y0 $x1 [expr {$y0 + $rows * [[flow_site] getHeight]}]]
}

proc port_fence_member {name} {
  foreach instance $::env(PORT_FENCE_INSTANCES) {
    if {[string match "$instance/*" $name]} {
      return 1
    }
  }
  return 0
}

proc port_fence_create {} {
  set box [port_fence_box]
  if {![llength $box]} {
    return
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block port_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region port_fence]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [port_fence_member [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cell of PORT_FENCE_INSTANCES ($::env(PORT_FENCE_INSTANCES)) found"
  }
  puts [format "Fence port_fence (%.2f to %.2f um): %d cells" [flow_um [lindex $box 1]] [flow_um [lindex $box 3]] $count]
}

proc band_regions_create {} {
  set block [ord::get_db_block]
  set pattern [format {^%s\\?\[(\d+)\\?\]} $::env(RMW_INSTANCES)]
  foreach band [band_boxes] {
    lassign $band name box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      # The banks' own cells (the ties on their unused inputs) go with them.
      if {([regexp $pattern [$inst getName] -> index] || [regexp {^u_bank_(\d+)/} [$inst getName] -> index])
          && $index in $members} {
        $group addInst $inst
        incr count
      }
    }
    puts [format "Fence %s (%.2f to %.2f um): %d cells" $name [flow_um [lindex $box 1]] [flow_um [lindex $box 3]] $count]
  }
  port_fence_create
}

# Cells added since the fences were drawn (buffers, clock cells, diodes) join
# the fence that they stand in, since legalization keeps every other cell out.
# A member that repair put outside its fence (a clone beside its loads)
# leaves the group, since the legalizer moves a cell at most 100 rows.
proc band_regions_join {} {
  set block [ord::get_db_block]
  set joined 0
  set left 0
  set fences [band_boxes]
  set port_box [port_fence_box]
  if {[llength $port_box]} {
    lappend fences [list port_fence $port_box {} $port_box]
  }
  foreach band $fences {
    lassign $band name box members catchment
    lassign $box x0 y0 x1 y1
    lassign $catchment cx0 cy0 cx1 cy1
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      if {!($x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1) && !($x >= $cx0 && $x < $cx1 && $y >= $cy0 && $y < $cy1)} {
        $group removeInst $inst
        incr left
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {($x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1) || ($x >= $cx0 && $x < $cx1 && $y >= $cy0 && $y < $cy1)} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "$joined new cells joined the fences, $left left them"
}

# The fences serve placement only. Antenna diodes join no group, and the
# legalizer found no room for 21 of them in a band that excluded them.
proc band_regions_remove {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "Band fences removed"
}
