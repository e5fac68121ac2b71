# Sequential equivalence of two modules with the same ports, by induction over
# their registers. Registers pair by name after flattening, but for those
# in PROOF_UNPAIRED, which may differ where no output reads them, and
# PROOF_PAIRS adds pairs of different names (gold name, gate name, ...).
set sources $::env(PROOF_SOURCES)
set gold $::env(PROOF_GOLD)
set gate $::env(PROOF_GATE)
set pairs [expr {[info exists ::env(PROOF_PAIRS)] ? $::env(PROOF_PAIRS) : {}}]
set unpaired [expr {[info exists ::env(PROOF_UNPAIRED)] ? $::env(PROOF_UNPAIRED) : {}}]
set work $::env(PROOF_WORK)
set label $::env(PROOF_LABEL)
set max_steps 20

yosys read_slang {*}$sources --top $gold --top $gate
yosys proc
yosys opt_clean
yosys chformal -remove

# ONE CLOCK
# As in checks/proofs/rmw_pipeline.tcl: declockgate turns every flop behind a
# gate cell into a flop on clk enabled by GATE | SCE, and the asserts make
# sure that no latch and no other clock is left.
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys select -assert-none {*}{t:$*ff* %x:+[CLK] t:* %d w:clk %d}

# REGISTER PAIRS
proc names {selection} {
  global work
  yosys select -write $work/names.list {*}$selection
  set handle [open $work/names.list]
  set names [lmap line [split [string trim [read $handle]] "\n"] {join [lrange [split $line /] 1 end] /}]
  close $handle
  return $names
}

set registers [names "$gold/t:\$*ff* %x:+\[Q\] $gold/w:* %i"]
set gate_registers [names "$gate/t:\$*ff* %x:+\[Q\] $gate/w:* %i"]
set free_gold [names "$gold/t:\$dff $gold/t:\$dffe %u %x:+\[Q\] $gold/w:* %i"]
set free_gate [names "$gate/t:\$dff $gate/t:\$dffe %u %x:+\[Q\] $gate/w:* %i"]
set matched {}
foreach name $registers {
  if {$name in $gate_registers && $name ni $unpaired} {
    lappend matched $name $name
  }
}
foreach {gold_name gate_name} $pairs {
  if {$gold_name ni $registers || $gate_name ni $gate_registers} {
    puts "FAIL $label equivalence: pair $gold_name $gate_name not found"
    exit 1
  }
  lappend matched $gold_name $gate_name
}

# MITER
yosys async2sync
yosys miter -equiv -flatten -make_outputs $gold $gate miter
yosys hierarchy -top miter

# The base case starts in reset, with the registers without reset free but
# equal in both copies. After declockgate the gate cells' latches still read
# clk, which sat leaves free in every step: held low, each latch passes
# GATE | SCE of its own step, as the latch does before the rising edge. Left
# free, clk made gates in the two copies differ where their structures do.
set reset [list -set-at 1 in_rst_n 0 -set in_clk 0]
foreach {gold_name gate_name} $matched {
  if {$gold_name in $free_gold && $gate_name in $free_gate} {
    lappend reset -set-at 1 gold.$gold_name gate.$gate_name
  }
}
set options [concat $reset -prove trigger 0]
foreach {gold_name gate_name} $matched {
  lappend options -prove gold.$gold_name gate.$gate_name
}

# INDUCTION
proc run_sat {name options} {
  global work
  yosys tee -q -o $work/$name.log sat -timeout 600 -show-ports -dump_vcd $work/$name.vcd {*}$options miter
  set handle [open $work/$name.log]
  set log [read $handle]
  close $handle
  set length [lindex [regexp -all -inline {Trying induction with length (\d+)} $log] end]
  if {[string match "*Induction step proven: SUCCESS!*" $log]} {return [list proven $length]}
  if {[string match "*model found for base case: FAIL!*" $log]} {return [list failed $length]}
  return [list open $length]
}

lassign [run_sat induction [list -tempinduct -maxsteps $max_steps {*}$options]] result length
if {$result eq "proven"} {
  puts "PASS $label equivalence: proven by induction of length $length, [expr {[llength $matched] / 2}] register pairs"
  exit 0
}

lassign [run_sat ports [list -tempinduct-baseonly -maxsteps $max_steps -prove trigger 0 {*}$reset]] result length
if {$result eq "failed"} {
  puts "FAIL $label equivalence: counterexample at the ports in cycle $length from reset, see $work/ports.vcd"
} else {
  puts "FAIL $label equivalence: undecided, no induction up to length $max_steps and no port difference"
}
exit 1
