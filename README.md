# Markdale-DCC

Markdale-DCC is the delayed-coincidence correlator of a 64x64-pixel implant-decay
readout chip, in IHP SG13G2 at 137 MHz. Hits (implant or decay, pixel, 14-bit energy,
32-bit microsecond timestamp) arrive from the readout neighbor on a 64-bit valid/ready
port. Four hardened quadrant partitions keep the latest implant of every pixel in four
256x48 SRAMs each and search the 3x3 neighborhood of every decay for the youngest
implant in the window. The top merges the results into framed rounds and returns the
correlated pairs on a 128-bit valid/ready port through a 256-word event buffer. APB3
reaches the configuration and counters.

![routed top](runs/dcc_top_routed.png)

The picture is the routed top of run top-route-11 (commit 192034b) on the quadrant views
of q-eco-9: the four hardened quadrants along the north edge, the strip south of them
with the event buffer's four SRAM pairs, the event merger and seam combiner east of
them, and the ports on the west edge. The quadrant's own routed picture is
runs/dcc_quadrant_routed.png (q-eco-12, banks b1 and b2 back to back), and the top on
the quadrant with one row between them is runs/dcc_top_t14_routed.png (top-route-14).
The records are runs/dcc_quadrant_closure.rst and runs/dcc_top_route.rst; runs/runs.csv
lists every run with its commit.

## Status

The design is **not signed off** at either level. The quadrant's floorplan now puts
one row between banks b1 and b2 (commit eadb16d), which the top's DRC asked for, and
the quadrant rebuilt on it does not yet pass its own sign-off; the quadrant that did
pass (q-signoff-15) had b1 and b2 back to back, with Metal2 spacing faults along their
seam that its own DRC could not see. The top misses setup, and is built on a quadrant
that does not pass. RTL, testbench, reference model and both Murphi protocol models
are complete at full size and pass. Both levels run from synthesis to a routed GDS by
`make`, and every figure below was measured on the machine that this session ran on,
from the repository or a clean clone, as named.

- Quadrant with one row between b1 and b2 (q-route-27, commit eadb16d, 8 threads):
  the placement and clock tree came out differently from q-route-26's (registers at
  2.182 ns mean at slow against 1.970 ns, 567 hold buffers at global route against
  74), and setup after detailed routing read -0.655 ns (q-route-26: -0.248 ns). Two
  ECO rounds (q-eco-13) reached -0.389 ns; q-signoff-16 (`--record`) gives SIGNOFF
  FAIL, 27 passed: setup -0.388 ns on 13 endpoints, from the band's RMW pipelines down
  the west channel and through the scheduler into the hit queue's entry gate enables,
  and one antenna net (ratio 318 against 200); drc with the extra rules, lvs and the
  rest pass.
- Clock gate skew (commits ff02fa6, fe43693): a third ECO round delays the clock of
  the clock gates whose enables miss setup, within the slack of the paths their
  registers launch and the hold of their inputs (flow/scripts/gate_skew.tcl). On
  q-eco-13 it took setup from -0.389 to -0.169 ns (q-eco-20), but left hold at
  -0.156 ns on scan data inputs and moved the hit queue's port registers 0.944 ns from
  their mean clock arrival, past sign-off's 0.5 ns (q-signoff-17: 27 passed; slack and
  clocks fail). Commit fe43693 keeps those registers within 0.4 ns of their mean, and
  a fourth round (commit 5bfe995) repairs on the third's routed database. With the
  bound (q-eco-22) the third round reads setup -0.132 ns and hold -0.025 ns at slow,
  -0.040 ns at fast, and after the fourth round setup -0.037 ns on one endpoint with
  hold passing at both corners (the flow's extraction). Its sign-off (q-signoff-18,
  drc unfinished at the end of the session) fails on that setup (-0.037 ns), one
  pin at 331 fF (limit 300) and the port registers' clock bar (0.579 ns against
  0.5: the skew's bound used its own 509 port registers, sign-off counts 902); the
  quadrant is not signed off at this commit.
