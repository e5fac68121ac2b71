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
record on the current RTL and flow is runs/dcc_quadrant_q59_routed.png (q-eco-27, the GDS
of commit 9a9ae73's flow in KLayout: b0 at the north edge, the band, b1 and b2, the
central region, b3 on the south edge with the ports' corner west of it). The
records are runs/dcc_quadrant_closure.rst and runs/dcc_top_route.rst; runs/runs.csv
lists every run with its commit.

## Status

The design is **not signed off** at either level.

The RTL mends three design faults found after the earlier layouts: a record whose age
passed 2^31 between sweep visits was never cleared and was then read as a later time,
an APB transfer could hang when the core's reset synchronizer saw rst_core_n rise more
than about 3 ns after the APB side did, and the time hold let a second word through
after the one that moved `now` past a held sweep. Commits b719fbb and 0364e3e add the
record age limit and the time hold (quadrant output now_hold) and take the APB side's
view of the core reset from the core's own synchronizer; dd50025 lets no long step of
`now` follow a move at once and raises the hold at 2^29 - 2^24; each adds tests that
fail on the previous RTL. The band's two RMW pipelines take WINDOW and EXPIRY over a
16-wire link in four beats (commit 9f96450). Commit 7c32d4a takes the late `now` port
into registers of their own beside the ports (the time hold, the implant's and the
decay's ages against `now`), with the same value in the same cycle: `make proofs`
holds the three units to the RTL before it by induction, and the ports see no change.

Which layout is of which commit:

- Quadrant, on the current RTL (commit 7c32d4a): q-eco-27 (q-route-59, flow of commit
  9a9ae73, three ECO rounds), signed off as q-signoff-25 (`--record`), with the own
  checks on it (checks_q27). It is the quadrant in build/flow and its views.
- Quadrant, on the RTL before commit 7c32d4a (same behaviour at the ports): q-eco-26
  (q-route-58, commit 6e24d3a), q-signoff-23 and q-signoff-24.
- Top: no top has been finished on the mended RTL. The top of record is still
  top-route-17 (commit 419e78b's flow on the views of q-eco-24, the quadrant of commit
  eadb16d's RTL, before the mends), signed off as top-signoff-12, so the chip as laid
  out still has the faults above. `make` has taken the quadrant to a routed GDS on the
  current RTL, but the top only through its global-route stage on any RTL after the
  mends: top-route-20 ended that stage at -15.346 ns, top-route-21 stopped in it
  (its script was changed on disk while it ran), top-route-22 stopped on GRT-0116 with
  diodes beside the event buffer SRAMs (taken back), and top-route-23 (commit 6ac1439,
  q-eco-26's views, build/flow_q26) was still in that stage when these figures were
  written.
- `make signoff` has not been seen to run to its end on any commit after 379e4be.

Every sign-off miss stands in signoff/pending with its figure, cause and attempts.
runs/runs.csv gives each run's commit, and runs/dcc_quadrant_closure.rst the records.

- Quadrant (q-signoff-25 on q-eco-27): **SIGNOFF FAIL** (not signed off), 26 passed.
  Open: slack (pending); failed: antenna and electrical (max fanout 13 against 8 on
  three repair buffers of the third ECO round, slew 0.682 ns against 0.595 ns at
  u_bank_3's A_DIN[41]). drc with the kit's extra rules, lvs, routing, clocks, ir,
  power (16.65 mW), gatesim, bench, coverage and mutants pass.
  - setup -1.250 ns at slow in the flow's final extraction (TNS -15.67 ns, against
    -1.240 ns and -37.35 ns on q-eco-26). No path from the `now` port misses any more,
    and the evaluator's best record reads -0.33 ns on the second ECO round's database
    (-0.80 ns in q-signoff-23). The worst paths are the scheduler's into the band
    pipeline of b0 and the hit queue's entry gate enables, each ending on an
    sg13g2_o21ai_1 (no larger size) that drives a long wire with a slew of 1.6 to
    2.4 ns, which no ECO round buffered.
  - antenna: one net, hit_data[1] at a hold buffer that the third ECO round put in,
    246.6 on Metal2 against 200; the own strict check reads the same place (ratio
    251.3). The patch stage (PATCH = 1), whose split would take it, stopped in its
    repair on RSZ-0074 (q-patch-4).
  - clocks by the own check at slow: insertion 2.576 ns (limit 2.7 ns, passes; 3.052 ns
    on q-eco-26), spread 0.734 ns (limit 0.6 ns; 1.040 ns on q-eco-26), after the gate
    skew bars (2.75 ns, 0.76 ns).
  - starting utilization 58.94% by the own area check (target 53%, pending; 58.80% on
    q-eco-25's floorplan).
  - diodes: every SRAM input net has one, but 49 of the 868 SRAM inputs have none within
    40 um of the pin (15_final_macro_antennas.txt): the top-up after each repair placed
    its diodes beside the pins, and legalization moved them 40 to 80 um away in the full
    rows there.
  - hold +0.030 ns at fast by the flow, hold buffers 0.46%.
- The own checks on q-eco-27 (checks_q27): 7 passed, 8 failed: starting utilization,
  the strict antenna check (above), the clock spread at slow, the skew table (u_bank_1
  at slow 0.106 ns from the table written from q-eco-25, tolerance 0.1 ns) and the four
  flat-timing steps, which need a finished top.
- Top (top-signoff-12 on top-route-17, before the mends): **SIGNOFF OPEN** (not signed
  off): 28 passed; open: slack (-0.229 ns at slow on 192 of 9,214 endpoints) and levels,
  both pending. Hold, clocks, electrical, antenna, routing, lvs and drc (the quadrant
  held as a black box on q-signoff-20's passing runs), ir, power, gatesim, bench,
  coverage and mutants pass.
- The top's global-route stage now repairs setup without buffering after its second
  removal of repair-buffer chains, and again on the rerouted nets (commit 99677e1):
  top-route-20, without that, had ended it at -15.346 ns, the event buffer's read
  pointer gates driving up to 0.44 pF.
- Tests added for faults that passed CI: the bench from random power-up states (`make
  bench-random`) and its fault case (`make bench-random-fault`); the wrap test's decays
  at the age limit's edge, which catch the two mutants that the stale flag let survive
  (commit 35aae2a); the proofs of the registers beside the ports and their fault cases.
  With them the quadrant's draw catches 30 of 30 and 20 of 20 (q-signoff-25). A run
  of `signoff run signoff/dcc_top.toml --only mutants` on the tree of commit 35aae2a
  caught all but a test_mode mutant inside the APB reset synchronizer and an enable
  mutant of a write-stage clock gate that changes only the SRAM's idle write-data pins.
- CI: a clean clone of commit 35aae2a with an empty HOME printed "ci: 9 passed, 0
  failed" beside the layout runs.
- Bench: the runs took 42 s and 46 s together in the latest runs at the two levels,
  against the 40 s that the sign-off command asks for, on a loaded machine.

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
| mutants caught, quadrant draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | q-signoff-25 (commit 35aae2a's bench) |
| quadrant cells (no buffers) | about 17,000 | 17,216 at EVENT_QUEUE_DEPTH = 10 | ORFS synthesis, commit b2bed95 |
| top's own cells (no buffers) | about 11,000 | 13,992 | ORFS synthesis, commit 16bd198 |
| partition starting utilization | 53% | 52.90% at RTL freeze (q-route-10); **58.94%** on q-route-59's floorplan with the record age limit, the time hold, the band link and the registers beside the ports (59.04% in the flow's floorplan report; pending) | own area check, checks_q27 |
| die outline | 2:1 | 3,447.36 x 1,723.68 um, 2.0000:1 | area check, top floorplan on the quadrant of q-route-10 |
| quadrant global-route overflow | 0 | 0 after the first pass (q-route-59) | global route |
| quadrant detailed routing | 0 faults | none after routing and after each ECO round's reroute (q-route-59, q-eco-27) | detailed route and ECO stages; sign-off routing, q-signoff-25 |
| quadrant setup at the slow corner, routed and extracted | WNS >= 0 | **-1.250 ns** (TNS -15.67 ns; pending) | q-signoff-25 on q-eco-27 |
| quadrant hold, routed | WNS >= 0 | +0.030 ns at fast by the flow | q-eco-27 final stage |
| quadrant port registers against the mean clock arrival | within 0.5 ns | pass | q-signoff-25 clocks |
| quadrant DRC (the kit's main and extra rules) and LVS | 0 | pass | q-signoff-25 |
| quadrant antenna | 0 nets over 200 | **1 net** (hit_data[1] at a hold buffer, 246.6 on Metal2); the own strict check reads 251.3 at the same place | q-signoff-25; own strict antenna check, checks_q27 |
| quadrant insertion delay and spread, routed | <= 2.7 ns, <= 0.6 ns | 2.576 ns, spread **0.734 ns** at slow (the hit queue's window registers behind the gate skew) | own clock-tree check, q-eco-27 (checks_q27) |
| quadrant skew table against the routed tree | within 0.1 ns | **0.106 ns** at u_bank_1 at slow, table written from q-eco-25; each bank within the 1.2 ns limit against its own read and write registers | own skew check, q-eco-27 (checks_q27) |
| quadrant scan shift, reset X propagation, clock pin slew | pass | pass | own checks, q-eco-27 (checks_q27) |
| quadrant sign-off, routed, both modes, three corners | SIGNOFF PASS | **SIGNOFF FAIL** (not signed off): slack open, antenna and electrical (max fanout 13 against 8 on three repair buffers of the last ECO round, slew 0.682 ns against 0.595 ns at u_bank_3's A_DIN[41]) | q-signoff-25 |
| top global route and detailed routing | 0 | no overflow, no routing fault, no antenna fault | top-route-17; sign-off routing and antenna, top-signoff-12 |
| top setup at the slow corner, routed and extracted | WNS >= 0 | **-0.229 ns**, 192 endpoints (pending) | top-signoff-12 on top-route-17 |
| top hold, both modes, every corner | WNS >= 0 | pass | top-signoff-12 |
| top clocks, electrical, ir, power | pass | pass; power 70.9 mW on the workload at typical, counting each quadrant with the 15.16 mW of its own run | top-signoff-12 |
| top DRC, the kit's main and extra rules | 0 markers, within the command's limit | pass in 26 minutes with the extra rules, the quadrant a black box on q-signoff-20's passing drc; density not checked | top-signoff-12 |
| top LVS | 0 | pass, the quadrant a black box on q-signoff-20's passing lvs | top-signoff-12 |
| top sign-off, both modes, three corners | SIGNOFF PASS | **SIGNOFF OPEN** (not signed off), 28 passed; open: slack, levels | top-signoff-12 |
| insertion delay from the top clock port, flat | <= 5.1 ns, spread <= 0.8 ns | **5.424 ns**, spread **0.929 ns** at slow; fast passes (not run on top-route-17) | own flat clock check, top-route-11 with q-eco-9 |
| top setup and hold, flat timing across both levels | WNS >= 0 | func slow setup **-0.340 ns** (not run on top-route-17) | own flat timing, top-route-11 with q-eco-9 |
| hold-buffer area | <= 10% per level | 0.46% quadrant (q-eco-27), 0.96% top (top-route-11) | own area check (checks_q27, checks_t23) |

EVENT_QUEUE_DEPTH is 10: ORFS synthesis without buffers gave 16,677 cells at depth 8,
16,337 at 9 and 17,216 at 10, and 10 lies nearest the estimate of 17,000. The top's own
logic is 27% over its estimate, mostly in the seam combiner (4,172 cells) and the four
merger queues (1,178 each).

Open items, largest first:

- The top on the mended RTL. No top has been finished, signed off or checked on a
  quadrant of the mended RTL, and `make signoff` has not run to its end; top-route-23
  (q-eco-26's views) was in its global-route stage, and no top has yet started on
  q-eco-27's views. The own checks across both levels need that top.
- Quadrant setup, -1.250 ns (above). The registers beside the ports took the `now`
  paths out of the misses; what is left crosses a channel between the band and the
  central region, on sg13g2_o21ai_1 cells driving long wires. Not tried: buffering
  those drivers by ECO, and a floorplan that draws the scheduler and the hit queue's
  gate logic nearer the channel.
- The quadrant's antenna net hit_data[1] and its electrical misses (max fanout on three
  repair buffers, a slew at u_bank_3's A_DIN[41]), all from the third ECO round; the
  patch stage that would split the net stopped on RSZ-0074.
- The SRAM diode top-up: 49 SRAM inputs without a diode within 40 um, the top-up's
  diodes pushed away in the full rows by the pins, and more added each round. The top's
  event buffer SRAMs have no diodes of their own beside their inputs (top-route-22 with
  them ended its first global route 236 over).
- The quadrant's clock spread at slow, 0.734 ns against 0.6 ns (insertion passes at
  2.576 ns), and the skew table, written from q-eco-25, 0.106 ns off at u_bank_1.
- Top setup, -0.229 ns on the layout before the mends (top-signoff-12): the stream
  skids of the west quadrants sit up to 1.7 mm from the seam combiner and the merger.
  Not tried: a deeper common clock path for the skids and the merger; clocking the skid
  groups earlier as scheduled offsets; a floorplan with the merger at the strip's
  centre.
- Top ECO: the full-reroute ECO made setup worse twice (top-route-16, top-route-18) and
  is off (TOP_ECO = 0); the patch stage (TOP_PATCH = 0) takes repaired nets on detours
  of up to 4 mm. The top's last violations have no working ECO yet.
- The quadrant's starting utilization is 58.94% against the specification's 53% on the
  outline of RTL freeze, since the record age limit, the band link and the registers
  beside the ports; the outline is held as the die-area goal requires (pending).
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
