source flow/top/top_timing.tcl
top_open
estimate_parasitics -placement
set block [ord::get_db_block]

# PORT BUFFERS
# buffer_ports leaves out the clock inputs, so each clock port gets its
# buffer by insert_buffer, at the pin.
buffer_ports -inputs -outputs
foreach name {clk_core pclk scan_clk} {
  set port [$block findBTerm $name]
  lassign [$port getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {max($x, [$core xMin])}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(PORT_BUFFER) \
    -location [list [flow_um $x] [flow_um $y]] -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# ELECTRICAL REPAIR
top_repair_design
report_design_area

estimate_parasitics -placement
top_reports resize "placement estimate"

flow_save
