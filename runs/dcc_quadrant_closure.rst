Quadrant closure: designed clock trunk, reset tree and the hit port stage
========================================================================

These runs start from the first full pass (q-route-11, q-signoff-5). Timing is read at
the slow corner (slow_1p08V_125C) for setup and at both corners for hold, with the
specification's uncertainty and derates. Up to global routing the parasitics are the
flow's estimates.

Why the tree was deep (q-route-11)
----------------------------------

A probe of the register clock arrivals on q-route-11 at three stages gave::

    stage               mean    earliest  latest
    repair (placement)  2.545   2.278     2.671
    global route        2.802   2.482     3.196
    final, extracted    2.984   2.563     3.562

The latest registers were not in the band. They were event-queue entries and the
evaluator's hold registers that the placer had put in the rows beside b0, about 700 um
from their clock gates in the central region. Each such gated net crossed the channel
behind the two channel buffers (sg13g2_buf_4) that the channel split puts on every net
across b1 and b2::

    u_evaluator/u_hold_gate/u_cell        1.779 ns (extracted)
    channel_design_south_280 (buf_4)      2.873 ns  (0.72 ns for this stage)
    channel_design_north_280 (buf_4)      3.292 ns
    u_evaluator/hold[4]/CLK               3.562 ns

The tree builder then padded the other branches to that depth, with up to 15 delay
buffers in series (1.5 ns) ahead of the scheduler's registers. The rows beside b0
(223 x 129 um) held 1,013 cells, 818 of them from the event queue: the central region
was at about 80% of its rows, and the placer spilled into the nearest free rows.

Designed trunk (q-route-12)
---------------------------

Run q-route-12 took the placed database of q-route-11 and rebuilt the tree by script
(flow/scripts/clock_trunk.tcl): a buf_16 root above the ports' corner, a south hub, a
buf_16 pair at the two ends of the channel, one tap in each of six zones, a register
feed below each tap, gate feeds for up to eight gates, clones of the twelve gates with
registers across the joint, and delay buffers that balance the zones to the latest one.
Clock nets left the channel split, since the trunk crosses by its own buffers. The
reset got a buffered tree of its own (flow/scripts/reset_tree.tcl) in place of the 81
small buffers that placement had put on it.

.. list-table::
   :header-rows: 1

   * - register clock, slow
     - q-route-11
     - q-route-12
   * - tree stage, placement estimate
     - 2.278 to 2.671 ns, mean 2.545
     - 1.857 to 2.220 ns, mean 2.083
   * - global route
     - 2.482 to 3.196 ns, mean 2.802
     - 2.089 to 2.997 ns, mean 2.289
   * - setup at global route, after repair
     - -0.719 ns
     - -0.101 ns

The five registers at 3.0 ns in q-route-12 were the north-west zone's only ungated
registers, which the first balance pass delayed twice. Long trunk links also reached a
far slew of 0.5 ns on the root net (1,007 um, two loads), so links over 350 um now get
buf_16 repeaters, and the balance counts delay buffers with the measured 0.115 ns step.
q-route-12 was judged at global route and not routed further by the flow.

The hit port's input stage (q-route-13)
---------------------------------------

