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

b0, b1 and b2 stand in the middle of the core's width, with a channel on each
side, and b3 stands flush with the east edge. From north to south: b0
in R0 at the north edge, the band, b1 in MX, one row, b2 in R0, the central
region, and b3 in MX on the south edge. b1 is mirrored, so its top edge faces
b2's top edge. The kit's LEF has the SRAM's Metal2 within 0.025 um of that
edge, so two abutting banks put Metal2 0.05 um apart along the seam, against a
Metal2 space of 0.21 um; the row between them, inside both halos, holds no
cells. The SRAM pins lie on the bottom
edge in R0, so b0 and b1 face the band, and b2 and b3 face the central region.
The band holds the RMW pipelines of b0 and b1. The central region holds those of
b2 and b3 with the scheduler, the evaluator and the queues, and the ports sit
on the south edge west of b3, where the west channel meets the central region.

No bank lets a vertical wire through below TopMetal1. Metal1 and Metal3 are
blocked over the whole SRAM, Metal2 over most of it, and on Metal4 a bar at
y = 39.085 to 45.205 um closes every gap between the supply pins. Global routing
counts those gaps per gcell as open, so the flow lays a Metal4 routing blockage
over each bank before global routing. Every net between the band and the
central region therefore runs along the band to one of its ends and down a
channel beside b1 and b2. With a single channel west of the banks, all 450 or
so of these nets met at the channel's two mouths, and global routing stood
about 2,400 over there. With a channel on each side, each net takes the nearer
one, and the first global route stood 54 over in all, most of it at b0's east
end. Fixed fill keeps both channels beside b1 and b2 free of cells, so that
none takes their tracks. A placement blockage would do the same, but the global
placer then counts the blocked rows into the band's fence as well (GPL-0301).

A net with pins on both sides of the banks still had two routes of equal
length, down the channel or straight across b1 and b2, and global routing took
some of them across the banks at zero capacity. Every such net therefore gets
a buffer at each end of the nearer channel, in the channel's width and at the
mean height of the pins that it serves on its side. The nearer channel is the
west one when the midpoint between the mean x of the net's pins north and
south of the banks lies west of the banks' middle. The segment between the two
buffers runs straight down the channel, and the other parts stay in the band
or in the central region. The split is repeated after electrical repair, after
the clock tree and the SRAM taps, after timing repair and after the repair at
global route. Clock nets and the reset tree's nets are left out: the clock trunk
and the reset tree cross the joint by their own buf_16 pairs in the west
channel's width (the plan's section on clock trees), and the SRAM taps take
only nets on their bank's side. The band's
fence holds the RMW pipelines of b0 and b1 at 56% of its rows, which leaves
horizontal tracks for the nets that run to its ends.

The ports' corner west of b3 is filled in the same way. With cells there,
global routing took 15 nets from the corner across b3, which was as short as
the way up the channel. A net from a port to a pin east of the corner gets one
buffer above the corner, in its width, at the height of the pins on the far
side. The clock port's net stays whole and drives only the trunk's root
buffer above the corner. b3 stays flush with the east edge, so that the
corner spans both channels' width. With b3 between the channels as well, the
corner was 106.72 um wide, the 304 port nets fanned out from there through
the central region's south-west, and global routing stood 9,346 over there
and across b3.

The logic that takes the late ``now`` port straight into a register stands in
a fence of its own, 10 rows (37.80 um) high over the corner's width, just above
the corner: the time hold (u_time_hold), the implant's age against ``now`` at its
request stage (u_request_age, which the four RMW pipelines take in their access
stage) and the decay's (u_evaluator/u_decay_age). The fence serves placement
and goes with the band's at the tree stage. Without it the time hold stood with
the sweep control in the rows west of b0, and ``now`` took 1.1 ns through the
west channel before its compare (q-route-58).

The sizes follow from three settings:

- Width. The banks are 596.48 um wide, and the channels beside them take
  116.64 um each, which gives a core 829.92 um wide. b0, b1 and b2 stand
  116.64 um from the east edge, on the site grid as when they stood flush with
  it, and the west channel takes the rounding to whole sites (116.80 um).
- Band. The pipelines of b0 and b1 (52,739 um2 at synthesis, with the link for
  WINDOW and EXPIRY) need 31 rows across the core at 56%, so the band is
  31 x 3.78 + 2 x 10.08 = 137.34 um. A lower band leaves the central region more
  rows, which it needs: with the single channel, 44% moved cells up to 530 um in
  legalization (q-route-37), and 56% up to 274 um (q-route-39).
