-- SIZES
const
  BANKS: 4;
  ROWS: 4;                    -- rows of the largest modelled bank
  PIXELS: 4;                  -- implant targets, see GEOMETRY
  QUEUE_DEPTH: 3;
  ISSUE_WINDOW: 3;
  EVENT_QUEUE_DEPTH: 1;
  DECAY_SPACING: 4;
  DECAY_DONE: 7;              -- cycle after the grant in which the result leaves the evaluator
  FORCED_WAIT: 6;             -- a pending forced sweep must be granted within this many cycles
  STALL_LIMIT: 4;             -- a decay waits up to three cycles for the spacing

-- RULE SWITCHES
-- Each switch is true for the rule as the model checks it. The Makefile builds a copy with
-- one switch false and expects that copy to fail.
const
  IMPLANT_COMPARE: true;      -- an implant waits for an implant or reserved sweep at its address
  DECAY_HOLD: true;           -- a decay waits for an implant in flight in a bank it reads
  POINTER_HOLD: true;         -- a sweep waits for an implant in flight at the pointer
  YIELD: true;                -- a yielding sweep gives its write up to an implant at its address
  WRITE_DROP: true;           -- a yielding sweep gives its write cycle up to a hit read
  CREDIT: true;               -- a decay needs a free place in the event queue or output register
  CREDIT_RETURN: true;        -- a decay without a word returns its place when it completes
  FORCED_STOP: true;          -- a pending forced sweep stops hit grants

-- TYPES
type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  pixel_t: 0..PIXELS-1;
  entry_t: 0..PIXELS;         -- an implant pixel, or PIXELS for the decay
  position_t: 0..QUEUE_DEPTH-1;
  occupancy_t: 0..QUEUE_DEPTH;
  pending_t: 0..QUEUE_DEPTH+3;
  ahead_t: 0..EVENT_QUEUE_DEPTH+3;
  slot_t: 0..3;               -- reservation k is SRAM cycle c+1+k in cycle c
  use_t: enum { FREE, READ, WRITE, SWEEP_WRITE, FORCED_WRITE };
  rmw_kind_t: enum { IMPLANT, OPPORTUNISTIC, FORCED };
  decay_slot_t: 0..1;
  event_slot_t: 0..EVENT_QUEUE_DEPTH-1;
  event_count_t: 0..EVENT_QUEUE_DEPTH;
  older_t: array [pixel_t] of pending_t;

  hit_t: record
    code: entry_t;
    rank: pending_t;          -- ghost, implant: older unwritten implants to its pixel
    older: older_t;           -- ghost, decay: the same for every pixel it reads
  end;

  rmw_t: record
    kind: rmw_kind_t;
    row: row_t;
    pixel: pixel_t;           -- implant
    rank: pending_t;          -- implant, ghost
    dropped: boolean;         -- yielding sweep without its write
  end;

  decay_t: record
    age: 1..DECAY_DONE;       -- age k reads row k-1 of every bank with k or more reads
    ahead: ahead_t;           -- ghost: older decays whose word has not left
    older: older_t;
  end;

-- STATE
var
  queue: array [position_t] of hit_t;
  occupancy: occupancy_t;
  hit_ready: boolean;

  stage_r: array [bank_t] of rmw_t;
  stage_a: array [bank_t] of rmw_t;
  stage_w: array [bank_t] of rmw_t;
  decay: array [decay_slot_t] of decay_t;

  pointer: 0..1;              -- sweep pointer of bank 0
  forced_pending: boolean;
  forced_wait: 0..FORCED_WAIT;

  events: array [event_slot_t] of ahead_t;   -- ghost order tag of each queued word
  event_count: event_count_t;
  out_valid: boolean;
  out_ahead: ahead_t;

  unwritten: older_t;         -- ghost
  kept: 0..EVENT_QUEUE_DEPTH+1;   -- places still held by finished decays without a word
  stall: 0..STALL_LIMIT;

