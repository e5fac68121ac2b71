yosys -import

# NETLIST
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}
read_verilog $::env(COUNT_NETLIST)
hierarchy -top $::env(DESIGN_NAME)
flatten

# COUNTS
proc cell_count {args} {
  set listed [string trim [tee -q -s result.string select -list {*}$args]]
  if {$listed eq ""} {
    return 0
  }
  return [llength [split $listed "\n"]]
}

set own [cell_count t:sg13g2_*]
set buffers [cell_count t:sg13g2_buf_*]
set ties [cell_count t:sg13g2_tiehi t:sg13g2_tielo]
set flops [cell_count t:sg13g2_df* t:sg13g2_sdf*]
set srams [cell_count t:RM_IHPSG13_*]
set quadrants [cell_count t:$::env(QUADRANT_NAME)]
set estimate 11000

set report [open $::env(COUNT_REPORT) w]
foreach {label value} [list \
    "own cells" $own \
    "buffers" $buffers \
    "tie cells" $ties \
    "own cells without buffers" [expr {$own - $buffers}] \
    "own cells without buffers and ties" [expr {$own - $buffers - $ties}] \
    "flip-flops" $flops \
    "SRAM macros" $srams \
    "quadrant instances" $quadrants \
    "estimate" $estimate] {
  puts $report [format "%-36s %8d" $label $value]
}
puts $report [format "%-36s %8.2f" "without buffers over estimate" [expr {double($own - $buffers) / $estimate}]]
close $report
puts [exec cat $::env(COUNT_REPORT)]
