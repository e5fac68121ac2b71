read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

set area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] eq "CORE_SPACER"} {
    continue
  }
  set size [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  set area [expr {$area + $size}]
  if {[string match sg13g2_dlygate* [$cell getName]]} {
    set hold_area [expr {$hold_area + $size}]
  }
}

# Added cells count on both sides of the share.
set added [expr {int(ceil((0.12 * $area - $hold_area) / (0.88 * $cell_area)))}]
for {set index 0} {$index < $added} {incr index} {
  odb::dbInst_create $block $master "hold[expr {900000 + $index}]"
}
puts "Added $added delay cells to [format %.0f $hold_area] um2 of hold buffers in [format %.0f $area] um2"
write_db $::env(FAULT_OUTPUT)
