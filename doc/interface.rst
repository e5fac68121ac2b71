Markdale-DCC interface
======================

Markdale-DCC takes hits from the readout neighbor on a 64-bit valid/ready port, keeps
the latest implant of every pixel, and returns correlated implant-decay pairs on a
128-bit valid/ready port. Software reaches the configuration and the counters over
APB3. This note gives everything that is seen at the ports and registers, so that a
testbench can be written from it alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - 137 MHz core clock (7.299 ns), shared with the readout neighbor
   * - pclk
     - in
     - 1
     -
     - 40 MHz APB clock (25 ns), asynchronous to clk_core
   * - scan_clk
     - in
     - 1
     -
     - 25 MHz scan shift clock (40 ns), used only when test_mode = 1
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - test_mode
     - in
     - 1
     - static
     - 0 in the functional mode, 1 in the scan shift mode
   * - scan_en
     - in
     - 1
     - static
     - scan enable, 1 in the shift mode
   * - scan_in, scan_out
     - in, out
     - 10
     - scan_clk
     - scan chains 0 to 9
   * - hit_valid
     - in
     - 1
     - clk_core
     - hit word offered
   * - hit_data
     - in
     - 64
     - clk_core
     - hit word
   * - hit_ready
     - out
     - 1
     - clk_core
     - hit word taken at the rising edge where hit_valid and hit_ready are both 1
   * - event_valid
     - out
     - 1
     - clk_core
     - event word offered
   * - event_data
     - out
     - 128
     - clk_core
     - event word
   * - event_ready
     - in
     - 1
     - clk_core
     - event word taken at the rising edge where event_valid and event_ready are both 1
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid while apb_pready = 1
   * - apb_pready
     - out
     - 1
     - pclk
     - transfer complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - transfer failed, valid while apb_pready = 1

Both streaming ports follow the usual valid/ready rules. Once hit_valid is 1 the
neighbor holds it and hit_data until the word is taken. Markdale-DCC does the same on
the event port. hit_ready may change in any cycle, and event_valid may rise in any cycle. hit_ready, event_valid and
event_data come straight from flip-flops, except event_data[125] and [121:117], which
are constant (1 and 0) and tied.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - kind
     - 1 for a decay, 0 for an implant
   * - 62
     - marker
     - 1 for a time marker, which only advances the time; bits 63 and 57:32 are then ignored
   * - 61:58
     - reserved
     - must be 0, ignored
   * - 57:52
     - row
     - pixel row, 0 to 63
   * - 51:46
     - column
     - pixel column, 0 to 63
   * - 45:32
     - energy
     - 14-bit energy
   * - 31:0
     - timestamp
     - microseconds, wrapping at 2^32

Event words
-----------

Every word on the event port has a 2-bit type in bits 127:126 and the valid bit 125 set.
Words are grouped in rounds: a header, one or more data words, and a footer.

.. list-table::
   :header-rows: 1

   * - bits
     - header (type 01)
     - data (type 10)
     - footer (type 11)
   * - 127:126
     - 01
     - 10
     - 11
   * - 125
     - valid = 1
     - valid = 1
     - valid = 1
   * - 124
     - 0
     - error: the decay was late
     - 0
   * - 123:122
     - 0
     - quadrant of the decay pixel
     - 0
   * - 121:117
     - 0
     - 0
     - 0
   * - 116
     - 0
     - pile-up flag of the implant record
     - 0
   * - 115:58
     - 0
     - decay: row, column, energy, timestamp (same order as hit bits 57:0)
     - 0
   * - 57:32
     - 0
     - implant: row, column, energy
     - 0
   * - 31:0
     - round number
     - implant timestamp
     - number of data words in the round

The quadrant of pixel (row, column) is {row[5], column[5]}. The round number is 0 in
the first round after a core reset and counts up by one each round, wrapping at 2^32.

Time
----

The chip keeps one time, `now`, in microseconds. It is loaded by the first hit or time
marker after a core reset, whatever its timestamp. After that, a hit or marker with
timestamp ts is late when (ts - now) mod 2^32 >= 2^31, that is, when ts lies before
`now` in serial-number order. A word that is not late sets `now` to ts. A late word
leaves `now` unchanged. All ages below are taken mod 2^32.

