-- Release pipeline of one reorder port, cycle by cycle

const
  SOURCES: 2;
  PLANES: 2;
  SLOTS: 3;
  SEQ_SPACE: 8;
  WINDOW: SLOTS;
  LAG_LIMIT: SEQ_SPACE - WINDOW;
  CELL_WORDS: 8;

  -- Data lands one row (a word in each of the four banks) at a time. Only
  -- the completion of a cell matters to the chooser.
  ROW_WORDS: 4;
  TIMEOUT: 2;
  EGRESS_CREDITS: 2;

  -- bypass switches
  LOAD_AT_LAST_WORD: true;
  REFILL_ON_MOVE: false;
  MASK_LAST_CHOICE: true;
  HEADER_WINS_EXPIRY: true;

type
  Source: 0..SOURCES - 1;
  Plane: 0..PLANES - 1;
  Slot: 0..SLOTS - 1;
  Seq: 0..SEQ_SPACE - 1;
  Word: 0..CELL_WORDS - 1;
  LaneChoice: 0..SOURCES * PLANES;
  SlotChoice: 0..SLOTS;

  Lane: record
    busy: boolean;
    seq: Seq;
  end;

  Tag: record
    valid: boolean;
    src: Source;
    seq: Seq;
    words: 0..CELL_WORDS;
    serving: boolean;
  end;

  Beat: record
    valid: boolean;
    last: boolean;
  end;

var
  -- sprayer and planes
  next_seq: array [Source] of Seq;
  lane: array [Source] of array [Plane] of Lane;
  credits: 0..SLOTS;

  -- slot tags and sequence state
  slot: array [Slot] of Tag;
  expected: array [Source] of Seq;
  timer: array [Source] of 0..TIMEOUT - 1;

  -- chooser
  ready: array [Slot] of boolean;
  last_choice: SlotChoice;
  next_valid: boolean;
  next_slot: Slot;
  turn: Source;

  -- egress stream
  current_valid: boolean;
  current_slot: Slot;
  current_word: Word;
  read_stage: Beat;
  port: Beat;
  egress_credits: 0..EGRESS_CREDITS;

  -- ghost state
  waited: array [Slot] of 0..2;
  age: array [Slot] of 0..3;

function offset(seq: Seq; base: Seq): Seq;
begin
  return (seq + SEQ_SPACE - base) % SEQ_SPACE;
end;

function eligible(i: Slot): boolean;
begin
  return slot[i].valid & !slot[i].serving & slot[i].words = CELL_WORDS &
         slot[i].seq = expected[slot[i].src];
end;

function serving(i: Slot): boolean;
begin
  return slot[i].valid & slot[i].serving;
end;

-- Renumber the sequence space of src so that its expected number is 0. All
-- comparisons are modulo SEQ_SPACE, so this only merges equivalent states.
procedure rotate(src: Source);
var base: Seq;
begin
  base := expected[src];
  expected[src] := 0;
  next_seq[src] := offset(next_seq[src], base);
  for k: Plane do
    if lane[src][k].busy then
      lane[src][k].seq := offset(lane[src][k].seq, base);
    end;
  end;
  for i: Slot do
    if slot[i].valid & !slot[i].serving & slot[i].src = src then
      slot[i].seq := offset(slot[i].seq, base);
    end;
  end;
end;

procedure clear_beat(var beat: Beat);
begin
  beat.valid := false;
  undefine beat.last;
end;

startstate "reset"
begin
  for s: Source do
    next_seq[s] := 0;
    expected[s] := 0;
    timer[s] := 0;
    for k: Plane do
      lane[s][k].busy := false;
      undefine lane[s][k].seq;
    end;
  end;
  credits := SLOTS;
  for i: Slot do
    slot[i].valid := false;
    undefine slot[i].src;
    undefine slot[i].seq;
    undefine slot[i].words;
    undefine slot[i].serving;
    ready[i] := false;
    waited[i] := 0;
    undefine age[i];
  end;
  last_choice := 0;
  next_valid := false;
  undefine next_slot;
  turn := 0;
  current_valid := false;
  undefine current_slot;
  undefine current_word;
  clear_beat(read_stage);
  clear_beat(port);
  egress_credits := 0;
end;

