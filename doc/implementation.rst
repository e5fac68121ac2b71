Implementation
==============

This note records how the flow builds each level and derives the sizes and margins of
the design plan. Figures from single runs are in runs/.

Quadrant
--------

The quadrant is synthesised by ORFS and then placed by our own OpenROAD stages
in flow/scripts. Each stage reads the database of the one before and writes its
own under build/flow/dcc_quadrant. A stage is redone when the content of its
inputs changes, not their dates: make keeps a stamp per stage with a hash of its
settings, of the files they name, of its scripts and of the previous database,
and rewrites the stamp only when that hash changes. A run with nothing changed
takes about 5 s, and a full run from RTL about 2 min 15 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - database
   * - synthesis (ORFS, SYNTH_HIERARCHICAL, ABC_AREA)
     - dcc_quadrant-synth
     - 1_synth.v
   * - floorplan, banks, rows, tracks
     - dcc_quadrant-floorplan
     - 2_floorplan.odb
   * - scan cells
     - dcc_quadrant-scan_replace
     - 3_scan_replace.odb
   * - power grid
     - dcc_quadrant-power_grid
     - 4_power_grid.odb
   * - global placement and pins
     - dcc_quadrant-global_place
     - 5_global_place.odb
   * - scan chains
     - dcc_quadrant-scan_stitch
     - 6_scan_stitch.odb
   * - port buffers, repair_design
     - dcc_quadrant-repair_design
     - 7_repair_design.odb
   * - detailed placement
     - dcc_quadrant-place
     - 8_detail_place.odb
   * - timing and pictures
     - dcc_quadrant-reports
     - reports/
   * - floorplan check and its fault case
     - dcc_quadrant-check, dcc_quadrant-check-fault
     -
   * - early sign-off
     - dcc_quadrant-early
     -

The targets come from flow/flow.mk, for example
"make -f flow/flow.mk dcc_quadrant-reports".

Floorplan
~~~~~~~~~

The banks stand flush with the east edge of the core, from north to south b0
in R0 at the north edge, a band, b1 in MX, b2 in R0 back to back with b1, a
band and b3 in MX. The SRAM pins lie on the bottom edge in R0, so both banks
of a pair face the band between them. The scheduler, evaluator and queues take
the region south of b3, next to the ports, which all sit on the south edge.

The sizes follow from three settings:

- Width. The banks are 596.48 um wide, and the west channel beside them takes
  233.28 um, which gives the 830 um of the design plan (Floorplan). The channel
  carries every wire between the bands and the south logic: 475 nets cross the
  level of b3 at placement.
- Bands. Each band holds the RMW pipelines of its pair at 53% of its rows,
  plus a halo on each side. The pair's cells need 25 rows across the core, so a
  band is 25 x 3.78 + 2 x 10.08 = 114.66 um.
- Height. The south region grows by whole rows until the standard cells fill
  53% of the area left for rows once banks and halos are cut out. The script
  measures that area on the rows themselves.

The halo of 10.08 um is a multiple of both track pitches and keeps cells off
the SRAM edges and out of their pin escape. Tracks on Metal1 to Metal5 take
the cell grid (0.48 um across, 0.42 um up), and signals route on Metal1 to
Metal5. IHP needs no tap cells, so the tap step only cuts the rows.

Power grid
~~~~~~~~~~

- Metal1 followpins on every row.
- Metal5 straps across the whole core, 1.6 um wide at a pitch of 30.24 um.
  The pitch lies below the height of the SRAMs' VDD! pins (38.8 um), so every
  bank meets both nets through its Metal4 pins VDD!, VDDARRAY! and VSS!. The
  straps sit midway between rails, because straps centred on a rail left the
  VSS rails unjoined (PDN-0179).
- TopMetal1 straps, 2.2 um at 75.6 um, as the block's power pins.

check_power_grid finds both nets connected. The IR drop is not analysed yet.

Scan
~~~~