- Height. The central region grows by whole rows until the standard cells fill
  53% of the row area left once banks, halos and the fill beside b1, b2 and b3
  are cut out. The script measures that area on the rows themselves. The core is
  829.92 x 1,198.26 um and the block 839.52 x 1,205.82 um.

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
measured at its timing repair stage (839.52 x 1,115.10 um), the quadrant
row sets the width and the strip comes out taller than the corridor needs.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - quadrant outline
     - 839.52 x 1,115.10 um
   * - channel between quadrants
     - 15.12 um, the two 7.56 um halos
   * - core margin
     - 9.60 um east and west, 7.56 um north and south
   * - quadrant row
     - 4 x 839.52 + 3 x 15.12 = 3,403.44 um
   * - width the row needs
     - 3,403.44 + 2 x 9.60 = 3,422.64 um
   * - lowest strip (event buffer and corridor)
     - 483.84 um
   * - height the strip needs
     - 483.84 + 1,115.10 + 2 x 7.56 = 1,614.06 um
   * - die
     - 3,447.36 x 1,723.68 um
   * - strip
     - 593.46 um

The die height moves in steps of 15.12 um (four rows), so that the height
stays on the 3.78 um row grid and the width, twice the height, on the
0.48 um site grid. Twice the height the strip needs is 3,228.12 um, below
the 3,422.64 um that the row needs, so the row sets the die. The next step
up from 3,422.64 / 2 = 1,711.32 um gives 1,723.68 um. The quadrants are
centred in the core and stand flush with its north edge.

We keep the channels at two halos. No signal runs between quadrants, since
every quadrant port is on its south edge, so a wider channel would only
widen the die. Each channel holds one TopMetal1 supply pair (see Power).

Event buffer and pins
~~~~~~~~~~~~~~~~~~~~~

The 196 hit and event pins lie on the south edge on Metal2, three tracks
(1.44 um) apart, in the neighbor's order from the west corner: hit_data[0]
to hit_data[63], hit_valid, hit_ready, event_data[127] down to
event_data[0], event_valid, event_ready. The first stands on the first pin
pitch inside the core (x = 10.08 um) and the last at x = 290.88 um. Clocks,
resets, test_mode, scan_en, the scan ports and APB lie on the west edge on
Metal3, three tracks (1.26 um) apart, centred on the strip's height.

The four event buffer slices form two facing pairs, flush with the core's
south edge, east of the pins. In each pair the lower slice is MX and the
upper R0, so both pin rows face a 63.37 um band that holds the write logic
and the read registers. Slices 3 (upper) and 2 (lower), which hold the high
half of the word, form the west pair from x = 321.12 um, and slices 1 and 0
the east pair from x = 1,084.80 um. The cluster thus ends at 1,787.63 um,
just east of the die's centre.

- The west pair stands 30.24 um (two halos, and two more for the pins'
  own cells) east of the last pin, so that the event output registers and
  the hit input stage sit between the pins and the read side of the buffer.
- The pairs are 60.48 um apart, the height of a band, so that the two bands
  meet in a channel as wide as they are tall.

An earlier floorplan put these pins in a 320.16 um gap between the two pairs
at the die's centre, with the row running from x = 1,582.56 um. That broke
the pin order of the integration notes, which starts the row at the west
corner. We moved the row to the corner and the cluster next to it, and the
gap became the channel above.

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
94 rows (355.32 um). With the pins at the west corner, the hit and event
buses cross every cut between the corner and the centre, so the corridor
now binds first: the lowest strip at which every cut passes is 483.84 um
(128 rows). The binding cut lies over the east pair just west of the
centre (x = 1,716 um), where 948 nets meet 951 tracks (99.7%). With the
strip of 593.46 um that the die gives, the cuts read as follows.

.. list-table:: Cuts of the built strip
   :header-rows: 1

   * - cut
     - x (um)
     - nets
     - Metal3
     - Metal5
     - used
   * - over the west pair, channel of quadrants 0 and 1
     - 868
     - 684
     - 274
     - 931
     - 56.8%
   * - west pair, east end
     - 1,016
     - 720
     - 274
     - 931
     - 59.8%
   * - east pair, west end
     - 1,092
     - 730
     - 274
     - 931
     - 60.6%
   * - over the east pair, west of the centre (worst)
     - 1,716
     - 948
     - 274
     - 931
     - 78.7%
   * - channel of quadrants 2 and 3
     - 2,580
     - 300
     - 508
     - 864
     - 21.9%

.. list-table:: Nets through the worst cut
   :header-rows: 1

   * - what they carry
     - nets
   * - result streams of the quadrants (event_data, event_valid, event_ready)
     - 252
   * - event buffer slices
     - 246
   * - event pins
     - 124
   * - configuration and now (cfg_window, cfg_expiry, now)
     - 94
   * - west units to the centre (APB handshake, clocks, resets)
     - 78
   * - hit bus and handshakes of the quadrants
     - 65
   * - hit pins
     - 62
   * - scan, clock, reset and scan enable of the quadrants
     - 11
   * - status pulses of the quadrants
     - 8
   * - reset and test pins
     - 2
   * - clock trunk and top chains
     - 6
   * - total
     - 948

