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

The picture is the routed top of run top-route-17 (commit 419e78b) on the quadrant views
of q-eco-24, the quadrant before the mended RTL: the four hardened quadrants along the
north edge, the strip south of them with the event buffer's four SRAM pairs, the event
merger and seam combiner east of them, and the ports on the west edge. The quadrant of
record on the current RTL and flow is runs/dcc_quadrant_q58_routed.png (q-eco-26, commit
6e24d3a's flow: banks b0 to b2 between two channels, b3 flush with the east edge, the
ports' corner west of b3). The
records are runs/dcc_quadrant_closure.rst and runs/dcc_top_route.rst; runs/runs.csv
lists every run with its commit.

## Status

The design is **not signed off** at either level.

The RTL mends three design faults found after the earlier layouts: a record whose age
passed 2^31 between sweep visits was never cleared and was then read as a later time,
an APB transfer could hang when the core's reset synchronizer saw rst_core_n rise more
than about 3 ns after the APB side did, and the time hold let a second word through
after the one that moved `now` past a held sweep, so that decays waiting for event
credit lost their records. Commits b719fbb and 0364e3e add the record age limit and the
time hold (a new quadrant output, now_hold) and take the APB side's view of the core
reset from the core's own synchronizer; dd50025 lets no long step of `now` follow a
move at once and raises the hold at 2^29 - 2^24; each adds tests that fail on the
previous RTL. A later change, for routing, sends WINDOW and EXPIRY to the band's two
RMW pipelines over a 16-wire link in four beats (the plan's RMW pipeline section); the
bench tests its bound with a hit taken exactly 8 cycles after a WINDOW write, in every
bank and at every phase of the link (commit 9f96450).

The quadrant has been laid out and signed off on this RTL with antenna diodes beside
every SRAM input and every gate that an SRAM or an input port drives: q-eco-26
(q-route-58, commit 6e24d3a, three ECO rounds), run through sign-off as q-signoff-23
(`--record`, commit bf68fa2) and q-signoff-24 (SIGNOFF OPEN, commit 78aad9c), with the
quadrant's own checks on it (checks_q26). The top has not yet
been routed and signed off on it: top-route-20 (commit bf68fa2, the views of q-eco-26)
got through global route at -15.346 ns (below) and was in detailed routing at the
session's end. The top's layout of record is
still top-route-17 (commit 419e78b's flow on the views of q-eco-24, the quadrant of
commit eadb16d's RTL), signed off as top-signoff-12, and the own checks across both
levels were last run on top-route-11. Those top figures are of the RTL before the
mends and stand until the top is rebuilt. The figures below
name their runs; runs/runs.csv gives each run's commit. RTL, testbench, reference
model and both Murphi protocol models are complete at full size and pass. Both levels
run from synthesis to a routed GDS by `make`, and every figure was measured on a
machine of this kind. Every sign-off miss stands in signoff/pending with its figure,
cause and attempts.

- Quadrant (q-signoff-24 on q-eco-26): **SIGNOFF OPEN** (not signed off), 29 passed,
  open slack only (pending). The recorded run q-signoff-23 had printed SIGNOFF FAIL
  because its antenna group passed while the antenna pending row still stood; the row
  is removed.
  - setup -1.293 ns at slow on 88 of 7,689 endpoints (TNS -37.76 ns); typical and
    fast meet it. Its paths cross a channel: from the `now` port through the west
    channel to the time hold's flag in the rows west of b0, and from the RMW pipeline
    of b3 into the evaluator's best record by way of evaluator cells in the rows east
    of b0 (-1.240 ns in the flow's extraction; -1.135 ns on q-eco-25 before the
    diodes). The rows beside b0 hold 15,400 um2 of central logic, which the fixed
    outline needs there.
  - antenna passes, and so does the own strict antenna check on the GDS with the
    SRAMs' own metal (no item over the limit; runs/dcc_quadrant_closure.rst).
  - hold +0.047 ns (fast), clocks (port registers within 0.387 ns of the mean at
    slow, bar 0.5 ns), electrical, drc with the kit's extra rules, lvs, routing, ir,
    power (17.63 mW), gatesim, bench, coverage and mutants pass.
- How the quadrant got there, all through `make` (records in
  runs/dcc_quadrant_closure.rst): the age limit's buses and 16,000 um2 on the fixed
  outline left global routing 2,300 to 3,500 over with one channel west of the banks
  (q-route-32 to q-route-49). The band link (2,352 against 3,180 over) and a channel
  on each side of b0 to b2, with b3 flush east, brought the first global route to no
  overflow (q-route-53: -0.969 ns at the tree stage, -1.633 ns at the global-route
  estimate). Detailed routing ended with no fault after the ECO rounds; extracted it
  read -1.089 ns, and three ECO rounds read -1.135, -1.159 and -1.140 ns. The fourth
  round stopped in its repair (RSZ-0074, a net whose global route reached one of its
  three pins), so ECO_ROUNDS is 3 by default; rounds 4 and 5 and the patch stage
  (PATCH = 0) stay in the tree and ran last at commits 582ff31 and 7aadb45 (q-eco-24,
  q-patch-3). Four ways of keeping the central logic out of the rows beside b0 failed
  (q-route-54 to q-route-57): the global placer keeps every cell out of a fence that
  it does not belong to, so fences either left cells nowhere to go or packed the
  central region to 76%, and the evaluator alone in a box of its own read worse at the
  tree stage and 935 over at global route.
- Antenna diodes (q-route-58): the GDS of q-eco-25 broke the rule on two SRAM
  address nets when the SRAM's own metal is counted and a diode only from the metal
  that joins it, which check_antennas cannot see. The global-route stage now places
  1,225 diodes before the route (flow/scripts/macro_antennas.tcl); they cost about
  0.1 ns of setup at the final extraction against q-eco-25.
- The quadrant before the mended RTL, q-eco-24 (q-route-27 with five ECO rounds),
  read setup -0.030 ns, two antenna nets and hold +0.038 ns in q-signoff-20; it is the
  quadrant under the top of record.
- Top (top-signoff-12 on top-route-17): **SIGNOFF OPEN** (not signed off): 28 passed; open: slack and levels, both pending. Setup
  -0.229 ns at slow on 192 of 9,214 endpoints (pending), from the west quadrants'
  stream skids through the seam combiner into the event merger's queue entries;
  levels open (the quadrant under it does not pass, pending). Hold (+0.149 ns slow,
  +0.053 ns fast by the flow), clocks, electrical, antenna, routing, lvs (the
  quadrant held as a black box on q-signoff-20's passing lvs), ir, power, gatesim,
  bench, coverage and mutants pass, and so does drc with the kit's main and extra rules (26 minutes; the quadrant
  held as a black box on q-signoff-20's passing drc). The ECO stage was left out of this run
  for the session's time (make run again with TOP_ECO = 0 once detailed routing had
  finished; a plain `make top-gds` there would run it).
- Top flow changes in this round of work: clock gates whose registers form several groups
  take the groups' common balance stages ahead of their clock pin (gate lift, commit
  83702d2: in top-route-14 a stream skid's gate took its clock 2.7 ns before its
  registers, and its enable was the worst path after the ECO); the global-route stage
  takes out chains of repair buffers (a chain of 47 sg13g2_buf_1 took top-route-15
  from -0.738 to -1.622 ns); the ECO stage keeps its result only when setup is no
  worse and hold passes (commit 419e78b: top-route-16's ECO went from -0.269 to
  -0.537 ns). top-route-16 on q-eco-23's views read -0.269 ns before its ECO, against
  -0.395 ns for top-route-14.
- The top's power in top-signoff-11 (67.6 mW, 57.3 mW in macros, against 10.2 mW in
  top-signoff-10) is the quadrants' own recorded power counted four times (14.32 mW
  each from q-signoff-16), which top-signoff-10 did not have; the top's own cells
  read 10.3 mW in both.
