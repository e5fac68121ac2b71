source flow/scripts/flow_util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(HANDOFF_ODB)
set design $::env(DESIGN_NAME)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
file mkdir $out

proc handoff_note {path note {close ""}} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set handle [open $path.partial w]
  puts $handle "$note Written by flow/scripts/handoff_views.tcl from $::env(HANDOFF_ODB) $close"
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.partial $path
}

proc handoff_ns {value} {
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return $value
}

# Worst slack and total negative slack, the worst path to every endpoint, and
# the worst path from every input, for setup and hold. The slack property of
# a port does not serve here: on ports without a constrained path it reads
# INF or a stale figure, depending on the order of the constraints.
proc handoff_timing {path} {
  report_clock_properties > $path
  foreach side {max min} {
    report_worst_slack -$side -digits 4 >> $path
    report_tns -$side -digits 4 >> $path
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 >> $path
  }
  set handle [open $path a]
  foreach port [all_inputs] {
    foreach side {max min} {
      set paths [find_timing_paths -from $port -path_delay $side]
      set slack [expr {[llength $paths] ? [handoff_ns [get_property [lindex $paths 0] slack]] : "none"}]
      puts $handle "[get_full_name $port] $side $slack"
    }
  }
  close $handle
}

# ABSTRACT
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  handoff_note $out/$design.lef "#"
  exit
}

# CONSTRAINTS
# The mode's own constraints, as signed off: the scan enable held and the
# driving cells in place. The written file must time the design exactly as
# the source does.
if {$view in {sdc sdc_verify}} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  set mode [regsub {^.*_(\w+)\.sdc$} $::env(HANDOFF_SDC) {\1}]
  set written $out/${design}_$mode.sdc
  set timing $::env(LOG_DIR)/${design}_sdc_${mode}_timing
  set ::clock_tree_built 1
  if {$view eq "sdc"} {
    read_sdc $::env(HANDOFF_SDC)
    handoff_timing $timing.source.txt
    write_sdc -digits 6 -no_timestamp $written.partial
    file rename -force $written.partial $written
    handoff_note $written "#" "with $::env(HANDOFF_SDC)"
    exit
  }
  read_sdc $written
  handoff_timing $timing.written.txt
  # Warnings are left out. The top's source prints a clock period warning
  # that its written file does not, with the same timing. Lines are compared
  # sorted, since endpoints of equal slack may be listed in either order.
  foreach side {source written} {
    set handle [open $timing.$side.txt]
    set text($side) [join [lsort [split [regsub -all -line {^\[WARNING .*\n} [read $handle] {}] "\n"]] "\n"]
    close $handle
  }
  if {$text(source) ne $text(written) || $text(source) eq ""} {
    puts stderr "$written times the design differently from $::env(HANDOFF_SDC), see $timing.*.txt"
    file delete $written
    exit 1
  }
  puts "$written times the design as $::env(HANDOFF_SDC) does"
  exit
}

# TIMING VIEW
# One corner a session, with only that corner's Liberty loaded. The arcs must
# not include the ports' driving cell, which the top's constraints set
# unconditionally, so set_driving_cell does nothing while they are read. The
# scan enable stays free, so that the view keeps the shift paths.
foreach lib $::env([string toupper $view]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::flow_scan_free 1
set ::flow_timing_view 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
read_spef $::env(HANDOFF_FINAL)/${design}_$view.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
handoff_note $out/${design}_$view.lib "/*" "and ${design}_$view.spef */"
