# FIFTH ECO ROUND
# The same repair and full reroute as the fourth round, on its rerouted,
# extracted database, after two corrections made on that database while its
# wires are in place (flow/scripts/eco_corrections.tcl): clock gates give
# back delay buffers where their gated port registers lie past
# GATE_SKEW_PORT_BAR from the registers' mean, and nets that still break an
# antenna rule get a buffer halfway. In q-eco-23 the fourth round left
# setup -0.049 ns at u_evaluator/best_record[10] (an sg13g2_nand3_1 driving
# its data over 226 um) and -0.018 ns at the hit queue's entry gate enable,
# and sign-off (q-signoff-19) read the entry registers under
# u_hit_queue/gen_entry[7]'s gate 0.523 ns after the mean (bar 0.5) and one
# antenna net at ratio 254.6, which three diode rounds had not mended.
# ECO_ROUNDS = 5 adds it.
source flow/scripts/clock_trunk.tcl
source flow/scripts/gate_skew.tcl
# A driver that repair_design leaves over its capacitance limit takes the
# next drive strength (flow/scripts/eco_cap.tcl).
source flow/scripts/eco_cap.tcl
source flow/scripts/eco_corrections.tcl
set ::eco_stage 13_eco5
source flow/scripts/eco.tcl
