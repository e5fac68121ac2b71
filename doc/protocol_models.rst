Protocol models
===============

We check the quadrant's bank protocol with two Murphi models, run by rumur. The record
model follows the messages that reach one record: implant read and write, decay read,
sweep read and write. The pipeline model follows one quadrant cycle by cycle through the
issue window, the stages G, R, A and W of the four bank pipelines, the decay evaluator
and the event queue. Both are kept at the smallest size at which the requests collide,
and both are built and run by ``make model``.

Record model
------------

The model holds one record of a bank SRAM and every request that can reach it. Hits
wait in port order and are implants to the record, decays whose neighborhood holds it,
or implants to another record of the quadrant, which only move the sweep reference.
One sweep at a time is in flight, either yielding or forced. The SRAM serves the
accesses in the order in which they were queued, and the grant rules decide that order
(a read is queued at the grant, a write once the read has returned). Any order that the
grant rules allow is explored, so the model covers every timing of the pipeline and
more.

Time is kept relative to `now`, so `now` is always 0 and an advance shifts every
timestamp. Timestamps count modulo 8, with half the range (4) standing for 2^31. `now`
moves by 1 or 2 per step, and a hit arrives on time or up to 2 late. The chip never
reads a record or a waiting hit that is older than half the range (the plan, Age limit
and Time hold), so the model stops `now` before it would move a stamp past 4, and
leaves out what the chip does with such records.

The record answers each message according to its state. A message that the state does
not expect stops the run with an error.

.. list-table::
   :header-rows: 1

   * - message
     - record free
     - an implant holds it
     - the sweep holds it
   * - implant read
     - the implant holds the record
     - error
     - error (the sweep must have yielded)
   * - implant write
     - error
     - accepted from the holder, which frees the record
     - error
   * - decay read
     - accepted
     - error
     - accepted
   * - sweep read
     - the sweep holds the record
     - error
     - not possible, one sweep at a time
   * - sweep write
     - error
     - error
     - accepted from the holder, which frees the record

A sweep that yielded before its read ends at the read and takes nothing.

Next to the record the model keeps a shadow, the record as it would be had the last
clear not happened. The checks are:

- Ownership. Every message fits the table above, and at most one implant holds the
  record.
- Data. An on-time implant writes the same record, and an on-time decay finds the same
  candidate, whether it reads the record or the shadow. The sweep never clears a record
  that a waiting on-time decay would find.
- Order. An implant or a decay reads only after every older implant has written, and
  an implant writes only after every older decay has read.
- Sweep reference. ref never runs ahead of a waiting on-time decay.

The grant rules are those of the plan, at the level of one record. An implant or a sweep
is in flight from its grant until its write is queued at the SRAM. An implant waits for
an implant in flight and for a forced sweep in flight. A decay goes only when no older
hit waits, and it waits for an implant in flight. A sweep waits for an implant in
flight, and a yielding sweep also for a waiting hit that needs the bank. An implant
granted while a yielding sweep has not written makes the sweep give its write up. A
yielding write may also be dropped at any time, which stands for a hit read that takes
its SRAM cycle. The sweep reference follows the plan, with the two rules described
under Findings.

.. list-table:: Record model sizes
   :header-rows: 1

   * - item
     - model
   * - timestamps
     - modulo 8, WINDOW = 1
   * - EXPIRY
     - 1 or 2 (two start states)
   * - hits waiting or in flight
     - 3
   * - sweeps in flight
     - 1, yielding or forced
   * - SRAM access queue
     - 4

Left out: the cycle timing (covered by the free access order), the 16-cycle spacing of
yielding sweeps, the sweep pointer, the energy field and every other record.

Pipeline model
--------------

One rule of the model is one clock cycle. The inputs of the cycle are rule parameters:
the word at the hit port, event_ready, whether a finishing decay found a candidate,
a forced sweep falling due, and the bank in which a yielding sweep starts. The
pipeline registers R, A and W of each bank hold the kind, the row and, for an implant,
the pixel. The reservation table is not stored. It follows from the registers, since
the write of stage A takes SRAM cycle c+1, the write of stage R cycle c+2 and a decay of
age a reads in cycle c+1 every bank with more than a reads.

All decays are at the center of a neighborhood inside the quadrant, so every decay reads
one record in bank 0, two in banks 1 and 2 and four in bank 3, row k-1 of a bank in its
k-th read. Implants go to four records:

