Integration notes
=================

Markdale-DCC is delivered to the chip as one hard macro, `dcc_top`. It contains the
four hardened `dcc_quadrant` partitions in a row along its north edge and the
event-buffer SRAMs in the strip along its south edge. The chip connects its streaming
ports to the readout neighbor, its APB port to the chip's register bus, its scan ports
to the tester's pins and its two supply nets to the chip grid. The ports' behaviour is
given in the interface note and the derivation of the budgets in the design plan.

The design is **not signed off**. The status section of the README lists the open
sign-off items, and these notes do not repeat them. The tables at the end are written
by flow/integration_tables.py from one set of hand-off views and name the run they
come from. Every other figure here names its own run.

Hand-off views
--------------

`make handoff` writes the views of both levels from their final databases, one
OpenROAD session a corner and mode, and `make handoff-check` checks a finished set
against the final DEF of each level. HANDOFF_QUADRANT_DIR and HANDOFF_TOP_DIR name the
two runs and HANDOFF_DIR the output folder. The integrator needs only the views of
dcc_top. Those of dcc_quadrant are kept for flat timing of the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - dcc_top.gds
     - layout, with the quadrants and the SRAMs merged in
   * - dcc_top.lef
     - abstract: outline, pins, supply straps and obstructions
   * - dcc_top.v
     - routed netlist, with the quadrants as instances of dcc_quadrant
   * - dcc_top_slow.lib, dcc_top_typ.lib, dcc_top_fast.lib
     - timing model under the functional constraints with scan_en left free, at 1.08 V
       and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C (the SRAMs' fast corner is at
       -55 C)
   * - dcc_top_slow.spef, dcc_top_typ.spef, dcc_top_fast.spef
     - extracted parasitics of the top level by corner
   * - dcc_top_func.sdc, dcc_top_shift.sdc
     - constraints of the functional and the shift mode, written back from a session
       that timed the design with them
   * - MANIFEST.txt
     - size and SHA-256 of every file, and the run folder of each level

The tables are regenerated from a set of views with `make integration-tables
INTEGRATION_VIEWS=<views folder> INTEGRATION_RUN="<top run> on <quadrant run>"`. The
target times the top's final database, which the manifest names, once a corner and
mode with only that corner's Liberty loaded, and then writes
doc/integration_tables.rst.

Pins and supplies
-----------------

The outline is 2:1. The hit and event buses are on the south edge on Metal2, in the
neighbor's order from the west corner: hit_data[0] to hit_data[63], hit_valid,
hit_ready, then event_data[127] down to event_data[0], event_valid and event_ready.
Clocks, resets, test_mode, scan_en, the scan ports and APB are on the west edge on
Metal3. The table Outline and signal pins gives every position.

VDD and VSS are pins on TopMetal2 only. Inside the macro the grid is built as
follows:

- Metal1 followpins on the standard-cell rows of the strip.
- TopMetal1 straps in VDD/VSS pairs (2.2 um wide, 4.0 um apart) over the full core
  height, one pair in each channel between quadrants, on a pitch that divides the
  quadrant pitch. They carry the strip's rails up to TopMetal2.
- Metal5 straps over the event-buffer SRAMs, which join the SRAMs' Metal4 supply pins
  to TopMetal1.
- The quadrants bring their own grid up to TopMetal1 pins.
- TopMetal2 straps in VDD/VSS pairs (8.0 um wide, 5.0 um apart, 50.4 um pitch) over
  the whole die. They cross the quadrants' TopMetal1 pins and the strip's TopMetal1
  straps, and they are the macro's supply pins.

Every TopMetal2 strap runs from the west edge to the east edge, and the abstract
blocks all layers from Metal1 to TopMetal2 over the core. TopMetal2 is the kit's top
routing layer, so the chip grid cannot reach the straps from above. It must join them
on TopMetal2 at the west or east edge, in line with each strap, and should join them at
both edges. The chip's own signal routing may not cross the macro.

Inside the macro the static IR-drop limit is 1.5% of the supply per level, so the
top's grid and a quadrant's grid together take at most 3% between the macro's supply
pins and any cell. The top level's last figure is 0.085% on VDD and 0.097% on VSS,
from `signoff run --only ir` on run top-route-7, whose grid top-route-9 keeps. The
quadrant's IR check passed in q-signoff-7 and q-signoff-8 on q-route-15. The chip grid's own drop up to the macro's edges comes on
top of these and belongs to the chip's budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - use
   * - clk_core
     - 7.299 ns
     - core clock, from the same tree as the readout neighbor's clock
   * - pclk
     - 25 ns
     - APB clock, asynchronous to clk_core
   * - scan_clk
     - 40 ns
     - shift clock, used only with test_mode = 1

