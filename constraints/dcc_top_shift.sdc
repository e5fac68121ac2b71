# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.22 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The shift mode holds test_mode high, so both clock muxes pass scan_clk and
# the reset synchronizers hold their outputs released.
set_case_analysis 1 [get_ports test_mode]
# The shift mode holds the scan enable high, so every scan flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SCAN PORTS
# The tester keeps 40% of the shift period on each side.
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]
set_input_delay {*}$shift_edge -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_edge -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_edge -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds these while it shifts. They still reach the D pins of scan
# flops, so they keep the same budget as the scan ports.
set held_inputs [get_ports {hit_valid hit_data[*] event_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set held_outputs [get_ports {hit_ready event_valid event_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$shift_edge -max 16.0 $held_inputs
set_input_delay {*}$shift_edge -min 0.0 $held_inputs
set_output_delay {*}$shift_edge -max 16.0 $held_outputs
set_output_delay {*}$shift_edge -min 0.0 $held_outputs

# RESETS
# Both resets stay asynchronous inputs here. They reach only synchronizers,
# and their wires are bounded by one core period as in the functional mode.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# The synchronizers take care of hold, so only the bound above is kept.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# BETWEEN THE TWO TREES
# Both clock muxes pass scan_clk here, so the APB handshake's crossings
# become scan_clk paths between the pclk and clk_core trees, which are not
# balanced against each other. Scan flops check hold on D even while scan_en
# selects the scan input, and no chain steps from one tree to the other, so
# these paths carry nothing in this mode. Setup stays timed at the shift
# period.
proc matching_cells {patterns} {
  foreach pattern $patterns {
    if {![llength [get_cells -quiet $pattern]]} {
      error "no cell matches $pattern"
    }
  }
  return [get_cells $patterns]
}
set request [matching_cells {u_apb_slave/request$*}]
set request_sync [matching_cells {u_register_file/u_request_sync/stages[0]*}]
set acknowledge [matching_cells {u_register_file/acknowledge$*}]
set acknowledge_sync [matching_cells {u_apb_slave/u_acknowledge_sync/stages[0]*}]
set apb_held [matching_cells {u_apb_slave/address_held[* u_apb_slave/write_held$* u_apb_slave/write_data_held[*}]
set apb_held_loads [matching_cells {u_register_file/read_data_held[* u_register_file/error_held$* u_register_file/accept$*
  u_register_file/window[* u_register_file/expiry[* u_register_file/u_window_gate/u_cell u_register_file/u_expiry_gate/u_cell}]
set core_held [matching_cells {u_register_file/read_data_held[* u_register_file/error_held$*}]
set core_held_loads [matching_cells {u_apb_slave/prdata[* u_apb_slave/pslverr$*}]

# D of the core's request synchronizer is not selected while shifting.
set_false_path -hold -from $request -to $request_sync
# D of the pclk side's acknowledge synchronizer is not selected while shifting.
set_false_path -hold -from $acknowledge -to $acknowledge_sync
# D of the core registers that take the held transfer is not selected while
# shifting.
set_false_path -hold -from $apb_held -to $apb_held_loads
# D of the pclk registers that take the held read data and error flag is not
# selected while shifting.
set_false_path -hold -from $core_held -to $core_held_loads