OpenROAD's scan_replace swaps every flip-flop for its scan twin before the
power grid is built, since it crashes on IHP once the grid exists, and the
stage ties every SCE to scan_en. After global placement our own script stitches
two chains by location, scan_in[i] to scan_out[i]. The scan cells are split
into a west and an east strip of equal count. Each chain runs north through
the west half of its strip and back south through the east half, in bands of
four rows, so that it starts and ends near the south edge. Every scan cell
must be clocked from clk_core, and falling-edge cells would go first in their
chain (the quadrant has none). The scan outputs lose the tie cells that the RTL
gave them.

.. list-table::
   :header-rows: 1

   * - chain
     - cells
     - length (Manhattan)
   * - scan_in[0] to scan_out[0]
     - 1,514
     - 22.4 mm
   * - scan_in[1] to scan_out[1]
     - 1,515
     - 24.1 mm

Constraints
~~~~~~~~~~~

The functional mode has clk_core at 7.299 ns on port clk_core, and the shift
mode scan_clk at 40 ns on the same port with scan_en held at 1. Both modes have
0.22 ns of setup and 0.05 ns of hold uncertainty and 5% early and late derates
on cells and nets. There are no exceptions besides the case analysis on
scan_en. The flow reads the functional constraints with scan_en left free, so
that placement and repair also see the shift paths.

Every port meets a register at the top, so a port path splits into the top's
register and route outside the quadrant and a register stage inside it. We
give the top 40% of the period on each side. The budgets count from the mean
clock arrival at the quadrant's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (max, min)
     - output delay (max, min)
   * - functional mode, every port
     - 2.92 ns, 0.1 ns
     - 2.92 ns, -0.05 ns
   * - shift mode, every port
     - 16 ns, 0.1 ns
     - 16 ns, -0.05 ns

- The outside share holds the top register's clock to Q (0.35 ns at the slow
  corner for sg13g2_sdfrbpq_1 into 15 fF), its route to the quadrant pin and
  the clock skew between the levels, which the design plan (Timing budget at
  the slow corner) bounds at 0.8 ns across the hierarchy.
