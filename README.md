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
protocol models are complete at full size and pass. The quadrant has been through the
clock tree, repair and global routing, and its detailed routing stops after round 8
with 5,298 faults (q-route-7). The top is routed on interim quadrant views. No
`signoff run` of a routed level has been made yet, so signoff/pending holds no rows.
RTL freeze is not declared, because the first routed pass still shows a W-stage timing
miss that may call for an RTL change. The figures below come from the commits and runs
named in the last column; the run table is runs/runs.csv.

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
| quadrant insertion delay and spread | <= 2.7 ns, <= 0.6 ns | 2.076 ns latest, 0.411 ns spread (slow, placement estimate) | 9_clock_tree of q-route-5 |
| hold-buffer area | <= 10% per level | 1.01% quadrant (q-route-5), 2.89% top (top-route-1) | area check |
| static IR drop | 1.5% per level | not measured | |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench, coverage and mutants pass | `signoff run --only` |

EVENT_QUEUE_DEPTH is 10: ORFS synthesis without buffers gave 16,677 cells at depth 8,
16,337 at 9 and 17,216 at 10, and 10 lies nearest the estimate of 17,000. The top's own
logic is 27% over its estimate, mostly in the seam combiner (4,172 cells) and the four
merger queues (1,178 each).

Open items: the quadrant's detailed routing (global-route adjustments over the banks,
run q-route-6), the quadrant's W-stage paths into the registered sweep results (about
-1.0 ns after global routing), its views for the top, the top's setup and hold on
extracted parasitics, every `signoff run` of a routed level, the own checks on final
databases, and the RTL freeze.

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
