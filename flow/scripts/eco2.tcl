# SECOND ECO ROUND
# The same repair and full reroute as the ECO stage, on the parasitics
# extracted after its reroute. The first round repairs on the placement
# estimate for the nets that it makes, and its reroute moves wires it did not
# touch: q-eco-10 repaired to +0.064 ns and read -0.164 ns after its reroute,
# on a gate (sg13g2_o21ai_1 in u_event_queue) whose net came out at 90 fF.
# The second round sees those wires as routed. ECO_ROUNDS = 2 adds it.
set ::eco_stage 13_eco2
source flow/scripts/eco.tcl