-- GEOMETRY
-- The decay at the center reads one record in bank 0, two in banks 1 and 2 and four in
-- bank 3, row k-1 of a bank at age k. Implants go to four of these records:
--   pixel  0  1  2  3
--   bank   0  1  1  3
--   row    0  0  1  3
-- Bank 1 holds two records that the window can hold at once, and the only read of bank 0
-- and the last read of bank 3 meet an implanted record. Other rows are read and swept only.
function pixel_bank(p: pixel_t): bank_t;
begin
  if p = 0 then
    return 0;
  elsif p <= 2 then
    return 1;
  end;
  return 3;
end;

function pixel_row(p: pixel_t): row_t;
begin
  if p = 2 then
    return 1;
  elsif p = 3 then
    return 3;
  end;
  return 0;
end;

function pixel_at(b: bank_t; row: row_t): entry_t;
begin
  for p: pixel_t do
    if pixel_bank(p) = b & pixel_row(p) = row then
      return p;
    end;
  end;
  return PIXELS;
end;

function reads(b: bank_t): 1..4;
begin
  if b = 0 then
    return 1;
  elsif b = 3 then
    return 4;
  end;
  return 2;
end;

-- PIPELINE STATE
-- Helpers take a bank rather than a register, because rumur copies record arguments.
function r_busy(b: bank_t): boolean;
begin
  return !isundefined(stage_r[b].kind);
end;

function a_busy(b: bank_t): boolean;
begin
  return !isundefined(stage_a[b].kind);
end;

function w_busy(b: bank_t): boolean;
begin
  return !isundefined(stage_w[b].kind);
end;

function r_implant(b: bank_t): boolean;
begin
  return r_busy(b) & stage_r[b].kind = IMPLANT;
end;

-- The in-flight compare looks at stage R only. A write in stage A takes SRAM cycle c+1,
-- which every read granted now needs, and a write in stage W is done before such a read.
function r_locked_at(b: bank_t; row: row_t): boolean;
begin
  return r_busy(b) & stage_r[b].kind != OPPORTUNISTIC & stage_r[b].row = row;
end;

function pointer_hold(b: bank_t; row: row_t): boolean;
begin
  return POINTER_HOLD & r_implant(b) & stage_r[b].row = row;
end;

function sweep_busy(b: bank_t): boolean;
begin
  return (r_busy(b) & stage_r[b].kind != IMPLANT)
       | (a_busy(b) & stage_a[b].kind != IMPLANT)
       | (w_busy(b) & stage_w[b].kind != IMPLANT);
end;

function forced_in_flight(): boolean;
begin
  return exists b: bank_t do
    (r_busy(b) & stage_r[b].kind = FORCED)
    | (a_busy(b) & stage_a[b].kind = FORCED)
    | (w_busy(b) & stage_w[b].kind = FORCED)
  end;
end;

function decay_busy(d: decay_slot_t): boolean;
begin
  return !isundefined(decay[d].age);
end;

function decays_in_flight(): 0..2;
begin
  if decay_busy(0) & decay_busy(1) then
    return 2;
  elsif decay_busy(0) | decay_busy(1) then
    return 1;
  end;
  return 0;
end;

function recent_decay(): boolean;
begin
  return (decay_busy(0) & decay[0].age < DECAY_SPACING)
       | (decay_busy(1) & decay[1].age < DECAY_SPACING);
end;

function decay_completes(): boolean;
begin
  return (decay_busy(0) & decay[0].age = DECAY_DONE)
       | (decay_busy(1) & decay[1].age = DECAY_DONE);
end;

-- A decay in flight reads bank b in SRAM cycle c+1.
function decay_reads_next(b: bank_t): boolean;
begin
  return exists d: decay_slot_t do
    decay_busy(d) & decay[d].age + 1 <= reads(b)
  end;
end;

-- RESERVATION TABLE
-- The table is a function of the pipeline registers: the write of stage A comes in the
-- next SRAM cycle, the write of stage R one later, and a decay of age a reads row a of
-- each bank in the next SRAM cycle.
function write_use(kind: rmw_kind_t): use_t;
begin
  if kind = OPPORTUNISTIC then
    return SWEEP_WRITE;
  elsif kind = FORCED then
    return FORCED_WRITE;
  end;
  return WRITE;
end;