The neighbor must send a hit or marker at least every 2^30 microseconds, and its
timestamps must follow real time: they advance by at most one microsecond per 137
cycles of clk_core. Software must keep WINDOW <= EXPIRY. Both registers are 31 bits
wide.

No record is stored with a timestamp later than `now`, so the age of a record against
`now` only grows. A record whose age reaches 2^31 is never read as valid, whatever
EXPIRY is: every hit treats it as cleared, and the expiry sweep clears it. A late hit
whose age against `now` is 2^31 or more when its quadrant takes it up finds no record:
an implant is not stored and leaves the record as it was, and a decay finds no
candidate.

A hit that waits in a quadrant holds back that quadrant's expiry sweep (see Expiry).
Once `now` has moved on by 2^29 - 2^24 us (520,093,696 us) or more from the time at
which the sweep stopped, the chip takes no word until the waiting hits have gone on, and
hit_ready falls when the two-entry input buffer is full. This happens only when the event
port stalls for about 9 minutes while words keep arriving. While a hit waits, `now` stays
less than 2^29 + 2^30 - 1 us past the time at which the sweep stopped, whatever the words
that waited in the input buffer carry. With WINDOW up to 2^29, a hit that waits therefore
finds the same records as it would have found at once. With a larger WINDOW, a record in
its window may reach the age limit of 2^31 while it waits, and is then missing to it.
A word whose timestamp lies 2^24 us or more after `now`, and is not late, waits one
cycle in the input buffer when the word before it was taken, not late, at the previous
edge.

Function
--------

Implant. The chip keeps one record per pixel: valid, pile-up, energy, timestamp. An
implant at pixel P with timestamp t reads the record of P. Let d = (t - old) mod 2^32,
where old is the stored timestamp. The two implants are close when the record is valid
and min(d, 2^32 - d) <= WINDOW.

- If the record is invalid, or d < 2^31 (the new implant is not older), the new implant
  is stored, with pile-up = close.
- Otherwise the late implant is older than the stored one. The stored record is kept,
  and its pile-up flag is set if the two are close.

Decay. A decay at pixel P with timestamp t looks at the 3x3 neighborhood of P, clipped
at the edges of the 64x64 detector. A record is a candidate when it is valid and
(t - ts) mod 2^32 <= WINDOW. The winner is the candidate with the smallest age
(t - ts) mod 2^32. Ties go to the lower neighborhood index:

.. list-table::
   :header-rows: 1

   * - index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - (row, column) offset
     - (0, 0)
     - (-1, -1)
     - (-1, 0)
     - (-1, +1)
     - (0, -1)
     - (0, +1)
     - (+1, -1)
     - (+1, 0)
     - (+1, +1)

A decay with a winner gives exactly one data word, with the winner's pixel, energy,
timestamp and pile-up flag, the decay itself, and error = 1 if the decay was late. A
decay without a winner gives no word and counts in NO_CANDIDATE. A decay never changes a
record. A time marker gives no word.

Expiry. A record whose age exceeds EXPIRY is cleared by a background sweep at some
later time, which is not specified. Because WINDOW <= EXPIRY, an on-time decay gives the
same result whether or not the sweep has reached a record. A late decay may find records
already cleared; that is why it carries the error bit. Each clear counts in EXPIRED.
Every record is visited at least once every 2^18 cycles (1.92 ms). Between two visits
`now` moves on by at most one step of 2^30 us and 1,914 us, so the sweep clears every
record before its age could pass 2^32. The sweep judges ages against the time of the latest hit that its
quadrant has taken up in order, and against `now` while no hit waits there.

Power-up clear. After a core reset the chip clears all 4,096 records. hit_ready stays
low until this has finished (STATUS.CLEAR_DONE = 1). A hit can first be taken at the
261st clk_core edge after rst_core_n rises, or the 262nd when the rise meets a clock
edge.

Order
-----

