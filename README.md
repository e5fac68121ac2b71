# Markdale-DCC

Markdale-DCC is the delayed-coincidence correlator of a 64x64-pixel implant-decay
readout chip, in IHP SG13G2 at 137 MHz. Hits (implant or decay, pixel, 14-bit energy,
32-bit microsecond timestamp) arrive from the readout neighbor on a 64-bit valid/ready
port. Four hardened quadrant partitions keep the latest implant of every pixel in four
256x48 SRAMs each and search the 3x3 neighborhood of every decay for the youngest
implant in the window. The top merges the results into framed rounds and returns the
correlated pairs on a 128-bit valid/ready port through a 256-word event buffer. APB3
reaches the configuration and counters.

![routed quadrant](runs/dcc_quadrant_routed.png)

The picture is the quadrant of run q-route-10 (commit b36face) after detailed routing:
the bank SRAMs flush with the east edge, the band between b0 and b1 for their RMW
pipelines, b1 and b2 back to back, the central region between b2 and b3, the routing
channel west of b1 and b2 and the ports' corner west of b3 kept free of cells, and the
ports on the south edge of that corner. No wire crosses a bank. The record is
runs/dcc_quadrant_route.rst, and the top's routed picture is runs/dcc_top_routed.png.

## Status

The design is **not signed off**. RTL, testbench, reference model and both Murphi
protocol models are complete at full size and pass. Both levels have been through the
whole flow to a routed GDS and `signoff run`, on the quadrant floorplan of one band and
a central region with signals on Metal1 to Metal5.

- Quadrant (q-route-9, commit 03a927d): every net across b1 and b2 now carries a buffer
  at each end of the west channel, and no wire crosses those banks. Detailed routing ends
  with 395 faults, all over b3 on 15 nets from the ports' corner. `signoff run` on it
  (q-signoff-3, recorded) passes 21 checks; routing, antenna, drc, lvs, slack and
  electrical stay open, and clocks and record failed only on two pending rows that had
  nothing left under them, since removed (runs/dcc_quadrant_signoff.rst).
- The ports' corner west of b3 is now filled as well (commit b36face, q-route-10):
  detailed routing ends with no fault and no wire over any bank. Its `signoff run`
  (q-signoff-4) found three combinational loops and three output nets with two drivers,
  because the corner split had moved output ports to buffer nets of another name.
  Commit eb7b03c keeps every port on its own net. On it (q-route-11, q-signoff-5,
  recorded) routing, drc, lvs, structure, equivalence, gate-level simulation, power and
  ir pass; slack, electrical and antenna stay open, and six checks failed only on the
  port fault's pending rows, since removed (runs/dcc_quadrant_signoff.rst).
- Top (top-route-6, commit 03a927d, on the views of q-route-9): global routing ends
  without overflow and detailed routing without a fault, antenna clean. Its `signoff
  run` (recorded, runs/dcc_top_route.rst) ends SIGNOFF FAIL with 23 passed; slack,
  clocks, ir, lvs (the quadrant's inside), levels (the quadrant of q-route-9 fails its
  own sign-off) and crossings (a stale row, removed) fail, and drc stopped at the
  command's 180-minute limit for the kit's decks. The top has not been rerun on the quadrant of commit b36face, whose outline
  is 34 um taller in the same die.

Every miss stands in signoff/pending with its figure and cause.

**RTL freeze** is declared at commit 1e211b1, the last RTL change. The die outline is
3,447.36 x 1,723.68 um (2.0000:1) with the quadrant at 839.52 x 1,205.82 um, and the
quadrant's starting utilization is 52.90%, all measured by the area check on the
floorplans of commit b36face (q-route-10 and a top floorplan on its quadrant). The
quadrant of q-route-9 and top-route-6 (commit 03a927d) was 839.52 x 1,171.80 um at 52.86%. A later RTL change needs a reason from a report, a review
or a failing test. The figures below come from the commits and runs named in the last
column; the run table is runs/runs.csv.