Commit 88b9415 changed the RTL for the two ports whose inputs reached clock gate
enables (reason: q-signoff-5, setup -1.361 ns from hit_valid into the hit queue's entry
gates; q-signoff-3, -1.822 ns from event_ready into the event queue's output gate). The
quadrant grew by 127 flops and two clock gates, about 3% of the cell area. Run
q-route-13 (commit 5fbb746 with the trunk) synthesized it again and sized the core
for 53% as before, so its core came out 829.92 x 1,224.72 um, 26.46 um taller than the
outline of RTL freeze. That breaks the die-area goal (1,034,519 against 1,013,000 um2),
and the flow now holds the frozen outline instead (CORE_HEIGHT); see q-route-14 below.

Two changes to the first tree were tried on this placement and dropped:

- Gated branches across the joint through two buf_16 in the channel, in place of clone
  gates. The slgcp_1 then drove a 500 um wire to the channel, and the zone balance read
  a gate feed at 2.819 ns, so every zone would have waited for it.
- Clone gates stayed. They bring their enables across the channel, and repair after
  the tree started from -5.153 ns at a clone's GATE pin (u_hit_queue entry 1), which it
  closed.

Setup repair after the tree first ended at -1.035 ns, on paths from the band's in-flight
flags into the hit queue's count. The path crossed the channel three times, because a
placement buffer south of the joint drove loads on both sides, and it ended in 13
rebuffer cells (sg13g2_buf_1) in series, 1.5 ns. Placement buffers now go before the
channel split, and rebuffer chains go after setup repair, which is then run again:

.. list-table::
   :header-rows: 1

   * - q-route-13, slow
     - before the fixes
     - after
   * - setup after repair at the tree stage (placement estimate)
     - -1.403 ns (TNS -36.3 ns)
     - -0.211 ns (TNS -0.2 ns)
   * - setup at global route, after repair
     - -1.413 ns
     - -0.369 ns (TNS -5.0 ns)
   * - global-route overflow after 50 rounds
     - 99
     - 132 (Metal4 99, Metal2 33)
   * - register clock, tree stage
     - 1.897 to 2.248 ns
     - 1.895 to 2.244 ns, mean 2.089, spread 0.349
   * - register clock, global route
     -
     - 1.910 to 2.524 ns, mean 2.143, spread 0.614
   * - register clock, routed and extracted (final stage)
     -
     - 1.902 to 2.400 ns, mean 2.129, spread 0.498 (fast 0.797 to 1.067 ns)
   * - recovery after repair
     - -0.233 ns signed off on q-route-11
     - +2.023 ns at the tree stage
   * - setup and hold, extracted (final stage)
     -
     - -1.151 ns (TNS -95.1 ns); hold +0.005 ns slow, -0.016 ns fast
   * - detailed routing, after round 10 and after the antenna round
     -
     - 58 and 101 faults; 226 antenna nets before the round, 19 after

Insertion and spread now meet the quadrant's limits (2.7 ns and 0.6 ns) on the routed,
extracted database of q-route-13 at both corners. Extraction moved the trunk's stages
by under 0.01 ns against the global-route estimate, where it had added 0.9 ns to the
channel-crossing branches of q-route-11.

Sign-off of q-route-13 (q-signoff-6)
------------------------------------

`signoff run signoff/dcc_quadrant.toml -j 6 -D flow=build/flow_q13/dcc_quadrant`::

    SIGNOFF FAIL dcc_quadrant (not signed off): 22 passed; failed: routing, drc, lvs,
    slack, goals, record; open: antenna, electrical

.. list-table::
   :header-rows: 1

   * - check
     - q-signoff-5 (q-route-11)
     - q-signoff-6 (q-route-13)
   * - setup, functional, slow
     - -1.361 ns, 194 endpoints
     - -1.249 ns, 318 endpoints, window[8] into gen_rmw[2].u_rmw/pileup
   * - hold
     - -0.258 ns slow, five endpoints
     - -0.003 ns fast, one endpoint (gen_rmw[0] write_energy[13] into u_bank_0 A_DIN[45])
   * - recovery, slow
     - -0.233 ns, 15 endpoints
     - passes (+0.856 ns at the fast corner's worst, +1.193 ns at slow)
   * - electrical
     - slew 3.152 ns, capacitance 341.4 fF
     - slew 2.784 ns at 32 pins, capacitance 408.3 fF at 37 pins
   * - antenna
     - 13 nets, ratio 443.2
     - 19 nets, ratio 385.8
   * - routing, drc, lvs
     - pass
     - 58 Metal4 shorts and 5 more between the SRAM supplies and clock nets over b1 and b2;
       one M5.b; one lvs short
   * - goals
     - (no goal then)
     - die area 1,034,519 um2 against at most 1,013,000
   * - clocks, ir, gatesim, equiv, mutants
     - pass (mutants 29 of 30, 18 of 20)
     - pass (mutants 30 of 30, 20 of 20)

The new worst setup paths start at the window and expiry configuration registers, whose
Q pins and fanout buffers drive up to 354 fF of routed wire with 2.2 ns of slew into
all four RMW pipelines::

    window[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)    354 fF  slew 2.222  delay 1.811
    fanout12220/X (sg13g2_buf_1)              299 fF  slew 1.889  delay 1.749
    gen_rmw[2].u_rmw/pileup$_DFF_PN0_/D                            -1.249 slack

The routing faults all lie on clock nets of the north-east zone. In the tree stage the
band's fence was still in place, so the delay buffers ahead of the north-east tap,
placed at the tap, were legalized out of the band to the first free rows below b2
(y = 691.7 um on that outline), and their nets crossed b1 and b2, which clock nets no
longer avoid by the channel split. Commit 39f3fc0 removes the fence before the tree
is built. The record check failed because this run was not recorded: it is not the
quadrant of the current flow.

The frozen outline (q-route-14)
-------------------------------

Run q-route-14 (commit 39f3fc0 and later) places the new RTL on the outline of RTL
freeze, 829.92 x 1,198.26 um of core: the floorplan reports 55.05% utilization (cells
324,466 um2 in 589,392 um2 of free rows). After the tree (registers 1.856 to 2.190 ns,
mean 2.013, spread 0.335 at the placement estimate) and again after setup repair,
legalization found no site within its default reach for two, then eight registers above
the ports' corner (DPL-0036), where the channel and corner buffers of every port net
stand. The three legalizations after the tree now may move cells 1,500 sites and 300
rows. Setup repair then ended at -0.404 ns (q-route-13: +0.083 ns), and after hold
repair and the wider legalization, which moved one cell 630 um, the stage's summary
reads -2.361 ns (TNS -71.8 ns) at the placement estimate. The worst path runs from
the event queue's read pointer through a tree of sg13g2_buf_1 and buf_2 that repair
rebuilt after the placement buffers went, into the output register's 128-bit entry
mux beside the event ports::

    u_event_queue/read_pointer[0]/Q      2.595
    fanout12541/X (sg13g2_buf_2)         3.437   0.160 pF
    u_event_queue/fanout11544/X (buf_2)  7.424   0.179 pF
    u_event_queue/output_result[89]/D   10.994   -2.361 slack

On the frozen outline the rows above the ports' corner hold the event queue's output
register, the input buffers and the channel and corner buffers of every port net, and
the central region is fuller than the 55.05% over the whole block suggests. The
outline itself, or the split of rows between the band (about 40% used) and the central
region, must change before the quadrant closes on it.

ECO stage (q-eco-1)
-------------------

The ECO stage ran outside make on the routed database of q-route-11. Its incremental
global route stopped at once (GRT-0232, congestion too high), because the first route
had ended with overflow; it now takes -allow_congestion as that route did. Its reroute
of 3,280 nets then found 88,455 faults in the first pass: legalization of the new
buffers had moved 26,000 cells and their routed pins. With the unchanged cells held in
place, 1,747 nets were routed again and the first pass still found 98,198 faults, so
the fault is not the moved cells. It was stopped, and the stage stays off. What stays
to be tried is the kit note's way: all wires destroyed and the guides kept, or a
scratch session from the DEF.

Not run on these databases: the own scan shift, reset X propagation, clock slew and
flat timing checks, and the skew table's regeneration (the skew check passed with a
table written from q-route-13's final stage into a scratch file).

Rows from the band to the central region (q-route-15)
----------------------------------------------------

The placement density of q-route-14 showed the central region full from its west
column to the middle and the band's east half nearly empty. BAND_UTILIZATION went from
35 to 45%, which takes the band from 163.80 to 133.56 um and gives the central region
30.24 um more rows on the same frozen outline (55.05%).

.. list-table::
   :header-rows: 1

   * - frozen outline, slow
     - q-route-14 (band 35%)
     - q-route-15 (band 45%)
   * - register clock at the tree stage
     - 1.856 to 2.190 ns, spread 0.335
     - 1.868 to 2.192 ns, spread 0.324
   * - setup repair after the tree, before and after the rebuffer chains
     - -0.523 and -0.404 ns
     - -0.161 and -0.086 ns
   * - stage summary after repair (placement estimate)
     - -2.361 ns (TNS -71.8 ns), one cell moved 630 um
     - -0.512 ns (TNS -3.9 ns), at most 294 um
   * - global-route overflow
     - not converged after four rounds of 50 iterations, stopped
     - 1 gcell (Metal5) after 50 iterations
   * - setup and hold at global route, after repair
     -
     - -0.748 ns (TNS -21.0 ns); hold +0.077 ns fast

The own area check on q-route-15 reads a starting utilization of 54.95% (324,466 um2
of cells in 590,464 um2 of rows) against the target of 53% within 0.3 points, and
fails: the input stage came after the outline was frozen. Hold buffers take 0.63% of
the cell area at global route.

q-route-15 then routed in detail: 5 faults after round 10, 208 antenna nets before the
antenna round and 18 after it, with 5 faults again. On the final stage, extracted:

.. list-table::
   :header-rows: 1

   * - q-route-15, final stage
     - slow
     - fast
   * - register clock (final report)
     - 1.963 to 2.326 ns, mean 2.194, spread 0.362
     - 0.849 to 0.992 ns, spread 0.142
   * - own clock check (insertion, spread)
     - 2.468 ns, 0.387 ns, pass
     - 1.056 ns, 0.153 ns, pass
   * - setup
     - -2.310 ns (TNS -159.0 ns)
     - +2.213 ns
   * - hold
     - +0.142 ns
     - +0.047 ns

Extraction took setup from -0.748 ns at global route to -2.310 ns; the paths were not
read before this record was written. Its sign-off (q-signoff-7, -j 10, not recorded)::

    SIGNOFF FAIL dcc_quadrant (not signed off): 23 passed; failed: routing, drc, lvs,
    slack, record; open: antenna, electrical

routing, drc and lvs failed only on the stale pending rows of q-signoff-6 (removed):
no wire crosses a bank any more. goals passes (the frozen outline), and hold passes at
every corner. Setup is -2.415 ns (298 endpoints, the event queue's read pointer into
its output mux) and recovery -0.584 ns (28 endpoints in gen_rmw[0]).

.. image:: dcc_quadrant_routed.png

The picture (12_detail_route.odb of q-route-15) shows no wire over any bank.

Wire RC of the estimates (q-route-15 read again)
------------------------------------------------

On q-route-15 setup read -0.748 ns at global route and -2.310 ns extracted. The worst
path (u_event_queue/read_pointer[0] into output_result[48]) was timed again on the
global-route database and on the extracted one: every net on it carried 1.25 to 1.8
times more capacitance extracted than estimated (0.097 against 0.174 pF at the read
pointer, 0.129 against 0.186 pF at the last fanout buffer). The estimates used the
platform's wire values, fitted on small, sparse designs.

flow/rc_fit.py fits per-layer resistance and capacitance to the routed DEF and the
nominal SPEF of a block by least squares, and writes them per corner with the final
stage's factors (1.1 slow, 0.9 fast). On q-route-15, over 13,282 signal nets (median
error 8.3%):

.. list-table::
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - fitted C (fF/um)
     - platform R (ohm/um)
     - fitted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.157
     - 2.54
     - 0.43
   * - Metal3
     - 0.183
     - 0.197
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.190
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.197
     - 0.68
     - 0.44

With the fitted values the same global-route database reads -2.464 ns on that path,
against -2.415 ns at sign-off (was -0.642 ns). Both levels now read them (RC_TCL).

Reset tree from the port
------------------------

The recovery misses of q-signoff-7 ran from rst_core_n through buf_1 and buf_2 fanout
cells to gen_rmw[0]. The port drove two placement fanout buffers; the reset tree took
the last of them for the port's input buffer, rebuilt only the 110 pins below it, and
left about 300 pins on the other fanout tree. reset_tree.tcl now removes every buffer
below the port before it builds the tree. On q-route-16 the tree reaches all 415 pins,
277 south and 138 north.

Fitted wire RC in the whole flow (q-route-16)
---------------------------------------------

q-route-16 (commit 03f8cbc) ran q-route-15's floorplan with the fitted wire RC and the
reset tree from the port. Repair now saw the loads that routing gives, and grew the
cells: at global route they covered 79.9% of the rows (q-route-15: 77.4%), and 93% of
the rows that the channel's and the ports' corner filler leave free. Global routing
ended with 254 gcells over (q-route-15: 1). Setup repair at global route took the
estimate from -2.107 to -1.277 ns, but the legalization after it moved cells hundreds
of microns in the full rows, and the stage ended at -5.476 ns::

    u_event_queue/gen_entry[5].stored[87]$_DFF_P_/SCE    2.51    4.24   -1.73 (VIOLATED)
    fanout13001/X (sg13g2_buf_8): 6 loads, 0.629 pF

Detailed routing was not started (overflow, and timing far from met). The area was
read by cell kind on the global-route database:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - scan flops (sg13g2_sdfrbpq_1)
     - 3,126
     - 198,514
   * - channel and corner filler
     - 5,858
     - 85,030
   * - tie-high cells, one a reset pin of a register without a reset
     - 3,029
     - 21,983
   * - fanout, rebuffer and hold cells
     - (not counted)
     - 35,134

Two changes follow. One tie cell now serves up to eight pins within 40 um
(flow/scripts/tie_share.tcl, after the first global placement): 3,214 tie-high cells
became 452 and 436 tie-low cells 60, about 22,800 um2 or 4.5% of the free rows. The
global-route stage buffers long nets once more after its legalization. Both are in
q-route-17.

ECO stage on q-route-15 (q-eco-2)
---------------------------------

The ECO stage now routes the whole block again on the kept guides after its repair.
It ran (4 threads, 1 h 45 min) on the routed database of q-route-15 with the fitted
wire RC. Repair on the extracted parasitics resized 209 cells and swapped pins on 89;
its buffering failed on every net it tried (RSZ-0075, makeBufferedNet failed), so no
buffer was added. The reroute's first pass left 3,486 faults (q-eco-1: 98,198), the
second 356, and routing ended with none; three antenna rounds took 9 nets to 3.

.. list-table::
   :header-rows: 1

   * - q-route-15, slow corner, extracted
     - before the ECO
     - after the ECO
   * - setup
     - -2.310 ns (TNS -159.0 ns)
     - -0.682 ns (TNS -13.8 ns)
   * - hold, slow and fast
     - +0.142 and +0.047 ns
     - +0.162 and +0.055 ns
   * - routing faults, antenna nets
     - 5, 18
     - 0, 3

The stage is on in q-route-17 (ECO=1).

Shared tie cells (q-route-17)
-----------------------------

q-route-17 (commit f8a6520) ran with shared tie cells and the second electrical repair
at global route. The cells covered 74.3% of the rows after the tree-stage repair
(q-route-16: 78.1%), and global routing's first pass ended 68 gcells over (q-route-16:
254). Setup repair at global route went from -3.155 to -2.336 ns (TNS -688 to -544 ns),
worst in the hit queue (u_hit_queue/count[3] into the entry gates' enables): the
fitted wire RC shows what q-route-15's estimate hid. The incremental route after it
ran for over 20 minutes, taking the non-default rule off trunk nets (GRT-0273), and
the run was stopped there: detailed routing was not started on a route with overflow
and a setup miss of 2.3 ns. The quadrant of this session stays q-route-15 with the ECO
stage (q-eco-2 and q-eco-3).

Sign-off of q-eco-2 (q-signoff-8)
---------------------------------

q-eco-2's database went through fill, final and views (build folder flow_q15e) and
`signoff run -j 2` (q-signoff-8, not recorded)::

    SIGNOFF FAIL dcc_quadrant (not signed off): 24 passed; failed: routing, drc,
    record; open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - q-signoff-7 (q-route-15)
     - q-signoff-8 (q-route-15 with q-eco-2)
   * - setup, func, slow
     - -2.415 ns, 298 endpoints
     - -0.629 ns, 48 endpoints (TNS -9.4 ns), u_hit_queue/count[1] into
       gen_rmw[1].u_rmw/access_yield
   * - recovery, func, slow
     - -0.584 ns, 28 endpoints
     - -0.032 ns, 8 endpoints
   * - hold
     - pass
     - pass
   * - antenna
     - 18 nets
     - 3 nets (reference[11], ratio 530)
   * - electrical
     - open
     - slew at 7 pins (bank A_DIN 0.792 ns against 0.595), capacitance at 10 pins
       (input buffers up to 397 fF)
   * - routing and drc
     - pass
     - fail: 9,719 minimum-area faults (routing), M2.d 20,292, M3.d 4,491, M4.d 1,139
       (drc), and 3 on Metal2 width and spacing

The flow's worst path after the ECO (scan_en into the event queue's gate enables,
-0.682 ns) is not timed at sign-off, where scan_en is held by case analysis in both
modes. The minimum-area faults come from the ECO stage itself: it saved the database
after the extraction that reports its slack, and extraction drops the router's
patches, which the final stage already avoids by saving first. The ECO stage now
saves before it extracts (q-eco-3).

