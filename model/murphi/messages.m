-- Admission, spraying and reordering of one egress port, message by message

const
  SOURCES: 2;
  PLANES: 2;
  POOL: 3;
  SEQ_SPACE: 8;
  DROPS_PENDING: 1;
  WINDOW: POOL + DROPS_PENDING;
  LAG_LIMIT: SEQ_SPACE - WINDOW;

  -- fault switches
  MISSING_IF_INCOMPLETE: false;
  TIMEOUT_RETURNS_CREDIT: false;

type
  Source: scalarset(SOURCES);
  Plane: scalarset(PLANES);
  Slot: scalarset(POOL);
  Seq: 0..SEQ_SPACE - 1;
  Span: 1..SEQ_SPACE;
  Ahead: 0..SEQ_SPACE;
  Credits: 0..POOL + SOURCES;
  QueueIndex: 0..1;

  Request: enum { Quiet, Asking, Admitted };
  Phase: enum { Idle, Transit, Data };
  Bist: enum { BistIdle, BistWaiting, BistRunning };

  -- span is the number of grants of the source since the cell was stamped.
  -- Against ahead it tells whether the cell is still live after the
  -- sequence numbers have wrapped.
  Lane: record
    phase: Phase;
    seq: Seq;
    span: Span;
    slot: Slot;
  end;

  Tag: record
    valid: boolean;
    src: Source;
    seq: Seq;
    complete: boolean;
    serving: boolean;
    span: Span;
  end;

var
  -- sprayer
  request: array [Source] of Request;
  next_seq: array [Source] of Seq;
  lane: array [Source] of array [Plane] of Lane;

  -- admission
  credits: Credits;
  bist: Bist;

  -- reorder port
  expected: array [Source] of Seq;
  slot: array [Slot] of Tag;
  queue: array [QueueIndex] of Slot;
  queue_count: 0..2;

  -- ghost state, ahead is next_seq - expected without the wrap
  ahead: array [Source] of Ahead;
  drop_span: array [Source] of array [0..DROPS_PENDING - 1] of 0..SEQ_SPACE;

function offset(seq: Seq; base: Seq): Seq;
begin
  return (seq + SEQ_SPACE - base) % SEQ_SPACE;
end;

function live(src: Source; span: Span): boolean;
begin
  return span <= ahead[src];
end;

function drops_pending(src: Source): 0..DROPS_PENDING;
var count: 0..DROPS_PENDING;
begin
  count := 0;
  for i: 0..DROPS_PENDING - 1 do
    if drop_span[src][i] != 0 then count := count + 1; end;
  end;
  return count;
end;

function holds_expected(src: Source): boolean;
begin
  return exists i: Slot do
    slot[i].valid & !slot[i].serving & slot[i].src = src &
    slot[i].seq = expected[src] & (slot[i].complete | !MISSING_IF_INCOMPLETE)
  endexists;
end;

function holds_later(src: Source): boolean;
begin
  return exists i: Slot do
    slot[i].valid & !slot[i].serving & slot[i].src = src &
    offset(slot[i].seq, expected[src]) >= 1 &
    offset(slot[i].seq, expected[src]) < WINDOW
  endexists;
end;

function cells_held(): 0..POOL * 4;
var count: 0..POOL * 4;
begin
  count := 0;
  for s: Source do
    if request[s] = Admitted then count := count + 1; end;
    for k: Plane do
      if lane[s][k].phase = Transit then count := count + 1; end;
    end;
  end;
  for i: Slot do
    if slot[i].valid then count := count + 1; end;
  end;
  return count;
end;

-- stamp one more sequence number of src
procedure stamp(src: Source);
begin
  for k: Plane do
    if lane[src][k].phase != Idle then
      lane[src][k].span := lane[src][k].span + 1;
    end;
  end;
  for i: Slot do
    if slot[i].valid & !slot[i].serving & slot[i].src = src then
      slot[i].span := slot[i].span + 1;
    end;
  end;
  for i: 0..DROPS_PENDING - 1 do
    if drop_span[src][i] != 0 then
      drop_span[src][i] := drop_span[src][i] + 1;
    end;
  end;
  next_seq[src] := (next_seq[src] + 1) % SEQ_SPACE;
  ahead[src] := ahead[src] + 1;
