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
