Top routing on interim quadrant views
=====================================

Run top-route-1 took dcc_top from its floorplan to a routed, extracted GDS at commit
c1a48d7. The quadrants were represented by interim views: the abstract of the
quadrant's power-grid stage and a Liberty view for each corner, written one corner a
session from the quadrant's repaired database of commit 36836b9 (placement
parasitics). Every figure here is therefore an estimate, and the GDS holds the
quadrant as an empty cell.

.. image:: dcc_top_routed_interim.png

The south pins start at the west corner (hit_data[0] at x = 10.08 um, then hit_valid,
hit_ready, event_data[127] down to event_data[0], event_valid and event_ready), and the
event-buffer cluster stands beside them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS / TNS, fast (ns)
     - cells
   * - detailed placement, ideal clocks
     - -0.334 / -1.666
     - -0.271 / -29.3
     - 22,175
   * - after the clock trees
     - -0.547 / -9.613
     - -0.592 / -72.7
     - 24,122
   * - after timing repair
     - -0.008 / -0.014
     - +0.080 / 0
     - 24,885
   * - global route, repaired
     - +0.051 / 0
     - -0.007 / -0.007
     - 26,748
   * - final, extracted
     - -0.632 / -174.837
     - -0.052 / -0.422
     - 26,751

Global routing ended without overflow and detailed routing with no faults, in 44
minutes on four threads. The clock-tree report of the final stage::

    corner slow, quadrant tree from its view 1.926 ns
      clk_core on the clk_core tree: registers  4059 mean 4.137 earliest 3.822 latest 4.442 spread 0.620
      pclk     on the pclk     tree: registers    83 mean 1.094 earliest 1.068 latest 1.127 spread 0.059

The extracted setup misses start almost all at two stream-skid registers, whose
sg13g2_sdfrbpq_1 outputs drive about 500 um of routed wire (0.23 pF, 1.46 ns slew);
the global-route estimate had rated those nets lower. Slew reaches 2.99 ns against the
2.51 ns limit at antenna diodes on long quadrant nets. A repair on the extracted
parasitics reached +0.039 ns setup and +0.081 ns hold, but its detailed route stopped
with DRT-1010 on the nets of the off-grid quadrant and SRAM pins, so it is not part of
this run. Hold buffers take 2.89% of the cell area (area check on the final database).

Not run: the sign-off command, the strict antenna deck and the scan flush of the top's
own chains on this database.

On the quadrant's final views (top-route-3)
-------------------------------------------

Run top-route-3 (commit f84abac) started the top again on the views written from the
routed quadrant of q-route-7. The view gives the quadrant's tree 2.327 ns at the slow
corner, against 1.926 ns in the interim view, and the top's clk_core tree balanced its
own registers to it::

    corner slow, quadrant tree from its view 2.327 ns
      clk_core on the clk_core tree: registers  4059 mean 4.995 earliest 4.658 latest 5.326 spread 0.668

Insertion delay from the top clock port thus reaches 5.326 ns, over the 5.1 ns limit,
because the quadrant's own tree sits at its limit of 2.7 ns. After repair, setup at the
slow corner was -0.705 ns (TNS -9.597 ns, placement estimate) and hold +0.077 ns at the
fast corner, with hold buffers at 3.65% of the cell area. The run had not finished
global routing when this record was written, so its routing, extraction and sign-off
are not reported here.

On the second quadrant floorplan (top-route-4)
----------------------------------------------

