# SECOND ECO ROUND
# The same repair and full reroute as the ECO stage, on the parasitics
# extracted after its reroute, which moved wires that the first repair had
# estimated: the top of t23 repaired to +0.150 ns and read -0.123 ns after
# its reroute. TOP_ECO_ROUNDS = 2 adds it.
set ::eco_stage eco2
source flow/top/eco.tcl
