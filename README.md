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

The picture is the quadrant of run q-route-8 (commit c08f3e8) after detailed routing:
the bank SRAMs flush with the east edge, the band between b0 and b1 for their RMW
pipelines, b1 and b2 back to back, the central region between b2 and b3, the routing
channel west of b1 and b2 kept free of cells, and the ports on the south edge west of
b3. The vertical wires over b1, b2 and b3 are the nets that still cross the banks. The
record is runs/dcc_quadrant_route.rst.

## Status

The design is **not signed off**. RTL, testbench, reference model and both Murphi
protocol models are complete at full size and pass. Both levels have been through the
whole flow. The quadrant now routes its signals on Metal1 to Metal5, as the limits give,
with one band and a central region. Its detailed routing ends with 2,796 faults, all
over the banks on 58 nets (q-route-8), and `signoff run` on it ends SIGNOFF FAIL with
20 checks passing (q-signoff-2, runs/dcc_quadrant_signoff.rst). The top's last
`signoff run` (top-route-2, on interim views of the first quadrant floorplan) ends
SIGNOFF FAIL; on the new quadrant the top reached global routing (top-route-4,
runs/dcc_top_route.rst).
Every miss stands in signoff/pending with its figure and cause.

**RTL freeze** is declared at commit 1e211b1, the last RTL change. The die outline is
3,447.36 x 1,723.68 um (2.0000:1) with the quadrant at 839.52 x 1,171.80 um, and the
quadrant's starting utilization is 52.86%, all measured by the area check on the
floorplans of commit 9199acd. A later RTL change needs a reason from a report, a review
or a failing test. The figures below come from the commits and runs named in the last
column; the run table is runs/runs.csv.

| target | specification | measured | from |
|---|---|---|---|
| implants per cycle, one quadrant, random pixels | >= 0.99 | 0.9983 | bench workload, commit 1e211b1 |
| cycles per decay, one quadrant | <= 4.04 | 4.00 | bench workload, commit 1e211b1 |
| hit port to event port, uncontended | <= 16 cycles | 15 | bench workload, commit 1e211b1 |
| event port rate, all quadrants busy | n / (n + 2) | 0.889 (16 / 18) | bench full_rate, commit 1e211b1 |
| bench coverage, lines and branches | >= 90% | quadrant 100% and 100%, top 99.5% and 99.5% | `signoff run --only coverage`, commit 0fcbf6e |
| mutants caught, all and control, top draw | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | `signoff run --only mutants`, commit 0fcbf6e |
| mutants caught, quadrant draw | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | q-signoff-2, commit c08f3e8 |
| quadrant cells (no buffers) | about 17,000 | 17,216 at EVENT_QUEUE_DEPTH = 10 | ORFS synthesis, commit b2bed95 |
| top's own cells (no buffers) | about 11,000 | 13,992 | ORFS synthesis, commit 16bd198 |
| partition starting utilization | 53% | 52.86% | area check, 2_floorplan of q-route-8 |
| die outline | 2:1 | 3,447.36 x 1,723.68 um, 2.0000:1 | area check, top floorplan on the quadrant outline of q-route-8 |
| quadrant setup and hold, placed and repaired after the tree | WNS >= 0 | setup -0.208 ns, hold +0.077 ns (fast) | q-route-8, placement estimate |
| quadrant global-route overflow | 0 | 1,013 gcells after 50 rounds, left to detailed routing | q-route-8 |
| quadrant detailed routing | 0 faults | 2,796 (1,463 before the antenna round), 58 nets over the banks | q-route-8 |
| quadrant DRC, kit deck | 0 | 39 (M5.b 29, M4.b 8, M2.b 2) | q-signoff-2 |
| quadrant setup at the slow corner, routed and extracted | WNS >= 0 | -1.817 ns, 209 endpoints; recovery -0.546 ns | q-signoff-2 |
| quadrant hold, routed | WNS >= 0 | -0.066 ns fast, one endpoint | q-signoff-2 |
| quadrant insertion delay and spread, routed | <= 2.7 ns, <= 0.6 ns | 3.295 ns, spread 1.080 ns (slow); 1.406 ns, 0.550 ns (fast) | own clock-tree check, q-route-8 |
| quadrant skew table against the routed tree | within 0.1 ns | banks 0 to 2 at slow 0.108 to 0.133 ns later than the table; fast and bank 3 inside | own skew check, q-route-8 |
| quadrant scan shift, reset X propagation, clock pin slew | pass | pass (2 chains of 1,653 cells) | own checks, q-route-8 |
| hold-buffer area | <= 10% per level | 4.78% quadrant (q-route-8), 2.89% top (top-route-1) | stage summary, own area check |
| quadrant sign-off, routed, both modes, three corners | SIGNOFF PASS | SIGNOFF FAIL: 20 passed; mutants (a stale pending row), slack, record fail; routing, antenna, drc, lvs, clocks, electrical open | q-signoff-2, commit c08f3e8 |
| quadrant static IR drop | 1.5% | ir passes (ideal supplies on the TopMetal1 pins) | q-signoff-2 |
| top sign-off on interim quadrant views | SIGNOFF PASS | SIGNOFF FAIL: setup -0.780 ns, hold -0.016 ns, shift-mode port skew 3.04 ns | top-route-2, commit 6b89178 |

EVENT_QUEUE_DEPTH is 10: ORFS synthesis without buffers gave 16,677 cells at depth 8,
16,337 at 9 and 17,216 at 10, and 10 lies nearest the estimate of 17,000. The top's own
logic is 27% over its estimate, mostly in the seam combiner (4,172 cells) and the four
merger queues (1,178 each).

The quadrant's mutant check fails only because signoff/pending still listed the earlier
miss of the quadrant draw when q-signoff-2 ran; that row is now removed. The record check
fails because q-signoff-2 was not run with --record.

Open items: the 58 quadrant nets that global routing still takes across the banks
(register-tree branches, an SRAM clock tap, repair buffers and shared nets that no
channel buffer splits), and with them the quadrant's routing faults, its extracted
setup, clock spread and insertion after routing, electrical and antenna misses; the
ECO stage, still off; the top on the quadrant's new views (top-route-4: its clock
trunk keeps every register within 4.521 ns of the port and the hierarchy within
0.426 ns, and setup and hold were met after repair at placement, but global routing
left 63 gcells over near the quadrants' ports and the run stopped there, so the top's
sign-off record is still top-route-2); and the quadrant's remaining mutant survivor (the constant of the
forced sweep's second pending cycle, which the plan does not describe).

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
