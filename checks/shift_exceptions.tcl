source [file join [file dirname [info script]] check_util.tcl]

# LIBERTY TEXT
proc matching_brace {text open} {
  set depth 0
  set position $open
  while {1} {
    set next_open [string first "\{" $text $position]
    set next_close [string first "\}" $text $position]
    if {$next_close < 0} {
      error "unbalanced Liberty group at offset $open"
    }
    if {$next_open >= 0 && $next_open < $next_close} {
      incr depth
      set position [expr {$next_open + 1}]
    } else {
      incr depth -1
      if {$depth == 0} {
        return $next_close
      }
      set position [expr {$next_close + 1}]
    }
  }
}

# A group body as {attributes groups}, the attributes a dict and each group
# {kind argument body}, both on the first level only.
proc liberty_parse {body} {
  set groups {}
  set rest ""
  set position 0
  while {[regexp -start $position -indices {(\w+)\s*\(([^)]*)\)\s*\{} $body whole kind argument]} {
    set open [lindex $whole 1]
    set close [matching_brace $body $open]
    append rest [string range $body $position [expr {[lindex $whole 0] - 1}]]
    lappend groups [list [string range $body {*}$kind] [string trim [string range $body {*}$argument] " \""] \
      [string range $body [expr {$open + 1}] [expr {$close - 1}]]]
    set position [expr {$close + 1}]
  }
  append rest [string range $body $position end]
  set attributes {}
  foreach {- name value} [regexp -all -inline {(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*);} $rest] {
    set value [string map [list "\\\n" " "] $value]
    dict set attributes $name [string trim $value " \t\n\""]
  }
  return [list $attributes $groups]
}

proc attribute {attributes name default} {
  if {[dict exists $attributes $name]} {
    return [dict get $attributes $name]
  }
  return $default
}

proc liberty_pins {groups} {
  set pins {}
  foreach group $groups {
    lassign $group kind argument body
    if {$kind eq "pin"} {
      dict set pins $argument [lindex [liberty_parse $body] 0]
    }
  }
  return $pins
}

# Value of a Liberty function for the pin values given, 0 or 1.
proc liberty_evaluate {function values} {
  set expression [string map {"*" " && " "&" " && " "+" " || " "|" " || "} $function]
  set expression [regsub -all {[A-Za-z_]\w*} $expression {[dict get $values &]}]
  return [expr [subst $expression]]
}