.. list-table::
   :header-rows: 1

   * - pixel
     - 0
     - 1
     - 2
     - 3
   * - bank
     - 0
     - 1
     - 1
     - 3
   * - row
     - 0
     - 0
     - 1
     - 3

Bank 1 holds two records that the window can hold at once, bank 0 has the decay's only
read and bank 3 its last. Bank 0 keeps its sweep pointer, which steps between pixel 0
and an idle record. A sweep of bank 1 takes pixel 1 and one of bank 3 takes pixel 3, so
each meets an implant at its own address and bank 1 also one at another address.

The rules are those of the plan as the RTL implements them:

- Issue window. Decays go only from the head, implants may pass older implants to
  other pixels, and the oldest eligible entry wins. Nothing goes while a forced sweep
  is pending.
- Slots. An implant needs SRAM cycles c+1 and c+3, a decay its read cycles in every
  bank. A yielding sweep's write cycle counts as free for a hit, whose read then drops
  the write.
- In-flight compare. An implant waits for an implant or a forced sweep in stage R at
  its address, a decay for an implant in stage R in any bank it reads, and a sweep for
  an implant in stage R at its pointer.
- Yield. An implant granted to the address of a yielding sweep in stage R takes the
  sweep's write away.
- Decay credit. A decay needs a place in the event queue or the output register after
  one is kept for every decay in flight, and a decay without a word gives its place
  back when it completes. Decays are at least four cycles apart.
- Forced sweep. Once pending, it goes in all four banks as soon as every bank has SRAM
  cycles c+1 and c+3 free, no sweep in flight and no implant in stage R at its pointer.

Ghost counters give each implant the number of older implants to its pixel that have
not written, and each decay the same number for every pixel it reads. Each result word
carries the number of older decays whose word has not left. The checks are:

- Ownership. Each bank SRAM has one access per cycle, and stage R never reads a record
  whose write in stage A is still to come.
- Order. An implant reads after the older implants to its pixel have written. A decay
  reads a record after every older implant to it has written and before every younger
  one writes.
- Result order. Words leave in the order of their decays.
- Credit. The event queue never overflows.
- Progress. With event_ready high the hit queue never goes four cycles without a grant,
  except while a forced sweep is pending or in flight, and a pending forced sweep is
  granted within six cycles. A decay waiting for the four-cycle spacing is the longest
  wait, and a cover shows that it is reached. Rumur's own deadlock detection is on as
  well.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - RTL
   * - hit queue
     - 3
     - 8
   * - issue window
     - 3
     - 6
   * - event queue
     - 1 and the output register
     - EVENT_QUEUE_DEPTH (10) and the output register
   * - decays in flight
     - 2
     - 2
   * - implanted records
     - 4
     - 1,024 per quadrant
   * - decay reads per bank
     - 1, 2, 2, 4 (center decay)
     - 1, 2, 2, 4 or fewer at the edges
   * - yielding sweeps
     - one at a time, banks 0, 1 and 3, in any cycle
     - every bank, at most once per 16 cycles
   * - forced sweeps
     - due in any cycle with none pending or in flight
     - every 1,024 cycles

Left out, and why:

- Values. The pipeline model checks order only, and the record model checks the data
  of every order that the pipeline can produce.
- Edge and seam decays, which read fewer records per bank. Their slots are a subset of
  the center decay's, and the four-cycle spacing is checked as an invariant.
- A second yielding sweep in flight and yielding sweeps in bank 2, which holds no
  implanted record. With them the run did not end within five minutes (1.6 million
  states after 206 s, with 440,000 still queued). Sweeps in different banks do not
  share a slot, so the cut loses no collision in one bank.
- The 64-cycle phase in which a due bank sweeps only while the hit queue is empty. It
  is a yielding sweep, which the model already starts in any cycle.
- The pointer step on a dropped write whose record needed no write. The model keeps the
  pointer, which is the slower case.
- The RTL's implant grant in the second pending cycle of a forced sweep that cannot go
  yet. The plan states no such bypass, so the model leaves it out.
- The fall-through path of the hit queue, power-up clear, configuration changes and
  resets.

Rule switches
-------------

