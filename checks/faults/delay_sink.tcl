read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]

set victim "NULL"
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "no scan flop"
}
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$victim getLocation] x y
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master "fault_clock_delay_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "fault_clock_delay_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
$clock_pin connect $net
puts "Delayed the clock of [$victim getName] by 12 buffers"
write_db $::env(FAULT_OUTPUT)