ECO stage saved before extraction (q-eco-3, q-signoff-9)
--------------------------------------------------------

q-eco-3 is q-eco-2 again (q-route-15's routed database, 8 threads, build folder
flow_q15f) with the stage saving its database before the extraction. Its repair made
the same 209 resizes and 89 pin swaps; the reroute took 10 rounds at 8 threads
(13,931, 3,150, 2,883 and then 4 faults, against 3,486 and 356 at 4 threads) and ended
with none, and the antenna rounds took 50 nets to 9, 5 and 3. Extracted, the stage
reads the same -0.682 ns as q-eco-2.

Its sign-off (q-signoff-9, `signoff run -j 6`, not recorded): routing passes (q-signoff-8:
9,719 minimum-area faults), lvs passes, and slack, antenna and electrical are as in
q-signoff-8 (setup -0.629 ns on 48 endpoints, recovery -0.032 ns, 3 antenna nets).
drc passes with the kit's extra rules (q-signoff-8: 25,925 markers)::

    SIGNOFF FAIL dcc_quadrant (not signed off): 26 passed; failed: record; open:
    antenna, slack, electrical

Only the pending rows stay open, and the record check fails because the run was not
recorded.

q-route-16's detailed routing kept running for about four hours after its make was
stopped (the router is a child of the log pipe, which the stop did not reach), on
three of the machine's cores; later runs shared the machine with it.