- Own checks on the quadrant of q-eco-26 (checks_q26, `make signoff-checks
  CHECKS_LEVELS=dcc_quadrant`): 9 passed, 6 failed. Scan shift, reset X
  propagation, the strict antenna check, the clock tree at fast, clock pin slew in
  both modes at both corners and the skew table pass. The insertion delay at slow
  reads **3.052 ns** (limit 2.7 ns) and the spread of unscheduled sinks **1.040 ns**
  (limit 0.6 ns), both at the hit queue's window registers behind the delayed clock
  gates, which the own check counts as unscheduled; the gate skew and the tree's
  targets conflict as built (q-eco-25 read 2.818 and 0.808 ns). The starting
  utilization reads 58.80% (target 53%, pending). The four flat-timing steps failed
  for want of the top's netlist and parasitics (the top was not yet rebuilt). Hold
  buffers are 0.82% of the standard-cell area.
- Tests added for faults that passed CI: the bench from random power-up states
  (`make bench-random`, in CI) runs the bench's twelve runs from all ones and three
  random seeds and passes all 48; on a copy of the RTL whose event queue keeps its
  entry count through reset it fails every run at the ports (`make
  bench-random-fault`, in CI). The strict antenna check on a level's GDS
  (`checks-antenna-LEVEL`, in `make signoff-checks`) has its own fault case.