Every rule that the checks depend on has a switch at the top of its model. The Makefile
builds a copy of the model with one switch off and requires the run to end in the error
named here, so each check is seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 26

   * - model
     - switch
     - rule
     - error without it
   * - record
     - SWEEP_HOLD
     - a sweep waits for an implant in flight
     - sweep read while an implant holds the record
   * - record
     - DECAY_HOLD
     - a decay waits for an implant in flight
     - decay read while an implant holds the record
   * - record
     - YIELD
     - a yielding sweep gives its write up to a later implant
     - implant read while a sweep holds the record
   * - record
     - REFERENCE_HOLD
     - ref stops following `now` while hits wait
     - invariant: ref never runs ahead of a waiting on-time decay
   * - record
     - REFERENCE_OLDEST
     - only the grant of the oldest waiting hit moves ref
     - on-time implant result depends on the sweep
   * - record
     - SERIAL_CLEAR
     - a record younger than ref is never cleared
     - sweep clears a record that a waiting on-time decay would find
   * - pipeline
     - IMPLANT_COMPARE
     - in-flight compare for implants
     - two read-modify-writes in flight on one record
   * - pipeline
     - DECAY_HOLD
     - a decay waits for an implant in stage R
     - decay read before an older implant was written
   * - pipeline
     - POINTER_HOLD
     - a sweep waits for an implant in stage R at its pointer
     - two read-modify-writes in flight on one record
   * - pipeline
     - YIELD
     - a yielding sweep in stage R gives its write up to an implant at its address
     - two read-modify-writes in flight on one record
   * - pipeline
     - WRITE_DROP
     - a hit read drops the yielding write of its SRAM cycle
     - one SRAM cycle used by two accesses
   * - pipeline
     - CREDIT
     - decay credit
     - event queue overflow
   * - pipeline
     - CREDIT_RETURN
     - a decay without a word returns its credit
     - no progress for STALL_LIMIT cycles with event_ready high
   * - pipeline
     - FORCED_STOP
     - a pending forced sweep stops hit grants
     - pending forced sweep not granted within FORCED_WAIT cycles

Runs
----

``make model`` at the top of the repository (``make -C model/murphi``) translates each
model with rumur (--threads 2, deadlock detection on), compiles the verifier with
``cc -O2 -mcx16`` and runs it under ``timeout 300``. A model passes only with exit
status 0, a status block that reads "No error found" followed by the state count, and
every cover reached. A variant passes only when its run stops with the named error. A
time-out fails either way. Logs, generated C and verifiers are in build/murphi.

The figures below come from one run of ``make model`` after ``rm -rf build/murphi``,
with rumur v2025.02.02 and cc 12.4 on two threads. The whole target took 8 min 7 s, of
which the 16 runs took about six minutes and translating and compiling their verifiers
the rest. The state counts of the two models repeat exactly from run to run. Those of
the variants vary between runs, because the two threads reach an error in a different
order.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - run
     - result
     - states
     - seconds
   * - record
     - no error, every cover reached
     - 2,897,034
     - 49
   * - pipeline
     - no error, every cover reached
     - 719,098
     - 117
   * - record, SWEEP_HOLD off
     - expected error
     - 17,179
     - 0
   * - record, DECAY_HOLD off
     - expected error
     - 45,363
     - 1
   * - record, YIELD off
     - expected error
     - 38,141
     - 0
   * - record, REFERENCE_HOLD off
     - expected error
     - 82
     - 0
   * - record, REFERENCE_OLDEST off
     - expected error
     - 1,385,369
     - 20
   * - record, SERIAL_CLEAR off
     - expected error
     - 882,481
     - 13
   * - pipeline, IMPLANT_COMPARE off
     - expected error
     - 5,056
     - 0
   * - pipeline, DECAY_HOLD off
     - expected error
     - 4,525
     - 0
   * - pipeline, POINTER_HOLD off
     - expected error
     - 11,234
     - 0
   * - pipeline, YIELD off
     - expected error
     - 2,499
     - 0
   * - pipeline, WRITE_DROP off
     - expected error
     - 509
     - 0
   * - pipeline, CREDIT off
     - expected error
     - 849,205
     - 122
   * - pipeline, CREDIT_RETURN off
     - expected error
     - 308,667
     - 28
   * - pipeline, FORCED_STOP off
     - expected error
     - 42,346
     - 2

We also saw the run script fail on bad input: a five-second limit on the pipeline model,
a variant with the wrong expected error, and a pass run of a model with a switch off.

No liveness property is checked. Progress is covered by the bounded waits above and by
rumur's deadlock detection.

Findings
--------

Sweep reference and a waiting implant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record model finds that the specified sweep reference can clear a record that a
waiting on-time implant is close to. The outcome table in the Order section of the
interface note promises that a hit's result is the same whether the sweep ran first or
not. The plan argues this for decays, and it
holds for them because nothing is granted ahead of a decay. An implant, however, can be
passed by a younger implant to another pixel, whose grant moves ref past the waiting
implant's timestamp. A trace of the model, with WINDOW = EXPIRY = 1 and time in model
units (a run may print another trace of the same kind):

