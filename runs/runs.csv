run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,date,commit,note
q-place-1,dcc_quadrant,detail_place,-2.373,-171.8,-0.609,,,283828,2026-12-25,b07f31b,"evaluator ranking in one cycle; sweep path from the read register"
q-place-2,dcc_quadrant,detail_place,-1.283,-65.019,-0.592,,,285309,2026-12-25,c8e6df3,"window of six; ranking by timestamp beside the age subtracts"
q-place-3,dcc_quadrant,detail_place,-0.148,-0.557,-0.599,,,285309,2026-12-25,8f3cc03,"window test by two bound compares"
top-floorplan-1,dcc_top,power_grid,,,,,,,2026-12-25,16bd198,"die 3447.36 x 1723.68 um; corridor worst cut 733 of 1495 tracks"
q-place-4,dcc_quadrant,repair_timing,-1.339,-20.367,0.081,,,421071,2026-12-25,5255181,"band fences (flow of 808689f); W-stage compare into the sweep pointer across the die (placed -5.238)"
q-place-5,dcc_quadrant,repair_timing,0.151,0.000,0.077,,,416029,2026-12-25,36836b9,"sweep results registered in the RMW pipeline; global route up to Metal5 did not converge (6,889 after five rounds)"
q-route-1,dcc_quadrant,global_route,,,,81,,,2026-12-25,36836b9,"signals up to TopMetal1, adjustment 0.15 on it: GRT-0116 after 50 rounds"
q-route-2,dcc_quadrant,global_route,,,,0,,,2026-12-25,36836b9,"TopMetal1 unreserved, Metal4 0.1: converged; 21 antenna diodes not legalized in the fences (DPL-0036)"
q-route-3,dcc_quadrant,global_route,-1.379,-3.011,0.081,90,,414462,2026-12-25,1e211b1,"fences dropped before routing; overflow where the bands pass the banks' west edge; timing after the tree"
q-route-4,dcc_quadrant,global_route,,,,41,,,2026-12-25,1e211b1,"Metal3 0.4, Metal5 0.1"
q-route-5,dcc_quadrant,global_route,-1.018,-4.975,0.019,0,5298,421944,2026-12-25,1e211b1,"Metal3 0.25, Metal5 0: converged in 22 rounds; detailed routing stopped by hand in round 9, round 8 left 5,298 faults, mostly Metal4 and Metal5"
top-route-1,dcc_top,final,-0.632,-174.8,-0.052,0,0,505465,2026-12-25,c1a48d7,"interim quadrant views; two stream-skid drivers on 500 um of wire"
q-route-6,dcc_quadrant,global_route,-1.445,-26.655,0.025,0,,425907,2026-12-25,e12f75c,"region adjustments over the banks: the tool reported 25,705,883 Metal4 resources; stopped, not used"
q-route-7,dcc_quadrant,detail_route,,,,0,5298,,2026-12-25,2f873f9,"global route of q-route-5; detailed routing stopped after round 8; 20 antenna nets"
q-signoff-1,dcc_quadrant,signoff,-4.365,-106.7,0.017,0,1008,421944,2026-12-25,2f873f9,"SIGNOFF FAIL: 19 passed; slack, routing, drc, lvs, antenna, electrical, clocks, mutants (quadrant draw 23 of 30), structure (since listed), record"
top-route-2,dcc_top,signoff,-0.780,-75.1,-0.016,0,0,,2026-12-25,6b89178,"interim quadrant views; SIGNOFF FAIL: setup, fast hold, shift output hold and port skew (pclk tree 3 ns ahead under scan_clk), clock slew at typical, lockups after two first stages"
top-route-3,dcc_top,repair_timing,-0.705,-9.597,0.077,,,545770,2026-12-25,f84abac,"the quadrant's final views (q-route-7): quadrant tree 2.327 ns from its view, clk_core registers up to 5.326 ns from the port (limit 5.1); hold buffers 3.65%; routing not reached in this session"
q-route-8,dcc_quadrant,detail_route,-1.968,-234.094,-0.014,1013,2796,448901,2026-12-25,c08f3e8,"one band and a central region, signals up to Metal5, Metal4 blockages over the banks, channel fill, 462 channel buffers; global route left 1,013 gcells over (allowed), detailed routing 1,463 after round 10 and 2,796 after the antenna round; timing from the final stage, extracted"
q-signoff-2,dcc_quadrant,signoff,-1.817,-62.84,-0.066,1013,39,448901,2026-12-25,c08f3e8,"SIGNOFF FAIL: 20 passed; failed mutants (a stale pending row; draw 29 of 30), slack, record; open routing, antenna, drc, lvs, clocks, electrical"
top-route-4,dcc_top,global_route,0.116,0,0.080,63,,548208,2026-12-25,c08f3e8,"quadrant views of q-route-8 (interim views for the timing figures, after repair); clock trunk: latest register 4.521 ns, spread 0.426 ns at slow; global route 63 over; repair at global route stopped after 25 minutes in its first iteration"
q-route-9,dcc_quadrant,detail_route,-1.807,-125.530,-0.046,372,395,441618,2026-12-26,03a927d,"two channel buffers on each of 400 nets across b1 and b2; global route 372 over, all at the ports; detailed routing 210 after round 10 and 395 after the antenna round, all over b3 on 15 nets from the ports' corner; timing from the final stage, extracted"
q-signoff-3,dcc_quadrant,signoff,-1.822,-107,-0.058,372,6,441618,2026-12-26,03a927d,"SIGNOFF FAIL: 21 passed; failed clocks and record (stale pending rows only); open routing, antenna, drc, lvs, slack, electrical; recorded"
top-route-5,dcc_top,final,-1.483,-1259.270,0.036,0,0,577618,2026-12-26,03a927d,"views of q-route-8; global-route adjustments 0.5/0.25/0.1/0.05/0.15, no overflow; detailed routing clean after 11 rounds, no antenna fault; timing extracted"
top-route-6,dcc_top,final,-1.306,-1287.636,0.045,0,0,579104,2026-12-26,03a927d,"views of q-route-9; no overflow; detailed routing clean after 8 rounds, two antenna rounds; clk_core registers up to 5.723 ns from the port (limit 5.1)"
q-route-10,dcc_quadrant,detail_route,-1.671,-129.883,-0.053,103,0,436205,2026-12-26,b36face,"corner west of b3 filled, nets leaving it split; global route 103 over at the corner's top; detailed routing clean before and after the antenna round, 10 antenna nets left; timing from the final stage, extracted"
q-signoff-4,dcc_quadrant,signoff,-1.961,,-0.078,103,0,436205,2026-12-26,b36face,"SIGNOFF FAIL: 16 passed; three output ports moved to renamed nets gave loops, double drivers and gate-level failures (fixed in eb7b03c); routing, drc and lvs failed only on stale pending rows; recorded"
q-route-11,dcc_quadrant,detail_route,-1.216,-66.704,-0.279,97,0,439466,2026-12-26,eb7b03c,"q-route-10 with every port kept on its own net; global route 97 over; detailed routing clean before and after the antenna round, 13 antenna nets left; timing from the final stage, extracted"
q-signoff-5,dcc_quadrant,signoff,-1.361,-72.36,-0.258,97,0,439466,2026-12-26,eb7b03c,"SIGNOFF FAIL: 19 passed; routing, drc and lvs pass; gatesim, equiv, rtl, structure, power and ir failed only on the port fault's pending rows (removed); open antenna, slack, electrical; recorded"
top-signoff-6,dcc_top,signoff,-1.353,-1379,-0.376,0,,579104,2026-12-26,03a927d,"top-route-6 on q-route-9 views; SIGNOFF FAIL: 23 passed; slack, clocks, ir, lvs (quadrant inside), levels, crossings (stale row) fail; drc stopped at the 180-minute limit; recorded"
q-route-12,dcc_quadrant,global_route,-0.101,-0.101,0.095,146,,429788,2026-12-26,5fbb746,"q-route-11 placement with the first trunk (old RTL, before repeaters): registers 1.857 to 2.220 ns at the tree, 2.089 to 2.997 at global route (q-route-11: 2.482 to 3.196); judged at global route, not routed by the flow"
q-eco-1,dcc_quadrant,eco,,,,,98198,,2026-12-26,5fbb746,"ECO stage on q-route-11 outside make: GRT-0232 at the incremental route (fixed by -allow_congestion), then 88,455 faults in the reroute's first pass; with unchanged cells held, 1,747 nets rerouted and 98,198 faults in the first pass; stopped, the stage stays off"
q-route-13,dcc_quadrant,final,-1.151,-95.090,-0.016,132,101,459709,2026-12-26,5fbb746,"hit port input stage (88b9415), designed trunk, reset tree, rebuffer chains removed; core grew to 829.92 x 1224.72 um (die-area goal broken); registers 1.902 to 2.400 ns extracted (spread 0.498); 101 routing faults after the antenna round, 19 antenna nets; clock nets over b1 and b2 from the band's fence"
q-signoff-6,dcc_quadrant,signoff,-1.249,-113.9,-0.003,132,101,459709,2026-12-26,5fbb746,"SIGNOFF FAIL: 22 passed; clocks, ir, gatesim, equiv, mutants (30/30, 20/20) pass; routing, drc, lvs (clock nets over the banks), slack, goals (die area), record fail; antenna, electrical open; not recorded"
top-route-7,dcc_top,final,-1.782,-422,-0.064,0,0,,2026-12-26,44b9647,"views of q-route-11; shift-hold stage, lockups by the launching cell, gate output buffers, trunk by shape, grid via stacks, emptier filler rows; signoff --only timing; routed trunk loads up to four times the estimate"
top-drc-7,dcc_top,signoff,,,,,0,,2026-12-26,44b9647,"signoff --only drc on the GDS of top-route-7: 862 rules including the extra ones in 38 min 27 s, no marker; failed only on the stale pending row (removed)"
q-route-14,dcc_quadrant,global_route,-2.361,-71.817,0.131,,,454616,2026-12-26,39f3fc0,"frozen outline (55.05%): DPL-0036 above the ports' corner at the tree and after repair, fixed by a wider legalization reach; -2.361 ns after repair; global route still in its fourth round of 50 overflow iterations after 30 minutes, stopped"
q-route-15,dcc_quadrant,global_route,-0.748,-21.039,0.077,1,,456899,2026-12-26,aec4e84,"frozen outline with BAND_UTILIZATION 45 (band 133.56 um, central region 30 um taller): setup -0.512 ns after repair (q-route-14: -2.361), global route 1 gcell over (Metal5); registers 1.868 to 2.192 ns at the tree"
top-ir-7,dcc_top,signoff,,,,,,,2026-12-26,44b9647,"signoff --only ir on top-route-7: VDD 0.085%, VSS 0.097% (top-signoff-6: VDD 1.568%); failed only on the stale pending row (removed)"
top-route-8,dcc_top,global_route,-1.032,-107.7,-0.079,,,,2026-12-26,44b9647,"trunk balanced after global route with a fitted Metal5 capacitance (0.219 fF/um): repair's reroute undid the trims, top registers 0.9 ns later; not kept"
q-route-15-final,dcc_quadrant,final,-2.310,-158.952,0.047,1,5,458297,2026-12-26,f079f32,"frozen outline, band 45%: 5 routing faults and 18 antenna nets after the antenna round; registers 1.963 to 2.326 ns extracted (own check 2.468 ns, spread 0.387, pass); hold passes at both corners; sign-off not run"
q-signoff-7,dcc_quadrant,signoff,-2.415,-182.7,0.047,1,5,458297,2026-12-26,f079f32,"SIGNOFF FAIL: 23 passed; routing, drc, lvs fail only on stale pending rows (removed), goals pass; setup -2.415 ns, recovery -0.584 ns; antenna, electrical open; not recorded"
q-route-16,dcc_quadrant,global_route,-5.476,-529.863,0.036,254,,471641,2026-12-26,03f8cbc,"fitted wire RC and reset tree from the port (277 south, 138 north): repair at global route -2.107 to -1.277 ns, then legalization in full rows (93% of the free rows) moved cells far; 254 gcells over; stopped before detailed routing"
q-eco-2,dcc_quadrant,eco,-0.682,-13.795,0.055,,0,459811,2026-12-26,03f8cbc,"ECO stage on q-route-15's routed database: extracted setup -2.310 to -0.682 ns by 209 resizes and 89 pin swaps (buffering failed, RSZ-0075); full reroute on kept guides 3,486, 356, then 0 faults; antenna nets 9 to 3 in three rounds; 1 h 45 min at 4 threads"
q-route-17,dcc_quadrant,global_route,-2.336,-544.2,,68,,438970,2026-12-26,f8a6520,"shared tie cells (3,214 tie-high to 452): 74.3% of the rows after the tree stage; first global route 68 gcells over; repair at global route -3.155 to -2.336 ns (hit queue count into the entry gates); stopped in the incremental route, no detailed routing"
q-signoff-8,dcc_quadrant,signoff,-0.629,-9.397,,,9719,459811,2026-12-26,f8a6520,"signoff run on q-route-15 with q-eco-2: 24 passed; setup -0.629 ns (48 endpoints), recovery -0.032 ns; antenna 3 nets; electrical open; routing and drc fail on minimum-area faults from the ECO saving after extraction (fixed); not recorded"
q-eco-3,dcc_quadrant,eco,-0.682,-13.795,0.055,,0,459811,2026-12-26,7d16e55,"ECO stage on q-route-15's routed database, saved before its extraction, 8 threads: same repair as q-eco-2; reroute 13,931 to 0 faults in 10 rounds; antenna nets 50 to 3"
top-route-9,dcc_top,final,-0.462,-1.256,0.075,0,0,577409,2026-12-26,1cfd009,"register-group clock trees and fitted wire RC, on the views of q-eco-2: no overflow, no routing or antenna fault; clk_core across the hierarchy 4.285 to 5.177 ns at slow, spread 0.892"
q-signoff-9,dcc_quadrant,signoff,-0.629,-9.397,,,0,459811,2026-12-26,7d16e55,"signoff run on q-route-15 with q-eco-3: 26 passed; routing, drc (extra rules) and lvs pass; record fails (not recorded); open: setup -0.629 ns, recovery -0.032 ns, antenna 3 nets, electrical"
top-signoff-9,dcc_top,signoff,-0.536,-1.714,,,,577409,2026-12-26,1cfd009,"signoff run on top-route-9 (views of q-eco-2): setup -0.536 ns (18 endpoints, a hold delay cell on the event buffer read pointer), scan_out[5] -0.060 ns, hold passes, one buffer at 330.5 fF; routing and antenna pass; lvs open on the quadrant inside; drc, clocks, ir, levels not reported when recorded; not recorded"
q-route-20,dcc_quadrant,global_route,-0.866,-78.5,,74,,419301,2026-12-27,250baf8,"RTL of the yield and thermometer change on the band at 45%, with the 10% electrical margin at global route: tree-stage repair +0.001 ns; first global route 399 over (111 in 74 gcells at the band's west end, the rest 19 nets across the banks at zero capacity); repair -1.592 to -0.866 ns; stopped in the incremental route"
q-route-21,dcc_quadrant,global_route,-1.392,-57.26,0.079,1899,,426101,2026-12-27,250baf8,"band fence east of the channel, band 171.36 um: central cells filled the band's west end (71%); tree-stage setup -1.392 ns; first global route 1,899 over in the channel; stopped, not kept"
q-route-22,dcc_quadrant,global_route,-0.208,-24.8,,63,,424517,2026-12-27,49db7f6,"flow of 49db7f6 without the ceiling layer and the incremental-route changes; band at 40% (144.90 um): tree-stage +0.111 ns; first global route 97 over (73 in 63 gcells); repair -1.427 to -0.208 ns; stopped for q-route-23"
q-route-23,dcc_quadrant,global_route,-0.331,-31.8,,47,,,2026-12-27,49db7f6,"flow of 49db7f6 without the incremental-route changes; band at 40% and Metal5 over the banks (TopMetal1 at no capacity): first global route 155 over (48 in 47 gcells, 48 nets at bank edges); repair -1.414 to -0.331 ns; GRT-0232 in the electrical repair after a 45-minute incremental route"
q-route-24,dcc_quadrant,detail_route,-0.647,-13.762,0.078,39,,429129,2026-12-27,49db7f6,"q-route-23 with -allow_congestion on the incremental starts and 5 incremental rounds: stage in 19 min, 39 gcells over outside the bank edges, setup -0.647 ns on the global-route estimate, one port buffer at 0.32 pF; detailed routing 13,212 to 136 faults in 10 rounds (Metal4 shorts at the banks' edges), 264 after the antenna round; stopped"
q-route-25,dcc_quadrant,detail_route,-0.720,-22.541,0.074,54,0,430693,2026-12-27,1ddccf3,"q-route-22's tree-stage database with the incremental-route changes and Metal5 as the top layer (ceiling off): stage 59 over in 54 gcells, 7 nets at bank edges; detailed routing 12,615 to 0 faults in 7 rounds at 14 threads"
q-eco-4,dcc_quadrant,eco,-0.711,-35.756,0.048,,0,432308,2026-12-27,1ddccf3,"ECO stage on q-route-25's routed database, 14 threads: extracted before the ECO -0.192 ns (27 endpoints), hold +0.081 slow +0.028 fast; repair 11 resizes, 8 pin swaps, 15 buffers on 10 nets over the fanout limit, 3 hold buffers, to +0.027 ns on extracted parasitics; full reroute to 0 faults, three antenna rounds to none; extracted after it -0.711 ns: a new fanout buffer (sg13g2_buf_1) sized with no wire drives 171 fF as routed"
q-signoff-10,dcc_quadrant,signoff,-0.651,-32.48,0.049,,0,432308,2026-12-27,21c186e,"signoff run on q-route-25 with q-eco-4, recorded: SIGNOFF FAIL, 26 passed; setup -0.651 ns (81 endpoints, cfg_quadrant[1] through the ECO's buf_1 into u_hit_queue/window); antenna, electrical and recovery pass (their pending rows removed); drc with extra rules, lvs, clocks, mutants, benches pass"
q-eco-5,dcc_quadrant,eco,-0.083,-0.394,0.050,,0,432352,2026-12-27,e6330c7,"ECO stage with the placement estimate under the SPEF, 8 threads: repair 17 resizes, 11 swaps, 1 hold buffer to +0.051 ns; full reroute to 0 faults after antenna rounds; extracted after it -0.083 ns (flow R and C at 1.1)"
q-signoff-11,dcc_quadrant,signoff,-0.157,-0.698,,,0,432352,2026-12-27,e6330c7,"signoff run on q-route-25 with q-eco-5, not recorded: setup -0.157 ns, 13 endpoints, u_sweep/reference[3] through an ECO fanout buffer (buf_1, 138.5 fF) into the band's reference clock gate; sign-off scales capacitance only (1.12 slow, 0.88 fast)"
q-eco-6,dcc_quadrant,eco,,,,,,,2026-12-27,e6330c7,"ECO_SETUP_MARGIN 0.15, sizing only, 6 threads: repair to +0.077 ns; stopped in the reroute when the extraction factors were found"
q-eco-7,dcc_quadrant,eco,-0.122,-0.342,0.049,,0,432622,2026-12-27,8fd0eec,"ECO stage with sign-off's extraction factors (capacitance 1.12 slow), setup margin 0.15 ns and buffering, 8 threads, on q-route-25: repair to +0.156 ns (36 resizes, 5 buffers, 13 swaps, 2 hold buffers); reroute 13,708 to 0 faults, antenna rounds to none; extracted after it -0.122 ns, an ECO fanout buffer (sg13g2_buf_1) on u_sweep/reference[3] at 131 fF as routed"
top-route-10,dcc_top,detail_route,-0.519,,,,0,,2026-12-27,9aad822,"t21: register-group balance (clk_core registers 4.529 to 5.158 ns at slow, placement estimate), 122 SRAM input branches, ECO stage with a full reroute to no routing or antenna fault, on the views of q-route-25; global route stage -0.407 ns (TNS -104.6), extracted before the ECO -0.519 ns (777 endpoints, stream skid into the event merger); after the ECO not read; reports lost with the machine"
ti1,dcc_top,global_route,-0.386,-131.314,0.080,,,580345,2026-12-27,a0f2334,"interim views from the quadrant tree stage of the same commit, 6 threads: repair at global route to -0.088 ns on its estimate, -0.386 ns after the incremental route; stream skids into the event merger through the seam combiner (-0.39, -0.33, -0.12, +0.02 ns from quadrants 0 to 3); skids launched 0.62 ns after the queue entries capture"
ti2,dcc_top,detail_place,-4.207,-5032.5,,,,,2026-12-27,a0f2334,"ti1 with the stream skids packed beside their loads and the rest placed again around them: incremental placement spread the rest (wirelength 2.4 to 3.7 m, -3.42 ns after legalization); from the start with the skids at 80% the rest moved east to x = 3,150 um (3.1 m, -4.21 ns); dropped"
q-route-26,dcc_quadrant,detail_route,-0.248,-1.556,0.027,,0,431918,2026-12-27,3a0c79e,"whole flow from a clean clone on the new machine, 8 threads: every stage to global route repeats q-route-25 (-0.720 ns at global route); detailed routing to no fault; extracted before the ECO -0.248 ns"
q-eco-9,dcc_quadrant,eco,-0.203,-0.516,0.046,,0,432675,2026-12-27,3a0c79e,"ECO stage of q-route-26 with ECO_DONT_USE: 15 fanout buffers on 10 nets, 47 resizes, 4 buffers, 14 swaps, 2 hold buffers to +0.046 ns; reroute and antenna rounds to no fault; -0.203 ns extracted, two sg13g2_dlygate4sd3_1 used by the fanout repair as buffers on u_sweep/reference[5]"
q-signoff-13,dcc_quadrant,signoff,-0.203,-0.516,,,0,432675,2026-12-27,3a0c79e,"signoff run on q-route-26 with q-eco-9 in the clean clone, not recorded: SIGNOFF FAIL, 27 passed; open only slack (setup -0.203 ns, 5 endpoints); record fails on the changed figures; drc, lvs, routing, antenna, electrical, clocks, mutants pass"
q-eco-10,dcc_quadrant,eco,-0.164,-0.476,0.040,,0,,2026-12-27,2583711,"ECO stage on q-route-26 with the delay cells out of every repair but hold repair, 3 threads: fanout buffers sg13g2_buf_4 and up; 35 resizes, 2 buffers, 15 swaps, 2 hold buffers to +0.064 ns; reroute and antenna rounds to no fault; -0.164 ns extracted, through an o21ai_1 at 90 fF and twelve buf_1 rebuffer cells in a row"
q-eco-11,dcc_quadrant,eco,,,,,,,2026-12-27,c261edf,"rebuffer chains (44 cells) removed before the ECO repair: remove_buffers inside the incremental global route stopped with GRT-0703 twice; backed out in c50acad"
q-signoff-14,dcc_quadrant,signoff,-0.164,-0.476,0.047,,0,432704,2026-12-27,2583711,"signoff run --record on q-route-26 with q-eco-10: SIGNOFF OPEN, 28 passed; open only setup -0.164 ns (7 endpoints, the pending row); lock, drc, lvs, routing, antenna, electrical, clocks, mutants pass"
top-route-11,dcc_top,eco,-0.123,-1.282,0.068,0,0,585795,2026-12-27,192034b,"t23: whole top on the views of q-eco-9, 8 threads: global route -0.697 ns, extracted before the ECO -0.625 ns, after the ECO -0.123 ns (repair to +0.150 ns, reroute and antenna rounds to no fault); clk_core across the hierarchy 4.249 to 5.131 ns at slow"
top-route-12,dcc_top,eco,-0.319,-18.174,,,0,,2026-12-27,267c37e,"top-route-11 continued with two ECO rounds, 5 threads: round one again -0.123 ns; round two repaired to -0.103 ns on its figure and read -0.319 ns after its full reroute; second round switched off, stopped before the final stage"
q-eco-12,dcc_quadrant,eco,0.008,0.000,0.045,,0,433115,2026-12-27,267c37e,"two ECO rounds on q-route-26, 5 threads: round one as q-eco-10 (-0.164 ns); round two on its rerouted, extracted database repaired to +0.143 ns (17 resizes, 1 buffer, 12 swaps, 6 fanout buffers, 2 hold buffers, 78 nets); reroute to no fault; +0.008 ns extracted"
q-signoff-15,dcc_quadrant,signoff,0.008,0.000,0.053,,0,433115,2026-12-27,309ef2d,"signoff run --record on q-route-26 with q-eco-12: SIGNOFF PASS, 29 passed; setup +0.008 ns, hold +0.053 ns; drc, lvs, routing, antenna, electrical, clocks, mutants pass"
top-signoff-10,dcc_top,signoff,-0.123,-1.251,,,,585795,2026-12-27,192034b,"signoff run --record on top-route-11 with the views of q-eco-9: SIGNOFF FAIL, 24 passed; setup -0.123 ns (24 endpoints); drc: M2.b 3,877 on the b1/b2 bank seam in every quadrant, 12,288 off-grid metal1_pin inside the kit SRAM; lvs 11 of 12 and levels open; electrical, clocks, output setup pass (stale rows removed)"
top-route-13,dcc_top,global_route,-0.343,,,,,,2026-12-27,309ef2d,"top on the views of q-eco-12 (signed off), 10 threads: tree stage clk_core 4.213 to 4.932 ns at slow; repair at global route at -0.343 ns after 1,580 iterations when stopped at the end of the session; not counted"
q-route-27,dcc_quadrant,detail_route,-0.655,-12.840,0.111,,0,436447,2026-12-27,eadb16d,"one row between banks b1 and b2, from the floorplan on, 8 threads: clock tree registers 2.182 ns mean at slow (q-route-26 1.970); global route -0.802 ns with 567 hold buffers; detailed routing to no fault; extracted before the ECO -0.655 ns (scan_en through sg13g2_buf_1 fanout to the event queue)"
q-eco-13,dcc_quadrant,eco,-0.389,-3.108,0.177,,0,438272,2026-12-27,eadb16d,"two ECO rounds on q-route-27, 8 threads, scripts a working copy of eadb16d with a reroute option at its default: round 1 -0.426 ns, round 2 repair stopped at -0.403 ns on its figure, -0.389 ns extracted; band RMW inflight registers through the west channel and scheduler into the hit queue's entry gate enables"
q-signoff-16,dcc_quadrant,signoff,-0.388,-3.106,,,,438272,2026-12-27,eadb16d,"signoff run --record on q-route-27 with q-eco-13: SIGNOFF FAIL, 27 passed; setup -0.388 ns (13 endpoints); antenna request_timestamp[5] ratio 318.16 on Metal2; drc with the extra rules, lvs and the rest pass"
q-eco-14,dcc_quadrant,eco,-0.289,-2.507,0.138,,0,432562,2026-12-27,eadb16d,"trial on q-route-26's routed database, 6 threads: only the changed nets routed again over the stored wires, extraction before the repair in a child process; 139 nets, no fault after four iterations; -0.289 ns against -0.164 ns after the full reroute of the same repair; second such round stopped with DRT-0206; dropped, its scripts not committed"
q-eco-15,dcc_quadrant,eco,,,,,,,2026-12-27,eadb16d,"trial on q-route-26's routed database: global-route estimate for the repaired nets; RSZ-0074 on the stored guides and again after a fresh global route; dropped, its scripts not committed"
q-eco-16,dcc_quadrant,eco,,,,,,,2026-12-27,eadb16d,"trial third round with buffer removal on q-eco-13's database, 4 threads: no buffer removed, repair stopped at -0.331 ns on its figure; stopped before its reroute"
q-eco-17,dcc_quadrant,eco,,,,,,,2026-12-27,eadb16d,"trial third round with clock gate skew on q-eco-13's database, launch side all paths: 28 delay buffers, repair to -0.237 ns on its figure; stopped in its reroute; an earlier gate_skew.tcl, not committed"
q-eco-18,dcc_quadrant,eco,,,,,,,2026-12-27,eadb16d,"trial as q-eco-17 without the paths into other gates that may move: 45 delay buffers, repair to -0.120 ns on its figure; stopped in its reroute; an earlier gate_skew.tcl, not committed"
q-eco-19,dcc_quadrant,eco,,,,,,,2026-12-27,eadb16d,"trial as q-eco-18 with inputs whose setup and hold slack leave the hold repair room left out of the hold limit: 81 delay buffers, repair to +0.041 ns on its figure, 31 hold delay cells; stopped in its reroute; the flow of ff02fa6"
top-route-14,dcc_top,eco,-0.308,-15.043,0.083,0,0,587889,2026-12-27,eadb16d,"whole top on a copy of q-eco-13's views (one row between b1 and b2), 8 threads: clk_core registers 4.555 to 5.218 ns at slow; global route -0.438 ns; extracted before the ECO -0.395 ns; ECO repair to -0.120 ns on its figure, reroute and antenna rounds to no fault; the stage stopped on a Tcl error after its final extraction (not traced), its figures read apart -0.308 ns (skid valid to its own clock gate enable); fill, final and gds then made from the detail-routed database with TOP_ECO = 0"
top-signoff-11,dcc_top,signoff,-0.395,-19.47,0.081,,,582660,2026-12-27,ff02fa6,"signoff run -j 6 (not recorded) on top-route-14 without its ECO, quadrant views of q-eco-13: SIGNOFF FAIL, 26 passed; drc and lvs pass with the quadrant held as a black box on q-signoff-16's drc and lvs, and failed only on their stale pending rows (removed); setup -0.395 ns open; levels open (q-signoff-16 fails); power 67.6 mW, of which 57.3 mW in macros, against 10.2 mW in top-signoff-10, not traced"
q-eco-20,dcc_quadrant,eco,-0.169,-0.474,-0.156,,0,445421,2026-12-27,ff02fa6,"three ECO rounds on q-route-27, 8 threads, through make: rounds 1 and 2 repeat q-eco-13 (-0.426, -0.389 ns); round 3 clock gate skew (81 delay buffers ahead of 19 gates), repair to +0.041 ns on its figure, 31 hold delay cells; extracted setup -0.169 ns, hold -0.156 ns at slow and -0.082 ns at fast on the hit queue's entry registers (scan data inputs)"
q-signoff-17,dcc_quadrant,signoff,-0.169,-0.474,-0.156,,,445421,2026-12-27,ff02fa6,"signoff run -j 4 (not recorded) on a copy of the build folder after q-eco-20: SIGNOFF FAIL, 27 passed; setup -0.169 ns, hold -0.156 ns (scan data inputs of the hit queue's entries), clocks: port registers 0.944 ns from their mean (bar 0.5 ns) after the gate skew; antenna, drc and lvs pass"
q-eco-21,dcc_quadrant,eco,,,,,,,2026-12-27,5bfe995,"fourth ECO round on q-eco-20, 8 threads: repair to -0.050 ns on its figure, hold +0.050 ns; stopped in its reroute once q-signoff-17 showed the port registers' clock skew, which it could not undo"
q-eco-22,dcc_quadrant,eco,-0.037,-0.037,0.039,,0,,2026-12-27,fe43693,"bounded clock gate skew round on q-eco-20's second round, 8 threads, through make: 509 port registers kept within 0.4 ns of their mean, 60 delay buffers, repair to +0.027 ns on its figure, 28 hold delay cells; after round 3 setup -0.132 ns, hold -0.025 ns at slow, -0.040 ns at fast; round 4 repair to -0.034 ns on its figure, 7 hold delay cells, reroute and antenna rounds to no fault; extracted after round 4 setup -0.037 ns (one endpoint), hold +0.173 ns slow, +0.039 ns fast"
q-signoff-18,dcc_quadrant,signoff,-0.037,-0.037,,,,444034,2026-12-27,7316505,"signoff run -j 8 (not recorded) on the build folder after q-eco-22, verdict not read at the end of the session (drc still running): setup -0.037 ns (1 endpoint), capacitance 331.2 fF on u_evaluator/request[12] (limit 300), port registers 0.579 ns from their mean (bar 0.5, 14 of 902); lvs, antenna, hold and the rest judged pass"
q-eco-23,dcc_quadrant,eco,-0.049,-0.067,0.046,,0,443644,2026-12-27,19462f0,"rounds 3 and 4 again on q-eco-20's second round, 8 threads, through make (round 3 and 4 files as in 19462f0, ECO_ROUNDS = 4): 901 port registers against the mean of all registers, 58 delay buffers; after round 3 setup -0.158 ns, hold +0.011 slow / -0.024 fast; after round 4 setup -0.049 ns (2 endpoints), hold +0.196 slow / +0.046 fast"
q-signoff-19,dcc_quadrant,signoff,-0.049,-0.067,0.048,,0,443640,2026-12-27,19462f0,"signoff run -j 6 (not recorded) on q-eco-23: SIGNOFF FAIL, 26 passed; setup -0.049 ns (2 endpoints, u_evaluator/best_record[10] behind a nand3_1 226 um away), port registers 0.523 ns from the mean (bar 0.5, entry bits under u_hit_queue/gen_entry[7]'s gate), one antenna net (channel_design_segment_225, ratio 254.6); drc with extra rules, lvs, electrical and the rest pass"
top-route-15,dcc_top,global_route,-1.622,-19.17,0.08,,,585442,2026-12-27,83702d2,"top with gate lift (without the chain step), 6 threads, on q-eco-22's views: repair after the tree +0.040 ns; global route -0.738 ns before its repair and -1.622 ns after (47 sg13g2_buf_1 in a row on u_event_merger/remaining[2] to state[0]); stopped in detailed routing; removing the chain apart read -0.940 to -0.092 ns (placement estimate)"
q-eco-24,dcc_quadrant,eco,-0.030,-0.030,0.044,,0,443864,2026-12-27,582ff31,"fifth ECO round on q-eco-23, 8 threads, through make: antenna split of channel_design_segment_225, one delay buffer out of gen_entry[7]'s gate (0.063 ns over the 0.46 ns bar), repair from -0.049 ns; reroute with no fault, two antenna nets left after three diode rounds; first try stopped on GRT-0703 (remove_buffers under the incremental global route)"
q-patch-1,dcc_quadrant,patch,-0.141,-0.970,0.020,,0,443909,2026-12-28,931ebd5,"patch stage on q-eco-24: two antenna nets split, sizing found nothing, 6 nets routed over the stored wires (294 faults to none, no antenna fault); its extraction read the clock trunk's nets without wire (clock_repeater_3_net 36 against 147 fF): setup -0.141 ns; not traced, PATCH = 0 by default"
q-signoff-20,dcc_quadrant,signoff,-0.030,-0.030,0.038,,0,443864,2026-12-28,931ebd5,"signoff run -j 6 --record on q-eco-24: SIGNOFF FAIL, 27 passed; setup -0.030 ns (1 endpoint, gen_entry[0]'s gate enable), two antenna nets (ratio 277.6 and 263.4); clocks, electrical, drc with extra rules, lvs and the rest pass"
top-route-16,dcc_top,eco,-0.537,-48.425,0.076,,0,592106,2026-12-27,83702d2,"top with gate lift and the chain step, 8 threads, on q-eco-23's views (build/flow_t27): global route -0.447 ns (a chain of 4 taken out), extracted before its ECO -0.269 ns, after its ECO -0.537 ns (the reroute of the skid-to-merger paths); no Tcl error in the ECO stage this time"
top-route-17,dcc_top,final,-0.229,-13.316,0.053,,0,581327,2026-12-28,419e78b,"top on q-eco-24's views (build/flow_t28), 8 threads: gate lift ahead of 12 clock gates, repair after the tree -0.000 ns, global route -0.813 ns before its repair and -0.181 ns after (no repair-buffer chain), detailed routing with no fault and no antenna fault; ECO left out for time (make run again with TOP_ECO = 0 after detailed routing); final extraction setup -0.229 ns, hold +0.149 ns slow, +0.053 ns fast"
top-signoff-12,dcc_top,signoff,-0.229,-13.3,0.055,,0,581330,2026-12-28,be43333,"signoff run -j 12 --record on top-route-17 with q-eco-24's views: SIGNOFF OPEN, 28 passed; open slack (-0.229 ns, 192 endpoints, skids to merger) and levels (q-signoff-20 fails); drc with extra rules and lvs pass with the quadrant a black box; power 70.9 mW"
q-patch-test-1,dcc_quadrant,patch,-0.031,,,,0,,2026-12-28,08b6ee2+wt,"patch stage with the non-default-rule nets' wires restored, on q-eco-24 outside make (6 threads): no net in pieces (flow/spef_split.py), no antenna net, no routing fault; setup -0.031 ns at gen_entry[0]'s gate enable; build folder lost with the machine"
q-patch-test-2,dcc_quadrant,patch,-0.005,,,,0,,2026-12-28,08b6ee2+wt,"as q-patch-test-1 with gen_entry[0]'s nearest gate delay buffer as sg13g2_buf_4: setup -0.005 ns routed; build folder lost with the machine"
q-patch-2,dcc_quadrant,patch,,,,,,,2026-12-28,08b6ee2+wt,"make, 8 threads, greedy gate trim (two delay buffers resized, enable +0.049 ns estimated); cut off by the machine's shutdown in detailed routing (4 violations at iteration 11); did not finish"
top-route-18,dcc_top,eco,-0.229,,,,0,,2026-12-28,08b6ee2+wt,"ECO stage on top-route-17 (TOP_ECO = 1): repair +0.099 ns on its figure, full reroute -0.375 ns; the stage kept its input, so its final equals top-route-17's; build folder lost with the machine"
top-patch-2,dcc_top,patch,-7.214,,,,0,,2026-12-28,08b6ee2+wt,"patch stage on top-route-18's detail-routed top outside make (6 threads): 602 cells changed, 2579 nets routed, no fault, no antenna net, no net in pieces; repaired nets detoured through the quadrant channels (u_seam_combiner/net21321 4.34 mm, 0.91 pF); cause not found, TOP_PATCH = 0"
top-interim-1,dcc_top,final,-0.255,-7.615,0.330,,0,,2026-12-28,7aadb45+wt,"top flow test on interim quadrant views (q-patch-3's 10_repair_timing.odb), with route_balance: groups rebalanced on global-route parasitics; routed spread 0.524 ns at slow; global route after repair -0.186 ns; not a design figure"
top-interim-2,dcc_top,final,-0.110,-0.883,0.260,,0,,2026-12-28,7aadb45+wt,"as top-interim-1 without route_balance: global route after repair -0.205 ns, final -0.110 ns, routed spread 0.691 ns; route_balance off by default; not a design figure"
top-patch-3,dcc_top,patch,,,,,,,2026-12-28,7aadb45+wt,"top patch on top-interim-1 with PATCH_GRT_ITERATIONS = 0: repair +0.137 ns on its figure, 1850 nets routed, detailed routing 10925 violations to 0, then DRT-0352 (guides congested) in the antenna round; no database"
top-patch-4,dcc_top,patch,-6.904,-7569.270,0.075,,0,,2026-12-28,7aadb45+wt,"top patch on top-interim-2 with PATCH_GRT_ITERATIONS = 0 and congested guides rewritten: repair +0.101 ns on its figure, 1703 nets routed, no violation, no antenna net, but detours again (out_data[6] Q net 0.852 pF): setup -6.904 ns; the stage kept its input; not a design figure"
q-patch-3,dcc_quadrant,final,0.032,0.000,0.051,,4,443966,2026-12-28,7aadb45,"make from an empty build folder through five ECO rounds and the patch stage (gate trim, antenna split, 54 nets routed over stored wires): detailed routing ended at the iteration cap with 4 Metal2 shorts at gen_entry[4]'s gate delay net; antenna check 0 nets; no net in pieces; final extraction setup +0.032 ns, hold +0.198 / +0.051 ns"
q-signoff-21,dcc_quadrant,signoff,0.032,0.000,,,7,443970,2026-12-28,7aadb45,"signoff run -j 12 --record on q-patch-3: SIGNOFF FAIL, 24 passed; slack and antenna now pass (fail only on their pending rows); routing 7 spacing faults, drc M2.b/M3.b/M3.e 5 markers, lvs 4 shorts, all at the restored trunk wires; PATCH = 0 again"
q-route-28,dcc_quadrant,repair_timing,-2.973,-84.548,,,,,2026-12-28,b719fbb,"record age limit, one copy of now south of the banks: 45 sg13g2_buf_1 rebuffer cells in series from the band's age compare to sweep_advance; stopped at global route"
q-route-29,dcc_quadrant,repair_timing,-3.064,-376.240,0.211,,,455962,2026-12-28,0364e3e,"a copy of now in each RMW pipeline: the rebuffer chain again (read_record to sweep_advance); starting utilization 57.32%; stopped at global route"
q-route-30,dcc_quadrant,repair_timing,-2.982,-208.172,0.211,,,452121,2026-12-28,0364e3e+wt,"second tree-stage repair without buffering: repair -1.258 ns, legalization moved cells up to 534.7 um (delta HPWL 10%), worst paths event_ready into the event queue; central region full in the south-west; stopped in global route"
q-route-31,dcc_quadrant,repair_timing,-1.584,-83.480,0.215,,,444628,2026-12-28,0364e3e+wt,"BAND_UTILIZATION 44, 6 threads, build/scratch/qx1: legalization up to 292.6 um (delta HPWL 2%); worst paths the band's in-flight signals into the hit queue's entry gate enables"
q-route-32,dcc_quadrant,global_route,-4.095,-551.0,,3537,,,2026-12-28,2b338e8,"BAND_UTILIZATION 44 through make, 8 threads: tree stage -1.584 ns as q-route-31; global route 21 minutes, four rounds of 50 iterations, 3,537 over (q-route-25: 54), over b1, b2, the west channel and the band, part of the hit queue and scheduler placed west of b0; repair on the routed estimate at -4.095 ns when stopped"
q-route-33,dcc_quadrant,repair_timing,-4.499,-422.028,0.230,,,,2026-12-28,2b338e8+wt,"test: age compare from the now port without the per-pipeline copies (not committed): starting utilization 56.23%; repair -3.361 ns at gen_rmw[1] sweep_advance from the now port; the copies stay"
q-route-34,dcc_quadrant,global_route,-2.336,-49.542,0.187,2300,,,2026-12-28,2b338e8,"BAND_UTILIZATION 50 (command line), 8 threads, build/scratch/qx2: band 113.4 um; tree stage repair -0.730 ns, -2.336 ns after legalization; global route 2,300 over at the band's west end and the channel; stopped"
q-route-35,dcc_quadrant,global_route,-2.104,-16.216,0.220,226,,,2026-12-28,78e6ff8+wt,"diagnostic, not a design: the band's RMW pipelines fed request_timestamp in place of now (no now bus into the band), BAND_UTILIZATION 44: global route 226 over against 3,537 in q-route-32; the now bus through the west channel is the main cause"
top-interim-3,dcc_top,final,-1.069,-326.888,0.186,,,,2026-12-28,53758ce,"top of the mended RTL on interim views from q-route-31 (a quadrant that does not route yet), 6 threads, build/scratch/ti3: the flow runs to GDS with the new pin and APB reset bound; 2 Metal5 shorts left in detailed routing; worst paths the west stream skids into the merger queues; not a design figure"
q-route-36,dcc_quadrant,global_route,-1.103,-45.560,0.196,709,,,2026-12-28,a1392c4+wt,"diagnostic, not a design: only 16 wires of now into the band (high half from request_timestamp), BAND_UTILIZATION 44: global route 709 over (32 wires: 3,537; none: 226)"
q-route-37,dcc_quadrant,global_route,-11.944,-3573.712,0.147,26145,,475772,2026-12-29,79081fc+wt,"WINDOW and EXPIRY to the band over a 16-wire link (working tree), BAND_UTILIZATION 44, 7 threads, build/scratch/qx3: starting utilization 58.86%; tree-stage repair -0.481 ns, -4.650 ns after legalization (cells moved up to 530.6 um); global route 1 h 52 min, 26,145 over; stopped there"
q-route-38,dcc_quadrant,repair_timing,-4.635,,,,,,2026-12-29,79081fc+wt,"as q-route-37 at BAND_UTILIZATION 50, build/scratch/qx4: -4.635 ns after legalization (cells moved up to 359.2 um); stopped in global route's extra iterations"
q-route-39,dcc_quadrant,global_route,-4.085,-241.210,0.248,2352,,478343,2026-12-29,79081fc+wt,"as q-route-37 at BAND_UTILIZATION 56, build/scratch/qx5: band 137.34 um; -3.169 ns after legalization (273.6 um); global route 32 min, 2,352 over, at the band's west end and the channel; repair there -2.922 ns at gen_rmw[0] sweep_advance; stopped"
q-route-40,dcc_quadrant,global_route,-4.280,-416.264,0.081,3180,,462832,2026-12-29,79081fc,"control for q-route-39 without the link (worktree of 79081fc), BAND_UTILIZATION 56, 6 threads, build/scratch/qx6: starting utilization 57.56%, band 122.22 um; -3.108 ns after legalization (175.6 um); global route 20 min, 3,180 over; 863 cells placed in the corner west of b0 at global placement, nearly all of the sweep control, hit queue, scheduler and RMW pipeline of b2; stopped"
q-route-41,dcc_quadrant,repair_timing,-13.539,-1651.413,0.228,,,483309,2026-12-29,85b0a65+wt,"link, band fence with the corner west of b0 whose rows counted towards the band (BAND_UTILIZATION 50: band 114.66 um), channel Metal2 at 0.15, build/scratch/qx7: the band filled, the tree-stage repair stopped at -9.549 ns (u_bank_0 A_DIN[46]) and legalization moved cells up to 579.2 um (delta HPWL 17%); the corner's north half stayed nearly empty; stopped in global route"
q-route-42,dcc_quadrant,detail_place,,,,,,,2026-12-29,85b0a65+wt,"as q-route-41 at BAND_UTILIZATION 56 (band 99.54 um), build/scratch/qx8: DPL-0017 in detailed placement, the fence full once repair_design had added 1,108 cells to it"
q-route-43,dcc_quadrant,detail_place,,,,,,,2026-12-29,85b0a65,"as q-route-41 without the link (worktree of 85b0a65 with the flow changes), BAND_UTILIZATION 50 (band 99.54 um), build/scratch/qx9: DPL-0017 in detailed placement as q-route-42"
q-route-44,dcc_quadrant,repair_timing,-11.250,-2229.620,0.216,,,498563,2026-12-29,85b0a65+wt,"link, band fence of two boxes (the band and the corner west of b0, the corner not counted), BAND_UTILIZATION 56, build/scratch/qx10: the global placer put band cells over b0, inside the fence's bounding box (670 of 6,248 in q-route-41's placement); detailed placement moved cells up to 530 um, the tree stage's repair stopped at -8.490 ns (gen_rmw[0] pileup), -11.250 ns after legalization (778.4 um); stopped"
q-route-45,dcc_quadrant,repair_timing,-10.765,-3311.673,0.227,,,478254,2026-12-29,85b0a65+wt,"as q-route-44 at BAND_UTILIZATION 50, build/scratch/qx11: repair -9.042 ns (u_bank_0 A_DIN[46]), -10.765 ns after legalization (747.9 um); stopped; the two-box fence is dropped"
q-route-47,dcc_quadrant,repair_timing,-7.832,-422.691,0.228,,,462322,2026-12-29,85b0a65+wt,"link, BAND_UTILIZATION 56, the corner west of b0 filled like the channel (not kept), build/scratch/qx13: starting utilization 61.8% by the same count; the central region took the corner's cells and the tree-stage repair stopped at -4.616 ns (gen_rmw[1] sweep_advance), -7.832 ns after legalization (602.1 um, delta HPWL 14%); stopped"
q-route-46,dcc_quadrant,global_route,-3.026,-398.5,,2482,,,2026-12-29,85b0a65+wt,"link, BAND_UTILIZATION 56, Metal2 at 0.15 in the channel and the ports' corner and 0.65 over the rows, build/scratch/qx12: tree stage as q-route-39 (-3.169 ns); global route 23 min, 2,482 over (q-route-39: 2,352): the channel's middle cleared, the overflow stood at its two mouths and across the banks; stopped in the repair at -3.026 ns"
q-route-48,dcc_quadrant,global_route,-3.838,-219.858,0.121,3125,,459580,2026-12-29,85b0a65,"control for q-route-46 without the link (worktree of 85b0a65 with the same flow), build/scratch/qx14: -3.108 ns after legalization (175.6 um); global route 3,125 over against 2,482 with the link"
q-route-49,dcc_quadrant,global_route,-2.914,-276.7,,1343,,,2026-12-29,85b0a65+wt,"link, BAND_UTILIZATION 56, Metal2 0.45 and Metal3 0.2 over the whole core, build/scratch/qx15: global route 12 min, 1,343 over, the mouths nearly clear and about 34 nets across b1 and b2; the repair stopped at -2.914 ns on the 43-cell chain; remove_buffers found none of the chain's escaped names and the stage crashed (segmentation fault)"
q-route-50,dcc_quadrant,global_route,-2.339,-290.7,,9346,,,2026-12-29,85b0a65+wt,"link, a channel on each side of all four banks (116.64 um each), BAND_UTILIZATION 56, build/scratch/tc1: -2.339 ns after legalization (389.7 um); global route 29 min, 9,346 over, 3,055 across b3 and about 6,150 in the central region's south-west, where the 304 port nets fanned out from a corner 106.72 um wide; the stage then crashed in the chain removal as q-route-49"
q-route-51,dcc_quadrant,global_route,-2.748,-226.564,0.204,54,,463020,2026-12-29,85b0a65+wt,"link, channels west and east of b0 to b2 (116.80 and 116.64 um), b3 flush with the east edge, BAND_UTILIZATION 56, build/scratch/tc2: starting utilization 58.90%; -2.009 ns after legalization (TNS -93.1, 232.5 um); first global route 2 min, 54 over (Metal1 9, Metal2 19, Metal3 6, Metal4 14, Metal5 6), the rest at b0's south-east corner; the stage 11 min; estimate -2.748 ns at u_evaluator best_record[35]; the chain removal removed 4 of 8 named cells (names with brackets not found); stopped after global route"
q-route-52,dcc_quadrant,repair_timing,,,,,,,2026-12-29,650c36b,"make dcc_quadrant-gds, 8 threads, build/flow: the tree stage's chain removal passed its cells as one list argument, remove_buffers found no such instance and removed all 5,180 buffers (RSZ-0026); stopped, fixed in be6ad3c"
q-route-53,dcc_quadrant,detail_route,-1.633,-73.570,0.253,0,4,463236,2026-12-29,be6ad3c,"make dcc_quadrant-gds, 8 threads, build/flow: starting utilization 58.90%; stage 7 removed all 2,770 placement buffers (324 had stayed before, their names not found); tree stage -0.969 ns after legalization (TNS -14.6, cells moved up to 235.7 um); first global route 29 s, no overflow on any layer; repair at global route stopped at -1.632 ns on u_evaluator best_record[46], a 10-cell chain taken out; hold +0.253 / +0.080 ns; detailed routing 411 violations after the first pass, 4 at its end (2 Metal spacing, 2 shorts), 2 nets over the antenna rule; the first ECO round under way at the session's end"
q-eco-25,dcc_quadrant,final,-1.135,-33.354,0.038,,0,469821,2026-12-29,be6ad3c,"ECO rounds on q-route-53, 8 threads, build/flow: extracted after detailed routing -1.089 ns (TNS -32.4); round 1 -1.135, round 2 -1.159, round 3 -1.140 ns, hold +0.166 slow / +0.038 fast; round 4 stopped in its repair (RSZ-0074: the global route of net13505 reached 1 of its 3 pins); make then ran with ECO_ROUNDS = 3 on the command line (patch stage passed through, fill, final, views): final extraction setup -1.135 ns (TNS -33.4) at the RMW pipeline of b3 into u_evaluator best_record[46], hold +0.166 / +0.038 ns, hold buffers 0.90%"
q-route-54,dcc_quadrant,global_place,,,,,,,2026-12-30,be6ad3c+wt,"central fence (runs/q-route-54-57_central_fence.diff): the sweep control, scheduler, hit queue, evaluator and the RMW pipelines of b2 and b3 held to the central region (132.64 to 694.50 um, full width), build/scratch/wt1: global placement stopped at once (GPL-0301, 632.8%): the placer keeps every cell out of a fence it does not belong to, which left the event queue and the top's own cells only the rows beside b0"
q-route-55,dcc_quadrant,global_place,,,,,,,2026-12-30,be6ad3c+wt,"as q-route-54 with the event queue, the config gate and the banks' tie cells in the fence (74.6%, density raised to 0.75 by the placer): the top's own 364 cells (7,661 um2) stayed outside with only the rows beside b0, their overflow stuck at 0.22, and global placement diverged at iteration 2,220 (GPL-0305)"
q-route-56,dcc_quadrant,detail_place,,,,,,,2026-12-30,be6ad3c+wt,"every cell outside the band's fence held to the central region (18,814 cells, 76.3%, density raised to 0.77; a first try that also took the channels' fixed filler into the fence, 92.9%, was stopped): the timing-driven pass reverted to iteration 921 at overflow 0.195 (placement area +16.6%), and detailed placement after the electrical repair's 2,394 buffers found no site for many fanout buffers of the event queue and the evaluator (DPL-0036)"
q-route-57,dcc_quadrant,global_route,-1.056,-38.940,,935,,,2026-12-30,be6ad3c+wt,"the evaluator alone held to a box of its own where q-route-53 had placed it (270.24 to 580.32 by 441.00 to 694.26 um, 67.6%), 4 threads: tree stage -1.056 ns after legalization (q-route-53: -0.969), repair after the tree -0.593 ns at the evaluator's best-record clock gate; first global route 935 over (q-route-53: none); stopped"
q-signoff-22,dcc_quadrant,signoff,-1.188,-33.67,0.042,,0,469821,2026-12-30,9f96450,"signoff run -j 3 --record on q-eco-25 (build/flow, flow of be6ad3c): SIGNOFF OPEN, 27 passed; open slack (-1.188 ns at slow, 81 of 7,689 endpoints, now[2] through the west channel to u_sweep/now_hold) and antenna (1 net: hit_data[22], ratio 466.4); hold +0.042 ns (fast); drc with the kit's extra rules, lvs, routing, clocks (port registers 0.420 ns from the mean at slow), electrical, ir, power 17.48 mW, gatesim, bench, coverage 100/100 and mutants 100/100 pass"
checks_q25,dcc_quadrant,checks,,,,,,469821,2026-12-30,081537b,"make signoff-checks CHECKS_LEVELS=dcc_quadrant on q-eco-25: 8 passed, 6 failed (starting utilization 58.80%; clock tree at slow 2.818 ns insertion, 0.808 ns spread; four flat-timing steps without the top's netlist); scan shift, X propagation, clock at fast, clock slew and skew pass; skew table then written from q-eco-25, skew check within 0.001 ns"
top-route-19,dcc_top,global_route,-0.014,-87.5,,0,,,2026-12-30,081537b,"make top-gds QUADRANT_VIEWS=build/flow/dcc_quadrant/views ECO_ROUNDS=3, 8 threads, on q-eco-25's views (the first top on the mended RTL), build/flow: tree stage -1.705 ns, repair after the tree -0.461 ns (worst at u_quadrant_3/now[2], the quadrant's now input, whose view carries the time hold's path), hold +0.195 / +0.080 ns; first global route no overflow, estimate -2.248 ns (TNS -316.4, 1,436 endpoints, merger queue entries); the repair at global route reached -0.014 ns (u_event_merger queue 2 entry 1); the incremental global route after the legalization that followed had run 70 minutes without output at the session's landing; detailed routing, extraction and sign-off not reached"
