source flow/scripts/flow_util.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set name [$block getName]
set raw $::env(FLOW_OUTPUT).raw
write_abstract_lef -bloat_occupied_layers $raw

set die [$block getDieArea]
set width [flow_um [$die dx]]
set height [flow_um [$die dy]]

# SUPPLY PINS
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend pins [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
      }
    }
  }
}

# TopMetal1 outside the pins and their spacing, in slabs between the x
# edges of those clearances.
proc open_between_pins {pins width height clearance} {
  set pins [lmap pin $pins {
    lassign $pin x0 y0 x1 y1
    list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
  }]
  set edges [list 0.0 $width]
  foreach pin $pins {
    lappend edges [expr {max(0.0, [lindex $pin 0])}] [expr {min($width, [lindex $pin 2])}]
  }
  set edges [lsort -real -unique $edges]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend covered [list $y0 $y1]
      }
    }
    set bottom 0.0
    foreach span [lsort -real -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend rects [list $left $bottom $right $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < $height} {
      lappend rects [list $left $bottom $right $height]
    }
  }
  return $rects
}

# OBSTRUCTIONS
# The quadrant routes Metal1 to Metal5 and brings its supply up to
# TopMetal1, so all of these are closed. Layers that the database already
# uses keep the abstract's own obstruction, which leaves the pin margin
# open. On TopMetal1 only the supply pins and their spacing stay open, so
# that the top's TopMetal2 straps can reach them and its TopMetal1 straps
# keep off.
set handle [open $raw]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set stop [string first "\n  END\n" $text $start]
if {$start < 0 || $stop < 0} {
  error "no obstructions in the abstract of $name"
}
set kept {}
foreach {- layer rects} [regexp -all -inline {LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)} [string range $text $start $stop]] {
  dict set kept $layer $rects
}
set obstructions ""
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstructions "    LAYER $layer ;\n"
  if {[dict exists $kept $layer]} {
    append obstructions [dict get $kept $layer]
  } else {
    append obstructions [format "     RECT  0 0 %.3f %.3f ;\n" $width $height]
  }
}
append obstructions "    LAYER TopMetal1 ;\n"
if {[llength $pins]} {
  set spacing [flow_um [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]]
  set rects [open_between_pins $pins $width $height $spacing]
} else {
  set rects [list [list 0 0 $width $height]]
}
foreach rect $rects {
  append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
}
set text "[string range $text 0 [expr {$start + 6}]]$obstructions[string range $text [expr {$stop + 1}] end]"

set handle [open $::env(FLOW_OUTPUT) w]
puts -nonewline $handle $text
close $handle
file delete $raw
puts [format "abstract of %s: %.2f x %.2f um, %d supply pin shapes on TopMetal1" $name $width $height [llength $pins]]
