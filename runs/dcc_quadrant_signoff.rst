Quadrant sign-off, first routed pass
====================================

`signoff run signoff/dcc_quadrant.toml -j 8` judged the routed database of q-route-7
(commit 2f873f9, ECO switched off, so 13_eco passes the routed database through) in
both modes and at the slow, typical and fast corners. The verdict is SIGNOFF FAIL::

    SIGNOFF FAIL dcc_quadrant (not signed off): 19 passed; failed: mutants, structure,
    routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable:
    frozen, rebuilt, levels, goals, faults

Passed: lock, design, size, placement, crossings, grid, coverage, equiv, bench,
macros, parasitics, corners, exceptions, constrained, sdc, rtl, power, ir (static,
with ideal supplies on the TopMetal1 pins) and gatesim.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -4.365 ns func slow, 203 endpoints; recovery -1.534 ns, 91 endpoints;
       hold +0.017 ns
     - W-stage compare into the registered sweep results at the band's west end,
       detours of the unfinished routing; rst_core_n across the die
   * - routing, drc, lvs
     - 5,298 router faults, 1,008 deck faults (M5.b 628, M4.b 216), 2 shorts
     - Metal4 over the banks is overrated by global routing, and detailed routing
       stops after round 8
   * - antenna
     - 20 nets, ratio up to 237 (limit 200)
     - no antenna rounds after detailed routing in this pass
   * - electrical
     - slew up to 3.805 ns (limit 2.507), capacitance up to 572.7 fF (limit 300)
     - long nets after global routing; the ECO's electrical repair is off
   * - clocks
     - slew 409 ps (limit 150) at 3 clock pins, typical corner
     - a clock-gate net detoured by the routing faults
   * - structure
     - event_data[127:126] constant, hit_data[59:58] and [62] unread
     - as the plan specifies; listed under [[allow]] since, and the check passes
   * - mutants
     - 23 of 30 in the quadrant's own draw (at least 26)
     - survivors in the yield and forced-sweep terms, the pointer hold compare and the
       issue window's passing rule
   * - record
     - no row in runs/signoff.csv
     - recorded after this run by a run of bench, size, parasitics, power and slack
       with --record, whose nine figures are in runs/signoff.csv

Every miss stands in signoff/pending with its figure and cause. The project's own
checks on the same database (make signoff-checks, quadrant level) gave, among others::

    PASS dcc_quadrant chain 0 shift: 1100 pattern and its inverse arrive after 1653 and 1653 cycles
    PASS dcc_quadrant clk_core insertion delay at slow: 2.698 ns, limit 2.7 ns
    FAIL dcc_quadrant clk_core spread of unscheduled sinks at slow: 0.798 ns, limit 0.6 ns
    PASS dcc_quadrant hold buffers: 260 cells, 1.01% of 421944 um2 of standard cells

The tree's spread at the slow corner (1.900 ns at the hit queue to 2.698 ns in the
RMW pipelines) misses its limit, and insertion lies 2 ps inside its own. The skew
table check compares the table (clock-tree stage, placement estimate) with the routed
layout and finds banks 0 and 1 at the slow corner 0.106 and 0.108 ns later than the
table, just outside its 0.1 ns tolerance; banks 2 and 3 and the fast corner are inside.

Flat timing ran across both levels, with the top of run top-route-2 (interim quadrant
views, commit 6b89178) and this quadrant's final netlist and parasitics in each of the
four instances::

    FAIL dcc_top func slow setup: WNS -4.387 ns, TNS -853.237 ns, 2000 failing endpoints
    FAIL dcc_top func slow hold: WNS -0.121 ns, TNS -0.334 ns, 3 failing endpoints
    FAIL dcc_top func fast hold: WNS -0.144 ns, TNS -0.627 ns, 21 failing endpoints
    FAIL dcc_top shift slow hold: WNS -2.249 ns, TNS -76.874 ns, 38 failing endpoints
    FAIL dcc_top shift fast hold: WNS -0.882 ns, TNS -30.891 ns, 56 failing endpoints