-- inputs of one cycle: a grant, a header, a row of data, an egress credit
ruleset grant: LaneChoice; header: LaneChoice; write: SlotChoice; credit: boolean do
rule "cycle"
  (grant = 0 |
     !lane[(grant - 1) / PLANES][(grant - 1) % PLANES].busy & credits > 0 &
     forall k: Plane do
       lane[(grant - 1) / PLANES][k].busy ->
         offset(next_seq[(grant - 1) / PLANES], lane[(grant - 1) / PLANES][k].seq) < LAG_LIMIT
     endforall) &
  (header = 0 | lane[(header - 1) / PLANES][(header - 1) % PLANES].busy) &
  (write = 0 |
     slot[write - 1].valid & !slot[write - 1].serving & slot[write - 1].words < CELL_WORDS) &
  (!credit | egress_credits < EGRESS_CREDITS)
==>
var
  new_slot: array [Slot] of Tag;
  new_expected: array [Source] of Seq;
  new_credits: 0..SLOTS;
  new_egress_credits: 0..EGRESS_CREDITS;
  room: boolean;
  chosen: boolean;
  pick: Slot;
  reading: boolean;
  hs: Source;
  hk: Plane;
  taken: boolean;
  at: Slot;
  arriving_expected: array [Source] of boolean;
  missing: boolean;
  later: boolean;
  advanced: array [Source] of boolean;
  old_ready: array [Slot] of boolean;
  old_last_choice: SlotChoice;
  old_next_valid: boolean;