- The inside share must hold the quadrant's input stage. At placement the
  worst input path (hit_data[46] to the hit queue's window register) has
  0.46 ns left, the worst output path (stat_clear_done) 2.66 ns. The inputs are
  thus near their share, and the outputs could give some of theirs to the top.
- The earliest input is the top register's fastest clock to Q, 0.106 ns at the
  fast corner, so 0.1 ns is a safe minimum. An output must outlast the top
  register's hold time, at most 0.05 ns in the fast library.
- Ports are driven by sg13g2_buf_4 and load 10 fF.

Top
---

The four quadrants stand in one row along the north edge of the die, all in
R0 and in index order from west to east. The top's own logic, the event
buffer and every top pin lie in the strip south of them. The die is the
smallest 2:1 outline that holds the quadrant row, the event buffer, the
cells and every cut of the corridor budget below. With the quadrant outline
measured at its floorplan (839.52 x 1,062.18 um), the quadrant row sets the
width and the strip comes out far taller than the corridor needs.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - quadrant outline
     - 839.52 x 1,062.18 um
   * - channel between quadrants
     - 15.12 um, the two 7.56 um halos
   * - core margin
     - 9.60 um east and west, 7.56 um north and south
   * - quadrant row
     - 4 x 839.52 + 3 x 15.12 = 3,403.44 um
   * - width the row needs
     - 3,403.44 + 2 x 9.60 = 3,422.64 um
   * - lowest strip (event buffer and corridor)
     - 355.32 um
   * - height the strip needs
     - 355.32 + 1,062.18 + 2 x 7.56 = 1,432.62 um
   * - die
     - 3,447.36 x 1,723.68 um
   * - strip
     - 646.38 um

The die height moves in steps of 15.12 um (four rows), so that the height
stays on the 3.78 um row grid and the width, twice the height, on the
0.48 um site grid. Twice the height the strip needs is 2,865.24 um, below
the 3,422.64 um that the row needs, so the row sets the die. The next step
up from 3,422.64 / 2 = 1,711.32 um gives 1,723.68 um. The quadrants are
centred in the core and stand flush with its north edge.

We keep the channels at two halos. No signal runs between quadrants, since
every quadrant port is on its south edge, so a wider channel would only
widen the die. Each channel holds one TopMetal1 supply pair (see Power).

Event buffer and pins
~~~~~~~~~~~~~~~~~~~~~
~

The four event buffer slices form two facing pairs, flush with the core's
south edge, on either side of a 320.16 um gap at the die's centre. In each
pair the lower slice is MX and the upper R0, so both pin rows face a
63.37 um band that holds the write logic and the read registers. Slices 3
(upper) and 2 (lower) stand west of the gap, under event_data[127:64], and
slices 1 and 0 stand east of it.

The 196 hit and event pins lie in the gap on Metal2, three tracks
(1.44 um) apart, in this order from west to east: hit_data[0] to
hit_data[63], hit_valid, hit_ready, event_data[127] down to event_data[0],
event_valid, event_ready. They run from x = 1,582.56 um to 1,863.36 um,
inside the gap (1,563.47 um to 1,883.52 um). Clocks, resets, test_mode,
scan_en, the scan ports and APB lie on the west edge on Metal3, three tracks
(1.26 um) apart, centred on the strip's height.

Corridor budget
~~~~~~~~~~~~~~~

At every vertical cut of the strip we count the nets that must cross it
and hold them against the horizontal tracks left there. Cuts are taken
every 4 um across the die.

- Demand comes from the synthesized netlist. A net crosses a cut when its
  pins lie on both sides of it. Quadrant and slice pins stand where the
  abstract puts them, top pins where the pin plan puts them, the APB slave,
  the clock muxes and the reset synchronizers at the west edge, and every
  other standard cell at the die's centre. Nets of tie cells stay local and
  are not counted.
- Six tracks are added at every cut, four for the clock trunk and two for
  the top's scan chains, which are stitched only at placement.
- Capacity counts the horizontal signal layers between Metal2 and
  TopMetal1, which are Metal3 and Metal5 at a 0.42 um pitch. Each layer
  keeps the share of tracks that the global router's adjustment leaves
  (0.50 on Metal3, 0.15 on Metal5).
- Every row rail carries a via stack up to each TopMetal1 strap. At a strap
  the stack blocks (0.44 + 2 x 0.21 + 0.20) / 3.78 = 28.0% of the tracks of
  each layer. We take that share everywhere, so the budget holds at the
  straps.
- An SRAM blocks Metal1 to Metal4. Over it Metal5 loses the event buffer
  grid's straps, 2 x (1.2 + 0.62) / 22.68 = 16.0% of its tracks.

.. list-table:: Tracks per um of strip height
   :header-rows: 1

   * - layer
     - raw
     - after adjustment and rail stacks
     - over an SRAM
   * - Metal3
     - 2.381
     - 0.857
     - 0
   * - Metal5
     - 2.381
     - 1.456
     - 1.699

The event buffer needs 352.43 um of strip with its halo, which rounds to
94 rows (355.32 um). At that height every cut passes. The binding cut is at
the east end of the west pair (x = 1,552 um), where 646 nets meet 654
tracks (98.8%), because only 81 um of the strip there is free of SRAMs.
With the strip of 646.38 um that the die gives, the cuts read as follows.

.. list-table:: Cuts of the built strip
   :header-rows: 1

   * - cut
     - x (um)
     - nets
     - Metal3
     - Metal5
     - used
   * - channel of quadrants 0 and 1
     - 868
     - 387
     - 319
     - 1,008
     - 29.2%
   * - west pair, east end
     - 1,556
     - 646
     - 319
     - 1,008
     - 48.7%
   * - west of the centre (worst)
     - 1,720
     - 733
     - 554
     - 941
     - 49.0%
   * - east pair, west end
     - 1,892
     - 580
     - 319
     - 1,008
     - 43.7%
   * - channel of quadrants 2 and 3
     - 2,580
     - 302
     - 319
     - 1,008
     - 22.8%

.. list-table:: Nets through the worst cut
   :header-rows: 1

   * - what they carry
     - nets
   * - result streams of quadrants 0 and 1 (event_data, event_valid, event_ready)
     - 252
   * - event buffer slices 2 and 3
     - 134
   * - configuration and now (cfg_window, cfg_expiry, now)
     - 94
   * - hit pins and the event pins west of the cut
     - 86
   * - west units to the centre (APB handshake, clocks, resets)
     - 77
   * - hit bus and handshakes of the quadrants
     - 65
   * - scan, clock, reset and scan enable of the quadrants
     - 11
   * - status pulses of quadrants 0 and 1
     - 8
   * - clock trunk and top chains
     - 6
   * - total
     - 733

The interim abstract of the quadrant gives its signal pins no shape yet, so
the budget takes them at the quadrant's centre. The figures are recomputed
at every floorplan run and must be read again once the quadrant's own
abstract, with placed pins, replaces the interim one.

Port and crossing budgets
~~~~~~~~~~~~~~~~~~~~~~~~~
~

Port delays count from the mean clock arrival at the port registers. The
inside figures below are what remains of the period after the outside
delay and the 220 ps of setup uncertainty, before setup time and the 5%
derate.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside, max and min (ns)
     - left inside (ns)
   * - hit_valid, hit_data, event_ready
     - func
     - 3.3 and 0, against clk_core
     - 3.78
   * - hit_ready, event_valid, event_data
     - func
     - 3.6 and 0, against clk_core
     - 3.48
   * - APB inputs
     - func
     - 12.0 and 0, against pclk
     - 12.78
   * - APB outputs
     - func
     - 10.0 and 0, against pclk
     - 14.78
   * - scan_in, scan_out, scan_en
     - func
     - 40% of the chain's clock, and 0
     - 4.16 (clk_core), 14.78 (pclk)
   * - every port but the clocks and resets
     - shift
     - 16.0 and 0, against scan_clk
     - 23.78

Every crossing between pclk and clk_core is bounded by one core period
(7.299 ns) from its source register, with the clock latencies left out, and
keeps no hold check. This covers the request and the acknowledge into their
synchronizers, the held address, write flag and write data into the core,
and the held read data and error flag into the pclk side. Request and held
transfer leave on the same pclk edge, and the core takes the transfer only
after its synchronized request, at least one core period later. Read data
and error flag are written on the core edge that raises the acknowledge,
and the pclk side reads them two pclk edges after that. Both resets reach
only synchronizers and carry the same bound from their port.

In the shift mode both trees carry scan_clk, so the same crossings become
paths between two trees that are not balanced against each other. Scan
flops check hold on D even while scan_en selects the scan input, and no
chain steps from one tree to the other, so we drop hold on exactly those
paths. Setup stays timed at the 40 ns period.

Power
~~~~~
~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - spacing in a pair (um)
     - pitch (um)
   * - Metal1
     - followpins in the strip
     - 0.44
     -
     - rows
   * - Metal5
     - over the slices, crossing VDD!, VDDARRAY! and VSS!
     - 1.2
     -
     - 22.68
   * - TopMetal1
     - pairs in the strip, and one pair in each channel over the full core
       height
     - 2.2
     - 4.0
     - 77.695
   * - TopMetal2
     - over the whole die, the top's supply pins
     - 8.0
     - 5.0
     - 50.4

- The TopMetal1 pitch is the quadrant pitch (854.64 um) over eleven, so
  that one pair falls in every channel, 3.36 um clear of both quadrants.
  These pairs are the only link between the TopMetal2 straps over the
  quadrant row and the strip's grid. The quadrants' TopMetal1 supply pins
  meet the TopMetal2 straps directly.
- TopMetal2 lines are wider than 5 um and run the whole die, so each pair
  keeps 5 um between its lines (TM2.bR). Their density is 31.7%, inside the
  layer's 25% to 70%.
- The Metal5 pitch lies below the height of either VDD pin group of a slice
  (47.0 um for VDD!, 83.6 um for VDDARRAY!), so every slice meets both in
  either orientation. Each slice's VDD!, VDDARRAY! and VSS! pins get 112,
  128 and 240 Metal4 to Metal5 vias.
- Row pieces shorter than the TopMetal1 pitch are removed, since they could
  miss every strap.

Both supply nets pass the grid's connectivity check. The static drop has
not been analysed yet, because the workload's power is not known at this
stage.

Cell count
~~~~~~~~~~
~~

.. list-table:: The top's own cells after synthesis
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 14,954
   * - buffers
     - 962
   * - cells without buffers
     - 13,992 (1.27 times the estimate of 11,000)
   * - cells without buffers and tie cells
     - 13,963
   * - flip-flops
     - 4,142
