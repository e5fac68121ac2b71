# The top's strip carries every signal between the quadrants, the west edge
# and the logic at the centre. At each vertical cut the nets that must cross
# it are held against the horizontal tracks left there, layer by layer, after
# the global router's adjustments and the power grid's share.

proc corridor_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc corridor_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ANCHORS
# Each net becomes the list of places that its pins will occupy: a pin of a
# quadrant or slice at its offset, a port, or a standard cell, which stands
# at the west edge when its instance matches WEST_UNITS and at the centre
# otherwise. Nets of tie cells stay local and are left out.
proc corridor_anchors {quadrants slices} {
  set index_of {}
  dict for {index inst} $quadrants {
    dict set index_of [$inst getName] [list quadrant $index]
  }
  dict for {index inst} $slices {
    dict set index_of [$inst getName] [list slice $index]
  }
  set nets {}
  set shapeless {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set anchors {}
    set tied 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[top_is_tie $inst]} {
        set tied 1
        break
      }
      set name [$inst getName]
      if {[dict exists $index_of $name]} {
        set offset [top_pin_offset [$iterm getMTerm]]
        if {$offset eq ""} {
          dict set shapeless [[$iterm getMTerm] getName] 1
          set offset [expr {[[$inst getMaster] getWidth] / 2}]
        }
        lappend anchors [list {*}[dict get $index_of $name] [flow_um $offset]]
      } elseif {[corridor_is_west $name]} {
        lappend anchors west
      } else {
        lappend anchors hub
      }
    }
    if {$tied} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend anchors [list port [$bterm getName]]
    }
    set anchors [lsort -unique $anchors]
    if {[llength $anchors] > 1} {
      lappend nets [list [corridor_label $net $index_of] $anchors]
    }
  }
  return [list $nets [dict size $shapeless]]
}

# What a net carries, for the report: the quadrant port or slice it meets,
# else the top port, else the west units it joins to the centre.
proc corridor_label {net index_of} {
  foreach iterm [$net getITerms] {
    if {[dict exists $index_of [[$iterm getInst] getName]]} {
      set pin [[$iterm getMTerm] getName]
      set kind [lindex [dict get $index_of [[$iterm getInst] getName]] 0]
      if {$kind eq "slice"} {
        return "event buffer slices"
      }
      return "quadrant [regsub {\[\d+\]$} $pin {}]"
    }
  }
  foreach bterm [$net getBTerms] {
    return "[lindex [split [$bterm getName] _] 0] pins"
  }
  return "west units to centre"
}