Data words of decays whose pixels lie in the same quadrant leave in the order in which
the decays were taken at the hit port. Between quadrants the order is free. A round
holds the words that were ready when it started, quadrant 0 first, then 1, 2 and 3.

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two implants at one pixel
     - handled in port order; the second reads the record that the first wrote
   * - implant, then decay, at one pixel or neighbor
     - the decay sees the implant
   * - decay, then implant, at one pixel or neighbor
     - the decay does not see the implant
   * - implants to different pixels of one bank or quadrant
     - internal order is free; the result equals port order
   * - expiry sweep against a hit on one record
     - the hit's result is as if the sweep had not run, or had run first; both give
       the same result for an on-time hit
   * - seam decay (neighborhood in two or four quadrants)
     - one data word at most, with the winner over the whole neighborhood, tagged with
       the quadrant of the decay pixel; each part is searched as for a decay inside one
       quadrant
   * - event port stalled
     - nothing is dropped; words wait in the 256-word event buffer, then in the
       queues, and then hit_ready falls
   * - APB access against a core reset
     - see Resets

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - implants to random pixels of one quadrant
     - one per cycle, at least 0.99 measured
   * - decays with a winner into one quadrant
     - one per 4 cycles, at most 4.04 cycles measured
   * - hit port to event port, no contention
     - 16 cycles, the limit is 16
   * - event port, all quadrants busy
     - at most n / (n + 2) data words per cycle for rounds of n data words, n <= 16

Latency counts from the edge that takes the decay to the first edge at which its data
word is on event_data with event_valid = 1, with event_ready held at 1 and the chip
otherwise idle. The first 4 of the 16 cycles pass before the decay's quadrant grants it,
that is, starts its record reads, and the other 12 after the grant.

Forced sweeps
-------------

A quadrant whose hits keep its banks busy still sweeps every bank at least once every
1,024 cycles. The times below are cycles of clk_core. Cycle 0 is the cycle at whose
closing edge hit_ready is first 1 after a core reset, or would be with ACCEPT = 1, so
that a hit offered in it is taken at that edge, and cycle n closes n edges later. All four quadrants keep the same
schedule.

An SRAM cycle is the cycle at whose end a bank SRAM samples its pins. A hit granted in
cycle g uses the bank SRAMs as follows: an implant reads its bank in SRAM cycle g + 1
and writes it in g + 3, and a decay reads the n records of its neighborhood that lie in
one bank in g + 1 to g + n.

Each bank has a sweep pointer. A sweep reads the record at the pointer and writes it
back, cleared if it has expired, and the pointer moves on after the write, or at once
when the record has not expired. A bank is free for a sweep in cycle c when its SRAM
cycle c + 1 is free, no sweep of it is in flight, none of the six oldest hits waiting in
its quadrant reads it, and no implant granted in cycle c - 1 has the address at its
pointer.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - cycle
     - what happens
   * - -2
     - every bank sweeps address 0. After that a bank sweeps again in the first cycle,
       at least 16 cycles after its last sweep, in which it is free for a sweep.
   * - 1022 + 1024 n (n = 0, 1, ...)
     - every bank falls due. A due bank also sweeps in any cycle in which its quadrant
       holds no hit and it is free for a sweep, however recent its last sweep. It stops
       being due once its pointer has moved.
   * - 1082 + 1024 n to 1085 + 1024 n
     - while any bank of the quadrant is due, none of its banks starts a sweep
   * - 1086 + 1024 n
     - if any bank is still due, the quadrant grants no decay and no implant from this
       cycle on, and starts one reserved sweep of all its due banks in the first cycle s
       in which each of its four banks has SRAM cycles s + 1 and s + 3 free, no sweep of
       it in flight, and no implant granted in cycle s - 1 to the address at its
       pointer. Waiting hits do not hold it. Hits are granted again from s + 1.
   * - 1087 + 1024 n
     - if the reserved sweep does not start in this cycle, one implant can still be
       granted in it
   * - s + 3
     - the reserved sweep writes every due bank at its pointer (A_WEN = 1, A_ADDR the
       pointer), and EXPIRED counts each record that it clears

A sweep that is not reserved gives way to the hits. It gives its write up when a hit
reads the bank in the same SRAM cycle, or when an implant to the address that it sweeps
is granted one cycle after the sweep, and its pointer then stays. So an idle quadrant
never delays a hit for a sweep, while a loaded one stops for a few cycles every 1,024.
At the ports a reserved sweep shows only as a later data word of a decay that waits in
its quadrant over those cycles, and as hit_ready falling earlier when the quadrant's
queue is full.

Registers
---------