The setup figure is the quadrant's own W-stage miss seen from the top. The shift-mode
hold misses come from the pclk tree running about 3 ns ahead of clk_core under
scan_clk, which the top's sign-off also reports (port skew and output hold in the
shift mode).

Second floorplan (q-signoff-2)
------------------------------

Run q-signoff-2 judged the routed quadrant of q-route-8 (commit c08f3e8) with
`signoff run signoff/dcc_quadrant.toml -j 6`::

    SIGNOFF FAIL dcc_quadrant (not signed off): 20 passed; failed: mutants, slack,
    record; open: routing, antenna, drc, lvs, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - q-signoff-1 (first floorplan)
     - q-signoff-2
   * - routing faults
     - 5,298, signals on TopMetal1
     - 2,796, all over the banks on 58 nets
   * - kit DRC
     - 1,008
     - 39 (M5.b 29, M4.b 8, M2.b 2)
   * - LVS shorts
     - 2
     - 1
   * - antenna nets
     - 20
     - 14, ratio up to 300.8
   * - setup, slow
     - -4.365 ns, 203 endpoints
     - -1.817 ns, 209 endpoints
   * - recovery, slow
     - -1.534 ns
     - -0.546 ns
   * - hold
     - +0.017 ns
     - -0.066 ns fast, one endpoint
   * - clock pin slew, typical
     - 409 ps at 3 pins
     - 177.5 ps at 7 pins
   * - electrical
     - slew 3.805 ns, capacitance 572.7 fF
     - slew 3.092 ns, capacitance 475.6 fF
   * - mutants, quadrant draw
     - 23 of 30
     - 29 of 30, 18 of 20