proc corridor_is_west {name} {
  foreach pattern $::env(WEST_UNITS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# LAYOUT
# The die is 2:1 and grows in steps that keep both sides on the site and row
# grids. Step N gives the outline, the quadrant row along the north edge, the
# pin plan and the event buffer cluster on the south edge east of its pins.
proc corridor_step {} {
  set site [flow_site]
  set row [flow_um [$site getHeight]]
  set width [flow_um [$site getWidth]]
  for {set rows 1} {$rows < 100} {incr rows} {
    set across [expr {2.0 * $rows * $row / $width}]
    if {abs($across - round($across)) < 1e-6} {
      return [expr {$rows * $row}]
    }
  }
  error "no die step fits both grids"
}

proc corridor_layout {step_count} {
  set site [flow_site]
  set row [flow_um [$site getHeight]]
  set site_width [flow_um [$site getWidth]]
  set quadrant [top_master $::env(QUADRANT_NAME)]
  set sram [top_master $::env(SRAM_NAME)]
  set quadrant_width [flow_um [$quadrant getWidth]]
  set quadrant_height [flow_um [$quadrant getHeight]]
  set sram_width [flow_um [$sram getWidth]]
  set sram_height [flow_um [$sram getHeight]]

  set height [expr {$step_count * [corridor_step]}]
  set width [expr {2.0 * $height}]
  set core [list $::env(CORE_MARGIN_X) $::env(CORE_MARGIN_Y) \
    [expr {$width - $::env(CORE_MARGIN_X)}] [expr {$height - $::env(CORE_MARGIN_Y)}]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set layout [dict create step $step_count die [list 0 0 $width $height] core $core]

  # Quadrants in index order from west to east, flush with the core's north edge
  set channel $::env(QUADRANT_CHANNEL)
  set row_width [expr {4 * $quadrant_width + 3 * $channel}]
  set quadrant_y [expr {$core_y1 - $quadrant_height}]
  set first [corridor_snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] $site_width]
  for {set index 0} {$index < 4} {incr index} {
    dict set layout quadrant $index [list [expr {$first + $index * ($quadrant_width + $channel)}] $quadrant_y R0]
  }
  dict set layout row_width $row_width
  dict set layout strip [list $core_y0 $quadrant_y]

  # Pins. The south row starts at the core's west corner, in the neighbor's
  # order.
  set tech [ord::get_db_tech]
  set south_pitch [expr {$::env(PIN_TRACKS) * [flow_um [[$tech findLayer Metal2] getPitchX]]}]
  set west_pitch [expr {$::env(PIN_TRACKS) * [flow_um [[$tech findLayer Metal3] getPitchY]]}]
  set south [corridor_south_pins]
  set x [corridor_snap_up $core_x0 $south_pitch]
  foreach name $south {
    dict set layout port $name [list $x 0.0 Metal2]
    set x [expr {$x + $south_pitch}]
  }
  set south_low [lindex [dict get $layout port [lindex $south 0]] 0]
  set south_high [expr {$x - $south_pitch}]
  dict set layout south_span [list $south_low $south_high]

  # Event buffer: two facing pairs east of the south pins, BUFFER_OFFSET
  # from the last pin, with a channel of BUFFER_GAP between the pairs. The
  # high slices stand west, nearer the event pins.
  set centre [corridor_snap [expr {$width / 2}] $site_width]
  set lower_y $core_y0
  set upper_y [expr {$core_y0 + [corridor_snap_up [expr {$sram_height + $::env(BAND_HEIGHT)}] $row]}]
  set west_x [corridor_snap_up [expr {$south_high + $::env(BUFFER_OFFSET)}] $site_width]
  set east_x [corridor_snap_up [expr {$west_x + $sram_width + $::env(BUFFER_GAP)}] $site_width]
  dict set layout slice 3 [list $west_x $upper_y R0]
  dict set layout slice 2 [list $west_x $lower_y MX]
  dict set layout slice 1 [list $east_x $upper_y R0]
  dict set layout slice 0 [list $east_x $lower_y MX]
  dict set layout centre $centre
  dict set layout cluster_top [expr {$upper_y + $sram_height}]
  dict set layout sram_size [list $sram_width $sram_height]
  dict set layout quadrant_size [list $quadrant_width $quadrant_height]

  set west [corridor_west_pins]
  set y [corridor_snap [expr {($core_y0 + $quadrant_y + ([llength $west] - 1) * $west_pitch) / 2}] $west_pitch]
  foreach name $west {
    dict set layout port $name [list 0.0 $y Metal3]
    set y [expr {$y - $west_pitch}]
  }
  return $layout
}

# South edge, west to east
proc corridor_south_pins {} {
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "hit_data\[$bit\]"
  }
  lappend names hit_valid hit_ready
  for {set bit 127} {$bit >= 0} {incr bit -1} {
    lappend names "event_data\[$bit\]"
  }
  lappend names event_valid event_ready
  return $names
}

# West edge, north to south
proc corridor_west_pins {} {
  set names {clk_core pclk scan_clk rst_core_n presetn test_mode scan_en}
  for {set chain 0} {$chain < 10} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend names apb_psel apb_penable apb_pwrite
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "apb_paddr\[$bit\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "apb_pwdata\[$bit\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "apb_prdata\[$bit\]"
  }
  lappend names apb_pready apb_pslverr
  return $names
}

# DEMAND
# Nets whose pins lie on both sides of a cut cross it at least once. Cuts
# are taken every CORRIDOR_BIN um, and a net that ends at the centre does
# not cross the centre's own cut. The clock trunk and the top's unstitched
# chains get the fixed tracks of CLOCK_TRACKS and SCAN_TRACKS everywhere.
proc corridor_x {layout anchor} {
  switch -- [lindex $anchor 0] {
    quadrant -
    slice {
      return [expr {[lindex [dict get $layout [lindex $anchor 0] [lindex $anchor 1]] 0] + [lindex $anchor 2]}]
    }
    port {
      return [lindex [dict get $layout port [lindex $anchor 1]] 0]
    }
    west {
      return [lindex [dict get $layout core] 0]
    }
    hub {
      return [dict get $layout centre]
    }
  }
  error "unknown anchor $anchor"
}

proc corridor_demand {layout nets bin} {
  set width [lindex [dict get $layout die] 2]
  set bins [expr {int(ceil($width / $bin))}]
  set change [lrepeat [expr {$bins + 1}] 0]
  foreach entry $nets {
    set anchors [lindex $entry 1]
    set low 1e9
    set high -1e9
    foreach anchor $anchors {
      set x [corridor_x $layout $anchor]
      set low [expr {min($low, $x)}]
      set high [expr {max($high, $x)}]
    }
    set first [expr {int(floor($low / $bin)) + 1}]
    set last [expr {min(int(ceil($high / $bin)) - 1, $bins - 1)}]
    if {$last < $first} {
      continue
    }
    lset change $first [expr {[lindex $change $first] + 1}]
    lset change [expr {$last + 1}] [expr {[lindex $change [expr {$last + 1}]] - 1}]
  }
  set fixed [expr {$::env(CLOCK_TRACKS) + $::env(SCAN_TRACKS)}]
  set demand {}
  set running 0
  for {set index 0} {$index < $bins} {incr index} {
    incr running [lindex $change $index]
    lappend demand [expr {$running + $fixed}]
  }
  return $demand
}

# The nets that cross cut X, counted by what they carry.
proc corridor_breakdown {layout nets x} {
  set counts {}
  foreach entry $nets {
    lassign $entry label anchors
    set low 1e9
    set high -1e9
    foreach anchor $anchors {
      set at [corridor_x $layout $anchor]
      set low [expr {min($low, $at)}]
      set high [expr {max($high, $at)}]
    }
    if {$low < $x && $high > $x} {
      dict incr counts $label
    }
  }
  return $counts
}

# CAPACITY
# Horizontal tracks of each signal layer in the strip at cut X. An SRAM
# blocks Metal1 to Metal4, and Metal5 over it loses the event buffer grid's
# straps. Elsewhere every row rail carries a via stack up to TopMetal1 at each
# strap, which takes its share of each layer there.
proc corridor_layers {} {
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} {
      lappend layers $layer
    }
  }
  return $layers
}

