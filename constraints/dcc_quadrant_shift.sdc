# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds the scan enable high. The port clk_core carries the scan clock.
set_case_analysis 1 [get_ports scan_en]

# PORT LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every port meets a top register, so the top keeps 40% of the period on each side.
# The earliest input is that register's fastest clock to Q (0.106 ns at the fast
# corner), and an output must outlast its hold time (0.05 ns at most).
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks scan_clk] period]
set outside [at_mean_arrival scan_clk]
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
