# Markdale-DCC

Markdale-DCC is the delayed-coincidence correlator of a 64x64-pixel implant-decay
readout chip, in IHP SG13G2 at 137 MHz. Hits (implant or decay, pixel, 14-bit energy,
32-bit microsecond timestamp) arrive from the readout neighbor on a 64-bit valid/ready
port. Four hardened quadrant partitions keep the latest implant of every pixel in four
256x48 SRAMs each and search the 3x3 neighborhood of every decay for the youngest
implant in the window. The top merges the results into framed rounds and returns the
correlated pairs on a 128-bit valid/ready port through a 256-word event buffer. APB3
reaches the configuration and counters.

![placed quadrant](runs/dcc_quadrant_placed.png)

The picture is the placed quadrant of run q-place-3 (commit 8f3cc03): four bank SRAMs
in two facing pairs along the east edge, ports on the south edge.

## Status

The design is **not signed off**. RTL, testbench and reference model of both levels
are complete at full size, and the quadrant is placed within 5% of the period at the
slow corner. Clock trees, routing, GDS and the sign-off runs of both levels are open.

| target | specification | measured | from |
|---|---|---|---|
| implants per cycle, one quadrant, random pixels | >= 0.99 | 0.9992 | bench workload, commit b2bed95 |
| cycles per decay, one quadrant | <= 4.04 | 4.00 | bench workload, commit b2bed95 |
| hit port to event port, uncontended | <= 16 cycles | 15 | bench workload, commit b2bed95 |
| event port rate, all quadrants busy | n / (n + 2) | 0.889 (16 / 18) | bench full_rate, commit b2bed95 |
| quadrant setup at the slow corner, placed | WNS >= -0.365 ns (5%) | -0.148 ns | q-place-3, commit 8f3cc03 |
| quadrant cells (no buffers) | about 17,000 | 17,216 at EVENT_QUEUE_DEPTH = 10 | ORFS synthesis, commit b2bed95 |
| top's own cells (no buffers) | about 11,000 | 13,992 | ORFS synthesis, commit 16bd198 |
| partition starting utilization | 53% | 52.94% | floorplan of q-place-3 |
| die outline | 2:1 | 3,447.36 x 1,723.68 um (from the placed quadrant) | top floorplan, commit 16bd198 |
| setup and hold, both modes, both corners, routed | no violation | not yet routed | |
| clock skew, insertion delay, hold-buffer area | see doc/plan.rst | not yet built | |
| static IR drop | 1.5% per level | not measured | |
| sign-off | SIGNOFF PASS at both levels | bench, design and coverage pass; mutants below the bar | `signoff run --only` |

EVENT_QUEUE_DEPTH is 10: ORFS synthesis without buffers gave 16,677 cells at depth 8,
16,337 at 9 and 17,216 at 10, and 10 lies nearest the estimate of 17,000. The top's own
logic is 27% over its estimate, mostly in the seam combiner (4,172 cells) and the four
merger queues (1,178 each).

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
Python 3 with pytest, and rumur for the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants at both levels, the quadrant flow to placement, early sign-off of both levels, the floorplan check and its fault case |
| `make model` | builds and runs the Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make quadrant` | the quadrant flow to detailed placement, with reports and pictures |
| `make top` | the top's synthesis, floorplan and power grid |

CI runs `.ci/run`, which installs pytest and calls `make ci`.