proc corridor_layer_terms {} {
  set row [flow_um [[flow_site] getHeight]]
  lassign $::env(GRID_METAL5) strap_width strap_pitch
  set closed {}
  foreach box [[top_master $::env(SRAM_NAME)] getObstructions] {
    dict set closed [[$box getTechLayer] getName] 1
  }
  set terms {}
  foreach layer [corridor_layers] {
    set name [$layer getName]
    set pitch [flow_um [$layer getPitchY]]
    set clearance [expr {2 * [flow_um [$layer getSpacing]] + [flow_um [$layer getWidth]]}]
    set free [expr {1.0 - [dict get $::env(LAYER_ADJUSTMENTS) $name]}]
    set rail [expr {($::env(FOLLOWPIN_WIDTH) + $clearance) / $row}]
    if {[dict exists $closed $name]} {
      set over_sram 0.0
    } elseif {$name eq "Metal5"} {
      set over_sram [expr {1.0 - 2 * ($strap_width + $clearance) / $strap_pitch}]
    } else {
      set over_sram 1.0
    }
    dict set terms $name [list $pitch $free $rail $over_sram]
  }
  return $terms
}

proc corridor_capacity {layout terms x} {
  lassign [dict get $layout strip] bottom top
  lassign [dict get $layout sram_size] sram_width sram_height
  set covered 0.0
  dict for {index place} [dict get $layout slice] {
    set left [lindex $place 0]
    if {$x > $left && $x < $left + $sram_width} {
      set covered [expr {$covered + $sram_height}]
    }
  }
  set open [expr {$top - $bottom - $covered}]
  set capacity {}
  dict for {name term} $terms {
    lassign $term pitch free rail over_sram
    set tracks [expr {$open / $pitch * $free * (1.0 - $rail) + $covered / $pitch * $free * $over_sram}]
    dict set capacity $name $tracks
  }
  return $capacity
}

# BUDGET
# The worst cut of a layout: the highest demand over capacity, its place,
# and the demand and tracks there.
proc corridor_check {layout nets bin} {
  set terms [corridor_layer_terms]
  set demand [corridor_demand $layout $nets $bin]
  set worst [list 0.0 0 0 {}]
  set profile {}
  set index 0
  foreach need $demand {
    set x [expr {$index * $bin}]
    incr index
    set capacity [corridor_capacity $layout $terms $x]
    set total [tcl::mathop::+ {*}[dict values $capacity]]
    set ratio [expr {$total > 0 ? $need / $total : 1e9}]
    lappend profile [list $x $need $capacity]
    if {$ratio > [lindex $worst 0]} {
      set worst [list $ratio $x $need $capacity]
    }
  }
  return [list $worst $profile]
}