-- A decay read goes first, because it takes the cycle from a yielding sweep write.
function reserved(b: bank_t; k: slot_t): use_t;
begin
  for d: decay_slot_t do
    if decay_busy(d) then
      if decay[d].age + k + 1 <= reads(b) then
        return READ;
      end;
    end;
  end;
  if k = 0 & a_busy(b) then
    if !stage_a[b].dropped then
      return write_use(stage_a[b].kind);
    end;
  end;
  if k = 1 & r_busy(b) then
    if !stage_r[b].dropped then
      return write_use(stage_r[b].kind);
    end;
  end;
  return FREE;
end;

-- A hit read may take the write cycle of a yielding sweep.
function takeable(u: use_t): boolean;
begin
  return u = FREE | u = SWEEP_WRITE;
end;

-- SCHEDULER
function window_needs(b: bank_t): boolean;
begin
  for i: position_t do
    if i < occupancy & i < ISSUE_WINDOW then
      if queue[i].code = PIXELS then
        return true;
      elsif pixel_bank(queue[i].code) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function decay_places(): 0..2*EVENT_QUEUE_DEPTH+4;
begin
  if out_valid then
    return event_count + decays_in_flight() + kept + 1;
  end;
  return event_count + decays_in_flight() + kept;
end;

function decay_eligible(): boolean;
begin
  if recent_decay() | (FORCED_STOP & forced_pending) then
    return false;
  end;
  if CREDIT & decay_places() >= EVENT_QUEUE_DEPTH + 1 then
    return false;
  end;
  for b: bank_t do
    if DECAY_HOLD & r_implant(b) then
      return false;
    end;
    for k: slot_t do
      if k < reads(b) & !takeable(reserved(b, k)) then
        return false;
      end;
    end;
  end;
  return true;
end;

function implant_eligible(p: pixel_t): boolean;
var
  b: bank_t;
begin
  b := pixel_bank(p);
  return takeable(reserved(b, 0)) & takeable(reserved(b, 2))
       & (!IMPLANT_COMPARE | !r_locked_at(b, pixel_row(p)))
       & !(FORCED_STOP & forced_pending);
end;

-- The oldest eligible entry of the window, or occupancy when there is none.
function oldest_eligible(): occupancy_t;
var
  seen: array [pixel_t] of boolean;
  p: pixel_t;
begin
  for q: pixel_t do
    seen[q] := false;
  end;
  for i: position_t do
    if i < occupancy & i < ISSUE_WINDOW then
      if queue[i].code = PIXELS then
        if i = 0 & decay_eligible() then
          return 0;
        end;
        return occupancy;
      end;
      p := queue[i].code;
      if !seen[p] & implant_eligible(p) then
        return i;
      end;
      seen[p] := true;
    end;
  end;
  return occupancy;
end;

-- Bank 0 keeps its sweep pointer, which steps between an implanted and an idle record. In
-- banks 1 and 3 a sweep takes the record of pixel 1 or 3, so it meets an implant at its own
-- address and one at another address of bank 1. Bank 2 holds no implanted record and
-- takes no yielding sweep.
function sweep_row(b: bank_t): row_t;
begin
  if b = 0 then
    return pointer;
  elsif b = 3 then
    return 3;
  end;
  return 0;
end;

function opportunistic_in_flight(): boolean;
begin
  return exists b: bank_t do
    (r_busy(b) & stage_r[b].kind = OPPORTUNISTIC)
    | (a_busy(b) & stage_a[b].kind = OPPORTUNISTIC)
    | (w_busy(b) & stage_w[b].kind = OPPORTUNISTIC)
  end;
end;

-- One yielding sweep is in flight at a time.
function opportunistic_eligible(b: bank_t): boolean;
begin
  return b != 2 & !forced_pending & !opportunistic_in_flight()
       & reserved(b, 0) = FREE & !sweep_busy(b) & !window_needs(b)
       & !pointer_hold(b, sweep_row(b));
end;

function forced_ready(): boolean;
begin
  return forced_pending & forall b: bank_t do
    reserved(b, 0) = FREE & reserved(b, 2) = FREE & !sweep_busy(b)
    & !pointer_hold(b, sweep_row(b))
  end;
