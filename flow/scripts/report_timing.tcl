source flow/scripts/flow_util.tcl
set_thread_count $::env(NUM_CORES)

# One corner and one mode a session, as sign-off times them.
read_db $::env(FLOW_INPUT)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set mode $::env(REPORT_MODE)
read_sdc $::env([dict get {func SDC_FILE shift SHIFT_SDC_FILE} $mode])
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set stem $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_INPUT)]]_${mode}_slow
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 > ${stem}_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 > ${stem}_hold.rpt

set summary [open ${stem}_summary.txt w]
puts $summary "mode $mode corner slow_1p08V_125C parasitics placement estimate"
puts $summary [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $summary "setup_failing_endpoints [llength $failing]"

# PORT PATHS
foreach {label selector} [list input_ports [list -from [all_inputs]] output_ports [list -to [all_outputs]]] {
  foreach delay {max min} {
    set path [lindex [find_timing_paths {*}$selector -path_delay $delay -sort_by_slack] 0]
    if {$path ne ""} {
      puts $summary [format "%s %s %.3f %s -> %s" $label $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# MACRO PATHS
foreach macro [flow_macros] {
  set name [$macro getName]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set line $name
  foreach {label selector delay} [list read [list -through $outputs] max write [list -to $inputs] max \
      input_hold [list -to $inputs] min] {
    set path [lindex [find_timing_paths {*}$selector -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      append line " $label none"
    } else {
      append line [format " %s %.3f" $label [get_property $path slack]]
    }
  }
  puts $summary $line
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${stem}_summary.txt
exec cat ${stem}_summary.txt >@ stdout