| target | specification | measured | from |
|---|---|---|---|
| implants per cycle, one quadrant, random pixels | >= 0.99 | 0.9983 | bench workload, commit 1e211b1 |
| cycles per decay, one quadrant | <= 4.04 | 4.00 | bench workload, commit 1e211b1 |
| hit port to event port, uncontended | <= 16 cycles | 15 | bench workload, commit 1e211b1 |
| event port rate, all quadrants busy | n / (n + 2) | 0.889 (16 / 18) | bench full_rate, commit 1e211b1 |
| bench coverage, lines and branches | >= 90% | quadrant 100% and 100%, top 99.5% and 99.5% | `signoff run --only coverage`, commit 0fcbf6e |
| mutants caught, all and control, top draw | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | top sign-off of top-route-6, commit 03a927d |
| mutants caught, quadrant draw | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | q-signoff-5, commit eb7b03c |
| quadrant cells (no buffers) | about 17,000 | 17,216 at EVENT_QUEUE_DEPTH = 10 | ORFS synthesis, commit b2bed95 |
| top's own cells (no buffers) | about 11,000 | 13,992 | ORFS synthesis, commit 16bd198 |
| partition starting utilization | 53% | 52.90% (52.86% before the corner fill) | area check, 2_floorplan of q-route-10 (q-route-9) |
| die outline | 2:1 | 3,447.36 x 1,723.68 um, 2.0000:1 | area check, top floorplan on the quadrant of q-route-10 |
| quadrant global-route overflow | 0 | 103 gcells at the corner's top, none over a bank (q-route-10); 372 at the ports (q-route-9) | global route, 50 rounds |
| quadrant detailed routing | 0 faults | none, before and after the antenna round; 10 antenna nets left (q-route-10); 395 over b3 on 15 nets (q-route-9) | detailed route stage |
| quadrant setup at the slow corner, routed and extracted | WNS >= 0 | -1.361 ns, 194 endpoints; recovery -0.233 ns (q-signoff-5); -1.822 ns (q-signoff-3) | sign-off slack |
| quadrant hold, routed | WNS >= 0 | -0.258 ns slow, -0.234 ns fast, five endpoints (q-signoff-5); -0.058 ns fast (q-signoff-3) | sign-off slack |
| quadrant routing, DRC and LVS | 0 | pass (q-signoff-5); 395 routing faults, 6 deck faults, 1 short in q-signoff-3 | sign-off routing, drc, lvs |
| quadrant insertion delay and spread, routed | <= 2.7 ns, <= 0.6 ns | 3.654 ns, spread 0.916 ns (slow); 1.454 ns at fast, passes | own clock-tree check, q-route-9 |
| quadrant skew table against the routed tree | within 0.1 ns | fast inside; slow off by 0.127 to 0.161 ns at every bank | own skew check, q-route-9 |
| quadrant scan shift, reset X propagation, clock pin slew, hold buffers | pass | pass (2 chains of 1,653 cells; hold buffers 2.70%) | own checks, q-route-9 |
| quadrant sign-off, routed, both modes, three corners | SIGNOFF PASS | SIGNOFF FAIL: 19 passed, six failed only on stale pending rows; antenna (13 nets), slack, electrical open | q-signoff-5, commit eb7b03c |
| top global route and detailed routing | 0 | no overflow, no routing fault, no antenna fault | top-route-6 |
| top setup and hold, flat timing across both levels | WNS >= 0 | func slow setup -1.461 ns (2,833 endpoints), hold -0.075 ns slow and -0.064 ns fast; shift hold -0.499 ns slow, -0.365 ns fast | own flat timing, top-route-6 with q-route-9 |
| insertion delay from the top clock port, flat | <= 5.1 ns, spread <= 0.8 ns | 6.146 ns, spread 1.272 ns (slow); 2.485 ns, 0.466 ns (fast) | own flat clock check, top-route-6 with q-route-9 |
| top TopMetal2 spacing, shift-mode hold exceptions, clock pin slew | pass | pass | own checks, top-route-6 |
| hold-buffer area | <= 10% per level | 2.70% quadrant (q-route-9), 3.76% top (top-route-6) | own area check |
| top sign-off, both modes, three corners | SIGNOFF PASS | SIGNOFF FAIL: 23 passed; slack, clocks (one clock pin's slew), ir (1.568%) fail, crossings on a stale row; lvs error (quadrant not signed off); levels fail; drc stopped at the command's 180-minute limit | top-route-6, commit 03a927d |

EVENT_QUEUE_DEPTH is 10: ORFS synthesis without buffers gave 16,677 cells at depth 8,
16,337 at 9 and 17,216 at 10, and 10 lies nearest the estimate of 17,000. The top's own
logic is 27% over its estimate, mostly in the seam combiner (4,172 cells) and the four
merger queues (1,178 each).

Open items, largest first:

- Clock insertion. The quadrant's tree reaches its latest register 3.5 ns after the
  port at the slow corner once extracted (limit 2.7 ns), and the top's registers follow
  it to 5.7 ns from the top port (limit 5.1 ns). The band's gated branches behind the
  two channel buffers set the depth, and the tree builder pads every other branch to
  match; extraction adds about 0.45 ns to the placement estimate.
- Extracted setup at both levels (quadrant -1.361 ns in q-signoff-5, top -1.353 ns in
  the top's sign-off). The ECO stage is off in the quadrant, and the top's ECO reached
  -0.25 ns before its reroute but that reroute did not converge (390,997 faults after
  its first round) and was stopped.
- Hold at five quadrant endpoints (-0.258 ns), shift-mode hold at the top's APB inputs,
  the quadrant's skew table at the slow corner, the top's IR drop between the
  event-buffer SRAMs (1.568% against 1.5%), one clock pin's slew at the top and the 13
  antenna nets that one round leaves in the quadrant.
- The top on the quadrant of commit eb7b03c, whose outline is 34 um taller in the same
  die, the own checks on that quadrant, and a top DRC that finishes within the
  command's limit.
- The quadrant's remaining mutant survivor (the constant of the forced sweep's second
  pending cycle, which the plan does not describe); at the top two of 30 and four of
  20 control mutants survive, within the draw's bars.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| tb/ | the self-checking chip testbench |
| model/ | the Python reference model, the case generator and the Murphi protocol models |
| tests/ | model tests; tests/cases/ holds the generated bench inputs |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | the specification (interface.rst, plan.rst), the design review, the skew table |
| runs/ | the run table and the records of the runs that decided something |

## Tools

The sign-off is the machine's `signoff` command (read `signoff help`); only SIGNOFF
PASS counts as signed off. The flow needs OpenROAD-flow-scripts at `$FLOW_HOME`, the
IHP SG13G2 kit at `$PDK_ROOT`, Yosys with read_slang, Verilator, OpenROAD, KLayout,
Python 3 with pytest, Icarus Verilog, and rumur for the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants at both levels, the quadrant flow to placement, early sign-off of both levels, the floorplan check and its fault case |
| `make model` | builds and runs the Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make quadrant` | the quadrant flow to detailed placement, with reports and pictures |
| `make dcc_quadrant-gds dcc_quadrant-views` | the quadrant to GDS, and its LEF and Liberty views, one corner a session |
| `make top-gds QUADRANT_VIEWS=build/flow/dcc_quadrant/views` | the top to GDS on the quadrant's views |
| `make signoff` | both levels to GDS, `signoff run` at both, then the own checks (outside CI) |
| `make signoff-checks` | the own checks: scan shift, reset X propagation, area, clock tree, clock slew, flat timing, TopMetal2 spacing, skew table |

CI runs `.ci/run`, which installs pytest and calls `make ci`.