end;

function work_pending(): boolean;
begin
  return occupancy > 0;
end;

function sweep_bank(sweep: 1..3): bank_t;
begin
  if sweep = 3 then
    return 3;
  end;
  return sweep - 1;
end;

-- GHOST BOOKKEEPING
procedure implant_written(p: pixel_t);
var
  b: bank_t;
  read_at: 1..4;
begin
  assert unwritten[p] > 0 "implant written twice";
  unwritten[p] := unwritten[p] - 1;

  for i: position_t do
    if i < occupancy then
      if queue[i].code = PIXELS then
        if queue[i].older[p] = 0 then
          error "implant written before an older decay read the record";
        end;
        queue[i].older[p] := queue[i].older[p] - 1;
      elsif queue[i].code = p then
        assert queue[i].rank > 0 "implant write out of port order";
        queue[i].rank := queue[i].rank - 1;
      end;
    end;
  end;

  b := pixel_bank(p);
  if r_implant(b) then
    if stage_r[b].pixel = p then
      assert stage_r[b].rank > 0 "implant write out of port order";
      stage_r[b].rank := stage_r[b].rank - 1;
    end;
  end;
  if a_busy(b) then
    if stage_a[b].kind = IMPLANT & stage_a[b].pixel = p then
      assert stage_a[b].rank > 0 "implant write out of port order";
      stage_a[b].rank := stage_a[b].rank - 1;
    end;
  end;

  read_at := pixel_row(p) + 1;
  for d: decay_slot_t do
    if decay_busy(d) then
      if decay[d].older[p] > 0 then
        decay[d].older[p] := decay[d].older[p] - 1;
      elsif decay[d].age < read_at then
        error "implant written before an older decay read the record";
      end;
    end;
  end;
end;

procedure retire_order(ahead: ahead_t);
begin
  for e: event_slot_t do
    if e < event_count then
      if events[e] > ahead then
        events[e] := events[e] - 1;
      end;
    end;
  end;
  for d: decay_slot_t do
    if decay_busy(d) then
      if decay[d].ahead > ahead then
        decay[d].ahead := decay[d].ahead - 1;
      end;
    end;
  end;
  if out_valid then
    if out_ahead > ahead then
      out_ahead := out_ahead - 1;
    end;
  end;
end;

-- SRAM CYCLE
-- Checks the accesses that the SRAM samples at the end of the current cycle.
procedure sram_cycle();
var
  accesses: 0..4;
  row: row_t;
  p: entry_t;
begin
  for b: bank_t do
    accesses := 0;

    if r_busy(b) then
      if !stage_r[b].dropped then
        if a_busy(b) then
          if !stage_a[b].dropped & stage_a[b].row = stage_r[b].row then
            error "two read-modify-writes in flight on one record";
          end;
        end;
      end;
      accesses := accesses + 1;
      if stage_r[b].kind = IMPLANT then
        if stage_r[b].rank != 0 then
          error "implant read before an older implant to the pixel was written";
        end;
      end;
    end;

    if w_busy(b) then
      if !stage_w[b].dropped then
        accesses := accesses + 1;
        if stage_w[b].kind = IMPLANT then
          implant_written(stage_w[b].pixel);
        elsif b = 0 then
          if stage_w[b].row != pointer then
            error "sweep finished a record that the pointer has already left";
          end;
          pointer := 1 - pointer;
        end;
      end;
    end;

    for d: decay_slot_t do
      if decay_busy(d) then
        if decay[d].age <= reads(b) then
          accesses := accesses + 1;
          row := decay[d].age - 1;
          p := pixel_at(b, row);
          if p != PIXELS then
            if decay[d].older[p] != 0 then
              error "decay read before an older implant was written";
            end;
          end;
        end;
      end;
    end;

    if accesses > 1 then
      error "one SRAM cycle used by two accesses";
    end;
  end;
end;

procedure remove_entry(i: position_t);
begin
  for j: position_t do
    if j >= i & j + 1 < occupancy then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[occupancy - 1];
  occupancy := occupancy - 1;
end;

