# FOURTH ECO ROUND
# The same repair and full reroute as the ECO stage, on the third round's
# rerouted, extracted database. The third round's clock gate skew moved clock
# arrivals, and its hold repair judged the new clock nets on their estimate:
# routed, q-eco-20's third round read setup -0.169 ns and hold -0.156 ns at
# slow (-0.082 ns at fast), on the hit queue's entry registers, mostly their
# scan data inputs. ECO_ROUNDS = 4 adds it.
# A driver that repair_design leaves over its capacitance limit takes the
# next drive strength (flow/scripts/eco_cap.tcl).
source flow/scripts/eco_cap.tcl
set ::eco_stage 13_eco4
source flow/scripts/eco.tcl
