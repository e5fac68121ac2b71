Quadrant clock tree and routing, first pass
===========================================

These runs took dcc_quadrant from the fenced placement through the clock tree, timing
repair and global routing to detailed routing. Timing is read at the slow corner
(slow_1p08V_125C) for setup and at both corners for hold, with 5% derates and the
specification's uncertainty. Up to global routing the parasitics are the flow's
estimates. Each run restarted from the stage whose inputs changed.

Fences and the sweep path (q-place-4, q-place-5)
------------------------------------------------

The bands between the bank pairs became placement fences for the RMW pipelines of their
pair, since the unfenced placer spread each pipeline over the other band and the west
channel. That moved the W-stage compare about 900 um away from the sweep control in the
south logic, and the compare's result went straight into the sweep pointer increment::

    Startpoint: gen_rmw[0].u_rmw/write_timestamp[15]$_DFF_P_
    Endpoint: u_sweep/sweep_pointer[7]$_DFFE_PN0P_
    -5.238   slack (VIOLATED)

Repair after the tree brought it to -1.339 ns, on the same paths. Commit 36836b9
registers the sweep results and the pile-up pulse in the RMW pipeline, one cycle after
W. Placed, only the reset recovery paths from rst_core_n into the bands were left
(-1.269 ns), and repair after the tree met setup with +0.151 ns and hold with
+0.077 ns at the fast corner (182 hold buffers, 0.71% of the cell area).

Vertical routing past the banks (q-route-1 to q-route-2)
--------------------------------------------------------

With signals on Metal1 to Metal5, global routing did not converge. A five-round probe
of the same database gave 6,889 overflow, 5,907 of it vertical, in the rows of bank 3
and of banks 1 and 2. Metal3 is blocked over the banks and Metal4 is open only between
their supply pins, so every net between a band and the south logic shares the west
channel and those gaps. Two probes of five rounds each decided the fix:

.. list-table::
   :header-rows: 1

   * - probe
     - layers and adjustments
     - overflow after five rounds
   * - a
     - Metal1 to Metal5; 0.65, 0.65, 0.5, 0.15, 0.15
     - 6,889
   * - b
     - Metal1 to TopMetal1; as a, TopMetal1 0.15
     - 725
   * - c
     - Metal1 to Metal5; 0.65, 0.4, 0.4, 0, 0
     - 2,843

Signals now route up to TopMetal1. With its adjustment at 0.15, 81 gcells stayed one
track over after 50 rounds (GRT-0116), where the router saw two or three TopMetal1
tracks a gcell over bank 3. With TopMetal1 unreserved and Metal4 at 0.1 (q-route-2),
global routing converged, but antenna repair then failed: 21 diodes could not be
legalized into the fenced bands, which exclude every cell outside their group
(DPL-0036). The fences now go before global routing, since they serve placement only.

The record model's finding (q-route-3 to q-route-5)
---------------------------------------------------

Commit 1e211b1 changed the sweep reference and the expiry test after the record model
of the protocol models note showed an implant losing its pile-up flag. The new netlist
placed and repaired to -1.379 ns (TNS -3.011 ns) after the tree. The paths run from
the write stage's compare to the registered sweep results, which the placer puts at
the band's west end, next to the channel that leads to the sweep control::

    gen_rmw[1].u_rmw/_1926_        643.7  914.8
    gen_rmw[1].u_rmw/_2140_        341.3  933.7
    gen_rmw[1].u_rmw/_2141_        153.1  933.7

The repaired path also carried a chain of 18 rebuffer cells. Taking the 39 chained
rebuffer cells out made WNS worse (-1.432 ns), and a second repair inserted 49 new
chained cells for -1.202 ns, so chain removal was not adopted.

Global routing of this netlist stayed 90 over, and then 41 over with Metal3 at 0.4
and Metal5 at 0.1, all where the bands pass the banks' west edge (x 237 to 320 um):
the nets that enter a band from the west channel cross there horizontally. With
Metal3 at 0.25 and Metal5 at 0 (q-route-5), global routing converged after 22 rounds.

.. list-table::
   :header-rows: 1

   * - stage of q-route-5
     - setup WNS, slow (ns)
     - setup TNS (ns)
     - hold WNS, fast (ns)
     - hold buffers
   * - clock tree, before repair
     - -4.947
     - -226.463
     - -0.039
     - 0
   * - repair after the tree
     - -1.379
     - -3.011
     - +0.081
     - 43 (0.17%)
   * - global route, repaired
     - -1.018
     - -4.975
     - +0.019
     - 260 (1.01%)