Run top-route-4 started the top on the views of the routed quadrant of q-route-8,
whose ports now sit on the south edge west of b3. The die stays 3,447.36 x 1,723.68 um
(the corridor plan's worst cut at x = 1,716 um carries 948 nets on 1,073 tracks). A
first attempt on interim views of the same quadrant (placement parasitics) placed,
built the trees and repaired::

    corner slow, quadrant tree from its view 2.080 ns
      clk_core on the clk_core tree: registers  4059 mean 4.299 earliest 4.095 latest 4.521 spread 0.426
      scan_clk on the pclk     tree: registers    83 mean 4.296 earliest 4.274 latest 4.307 spread 0.033
      clk_core across the hierarchy: earliest 4.095 latest 4.521 spread 0.426

so the new trunk keeps every register within the 5.1 ns insertion limit and the
hierarchy within 0.8 ns, and under scan_clk the pclk registers meet the clk_core
registers. Setup after repair was +0.116 ns and hold +0.080 ns (placement estimate),
with hold buffers at 2.10% of the cell area.

Global routing then left 63 gcells over after 50 rounds (Metal5 39, Metal4 11, Metal3
10, TopMetal1 3), near the quadrants' ports, where the previous floorplan had routed
clean. Let through, the repair at global route spent over 25 minutes in its first
iteration, since every repeater reran the incremental global route through the
congestion history (Graph2D::updateCongestionHistory under repairNetWire), and the run
was stopped. The top's global route therefore still stops on overflow. Not run on this
floorplan: the top's detailed routing, GDS, sign-off and flat timing; the top's
sign-off record is still that of top-route-2.

Global routing without detours (top-route-5, top-route-6)
----------------------------------------------------------

The 63 gcells left over in top-route-4 were not near the ports. They lay in columns
at x = 1,253, 1,404 to 1,411, 1,642 and 1,793 to 1,800 um across the strip, where the
TopMetal1 straps drop their via stacks to the rails and the horizontal capacity of a
gcell falls to about 20 tracks. The rounds that removed that overflow sent nets around
it: about 120 nets of 300 to 400 um were routed over 2 to 6.6 mm, one of them down to
the south edge, east past the q2/q3 channel, up to the die's north edge and back
down the q1/q2 channel. Their wires gave the -7.2 ns of setup at global route. Probes
of the same database (50 rounds, routed length against each net's bounding box):

.. list-table::
   :header-rows: 1

   * - adjustments, Metal2 to TopMetal1
     - overflow
     - nets routed over twice their box plus 200 um
     - total wire (m)
     - runtime
   * - 0.65, 0.5, 0.15, 0.15, 0.15
     - 52
     - 126
     - 3.85
     - 9 min
   * - 0.65, 0.4, 0.1, 0.1, 0.15
     - 0
     - 53
     - 3.49
     - 51 s
   * - 0.65, 0.3, 0.1, 0.1, 0.15
     - 0
     - 19
     - 3.35
     - 19 s
   * - 0.5, 0.25, 0.1, 0.05, 0.15
     - 0
     - 14
     - 3.27
     - 13 s

The last row went into the flow, since the strip's cells fill only a quarter of its
rows. The corridor budget of the floorplan keeps its own, higher adjustments.

Run top-route-5 took the top on the views of q-route-8 through detailed routing: no
overflow, detailed routing from 16,825 faults after the first round to none after the
eleventh (40 minutes on four threads), then eight antenna nets, repaired in one round.
Extracted, setup at the slow corner was -1.483 ns (TNS -1,259 ns), from the stream-skid
outputs into the event merger as in top-route-1, and hold +0.036 ns at the fast corner.
Its sign-off run (not recorded) passed routing, antenna and electrical.

Run top-route-6 (commit 03a927d) repeats it on the views of q-route-9. The quadrant's
view now gives its tree 3.170 ns at the slow corner (2.765 ns in q-route-8), and the
top's clk_core registers follow it to a latest arrival of 5.547 ns from the port::

    corner slow, quadrant tree from its view 3.170 ns
      clk_core on the clk_core tree: registers  4059 mean 5.369 earliest 5.248 latest 5.547 spread 0.300
      u_quadrant_0/clk_core pin 2.226 registers inside 5.396
      clk_core across the hierarchy: earliest 5.248 latest 5.547 spread 0.300

Global routing again ended without overflow (57 s), and repair there took setup from
-1.603 ns to -0.120 ns and hold to +0.080 ns (global-route estimate).

Detailed routing of top-route-6 fell from 16,804 faults after the first round to none
after the eighth (eight threads), and two antenna rounds (59 nets, then 2) left no
antenna fault. Extracted at the final stage:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5 (q-route-8 views)
     - top-route-6 (q-route-9 views)
   * - setup, slow
     - -1.483 ns (TNS -1,259 ns)
     - -1.306 ns (TNS -1,288 ns)
   * - hold, fast
     - +0.036 ns
     - +0.045 ns
   * - hold buffers
     - 3.63% of the cell area
     - 3.37% at the tree's repair
   * - clk_core registers from the port, slow
     - 4.708 to 5.328 ns
     - 5.048 to 5.723 ns; inside the quadrants up to 5.809 ns

The worst setup paths start at the stream-skid registers, whose clock passes the
skid's sg13g2_slgcp_1 gate with 0.155 pF on its output (0.978 ns slew, 0.832 ns), so
they launch about 0.6 ns after the mean and then cross about 1 mm of buffered wire to
the event merger::

    1    0.155    0.978    0.832    4.595 ^ g_stream[1].u_stream_skid/u_main_gate/u_cell/GCLK (sg13g2_slgcp_1)
                  0.123    0.025    5.929 ^ g_stream[1].u_stream_skid/out_data[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                   -1.306   slack (VIOLATED)

Insertion delay from the port exceeds the 5.1 ns limit because the quadrant's own tree
takes 3.17 ns in its view.

.. image:: dcc_top_routed.png

The picture (final stage of top-route-6) shows the four quadrants along the north edge,
the event buffer's SRAM pairs in the strip, and the top's cells west of the strip's
middle, where the quadrants' ports and the hit and event pins at the west corner pull
them.

Sign-off of top-route-6
-----------------------

`signoff run signoff/dcc_top.toml -D quadrant=build/flow_q9/dcc_quadrant/views -j 8
--record` judged top-route-6 with the views of q-route-9. Passed: lock, design, size,
structure, equiv, bench, placement, antenna, coverage, rtl, grid, parasitics,
electrical, corners, constrained, exceptions, sdc, power, macros, gatesim, routing and
mutants (28 of 30, 16 of 20 control). The rest:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -1.353 ns func slow, 1,991 endpoints; output setup -0.443 ns at scan_out[7];
       shift hold -0.376 ns slow at 31 APB-input endpoints
     - stream-skid registers launch 0.6 ns late behind their gate and cross 1 mm to the
       merger; the pclk registers under scan_clk take their clock 0.5 ns after the
       register that the shift budgets count from
   * - clocks
     - slew 258.9 ps (limit 150) at scan_lockup_8_26/GATE_N, typical corner
     - one lockup latch's gate net; the port-skew row had nothing left under it
   * - crossings
     - passes its items
     - failed only on its pending row (the lockup latches after first stages are gone)
   * - ir
     - VDD 1.568% (limit 1.5%) at (1,066.5, 199.9) um
     - between the event-buffer SRAM pairs; not analysed further
   * - lvs
     - error on the quadrant's inside
     - the quadrant's own sign-off does not pass, so nothing shows it clean

The verdict, after 3.8 hours::

    SIGNOFF FAIL dcc_top (not signed off): 23 passed; failed: crossings, ir, drc, lvs,
    slack, clocks, levels

The kit's DRC decks did not finish within the command's 180-minute limit (extra4 last),
and levels fails because the quadrant of q-route-9, whose views the top uses, fails its
own sign-off. The stale rows for crossings, output hold and port skew are removed, and
the run's figures are in runs/signoff.csv. The own checks on
the same databases (`make signoff-checks` with the q-route-9 build): scan shift through
all ten chains, reset X propagation at both levels, area (top hold buffers 3.76%), clock
slew in both modes, TopMetal2 spacing on the database and the GDS and the new proof of
the shift-mode hold exceptions pass. Flat timing across both levels fails: setup
-1.461 ns (2,833 endpoints) and hold -0.075 ns at the slow corner, hold -0.064 ns at the
fast one in the functional mode, and shift-mode hold -0.499 ns slow and -0.365 ns fast.
The flat clock check gives 6.146 ns from the top port at the slow corner (limit 5.1 ns)
with a spread of 1.272 ns (limit 0.8 ns), and passes at the fast corner.

An ECO on the extracted top (flow/top/eco.tcl, TOP_ECO=1, in a copy of the run) took
setup from -1.306 to -0.249 ns on extracted parasitics and rerouted 4,034 touched nets
and 590 nets with extended points, but its detailed route left 390,997 faults after the
first round. It was stopped, and the ECO stays off.

Trunk by shape, shift-mode hold and emptier rows (top-route-7)
--------------------------------------------------------------

Run top-route-7 (working tree after commit 5fbb746, build/helper_top2) took the top from
the floorplan to GDS on the views of q-route-11, with these changes:

- Shift-mode hold gets a stage of its own (shift_hold), repaired with the shift SDC
  alone, after the functional repair. Its margin equals the functional one (0.08 ns): at
  0.10 ns it also delayed clk_core endpoints that the functional repair had left between
  the two, among them a 0.9 ns hold buffer at the start of the register file's counter
  carry chains (-1.455 ns at global route).
- Each lockup latch stands by the launching cell, on the launching clock net.
  scan_lockup_8_26 had stood 1.3 mm from the buffer of its clock net.
- A buffer goes at the output of every sg13g2_slgcp_1 whose loads lie over 60 um away
  (39 gates; the stream skid's gate had driven 515 um of wire).
- The clk_core trunk runs east to the midpoint of the four quadrant clock pins and then
  splits twice into equal branches, and the top's registers are balanced to the
  midpoint of the quadrants' register range.
- The event-buffer slices' halo stops one row short of the band between the SRAM pairs.
  The band's top VDD rail at y = 200.34 um lay exactly on the halo's edge, and the grid
  put no via stack on it: 0 of the 19 TopMetal1 straps across the cluster reached that
  rail before the change, 19 after (read in a probe of the power-grid stage).
- Filler goes from row stretches over 20 um that hold no logic, keeping 4 um beside each
  cell: 62,727 filler cells in place of 220,894, and a GDS of 78.5 MB against 88.7 MB.

Global routing ended without overflow, and detailed routing with no fault and no
antenna fault after one round. `signoff run --only timing` on it:

.. list-table::
   :header-rows: 1

   * - item
     - top-route-6
     - top-route-7
   * - setup, functional, slow
     - -1.353 ns, 1,991 endpoints
     - -1.782 ns, 1,393 endpoints (TNS -422 ns), u_quadrant_3/hit_ready into
       u_hit_distributor/quadrant_valid[1]
   * - output setup, scan_out[7]
     - -0.443 ns
     - -0.754 ns, 3 endpoints
   * - hold, shift, slow / typical / fast
     - -0.376 / -0.280 / -0.261 ns
     - -0.012 / -0.035 / -0.064 ns (41 endpoints at fast, apb_paddr[11] first)
   * - clock pin slew, typical
     - 258.9 ps at scan_lockup_8_26
     - lockup latches clean; 592.3 ps at five stream-skid register clock pins
   * - quadrant registers from the top port, slow
     - 5.50 to 5.81 ns
     - 5.97 to 6.06 ns extracted (5.52 ns at the tree stage)
   * - top clk_core registers, slow / fast
     - 5.05 to 5.72 / 2.07 to 2.34 ns
     - 4.84 to 5.80 / 2.01 to 2.38 ns

Setup and insertion got worse. The routed trunk segments load their buf_8 with 0.06 to
0.24 pF against about 0.06 pF estimated, so the quadrant clock pins are reached at 2.73
to 2.81 ns in place of 2.29 ns, and the quadrants' registers come about 0.7 ns after
the top's register mean. That makes the new worst path out of the quadrant's hit_ready
(the view of q-route-11, before the hit port's input stage). The trunk must be balanced
again on global-route parasitics. With the quadrant's own tree at 3.243 ns in the view
of q-route-11, 5.1 ns from the top port cannot be met; the quadrant of q-route-13 has
2.400 ns. The scan output scan_out[7] takes u_quadrant_3's chain 1, whose clock to
scan_out is 4.16 ns against 3.46 ns for chain 0 in the same view, so that chain ends
about 0.7 ns from its pin inside the quadrant. Not run on this GDS: the ir check and
the stream-skid clock slew's diagnosis.

`signoff run signoff/dcc_top.toml --only drc -j 4` on the GDS of top-route-7 ran the
kit's main and extra rules (862 KLayout rules) in 38 minutes 27 seconds, where the GDS
of top-route-6 had not finished within the command's 180 minutes::

    pass gds/wires 0 shapes of the database are missing from the GDS
    pass gds/cells 0 cells differ between the GDS and the database
    pass deck ran 862 KLayout rules; markers in .../top_drc_t7/drc
    fail pending/* nothing fails under the pending row dcc_top:drc: remove the row

No marker was found, and the row is removed. The quadrant and the event-buffer SRAMs
are black boxes there, checked in their own runs, and density was not checked.

`signoff run signoff/dcc_top.toml --only ir` on top-route-7 found the static drop at
0.085% on VDD (1.02 mV) and 0.097% on VSS (1.17 mV at (1,384.3, 196.9) um), against
1.568% on VDD in top-signoff-6, so the via stacks on the band's top rail between the
SRAM pairs were the cause. Its only failing item was the stale pending row, now
removed.

Trunk balance on global-route parasitics (top-route-8, not kept)
----------------------------------------------------------------

A fit of wire capacitance per layer to the typical extraction of top-route-7, over
18,837 routed nets, gave 0.219 fF/um on Metal5 against the platform's 0.086, and the
platform sets none for TopMetal1; the trunk runs mostly on Metal5 at 0.17 to
0.26 fF/um as routed. Run top-route-8 (build/helper_top3, from repair_timing on) used
the fitted values after global routing and a new stage that adds delay stages ahead of
the top's tree and trims the earlier branch at each trunk split. At global route, after
repair, slow corner:

.. list-table::
   :header-rows: 1

   * - sinks
     - top-route-7 (extracted)
     - top-route-8 (global route, fitted capacitance)
   * - quadrant clock pins
     - 2.727 to 2.814 ns
     - 2.836 to 2.987 ns
   * - quadrant registers
     - 5.970 to 6.057 ns
     - 6.079 to 6.230 ns
   * - top clk_core registers
     - mean 5.330 (4.838 to 5.795)
     - mean 6.434 (5.933 to 6.831)
   * - setup WNS
     - -1.782 ns (sign-off)
     - -1.032 ns (TNS -107.7 ns), u_hit_distributor/word_hit[55] into u_quadrant_3

The balance did not hold through the same stage's repair: the incremental reroute took
one split net from 0.379 to 0.163 pF, and its branch from 0.720 to 0.204 ns, so the
west quadrants came out later than the east. Insertion also rose by about 0.9 ns on
the top's registers, so the change was not kept; the trunk needs fixed routes (layers
or priority) before it is balanced. Not routed in detail.

The stream-skid clock pins with 592 ps of slew hang on
clknet_5_31_0_g_stream[1].u_stream_skid/main_clk, one leaf cluster whose three
registers stand at x = 1,408, 1,918 and 2,142 um: the net is routed as 2,212 um with
0.504 pF of wire at slow (0.787, 0.780 and 0.475 ns of slew there). The fix belongs in
the tree stage's clustering and was not made.


Register groups and fitted wire RC (top-route-9)
------------------------------------------------

The tree builder had spread one H-tree over all registers of each gated net, so that
sparse registers hung on leaves far from them (the stream-skid leaf net of top-route-7
with registers from x = 1,408 to 2,142 um and 592 ps of slew). The tree stage now splits
the registers of the root and of every clock gate into groups of at most
CTS_TRUNK_DISTANCE (400 um, width plus height), each behind a buffer of its own, and
reaches every clock load further than that from its driver through a chain. On
top-route-7's placement, measured at global route with the fitted RC, the worst
register clock slew fell from 584.9 to 55.9 ps at typical, and gate clock pins from
187.7 to 87.2 ps.

top-route-9 (commit 1cfd009 with the quadrant views of q-eco-2, build folder flow_t18)
ran the whole top with that tree and the fitted wire RC: 173 group buffers on 31 nets
and 15 chains, no overflow at global route, no routing fault and no antenna fault after
detailed routing.

.. list-table::
   :header-rows: 1

   * - slow corner
     - top-route-7 (extracted)
     - top-route-9 (global route)
     - top-route-9 (extracted)
   * - setup
     - -1.782 ns at sign-off
     - -0.432 ns (TNS -12.6 ns)
     - -0.462 ns (TNS -1.26 ns)
   * - hold, slow and fast
     - +0.079 ns fast at global route
     - +0.260 and +0.057 ns
     - +0.210 and +0.075 ns
   * - clk_core registers across the hierarchy
     - 5.933 to 6.831 ns (top registers)
     -
     - 4.285 to 5.177 ns, spread 0.892 ns
   * - quadrant clock pins
     - 2.73 to 2.81 ns
     -
     - 2.518 to 2.651 ns

The worst path is now inside the event buffer (read_pointer[4] into read_pointer[8],
-0.462 ns), followed by u_event_output's output and prefetch words. Insertion across
the hierarchy (5.177 ns, limit 5.1) and spread (0.892 ns, limit 0.8) still miss at
slow: the group trees have their own depths, and the east event-buffer SRAM pair is
clocked 0.30 ns after the west pair.

.. image:: dcc_top_routed.png

Its sign-off (top-signoff-9, `signoff run -j 4` on top-route-9 with the views of
q-eco-2, not recorded) reported, by the time this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-9
   * - setup, func, slow
     - -0.536 ns, 18 of 9,214 endpoints (-1.714 ns in all), u_event_buffer/read_pointer[4]
       into read_pointer[8]
   * - output setup, func, slow
     - -0.060 ns, u_quadrant_2/scan_out[1] to the port scan_out[5] (top-route-7: -0.754 ns)
   * - hold, both modes, every corner
     - pass (the shift-mode pending row is removed)
   * - electrical
     - place14718/X at 330.5 fF at slow, 301.9 fF at typical (limit 300)
   * - routing, antenna, grid, placement, structure, crossings, equivalence, rtl
     - pass
   * - lvs
     - 11 of 12: the quadrant's inside is not shown clean while its own sign-off fails

The worst path starts at read_pointer[4], whose whole net passes a hold delay cell
(sg13g2_dlygate4sd3_1, 1.11 ns) placed for the hold of the event buffer's SRAM address
pins, so the pointer's increment carries it too; the delay belongs on the SRAM branch
alone. The kit's DRC decks, the clock, IR, level, power and mutant checks had not
reported when this record was written: the DRC decks with the extra rules ran for over
75 minutes on a machine that a stray router shared (see the quadrant's record).


SRAM input branches, register-group balance and the ECO stage (top-route-10)
----------------------------------------------------------------------------

top-route-10 ran the top of commit 9aad822's scripts before the extraction factors of
commit 8fd0eec (build folder flow_t21, 7 threads) on the views of q-route-25. Its
reports and logs were lost with the machine that ran it, before they were copied into
runs/; the figures below are the ones read from them while it ran, and nothing else of
it is kept.

* Tree stage, placement estimate: clk_core registers of the top between 4.529 and
  5.158 ns at slow (spread 0.630 ns) after the register-group balance; without the
  tree builder's own latency balance (-no_insertion_delay) the spread was 1.148 ns,
  and that setting was not kept.
* Repair: 122 nets that drive SRAM inputs and other loads got a branch buffer for the
  SRAM pins alone.
* Global route stage: setup -0.407 ns (TNS -104.6 ns) at slow.
* Extracted before the ECO stage: -0.519 ns at slow on 777 endpoints, the paths from
  the stream-skid registers into the event merger.
* ECO stage: the full reroute on the kept guides ended with no routing fault and no
  antenna violation, the first top ECO to do so. The extracted slack after it had not
  been read when the machine stopped.

A second top (flow_t22, on the views of q-eco-7 with commit 3baf7d3's scripts) and the
quadrant's q-eco-8 and q-signoff-12 were running when the machine stopped; none of them
reported, and they are not counted.


Stream skids at the seam combiner, tried on interim views (ti1, ti2)
--------------------------------------------------------------------

ti1 ran the top of commit a0f2334 to global route on interim views cut from the
quadrant's tree-stage database of the same commit (6 threads). At global route, slow
corner::

    slow setup wns -0.386 tns -131.314
    slow hold wns 0.209 tns 0.000
    fast hold wns 0.080 tns 0.000

The repair at global route ended at -0.088 ns on its own estimate and read -0.386 ns
after the incremental route. The worst paths run from the stream-skid registers through
the seam combiner (about 5.5 ns of logic at slow) into the event merger's queue
entries: -0.39, -0.33 and -0.12 ns from the skids of quadrants 0, 1 and 2, +0.02 ns
from quadrant 3's. The placer put the seam combiner and the merger east of the event
buffer's SRAMs (mean x = 2,123 and 2,140 um), so that quadrant 0's skid drives about
1.7 mm to reach them (a buffer at 0.308 pF and 0.46 ns on the worst path), while the
paths from each quadrant's event port into its skid, wire alone, kept +2.04 ns. Two
further terms sit on the same paths: the last gate before the queue entry (a nand2_1 at
0.587 ns of slew, 0.509 ns of setup time), and the clock: the skid registers are
launched at 4.79 ns and the queue entries captured at 4.17 ns at global route, since
both sit below their own clock gates and group trees, and the 5% derates act on the
3 ns or so of clock path below the split at clkbuf_0_core_clk. At the tree stage, on
the placement estimate, both groups stood within 0.07 ns of the balance's midpoint.

ti2 packed each skid beside the loads of its outputs after the first placement and
placed the rest again around it (held FIRM, then released). Placed again
incrementally, the rest spread: wirelength rose from 2.4 to 3.7 m and setup after
legalization, before any timing repair, went from -0.91 ns (ti1) to -3.42 ns. Placed
again from the start with the skids packed at 80%, the rest was pushed east up to
x = 3,150 um, wirelength after legalization was 3.1 m against 2.2 m, and setup -4.21 ns.
The skids take room that the seam combiner and the merger need at the hub, so the
change was dropped and nothing of it is in the flow.


The top on the clean clone's quadrant (top-route-11, top-signoff-10)
--------------------------------------------------------------------

top-route-11 (build folder flow_t23, commit 192034b, 8 threads) ran the whole top on
the views of q-eco-9, the quadrant of the clean clone of commit 3a0c79e. Its figures at
the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - note
   * - tree stage, placement estimate
     - 
     - clk_core across the hierarchy 4.286 to 4.983 ns (spread 0.697 ns); pclk
       registers 1.209 to 1.283 ns, and under scan_clk 4.461 to 4.535 ns
   * - global route stage
     - -0.697 ns (TNS -103.3 ns)
     - stream skid of quadrant 0 into the event merger's queue entries
   * - extracted, before the ECO
     - -0.625 ns (TNS -86.4 ns)
     - detailed routing ended with no fault
   * - ECO stage
     - -0.123 ns (TNS -1.28 ns)
     - 119 buffers on 119 long or slewed nets, 64 resizes, 10 buffers and 51 pin swaps
       for setup (+0.150 ns on its own figure); full reroute and antenna rounds to no
       fault
   * - final stage, extracted
     - 
     - clk_core across the hierarchy 4.249 to 5.131 ns at slow (spread 0.882 ns), 1.718
       to 2.058 ns at fast

The ECO stage recovered 0.50 ns, and its reroute took 0.27 ns back from its own figure,
as in the quadrant. The paths that remain are the class of ti1: the stream skids of
quadrants 0 and 1 through the seam combiner into the merger's queue entries.

.. image:: dcc_top_routed.png

Its sign-off, top-signoff-10 (`signoff run -j 4 --record` on a copy of the build
folder, with the quadrant views of q-eco-9):

- slack: setup -0.123 ns at slow, 24 of 9,214 endpoints (-1.251 ns in all); the output
  setup of scan_out[5], open since top-route-7, now passes (its pending row removed);
  hold passes in both modes at every corner;
- electrical: passes (the pending row on a placement buffer at 330.5 fF removed);
- clocks: passes but for the stale pending row on the stream-skid clock slew of
  top-route-7 (removed);
- lvs: 11 of 12; the quadrant's inside cannot be shown clean while the quadrant's own
  sign-off is open;
- routing, antenna, equiv, rtl, grid, crossings, placement, structure, macros,
  exceptions, constrained, sdc, power and lock pass.

A second ECO round (top-route-12)
---------------------------------

top-route-12 continued top-route-11's build folder at commit 267c37e (5 threads): the
first ECO round again, now with the delay cells out of its repairs, which gave the
same -0.123 ns, then the second round (eco2) on its rerouted, extracted database. The
second round inserted 14 buffers on 25 nets for the electrical limits, resized 90
cells, inserted 8 buffers and swapped pins on 73, and reached only -0.103 ns on its
own figure (the stream skid's clock gate enable the worst). Its full reroute ended
with no fault, and extracted after it::

    slow setup wns -0.319 tns -18.174
    slow hold wns 0.257 tns 0.000

The reroute moves the wires of nets that the repair did not touch, by as much as the
repair gains: each round starts from a new routing. The second round is off at the top
(TOP_ECO_ROUNDS = 1), the run was stopped before its final stage, and top-route-11
stays the top of record. A round that reroutes only the nets it changed, over the
stored wires, would not move the rest; on the first full pass that left 390,997
faults, and it has not been tried again since the stage saves before extraction.

top-signoff-10 ended (111 minutes, the kit's decks on a loaded machine)::

    SIGNOFF FAIL dcc_top (not signed off): 24 passed; failed: drc, slack, clocks,
    electrical; open: lvs, levels; not applicable: frozen, rebuilt, faults, record

clocks and electrical failed only on their stale pending rows, and slack on the output
setup row besides setup itself; those rows are gone. mutants pass (survivors 5 and 12
of the full draw are noted by the command: a seam-head bit stuck at 1 and test_mode
stuck at 0 in the APB reset synchronizer's gate). levels: "no run of its own has judged
this GDS", since q-eco-9's sign-off (q-signoff-13) ran in the clean clone and was not
recorded. drc fails in the back-end deck:

- M2.b (Metal2 space 0.21 um): 3,877 markers, all at y = 1,329.86 to 1,329.91 um from
  x = 260 to 3,421 um, which is the seam where each quadrant's banks b1 (MX) and b2
  (R0) stand back to back with no gap. The SRAMs' Metal2 near those edges meets across
  the seam. The quadrant's own DRC holds the SRAM as a black box and cannot see it.
- metal1_pin off the 5 nm grid: 12,288 markers inside the kit's 1P SRAM layout, at
  y = 599 to 1,628 um in all four quadrants. The quadrant's own run lists that SRAM
  as a black box "(the kit's)"; the top's run lists only the 2P SRAM, which stands at
  its own level, and checks the 1P SRAMs inside the quadrant.

The first needs a gap between b1 and b2 in the quadrant's floorplan; neither is fixed
in this session, and both stand in the top's drc pending row. 17 figures went to
runs/signoff.csv.

The top on the views of the signed-off quadrant (top-route-13, stopped)
-----------------------------------------------------------------------

top-route-13 (build folder flow_t24, commit 309ef2d, 10 threads) started the whole top
on the views of q-eco-12, the quadrant that passes its sign-off, so that levels and
lvs would judge one GDS. Its tree stage put clk_core across the hierarchy at 4.213 to
4.932 ns at slow (spread 0.719 ns) on the placement estimate, and its repair after the
tree ended at -0.100 ns. Global route read -3.573 ns before its repair, and the repair
stood at -0.343 ns after 1,580 iterations when the run was stopped to end the session.
Nothing of it is counted; the top of record stays top-route-11.

The top on the quadrant with one row between b1 and b2 (top-route-14)
---------------------------------------------------------------------

top-route-14 (build folder flow_t25, commit eadb16d, 8 threads) is the whole top on a
copy of q-eco-13's views: the quadrant with one row between banks b1 and b2, after two
ECO rounds, which does not pass its own sign-off (q-signoff-16, setup -0.388 ns). It
was built to check the seam at the top's DRC, where the quadrant's SRAMs are checked
inside, and to see the top's timing on the new views.

- clock tree at slow: clk_core registers 4.555 to 5.218 ns (mean 4.724, spread
  0.662 ns) on the placement estimate;
- global route: -0.714 ns before its repair, -0.438 ns after (TNS -15.198 ns; top-route-11
  -0.697 ns);
- detailed routing: no fault, no antenna fault; extracted before the ECO -0.395 ns
  (TNS -19.521 ns; top-route-11 -0.625 ns), a stream skid's data into a merger queue
  entry;
- ECO: the repair reached -0.120 ns on its own figure, the full reroute ended with no
  fault and the antenna rounds took 3 nets to none. The stage then stopped with a Tcl
  error after its final extraction ("Error: eco.tcl, 106 extra characters after
  close-quote"), so its database was not taken. The same extraction and reports, run
  in a session of their own on the database that the stage had saved before
  extracting, ran without error and read::

      slow setup wns -0.308 tns -15.043
      slow hold wns 0.297 tns 0.000
      fast hold wns 0.083 tns 0.000

  The worst path is g_stream[0]'s skid valid through the seam combiner back to that
  skid's own clock gate enable (u_main_gate/u_cell/GATE), a clock gate enable as in
  the quadrant's hit queue. The error was not traced.

fill, final and gds were then made in the same folder with TOP_ECO = 0, from the
detail-routed database, for a sign-off of the layout (top-signoff-11, below); its
setup is therefore the -0.395 ns before the ECO.

Its sign-off, top-signoff-11 (`signoff run -j 6`, not recorded, on top-route-14's GDS
made without its ECO, with the views of q-eco-13)::

    SIGNOFF FAIL dcc_top (not signed off): 26 passed; failed: drc, lvs, record;
    open: slack, levels; not applicable: frozen, rebuilt, faults

- drc and lvs found nothing and failed only on their pending rows from top-signoff-10
  ("nothing fails under the pending row"); the rows are removed. This time the command
  held the quadrant as a black box, since q-signoff-16 had passed drc and lvs on the
  same GDS, so the top's run did not look inside it: neither the seam between b1 and
  b2 nor the kit SRAM's off-grid metal1_pin shapes were checked at this level. The row
  between b1 and b2 stands on the floorplan check (stack.seam_row) and the kit's LEF
  (Metal2 within 0.025 um of the edge, now 3.73 um or more apart); the off-grid pin
  shapes would be checked again whenever the quadrant's GDS has no passing drc of its
  own.
- slack: setup -0.395 ns at slow on 241 endpoints (-19.47 ns in all), the stream skids
  into the merger's queue entries, as the pending row says; hold passes (+0.081 ns).
- levels: q-signoff-16, the quadrant's run on that GDS, fails.
- record: setup, wire length and power differ from top-signoff-10's recorded figures,
  since this run was not recorded. Power reads 67.6 mW, of which 57.3 mW in macros,
  against 10.2 mW (0.0006 mW in macros) in top-signoff-10, on the same workload; the
  difference lies in the macros' power and was not traced.
- electrical, clocks, routing, antenna, equiv, rtl, crossings, grid, bench, coverage,
  gatesim, ir, mutants and the rest pass.

top-route-14's routed picture (final stage, from the detail-routed database without
its ECO):

.. image:: dcc_top_t14_routed.png

Top power read apart (top-signoff-10 and top-signoff-11)
--------------------------------------------------------

The power check of top-signoff-11 notes "each dcc_quadrant counts with the 14.32 mW
of its own run", that is, q-signoff-16's recorded power of the quadrant, four times
(57.3 mW); its standard cells sum to 10.3 mW in its instance table, as in
top-signoff-10 (10.2 mW), where the quadrant counted only with what its Liberty view
states (0.0006 mW). The 67.6 mW is the whole chip's estimate on the workload at the
typical corner; the cells of the top did not change.

Stream skid gates and repair-buffer chains (top-route-15, stopped)
------------------------------------------------------------------

After top-route-14's ECO the worst top path ran from g_stream[0]'s skid registers
(out_valid) through the seam combiner into the skid's own clock gate enable
(u_main_gate, -0.308 ns read apart): the gate took its clock at 2.25 ns at slow and
its registers at 4.96 ns, since their register groups hang on the gate through the
tree builder's tree, six balance stages and the group buffers. Read apart on that
database, setup into the skid registers keeps 1.275 ns or more, setup from them
misses by 0.200 to 0.308 ns (into the merger's queue entries and into the gate
enables), and hold into them keeps 0.148 ns or more.

Commit 83702d2 moves the balance stages that all of a gate's register groups have in
common ahead of the gate's clock pin, after each group balance pass ("gate lift"), so
that the registers keep their arrival and the gate takes its clock that much later.

top-route-15 (flow of that change without the chain step, 6 threads, on q-eco-22's
views, build/flow_t26) moved 4 stages ahead of g_stream[0]'s skid gate, 3 ahead of
its spare gate and of g_stream[1]'s, and 1 or 2 ahead of nine more gates; the next
group passes changed 43 and 4 groups and no gate. Its repair after the tree read
+0.040 ns (top-route-14: +0.006 ns). At global route it read -0.738 ns before the
repair and -1.622 ns after it: the repair had strung 47 sg13g2_buf_1 (rebuffer21183 to
rebuffer21277) in a row from u_event_merger/remaining[2] towards state[0]. The run was
stopped in detailed routing. Taking the 48 buffers of that chain out in a session of
its own on the global-route database took the worst setup on the placement estimate
from -0.940 to -0.092 ns. Commit 83702d2's global-route stage removes such chains
(BUFFER_CHAIN_LIMIT = 4 or more repair buffers, each driving only the next) and
repairs once more (flow/top/buffer_chains.tcl).

Top with gate lift and the chain step (top-route-16)
----------------------------------------------------

top-route-16 (commit 83702d2's top flow with commit c934977's trace in the ECO, 8
threads, on q-eco-23's views, build/flow_t27): the tree's group passes lifted stages
ahead of 16 clock gates (5 ahead of g_stream[0]'s skid gate, 3 ahead of its spare gate
and of g_stream[1]'s, 1 to 3 ahead of ten merger queue entry gates). The repair after
the tree read -0.180 ns on the placement estimate; global route -0.746 ns before its
repair and -0.447 ns after it (one chain of 4 repair buffers taken out in the seam
combiner, none after the second repair). Extracted before its ECO::

    slow setup wns -0.269 tns -9.657
    slow hold wns 0.270 tns 0.000
    fast hold wns 0.059 tns 0.000

against -0.395 ns for top-route-14 at the same point. The skid gate enables are no
longer among the worst paths; the worst run from g_stream[0]'s skid registers to the
merger's queue entries. The ECO repaired and rerouted the whole top, and the
extraction after it read::

    slow setup wns -0.537 tns -48.425
    slow hold wns 0.265 tns 0.000
    fast hold wns 0.076 tns 0.000

on the same skid-to-merger paths: the reroute moved them by a quarter of a
nanosecond the wrong way. The stage ended without the Tcl error of top-route-14.
Commit 419e78b makes the ECO keep its result only where setup is no worse and hold
still passes, and pass its input on otherwise. The views of q-eco-23 are not those of
the quadrant of record (q-eco-24), so this run was not signed off.

Top on the quadrant of record (top-route-17, top-signoff-12)
------------------------------------------------------------

top-route-17 (commit 419e78b's flow, 8 threads, on q-eco-24's views copied to
build/views-q-eco-24, build/flow_t28): the tree's balance brought the top's registers
to 4.725 ns against the quadrants' 4.706 to 4.708 ns at slow, and lifted stages ahead
of 12 clock gates. Repair after the tree read -0.000 ns on the placement estimate;
global route -0.813 ns before its repair and -0.181 ns after it, no chain of repair
buffers. Detailed routing took 36 minutes with its antenna rounds, and ended with no
fault and no antenna fault.

The ECO stage was left out: make was stopped as the stage started and run again with
TOP_ECO = 0 on the command line, so that fill, final and the GDS were made from the
detail-routed database. The reason is the session's time: top-route-16's ECO took 50
minutes and made setup worse (-0.269 to -0.537 ns), and commit 419e78b's rule, which
keeps the better of the two, has not run yet. A plain `make top-gds` in that folder
would run the ECO. The final stage's extraction::

    slow setup wns -0.229 tns -13.316
    slow hold wns 0.149 tns 0.000
    fast hold wns 0.053 tns 0.000

The worst paths run from g_stream[1]'s skid registers to the merger's queue entries.
The routed picture is runs/dcc_top_routed.png (from the final stage's picture,
reduced to 1000 pixels by ImageMagick's convert).

top-signoff-12 (`signoff run -j 12 --record`, on top-route-17 with
build/views-q-eco-24 as the quadrant)::

    SIGNOFF OPEN dcc_top (not signed off): 28 passed; open: slack, levels;
    not applicable: frozen, rebuilt, faults, record
    fail setup/func/slow_1p08V_125C: -0.22934 ns, g_stream[1].u_stream_skid/out_data[117]
    to u_event_merger/g_queue[3].u_queue/g_entry[2].entry_data[46]; 192 of 9214
    endpoints miss, by 13.3 ns in all [open]
    fail dcc_quadrant: q-signoff-20 says FAIL [open]

drc with the kit's main and extra rules passed in 1,580 s, and lvs passed, with the
quadrant held as a black box on q-signoff-20's passing drc and lvs; hold (+0.055 ns),
clocks, electrical, antenna, routing, ir, power (70.9 mW, each quadrant counted with
the 15.16 mW of its own run), gatesim, bench, coverage and mutants pass. The pending
rows were brought to these figures after the run.

top-route-18: the full-reroute ECO on top-route-17
--------------------------------------------------

These runs were made on a machine that was later replaced; their build folders and
logs are gone, and the figures below are those read from the logs while they ran.

top-route-18 ran the ECO stage (TOP_ECO = 1) on top-route-17's detail-routed top
(same views, 8 threads). Its repair on the extracted parasitics reached +0.099 ns on
its own figure; the reroute of the whole top then read -0.375 ns against -0.229 ns
before it, and the stage kept its input database (the keep-better rule of commit
419e78b), so that its final stage equals top-route-17's. TOP_ECO = 0 is now the
default.

Where the top's clock stands on top-route-17, read from its final database at slow:
the top's registers take their clock from 4.664 to 5.425 ns (merger queues about
4.75 ns on average, stream skids 0 to 2 about 4.9 ns, skid 3 5.14 ns, the event
buffer 5.10 ns), the quadrants' registers about 5.05 ns (the quadrant's own pins 2.43
ns routed against 2.11 ns at the tree stage). The worst path, skid to merger, has a
launch clock of 5.175 ns derated against a capture clock of 4.434 ns; the derates
on the unshared clock paths cost about 0.21 ns of it.

top-patch-2: routing only the repaired nets
-------------------------------------------

flow/top/patch.tcl repairs on the detail-route stage's extraction (which that stage
now writes after saving) and routes only the nets that the repair touched over the
stored wires, with the quadrant's patch_route (non-default-rule nets restored), then
extracts and checks that no net falls apart. An earlier try (top-patch-1) did not
keep its figures. top-patch-2 (outside make, 6 threads, on
top-route-18's detail-routed database and its extraction): 602 cells new or changed,
2,579 nets routed, no routing fault, no antenna net, no net in pieces, but setup
**-7.214 ns**. The repaired nets took detours through the channels between the
quadrants: u_seam_combiner/net21321 was routed 4.34 mm long in a box from
x 1,704 to 2,571 um and y 317 to 1,717 um (0.91 pF), where the full-reroute ECO
routed the same net with 0.108 pF. The routing-layer adjustments of the global
route were set in the stage and made no difference. The cause is not found; the
next test compares the incremental global route's guides for such a net with the
wires destroyed before and after `global_route -end_incremental` (the ECO stage
destroys them after). TOP_PATCH = 0 is the default until then.

top-interim-1 and -2: the register groups balanced again on global-route parasitics
-----------------------------------------------------------------------------------

Both runs used interim quadrant views cut from the quadrant's 10_repair_timing.odb of
q-patch-3 (the flow's interim views: abstract and Liberty on the placement estimate,
no quadrant GDS), so that the top flow could be tried while the quadrant's ECO rounds
ran; their figures judge the top flow's change only, not the design. Both through
make to the final stage; top-interim-1 (build/scratch/tscr) with the new stage
route_balance (4 threads), top-interim-2 (build/scratch/tscr0) without it (3
threads).

The clock report now gives each unit's mean arrival (the first two levels of the
register names) at the tree stage, after global route and at the final stage. On
top-interim-1 at slow, the stream skids' means went from 4.325 to 4.618 ns at the
tree stage to 4.480 to 4.761 ns on the global route's parasitics, and the merger's
queues from 4.356 to 4.476 ns to 4.490 to 4.601 ns: the routed wire spreads the
groups that the tree stage had balanced on the placement estimate.

route_balance (flow/top/route_balance.tcl, cb_group_balance_routed in
flow/top/clock_balance.tcl) routes the top globally, measures each register group
against the midpoint of the quadrants' registers, sets the group's delay stages, and
routes again, twice. Its first form ran inside the global-route stage and stopped the
setup repair there on EST-0104 ("inconsistent parasitics state"), with the edits
routed incrementally and with the whole top routed again alike; as a stage of its own
it runs clean. Pass 1 changed 148 of 191 groups, pass 2 80; 20 groups (491
registers) stayed late with no stage to take. Figures at slow::

    top-interim-1 (balance)   top registers' spread: 0.653 ns before the balance,
                              0.450 after it, 0.488 after the repair, 0.524 routed
                              global route after repair -0.186 ns (TNS -1.690)
                              final -0.255 ns (TNS -7.615)
    top-interim-2 (without)   global route after repair -0.205 ns (TNS -1.659)
                              final -0.110 ns (TNS -0.883), routed spread 0.691 ns

Both worst paths run from g_stream[1]'s skid (out_data[27], an sg13g2_sdfrbpq_1 with
0.941 ns from clock to Q into 0.142 pF) through the seam combiner (an sg13g2_inv_1
into 43 fF, 0.641 ns) into the merger's queue 3. The skid's and the queue's clocks
share only the path to clkbuf_0_core_clk (1.485 ns of 4.8 ns), so the 5% derates act
on about 3.3 ns on each side (0.143 ns of pessimism removed). The balance took the
skew out but not the derate, and its extra stages lengthen the unshared paths; setup
came out worse, so TOP_ROUTE_BALANCE = 0 is the default and the stage stays for a
later try.

top-patch-3: the patch with no congestion rounds in its global route
--------------------------------------------------------------------

The top's patch stage on top-interim-1's routed top (build/scratch/tp1, 4 threads),
with PATCH_GRT_ITERATIONS = 0, to test whether top-patch-2's detours came from the
congestion rounds of the incremental global route. Its repair reached +0.137 ns on
its own figure (70 cells resized up, 6 buffers, 48 pin swaps, 107 buffers on long
wires), 417 cells new or changed and 1,850 nets to route. The global route reported
"finished with congestion" (GRT-0115) with no round run; detailed routing went from
10,925 violations after its first pass to none after the tenth. The antenna round's
second detailed_route then stopped with DRT-0352 ("Input route guides are
congested"), and no database was written. So the incremental global route of a fresh
session sees the top as congested where the top's own global route had no overflow;
with rounds it takes detours round that (top-patch-2), and without them the router
refuses the guides once the diodes are in. Not traced further; TOP_PATCH = 0 stays.

A trap met in these runs: OpenROAD reads its script as it runs, so a script edited
while a stage runs it breaks that stage (top-interim-2's first try stopped on
'Ambiguous command name "global_rou"' after global_route.tcl was edited under it).
