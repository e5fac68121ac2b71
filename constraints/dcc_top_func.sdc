# CLOCKS
create_clock -name clk_core -period 7.299 [get_ports clk_core]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The functional mode holds test_mode low, so both clock muxes pass their own
# clock. The flow's constraints leave it free and add scan_clk.
if {![info exists ::flow_test_free] || !$::flow_test_free} {
  set_case_analysis 0 [get_ports test_mode]
}
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  # The functional mode holds the scan enable low. The flow reads this file
  # with flow_scan_free set, so that placement and repair see the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# READOUT NEIGHBOR
# clk_core is shared with the neighbor, so its budgets count from the mean
# arrival at our port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set neighbor_inputs [get_ports {hit_valid hit_data[*] event_ready}]
set neighbor_outputs [get_ports {hit_ready event_valid event_data[*]}]
set_input_delay {*}$core_edge -max 3.3 $neighbor_inputs
set_input_delay {*}$core_edge -min 0.0 $neighbor_inputs
set_output_delay {*}$core_edge -max 3.6 $neighbor_outputs
set_output_delay {*}$core_edge -min 0.0 $neighbor_outputs

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 12.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 8 shift clk_core registers and chain 9 the pclk registers. In
# this mode the scan ports carry no data, and each keeps 40% of its clock's
# period outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_edge -max 2.92 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core_edge -min 0.0 [concat $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core_edge -max 2.92 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 10.0 [get_ports {scan_in[9]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_edge -max 10.0 [get_ports {scan_out[9]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[9]}]

# RESETS
# Both resets assert asynchronously and reach only the reset synchronizer of
# their own domain. Their wires are bounded by one core period instead of a
# budget against a clock.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# The synchronizers take care of hold, so only the bound above is kept.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# APB HANDSHAKE
# Request and acknowledge cross through two-flop synchronizers. The held
# address, write flag and write data (pclk) and the held read data and error
# flag (clk_core) are stable from one handshake edge to the next, so they
# cross unsynchronized, qualified by it.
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
set core_reset [matching_cells {u_reset_sync_core/asserted[1]*}]
set core_reset_sync [matching_cells {u_apb_slave/u_core_reset_sync/stages[0]*}]
set apb_held [matching_cells {u_apb_slave/address_held[* u_apb_slave/write_held$* u_apb_slave/write_data_held[*}]
set core_held [matching_cells {u_register_file/read_data_held[* u_register_file/error_held$*}]

# The request reaches the core's synchronizer within one core period.
set_max_delay 7.299 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync ;# hold is the synchronizer's
# The acknowledge reaches the pclk side's synchronizer within one core period.
set_max_delay 7.299 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync ;# hold is the synchronizer's
# The core's synchronized reset reaches the pclk side's flag within one core period.
set_max_delay 7.299 -ignore_clock_latency -from $core_reset -to $core_reset_sync
set_false_path -hold -from $core_reset -to $core_reset_sync ;# hold is the synchronizer's
# The held transfer settles in the core within one core period, well before
# the synchronized request lets the core read it.
set_max_delay 7.299 -ignore_clock_latency -from $apb_held -to [get_clocks clk_core]
set_false_path -hold -from $apb_held -to [get_clocks clk_core] ;# held until the request falls
# The held read data and error flag settle on the pclk side within one core
# period, well before the synchronized acknowledge lets it read them.
set_max_delay 7.299 -ignore_clock_latency -from $core_held -to [get_clocks pclk]
set_false_path -hold -from $core_held -to [get_clocks pclk] ;# held until the next access
