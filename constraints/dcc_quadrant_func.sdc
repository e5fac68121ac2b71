# CLOCKS
create_clock -name clk_core -period 7.299 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable low. The flow reads this file with
# flow_scan_free set to 1, so that placement and repair also see the shift paths.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT LOADS
# The block's timing views are written without the driving cell, which
# write_timing_model would count into every arc.
if {![info exists ::flow_timing_view] || !$::flow_timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every port meets a top register, so the top keeps 40% of the period on each side.
# The earliest input is that register's fastest clock to Q (0.106 ns at the fast
# corner), and an output must outlast its hold time (0.05 ns at most).
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk_core] period]
set outside [at_mean_arrival clk_core]
set top_share 0.4

# Reset, scan and configuration
set control_inputs [get_ports {rst_core_n scan_en scan_in[*] cfg_quadrant[*] cfg_window[*] cfg_expiry[*] now[*]}]
set_input_delay {*}$outside -max [expr {$top_share * $period}] $control_inputs
set_input_delay {*}$outside -min 0.1 $control_inputs
set_output_delay {*}$outside -max [expr {$top_share * $period}] [get_ports {scan_out[*] stat_* now_hold}]
set_output_delay {*}$outside -min -0.05 [get_ports {scan_out[*] stat_* now_hold}]

# Hit interface
set_input_delay {*}$outside -max [expr {$top_share * $period}] [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$outside -max [expr {$top_share * $period}] [get_ports hit_ready]
set_output_delay {*}$outside -min -0.05 [get_ports hit_ready]

# Event interface
set_input_delay {*}$outside -max [expr {$top_share * $period}] [get_ports event_ready]
set_input_delay {*}$outside -min 0.1 [get_ports event_ready]
set_output_delay {*}$outside -max [expr {$top_share * $period}] [get_ports {event_valid event_data[*]}]
set_output_delay {*}$outside -min -0.05 [get_ports {event_valid event_data[*]}]