proc function_pins {function} {
  return [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
}

proc bit_combinations {count} {
  set combinations {}
  for {set value 0} {$value < (1 << $count)} {incr value} {
    set bits {}
    for {set bit 0} {$bit < $count} {incr bit} {
      lappend bits [expr {($value >> $bit) & 1}]
    }
    lappend combinations $bits
  }
  return $combinations
}

# CELL KINDS
# Each master is looked up once in the Liberty text and given a kind:
# scan_flop, clock_gate, buffer, tie, combinational or boundary.
proc master_info {master} {
  global liberty_text master_cache
  if {[info exists master_cache($master)]} {
    return $master_cache($master)
  }
  if {![regexp {^\w+$} $master]} {
    error "unexpected master name $master"
  }
  set pattern [format {cell\s*\(\s*"?%s"?\s*\)\s*\{} $master]
  set found ""
  foreach {path text} $liberty_text {
    if {[regexp -indices $pattern $text whole]} {
      set open [lindex $whole 1]
      set found [string range $text [expr {$open + 1}] [expr {[matching_brace $text $open] - 1}]]
      break
    }
  }
  if {$found eq ""} {
    error "no Liberty cell $master"
  }
  lassign [liberty_parse $found] attributes groups
  set pins [liberty_pins $groups]
  set inputs {}
  set outputs {}
  dict for {pin pin_attributes} $pins {
    switch [attribute $pin_attributes direction ""] {
      input {lappend inputs $pin}
      output {lappend outputs $pin}
    }
  }
  set info [dict create master $master inputs $inputs outputs $outputs kind boundary]
  set state_kinds {}
  foreach group $groups {
    lappend state_kinds [lindex $group 0]
  }

  if {[dict exists $attributes clock_gating_integrated_cell]} {
    set info [clock_gate_info $info $pins $groups]
  } elseif {"test_cell" in $state_kinds && "ff" in $state_kinds} {
    set info [scan_flop_info $info $groups]
  } elseif {[llength $outputs] > 0 &&
            ![llength [lsearch -all -inline -regexp $state_kinds {^(ff|latch|ff_bank|latch_bank|statetable|memory|test_cell)$}]]} {
    set functions {}
    foreach output $outputs {
      lappend functions [attribute [dict get $pins $output] function ""]
    }
    if {"" ni $functions} {
      dict set info kind combinational
      set function [string map {" " "" "(" "" ")" ""} [lindex $functions 0]]
      set input [lindex $inputs 0]
      if {[llength $outputs] == 1 && [llength $inputs] == 0 && $function in {0 1}} {
        dict set info kind tie
        dict set info value $function
      } elseif {[llength $outputs] == 1 && [llength $inputs] == 1 && $function in [list $input "!$input" "$input'"]} {
        dict set info kind buffer
        dict set info inverting [expr {$function ne $input}]
      }
    }
  }
  set master_cache($master) $info
  return $info
}

# The scan pins come from the test_cell view, and the functional next_state
# must reduce to the scan input whenever the scan enable is 1.
proc scan_flop_info {info groups} {
  set next_state ""
  foreach group $groups {
    lassign $group kind argument body
    if {$kind eq "ff"} {
      set next_state [attribute [lindex [liberty_parse $body] 0] next_state ""]
    }
    if {$kind eq "test_cell"} {
      dict for {pin pin_attributes} [liberty_pins [lindex [liberty_parse $body] 1]] {
        switch [attribute $pin_attributes signal_type ""] {
          test_scan_in {dict set info scan_data $pin}
          test_scan_enable {dict set info scan_enable $pin}
        }
      }
    }
  }
  set master [dict get $info master]
  if {![dict exists $info scan_data] || ![dict exists $info scan_enable] || $next_state eq ""} {
    dict set info kind boundary
    dict set info reason "$master has no test_scan_in and test_scan_enable pins or no next_state"
    return $info
  }
  set enable [dict get $info scan_enable]
  set data [dict get $info scan_data]
  set others [lsearch -all -inline -not -exact [function_pins $next_state] $enable]
  foreach bits [bit_combinations [llength $others]] {
    set values [dict create $enable 1]
    foreach pin $others bit $bits {
      dict set values $pin $bit
    }
    if {[liberty_evaluate $next_state $values] != [dict get $values $data]} {
      dict set info kind boundary
      dict set info reason "$master next_state $next_state is not $data with $enable at 1"
      return $info
    }
  }
  dict set info kind scan_flop
  dict set info next_state $next_state
  dict set info deselected [lsearch -all -inline -not -exact $others $data]
  return $info
}

# The statetable must open the gate for every input while the test pin is
# high and the clock low.
proc clock_gate_info {info pins groups} {
  set master [dict get $info master]
  dict for {pin pin_attributes} $pins {
    if {[attribute $pin_attributes clock_gate_test_pin false] eq "true"} {
      dict set info test_enable $pin
    }
    if {[attribute $pin_attributes clock_gate_clock_pin false] eq "true"} {
      dict set info clock $pin
    }
  }
  set table ""
  set columns ""
  foreach group $groups {
    lassign $group kind argument body
    if {$kind eq "statetable"} {
      set columns [lindex [split $argument ","] 0]
      set table [attribute [lindex [liberty_parse $body] 0] table ""]
    }
  }
  if {![dict exists $info test_enable] || ![dict exists $info clock] || $table eq ""} {
    dict set info kind boundary
    dict set info reason "$master has no clock_gate_test_pin, clock_gate_clock_pin or statetable"
    return $info
  }
  set test [dict get $info test_enable]
  set clock [dict get $info clock]
  set columns [string trim $columns " \""]
  set others [lsearch -all -inline -not -regexp $columns "^($test|$clock)\$"]
  set rows {}
  foreach row [split $table ","] {
    lassign [split $row ":"] row_inputs - row_next
    lappend rows [list [string trim $row_inputs] [string trim $row_next]]
  }
  foreach bits [bit_combinations [llength $others]] {
    set values [dict create $test H $clock L]
    foreach pin $others bit $bits {
      dict set values $pin [expr {$bit ? "H" : "L"}]
    }
    set matched 0
    foreach row $rows {
      lassign $row row_inputs row_next
      set applies 1
      foreach column $columns level $row_inputs {
        if {$level ne "-" && $level ne [dict get $values $column]} {
          set applies 0
        }
      }
      if {!$applies} {
        continue
      }
      incr matched
      if {$row_next ne "H"} {
        dict set info kind boundary
        dict set info reason "$master statetable row '$row_inputs : $row_next' closes with $test high"
        return $info
      }
    }
    if {$matched == 0} {
      dict set info kind boundary
      dict set info reason "$master statetable leaves $values undefined"
      return $info
    }
  }
  dict set info kind clock_gate
  dict set info deselected $others
  return $info
}

# NETLIST
proc cell_of {pin} {
  return [get_cells -of_objects $pin]
}

proc pin_master {pin} {
  return [master_info [get_property [cell_of $pin] ref_name]]
}

# Source of a pin through buffers and inverters, as {kind name inversions
# value} with kind port, tie, cell or none, and value the tie cell's own.
proc trace_back {pin} {
  set inversions 0
  for {set stage 0} {$stage < 1000} {incr stage} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list none "unconnected [get_full_name $pin]" $inversions ""]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set count [expr {[llength $drivers] + [llength $ports]}]
    if {$count != 1} {
      return [list none "net [get_full_name $net] with $count drivers" $inversions ""]
    }
    if {[llength $ports]} {
      return [list port [get_full_name [lindex $ports 0]] $inversions ""]
    }
    set driver [lindex $drivers 0]
    set info [pin_master $driver]
    set name "[get_full_name [cell_of $driver]] ([dict get $info master])"
    switch [dict get $info kind] {
      buffer {
        incr inversions [dict get $info inverting]
        set pin [get_pins -of_objects [cell_of $driver] -filter "direction == input"]
      }
      tie {
        return [list tie $name $inversions [dict get $info value]]
      }
      default {
        return [list cell $name $inversions ""]
      }
    }
  }
  return [list none "a chain of 1000 buffers" $inversions ""]
}