The budget places every standard cell at the die's centre, so the event
buffer's own nets are counted from the slices to the centre, although its
write and read logic sits in the bands beside them. The figures therefore
overstate the cuts over the cluster.

The quadrant's abstract is cut from its placed database (see Top flow), so
its signal pins have their placed shapes. The figures are recomputed at
every floorplan run.

Port and crossing budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Top flow
~~~~~~~~

The top runs the same way as the quadrant: each stage of flow/top.mk reads
the database of the one before, writes its own under build/flow/dcc_top,
and is redone when the stamp of its inputs changes. The make targets are
top-NAME for each stage below, and top-gds for the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - what it does
   * - synth
     - synth.v
     - ORFS synthesis, quadrants as black boxes
   * - floorplan
     - floorplan.odb
     - die, quadrants, slices, rows, tracks, pins
   * - scan
     - scan.odb
     - the quadrant flow's scan_replace stage
   * - power
     - power.odb
     - supply grid
   * - place
     - place.odb
     - global placement, timing and routability driven
   * - stitch
     - stitch.odb
     - chains 8 and 9, lockup latches
   * - resize
     - resize.odb
     - port buffers, repair_design
   * - detail_place
     - detail_place.odb
     - detailed placement
   * - clock_tree
     - clock_tree.odb
     - trees of clk_core, pclk and scan_clk
   * - repair_timing
     - repair_timing.odb
     - setup at the slow corner, hold at the fast one
   * - global_route
     - global_route.odb
     - quadrant antenna diodes, global route, repair, antennas
   * - detail_route
     - detail_route.odb
     - detailed route and antenna rounds
   * - fill
     - fill.odb
     - filler cells, no decap
   * - final
     - final.odb
     - DEF, netlist, extraction, final timing
   * - gds
     - final.gds
     - stream with the SRAM and quadrant GDS

The flow reads constraints/dcc_top_flow.sdc, which holds both modes at once.
It sources the functional constraints with test_mode and scan_en free, adds
scan_clk through both clock muxes, and keeps scan_clk physically exclusive
with clk_core and pclk. The shift mode's hold exceptions between the two
trees are repeated there. scan_en gets five core periods of setup, because
the tester changes it only between shift and capture, and neither sign-off
mode times it. The flow creates no generated clock on the muxes: each
master clock reaches the registers through its mux, and the tree builder
builds one tree below each mux.

The quadrant's views come from four settings, QUADRANT_LEF,
QUADRANT_LIB_SLOW, QUADRANT_LIB_FAST and QUADRANT_GDS. Setting
QUADRANT_VIEWS=build/flow/dcc_quadrant/views takes all four from the
quadrant's own views. Without it, the flow copies the quadrant's latest
stage database once (QUADRANT_ODB, by default 10_repair_timing.odb), cuts
the abstract from it and writes one Liberty view a corner, each in a session
of its own, from the quadrant's constraints without the driving cell and
with placement parasitics. That run has no quadrant GDS, so the stream
leaves the quadrant cell empty. Every figure below rests on these interim
views and is an estimate until the quadrant's own views replace them.

Scan chains of the top
~~~~~~~~~~~~~~~~~~~~~~

Chain 8 holds the 4,059 clk_core scan cells and chain 9 the 83 pclk scan
cells. A chain takes its cells by clock net, so that each group of cells
behind one clock gate, and the cells on the tree itself, stay together.
From the scan input on the west edge, the chain goes on to the group with
the cell nearest its last cell and walks that group by nearest neighbour.
A synchronizer's first stage never ends a chain.

Where a chain steps from one clock net to another, a lockup latch
(sg13g2_dllrq_1, RESET_B tied high) takes the bit. It is open while the
launching group's clock is low, so it holds the bit for half a shift cycle
against the skew between the two nets. The latch stands by the launching
cell, on the launching group's clock net, so that its GATE_N pin stays within the
clock slew limit; its output then has half a shift cycle to reach the capturing
cell. Chain 8 has 43 latches
and chain 9 has 2, named scan_lockup_CHAIN_N.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - cells
     - clock nets
     - lockup latches
     - length (Manhattan)
   * - scan_in[8] to scan_out[8]
     - clk_core
     - 4,059
     - 44
     - 43
     - 139.9 mm
   * - scan_in[9] to scan_out[9]
     - pclk
     - 83
     - 3
     - 2
     - 1.4 mm