- The skew table (doc/skew_table.rst) is written by flow/skew_table.py from q-eco-25's
  tree and final stage, and the own skew check holds q-eco-26's routed tree to it
  within 0.024 ns at both corners (checks_q26).
- Own checks across both levels (`make signoff-checks`) were last run on
  top-route-11 with q-eco-9 (checks_t23): 24 passed, 4 failed (starting
  utilization, flat setup at slow -0.340 ns, the top's clock tree at slow: 5.424 ns
  against 5.1 ns, spread 0.929 ns against 0.8 ns); not run on the current databases.
- CI: a clean clone of commit 78aad9c with an empty HOME printed "ci: 9 passed, 0
  failed" (the two random-start steps added) in 30 minutes beside a top run; clean
  clones of commits 3a0c79e to 081537b had printed "ci: 7 passed, 0 failed" with the
  steps of their time.

**RTL freeze** was declared at commit 1e211b1. Two commits changed the RTL after it,
each for a reason from a sign-off report, and the outline of the freeze is kept:
88b9415 (from q-signoff-5 and q-signoff-3) takes hits through a two-entry input stage
whose clock gates are enabled from flops, so that no port reaches a clock gate's enable
through logic, and brings hit port to event port to 16 cycles; 250baf8 (from
q-signoff-9's worst path) forms the RMW pipeline's yield from stage registers and keeps
the hit queue's occupancy as a thermometer register. `make proofs` proves the new
pipeline, with the later record age limit taken out, equal to the previous one and `make cosim` runs both hit queues for 4,000,000
cycles with no difference, each with a fault case that must fail, both in CI. The die
outline is 3,447.36 x 1,723.68 um (2.0000:1) with the quadrant at 839.52 x 1,205.82 um,
and the quadrant's starting utilization was 52.90% at freeze, all measured by the area
check on the floorplans of commit b36face (q-route-10 and a top floorplan on its
quadrant). A later RTL change needs a reason from a report, a review or a failing
test.

| target | specification | measured | from |
|---|---|---|---|
| implants per cycle, one quadrant, random pixels | >= 0.99 | 0.9983 | bench workload, commit 1e211b1; q-signoff-23 |
| cycles per decay, one quadrant | <= 4.04 | 4.00 | bench workload; q-signoff-23 |
| hit port to event port, uncontended | <= 16 cycles | 16 (with the quadrant's input stage) | bench workload, commit 88b9415; q-signoff-23 |
| event port rate, all quadrants busy | n / (n + 2) | 0.889 (16 / 18) | bench full_rate; q-signoff-23 |
| bench coverage, lines and branches | >= 90% | quadrant 100% and 100%, top 99.6% and 99.6% | `signoff run --only coverage` in CI, commit 081537b; q-signoff-23 |
| mutants caught, all and control, top draw | 26 of 30, 14 of 20 | 29 of 30 (one proved equivalent), 20 of 20; the survivor (test_mode stuck at 0 inside the APB reset synchronizer) shows only where test_mode changes within two scan clock edges of presetn, which the interface note does not define | `signoff run --only mutants` in CI, commit 081537b |
| mutants caught, quadrant draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make bench` (CI), commit be6ad3c; q-signoff-23 |
| quadrant cells (no buffers) | about 17,000 | 17,216 at EVENT_QUEUE_DEPTH = 10 | ORFS synthesis, commit b2bed95 |
| top's own cells (no buffers) | about 11,000 | 13,992 | ORFS synthesis, commit 16bd198 |
| partition starting utilization | 53% | 52.90% at RTL freeze (q-route-10); **58.80%** with the record age limit, the time hold and the band link on the two-channel floorplan (q-route-53; 58.90% in the flow's floorplan report; pending) | own area check, checks_q25 |
| die outline | 2:1 | 3,447.36 x 1,723.68 um, 2.0000:1 | area check, top floorplan on the quadrant of q-route-10 |
| quadrant global-route overflow | 0 | 0 after the first pass (q-route-58) | global route |
| quadrant detailed routing | 0 faults | none after routing and after each ECO round's reroute (q-route-58, q-eco-26) | detailed route and ECO stages; sign-off routing, q-signoff-23 |
| quadrant setup at the slow corner, routed and extracted | WNS >= 0 | **-1.293 ns**, 88 endpoints (pending) | q-signoff-23 on q-eco-26 |
| quadrant hold, routed | WNS >= 0 | +0.047 ns | q-signoff-23 |
| quadrant port registers against the mean clock arrival | within 0.5 ns | pass (0.387 ns at slow) | q-signoff-23 clocks |
| quadrant DRC (the kit's main and extra rules) and LVS | 0 | pass | q-signoff-23 |
| quadrant antenna | 0 nets over 200 | pass; the strict reading with the SRAMs' own metal, a diode counted only from the metal that joins it: no item | q-signoff-23; own strict antenna check, q-eco-26 (checks_q26) |
| quadrant insertion delay and spread, routed | <= 2.7 ns, <= 0.6 ns | **3.052 ns**, spread **1.040 ns** at slow (the hit queue's window registers behind the gate skew); 1.318 ns and 0.446 ns at fast | own clock-tree check, q-eco-26 (checks_q26) |
| quadrant skew table against the routed tree | within 0.1 ns | within 0.024 ns at both corners, table written from q-eco-25 (bank offsets -0.695 to -0.862 ns at slow); each bank within the 1.2 ns limit against its own read and write registers | own skew check, q-eco-26 (checks_q26) |
| quadrant scan shift, reset X propagation, clock pin slew | pass | pass | own checks, q-eco-26 (checks_q26) |
| quadrant sign-off, routed, both modes, three corners | SIGNOFF PASS | **SIGNOFF OPEN** (not signed off), 29 passed: slack | q-signoff-24 |
| top global route and detailed routing | 0 | no overflow, no routing fault, no antenna fault | top-route-17; sign-off routing and antenna, top-signoff-12 |
| top setup at the slow corner, routed and extracted | WNS >= 0 | **-0.229 ns**, 192 endpoints (pending) | top-signoff-12 on top-route-17 |
| top hold, both modes, every corner | WNS >= 0 | pass | top-signoff-12 |
| top clocks, electrical, ir, power | pass | pass; power 70.9 mW on the workload at typical, counting each quadrant with the 15.16 mW of its own run | top-signoff-12 |
| top DRC, the kit's main and extra rules | 0 markers, within the command's limit | pass in 26 minutes with the extra rules, the quadrant a black box on q-signoff-20's passing drc; density not checked | top-signoff-12 |
| top LVS | 0 | pass, the quadrant a black box on q-signoff-20's passing lvs | top-signoff-12 |
| top sign-off, both modes, three corners | SIGNOFF PASS | **SIGNOFF OPEN** (not signed off), 28 passed; open: slack, levels | top-signoff-12 |
| insertion delay from the top clock port, flat | <= 5.1 ns, spread <= 0.8 ns | **5.424 ns**, spread **0.929 ns** at slow; fast passes (not run on top-route-17) | own flat clock check, top-route-11 with q-eco-9 |
| top setup and hold, flat timing across both levels | WNS >= 0 | func slow setup **-0.340 ns** (not run on top-route-17) | own flat timing, top-route-11 with q-eco-9 |
| hold-buffer area | <= 10% per level | 0.82% quadrant (q-eco-26), 0.96% top (top-route-11) | own area check (checks_q26, checks_t23) |

EVENT_QUEUE_DEPTH is 10: ORFS synthesis without buffers gave 16,677 cells at depth 8,
16,337 at 9 and 17,216 at 10, and 10 lies nearest the estimate of 17,000. The top's own
logic is 27% over its estimate, mostly in the seam combiner (4,172 cells) and the four
merger queues (1,178 each).

Open items, largest first:

- The top on the mended RTL. The top must be built, signed off and checked on the
  views of q-eco-26 before its figures apply to the current RTL; the own checks across
  both levels likewise, and `make signoff` has not yet run to its end. Its
  global-route stage stopped `make signoff` (GRT-0232 in the incremental route after
  the repair); the stage now ends that route after five rounds with the overflow
  allowed and leaves antenna repair to detailed routing (top-interim-4, commit
  bf68fa2). top-route-20 on q-eco-26's views got through that stage (no GRT-0232), but
  ended it at **-15.346 ns** at the estimate. After the second removal of repair-buffer
  chains (59 buffers) the stage repairs only electrical faults and hold, so the
  event buffer's read-pointer gates are left driving long wires unbuffered; that
  branch needs a setup repair. Detailed routing of that run was under way at the
  session's end (runs/dcc_top_route.rst).
- Quadrant setup, -1.293 ns (above). The paths that miss cross a channel between the
  rows beside b0 and the central region. Fences do not keep the central logic out of
  those rows on this outline (q-route-54 to q-route-57), and the ECO rounds do not move
  the figure. Not tried: shorter logic on both paths, that is the record's 32-bit age
  subtract ahead of the evaluator's ranking in the same cycle, and the time hold's
  subtract on the `now` port, which arrives late in the cycle. Either is an RTL change
  and needs the proofs, bench and a new layout. The band link and the two-channel
  floorplan change the plan and have not been through a design review of their own.
- Top setup, -0.229 ns (above): the stream skids of the west quadrants sit up to
  1.7 mm from the seam combiner and the merger. Gate lift took the skid gates'
  enables out of the worst paths; what is left are data paths whose launch and
  capture clocks share only the first 1.5 ns of about 4.8 ns, so that the 5% derates
  act on about 3.3 ns a side, and whose drivers were sized on a global-route estimate
  that underrates their routed wire (top-interim-2: a skid flop sg13g2_sdfrbpq_1 into
  0.136 pF, 0.92 ns from clock to Q). Balancing the register groups again on
  global-route parasitics (stage route_balance, off) narrowed the routed spread but
  made setup worse on interim views (top-interim-1 -0.255 ns against -0.110 ns). Not
  tried: a deeper common clock path for the skids and the merger; clocking the skid
  groups earlier as scheduled offsets; a floorplan with the merger at the strip's
  centre.
- Top ECO: the full-reroute ECO made setup worse twice (top-route-16 -0.269 to
  -0.537 ns; top-route-18 -0.229 to -0.375 ns, which kept its input) and is off
  (TOP_ECO = 0). The patch stage that routes only the repaired nets (TOP_PATCH = 0)
  routes clean but its incremental global route takes the repaired nets on detours of
  up to 4 mm, with and without congestion rounds (top-patch-2 -7.214 ns, top-patch-4
  -6.904 ns; its keep-better rule passed the input on). The cause is not found; the
  top's last violations therefore have no working ECO yet.
- 56 of the 868 SRAM inputs have no diode within 40 um after the global-route
  stage's repairs, which buffered their nets after the diodes were placed; the strict
  check finds none of them over the limit on q-eco-26, but a later route could.
- The quadrant's clock tree at slow misses its insertion (3.052 ns, limit 2.7) and
  spread (1.040 ns, limit 0.6) targets (q-eco-26) on the gate skew's delayed entry registers;
  either the skew goes into the skew table as a scheduled offset with its reason, or
  the enable paths are shortened so that the skew is not needed. Own checks across
  both levels were not run on the current databases.
- The quadrant's starting utilization is 58.90% against the specification's 53% on
  the outline of RTL freeze, since the two RTL changes after freeze, the record age
  limit and the band link; the outline is held as the die-area goal requires
  (pending).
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
| `make ci` | the test command: model tests, proofs, co-simulation, bench with coverage and mutants at both levels, the bench from random power-up states and its fault case, the quadrant flow to placement, early sign-off of both levels, the floorplan check and its fault case |
| `make bench-random` | the bench's twelve runs on the RTL from all ones and from three random seeds (Verilator, --x-initial unique); `make bench-random-fault` runs it on a copy whose event queue keeps its count through reset, which must fail at the ports |
| `make model` | builds and runs the Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make quadrant` | the quadrant flow to detailed placement, with reports and pictures |
| `make dcc_quadrant-gds dcc_quadrant-views` | the quadrant to GDS, and its LEF and Liberty views, one corner a session |
| `make top-gds QUADRANT_VIEWS=build/flow/dcc_quadrant/views` | the top to GDS on the quadrant's views |
| `make signoff` | both levels to GDS, `signoff run` at both, then the own checks (outside CI) |
| `make signoff-checks` | the own checks: scan shift, reset X propagation, strict antenna ratios on the GDS, area, clock tree, clock slew, flat timing, TopMetal2 spacing, skew table |

CI runs `.ci/run`, which installs pytest and calls `make ci`.