# Endpoint pins reached from the outputs of the source cells through
# combinational cells only, as {pin path} with path the cells passed.
proc source_cone {sources endpoints} {
  set reached {}
  set visited [dict create]
  set queue {}
  foreach cell $sources {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend queue [list $pin [get_full_name $cell]]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry pin path
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set cell [cell_of $load]
      if {[dict exists $endpoints [get_full_name $cell]]} {
        lappend reached [list $load $path]
      }
      if {[dict get [pin_master $load] kind] in {combinational buffer}} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [list $output "$path [get_full_name $cell]"]
        }
      }
    }
  }
  return $reached
}

# EXCEPTIONS
# Exceptions as the timer holds them after the SDC and everything it
# sources, one {command text} each.
proc written_exceptions {path} {
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set exceptions {}
  set delayed_ports {}
  foreach line [split $text "\n"] {
    if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s} $line -> command]} {
      lappend exceptions [list $command $line]
    }
    if {[regexp {^set_input_delay\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> port]} {
      lappend delayed_ports $port
    }
  }
  return [list $exceptions [lsort -unique $delayed_ports]]
}

# Object names after an option of a written exception, or none.
proc option_objects {line option} {
  if {![regexp "\\s$option\\s+(.*)\$" $line -> objects]} {
    return none
  }
  regsub {\s+-[a-z_]+\s.*$} $objects "" objects
  set names {}
  foreach {- kind name} [regexp -all -inline {\[get_(\w+) \{([^\}]*)\}\]} $objects] {
    lappend names "$kind:$name"
  }
  return [lsort $names]
}

proc set_names {cells} {
  return [lsort [lmap cell $cells {string cat "cells:" [get_full_name $cell]}]]
}