end;

-- move the expected number of src on by one
procedure advance(src: Source);
begin
  expected[src] := (expected[src] + 1) % SEQ_SPACE;
  ahead[src] := ahead[src] - 1;
  for i: 0..DROPS_PENDING - 1 do
    if drop_span[src][i] > ahead[src] then
      drop_span[src][i] := 0;
    end;
  end;
end;

procedure free_lane(src: Source; k: Plane);
begin
  lane[src][k].phase := Idle;
  undefine lane[src][k].seq;
  undefine lane[src][k].span;
  undefine lane[src][k].slot;
end;

startstate "reset"
begin
  for s: Source do
    request[s] := Quiet;
    next_seq[s] := 0;
    expected[s] := 0;
    ahead[s] := 0;
    for k: Plane do
      free_lane(s, k);
    end;
    for i: 0..DROPS_PENDING - 1 do
      drop_span[s][i] := 0;
    end;
  end;
  for i: Slot do
    slot[i].valid := false;
    undefine slot[i].src;
    undefine slot[i].seq;
    undefine slot[i].complete;
    undefine slot[i].serving;
    undefine slot[i].span;
  end;
  undefine queue;
  queue_count := 0;
  credits := POOL;
  bist := BistIdle;
end;

-- sprayer and admission
ruleset s: Source do

  rule "request"
    request[s] = Quiet &
    exists k: Plane do lane[s][k].phase = Idle endexists
  ==>
  begin
    request[s] := Asking;
  end;

  rule "admission answer"
    request[s] = Asking
  ==>
  begin
    if credits > 0 & bist = BistIdle then
      credits := credits - 1;
      request[s] := Admitted;
    else
      request[s] := Quiet;
    end;
  end;

  -- Grants of a source wait while one of its cells in transit is LAG_LIMIT
  -- grants old. This stands for the age limit of a cell in the core.
  ruleset k: Plane do
    rule "grant"
      request[s] = Admitted & lane[s][k].phase = Idle &
      forall j: Plane do
        lane[s][j].phase = Transit -> lane[s][j].span < LAG_LIMIT
      endforall
    ==>
    begin
      lane[s][k].seq := next_seq[s];
      stamp(s);
      lane[s][k].phase := Transit;
      lane[s][k].span := 1;
      request[s] := Quiet;
    end;
  end;

  rule "grant with injected drop"
    request[s] = Admitted & drops_pending(s) < DROPS_PENDING &
    forall j: Plane do
      lane[s][j].phase = Transit -> lane[s][j].span < LAG_LIMIT
    endforall
  ==>
  var placed: boolean;
  begin
    cover "injected drop" true;
    stamp(s);
    credits := credits + 1;
    request[s] := Quiet;
    placed := false;
    for i: 0..DROPS_PENDING - 1 do
      if !placed & drop_span[s][i] = 0 then
        drop_span[s][i] := 1;
        placed := true;
      end;
    end;
  end;

end;