begin
  new_slot := slot;
  new_expected := expected;
  new_credits := credits;
  new_egress_credits := egress_credits;
  old_ready := ready;
  old_last_choice := last_choice;
  old_next_valid := next_valid;
  for s: Source do
    advanced[s] := false;
    arriving_expected[s] := false;
  end;

  -- egress port
  if port.valid & port.last then
    new_credits := new_credits + 1;
  end;
  port := read_stage;

  -- egress read
  reading := current_valid & egress_credits > 0;
  for i: Slot do
    if !isundefined(age[i]) & age[i] = 3 & egress_credits > 0 then
      assert reading "port idles while a cell has waited";
    end;
  end;
  clear_beat(read_stage);
  if reading then
    new_egress_credits := new_egress_credits - 1;
    read_stage.valid := true;
    read_stage.last := current_word = CELL_WORDS - 1;
    if current_word = CELL_WORDS - 1 then
      assert slot[current_slot].valid & slot[current_slot].serving "read of a slot not in service";
      new_slot[current_slot].valid := false;
      undefine new_slot[current_slot].src;
      undefine new_slot[current_slot].serving;
      undefine age[current_slot];
      if LOAD_AT_LAST_WORD & next_valid then
        cover "cells back to back" true;
        current_slot := next_slot;
        current_word := 0;
        next_valid := false;
        undefine next_slot;
      else
        current_valid := false;
        undefine current_slot;
        undefine current_word;
      end;
    else
      current_word := current_word + 1;
    end;
  elsif !current_valid & next_valid then
    current_valid := true;
    current_slot := next_slot;
    current_word := 0;
    next_valid := false;
    undefine next_slot;
  end;
  if credit then
    new_egress_credits := new_egress_credits + 1;
  end;

  -- chooser, from the registered ready vector
  room := !old_next_valid | REFILL_ON_MOVE & !next_valid;
  chosen := false;
  if room then
    for pass: 0..1 do
      for i: Slot do
        if !chosen & old_ready[i] &
           !(MASK_LAST_CHOICE & old_last_choice = i + 1) &
           ((pass = 0) = (slot[i].src = turn)) then
          chosen := true;
          pick := i;
        end;
      end;
    end;
  end;
  last_choice := 0;
  cover "two sources ready at once"
    exists i: Slot do exists j: Slot do
      old_ready[i] & old_ready[j] & slot[i].src != slot[j].src
    endexists endexists;
  if chosen then
    assert slot[pick].valid & !slot[pick].serving "slot in service chosen again";
    assert eligible(pick) "chosen cell is not next in sequence";
    new_slot[pick].serving := true;
    undefine new_slot[pick].seq;
    undefine new_slot[pick].words;
    new_expected[slot[pick].src] := (expected[slot[pick].src] + 1) % SEQ_SPACE;
    advanced[slot[pick].src] := true;
    next_valid := true;
    next_slot := pick;
    last_choice := pick + 1;
    turn := (slot[pick].src + 1) % SOURCES;
  end;

  -- chooser latency
  for i: Slot do
    if eligible(i) & room & !chosen then
      waited[i] := waited[i] + 1;
      assert waited[i] < 2 "eligible cell not chosen within two cycles";
    end;
    if !eligible(i) then
      waited[i] := 0;
    end;
  end;

  for i: Slot do
    ready[i] := eligible(i);
  end;

  -- header
  if header != 0 then
    hs := (header - 1) / PLANES;
    hk := (header - 1) % PLANES;
    if offset(lane[hs][hk].seq, expected[hs]) < WINDOW then
      assert offset(next_seq[hs], lane[hs][hk].seq) <= offset(next_seq[hs], expected[hs])
             "stale cell stored";
      taken := false;
      for i: Slot do
        if !taken & !slot[i].valid then
          taken := true;
          at := i;
        end;
      end;
      assert taken "header with no free slot";
      new_slot[at].valid := true;
      new_slot[at].src := hs;
      new_slot[at].seq := lane[hs][hk].seq;
      new_slot[at].words := 0;
      new_slot[at].serving := false;
      if lane[hs][hk].seq = expected[hs] then
        arriving_expected[hs] := true;
        cover "header meets a full timer" timer[hs] = TIMEOUT - 1;
      end;
    else
      assert offset(next_seq[hs], lane[hs][hk].seq) > offset(next_seq[hs], expected[hs])
             "live cell dropped as late";
      new_credits := new_credits + 1;
      cover "late cell dropped" true;
    end;
    lane[hs][hk].busy := false;
    undefine lane[hs][hk].seq;
  end;

  -- data
  if write != 0 then
    new_slot[write - 1].words := slot[write - 1].words + ROW_WORDS;
  end;

  -- timers
  for s: Source do
    missing := !(HEADER_WINS_EXPIRY & arriving_expected[s]) &
      !exists i: Slot do
        slot[i].valid & !slot[i].serving & slot[i].src = s & slot[i].seq = expected[s]
      endexists;
    later := exists i: Slot do
        slot[i].valid & !slot[i].serving & slot[i].src = s &
        offset(slot[i].seq, expected[s]) >= 1 & offset(slot[i].seq, expected[s]) < WINDOW
      endexists;
    if missing & later then
      if timer[s] = TIMEOUT - 1 then
        cover "timer expires" true;
        assert !advanced[s] "expected number advanced twice";
        new_expected[s] := (expected[s] + 1) % SEQ_SPACE;
        timer[s] := 0;
      else
        timer[s] := timer[s] + 1;
      end;
    else
      timer[s] := 0;
    end;
  end;

  -- grant
  if grant != 0 then
    lane[(grant - 1) / PLANES][(grant - 1) % PLANES].busy := true;
    lane[(grant - 1) / PLANES][(grant - 1) % PLANES].seq := next_seq[(grant - 1) / PLANES];
    next_seq[(grant - 1) / PLANES] := (next_seq[(grant - 1) / PLANES] + 1) % SEQ_SPACE;
    new_credits := new_credits - 1;
  end;

  -- port wait, counted from the cycle a cell is first eligible
  for i: Slot do
    if isundefined(age[i]) then
      if eligible(i) then
        age[i] := 1;
      end;
    elsif age[i] < 3 then
      age[i] := age[i] + 1;
    end;
  end;

  slot := new_slot;
  expected := new_expected;
  credits := new_credits;
  egress_credits := new_egress_credits;
  for s: Source do
    rotate(s);
  end;
end;
end;

function held(): 0..SOURCES * PLANES + SLOTS + 2;
var count: 0..SOURCES * PLANES + SLOTS + 2;
begin
  count := 0;
  for s: Source do
    for k: Plane do
      if lane[s][k].busy then count := count + 1; end;
    end;
  end;
  for i: Slot do
    if slot[i].valid then count := count + 1; end;
  end;
  if read_stage.valid & read_stage.last then count := count + 1; end;
  if port.valid & port.last then count := count + 1; end;
  return count;
end;

invariant "credit conservation"
  credits + held() = SLOTS;

invariant "one cell in service a slot"
  (next_valid -> serving(next_slot)) &
  (current_valid -> serving(current_slot)) &
  (next_valid & current_valid -> next_slot != current_slot);

invariant "no stranded slot"
  forall i: Slot do
    slot[i].valid & !slot[i].serving ->
      offset(slot[i].seq, expected[slot[i].src]) < WINDOW &
      offset(next_seq[slot[i].src], slot[i].seq) <=
        offset(next_seq[slot[i].src], expected[slot[i].src])
  endforall;

liveness "every slot is freed"
  forall i: Slot do !slot[i].valid endforall;
