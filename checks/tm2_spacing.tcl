source [file join [file dirname [info script]] check_util.tcl]

# Boxes of a via on one layer, placed at x y.
proc via_boxes {via layer x y owner} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner]
    }
  }
  return $boxes
}

# Routed segments and vias of a net's regular wire on one layer. Segments
# take the layer's default width, or the width of the wire's rule.
proc wire_boxes {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  # One decoder serves every net. Deleted after each net, it crashed OpenROAD
  # with a double free on the routed top of top-route-6.
  global wire_decoder
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set decoder $wire_decoder
  $decoder begin $wire
  set current NULL
  set point {}
  set half [expr {[$layer getWidth] / 2}]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set current [$decoder getLayer]
      set point {}
      set half [expr {[$current getWidth] / 2}]
      if {$opcode == $odb::dbWireDecoder_JUNCTION} {
        set point [lrange [$decoder getPoint] 0 1]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [[$decoder getRule] getLayerRule $current]
      if {$rule ne "NULL"} {
        set half [expr {[$rule getWidth] / 2}]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set next [lrange [$decoder getPoint] 0 1]
      if {$point ne "" && $current eq $layer} {
        lassign $point x0 y0
        lassign $next x1 y1
        lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [$net getName]]
      }
      set point $next
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$point ne ""} {
        lappend boxes {*}[via_boxes $via $layer {*}$point [$net getName]]
      }
      set current [expr {[$via getTopLayer] eq $current ? [$via getBottomLayer] : [$via getTopLayer]}]
      set half [expr {[$current getWidth] / 2}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT && $current eq $layer && $point ne ""} {
      lassign [$decoder getRect] dx0 dy0 dx1 dy1
      lassign $point x y
      lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] [$net getName]]
    }
  }
  return $boxes
}

if {[catch {
  set database [setting CHECK_DB]
  read_db $database
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer [setting CHECK_LAYER TopMetal2]]
  set dbu [$block getDbUnitsPerMicron]
  set wide_um [setting CHECK_WIDE_UM 5.0]
  set space_um [setting CHECK_SPACE_UM 5.0]
  set run_um [setting CHECK_RUN_UM 50.0]
  puts "database $database, [$layer getName]: lines wider than $wide_um um keep $space_um um over a parallel run of more than $run_um um"

  # SHAPES
  set special {}
  set regular {}
  set pins {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lappend special {*}[via_boxes $via $layer {*}[$sbox getViaXY] [$net getName]]
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend special [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
        }
      }
    }
    lappend regular {*}[wire_boxes $net $layer]
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$term getName]]
        }
      }
    }
  }

  # Macro geometry on this layer is not read here, so its presence fails.
  set macro_shapes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        incr macro_shapes
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} {
            incr macro_shapes
          }
        }
      }
    }
  }
  set boxes [concat $special $regular $pins]
  verdict [expr {[llength $boxes] > 0 && $macro_shapes == 0}] "[$layer getName] shapes read" \
    "[llength $special] special, [llength $regular] regular, [llength $pins] pin boxes, $macro_shapes in cell masters"

  # WIDE LINES
  # Shapes inside a wide line can be no nearer to anything than the line is.
  set wide_limit [expr {round($wide_um * $dbu)}]
  # A pin drawn over its strap is the same shape twice.
  set unique {}
  foreach box $boxes {
    dict set unique [lrange $box 0 3] $box
  }
  set wide {}
  set rest {}
  foreach box [dict values $unique] {
    lassign $box x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) > $wide_limit} {
      lappend wide $box
    } else {
      lappend rest $box
    }
  }
  # Wide lines come first among the others, so a pair of them is taken once.
  set others $wide
  foreach box $rest {
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach line $wide {
      lassign $line lx0 ly0 lx1 ly1
      if {$x0 >= $lx0 && $y0 >= $ly0 && $x1 <= $lx1 && $y1 <= $ly1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend others $box
    }
  }

  # FACING PAIRS
  set space_limit [expr {round($space_um * $dbu)}]
  set run_limit [expr {round($run_um * $dbu)}]
  set violations {}
  set nearest {}
  for {set index 0} {$index < [llength $wide]} {incr index} {
    lassign [lindex $wide $index] lx0 ly0 lx1 ly1 line_owner
    foreach box [lrange $others [expr {$index + 1}] end] {
      lassign $box x0 y0 x1 y1 owner
      set gap_x [expr {max($x0 - $lx1, $lx0 - $x1)}]
      set gap_y [expr {max($y0 - $ly1, $ly0 - $y1)}]
      if {$gap_x > 0 && $gap_y < 0} {
        set gap $gap_x
        set run [expr {min($y1, $ly1) - max($y0, $ly0)}]
      } elseif {$gap_y > 0 && $gap_x < 0} {
        set gap $gap_y
        set run [expr {min($x1, $lx1) - max($x0, $lx0)}]
      } else {
        continue
      }
      if {$run <= $run_limit} {
        continue
      }
      set where [format "%s (%.2f, %.2f) and %s (%.2f, %.2f), run %.1f um" $line_owner \
        [expr {double($lx0) / $dbu}] [expr {double($ly0) / $dbu}] $owner \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($run) / $dbu}]]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $where]
      }
      if {$gap < $space_limit} {
        lappend violations [list $gap $where]
      }
    }
  }
  if {$nearest eq ""} {
    set figure "[llength $wide] wide lines, no pair with a parallel run over $run_um um"
  } else {
    set figure [format "%d wide lines, nearest %.3f um between %s, pairs under %.1f um: %d" \
      [llength $wide] [expr {double([lindex $nearest 0]) / $dbu}] [lindex $nearest 1] \
      $space_um [llength $violations]]
  }
  verdict [expr {[llength $wide] > 0 && [llength $violations] == 0}] "TM2.bR" $figure
  foreach violation [lrange [lsort -integer -index 0 $violations] 0 4] {
    puts [format "note: %.3f um between %s" [expr {double([lindex $violation 0]) / $dbu}] [lindex $violation 1]]
  }
} message]} {
  verdict 0 "TM2.bR" "could not run: $message"
}

finish