RTL of the yield and the hit queue's occupancy (q-route-20)
-----------------------------------------------------------

Commit 250baf8 changed two RTL files for the reason that q-signoff-9 gave: its worst
setup path ran from u_hit_queue/count[1] in the central region to
gen_rmw[1].u_rmw/access_yield in the band, and q-route-17 showed the count's decode
into the entry gates at -2.336 ns at global route. The yield is now formed in stage A
from the stage registers, and the hit queue keeps its occupancy as a thermometer
register. `make proofs` proves the new pipeline equal to the old one at its ports and
registers (yosys induction, length 1), and `make cosim` runs the two hit queues side by
side for 4,000,000 cycles with no difference; each has a fault case that must fail. The
bench passes at both levels, and the quadrant's mutants are all caught after a bench
group for due sweeps (the draw's survivor had the yield test reduced to its address
compare).

q-route-20 ran the new RTL on the unchanged floorplan (band at 45%, build folder
flow_q20). The floorplan check reads 54.64% starting utilization (q-route-15: 54.95%).
After the tree-stage repair setup stood at +0.001 ns on placement parasitics, against
-0.512 ns for q-route-15 and -2.336 ns at global route for q-route-17. Global routing
then found the band's west end full::

    [INFO GRT-0096] Final congestion report:
    Metal1           14880          4903           32.95%             1 /  0 / 55
    Metal2           65112         48994           75.25%             0 /  1 / 37
    Metal3          153312        101924           66.48%             3 /  0 / 160
    Metal4          159288         88875           55.80%             0 /  1 / 95
    Metal5          170471         59257           34.76%             3 /  0 / 52
    Total           563063        303953           53.98%             7 /  2 / 399

