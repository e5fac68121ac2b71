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
