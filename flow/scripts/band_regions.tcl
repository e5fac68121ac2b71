# BAND FENCES
# The banks block Metal2 and Metal4, so only the west channel carries nets
# between the bands and the south logic. Left free, the placer spread each
# RMW pipeline over other bands and the channel, and global routing
# overflowed over the banks. Each band is therefore a fence for the RMW
# pipelines of its pair.
source $::env(MACRO_PLACEMENT_TCL)

# Band boxes in database units, {name {x0 y0 x1 y1} members {x0 y0 x1 y1}}.
# The last box is the band's catchment east of the channel: its banks and
# halos, from where a new cell can only be legalized into the band.
proc band_boxes {} {
  set banks [quadrant_banks]
  set core [[ord::get_db_block] getCoreArea]
  set halo [flow_dbu $::env(MACRO_HALO)]
  set boxes {}
  foreach {name upper lower members} {band_0_1 0 1 {0 1} band_2_3 2 3 {2 3}} {
    set upper_box [[dict get $banks $upper] getBBox]
    set lower_box [[dict get $banks $lower] getBBox]
    set top [expr {[$upper_box yMin] - $halo}]
    set bottom [expr {[$lower_box yMax] + $halo}]
    set catchment [list [expr {[$upper_box xMin] - $halo}] [expr {[$lower_box yMin] - $halo}] \
      [$core xMax] [expr {[$upper_box yMax] + $halo}]]
    lappend boxes [list $name [list [$core xMin] $bottom [$core xMax] $top] $members $catchment]
  }
  return $boxes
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
}

# Cells added since the fences were drawn (buffers, clock cells, diodes) join
# the fence that they stand in, since legalization keeps every other cell out.
proc band_regions_join {} {
  set block [ord::get_db_block]
  set joined 0
  foreach band [band_boxes] {
    lassign $band name box members catchment
    lassign $box x0 y0 x1 y1
    lassign $catchment cx0 cy0 cx1 cy1
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      continue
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
  puts "$joined new cells joined the band fences"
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