Detailed routing of q-route-5 did not converge. The faults fell from 16,868 after the
first round to 9,291, then only slowly, at about five minutes a round on ten threads::

    [INFO DRT-0199]   Number of violations = 6062.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1
    Metal Spacing       50      2    597   1264      0    206
    Short                3      1   2346   1470      8    115

Round 8 left 5,298, and the run was stopped in round 9. Nearly all faults are on
Metal4 and Metal5. Over the banks, Metal4 is open only in the gaps between the SRAMs'
supply straps, and every other gap is closed by a bridge (y 39.085 to 45.205 um in the
SRAM) that lies inside a 7.2 um gcell, where the global router counts no blockage. The
global router therefore offers about twice the Metal4 tracks over the banks that the
detailed router finds. Run q-route-6 tried to cut Metal4 to half and Metal5 to 0.7 of
their tracks over the banks with set_global_routing_region_adjustment. The tool then
reported Metal4 resources of 25,705,883 against 151,767 without it::

    Metal4        25705883         59417            0.23%             0 /  0 /  0

so the region adjustment did not do what it states, and the run was stopped. The
first pass instead takes the global route of q-route-5 and stops detailed routing
after round 8 (q-route-7), so that it ends with whatever faults remain. Cutting the
Metal4 capacity over the banks, by a routing blockage in the closed gaps or a wider
west channel, is left for the next pass.