# Core area that remains for rows once the quadrants, the slices and their
# halos are cut out.
proc corridor_free_area {layout} {
  lassign [dict get $layout core] x0 y0 x1 y1
  set halo $::env(MACRO_HALO)
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  lassign [dict get $layout quadrant_size] width height
  dict for {index place} [dict get $layout quadrant] {
    set area [expr {$area - ($width + 2 * $halo) * ($height + $halo)}]
  }
  lassign [dict get $layout sram_size] width height
  dict for {index place} [dict get $layout slice] {
    set area [expr {$area - ($width + 2 * $halo) * ($height + 2 * $halo)}]
  }
  return $area
}

# The first step whose width holds the quadrant row.
proc corridor_first_step {} {
  set quadrant [top_master $::env(QUADRANT_NAME)]
  set width [expr {4 * [flow_um [$quadrant getWidth]] + 3 * $::env(QUADRANT_CHANNEL) + 2 * $::env(CORE_MARGIN_X)}]
  return [expr {int(ceil($width / 2.0 / [corridor_step] - 1e-9))}]
}

# The smallest step at which the quadrant row, the cluster, the cells and
# every cut fit. Returns the layout with its budget.
proc corridor_plan {nets cell_area} {
  set bin $::env(CORRIDOR_BIN)
  set first [corridor_first_step]
  set tried {}
  for {set count $first} {$count < $first + 400} {incr count} {
    set layout [corridor_layout $count]
    lassign [dict get $layout strip] bottom top
    lassign [dict get $layout south_span] - south_high
    set reasons {}
    if {$top - [dict get $layout cluster_top] < 2 * $::env(MACRO_HALO)} {
      lappend reasons cluster
    }
    if {$south_high + 2 * $::env(MACRO_HALO) > [lindex [dict get $layout slice 3] 0]} {
      lappend reasons pins
    }
    set utilization [expr {100.0 * $cell_area / [corridor_free_area $layout]}]
    if {$utilization > $::env(TOP_UTILIZATION)} {
      lappend reasons area
    }
    lassign [corridor_check $layout $nets $bin] worst profile
    if {[lindex $worst 0] > 1.0} {
      lappend reasons corridor
    }
    lappend tried [list $count [lindex [dict get $layout die] 2] [lindex [dict get $layout die] 3] \
      [expr {$top - $bottom}] [lindex $worst 0] $utilization $reasons]
    if {![llength $reasons]} {
      dict set layout needed [corridor_strip_needed $layout $nets $bin]
      dict set layout worst $worst
      dict set layout profile $profile
      dict set layout tried $tried
      dict set layout utilization $utilization
      return $layout
    }
  }
  error "no die up to step $count fits: [lindex $tried end]"
}