if {[catch {
  set top [setting CHECK_TOP]
  set sdc [setting CHECK_SDC]
  set enable_port [setting CHECK_SCAN_ENABLE]
  set label "$top shift"

  # DESIGN
  set liberty_text {}
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
    set handle [open $lib]
    lappend liberty_text $lib [read $handle]
    close $handle
  }
  read_verilog [setting CHECK_NETLIST]
  link_design $top
  read_sdc $sdc
  set written [setting CHECK_WRITTEN_SDC]
  file mkdir [file dirname $written]
  write_sdc $written

  set pairs {}
  foreach pair [setting CHECK_PAIRS] {
    lassign [split $pair ":"] from to
    foreach variable [list $from $to] {
      if {![info exists ::$variable]} {
        error "$sdc sets no $variable"
      }
    }
    lappend pairs [list $from $to]
  }

  # SCAN ENABLE HELD HIGH
  lassign [written_exceptions $written] exceptions delayed_ports
  set handle [open $written]
  set case_held [regexp -line "^set_case_analysis 1 \\\[get_ports \\\{$enable_port\\\}\\\]\\s*\$" [read $handle]]
  close $handle
  verdict $case_held "$label case analysis" \
    "$enable_port [expr {$case_held ? "is" : "is not"}] held at 1 by set_case_analysis in the timer's constraints"

  # PIN NAMES FROM LIBERTY
  set masters {}
  foreach pair $pairs {
    foreach cell [set ::[lindex $pair 1]] {
      dict set masters [get_property $cell ref_name] 1
    }
  }
  foreach master [lsort [dict keys $masters]] {
    set info [master_info $master]
    switch [dict get $info kind] {
      scan_flop {
        puts "note: $master scan flop, test_cell gives scan enable [dict get $info scan_enable] and scan data\
          [dict get $info scan_data], next_state [dict get $info next_state] is [dict get $info scan_data]\
          with [dict get $info scan_enable] at 1, so [join [dict get $info deselected] ,] is deselected"
      }
      clock_gate {
        puts "note: $master clock gate, clock_gate_test_pin [dict get $info test_enable], the statetable opens\
          the gate with [dict get $info test_enable] high whatever [join [dict get $info deselected] ,] is"
      }
      default {
        if {[llength [dict get $info inputs]] == 0} {
          puts "note: $master has no input, so it ends no path and is left out"
        } else {
          puts "note: $master is neither a scan flop nor a clock gate[expr {[dict exists $info reason] ? ", [dict get $info reason]" : ""}]"
        }
      }
    }
  }

  # PAIRS
  foreach pair $pairs {
    lassign $pair from to
    set item "$label hold exception $from to $to"
    set endpoints [dict create]
    foreach cell [set ::$to] {
      dict set endpoints [get_full_name $cell] $cell
    }
    set problems {}
    set counts [dict create scan_flop 0 clock_gate 0 skipped 0 other 0 held 0]

    # ENABLES
    dict for {name cell} $endpoints {
      set info [master_info [get_property $cell ref_name]]
      set kind [dict get $info kind]
      if {$kind ni {scan_flop clock_gate}} {
        if {[llength [dict get $info inputs]] == 0} {
          dict incr counts skipped
        } else {
          dict incr counts other
          lappend problems "$name ([dict get $info master]) is neither a scan flop nor a clock gate"
        }
        continue
      }
      dict incr counts $kind
      set enable [dict get $info [expr {$kind eq "scan_flop" ? "scan_enable" : "test_enable"}]]
      set pin ""
      foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate lib_pin_name] eq $enable} {
          set pin $candidate
        }
      }
      if {$pin eq ""} {
        error "$name has no pin $enable"
      }
      lassign [trace_back $pin] source_kind source inversions value
      set simulated [sta::pin_sim_logic_value $pin]
      set traced [expr {($source_kind eq "port" && $source eq $enable_port && $inversions % 2 == 0) ||
                        ($source_kind eq "tie" && ($value + $inversions) % 2 == 1)}]
      if {$traced && $simulated eq "1"} {
        dict incr counts held
      } else {
        lappend problems "$name/$enable is not held at 1 by $enable_port, it traces to $source_kind $source\
          through $inversions inversions and the propagated value is $simulated"
      }
    }

    # SOURCE CONE
    set scan_data 0
    set deselected 0
    set other_pins 0
    foreach entry [source_cone [set ::$from] $endpoints] {
      lassign $entry pin path
      set info [pin_master $pin]
      set pin_name [get_property $pin lib_pin_name]
      set kind [dict get $info kind]
      if {$kind eq "scan_flop" && $pin_name eq [dict get $info scan_data]} {
        incr scan_data
        lappend problems "scan data [get_full_name $pin] is driven from [lindex $path 0] through\
          [expr {[llength $path] > 1 ? [join [lrange $path 1 end] ", "] : "no cell"}]"
      } elseif {$kind in {scan_flop clock_gate} && $pin_name in [dict get $info deselected]} {
        incr deselected
      } else {
        incr other_pins
        lappend problems "[get_full_name $pin] is reached from [lindex $path 0] and is not deselected in shift mode"
      }
    }

    set checked [expr {[dict get $counts scan_flop] + [dict get $counts clock_gate]}]
    verdict [expr {[llength $problems] == 0 && $checked > 0}] $item \
      [format "%d endpoints (%d scan flops, %d clock gates, %d other, %d cells without inputs left out),\
        %d enable pins not held at 1 by %s, source cone reaches %d deselected data pins, %d scan data pins,\
        %d other pins" \
        $checked [dict get $counts scan_flop] [dict get $counts clock_gate] [dict get $counts other] \
        [dict get $counts skipped] [expr {$checked - [dict get $counts held]}] $enable_port $deselected $scan_data \
        $other_pins]
    foreach problem [lrange $problems 0 9] {
      puts "note: $problem"
    }
  }

  # EXCEPTION LIST
  # The reset ports carry no input delay, so an exception from them lies
  # outside every clock. Any other exception must be one of the pairs.
  set covered {}
  foreach pair $pairs {
    lassign $pair from to
    lappend covered [list [set_names [set ::$from]] [set_names [set ::$to]] $pair]
  }
  set matched {}
  set outside 0
  set unknown {}
  foreach exception $exceptions {
    lassign $exception command line
    if {$command in {set_max_delay set_min_delay}} {
      continue
    }
    set from [option_objects $line -from]
    set to [option_objects $line -to]
    set through [option_objects $line -through]
    set hold_only [regexp {^set_false_path\s+-hold\s} $line]
    set found ""
    foreach entry $covered {
      if {$hold_only && $through eq "none" && $from eq [lindex $entry 0] && $to eq [lindex $entry 1]} {
        set found [lindex $entry 2]
      }
    }
    set unclocked [expr {$from ne "none" && $through eq "none" && $to eq "none"}]
    if {$from ne "none"} {
      foreach object $from {
        if {![string match "ports:*" $object] || [string range $object 6 end] in $delayed_ports} {
          set unclocked 0
        }
      }
    }
    if {$found ne "" && $found ni $matched} {
      lappend matched $found
    } elseif {$found eq "" && $unclocked} {
      incr outside
      puts "note: outside scan_clk, from ports without input delay: [string range $line 0 199]"
    } else {
      lappend unknown $line
    }
  }
  set missing {}
  foreach pair $pairs {
    if {$pair ni $matched} {
      lappend missing [join $pair " to "]
    }
  }
  verdict [expr {[llength $unknown] == 0 && [llength $missing] == 0}] "$label exception list" \
    [format "%d false paths and multicycle paths in the timer's constraints, %d match a checked pair,\
      %d lie outside scan_clk, %d unknown, %d checked pairs missing" \
      [expr {[llength $matched] + $outside + [llength $unknown]}] [llength $matched] $outside \
      [llength $unknown] [llength $missing]]
  foreach line [lrange $unknown 0 9] {
    puts "note: unknown exception: [string range $line 0 299]"
  }
  foreach pair $missing {
    puts "note: no exception in the timer's constraints for $pair"
  }
} message]} {
  verdict 0 "[setting CHECK_TOP unknown] shift hold exceptions" "could not run: $message"
}

finish
