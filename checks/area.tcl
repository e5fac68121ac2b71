source [file join [file dirname [info script]] check_util.tcl]

proc um2 {block dx dy} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($dx) / $dbu * double($dy) / $dbu}]
}

# Standard cells without fill, against the rows, as the floorplan sizes the core.
# Fill fixed at the floorplan keeps a routing channel and covers its rows.
proc utilization {block fill} {
  set cells 0.0
  set rows 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$inst getPlacementStatus] in {FIRM LOCKED}} {
      set rows [expr {$rows - [um2 $block [$master getWidth] [$master getHeight]]}]
      continue
    }
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] in $fill} {
      continue
    }
    set cells [expr {$cells + [um2 $block [$master getWidth] [$master getHeight]]}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um2 $block [$box dx] [$box dy]]}]
  }
  if {$rows == 0.0} {
    error "[$block getName] has no rows"
  }
  return [list $cells $rows [expr {100.0 * $cells / $rows}]]
}

if {[catch {
  set label [setting CHECK_LABEL]
  set fill [setting CHECK_FILL_CELLS]

  # FLOORPLAN
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan [setting CHECK_FLOORPLAN_DB]
  set start_block [[$floorplan getChip] getBlock]
  lassign [utilization $start_block $fill] cells rows start
  set target [setting CHECK_UTILIZATION_PCT none]
  set figure [format "%.2f%% (%.0f um2 of cells in %.0f um2 of rows) at %s" $start $cells $rows \
    [file tail [setting CHECK_FLOORPLAN_DB]]]
  if {$target ne "none"} {
    set tolerance [setting CHECK_UTILIZATION_TOLERANCE]
    verdict [expr {abs($start - $target) <= $tolerance}] "$label starting utilization" \
      [format "%s, target %.1f%% within %.2f points" $figure $target $tolerance]
  } else {
    puts "note: $label starting utilization $figure, the outline is set by the hardened blocks"
  }

  # ROUTED DATABASE
  read_db [setting CHECK_DB]
  set block [ord::get_db_block]
  lassign [utilization $block $fill] cells rows now
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  puts [format "note: %s utilization %.2f%% on %s (%.0f um2 of cells in %.0f um2 of rows), %+.2f points since the floorplan, die %.2f x %.2f um" \
    $label $now [file tail [setting CHECK_DB]] $cells $rows [expr {$now - $start}] $width $height]
  set aspect [setting CHECK_ASPECT none]
  if {$aspect ne "none"} {
    set tolerance [setting CHECK_ASPECT_TOLERANCE_UM]
    verdict [expr {abs($width - $aspect * $height) <= $tolerance}] "$label outline" \
      [format "%.2f x %.2f um, %.4f:1, target %s:1 within %.2f um of width" \
        $width $height [expr {$width / $height}] $aspect $tolerance]
  }

  # HOLD BUFFERS
  # Hold repair names its buffers hold<N>, and only hold repair places delay
  # cells here, so both count.
  set hold_area 0.0
  set hold_count 0
  set by_name 0
  set by_master 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set named [regexp {(^|/)hold[0-9]+$} [$inst getName]]
    set delay_cell [string match sg13g2_dlygate* [$master getName]]
    incr by_name $named
    incr by_master $delay_cell
    if {$named || $delay_cell} {
      incr hold_count
      set hold_area [expr {$hold_area + [um2 $block [$master getWidth] [$master getHeight]]}]
    }
  }
  set hold_limit [setting CHECK_HOLD_PCT]
  set share [expr {100.0 * $hold_area / $cells}]
  verdict [expr {$share <= $hold_limit}] "$label hold buffers" \
    [format "%d cells (%d named hold<N>, %d delay cells), %.0f um2, %.2f%% of %.0f um2 of standard cells, limit %.1f%%" \
      $hold_count $by_name $by_master $hold_area $share $cells $hold_limit]
} message]} {
  verdict 0 "[setting CHECK_LABEL area]" "could not run: $message"
}

finish
