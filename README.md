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

The picture is the quadrant of run q-route-7 (commit 2f873f9) after detailed routing:
four bank SRAMs in two facing pairs along the east edge, the RMW pipelines in the bands
between the pairs, the vertical wiring in the west channel and ports on the south edge. The top, routed on
interim quadrant views, is in runs/dcc_top_route.rst.

## Status

The design is **not signed off**. RTL, testbench, reference model and both Murphi
protocol models are complete at full size and pass. Both levels have been through the
whole flow once. The quadrant's detailed routing stops after round 8 with 5,298 faults
(q-route-7), and `signoff run` on it ends SIGNOFF FAIL with 19 checks passing
(runs/dcc_quadrant_signoff.rst). The top is routed on interim quadrant views and its
`signoff run` ends SIGNOFF FAIL (runs/dcc_top_route.rst). Every miss stands in
signoff/pending with its figure and cause. RTL freeze is not declared, because the
quadrant's W-stage paths into the registered sweep results miss setup by 4.365 ns on
the routed database and call for an RTL change. The figures below come from the
commits and runs named in the last column; the run table is runs/runs.csv.

| target | specification | measured | from |
|---|---|---|---|
| implants per cycle, one quadrant, random pixels | >= 0.99 | 0.9983 | bench workload, commit 1e211b1 |
| cycles per decay, one quadrant | <= 4.04 | 4.00 | bench workload, commit 1e211b1 |
| hit port to event port, uncontended | <= 16 cycles | 15 | bench workload, commit 1e211b1 |
| event port rate, all quadrants busy | n / (n + 2) | 0.889 (16 / 18) | bench full_rate, commit 1e211b1 |
| bench coverage, lines and branches | >= 90% | 99.5% and 99.5% | `make bench`, commit 1e211b1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | `make bench`, commit 1e211b1 |
| quadrant setup at the slow corner, placed | WNS >= -0.365 ns (5%) | -0.148 ns | q-place-3, commit 8f3cc03 |
| quadrant setup, slow, after the tree and repair | WNS >= 0 | -1.379 ns (TNS -3.011) | q-route-3, commit 1e211b1 |
| quadrant setup and hold, global route, repaired | WNS >= 0 | setup -1.018 ns, hold +0.019 ns (fast) | q-route-5, commit 1e211b1 |
| quadrant global-route overflow | 0 | 0 | q-route-5 |
| quadrant detailed routing | 0 faults | 5,298 after round 8, 20 antenna nets | q-route-7, commit 2f873f9 |
| quadrant cells (no buffers) | about 17,000 | 17,216 at EVENT_QUEUE_DEPTH = 10 | ORFS synthesis, commit b2bed95 |
| top's own cells (no buffers) | about 11,000 | 13,992 | ORFS synthesis, commit 16bd198 |
| partition starting utilization | 53% | 52.91% | area check, 2_floorplan of q-route-5 |
| die outline | 2:1 | 3,447.36 x 1,723.68 um, 2.0000:1 | area check, top floorplan of top-route-1 |
| top setup and hold, extracted | no violation | setup -0.632 ns, hold -0.052 ns (estimates) | top-route-1 on interim views |
| quadrant insertion delay and spread | <= 2.7 ns, <= 0.6 ns | 2.698 ns, spread 0.798 ns (slow, routed) | own check, q-signoff-1 |
| hold-buffer area | <= 10% per level | 1.01% quadrant (q-signoff-1), 2.89% top (top-route-1) | own area check |
| quadrant sign-off, routed, both modes, three corners | SIGNOFF PASS | SIGNOFF FAIL: 19 passed; slack, routing, drc, lvs, antenna, electrical, clocks, mutants, record fail | q-signoff-1, commit 2f873f9 |
| quadrant setup, slow, routed and extracted | WNS >= 0 | -4.365 ns, 203 endpoints; recovery -1.534 ns | q-signoff-1 |
| quadrant hold, routed | WNS >= 0 | +0.017 ns | q-signoff-1 |
| quadrant static IR drop | 1.5% | ir passes (ideal supplies on the TopMetal1 pins) | q-signoff-1 |
| top sign-off on interim quadrant views | SIGNOFF PASS | SIGNOFF FAIL: setup -0.780 ns, hold -0.016 ns, shift-mode port skew 3.04 ns | top-route-2, commit 6b89178 |
| flat timing across both levels | no violation | setup -4.387 ns, shift hold -2.249 ns (top on interim views) | own check, q-signoff-1 with top-route-2 |

EVENT_QUEUE_DEPTH is 10: ORFS synthesis without buffers gave 16,677 cells at depth 8,
16,337 at 9 and 17,216 at 10, and 10 lies nearest the estimate of 17,000. The top's own
logic is 27% over its estimate, mostly in the seam combiner (4,172 cells) and the four
merger queues (1,178 each).

Open items: the quadrant's detailed routing (global routing overrates Metal4 over the
banks), the W-stage paths into the registered sweep results (a second register stage,
or the registers beside the compare), the reset recovery paths, the quadrant's clock
spread at the slow corner (0.798 ns against 0.6 ns), the ECO's reroute (DRT-1010 on
stored wires), the top on the quadrant's final views (its clk_core registers sit up to
5.326 ns from the port, over the 5.1 ns limit, in top-route-3), the pclk tree under scan_clk in
the shift mode, the quadrant's own mutant draw (23 of 30), and the RTL freeze.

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