# The lowest strip, in whole rows above the event buffer and its halo, whose
# cuts all pass at this die width, with its worst cut.
proc corridor_strip_needed {layout nets bin} {
  set row [flow_um [[flow_site] getHeight]]
  lassign [dict get $layout strip] bottom top
  set low [expr {int(ceil(([dict get $layout cluster_top] + 2 * $::env(MACRO_HALO) - $bottom) / $row))}]
  set high [expr {int(floor(($top - $bottom) / $row))}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    dict set layout strip [list $bottom [expr {$bottom + $middle * $row}]]
    if {[lindex [corridor_check $layout $nets $bin] 0 0] <= 1.0} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  dict set layout strip [list $bottom [expr {$bottom + $low * $row}]]
  return [list [expr {$low * $row}] [lindex [corridor_check $layout $nets $bin] 0]]
}

# REPORT
proc corridor_report {layout nets path shapeless} {
  set out [open $path w]
  lassign [dict get $layout die] - - width height
  lassign [dict get $layout strip] bottom top
  lassign [dict get $layout quadrant_size] quadrant_width quadrant_height
  puts $out [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" $width $height {*}[dict get $layout core]]
  puts $out [format "quadrant %.2f x %.2f um, row %.2f um with %.2f um channels" \
    $quadrant_width $quadrant_height [dict get $layout row_width] $::env(QUADRANT_CHANNEL)]
  puts $out [format "strip %.2f um (core y %.2f to %.2f), event buffer to y %.2f" \
    [expr {$top - $bottom}] $bottom $top [dict get $layout cluster_top]]
  lassign [dict get $layout needed] needed_strip needed_worst
  lassign $needed_worst ratio x need capacity
  puts $out [format "lowest strip that holds the event buffer and passes every cut: %.2f um, worst cut then at x = %.1f um: %d nets on %.0f tracks (%.1f%%)" \
    $needed_strip $x $need [tcl::mathop::+ {*}[dict values $capacity]] [expr {100.0 * $ratio}]]
  puts $out [format "standard cells at %.1f%% of the free rows" [dict get $layout utilization]]
  puts $out "quadrant pins without a shape, taken at the quadrant's centre: $shapeless"
  puts $out ""
  puts $out "steps tried: step, die width, die height, strip, worst demand over tracks, utilization, what failed"
  foreach trial [dict get $layout tried] {
    lassign $trial count die_width die_height strip ratio utilization reasons
    puts $out [format "  %4d %9.2f %9.2f %8.2f %6.2f %6.1f%% %s" $count $die_width $die_height $strip $ratio $utilization $reasons]
  }
  puts $out ""
  set names [dict keys [lindex [dict get $layout profile] 0 2]]
  puts $out [format "%-34s %9s %7s %s" "cut" "x (um)" "nets" [join [lmap name $names {format "%9s" $name}] " "]]
  foreach {label x} [corridor_cuts $layout] {
    set entry [corridor_at $layout $x]
    lassign $entry at need capacity
    set total [tcl::mathop::+ {*}[dict values $capacity]]
    set columns [lmap name $names {format "%9.0f" [dict get $capacity $name]}]
    puts $out [format "%-34s %9.1f %7d %s  total %6.0f  used %5.1f%%" $label $at $need [join $columns " "] $total [expr {100.0 * $need / $total}]]
  }
  lassign [dict get $layout worst] ratio x need capacity
  puts $out [format "worst cut at x = %.1f um: %d nets on %.0f tracks (%.1f%%)" \
    $x $need [tcl::mathop::+ {*}[dict values $capacity]] [expr {100.0 * $ratio}]]
  puts $out ""
  puts $out "nets through the worst cut, by what they carry"
  set counts [corridor_breakdown $layout $nets $x]
  foreach label [lsort [dict keys $counts]] {
    puts $out [format "  %-30s %5d" $label [dict get $counts $label]]
  }
  puts $out [format "  %-30s %5d" "clock trunk and top chains" [expr {$::env(CLOCK_TRACKS) + $::env(SCAN_TRACKS)}]]
  close $out

  set csv [open [file rootname $path].csv w]
  puts $csv "x_um,nets,[join $names ,]"
  foreach entry [dict get $layout profile] {
    lassign $entry x need capacity
    puts $csv "$x,$need,[join [lmap name $names {format %.1f [dict get $capacity $name]}] ,]"
  }
  close $csv
}

# The cuts that the report lists: each channel, the edges of each pair and
# the centre, each taken just inside the region it names.
proc corridor_cuts {layout} {
  lassign [dict get $layout quadrant_size] quadrant_width
  lassign [dict get $layout sram_size] sram_width
  set cuts {}
  for {set index 0} {$index < 3} {incr index} {
    set x [expr {[lindex [dict get $layout quadrant $index] 0] + $quadrant_width + $::env(QUADRANT_CHANNEL) / 2}]
    lappend cuts "channel u_quadrant_$index/[expr {$index + 1}]" $x
  }
  set west [lindex [dict get $layout slice 3] 0]
  set east [lindex [dict get $layout slice 1] 0]
  set inside [expr {2 * $::env(CORRIDOR_BIN)}]
  lappend cuts "west pair, west edge" [expr {$west + $inside}] "west pair, east edge" [expr {$west + $sram_width - $inside}]
  lappend cuts "centre" [dict get $layout centre]
  lappend cuts "east pair, west edge" [expr {$east + $inside}] "east pair, east edge" [expr {$east + $sram_width - $inside}]
  return $cuts
}

proc corridor_at {layout x} {
  set best ""
  foreach entry [dict get $layout profile] {
    if {$best eq "" || abs([lindex $entry 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $entry
    }
  }
  return $best
}