After global routing, four max-slew misses (2.59 ns against 2.51 ns at the
access_energy[4] registers), 14 max-fanout misses (up to 15 against the Liberty's 8)
and three max-capacitance misses remained. The ECO stage repeats the electrical repair
after timing repair on extracted parasitics.

Run q-route-7 (commit 2f873f9) repeated the detailed routing of q-route-5 with the
round limit and ended exactly as that run had after round 8, which shows the router
repeats on eight threads and more::

    [INFO DRT-0199]   Number of violations = 5298.
    Viol/Layer      Metal2 Metal4   Via4 Metal5 To..a1 To..l1
    Cut Spacing          0      0      4      0      0      0
    Metal Spacing       15    535      0   1236      0    159
    Short                0   2041      0   1210      7     91
    [INFO ANT-0002] Found 20 net violations.
    [INFO ANT-0001] Found 28 pin violations.

.. image:: dcc_quadrant_routed.png

The picture shows the vertical wiring packed into the west channel beside the banks,
and the bands between the pairs.

Not yet checked here: the ECO on q-route-7, the extracted timing and every sign-off
check.

Second floorplan: one band and a central region (q-route-8)
-----------------------------------------------------------

Sign-off's routing limit for the quadrant is Metal5, so the signals of q-route-7 on
TopMetal1 could not stand. No bank lets a vertical wire through below TopMetal1 (on
Metal4 a bar at y = 39.085 to 45.205 um closes every gap between the supply pins), so
every vertical net must use the west channel. With two bands, 634 nets crossed the
level of b3. The stack is now b0 R0, one band for the RMW pipelines of b0 and b1, b1 MX
and b2 R0 back to back, a central region with the RMW pipelines of b2 and b3 and all
other logic, and b3 MX on the south edge. The ports sit on the south edge west of b3.
Metal4 routing blockages over the banks make the global router see the bar.

The steps below were each judged by a ten-round global-route probe on the repaired
database (build/scratch/grt_probe2.tcl, congestion report by 100 um bin) or by the
stage itself:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - one band, central region
     - 293 nets cross b1 and b2; the placer put 2,789 cells in the channel beside them;
       1,491 overflow after 50 rounds, in the channel and over the banks
   * - rows removed beside b1 and b2
     - check_placement stopped (vector range check 258 >= 243): the legalizer indexes
       rows as one stack
   * - placement blockage there
     - GPL-0301: the placer counted the blocked rows into the band's fence (261%)
   * - blockage, no fence
     - 331 cells of each band pipeline went to the central region, 463 crossing nets
   * - fixed fill beside b1 and b2, fence
     - 3,653 overflow after 50 rounds, all over b1 and b2 at zero capacity; 40% more
       horizontal or 60% more vertical capacity left it at 3,168 and 3,264, so the
       router was crossing the banks rather than detouring, not short of tracks
   * - a buffer per crossing net beside b0
     - 6,490 (ten rounds): 445 buffers crowded the channel beside b0
   * - a buffer per crossing net at the band's west end, band at 35%
     - 890 (ten rounds), 1,013 after 50 rounds

The last row went on. With 1,013 overflow left, global routing now continues
(-allow_congestion) and leaves the last nets to the detailed router, which sees the
banks as blocked. Two more changes came from the stage logs. The clock tree's
double-spacing rules (185 nets) made global routing rerun round after round, each time
taking the rule off a few clock nets (GRT-0273), so they are taken off before the route.
The antenna repair at global route spent over 20 minutes searching congested gcells
(FastRouteCore::findNetsNearPosition under repairAntennas), so antennas are repaired
after detailed routing.

After the tree and repair (placement estimate) the slow corner stood at -0.208 ns
(TNS -0.369 ns) and hold at +0.077 ns fast, with 209 hold buffers (0.80% of the cell
area). The registers' clock arrivals at the slow corner were 1.819 to 2.269 ns
(mean 2.014, spread 0.450 ns) before routing.

Detailed routing of q-route-8 fell from 18,814 faults after round 0 to 1,463 after
round 10. The antenna round then added diodes for 151 nets and routed again, which
ended at 2,796 faults with 14 antenna nets left::

    [INFO DRT-0199]   Number of violations = 2796.
    Viol/Layer      Metal2 Metal4   Via4 Metal5
    Metal Spacing        2     88      0    128
    Short                0   2543      2     33

Every fault lies over the banks, and only 58 signal nets take part: 1,280 of the
shorts are Metal4 wires through the routing blockage over b1 and b2, the rest their
neighbors. These are the nets that global routing still took across the banks: four
branches of the register clock tree and one SRAM clock tap (the tree was built after
the channel buffers and never split), repair buffers added on long nets after the
split, seven channel-buffer outputs, and shared nets such as reference, request_energy
and rst_core_n whose driver keeps loads in both regions. The next pass splits those
nets at the band's west end after each repair and after the tree.

The detours of those nets show in the extracted timing of the final stage. Setup at
the slow corner is -1.968 ns (TNS -234.1 ns) and hold -0.014 ns at the fast corner,
and the register clock tree runs from 2.098 to 3.119 ns at the slow corner (spread
1.021 ns, mean 2.575 ns), against 1.819 to 2.269 ns before routing::

    registers slow mean 2.575 earliest 2.098 latest 3.119 spread 1.021
    registers fast mean 1.042 earliest 0.808 latest 1.326 spread 0.518

The clock nets also lost their double-spacing rules before global routing.

.. image:: dcc_quadrant_routed.png

The picture (12_detail_route.odb of q-route-8) shows the band, the channel beside b1
and b2 kept free of cells, the central region between b2 and b3, the ports west of b3,
and the wires of the nets that still cross the banks.

Two buffers for each net across the banks (q-route-9)
-----------------------------------------------------

A single buffer at the band's west end still left the net from it to the central region
with two routes of equal length: down the channel, or east along the band and then
straight across b1 and b2. Run q-route-9 (commit 03a927d) gives every net with pins on
both sides of the joint between b1 and b2 a buffer at each end of the channel. Each
buffer stands in the channel's width at the mean height of the pins it serves, so the
segment between the two runs straight down the channel and the other parts stay on
their own side. The split runs after electrical repair, after the tree and the SRAM
taps, after timing repair and after the repair at global route. The SRAM taps now take
only nets on their bank's side.

Two first attempts failed and were stopped. The segment between two buffers was itself
counted as a crossing net and split again at every step, and 400 buffers stacked at the
mouths of the channel left global routing 4,214 gcells over at the channel's south
mouth. With the buffers at the height of their pins:

.. list-table::
   :header-rows: 1

   * - figure
     - q-route-8
     - q-route-9
   * - nets split at the first step, and after the later ones
     - 445 with one buffer
     - 400 with two buffers, none later
   * - global-route overflow after 50 rounds
     - 1,013, over b1 and b2 and at the ports
     - 372, at the ports only (x 0 to 300 um, y 0 to 100 um)
   * - setup at global route, after repair (slow)
     - not recorded
     - -0.794 ns (TNS -6.1 ns)
   * - detailed routing, after round 10
     - 1,463 faults
     - 210 faults
   * - after the antenna round
     - 2,796 faults on 58 nets
     - 395 faults on 15 nets, all over b3
   * - setup and hold, extracted (final stage)
     - -1.968 ns, -0.014 ns
     - -1.807 ns (TNS -125.5 ns), -0.046 ns
   * - register clock arrivals, slow, extracted
     - 2.098 to 3.119 ns
     - 2.593 to 3.461 ns (mean 3.044 ns)

Every remaining fault lies over the south part of b3 and involves 15 nets. They run
from the ports' corner west of b3 (input buffers and the registers beside them) to
registers just above b3, such as net9101 from input9102 at (226, 3) um to expiry[26]
at (281, 162) um. Up the channel and then east, or east and then up across b3, are
again of equal length, and the corner was already full with 303 ports and 929 cells.

The channel split made the clock tree slower. The clock port's net was split before
the tree, so the band's registers hang behind both channel buffers (0.65 ns at the slow
corner), and the tree builder padded every other branch to match. After the tree the
registers' arrivals ran from 2.343 to 2.778 ns (mean 2.594 ns) on placement parasitics,
against 1.819 to 2.269 ns in q-route-8. The latest path runs from the port through
three levels of the central tree, the two channel buffers, two levels in the band,
the read gate of gen_rmw[0] and four levels below it, with no delay buffer.