- Top (top-route-14, commit eadb16d, on q-eco-13's views): global route -0.438 ns,
  extracted before its ECO -0.395 ns; its ECO repaired to -0.308 ns (read apart), but
  the stage stopped on a Tcl error after its final extraction, not traced, and the
  GDS was made without it. Its sign-off (top-signoff-11, not recorded) gives SIGNOFF
  FAIL, 26 passed: setup -0.395 ns and levels open (pending rows), and drc and lvs
  failing only on their stale pending rows, since removed. The command held the
  quadrant as a black box there, on q-signoff-16's passing drc and lvs, so the top's
  run did not look inside the quadrant: the seam between b1 and b2 stands on the
  floorplan check (stack.seam_row) and the kit's LEF, not on a DRC run. The top of
  record for timing remains top-route-11 (commit 192034b, on q-eco-9's views, b1 and
  b2 back to back): setup -0.123 ns at sign-off (top-signoff-10).
- The last sign-off pass of the quadrant, q-signoff-15 (q-route-26 with two ECO rounds,
  q-eco-12, commit 309ef2d: setup +0.008 ns, hold +0.053 ns, 29 passed), was on the
  floorplan with b1 and b2 back to back, which the top's DRC found faulty along the
  seam (top-signoff-10: M2.b at 3,877 places, plus 12,288 off-grid metal1_pin shapes
  inside the kit's SRAM when the quadrant is checked nested).
- Own checks (`make signoff-checks` on top-route-11 with q-eco-9, CHECKS_BUILD
  checks_t23): 24 passed, 4 failed. Scan shift on all ten top chains and both
  quadrant chains, reset X propagation, clock slew, shift-mode hold exceptions,
  TopMetal2 spacing, hold buffers (0.33% quadrant, 0.96% top) and the skew table pass.
  Failed: the quadrant's starting utilization (54.64% against 53%, since the RTL
  changes after freeze on the held outline), flat setup at slow (-0.340 ns, 399
  endpoints, on the flow's extraction), and the top's clock tree at slow: the latest
  clk_core register 5.424 ns from the port (limit 5.1 ns) and a spread of 0.929 ns
  (limit 0.8 ns flat, 0.6 ns for the top's own registers), between the event merger's
  queue entries (4.495 ns) and the event buffer's write word (5.424 ns).
- The quadrant's ECO now has four rounds (ECO_ROUNDS = 4: two plain rounds, the
  clock gate skew round, a plain round); the top's has one (TOP_ECO_ROUNDS = 1): on
  top-route-11 a second full-reroute round took setup from -0.123 to -0.319 ns
  (top-route-12).
- Own checks on the quadrant of q-eco-12 (checks_q12, b1 and b2 back to back): 12 passed, 2 failed,
  the starting utilization and the own flat timing at slow (-0.145 ns on 29 endpoints
  where sign-off reads +0.008 ns). The own checks read the kit's Liberty and the flow
  reads the ORFS platform's copy, and the two files differ; the difference between the
  two figures (about 0.14 ns on q-eco-9 too) has not been traced to it or to anything
  else.
- The skew table (doc/skew_table.rst) is written by flow/skew_table.py from q-eco-9's
  final stage, and the own skew check holds the routed tree to it within 0.001 ns at
  both corners.
- CI: clean clones of commits 3a0c79e, d61a5be, b9cba14 and 8227ba7 with an empty HOME and a
  bare PATH printed "ci: 7 passed, 0 failed" (about 8 minutes) on this machine.

Every miss stands in signoff/pending with its figure and cause.

**RTL freeze** was declared at commit 1e211b1. Two commits changed the RTL after it,
each for a reason from a sign-off report, and the outline of the freeze is kept:
88b9415 (from q-signoff-5 and q-signoff-3) takes hits through a two-entry input stage
whose clock gates are enabled from flops, so that no port reaches a clock gate's enable
through logic, and brings hit port to event port to 16 cycles; 250baf8 (from
q-signoff-9's worst path) forms the RMW pipeline's yield from stage registers and keeps
the hit queue's occupancy as a thermometer register. `make proofs` proves the new
pipeline equal to the previous one and `make cosim` runs both hit queues for 4,000,000
cycles with no difference, each with a fault case that must fail, both in CI. The die outline is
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
| hit port to event port, uncontended | <= 16 cycles | 16 (with the quadrant's input stage) | bench workload, commit 88b9415 |
| event port rate, all quadrants busy | n / (n + 2) | 0.889 (16 / 18) | bench full_rate, commit 1e211b1 |
| bench coverage, lines and branches | >= 90% | quadrant 100% and 100%, top 99.5% and 99.5% | `signoff run --only coverage`, commit 0fcbf6e |
| mutants caught, all and control, top draw | 26 of 30, 14 of 20 | 28 of 30 (one proved equivalent), 20 of 20 | `signoff run --only mutants`, commit 88b9415 |
| mutants caught, quadrant draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants`, commit 250baf8 |
| quadrant cells (no buffers) | about 17,000 | 17,216 at EVENT_QUEUE_DEPTH = 10 | ORFS synthesis, commit b2bed95 |
| top's own cells (no buffers) | about 11,000 | 13,992 | ORFS synthesis, commit 16bd198 |
| partition starting utilization | 53% | 52.90% at RTL freeze (q-route-10); **54.64%**, above the target, on the same outline after the two RTL changes (floorplan check of q-route-20, within its 2 points); 54.95% after the input stage (q-route-15) | own floorplan and area checks |
| die outline | 2:1 | 3,447.36 x 1,723.68 um, 2.0000:1 | area check, top floorplan on the quadrant of q-route-10 |
| quadrant global-route overflow | 0 | **54 gcells** at the band's west end and the channel's west edge, and 7 nets at the banks' edges, which detailed routing takes round (q-route-25; q-route-26 repeats its global route to the last figure) | global route, 50 rounds |
| quadrant detailed routing | 0 faults | none after its rounds, and none after each ECO round's reroute and antenna rounds (q-route-26, q-eco-12) | detailed route and ECO stages |
| quadrant setup at the slow corner, routed and extracted | WNS >= 0 | **-0.388 ns** with one row between b1 and b2 (q-signoff-16, q-route-27 with q-eco-13, commit eadb16d); -0.169 ns after the clock gate skew round (q-signoff-17, q-eco-20); +0.008 ns with b1 and b2 back to back (q-signoff-15, commit 309ef2d) | sign-off slack |
| quadrant hold, routed | WNS >= 0 | passes at every corner in q-signoff-16; **-0.156 ns** after the unbounded gate skew (q-signoff-17) | sign-off slack |
| quadrant routing, DRC and LVS | 0 | pass, DRC with the kit's extra rules (q-signoff-16, q-signoff-17); antenna one net at ratio 318 (q-signoff-16), none in q-signoff-17 | sign-off routing, drc, lvs, antenna |
| quadrant insertion delay and spread, routed | <= 2.7 ns, <= 0.6 ns | 2.445 ns, spread 0.433 ns (slow); 1.094 ns, 0.227 ns (fast); pass | own clock-tree check, q-eco-12 (checks_q12) |
| quadrant skew table against the routed tree | within 0.1 ns | within 0.001 ns at both corners, table written from q-eco-9's final stage (offsets -0.650 to -0.766 ns at slow); each bank -0.66 to -0.72 ns against its own read and write registers (limit 1.2 ns) | own skew check, q-eco-9 |
| quadrant scan shift, reset X propagation, clock pin slew, hold buffers | pass | pass (2 chains of 1,716 and 1,717 cells; hold buffers 0.30%) | own checks, q-eco-12 |
| quadrant sign-off, routed, both modes, three corners | SIGNOFF PASS | **SIGNOFF FAIL**, 27 passed (q-signoff-16: slack, antenna; q-signoff-17: slack, clocks); SIGNOFF PASS, 29 passed, only on the floorplan with b1 and b2 back to back (q-signoff-15) | q-signoff-16, q-signoff-17, q-signoff-15 |
| top global route and detailed routing | 0 | no overflow, no routing fault, no antenna fault | top-route-11 |
| top setup and hold, flat timing across both levels | WNS >= 0 | func slow setup **-0.340 ns** (399 endpoints); hold and the shift mode pass at both corners | own flat timing, top-route-11 with q-eco-9 (checks_t23) |
| insertion delay from the top clock port, flat | <= 5.1 ns, spread <= 0.8 ns | **5.424 ns**, spread **0.929 ns** at slow (the merger's queue entries at 4.495 ns to the event buffer's write word at 5.424 ns); fast passes | own flat clock check, top-route-11 with q-eco-9 |
| top TopMetal2 spacing, shift-mode hold exceptions, clock pin slew | pass | pass | own checks, top-route-11 |
| hold-buffer area | <= 10% per level | 0.33% quadrant (q-eco-9), 0.96% top (top-route-11) | own area check |
| top sign-off, both modes, three corners | SIGNOFF PASS | **SIGNOFF FAIL**, 26 passed: setup -0.395 ns and levels open; drc and lvs failed only on stale pending rows (removed), with the quadrant held as a black box | top-signoff-11 on top-route-14 without its ECO, commit ff02fa6 |
| top timing with register-group clock trees and the fitted wire RC | WNS >= 0 | setup **-0.123 ns** (24 endpoints, stream skids into the event merger); scan_out[5] output setup, hold in both modes at every corner and the electrical limits pass | top-signoff-10 on top-route-11, commit 192034b |
| top DRC, the kit's main and extra rules | 0 markers, within the command's limit | nothing found in top-signoff-11, with the quadrant a black box on q-signoff-16's drc; with the quadrant checked nested (top-signoff-10, b1 and b2 back to back) M2.b at 3,877 places on the b1/b2 seam and 12,288 off-grid metal1_pin shapes inside the kit's SRAM | top-signoff-11, top-signoff-10 |
| top static IR drop | <= 1.5% | passes (top-signoff-10); 0.085% VDD, 0.097% VSS (top-route-7) | `signoff run` ir |

EVENT_QUEUE_DEPTH is 10: ORFS synthesis without buffers gave 16,677 cells at depth 8,
16,337 at 9 and 17,216 at 10, and 10 lies nearest the estimate of 17,000. The top's own
logic is 27% over its estimate, mostly in the seam combiner (4,172 cells) and the four
merger queues (1,178 each).

Open items, largest first:

- Quadrant setup with one row between b1 and b2: -0.388 ns after two ECO rounds
  (q-signoff-16), on paths from the band's RMW pipelines down the west channel and
  through the scheduler into the hit queue's entry gate enables, whose clock arrives
  about 1 ns ahead of the launching registers. The placement with the row came out
  worse than q-route-26's from the clock tree on. The clock gate skew round took it
  to -0.169 ns but broke the port registers' clock bar and hold (q-signoff-17); its
  bounded form reads -0.132 ns (q-eco-22's third round) and -0.037 ns on one endpoint
  after a fourth round, by the flow's extraction. The repair stops on the same gate
  enables; the next step is to let the skew and the repair act in one round, or to
  shorten the enable logic's path from the band.
- Quadrant antenna: one net (request_timestamp[5], ratio 318 against 200 on Metal2)
  that three antenna rounds left in q-eco-13; none in q-eco-20.
- Top setup (-0.123 ns at sign-off on top-route-11; -0.395 ns on top-route-14 without
  its ECO, -0.308 ns with it, read apart) on the paths from the stream skids of the
  west quadrants through the seam combiner into the event merger's queue entries, and
  after the ECO into a skid's own clock gate enable. The placer puts the seam
  combiner and the merger east of the event buffer's SRAM pairs, up to 1.7 mm from
  those skids; the skids and the queue entries both sit below clock gates and group
  trees, so the 5% derates act on about 3 ns of unshared clock path. Packing the
  skids beside the seam combiner (ti2) pushed the rest of the hub east and was
  dropped, and a second full-reroute ECO round made it worse (top-route-12). Not yet
  tried: the clock gate skew round at the top, a floorplan that puts the hub at the
  strip's centre, and a clock tree whose launch and capture share more of their path.
  A register stage would take the hit-to-event latency past its limit of 16 cycles (it
  is 16 now).
- Top ECO stage: top-route-14's stopped on a Tcl error ("extra characters after
  close-quote") after its final extraction; the same extraction and reports in a
  session of their own ran clean. Not traced.
- The top's clock tree at slow: latest clk_core register 5.424 ns from the port
  (limit 5.1 ns) and spread 0.929 ns (limit 0.8 ns) in the own flat check of
  top-route-11; top-route-14's tree stage put clk_core at 4.555 to 5.218 ns on the
  placement estimate.
- Levels and the quadrant's inside: the top must be built on the views of a quadrant
  that passes its own sign-off; with the quadrant checked nested, the top's DRC also
  checks the kit SRAM's off-grid metal1_pin shapes (12,288 in top-signoff-10).
- Top power read 67.6 mW in top-signoff-11, 57.3 mW of it in macros, against 10.2 mW
  (0.0006 mW in macros) in top-signoff-10 on the same workload; not traced.
- The quadrant's starting utilization is 54.64% against the specification's 53% on
  the outline of RTL freeze, since the two RTL changes after freeze; the outline is
  held as the die-area goal requires.
- The own flat timing reads 0.14 to 0.15 ns worse than sign-off on the same quadrant
  (kit's Liberty in the checks, the ORFS platform's copy in the flow); not traced.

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
