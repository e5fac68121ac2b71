read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]

set widest {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getDX] > [$sbox getDY]} {
        if {$widest eq "" || [$sbox getDY] > [[lindex $widest 1] getDY]} {
          set widest [list $swire $sbox]
        }
      }
    }
  }
}
if {$widest eq ""} {
  error "no horizontal TopMetal2 strap"
}
lassign $widest swire sbox
set bottom [expr {[$sbox yMax] + 4 * $dbu}]
odb::dbSBox_create $swire $layer [$sbox xMin] $bottom [$sbox xMax] [expr {$bottom + [$sbox getDY]}] STRIPE
puts [format "Added a %.2f um line 4 um above the strap of %s at y = %.2f um" \
  [expr {double([$sbox getDY]) / $dbu}] [[$swire getNet] getName] [expr {double([$sbox yMin]) / $dbu}]]
write_db $::env(FAULT_OUTPUT)