The worst setup path now runs from hit_data[5] into the hit queue (u_hit_queue/window
registers), and the rest through the nets that detour round the banks. The mutant check
failed only on its stale pending row (the draw itself passes), and the record check
because the run was not made with --record; runs/signoff.csv still holds q-signoff-1.
LEF58 enclosure rules that the router's checker skips, density and the SRAM's inside
were not checked (the command's notes).

Channel buffers at both ends (q-signoff-3)
------------------------------------------

Run q-signoff-3 judged the routed quadrant of q-route-9 (commit 03a927d) with
`signoff run signoff/dcc_quadrant.toml -D flow=build/flow_q9/dcc_quadrant -j 4 --record`::

    SIGNOFF FAIL dcc_quadrant (not signed off): 21 passed; failed: clocks, record;
    open: routing, antenna, drc, lvs, slack, electrical

Both failures are pending rows that no longer had a miss under them: the clock-pin slew
at the typical corner now passes, and the run was recorded. The rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - q-signoff-2
     - q-signoff-3
   * - routing faults
     - 2,796, all over the banks on 58 nets
     - 395, over b3 on 15 nets (signoff reads 268 faults and 29 shorts)
   * - kit DRC
     - 39 (M5.b 29, M4.b 8, M2.b 2)
     - 6 (M5.b 4, M4.b 2)
   * - LVS shorts
     - 1
     - 1
   * - antenna nets
     - 14, ratio up to 300.8
     - 4, ratio up to 284.2
   * - setup, slow
     - -1.817 ns, 209 endpoints
     - -1.822 ns, 268 endpoints (event_ready into u_event_queue/output_result[3])
   * - recovery, slow
     - -0.546 ns, 75 endpoints
     - -0.528 ns, 53 endpoints
   * - hold
     - -0.066 ns fast, one endpoint
     - -0.058 ns fast, -0.041 ns slow, two endpoints
   * - clock pin slew, typical
     - 177.5 ps at 7 pins
     - passes
   * - electrical, slow
     - slew 3.092 ns, capacitance 475.6 fF
     - slew 3.029 ns at 17 pins, capacitance 453.3 fF at 9 pins

The own checks on the same database (`make` of each check with
CHECK_dcc_quadrant_FLOW=build/flow_q9/dcc_quadrant) passed scan shift, reset X
propagation, area (hold buffers 2.70% of the cell area), the fast corner's clock tree and
the clock-pin slew in both modes at both corners. At the slow corner the latest register
clock arrives 3.654 ns after the port (limit 2.7 ns) and the registers spread over
0.916 ns (limit 0.6 ns). The skew table, regenerated from this run's tree stage, holds at
the fast corner. At the slow corner banks 0 and 1 arrive 0.127 and 0.128 ns later than
their table entries and banks 2 and 3 0.138 and 0.161 ns earlier (tolerance 0.1 ns).
The table comes from placement parasitics, and the extracted register tree is 0.45 ns
slower on average.

The ports' corner filled (q-signoff-4)
--------------------------------------

Run q-signoff-4 judged the routed quadrant of q-route-10 (commit b36face) with
`signoff run signoff/dcc_quadrant.toml -D flow=build/flow_q10/dcc_quadrant -j 4 --record`::

    SIGNOFF FAIL dcc_quadrant (not signed off): 16 passed; failed: gatesim, equiv,
    rtl, structure, routing, power, ir, drc, lvs; open: antenna, slack, electrical

Routing, drc and lvs failed only on their pending rows: the layout has no routing
fault, no deck fault and no short. The other failures share one cause. The corner
split had moved three output ports (event_data[103], event_data[123], event_data[21])
to buffer nets of another name, and the netlist kept each port's old net beside the
new one, which made three combinational loops and three outputs with two drivers::

    fail loop: 3 combinational loops not listed under [[allow]] what = "loop":
      (corner_taps_0), (corner_tree_0), (corner_tree_2)

The gate-level bench then failed in the seam combiner's assertion at the top, and the
workload that power and ir replay stopped on a corrupted event word. Commit eb7b03c
keeps every port on its own net. Its figures went into runs/signoff.csv with --record
and describe this faulty netlist.

Ports on their own nets (q-signoff-5)
-------------------------------------

Run q-signoff-5 judged the routed quadrant of q-route-11 (commit eb7b03c) with
`signoff run signoff/dcc_quadrant.toml -D flow=build/flow_q11/dcc_quadrant -j 8 --record`::

    SIGNOFF FAIL dcc_quadrant (not signed off): 19 passed; failed: gatesim, equiv,
    rtl, structure, power, ir; open: antenna, slack, electrical

The six failures are the pending rows of the port fault, with nothing left under them:
structure, equivalence, the RTL comparison, gate-level simulation, power and ir all
pass their items on this netlist, and the rows are removed. Routing, drc (no deck
fault) and lvs pass for the first time.

.. list-table::
   :header-rows: 1

   * - check
     - q-signoff-3 (q-route-9)
     - q-signoff-5 (q-route-11)
   * - routing, kit DRC, LVS
     - 395 faults, 6 deck faults, 1 short
     - pass, pass, pass
   * - antenna nets
     - 4, ratio up to 284.2
     - 13, ratio up to 443.2 (clear_address bits at the channel buffers)
   * - setup, slow
     - -1.822 ns, 268 endpoints
     - -1.361 ns, 194 endpoints (hit_valid into the hit queue's entry gate)
   * - recovery, slow
     - -0.528 ns, 53 endpoints
     - -0.233 ns, 15 endpoints
   * - hold
     - -0.058 ns fast, two endpoints
     - -0.258 ns slow, -0.234 ns fast, five endpoints
   * - electrical, slow
     - slew 3.029 ns, capacitance 453.3 fF
     - slew 3.152 ns at 8 pins, capacitance 341.4 fF at 4 pins
   * - mutants, quadrant draw
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Hold got worse: the extracted register clock spreads over 1.0 ns against 0.39 ns at
the tree stage, and the repair at global route kept its margin against the estimate.
The own checks were not rerun on q-route-11; the figures of the own checks above are
those of q-route-9.