Of the 354 congested gcells, 280 were 19 nets that the router took across the banks at
zero capacity, which detailed routing takes round them. The other 74 gcells (111 over)
all lay at the band's west end, x 200 to 300 um, where every net between the band and
the channel crosses the band's height. At placement the band's part above the channel
held 66% cells, among them 11,342 um2 of the RMW pipelines and the 316 channel buffers,
against 55% over the banks. Repair at global route took setup from -1.592 to -0.866 ns
(u_evaluator/best_record[38], read_record from the band through the channel). The stage
was stopped in its incremental route, where the router took the non-default rule off
clock nets one at a time (GRT-0273).

Band fence east of the channel (q-route-21, not kept)
-----------------------------------------------------

q-route-21 ended the band's fence at the channel's east edge, so that the pipelines
stand over their banks' data pins, which span the banks' whole width, and grew the band
to 171.36 um to keep 45% over the narrower fence. The band's part above the channel
then belonged to the central region's cells, and the placer filled it with 24,126 um2
of them (71%), whose nets all ran down the channel. The tree-stage repair ended at
-1.392 ns (u_event_queue/reserved[2] into the band pipelines' issue registers), and
the first global route was 1,899 over, 1,109 of it on Metal4 in the channel. It was
stopped there and the change was dropped.

The band at 40% and Metal5 over the banks (q-route-22, q-route-23)
------------------------------------------------------------------

The cut across the band's west end is short of horizontal tracks by about 12% in
q-route-20. q-route-22 sets BAND_UTILIZATION to 40%, which takes the band from 129.78
to 144.90 um and leaves the central region 558.08 um high (593.36 um); tree-stage setup
+0.111 ns. Its first global route was 97 over, 73 of it in 63 gcells at the band's west
end and the channel's west edge, and 5 nets across the banks.

The congestion report also showed that the global router gave Metal5 no room over the
banks, though the SRAMs obstruct only Metal1 to Metal4 and Metal5 there carries only
the core grid's straps. With Metal5 as its top layer, the router blocks it over a macro
that obstructs the layer below; with TopMetal1 in its range at no capacity, Metal5's
derated tracks rise from 170,471 to 213,026 on the same database (a probe on
q-route-20's tree-stage database: 111 over at the cut became 45). The global-route stage
now routes with GRT_CEILING_LAYER = TopMetal1 at zero capacity, fails if a guide lies on
it, and gives the block back Metal5 as its top layer for detailed routing.

q-route-23 is q-route-22's tree-stage database routed that way::

    Metal1           15569          4476           28.75%             0 /  0 /  0
    Metal2           65112         48135           73.93%             0 /  1 / 17
    Metal3          153214        100479           65.58%             1 /  0 /  6
    Metal4          159288         86513           54.31%             0 /  2 / 118
    Metal5          213035         65045           30.53%             1 /  0 / 14

Of its 158 congested gcells, 111 are gcells at the banks' edges, where 48 nets touch a
bank at zero capacity, and 47 (48 over) lie at the band's west end and the channel's
west edge. Repair took setup from -1.414 to -0.331 ns (u_evaluator/best_record[44]).
The incremental route after the channel split then ran its 50 extra rounds for 45
minutes and ended with congestion, and the electrical repair after it stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 72 GRT-0232

The repair's own reroutes take -allow_congestion from the `global_route
-start_incremental` before it, which did not give it. q-route-24 is q-route-23 with
-allow_congestion on both incremental starts and 5 extra rounds for the incremental
routes. Its stage took 19 minutes and ended with 39 gcells over outside the banks'
edges, setup -0.647 ns and hold +0.078 ns (fast) on the global-route estimate, and one
port buffer at 0.32 pF (limit 0.30); legalization after the last repair took setup from
-0.331 to -0.647 ns. Detailed routing was started on it.

.. list-table::
   :header-rows: 1

   * - run
     - band
     - Metal5 over the banks
     - tree stage, setup
     - first global route, over (outside bank edges)
     - after repair at global route
   * - q-route-20
     - 45%
     - no
     - +0.001 ns
     - 399 (111 in 74 gcells)
     - -0.866 ns, stopped in the incremental route
   * - q-route-21
     - fence east of the channel
     - no
     - -1.392 ns
     - 1,899, in the channel
     - stopped
   * - q-route-22
     - 40%
     - no
     - +0.111 ns
     - 97 (73 in 63 gcells)
     - -0.208 ns, stopped for q-route-23
   * - q-route-23
     - 40%
     - yes
     - +0.111 ns
     - 155 (48 in 47 gcells)
     - -0.331 ns, GRT-0232 in the electrical repair
   * - q-route-24
     - 40%
     - yes
     - +0.111 ns
     - 155 (48 in 47 gcells)
     - -0.331 ns; -0.647 ns at the stage's end, 39 gcells over

Detailed routing on Metal5 over the banks (q-route-24) and without it (q-route-25)
---------------------------------------------------------------------------------

q-route-24's detailed route (14 threads) went from 13,212 faults to 351 in four rounds
and then stalled at 136 after the tenth::

    [INFO DRT-0199]   Number of violations = 136.
    Viol/Layer      Metal4 Metal5
    Metal Spacing        0     11
    Short              108     21

Every fault lies at a bank's edge (y 698 to 734, 930 to 938 and 1,050 to 1,100 um): Metal4
wires of the nets that global routing had taken into the banks' edge gcells at zero
capacity, shorted to the SRAMs' Metal4 supply pins and to the Metal4 blockage over the
banks (52 with the blockage, 64 with VDD or VSS). Among them are channel segments whose
two buffers stand in the channel's width, such as channel_design_segment_94 from
(185, 1056) to (197, 474) um, which global routing sent east over b1. The antenna
round's reroute then stalled at 264, and the run was stopped. With Metal5 free over the
banks, global routing takes nets over a bank and steps them down at its edge, where no
vertical track is free; 48 nets did so in q-route-24 against 5 to 7 without it.

q-route-25 is q-route-22's tree-stage database with the incremental-route changes of
q-route-24 and Metal5 as the top layer again. Its global-route stage ended at -0.720 ns
(hold +0.074 ns fast), 59 over in 54 gcells and 7 nets at the banks' edges. Detailed
routing went 12,615, 2,454, 2,347, 46, 6, 6 and then 0 faults in its seventh round. The
ceiling layer was taken out of the flow again.

.. list-table::
   :header-rows: 1

   * - run
     - global-route stage, setup
     - nets at bank edges
     - detailed route
   * - q-route-24 (Metal5 over the banks)
     - -0.647 ns
     - 48
     - 136 faults after 10 rounds, 264 after the antenna round; stopped
   * - q-route-25
     - -0.720 ns
     - 7
     - 0 faults after 7 rounds

After its antenna rounds (diodes for 156 nets, then 6) the stage saved q-route-25's
routed database with no routing fault and one antenna pin left (reference[6]). The picture is that database (12_detail_route.odb): no wire crosses a
bank, and the band's west end and the channel carry the nets between the band and the
central region.

.. image:: dcc_quadrant_q25_routed.png

ECO stage on q-route-25 (q-eco-4)
---------------------------------

Extracted at the slow corner before the ECO, q-route-25 reads setup -0.192 ns (TNS
-0.906 ns, 27 endpoints, gen_rmw[0].u_rmw/inflight_implant) and hold +0.081 ns slow and
+0.028 ns fast (q-route-15 before its ECO: -2.310 ns). Ten nets are over the fanout limit
of 8, the worst u_sweep/reference[5] with 21 loads. The stage's repair on the extracted
parasitics, now sizing and pin swaps only for setup, inserted 15 buffers on 10 nets for
the electrical limits, resized 11 cells and swapped pins on 8, which took its own
setup figure to +0.027 ns, and added 3 hold buffers::

    final |       0 |      11 |        0 |      0 |     8 |    +0.0% |    0.027 |      -15.6 |        0.0 |      1 | gen_rmw\[0\].u_rmw/inflight_implant$_DFF_PN0_/D

75 nets changed, and the stage removed the wires of all 23,511 signal nets for the
reroute on the kept guides. The session that started it ended during the reroute; the
stage was run again from q-route-25's routed database with the same scripts and 14
threads, and repeated the same repair. Its reroute went 13,289, 3,035, 2,629, 125 and 0
faults; three antenna rounds (28 nets, then 1) ended with no routing fault and no
antenna violation. Extracted after the ECO, at the slow corner::

    slow setup wns -0.711 tns -35.756
    slow hold wns 0.181 tns 0.000
    fast hold wns 0.048 tns 0.000

Setup came out 0.74 ns below the repair's own figure. The worst path (see q-signoff-10)
runs through fanout11741, an sg13g2_buf_1 that the stage's fanout repair put on
u_hit_queue's window select: the repair timed its new net as free wire, since a net
that the extracted parasitics do not cover gets no estimate unless one is in force, and
as routed the buffer drives 171 fF with 1.08 ns of slew and 0.91 ns of delay. The
register mean of the final stage's tree report is 2.092 ns at slow (1.901 to 2.302 ns,
spread 0.401 ns) and 0.880 ns at fast.

Fix (q-eco-5): the stage now sets the placement estimate before it reads the extracted
parasitics, so that every net keeps its SPEF while the nets that the repair makes or
changes are estimated. A scratch session on q-eco-4's database showed that the repair
then starts from the extracted figure (-0.711 ns with the SPEF read over the estimate,
-0.327 ns on the estimate alone).


Sign-off of q-route-25 with q-eco-4 (q-signoff-10)
--------------------------------------------------

``signoff run signoff/dcc_quadrant.toml -D flow=build/flow_q25/dcc_quadrant -j 6
--record`` on q-route-25 with its ECO stage (commit 21c186e with the flow of 1ddccf3)::

    FAIL  antenna      1 of 2 items passed, 51 s
            fail pending/*: nothing fails under the pending row dcc_quadrant:antenna: remove the row
    FAIL  electrical   19 of 20 items passed, 416 s
            fail pending/*: nothing fails under the pending row dcc_quadrant:electrical: remove the row
    FAIL  slack        41 of 43 items passed, 416 s
            fail pending/recovery/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            fail setup/func/slow_1p08V_125C: -0.6513 ns (at least 0), cfg_quadrant[1] to
              u_hit_queue/window[247]$_DFF_P_/D; 81 of 7153 endpoints miss, by 32.48 ns in all
    PASS  clocks       10 of 10 items passed, 597 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1136 s
    SIGNOFF FAIL dcc_quadrant (not signed off): 26 passed; failed: antenna, slack, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

Antenna, electrical and recovery now pass, so their pending rows were removed; the
only open class is setup, whose row now gives this run's figure and cause. Every other
item passed, the kit's DRC decks with the extra rules among them (19 minutes), with
hold +0.049 ns, lvs, equivalence, crossings, the benches (15 of 15) and the mutants.
The run recorded its figures in runs/signoff.csv (hit port to event port 16 cycles).


ECO with estimated new nets (q-eco-5) and its sign-off (q-signoff-11)
---------------------------------------------------------------------

q-eco-5 is the ECO stage of commit e6330c7 (placement estimate under the extracted
parasitics) on q-route-25's routed database, 8 threads (build folder flow_q26). Its
repair resized 17 cells, swapped pins on 11 and added one hold buffer, and reached
+0.051 ns on its own figure; 79 nets changed, and the reroute ended with no fault after
its antenna rounds. Extracted after it (the flow's R and C both at 1.1 for slow)::

    slow setup wns -0.083 tns -0.394
    slow hold wns 0.191 tns 0.000
    fast hold wns 0.050 tns 0.000

``signoff run`` on it (q-signoff-11, not recorded) failed setup only::

    fail setup/func/slow_1p08V_125C: -0.15669 ns (at least 0),
      u_sweep/reference[3]$_DFF_P_/Q to u_sweep/u_reference_gate/u_cell_far/GATE;
      13 of 7153 endpoints miss, by 0.6981 ns in all

The path is a clock gate's enable: reference[3] drives a fanout buffer that the ECO's
electrical repair made (fanout11750, sg13g2_buf_1, 138.5 fF and 0.89 ns), then a chain
of two-input gates, three of them sg13g2_nand2_1 or _2 driving 97 to 136 fF of wire,
and the channel's repeaters to the band's copy of the gate. Sizing and pin swaps left it.

Two causes of the gap between the repair's figure and sign-off's were read from the
files:

- The flow scaled resistance and capacitance by 1.1 at the slow corner. Sign-off's
  parasitics folder holds the same nominal extraction three times, with ``*C_UNIT 1.12
  PF`` (slow), ``1`` (typical) and ``0.88 PF`` (fast) and ``*R_UNIT 1 OHM``: capacitance
  only is scaled, by 1.12 and 0.88. The sum of the nets' capacitance is 420.6 pF in both
  nominal files. On q-eco-5's final database, in one session with the slow libraries
  and the functional constraints, the flow's slow SPEF gave -0.395 ns and sign-off's
  -0.417 ns on the same worst path. RC_CORNER_FACTORS is now the capacitance factor
  (typ 1.0, slow 1.12, fast 0.88) with resistance nominal, at both levels.
- The detailed reroute moves the figure by about 0.13 ns (+0.051 to -0.083 ns).
  ECO_SETUP_MARGIN is now 0.15 ns, and the ECO's setup repair may buffer again, since its
  new nets are now estimated.

q-eco-6 (margin 0.15 ns, sizing only, 6 threads) reached +0.077 ns on its repair figure
and was stopped in its reroute when the extraction factors were found. q-eco-7 runs
with all three changes.


ECO with sign-off's extraction factors and buffering (q-eco-7)
--------------------------------------------------------------

q-eco-7 is the ECO stage of commit 8fd0eec on q-route-25's routed database, 8 threads
(build folder flow_q28): capacitance scaled by 1.12 for slow with resistance nominal,
a setup margin of 0.15 ns, and setup repair that may buffer. Before the ECO the slow
corner read -0.076 ns. The repair resized 36 cells, inserted 5 buffers and swapped pins
on 13, reaching +0.156 ns on its own figure with u_sweep/u_reference_gate/u_cell_far as
the worst endpoint, and added 2 hold buffers; 139 nets changed. The reroute went from
13,708 faults to none, and three antenna rounds (34 nets first) to none. Extracted after
it::

    slow setup wns -0.122 tns -0.342
    slow hold wns 0.173 tns 0.000
    fast hold wns 0.049 tns 0.000

In one session with the final netlist, the worst path (u_sweep/reference[3] into the
band's copy of the reference clock gate) reads +0.203 ns on the wires from before the
ECO and -0.122 ns on the rerouted ones. The difference is fanout11750, an sg13g2_buf_1
that the ECO's fanout repair put on reference[3] (12 loads): its new net had only the
placement estimate during the repair, and as routed it carries 131 fF, for 0.87 ns of
delay and 0.83 ns of slew. q-eco-4's fanout11741 was the same case. The ECO stages of
both levels now leave the two weakest buffers out of their repairs (ECO_DONT_USE =
sg13g2_buf_1 sg13g2_buf_2, commit 3baf7d3); q-eco-8 runs with it.

q-eco-8 (commit 3baf7d3, the same stage with ECO_DONT_USE) and q-signoff-12 (sign-off of
q-eco-7) were running when the machine that held the build stopped; neither reported,
and q-eco-7's databases were lost with it. The next quadrant run starts from synthesis
at a later commit.


The quadrant from synthesis on a new machine (q-route-26, q-eco-9, q-signoff-13)
--------------------------------------------------------------------------------

q-route-26 is the whole quadrant flow of commit 3a0c79e from a clean clone, 8 threads,
on the machine that replaced the one that stopped. Every stage up to global route
repeated q-route-22 and q-route-25 to the last figure (tree stage +0.111 ns; global
route stage -0.720 ns, TNS -22.541 ns, 430,693 um2). Detailed routing at 8 threads,
where q-route-25 had 14, took other routes: no fault after its rounds, and extracted
before the ECO::

    slow setup wns -0.248 tns -1.556
    slow hold wns 0.084 tns 0.000
    fast hold wns 0.027 tns 0.000

Its ECO stage (q-eco-9, with ECO_DONT_USE) buffered 10 nets over the fanout limit with
15 buffers, resized 47 cells, inserted 4 buffers and swapped pins on 14 to +0.046 ns on
its own figure, and added 2 hold buffers; 141 nets changed. The full reroute ended with
no fault, and three antenna rounds (21 nets first) with none. Extracted after it::

    slow setup wns -0.203 tns -0.516
    slow hold wns 0.185 tns 0.000
    fast hold wns 0.046 tns 0.000

The worst path runs from u_sweep/reference[5] through fanout11746 (sg13g2_buf_4, 11
loads), then fanout11745 and fanout11744, both sg13g2_dlygate4sd3_1 (0.893 and
0.823 ns), into the band's reference clock gate (u_sweep/u_reference_gate/u_cell_far).
With sg13g2_buf_1 and sg13g2_buf_2 left out, the fanout repair took the delay cells
for buffers: the final netlist holds 86 of them, several named fanout*. Commit 2583711
leaves the delay cells (ECO_DELAY_CELLS) out of every repair of the ECO stage but hold
repair, at both levels.

q-signoff-13 (`signoff run -j 4` in the clean clone, not recorded) on q-route-26 with
q-eco-9: SIGNOFF FAIL, 27 passed. Only slack stays open (setup -0.203 ns, 5 of 7,153
endpoints, -0.516 ns in all), and record fails because the figures differ from the
recorded q-signoff-10. Every other item passes: drc (980 s), lvs, routing, antenna,
electrical, clocks, ir, gatesim, bench, coverage and mutants among them. The lock was
not compared there (the clone has no copy of it beside it). The quadrant's registers
span 1.902 to 2.290 ns at slow (mean 2.099, spread 0.388) and 0.818 to 1.018 ns at
fast in its final stage.

The project's own checks on q-route-26 with q-eco-9 (`make signoff-checks` with the
quadrant alone, CHECKS_BUILD checks_q26, 3 threads): 11 passed, 3 failed. Scan shift
(chains of 1,716 and 1,717 cells), reset X propagation, hold buffers (0.33%), clock
tree (insertion 2.430 ns and spread 0.416 ns at slow, 1.087 and 0.215 ns at fast;
limits 2.7 and 0.6 ns) and clock slew at both corners in both modes pass. The misses:

- starting utilization 54.64% against 53% within 0.3 points, as since the RTL changes
  after freeze (the outline of the freeze is held);
- flat setup at slow, the quadrant alone on the flow's extraction: -0.340 ns, 26
  endpoints (sign-off's own extraction read -0.203 ns, 5 endpoints);
- the skew table, then written from q-route-13: bank 1 at slow was 0.100 ns from the
  table. `make skew-table` wrote it again from q-eco-9's final stage, and the skew
  check then passed all 24 items, each offset within 0.001 ns of the layout.


Delay cells out of the ECO's repairs (q-eco-10, q-signoff-14)
-------------------------------------------------------------

q-eco-10 is the ECO stage of commit 2583711 on q-route-26's routed database (3
threads), with the delay cells left out of every repair but hold repair. The fanout
repair now buffered the same 10 nets with sg13g2_buf_4 and larger; setup repair
resized 35 cells, inserted 2 buffers and swapped pins on 15, to +0.064 ns on its own
figure (166 endpoints under the 0.15 ns margin, against 263 in q-eco-9), and hold
repair added 2 buffers; 139 nets changed. Reroute and antenna rounds ended with no
fault. Extracted after it::

    slow setup wns -0.164 tns -0.476
    slow hold wns 0.181 tns 0.000
    fast hold wns 0.040 tns 0.000

The reference clock gate's path is gone from the misses. The worst path now runs from
u_event_queue/reserved[3] through an sg13g2_o21ai_1 that drives 90 fF as routed
(1.13 ns, 1.37 ns of slew), then twelve sg13g2_buf_1 in a row (rebuffer11620 to
rebuffer11631, 1.3 ns, left by the repairs before routing) in u_scheduler, into
gen_rmw[0].u_rmw/inflight_implant.

q-eco-11 tried to take such chains out (every rebuffer cell that drives one load that
is itself a rebuffer cell) before the repair, with remove_buffers inside the
incremental global route. The first try found 42 of 44 cells by name and stopped on
its own guard; passed as objects, remove_buffers stopped twice with GRT-0703 ("No
segment was found in the routing that connects to the pin position"). The change was
backed out (commit c50acad) and q-eco-10's databases kept.

q-signoff-14 (`signoff run -j 4 --record` on q-route-26 with q-eco-10, from the
repository, where the lock is compared):

::

    SIGNOFF OPEN dcc_quadrant (not signed off): 28 passed; open: slack; not applicable:
    frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.16382 ns (at least 0),
    u_event_queue/reserved[3]$_DFF_PN0_/Q to gen_rmw[0].u_rmw/inflight_implant$_DFF_PN0_/D;
    7 of 7153 endpoints miss, by 0.4758 ns in all

lock, drc (912 s), lvs, routing, antenna, electrical, clocks, ir, gatesim, bench,
coverage and mutants pass; 16 figures went to runs/signoff.csv. The quadrant's
setup pending row now names this run. The routed picture runs/dcc_quadrant_routed.png
is q-eco-10's final database.

.. image:: dcc_quadrant_routed.png


A second ECO round (q-eco-12)
-----------------------------

q-eco-12 is the quadrant's ECO of commit 267c37e on q-route-26's routed database, 5
threads, with two rounds (ECO_ROUNDS = 2). The first round repeated q-eco-10 to the
last figure (-0.164 ns, TNS -0.476 ns). The second round (13_eco2) repaired on that
round's rerouted, extracted database, where the first round's estimate no longer
stood in for the new wires: 6 buffers on 5 nets over the fanout limit, 17 resizes, 1
buffer and 12 pin swaps to +0.143 ns on its own figure, and 2 hold buffers; 78 nets
changed. Its full reroute ended with no fault, one antenna round with none.
Extracted after it::

    slow setup wns 0.008 tns 0.000
    slow hold wns 0.182 tns 0.000
    fast hold wns 0.045 tns 0.000

The second round stays on in the quadrant's flow. At the top the same round made
setup worse (top-route-12, in the top's record), so it is off there.

q-signoff-15 (`signoff run -j 8 --record` on q-route-26 with q-eco-12, from the
repository, commit 309ef2d's flow; the quadrant's setup pending row taken out before
the run)::

    SIGNOFF PASS dcc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

slack passes all 42 items (setup +0.008 ns at slow, hold +0.053 ns the least), and
lock, drc (721 s), lvs, routing, antenna, electrical, clocks, ir, gatesim, bench,
coverage and mutants pass; 16 figures went to runs/signoff.csv.

The project's own checks on q-eco-12 (`make signoff-checks` with the quadrant alone,
CHECKS_BUILD checks_q12): 12 passed, 2 failed. The clock tree passes at both corners
(2.445 ns and spread 0.433 ns at slow, 1.094 and 0.227 ns at fast), the skew table
written from q-eco-9 holds within its tolerance, hold buffers are 0.30%, and scan
shift, X propagation and clock slew pass. Failed: the starting utilization (54.64%),
and the own flat timing at slow, -0.145 ns on 29 endpoints where sign-off and the
flow's own extraction read +0.008 ns. The own check reads the kit's Liberty
(libs.ref/sg13g2_stdcell), and the flow the copy in the ORFS platform; the two files
differ (their checksums do), and the difference between the two figures was about
0.14 ns in q-eco-9 too. Which of the two the difference comes from was not
established; the miss stays listed.
