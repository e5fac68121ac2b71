-- SIZES
const
  STAMPS: 8;                  -- timestamps count modulo STAMPS, as 2^32 on the chip
  HALF: 4;
  STEP: 2;                    -- largest advance of now per port word, as 2^30
  WINDOW: 1;
  LEDGER_SIZE: 3;             -- hits waiting or in flight
  FIFO_SIZE: 4;               -- one access per hit, one for the sweep

-- RULE SWITCHES
-- Each switch is true for the rule as the model checks it. The Makefile builds a copy with
-- one switch false and expects that copy to fail. REFERENCE_OLDEST and SERIAL_CLEAR are
-- not yet in the specification or the RTL. With REFERENCE_OLDEST false the model has the
-- specified sweep reference, which loses the pile-up flag of a waiting implant, and
-- SERIAL_CLEAR then makes no difference.
const
  SWEEP_HOLD: true;           -- no sweep is granted while an implant holds the record
  DECAY_HOLD: true;           -- no decay is granted while an implant holds the record
  YIELD: true;                -- a yielding sweep gives its write up to a later implant
  REFERENCE_HOLD: true;       -- ref stops following now while hits wait
  REFERENCE_OLDEST: true;     -- only the grant of the oldest waiting hit moves ref
  SERIAL_CLEAR: true;         -- a record that is younger than ref is never cleared

-- TYPES
type
  stamp_t: 0..STAMPS-1;
  offset_t: 0..STEP;          -- arrival at now - offset, late when offset > 0
  step_t: 1..STEP;
  slot_t: 0..LEDGER_SIZE-1;
  count_t: 0..LEDGER_SIZE;
  fifo_index_t: 0..FIFO_SIZE-1;
  fifo_count_t: 0..FIFO_SIZE;

  kind_t: enum { IMPLANT, DECAY, OTHER };
  phase_t: enum { WAITING, ISSUED, OWNING, WRITING };
  owner_t: enum { NOBODY, OWNER_IMPLANT, OWNER_SWEEP };

  record_t: record
    valid: boolean;
    pileup: boolean;
    ts: stamp_t;
  end;

  hit_t: record
    kind: kind_t;             -- OTHER is an implant to another record of the quadrant
    ts: stamp_t;
    late: boolean;
    phase: phase_t;
    result: record_t;         -- implant, once read
  end;

  access_t: record
    sweep: boolean;
    slot: slot_t;             -- hits only
    write: boolean;
  end;

  sweep_t: record
    phase: phase_t;           -- WAITING when idle
    forced: boolean;          -- write reserved, never dropped
    yielded: boolean;
    result: record_t;
  end;

-- STATE
-- Every timestamp is kept relative to now, so now itself is always 0.
var
  expiry: WINDOW..WINDOW+1;
  ref: stamp_t;
  chip: record_t;             -- the record in the bank SRAM
  shadow: record_t;           -- the same record had the last clear not happened
  owner: owner_t;
  owner_slot: slot_t;
  ledger: array [slot_t] of hit_t;   -- port order, oldest first
  ledger_count: count_t;
  fifo: array [fifo_index_t] of access_t;
  fifo_count: fifo_count_t;
  sweep: sweep_t;

-- ARITHMETIC
function diff(a: stamp_t; b: stamp_t): stamp_t;
begin
  return (a + STAMPS - b) % STAMPS;
end;

function later(a: stamp_t; b: stamp_t): boolean;
begin
  return diff(a, b) > 0 & diff(a, b) < HALF;
end;

function age(r: record_t): stamp_t;
begin
  return diff(0, r.ts);
end;

function implanted(old: record_t; t: stamp_t): record_t;
var
  result: record_t;
  d: stamp_t;
  close: boolean;
begin
  if !old.valid then
    result.valid := true;
    result.pileup := false;
    result.ts := t;
    return result;
  end;
  d := diff(t, old.ts);
  close := d <= WINDOW | diff(old.ts, t) <= WINDOW;
  if d >= HALF then
    result := old;
    result.pileup := old.pileup | close;
  else
    result.valid := true;
    result.pileup := close;
    result.ts := t;
  end;
  return result;
end;

function finds(r: record_t; t: stamp_t): boolean;
begin
  return r.valid & diff(t, r.ts) <= WINDOW;
end;

