Design review
=============

The plan was reviewed before design work began, by reviewers who had no part in it and
worked only from the requirements and the plan. Each finding below was shown with a
failing case. A row stays open until the test or run that covers it exists and passes.
The bench figures are from the bench of commit 1e211b1, and the protocol models are
those of the protocol models note. A second review of the plan added the cases R2-1 to R2-5,
a review of the clock and closure plan after the first full pass added DR-12 to DR-16,
and a review of the age limit, the time hold and the APB side's core reset flag added
DR-17 to DR-20.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 17 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Sweeps in every idle bank reserve write slots, so implants in bank rotation
       fall to 0.5 per cycle and decays are never granted.
     - high
     - Hits always win a slot. Opportunistic sweeps only in banks that no window entry
       needs, at most one per 16 cycles, with the write dropped and the pointer kept
       when a hit takes the cycle.
     - pipeline model (yield and write drop); bench run sweep; workload FIGURE
       insert_rate 0.9983
     - closed
   * - DR-2
     - With the event queue nearly full, the evaluator holds one decay while the next
       decay's reads return into the same read registers.
     - high
     - Decay credit: a decay is granted only with a free queue entry after reserving
       one for every decay in flight. The evaluator never stalls.
     - pipeline model (decay credit, credit return); bench run stall
     - closed
   * - DR-3
     - In-order issue gives about 0.8 implants per cycle on random pixels.
     - high
     - Issue window over the four oldest of an eight-entry hit queue, with the passing
       rules of the plan.
     - workload FIGURE insert_rate 0.9983; pipeline model (issue window, decay barrier)
     - closed
   * - DR-4
     - A numeric-maximum `now` sticks after the timestamp wrap; a last-hit `now` makes
       a late hit clear young records; a one-sided split compare misses pile-up.
     - high
     - Serial-number `now` with time markers; WINDOW <= EXPIRY < 2^31; the compare is
       exactly (new - old) mod 2^32 against WINDOW.
     - bench run wrap, first hit at 3,000,000,000 and late hits; model tests at the
       wrap and window edges
     - closed
   * - DR-5
     - Event-buffer slices spread along the strip need about 780 signals through one
       cut and a 3 mm read path.
     - high
     - One cluster of two facing pairs next to the merger and the event pins; strip
       height from a corridor budget.
     - top global route without overflow; placed timing of the buffer read path
     - open: the top is not routed yet
   * - DR-6
     - A seam decay gives two events, and a quadrant without a candidate says nothing.
     - medium
     - Every target quadrant returns a seam result, found or empty; the top combiner
       emits the youngest, tie to the lower neighborhood index.
     - bench run directed (ties at every neighborhood position, seams and center)
     - closed
   * - DR-7
     - Four quadrants at one decay per four cycles exceed the event port's rate with
       framing.
     - medium
     - The chip-wide limit n / (n + 2) is specified; decay_interval is measured on one
       quadrant.
     - workload FIGURE decay_interval 4.0; full_rate run, FIGURE event_rate 0.8888
     - closed
   * - DR-8
     - A registered event_ready sends a word twice.
     - medium
     - event_ready advances the output register from a prefetch register in the same
       cycle.
     - bench run random; port budgets at sign-off
     - open: bench part passes, sign-off timing not run at the top
   * - DR-9
     - The top grid does not reach the event-buffer SRAMs' Metal4 supply pins.
     - medium
     - Metal5 macro grid over the cluster, joined to TopMetal1.
     - CI check for unconnected supplies; sign-off grid and lvs at the top
     - open: top sign-off not run
   * - DR-10
     - A reset in mid-transfer clears held address and data under a live request, or
       ends a read with 0 and no error.
     - medium
     - Held values without reset; error flag sampled with the acknowledge; the core
       waits to see the request low after its reset.
     - bench runs reset_core, reset_apb, reset_both at minimum length in every cycle of
       a transfer
     - closed
   * - DR-11
     - In the shift mode the handshake paths between the pclk and clk_core trees get
       hold checks across the tree skew.
     - medium
     - Their own shift-mode constraint with its written reason.
     - sign-off timing in the shift mode at the top
     - open: top sign-off not run
   * - R2-1
     - After a core reset `now` restarts at 0, so for a neighbor near 3.0e9 us every
       hit is late and the sweep clears fresh implants.
     - high
     - TIME_VALID: the first hit or marker after a core reset loads `now` and is not
       late.
     - bench run wrap, first hit after a core reset at 3,000,000,000
     - closed
   * - R2-2
     - A decay waiting for credit loses its implant to the sweep while other quadrants
       move `now` on.
     - high
     - Each quadrant sweeps against its own time, which a waiting decay holds back.
     - record model (decays, and implants once only the head of the queue moves ref);
       pipeline model; bench run stall with expiry equal to the window; bench run sweep,
       an implant passed by a younger one
     - closed
   * - R2-3
     - The merger waits for a word still behind a seam result in a queue, while the
       combiner waits for the merger.
     - high
     - A round takes only words already in the merger input queues; the merger never
       waits upstream.
     - bench run stall, seam decays under port stalls
     - closed
   * - R2-4
     - A late implant replaces a younger record and loses the pile-up flag.
     - medium
     - The serially later record is kept, with pile-up set if the two are within the
       window.
     - model test and bench run directed with late implants
     - closed
   * - R2-5
     - Under a decay load every forced sweep write is dropped, so a pass never ends.
     - medium
     - Forced sweeps run in all four banks together every 1,024 cycles, with their
       write slots reserved.
     - pipeline model (forced sweep granted within a bounded wait); bench run sweep,
       exact EXPIRED after a pass
     - closed
   * - DR-12
     - Quadrant trunk taps left unbalanced: the far tap at the east end of the band
       arrives at 1.0 ns and the tap beside the pin at 0.2 ns. With 1.2 ns of gate and
       leaf levels below each, the registers spread from 1.4 to 2.2 ns (limit 0.6), and
       b0's clock runs 1.35 ns ahead of its own band registers (limit 1.2).
     - high
     - Every tap waits for the latest one by delay buffers at its input, so that about
       0.1 ns of the spread lies between taps and 0.5 ns inside the leaf trees. Each
       SRAM offset is also measured against its own read registers and write
       startpoints.
     - own clock-tree and skew-table checks on the routed, extracted quadrant
     - open: all pass on q-route-13 (spread 0.527 ns, table within 0.001 ns, each bank
       -0.28 to -0.77 ns against its own read registers and write startpoints); to be
       held again on the final quadrant
   * - DR-13
     - The top's registers balanced to the quadrants' mean arrival. With three quarters
       of a quadrant's registers early and a quarter 0.6 ns later, the mean lies
       0.15 ns after the earliest sink, and top registers spread around it give
       0.85 ns across the hierarchy (limit 0.8).
     - medium
     - The top's registers take the midpoint of the quadrants' measured register range.
       The 0.8 ns splits into 0.6 ns inside a quadrant, 0.1 ns between quadrant clock
       pins and 0.1 ns on each side for the top's registers.
     - own flat clock check
     - open
   * - DR-14
     - A top timed with the quadrant's slow view alone sees an output arc of about
       1.8 ns where the fast corner gives about 0.8 ns, and misses about 0.2 ns of hold
       on the event-queue to merger paths.
     - wrong as built, wording fixed
     - The quadrant's views are written at the slow, typical and fast corners, each in
       a session with only its own corner loaded, and the top reads each at its corner.
     - top sign-off at the fast corner; flat timing at the fast corner
     - open
   * - DR-15
     - In the shift mode scan_clk reaches the pclk registers after about 0.8 ns and the
       top's clk_core registers after about 3.8 ns, and the handshake paths between the
       trees miss hold at the fast corner by about 1.2 ns, covered only by exceptions.
     - medium
     - The pclk tree is delayed to the clk_core register mean. The APB budgets count
       from the mean arrival, and the proven shift-mode exceptions stay.
     - top sign-off in the shift mode (hold, port skew); flat timing in the shift mode
     - open
   * - DR-16
     - A re-timing register for rst_core_n inside a quadrant would be a scan flop in its
       chains. The quadrant has no test_mode, so a 0 shifted into it resets its region
       during the shift and the chains unload zeros. The count of reset endpoints was
       also wrong (about 410, not 14,000).
     - medium
     - The release is distributed as a buffered tree from the pin, with no register,
       and recovery is timed on that tree.
     - sign-off recovery at the slow corner; scan shift simulation through every chain
     - open: recovery passes in q-signoff-6, the scan shift was not run on that quadrant
   * - DR-17
     - With the time hold at a lag of 2^30, one more step of 2^30 - 1 is taken before the
       hold acts, so a decay waiting for event credit at ts 10,500 with its candidate at
       10,000 sees `now` reach 10,500 + 2^31 - 2; the candidate passes the age limit and
       the on-time decay gives no word.
     - high
     - The hold acts at a lag of 2^29, so the lag stays below 2^29 + 2^30 + 1 and every
       record within WINDOW <= 2^29 of a waiting hit stays below the age limit. For a
       larger WINDOW the loss is stated in the interface note (Time).
     - bench run wrap (held decays under a stall; with the hold at 2^30 seven of them
       lost their winners)
     - closed
   * - DR-18
     - With WINDOW = EXPIRY = 2^31 - 1, a decay whose candidate is 2^31 - 1 older waits
       137 cycles, `now` moves on by 1 us, and the candidate reaches the age limit.
     - medium
     - None in the design: a record of age 2^31 cannot be compared. The interface note
       (Time) states that with WINDOW above 2^29 a waiting hit may miss records that
       reach the limit.
     - interface note
     - closed
   * - DR-19
     - After a core reset the first word with ts >= 2^30 makes `now` run one cycle ahead
       of ref, which follows it, and the hold rises for a cycle on an idle chip.
     - low
     - The hold is raised only while a hit waits in the quadrant.
     - bench run wrap (bursts timed at the event port right after jumps of `now` on an
       idle chip; the unqualified hold loses a cycle and fails them)
     - closed
   * - DR-20
     - The plan's sweep clear rule read as counting invalid records past the age limit
       (every empty slot after the first word with ts >= 2^31); and the 1,914 us between
       visits ignored a step of up to 2^30 after a long idle time.
     - low
     - Wording: both clauses need a valid record, and the bound is one step plus
       1,914 us, still below 2^32.
     - plan, Expiry sweep
     - closed