procedure start_rmw(var r: rmw_t; kind: rmw_kind_t; row: row_t);
begin
  r.kind := kind;
  r.row := row;
  r.dropped := false;
end;

-- START
startstate "reset"
begin
  undefine queue;
  occupancy := 0;
  hit_ready := true;
  undefine stage_r;
  undefine stage_a;
  undefine stage_w;
  undefine decay;
  pointer := 0;
  forced_pending := false;
  forced_wait := 0;
  undefine events;
  event_count := 0;
  out_valid := false;
  undefine out_ahead;
  for p: pixel_t do
    unwritten[p] := 0;
  end;
  kept := 0;
  stall := 0;
end;

-- CLOCK
-- One rule is one clock cycle. Its parameters are the inputs of the cycle: the word at
-- the hit port, event_ready, whether a finishing decay found a candidate, the forced
-- sweep falling due, and the bank that starts a yielding sweep (1 to 3 for banks 0, 1
-- and 3, 0 for none).
ruleset arrival: 0..PIXELS+1; ready: boolean; found: boolean; due: boolean;
        sweep: 0..3 do
  rule "cycle"
    (arrival = 0 | hit_ready)
    & (ready | out_valid)
    & (found | decay_completes())
    & (!due | (!forced_pending & !forced_in_flight()))
    & (sweep = 0 | opportunistic_eligible(sweep_bank(sweep)))
  ==>
  var
    start_occupancy: occupancy_t;
    granted: occupancy_t;
    granted_hit: hit_t;
    granted_any: boolean;
    new_r: array [bank_t] of rmw_t;
    new_decay: boolean;
    left: boolean;
    completed: boolean;
    word_ahead: ahead_t;
    b: bank_t;
    ahead: ahead_t;
  begin
    start_occupancy := occupancy;
    undefine new_r;
    new_decay := false;
    granted_any := false;

    sram_cycle();

    -- GRANTS
    if forced_ready() then
      for bank: bank_t do
        start_rmw(new_r[bank], FORCED, sweep_row(bank));
      end;
      forced_pending := false;
      forced_wait := 0;
    else
      granted := oldest_eligible();
      if granted < occupancy then
        granted_any := true;
        granted_hit := queue[granted];
        remove_entry(granted);
        if granted_hit.code = PIXELS then
          new_decay := true;
          cover "decay granted while the previous one is in flight" decays_in_flight() = 1;
        else
          b := pixel_bank(granted_hit.code);
          assert reserved(b, 2) = FREE "implant write slot not free";
          start_rmw(new_r[b], IMPLANT, pixel_row(granted_hit.code));
          new_r[b].pixel := granted_hit.code;
          new_r[b].rank := granted_hit.rank;
          cover "implant granted ahead of an older hit" granted > 0;
          if YIELD & r_busy(b) then
            if stage_r[b].kind = OPPORTUNISTIC & stage_r[b].row = new_r[b].row then
              cover "sweep yields its write to an implant" true;
              stage_r[b].dropped := true;
            end;
          end;
        end;
      end;
    end;

    if sweep != 0 then
      b := sweep_bank(sweep);
      assert isundefined(new_r[b].kind) "opportunistic sweep in a granted bank";
      start_rmw(new_r[b], OPPORTUNISTIC, sweep_row(b));
    end;

    -- A hit read in SRAM cycle c+1 takes the write cycle of a yielding sweep in stage A.
    if WRITE_DROP then
      for bank: bank_t do
        if a_busy(bank) then
          if stage_a[bank].kind = OPPORTUNISTIC & !stage_a[bank].dropped
             & (!isundefined(new_r[bank].kind) | new_decay | decay_reads_next(bank)) then
            cover "sweep write dropped for a decay read" new_decay | decay_reads_next(bank);
            cover "sweep write dropped for an implant read" !isundefined(new_r[bank].kind);
            stage_a[bank].dropped := true;
          end;
        end;
      end;
    end;

    -- EVENT PATH
    left := out_valid & ready;
    if left then
      if out_ahead != 0 then
        error "result left ahead of an older decay";
      end;
      out_valid := false;
      undefine out_ahead;
      retire_order(0);
    end;

    completed := false;
    for d: decay_slot_t do
      if decay_busy(d) then
        if decay[d].age = DECAY_DONE then
          completed := true;
          word_ahead := decay[d].ahead;
          undefine decay[d];
        end;
      end;
    end;
    if completed & !found then
      retire_order(word_ahead);
      if !CREDIT_RETURN then
        kept := kept + 1;
      end;
    end;

    if !out_valid & event_count > 0 then
      out_valid := true;
      out_ahead := events[0];
      for e: event_slot_t do
        if e + 1 < event_count then
          events[e] := events[e + 1];
        end;
      end;
      undefine events[event_count - 1];
      event_count := event_count - 1;
    end;
    if completed & found then
      if !out_valid then
        out_valid := true;
        out_ahead := word_ahead;
      else
        if event_count >= EVENT_QUEUE_DEPTH then
          error "event queue overflow";
        end;
        events[event_count] := word_ahead;
        event_count := event_count + 1;
      end;
    end;

    -- DECAYS IN FLIGHT
    for d: decay_slot_t do
      if decay_busy(d) then
        decay[d].age := decay[d].age + 1;
      end;
    end;
    if new_decay then
      ahead := decay_places() - kept;
      if decay_busy(0) then
        if decay_busy(1) then
          error "more than two decays in flight";
        end;
        decay[1].age := 1;
        decay[1].ahead := ahead;
        decay[1].older := granted_hit.older;
      else
        decay[0].age := 1;
        decay[0].ahead := ahead;
        decay[0].older := granted_hit.older;
      end;
    end;

    -- PIPELINE REGISTERS
    for bank: bank_t do
      stage_w[bank] := stage_a[bank];
      stage_a[bank] := stage_r[bank];
      stage_r[bank] := new_r[bank];
    end;

    -- FORCED SWEEP
    if due then
      forced_pending := true;
      forced_wait := 0;
    elsif forced_pending then
      if forced_wait + 1 >= FORCED_WAIT then
        error "pending forced sweep not granted within FORCED_WAIT cycles";
      end;
      forced_wait := forced_wait + 1;
    end;

    -- HIT PORT
    if arrival != 0 then
      if occupancy >= QUEUE_DEPTH then
        error "hit queue overflow";
      end;
      if arrival <= PIXELS then
        queue[occupancy].code := arrival - 1;
        queue[occupancy].rank := unwritten[arrival - 1];
        undefine queue[occupancy].older;
        unwritten[arrival - 1] := unwritten[arrival - 1] + 1;
      else
        queue[occupancy].code := PIXELS;
        undefine queue[occupancy].rank;
        queue[occupancy].older := unwritten;
      end;
      occupancy := occupancy + 1;
    end;
    hit_ready := QUEUE_DEPTH - start_occupancy >= 2;

    -- PROGRESS
    -- A forced sweep has its own bound, and the model lets one fall due in any cycle, far
    -- more often than every 1,024 cycles, so its cycles do not count as a stall.
    if granted_any | left | completed | forced_pending | forced_in_flight() then
      stall := 0;
    elsif work_pending() & ready then
      if stall + 1 >= STALL_LIMIT then
        error "no progress for STALL_LIMIT cycles with event_ready high";
      end;
      stall := stall + 1;
    end;
  end;
end;

-- PROPERTIES
invariant "credit covers every decay in flight"
  !CREDIT | decay_places() <= EVENT_QUEUE_DEPTH + 1;

invariant "decays in flight are at least DECAY_SPACING cycles apart"
  !(decay_busy(0) & decay_busy(1)) | decay[0].age + DECAY_SPACING <= decay[1].age
                                   | decay[1].age + DECAY_SPACING <= decay[0].age;

cover "every event queue entry in use" event_count = EVENT_QUEUE_DEPTH;
cover "forced sweeps in flight" exists b: bank_t do r_busy(b) & stage_r[b].kind = FORCED end;
cover "decay waits behind a pending forced sweep"
  forced_pending & occupancy > 0 & queue[0].code = PIXELS;
cover "hit queue full" occupancy = QUEUE_DEPTH;
cover "hit queue waits the longest allowed" stall = STALL_LIMIT - 1;
