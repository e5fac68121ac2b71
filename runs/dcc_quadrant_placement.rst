Quadrant placement, first three runs
====================================

These runs took dcc_quadrant from synthesis to detailed placement with the flow in
flow/flow.mk and read the slow-corner paths (slow_1p08V_125C, the SRAMs' slow view,
5% derates, 0.22 ns setup uncertainty, placement parasitics, ideal clocks). The aim
was a placed WNS within 5% of the period, -0.365 ns or better, while RTL changes are
still cheap. Hold is not judged here, since the clock tree and its scheduled skew at
the SRAM pins come later.

q-place-1 (b07f31b)
-------------------

The first run missed by 2.37 ns, on 94 endpoints. Every path but ten started at the
evaluator's phase register::

    Startpoint: u_evaluator/phase[2]$_DFF_PN0_
    Endpoint: u_evaluator/best_record[34]$_DFF_P_
    -2.373   slack (VIOLATED)

In one cycle the evaluator selected the decay timestamp, subtracted each bank's record
timestamp from it, compared the age with WINDOW, and ranked five keys of 36 bits
pairwise. The other ten endpoints were the sweep pointer and the expired count, fed by
the expiry compare straight from the read register.

q-place-2 (c8e6df3)
-------------------

The evaluator now ranks candidates by the serial order of their timestamps, beside the
age subtracts, since every candidate's age is at most WINDOW. The same commit widened
the issue window to six. WNS rose to -1.283 ns on 63 endpoints, all still in the
evaluator. The path showed the rest of the cause: the age subtract and the WINDOW
compare are two carry chains in series, behind the timestamp mux that picks the
request or the hold register.

q-place-3 (8f3cc03)
-------------------

The window test became two magnitude compares against bounds t - WINDOW and t, which
are registered two cycles after the grant (with a wrap bit), so no mux and no subtract
stand in front of the compares::

    setup_wns_ns -0.148
    setup_tns_ns -0.557
    setup_failing_endpoints 6
    u_bank_0/u_sram read 1.100 write 1.980 input_hold -0.570

The six remaining endpoints run from a read register to the evaluator's best record
and to the sweep pointer, within the target. Timing repair has not run yet.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - SRAM hold before the tree (ns)
   * - q-place-1
     - -2.373
     - -171.8
     - 94
     - -0.609
   * - q-place-2
     - -1.283
     - -65.0
     - 63
     - -0.592
   * - q-place-3
     - -0.148
     - -0.557
     - 6
     - -0.599

The shift mode has 20.4 ns of setup slack. The two scan chains hold 1,519 cells each.
The picture dcc_quadrant_placed.png is from q-place-3: the banks stand flush
with the east edge in two facing pairs, with the RMW pipelines of b0 to b2 in their
bands and most of b3's pipeline south of b3, next to the scheduler.

Not checked in these runs: the clock tree, hold repair, routing and its congestion,
and IR drop. A trial global route on q-place-1, outside the flow, overflowed on
vertical edges over the banks (68% of the overflow) and in the west channel (24%).