APB3 with wait states: apb_pready stays 0 during the access phase until the transfer
has crossed to the core clock and back. At the rated clocks this takes at most 4 wait
states, at most 6 when a core reset meets the transfer, and at most 7 when the access
phase starts within 3 pclk cycles after presetn rises. apb_pslverr is
1 for an unmapped address, a write to a read-only register, and a transfer that meets
a core reset. An erroring read returns 0, and an erroring write changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x44434301
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 ACCEPT: 0 holds hit_ready low; other bits read 0
   * - 0x008
     - WINDOW
     - RW
     - 1000
     - bits 30:0, coincidence window in microseconds; bit 31 reads 0
   * - 0x00C
     - EXPIRY
     - RW
     - 100000
     - bits 30:0, record lifetime in microseconds; bit 31 reads 0
   * - 0x010
     - STATUS
     - RO
     - 0
     - bit 0 CLEAR_DONE, bit 1 TIME_VALID (`now` has been loaded)
   * - 0x014
     - NOW
     - RO
     - 0
     - current `now`
   * - 0x020
     - HITS
     - RO
     - 0
     - implants and decays taken
   * - 0x024
     - MARKERS
     - RO
     - 0
     - time markers taken
   * - 0x028
     - LATE
     - RO
     - 0
     - late hits and markers
   * - 0x02C
     - PILEUPS
     - RO
     - 0
     - implants that were close to the stored record
   * - 0x030
     - EVENTS
     - RO
     - 0
     - data words taken at the event port
   * - 0x034
     - NO_CANDIDATE
     - RO
     - 0
     - decays that gave no data word
   * - 0x038
     - EXPIRED
     - RO
     - 0
     - records cleared by the expiry sweep

Counters wrap at 2^32. All other offsets are unmapped. HITS, MARKERS, LATE, NOW and
TIME_VALID take a word when it leaves the two-entry input buffer at the hit port, so up
to two words that the port has taken may not show yet. A new CONTROL, WINDOW or EXPIRY
applies to hits taken 8 or more cycles after the write completes in the core; for hits in
flight the old or the new value may apply. Software should change them only with
ACCEPT = 0 and the chip idle.

Resets
------

Each reset is asynchronous at assertion and is released in step with its own clock.
Both clocks run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low time
     - what it does
   * - rst_core_n alone
     - 3 pclk periods (75 ns)
     - clears the whole core: records (by the power-up clear), queues, words in
       flight, `now` and TIME_VALID, the round number, CONTROL, WINDOW and EXPIRY to
       their defaults, counters to 0. hit_ready and event_valid are 0 from the
       assertion until the power-up clear has finished. The APB side is not reset.
   * - presetn alone
     - 2 pclk periods (50 ns)
     - clears the APB slave. apb_pready and apb_pslverr are 0 during the reset. The
       core, its registers and the traffic are not affected.
   * - both
     - each its own
     - as the two above. An access phase that starts in the 3 pclk cycles after presetn
       rises may complete with apb_pslverr = 1 or normally while rst_core_n is low or
       in the 3 pclk cycles after it rises.

The core reset must last 3 pclk periods so that the APB side sees it and answers the
transfers that meet it.

APB transfer against a reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - rst_core_n low for 2 pclk cycles or more when the access phase starts
     - the transfer completes with apb_pslverr = 1
   * - rst_core_n asserted during the transfer, or less than 2 pclk cycles before it
     - the transfer completes with apb_pslverr = 1; or, if the core had already done
       the access, with apb_pslverr = 0 and the register's value for a read. A write
       that was done is then undone by the reset, which restores the defaults.
   * - access phase starting in the 3 pclk cycles after rst_core_n rises
     - may complete with apb_pslverr = 1, else normally
   * - presetn asserted during a transfer
     - the transfer is abandoned. A write may or may not take effect in the core, and
       never partly. Later transfers behave normally.
   * - first access after presetn rises
     - completes normally

hit_ready is 0 while rst_core_n is low, so no hit is taken by logic in reset; the
first hit after a core reset loads `now`. No APB transfer completes while presetn is
low.

Scan
----

In the shift mode (test_mode = 1, scan_en = 1) every flip-flop is on one of ten chains
and shifts on the rising edge of scan_clk, from scan_in[i] to scan_out[i]. Chains 0 to
7 lie in the quadrants, two each (quadrant q holds chains 2q and 2q+1), chain 8 holds
the top's clk_core registers and chain 9 its pclk registers. Both resets are held
released by test_mode, also as the APB side sees them, so no transfer ends with
apb_pslverr for a core reset while test_mode = 1. Chain lengths are given in the integration notes.