#. Implants I1 and I2 to pixel P arrive at time 0. `now` moves to 2 while they wait.
#. I1 is granted and writes P with timestamp 0.
#. A forced sweep of P's bank is granted.
#. An implant H to another pixel arrives at time 2 and is granted ahead of I2, so ref
   becomes 2.
#. The sweep reads P, finds (2 - 0) > EXPIRY and clears it.
#. I2 reads the cleared record and writes its own with pile-up 0. Without the sweep,
   I2 is within WINDOW of I1 and writes pile-up 1.

On the chip the implant waits only a few cycles, so this needs EXPIRY = WINDOW with
H one microsecond later than I2, or EXPIRY - WINDOW smaller than the time that I2 waits.
The interface note allows WINDOW = EXPIRY.

The plan and the RTL now hold two rules, which the record model checks together:

- ref moves to the timestamp of a granted hit only when that hit is the oldest entry of
  the hit queue. It still follows `now` while the queue is empty.
- A sweep clears a record by age only when (ref - ts) mod 2^32 is above EXPIRY and below
  2^31, because with the first rule a record written by a younger hit can be later than
  ref. (It also clears a record past the age limit, which the model never reaches.)

The second rule uses bit 31 of the difference that the write stage already forms. With
the first rule alone the model clears a record younger than ref (variant SERIAL_CLEAR).
Both rules are in the Expiry sweep section of the plan.

The sweep run of the chip bench holds a directed case, with WINDOW = EXPIRY = 100 in
quadrant 0. It is timed from the end of a power-up clear, so the bench needs no view
inside the chip. The forced sweep falls pending 1,088 cycles after the clear (1,024
cycles to fall due, then 64), and every bank sweeps once in the first cycle after the
clear, which leaves each pointer at address 1. The bench checks that the first hit of
the case is taken in the cycle in which hit_ready rises.

#. Center decays at bank-0 pixels, sent from the first cycle of hit_ready, need every
   bank and keep the hit queue non-empty, so no yielding sweep moves a pointer. They
   are granted every 4 cycles, and three time markers ahead of them put the last grant
   four cycles before the sweep falls pending. P is the bank-0 pixel at address 1,
   (0, 2), and Q is a bank-1 pixel away from it, (10, 11).
#. Right behind the decays, in three consecutive cycles, send implant J to P at time
   T - 100, implant I2 to P at time T and implant H to Q at time T + 1. J is granted
   three cycles before the forced sweep falls pending. I2 waits two cycles for J (stage
   R, then J's write slot), and H is granted in the first of them.
#. The forced sweep goes one cycle after it falls pending, once H's write slot in bank 1
   has passed, and reads P. Under the old rule ref is T + 1 by then, so the sweep clears
   J's record and I2 reads an empty record after the sweep's write.
#. Send a decay at P at time T + 1 once the queue has drained.

The interface note expects a data word with the pile-up flag (bit 116) set, PILEUPS
raised by one for I2 and EXPIRED unchanged. The old rule gives pile-up 0, PILEUPS
unchanged and EXPIRED raised by one, which is what the RTL before the fix shows in this
case. With the two rules ref stays at T - 100 until I2 is granted, and the result is the
expected one.

Decisions
~~~~~~~~~

- Sweeps and the in-flight compare. The plan says both that sweeps in flight hold a hit
  at the same address and that a sweep never holds up a hit. We follow the RTL: a
  forced sweep, whose write is reserved, holds an implant at its address. A yielding
  sweep holds nothing and gives its write up when an implant is granted to its address
  while it is in stage R, or when a hit read takes its write cycle. The models show
  that both are needed (variants YIELD and WRITE_DROP).
- Width of the in-flight compare. The plan holds a hit while any RMW in flight has its
  address. Stage R is enough, because a write in stage A holds SRAM cycle c+1, which
  every read granted now needs, and a write in stage W lands before such a read. The
  pipeline model checks this narrower rule.
- Decay credit counts the output register as a place. The plan speaks of the event
  queue alone, while the RTL allows EVENT_QUEUE_DEPTH + 1 decays and words. The model
  checks the RTL's count, which never overflows the queue.
- A decay is not held by a sweep in flight, and its read may take the write cycle of a
  yielding sweep. The record model shows that an on-time decay finds the same candidate
  either way.