The ports' corner (q-route-10)
------------------------------

Run q-route-10 (commit b36face) fills the corner west of b3 with fixed fill, as beside
b1 and b2, so that only the ports stand there. The floorplan keeps 53% of the free rows,
so the core grows from 1,164.24 to 1,198.26 um (52.90% measured). Every net from a port
to a pin east of the corner gets one buffer in the channel's width above the corner, at
the height of the pins on the far side. Four attempts were stopped on their way:

- Without the fill, the buffers of the corner's nets were legalized back into the full
  corner, about 200 more nets crossed its edge after each step, and legalization after
  the tree failed (DPL-0036).
- With the fill, a buffer on the clock port's net as well put the central tree and the
  band's channel buffers on separate trees, and the builder padded each to the slowest:
  registers at 3.49 ns (mean, slow, placement parasitics) after the tree, against
  2.59 ns. The clock port's net now stays whole.
- A root buffer at the clock port, a buffer distance of 250 um in place of 100 um and
  sg13g2_buf_16 for the clock's channel buffers gave 3.12 ns, and were taken back.
- A split that counted output ports as pins in the corner buffered every output port
  again at each step (141 more nets after the taps). A net is now split only when its
  driver lies in the corner and a load east of it, or the other way round.

.. list-table::
   :header-rows: 1

   * - figure
     - q-route-9
     - q-route-10
   * - register arrivals after the tree, slow, placement parasitics
     - 2.343 to 2.778 ns
     - 2.282 to 2.675 ns
   * - global-route overflow after 50 rounds
     - 372, at the ports
     - 103, at the corner's top edge, none over a bank
   * - setup at global route, after repair (slow)
     - -0.794 ns
     - -0.661 ns
   * - detailed routing, after round 10 and after the antenna round
     - 210 and 395 faults
     - none and none
   * - antenna nets after the antenna round
     - 4
     - 10
   * - setup and hold, extracted (final stage)
     - -1.807 ns, -0.046 ns
     - -1.671 ns (TNS -129.9 ns), -0.053 ns
   * - register clock arrivals, slow, extracted
     - 2.593 to 3.461 ns
     - 2.559 to 3.516 ns

.. image:: dcc_quadrant_routed.png

The picture (12_detail_route.odb of q-route-10) shows every bank free of wires, the
filled corner west of b3 crossed only by the port nets, and the central region's dense
vertical wiring.

Run q-route-11 (commit eb7b03c) repeats q-route-10 from electrical repair with the
ports kept on their own nets. Every port now sits on a net of its own name and no net
has two drivers (read from 15_final.odb). Global routing left 97 gcells over, and
detailed routing ended with no fault before and after the antenna round, with 13
antenna nets left. Extracted, setup at the slow corner is -1.216 ns (TNS -66.7 ns),
and hold -0.279 ns at the slow corner and -0.191 ns at the fast one; the register clock
runs from 2.563 to 3.562 ns at the slow corner (spread 1.000 ns).

The quadrant's clock tree remains the largest open item. Extraction adds about 0.45 ns
to the mean register arrival over the placement estimate, and the latest register
arrives 3.5 ns after the port at the slow corner against the 2.7 ns limit. The top was
not rerun on the views of q-route-10 in this pass.