With both clocks through the muxes in one session, OpenSTA starts a lockup
latch's output path at its largest time borrow (3.2 ns at the slow
corner), which the functional constraints alone do not do. The flow's
constraints therefore allow the latches no borrow. Their D pins are reached
well before they open.

Clock trees
~~~~~~~~~~~

The figures in this section come from the top's first runs on interim quadrant
views. The trunk by shape of the current flow, and its figures on top-route-7,
are in the plan's section on clock trees and in the top's run record.

The tree builder reads each quadrant's own latency from the maximum clock
tree path of its view (1.926 ns at the slow corner, 0.995 ns at the fast
one), and places the quadrants' clock pins that much ahead of the top's
registers. Liberty's fanout limit of 8 holds on clock nets too, so leaves
take at most 8 sinks. The builder leaves the root of four gated branches
driving 16 buffers, and the flow splits those loads among two new buffers
each.

.. list-table:: Clock arrival after the tree, placement parasitics (estimate)
   :header-rows: 1

   * - sinks
     - slow (ns)
     - fast (ns)
   * - top's clk_core registers, mean
     - 4.361
     - 2.040
   * - top's clk_core registers, earliest to latest
     - 4.058 to 4.559
     - 1.759 to 2.155
   * - quadrant clock pins
     - 2.247 to 2.417
     - 1.146 to 1.320
   * - quadrants' registers (pin and own tree)
     - 4.173 to 4.343
     - 2.141 to 2.316
   * - spread across the hierarchy
     - 0.501
     - 0.557
   * - event buffer clock pins
     - 4.419 to 4.843
     - 2.044 to 2.238
   * - top's pclk registers
     - 1.071 to 1.140
     - 0.454 to 0.482

The insertion delay stays below the 5.1 ns of the design plan, and the
spread across the hierarchy below its 0.8 ns.

Results with interim views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage reports setup at the slow corner and hold at the fast one, with
the parasitics that it has, in reports/STAGE_summary.txt. Standard cells
count without the macros and fill. Every figure rests on the interim
quadrant views and is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS, TNS (ns)
     - hold WNS, TNS (ns)
     - cells
     - cell area (um2)
   * - detailed placement (ideal clocks)
     - placement
     - -0.334, -1.666
     - -0.271, -29.308
     - 22,175
     - 434,745
   * - clock trees
     - placement
     - -0.547, -9.613
     - -0.592, -72.744
     - 24,122
     - 480,669
   * - timing repair
     - placement
     - -0.008, -0.014
     - 0.080, 0
     - 24,885
     - 493,326
   * - global route, before repair
     - global route
     - -0.951, -22.186
     - -0.253, -9.710
     - 26,544
     - 502,357
   * - global route, after repair
     - global route
     - 0.051, 0
     - -0.007, -0.007
     - 26,748
     - 505,448
   * - routed, filled (final)
     - extracted
     - -0.632, -174.837
     - -0.052, -0.422
     - 26,751
     - 505,465

- The quadrant antenna diodes are 1,659 of the cells from global routing
  on. Hold buffers are 894 cells, 2.9% of the cell area.
- Global routing has no overflow. Metal3 is the fullest layer at 38%, then
  Metal2 at 34%. The router's antenna repair left no violation.
- At placement the worst path runs from the event merger at the centre to
  the event output registers by the pins, through the event buffer's
  bypass. After the trees the worst paths end at the clock gates of the
  merger queues, whose enables must arrive before the gates' early clock.
- Detailed routing took 44 minutes on 4 threads and ends with no
  violation: 2.48 m of wire and 171,720 vias. One antenna round added 3
  diodes, and check_antennas then finds none.
- After extraction, 834 endpoints miss setup at the slow corner. Nearly all
  start at two flops of the result stream skids (g_stream[1] out_data[19]
  and g_stream[0] out_data[28]), whose sg13g2_sdfrbpq_1 outputs drive about
  500 um of routed wire into the seam combiner (0.23 pF, 1.46 ns of slew).
  The global router's estimate gave those nets far less load. Hold misses
  by up to 52 ps at the fast corner on the event buffer's write data.
- At the slow corner the clk_core registers arrive from 3.822 to 4.442 ns
  and the quadrants' registers from 3.756 to 3.945 ns (spread 0.686 ns),
  at the fast corner within 0.267 ns.
- The slew limit of the slow library (2.51 ns) is broken on some long
  quadrant nets, at the pins of their antenna diodes.

A repair on the extracted parasitics of the routed database brought setup
to +0.039 ns and hold to +0.081 ns, but the detailed router then refused to
read back the steps from the off-grid macro pins that it had written itself
(DRT-1010), on the quadrants' and then the SRAMs' nets. That repair is
therefore not part of the flow yet.