function expired(r: record_t; reference: stamp_t): boolean;
begin
  if !r.valid then
    return false;
  elsif SERIAL_CLEAR & diff(reference, r.ts) >= HALF then
    return false;
  end;
  return diff(reference, r.ts) > expiry;
end;

function same_record(a: record_t; b: record_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | (a.ts = b.ts & a.pileup = b.pileup);
end;

function same_find(a: record_t; b: record_t; t: stamp_t): boolean;
begin
  if finds(a, t) != finds(b, t) then
    return false;
  end;
  return !finds(a, t) | (a.ts = b.ts & a.pileup = b.pileup);
end;

-- LEDGER
function waiting_count(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < ledger_count then
      if ledger[i].phase = WAITING then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- An implant holds the record from its grant until its write is queued at the SRAM.
function implant_holds(): boolean;
begin
  return exists i: slot_t do
    i < ledger_count & ledger[i].kind = IMPLANT
    & (ledger[i].phase = ISSUED | ledger[i].phase = OWNING)
  end;
end;

function sweep_holds(): boolean;
begin
  return sweep.phase = ISSUED | sweep.phase = OWNING;
end;

function window_needs_bank(): boolean;
begin
  return exists i: slot_t do
    i < ledger_count & ledger[i].phase = WAITING & ledger[i].kind != OTHER
  end;
end;

function eligible(slot: slot_t): boolean;
var
  hit: hit_t;
begin
  if slot >= ledger_count then
    return false;
  end;
  hit := ledger[slot];
  if hit.phase != WAITING then
    return false;
  end;

  for i: slot_t do
    if i < slot then
      if ledger[i].phase = WAITING then
        if ledger[i].kind = DECAY | hit.kind = DECAY then
          return false;
        end;
        if hit.kind = IMPLANT & ledger[i].kind = IMPLANT then
          return false;
        end;
      end;
    end;
  end;

  if hit.kind = IMPLANT then
    return !implant_holds() & !(sweep_holds() & sweep.forced);
  elsif hit.kind = DECAY then
    return !DECAY_HOLD | !implant_holds();
  end;
  return true;
end;

procedure retire(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i + 1 < ledger_count then
      ledger[i] := ledger[i + 1];
    end;
  end;
  undefine ledger[ledger_count - 1];
  ledger_count := ledger_count - 1;
  for j: fifo_index_t do
    if j < fifo_count then
      if !fifo[j].sweep & fifo[j].slot > slot then
        fifo[j].slot := fifo[j].slot - 1;
      end;
    end;
  end;
  if owner = OWNER_IMPLANT then
    if owner_slot > slot then
      owner_slot := owner_slot - 1;
    end;
  end;
end;

procedure enqueue(is_sweep: boolean; slot: slot_t; write: boolean);
begin
  assert fifo_count < FIFO_SIZE "SRAM access queue overflow";
  fifo[fifo_count].sweep := is_sweep;
  if is_sweep then
    undefine fifo[fifo_count].slot;
  else
    fifo[fifo_count].slot := slot;
  end;
  fifo[fifo_count].write := write;
  fifo_count := fifo_count + 1;
end;

procedure dequeue();
begin
  for j: fifo_index_t do
    if j + 1 < fifo_count then
      fifo[j] := fifo[j + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

procedure end_sweep();
begin
  undefine sweep;
  sweep.phase := WAITING;
end;

-- SWEEP REFERENCE
-- ref follows now while no hit waits. A granted hit moves it to its timestamp when that is
-- later in serial order.
procedure follow_now();
begin
  if waiting_count() = 0 | !REFERENCE_HOLD then
    ref := 0;
  end;
end;

-- TIME
procedure shift_record(var r: record_t; k: step_t);
begin
  if r.valid then
    r.ts := diff(r.ts, k);
  end;
end;

procedure advance(k: step_t);
begin
  ref := diff(ref, k);
  shift_record(chip, k);
  shift_record(shadow, k);
  if sweep.phase = OWNING | sweep.phase = WRITING then
    shift_record(sweep.result, k);
  end;
  for i: slot_t do
    if i < ledger_count then
      ledger[i].ts := diff(ledger[i].ts, k);
      if ledger[i].kind = IMPLANT & (ledger[i].phase = OWNING | ledger[i].phase = WRITING) then
        shift_record(ledger[i].result, k);
      end;
    end;
  end;
end;

-- The port and the sweep keep every record and every waiting on-time hit younger than half
-- the timestamp range (the interface note asks a word every 2^30 and the sweep visits
-- every record within 2^18 cycles), so now never moves a stamp past HALF.
function stays_young(r: record_t; k: step_t): boolean;
begin
  return !r.valid | age(r) + k < HALF;
end;

function may_advance(k: step_t): boolean;
var
  ok: boolean;
begin
  ok := stays_young(chip, k) & stays_young(shadow, k) & diff(0, ref) + k < HALF;
  if sweep.phase = OWNING | sweep.phase = WRITING then
    ok := ok & stays_young(sweep.result, k);
  end;
  for i: slot_t do
    if i < ledger_count then
      if ledger[i].kind = IMPLANT & (ledger[i].phase = OWNING | ledger[i].phase = WRITING) then
        ok := ok & stays_young(ledger[i].result, k);
      end;
      ok := ok & diff(0, ledger[i].ts) + k < HALF;
    end;
  end;
  return ok;
end;

-- The shadow is dropped once no hit, waiting or later, can tell it from the cleared record.
procedure forget_shadow();
var
  visible: boolean;
begin
  if !chip.valid & shadow.valid then
    visible := age(shadow) <= WINDOW;
    for i: slot_t do
      if i < ledger_count then
        if ledger[i].kind != OTHER & diff(ledger[i].ts, shadow.ts) <= WINDOW then
          visible := true;
        end;
      end;
    end;
    if !visible then
      shadow := chip;
    end;
  end;
end;

-- START
ruleset extra: 0..1 do
  startstate "configuration"
  begin
    expiry := WINDOW + extra;
    ref := 0;
    chip.valid := false;
    undefine chip.pileup;
    undefine chip.ts;
    shadow := chip;
    owner := NOBODY;
    undefine owner_slot;
    undefine ledger;
    ledger_count := 0;
    undefine fifo;
    fifo_count := 0;
    end_sweep();
  end;
end;

-- PORT
ruleset kind: kind_t; offset: offset_t do
  rule "hit arrives"
    ledger_count < LEDGER_SIZE
  ==>
  begin
    ledger[ledger_count].kind := kind;
    ledger[ledger_count].ts := diff(0, offset);
    ledger[ledger_count].late := offset > 0;
    ledger[ledger_count].phase := WAITING;
    undefine ledger[ledger_count].result;
    ledger_count := ledger_count + 1;
  end;
end;

ruleset k: step_t do
  rule "now advances"
    may_advance(k)
  ==>
  begin
    advance(k);
    follow_now();
    forget_shadow();
  end;
end;

-- SCHEDULER
ruleset slot: slot_t do
  rule "grant hit"
    eligible(slot)
  ==>
  begin
    if later(ledger[slot].ts, ref)
       & (!REFERENCE_OLDEST | !exists i: slot_t do i < slot & ledger[i].phase = WAITING end) then
      ref := ledger[slot].ts;
    end;

    if ledger[slot].kind = OTHER then
      retire(slot);
    else
      if ledger[slot].kind = IMPLANT & sweep_holds() then
        cover "implant meets a yielding sweep" true;
        if YIELD then
          if sweep.phase = OWNING then
            owner := NOBODY;
            end_sweep();
          else
            sweep.yielded := true;
          end;
        end;
      end;
      ledger[slot].phase := ISSUED;
      enqueue(false, slot, false);
    end;

    follow_now();
    forget_shadow();
  end;
end;

ruleset forced: boolean do
  rule "grant sweep"
    sweep.phase = WAITING
    & (!SWEEP_HOLD | !implant_holds())
    & (forced | !window_needs_bank())
  ==>
  begin
    sweep.phase := ISSUED;
    sweep.forced := forced;
    sweep.yielded := false;
    enqueue(true, 0, false);
  end;
end;

-- PIPELINES
ruleset slot: slot_t do
  rule "implant write"
    slot < ledger_count & ledger[slot].kind = IMPLANT & ledger[slot].phase = OWNING
  ==>
  begin
    ledger[slot].phase := WRITING;
    enqueue(false, slot, true);
  end;
end;

rule "sweep write"
  sweep.phase = OWNING
==>
begin
  sweep.phase := WRITING;
  enqueue(true, 0, true);
end;

-- A hit read in the SRAM cycle of the write takes that cycle.
rule "sweep write dropped"
  sweep.phase = OWNING & !sweep.forced
==>
begin
  cover "yielding write dropped" true;
  owner := NOBODY;
  end_sweep();
end;

-- BANK SRAM
-- Accesses reach the record in the order in which they were queued. A message that the
-- state of the record does not expect is an error.
rule "bank access"
  fifo_count > 0
==>
var
  access: access_t;
  slot: slot_t;
  hit: hit_t;
  result: record_t;
  reference: record_t;
begin
  access := fifo[0];
  dequeue();

  if access.sweep then
    if !access.write then
      if sweep.yielded then
        end_sweep();
      else
        if owner = OWNER_IMPLANT then
          error "sweep read while an implant holds the record";
        end;
        sweep.phase := OWNING;
        sweep.result := chip;
        if expired(chip, ref) then
          sweep.result.valid := false;
          undefine sweep.result.pileup;
          undefine sweep.result.ts;
        end;
        owner := OWNER_SWEEP;
      end;
    else
      if owner != OWNER_SWEEP then
        error "sweep write to a record that the sweep does not hold";
      end;
      if !sweep.result.valid & chip.valid then
        for i: slot_t do
          if i < ledger_count then
            if ledger[i].kind = DECAY & !ledger[i].late & finds(chip, ledger[i].ts) then
              error "sweep clears a record that a waiting on-time decay would find";
            end;
          end;
        end;
        cover "sweep clears while a decay waits" exists i: slot_t do
          i < ledger_count & ledger[i].kind = DECAY end;
        cover "forced sweep clears" sweep.forced;
      end;
      chip := sweep.result;
      owner := NOBODY;
      end_sweep();
    end;

  else
    slot := access.slot;
    hit := ledger[slot];

    if hit.kind = IMPLANT & !access.write then
      if owner = OWNER_SWEEP then
        error "implant read while a sweep holds the record";
      elsif owner = OWNER_IMPLANT then
        error "implant read while another implant holds the record";
      end;
      for i: slot_t do
        if i < slot then
          if ledger[i].kind = IMPLANT then
            error "implant read before an older implant was written";
          end;
        end;
      end;
      result := implanted(chip, hit.ts);
      reference := implanted(shadow, hit.ts);
      if !hit.late then
        assert same_record(result, reference) "on-time implant result depends on the sweep";
      else
        cover "late implant result depends on the sweep" !same_record(result, reference);
      end;
      ledger[slot].result := result;
      ledger[slot].phase := OWNING;
      owner := OWNER_IMPLANT;
      owner_slot := slot;

    elsif hit.kind = IMPLANT then
      if owner != OWNER_IMPLANT | owner_slot != slot then
        error "implant write to a record that the implant does not hold";
      end;
      for i: slot_t do
        if i < slot then
          if ledger[i].kind = DECAY then
            error "implant written before an older decay read the record";
          end;
        end;
      end;
      chip := hit.result;
      shadow := chip;
      owner := NOBODY;
      undefine owner_slot;
      retire(slot);

    else
      if owner = OWNER_IMPLANT then
        error "decay read while an implant holds the record";
      end;
      for i: slot_t do
        if i < slot then
          if ledger[i].kind = IMPLANT then
            error "decay read before an older implant was written";
          end;
        end;
      end;
      if !hit.late then
        assert same_find(chip, shadow, hit.ts) "on-time decay result depends on the sweep";
        cover "on-time decay finds a swept record" finds(shadow, hit.ts) & owner = OWNER_SWEEP;
      end;
      retire(slot);
    end;
  end;

  forget_shadow();
end;

-- PROPERTIES
invariant "the shadow differs from the record only by a clear"
  chip.valid -> same_record(chip, shadow);

invariant "ref never runs ahead of a waiting on-time decay"
  forall i: slot_t do
    (i < ledger_count & ledger[i].kind = DECAY & ledger[i].phase = WAITING & !ledger[i].late)
      -> !later(ref, ledger[i].ts)
  end;

invariant "one implant holds the record at most"
  forall i: slot_t do forall j: slot_t do
    (i < ledger_count & j < ledger_count & i != j
      & ledger[i].kind = IMPLANT & (ledger[i].phase = ISSUED | ledger[i].phase = OWNING)
      & ledger[j].kind = IMPLANT & (ledger[j].phase = ISSUED | ledger[j].phase = OWNING)) -> false
  end end;
