# FUNCTIONAL MODE
# The flow times both modes in one session: the functional constraints with
# test_mode and scan_en left free, and scan_clk through both clock muxes.
set ::flow_scan_free 1
set ::flow_test_free 1
source constraints/dcc_top_func.sdc

# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.22 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}
# Each clock mux passes either its functional clock or scan_clk, never both.
set_clock_groups -physically_exclusive -group {clk_core pclk} -group {scan_clk}

# BETWEEN THE TWO TREES
# While shifting, the APB handshake's crossings are scan_clk paths between
# the two trees. Their D pins are not selected then, as in the shift mode's
# own constraints. The functional exceptions above cover the synchronizers.
set shift_apb_loads [matching_cells {u_register_file/read_data_held[* u_register_file/error_held$* u_register_file/accept$*
  u_register_file/window[* u_register_file/expiry[* u_register_file/u_window_gate/u_cell u_register_file/u_expiry_gate/u_cell}]
set shift_core_loads [matching_cells {u_apb_slave/prdata[* u_apb_slave/pslverr$*}]
set_false_path -hold -from $apb_held -to $shift_apb_loads
set_false_path -hold -from $core_held -to $shift_core_loads

# SCAN ENABLE
# The functional constraints time scan_en against clk_core, but it also
# reaches the pclk registers, which take it with chain 9's own budget.
set_input_delay {*}$apb_edge -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
# scan_en changes only between shift and capture, which the tester paces at
# the shift period, so its paths get five core periods (36.5 ns of the
# 40 ns shift period) for setup. Neither of the sign-off modes times it.
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]

# LOCKUP LATCHES
# With both clocks through the muxes, OpenSTA starts a lockup latch's output
# path at its largest borrow, which the functional constraints alone do not.
# Their D arrives long before they open, so they borrow nothing.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_time_borrow 0 $lockups
}
