source [file join [file dirname [info script]] check_util.tcl]

if {[catch {
  set mode [setting CHECK_MODE]
  set corner [setting CHECK_CORNER]
  set top [setting CHECK_TOP]
  set label "$top $mode $corner"

  # NETLISTS AND LIBERTY
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  foreach netlist [setting CHECK_NETLISTS] {
    read_verilog $netlist
  }
  link_design $top
  set instances [listed CHECK_BLOCK_INSTANCES]
  foreach instance $instances {
    if {[llength [get_cells -quiet $instance]] != 1} {
      error "no instance $instance in $top"
    }
  }
  puts "$label: [llength [get_cells -hierarchical *]] instances, [llength $instances] hardened blocks linked in"

  # PARASITICS
  read_spef [setting CHECK_SPEF]
  foreach instance $instances {
    read_spef -path $instance [setting CHECK_BLOCK_SPEF]
  }
  # A driver whose net has no load needs no parasitics, as with an unused
  # input port.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report: $annotation"
  }
  set section ""
  set unannotated {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set object [sta::find_pin $name]
    if {$object eq "NULL" || $object eq ""} {
      error "no pin $name"
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $object] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  verdict [expr {[llength $unannotated] == 0 && $partial == 0}] "$label parasitics" \
    [format "%s and %d block instances, %d loaded drivers without parasitics%s, %d partly without, %d unloaded" \
      [file tail [setting CHECK_SPEF]] [llength $instances] [llength $unannotated] \
      [expr {[llength $unannotated] ? " (first [lindex $unannotated 0])" : ""}] $partial $unloaded]

  # CONSTRAINTS
  read_clocks [setting CHECK_SDC]

  # SLACK
  puts "note: $label setup covers every late check (setup, recovery, gating, max delay), hold every early one"
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      verdict 0 "$label $check" "no constrained path"
      continue
    }
    set endpoints 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      incr endpoints
    }
    verdict [expr {$worst >= 0}] "$label $check" \
      [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $worst $total $endpoints]
    if {$worst < 0} {
      report_checks -path_delay $side -group_path_count 3 -format end
    }
  }
} message]} {
  verdict 0 "flat timing [setting CHECK_TOP unknown] [setting CHECK_MODE unknown] [setting CHECK_CORNER unknown]" \
    "could not run: $message"
}

finish