clk_core and pclk each pass a clock mux near the west edge, and test_mode selects
scan_clk on both. The quadrants take clk_core through a trunk that is balanced by its
shape, and each quadrant has its own tree below its clock pin.

The tables Clock arrival at the top's registers, Clock arrival at the hard macros and
Clock arrival across the hierarchy give the insertion delay from each clock port at
each corner. They are measured on the top's final database with its extracted
parasitics, without the constraints' derates. The quadrant's timing view gives only a
minimum and a maximum clock tree path for its pin. The minimum ends at the clock gates
and the SRAM clock taps, so neither of them is a register arrival. The registers inside
the quadrants are therefore taken as the arrival at the quadrant's pin plus the
quadrant's own register arrivals from its final database. That database was measured
at the slow and fast corners only, so at the typical corner the quadrants' registers
are not included.

The port budgets of the streaming ports count from the arrival of clk_core at one
register clock pin, which the constraints choose as the mean at the port registers.
The table of reference pins gives that arrival by corner. The chip's tree must deliver
the readout neighbor's clock at that time after the edge at the macro's clk_core port.
Any difference between the two comes off the 3.3 ns input and 3.6 ns output budgets.
The APB and scan ports count from pclk and scan_clk in the same way.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum low time
     - effect
   * - rst_core_n
     - 3 pclk periods (75 ns)
     - clears the core, and the APB side answers transfers against it with an error
   * - presetn
     - 2 pclk periods (50 ns)
     - clears the APB slave only

Both resets assert asynchronously and are released in step with their own clock by a
synchronizer inside the macro. Both clocks must run during either reset. The two are
independent, so no order between them is needed at power-up, and the interface note's
Resets section gives the outcome of a reset during an APB transfer. Each reset port
reaches only synchronizers, and the constraints bound its wire inside the macro to one
clk_core period instead of timing it against a clock.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - functional
     - 0
     - 0
     - clk_core and pclk
   * - shift
     - 1
     - 1
     - scan_clk on every register, through both clock muxes

test_mode and scan_en are static in either mode. While test_mode = 1 both reset
synchronizers hold their outputs released. Chains 0 to 7 lie in the quadrants (quadrant
q holds chains 2q and 2q+1), chain 8 holds the top's clk_core registers and chain 9 its
pclk registers. Lockup latches stand where chain 8 or 9 steps from one clock branch to
another. They add no shift cycle. The table Scan chains gives each chain's length. A
load takes as many scan_clk cycles as the longest chain.

In the shift mode the tester keeps 40% of the shift period on each side of every
port, and the functional ports are held.

Skew table
----------

The only scheduled clock offsets are those of the bank SRAMs inside the quadrants,
listed in the skew table note (Skew table). They are contained in the quadrant's views
and ask nothing of the chip. The integrator needs them only to read a flat timing run
of the hierarchy.

Known limits
------------

- The hand-off views are built by `make handoff` from the final databases in the
  build folder. Neither level passes its sign-off at this commit. The quadrant's
  floorplan has one row between banks b1 and b2; built on it (q-route-27), the
  quadrant misses setup (-0.388 ns after two ECO rounds, q-signoff-16), and its later
  ECO rounds are recorded in the quadrant's closure record. The last quadrant that
  passed (q-signoff-15) had b1 and b2 back to back, with Metal2 spacing faults along
  their seam. The top of record for timing, top-route-11, misses setup by 0.123 ns
  (top-signoff-10) and holds that earlier quadrant. The README's status names every
  figure.
- The latest clk_core arrival from the port at the slow corner is 5.424 ns in the
  own flat clock check of top-route-11, above the 5.1 ns of the design plan (Timing
  budget at the slow corner), and the spread across the hierarchy is 0.929 ns against
  0.8 ns.
- The Liberty views have no scan_clk, since they are written under the functional
  constraints. Shift-mode timing needs the netlist, the SPEF and the shift constraints.
- No constraints cover capture (test_mode = 1, scan_en = 0). In that state the APB
  crossings between the pclk and clk_core trees, whose hold the shift mode leaves out
  because their D pins are not selected, carry data on scan_clk.
- The abstract's obstruction ends at y = 1,716.12 um, 7.56 um below the north edge, on
  every layer. The layout in that band has not been checked against a chip route over
  it, so the chip should keep its routing out of it.

Tables
------

.. include:: integration_tables.rst
