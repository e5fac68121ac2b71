Integration notes
=================

Markdale-DCC is delivered as one hard macro, `dcc_top`, which contains the four
quadrant partitions and the event-buffer SRAMs. The chip integrator connects its
streaming ports to the readout neighbor, its APB port to the chip's register bus, and
its supplies to the chip grid. The behaviour at the ports is in the interface note and
the derivation of the budgets in the implementation note.

Clocks and resets
-----------------

- clk_core (7.299 ns) must come from the same tree as the readout neighbor's clock.
  The port budgets below count from the mean arrival of clk_core at the port
  registers, so the chip's tree must balance the macro's clock pin against the
  neighbor's registers.
- pclk (25 ns) is asynchronous to clk_core. Both clocks must run during either reset.
- scan_clk (40 ns) is used only with test_mode = 1.
- rst_core_n must stay low for at least 3 pclk periods and presetn for 2. Both may be
  asserted at any time; the interface note gives every outcome.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside the macro
   * - hit_valid, hit_data, event_ready
     - input delay 3.3 ns (max), 0 ns (min), against clk_core
   * - hit_ready, event_valid, event_data
     - output delay 3.6 ns (max), 0 ns (min), against clk_core
   * - apb_* inputs
     - input delay 12 ns, against pclk
   * - apb_* outputs
     - output delay 10 ns, against pclk

hit_ready, event_valid and event_data come straight from flip-flops. event_ready drives
the output register's load enable, so it is used in the cycle in which it arrives.

Pins and floorplan
------------------

The macro's outline is 2:1. The hit and event buses are on the south edge in the
neighbor's order, hit_data[0] to hit_data[63], hit_valid, hit_ready, then event_data[127]
down to event_data[0], event_valid and event_ready. Clocks, resets, test_mode, scan_en,
the scan ports and APB are on the west edge. The macro routes signals up to TopMetal1
and brings its supplies VDD and VSS up on TopMetal2.

Scan
----

Ten chains, scan_in[i] to scan_out[i], shift on scan_clk with test_mode = 1 and
scan_en = 1. Chains 0 to 7 lie in the quadrants (two each), chain 8 holds the top's
clk_core registers and chain 9 its pclk registers. Both resets are held released while
test_mode = 1.

Hand-off views
--------------

The views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode) and the skew table
are built by the Makefile from a clean checkout. The README says which of them the
current commit builds, and which sign-off items are still open.
