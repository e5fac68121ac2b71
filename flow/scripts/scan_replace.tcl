source flow/scripts/flow_util.tcl
flow_open
set block [ord::get_db_block]

# SCAN CELLS
# OpenROAD's scan_replace swaps every flop for its scan twin and keeps its
# name. It must run before the power grid, since it crashes on IHP after.
scan_replace

# SCAN ENABLE
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

set flops 0
set scan_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  incr flops
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr scan_cells
  if {[$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $enable_net
  }
}
puts "Scan cells: $scan_cells of $flops sequential cells"
if {$scan_cells == 0} {
  error "scan_replace left no scan cells"
}

flow_save