-- planes and reorder port
ruleset s: Source; k: Plane do

  rule "header"
    lane[s][k].phase = Transit
  ==>
  var free: boolean;
  var taken: Slot;
  begin
    assert bist != BistRunning "header during BIST";

    if offset(lane[s][k].seq, expected[s]) < WINDOW then
      assert live(s, lane[s][k].span) "stale cell stored";
      free := false;
      for i: Slot do
        if !free & !slot[i].valid then
          taken := i;
          free := true;
        end;
      end;
      assert free "header with no free slot";
      cover "cell overtakes an earlier one" offset(lane[s][k].seq, expected[s]) >= 1;
      slot[taken].valid := true;
      slot[taken].src := s;
      slot[taken].seq := lane[s][k].seq;
      slot[taken].complete := false;
      slot[taken].serving := false;
      slot[taken].span := lane[s][k].span;
      lane[s][k].phase := Data;
      lane[s][k].slot := taken;
    else
      -- late: beats discarded, credit returned
      assert !live(s, lane[s][k].span) "live cell dropped as late";
      cover "late cell dropped" true;
      credits := credits + 1;
      free_lane(s, k);
    end;
  end;

  rule "last data beat"
    lane[s][k].phase = Data
  ==>
  var i: Slot;
  begin
    i := lane[s][k].slot;
    assert slot[i].valid & !slot[i].complete & slot[i].src = s &
           slot[i].seq = lane[s][k].seq "data for a slot that does not wait for it";
    slot[i].complete := true;
    free_lane(s, k);
  end;

end;

ruleset i: Slot do
  rule "release"
    slot[i].valid & !slot[i].serving & slot[i].complete &
    slot[i].seq = expected[slot[i].src] & queue_count < 2
  ==>
  var src: Source;
  begin
    src := slot[i].src;
    assert slot[i].span = ahead[src] "released cell is not the expected one";
    cover "cell released while another leaves" queue_count = 1;
    slot[i].serving := true;
    undefine slot[i].seq;
    undefine slot[i].span;
    undefine slot[i].complete;
    advance(src);
    queue[queue_count] := i;
    queue_count := queue_count + 1;
  end;
end;

rule "egress last word"
  queue_count > 0
==>
var i: Slot;
begin
  i := queue[0];
  assert slot[i].valid & slot[i].serving "last word of a slot not in service";
  slot[i].valid := false;
  undefine slot[i].src;
  undefine slot[i].serving;
  credits := credits + 1;
  if queue_count = 2 then
    queue[0] := queue[1];
    undefine queue[1];
  else
    undefine queue[0];
  end;
  queue_count := queue_count - 1;
end;

ruleset s: Source do
  rule "timeout"
    !holds_expected(s) & holds_later(s)
  ==>
  begin
    cover "expected cell declared lost" true;
    advance(s);
    if TIMEOUT_RETURNS_CREDIT then
      credits := credits + 1;
    end;
  end;
end;

-- BIST
rule "BIST start"
  bist = BistIdle
==>
begin
  bist := BistWaiting;
end;

rule "BIST all back"
  bist = BistWaiting & credits = POOL
==>
begin
  assert forall i: Slot do !slot[i].valid endforall &
         forall s: Source do forall k: Plane do lane[s][k].phase = Idle endforall endforall
         "BIST starts over a stored or arriving cell";
  cover "BIST runs" true;
  bist := BistRunning;
end;

rule "BIST done"
  bist = BistRunning
==>
begin
  bist := BistIdle;
end;

invariant "credit conservation"
  credits + cells_held() = POOL;

invariant "no stranded slot"
  forall i: Slot do
    slot[i].valid & !slot[i].serving ->
      live(slot[i].src, slot[i].span) &
      offset(slot[i].seq, expected[slot[i].src]) < WINDOW
  endforall;

invariant "one cell a slot"
  forall s: Source do forall k: Plane do
    lane[s][k].phase = Data ->
      slot[lane[s][k].slot].valid & !slot[lane[s][k].slot].complete &
      slot[lane[s][k].slot].src = s &
      slot[lane[s][k].slot].seq = lane[s][k].seq &
      forall t: Source do forall j: Plane do
        (t != s | j != k) & lane[t][j].phase = Data -> lane[t][j].slot != lane[s][k].slot
      endforall endforall
  endforall endforall;

invariant "slots in service are queued once"
  forall i: Slot do
    (slot[i].valid & slot[i].serving) =
      ((queue_count >= 1 & queue[0] = i) | (queue_count = 2 & queue[1] = i))
  endforall &
  (queue_count = 2 -> queue[0] != queue[1]);

liveness "every slot is freed"
  forall i: Slot do !slot[i].valid endforall;
