# BLACK BOX PARAMETERS
# OpenSTA's netlist reader stops at parameters on an instance, and
# yosys-slang also hands the quadrant's generate loop variables over as
# parameters. The quadrant is hardened with its defaults, so none is kept.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dumped [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
