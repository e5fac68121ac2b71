# THIRD ECO ROUND
# The clock gate skew (flow/scripts/gate_skew.tcl), then the same repair and
# full reroute as the ECO stage, on the second round's rerouted, extracted
# database. In q-eco-13 the second round's repair stopped at -0.403 ns on the
# hit queue's entry gates, whose enables take their clock ahead of the
# registers. ECO_ROUNDS = 3 adds it.
source flow/scripts/clock_trunk.tcl
source flow/scripts/gate_skew.tcl
# A driver that repair_design leaves over its capacitance limit takes the
# next drive strength (flow/scripts/eco_cap.tcl).
source flow/scripts/eco_cap.tcl
set ::eco_gate_skew 1
set ::eco_stage 13_eco3
source flow/scripts/eco.tcl
