const
  TAGS : 3;
  SLOTS : 2;
  TEXELS : 2;
  TEXTURE_CREDITS : 2;
  PARTITION_CREDITS : 2;
  RESETS : 1;
  STRAY_RETURNS : 1;

  LATE_CHANGE : false;

  -- false restores the rule that design review finding R4 or R5 replaced
  TEXTURE_RESET_WITH_CORE : true;
  LIVE_TAGS : true;

type
  Tag : scalarset(TAGS);
  Slot : scalarset(SLOTS);
  Need : 1..TEXELS;
  Count : 0..TEXELS;

  ReturnBeat : record
    tag : Tag;
    generation : boolean;
    last : boolean;
    stray : boolean;
  end;

  Beat : record
    slot : Slot;
    generation : boolean;
    need : Need;
    last : boolean;
  end;

  SlotState : enum { IDLE, FILLING, COMPLETE, DRAINING };

var
  in_reset : boolean;
  resets_left : 0..RESETS;

  -- top: splitter, context and router
  slot_busy : array[Slot] of boolean;
  live : array[Tag] of boolean;
  context_slot : array[Tag] of Slot;
  context_need : array[Tag] of Need;
  request_count : 0..TEXELS;
  request_tag : array[0..TEXELS-1] of Tag;
  fifo_count : 0..TEXTURE_CREDITS;
  fifo : array[0..TEXTURE_CREDITS-1] of ReturnBeat;
  credit_home : 0..TEXTURE_CREDITS;
  credit_wire : 0..TEXTURE_CREDITS;
  partition_credits : 0..PARTITION_CREDITS;
  dead_tag_error : boolean;

  -- texture unit
  texture_credits : 0..TEXTURE_CREDITS;
  outstanding : array[Tag] of boolean;
  outstanding_generation : array[Tag] of boolean;
  partial_sent : array[Tag] of boolean;
  strays_left : 0..STRAY_RETURNS;

  -- partition
  queue_count : 0..PARTITION_CREDITS;
  queue : array[0..PARTITION_CREDITS-1] of Beat;
  partition_credit_wire : 0..PARTITION_CREDITS;
  partition_credit_home : 0..PARTITION_CREDITS;
  state : array[Slot] of SlotState;
  count : array[Slot] of Count;
  drain_busy : boolean;
  drain_slot : Slot;
  slot_free_wire : array[Slot] of boolean;

  -- ghost generations
  tag_generation : array[Tag] of boolean;
  slot_generation : array[Slot] of boolean;
  filling_generation : array[Slot] of boolean;

-- a repeated return is sent only for a tag that stays free until the router has dropped it
function stray_queued(t : Tag) : boolean;
begin
  for i : 0..TEXTURE_CREDITS-1 do
    if i < fifo_count then
      if fifo[i].stray & fifo[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_return(tag : Tag; generation : boolean; last : boolean; stray : boolean);
begin
  assert fifo_count < TEXTURE_CREDITS "return beat finds no FIFO entry";
  fifo[fifo_count].tag := tag;
  fifo[fifo_count].generation := generation;
  fifo[fifo_count].last := last;
  fifo[fifo_count].stray := stray;
  fifo_count := fifo_count + 1;
end;

procedure pop_return();
begin
  for i : 0..TEXTURE_CREDITS-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  credit_wire := credit_wire + 1;
end;

procedure pop_beat();
begin
  for i : 0..PARTITION_CREDITS-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  partition_credit_wire := partition_credit_wire + 1;
end;

procedure free_tag(t : Tag);
begin
  live[t] := false;
  if LIVE_TAGS then
    undefine context_slot[t];
    undefine context_need[t];
  end;
end;

procedure send_slot_free(s : Slot);
begin
  assert !slot_free_wire[s] "second slot free before the first reaches the top";
  slot_free_wire[s] := true;
end;

procedure reset_core();
begin
  for s : Slot do
    slot_busy[s] := false;
    state[s] := IDLE;
    count[s] := 0;
    slot_free_wire[s] := false;
    undefine filling_generation[s];
  end;
  for t : Tag do
    live[t] := false;
    if LIVE_TAGS then
      undefine context_slot[t];
      undefine context_need[t];
    end;
  end;
  request_count := 0;
  undefine request_tag;
  fifo_count := 0;
  undefine fifo;
  credit_wire := 0;
  partition_credits := 0;
  queue_count := 0;
  undefine queue;
  partition_credit_wire := 0;
  drain_busy := false;
  undefine drain_slot;

  -- the texture unit side is reset with the core
  if TEXTURE_RESET_WITH_CORE then
    texture_credits := 0;
    for t : Tag do
      outstanding[t] := false;
      undefine outstanding_generation[t];
      undefine partial_sent[t];
    end;
  end;
end;

-- issue and sub-requests

ruleset s : Slot; t : Tag do
  rule "issue plain"
    !in_reset & request_count = 0 & !slot_busy[s] & !live[t] & !stray_queued(t)
  ==>
  begin
    slot_busy[s] := true;
    slot_generation[s] := !slot_generation[s];
    live[t] := true;
    tag_generation[t] := !tag_generation[t];
    context_slot[t] := s;
    context_need[t] := 1;
    request_tag[0] := t;
    request_count := 1;
  end;
end;

ruleset s : Slot; t0 : Tag; t1 : Tag do
  rule "issue offset"
    !in_reset & request_count = 0 & !slot_busy[s] & !live[t0] & !live[t1] & t0 != t1
    & !stray_queued(t0) & !stray_queued(t1)
  ==>
  begin
    slot_busy[s] := true;
    slot_generation[s] := !slot_generation[s];
    live[t0] := true;
    live[t1] := true;
    tag_generation[t0] := !tag_generation[t0];
    tag_generation[t1] := !tag_generation[t1];
    context_slot[t0] := s;
    context_slot[t1] := s;
    context_need[t0] := TEXELS;
    context_need[t1] := TEXELS;
    request_tag[0] := t0;
    request_tag[1] := t1;
    request_count := 2;
  end;
end;

rule "sub-request"
  !in_reset & request_count > 0
==>
var t : Tag;
begin
  t := request_tag[0];
  assert !outstanding[t] "sub-request for a tag the texture unit still holds";
  outstanding[t] := true;
  outstanding_generation[t] := tag_generation[t];
  partial_sent[t] := false;
  if request_count > 1 then
    request_tag[0] := request_tag[1];
  end;
  request_count := request_count - 1;
  undefine request_tag[request_count];
end;

-- texture unit returns

ruleset t : Tag; last : boolean do
  rule "return beat"
    outstanding[t] & texture_credits > 0 & (last | !partial_sent[t])
  ==>
  begin
    texture_credits := texture_credits - 1;
    if !in_reset then
      push_return(t, outstanding_generation[t], last, false);
    end;
    if last then
      outstanding[t] := false;
      undefine outstanding_generation[t];
      undefine partial_sent[t];
    else
      partial_sent[t] := true;
    end;
  end;
end;

ruleset t : Tag do
  rule "repeated return"
    !in_reset & strays_left > 0 & !live[t] & !outstanding[t] & texture_credits > 0
  ==>
  begin
    strays_left := strays_left - 1;
    texture_credits := texture_credits - 1;
    push_return(t, false, true, true);
  end;
end;

rule "texture credit"
  !in_reset & (credit_wire > 0 | credit_home > 0)
==>
begin
  if credit_home > 0 then
    credit_home := credit_home - 1;
  else
    credit_wire := credit_wire - 1;
  end;
  assert texture_credits < TEXTURE_CREDITS "texture unit receives a credit beyond the FIFO depth";
  texture_credits := texture_credits + 1;
end;

-- return router

rule "route"
  !in_reset & fifo_count > 0
  & (!LIVE_TAGS | live[fifo[0].tag] -> partition_credits > 0)
==>
var
  t : Tag;
  s : Slot;
begin
  t := fifo[0].tag;
  if LIVE_TAGS & !live[t] then
    assert fifo[0].stray "return of a live sub-request is dropped";
    dead_tag_error := true;
  else
    assert !isundefined(context_slot[t]) "return for a tag with no context";
    assert !fifo[0].stray "repeated return reaches a partition";
    assert fifo[0].generation = tag_generation[t] "return belongs to an earlier use of its tag";
    s := context_slot[t];
    assert partition_credits > 0 "beat sent without a partition credit";
    partition_credits := partition_credits - 1;
    queue[queue_count].slot := s;
    queue[queue_count].generation := slot_generation[s];
    queue[queue_count].need := context_need[t];
    queue[queue_count].last := fifo[0].last;
    queue_count := queue_count + 1;
    if fifo[0].last then
      free_tag(t);
    end;
  end;
  pop_return();
end;

rule "partition credit"
  !in_reset & (partition_credit_wire > 0 | partition_credit_home > 0)
==>
begin
  if partition_credit_home > 0 then
    partition_credit_home := partition_credit_home - 1;
  else
    partition_credit_wire := partition_credit_wire - 1;
  end;
  assert partition_credits < PARTITION_CREDITS "router receives a partition credit beyond the queue depth";
  partition_credits := partition_credits + 1;
end;

-- partition merge and drain

rule "merge"
  !in_reset & queue_count > 0 & !drain_busy
==>
var s : Slot;
begin
  s := queue[0].slot;
  -- with the late change the slot is free while it drains, and none of its rows is drained
  -- before the drain ends
  assert !drain_busy | s != drain_slot "beat merged into a slot before its drain ends";
  switch state[s]
  case IDLE:
    state[s] := FILLING;
    count[s] := 0;
    filling_generation[s] := queue[0].generation;
  case FILLING:
  else
    error "beat for a slot that is complete or draining";
  end;
  assert queue[0].generation = filling_generation[s] "beat of another gather merged into a filling slot";
  if queue[0].last then
    count[s] := count[s] + 1;
    if count[s] = queue[0].need then
      state[s] := COMPLETE;
    end;
  end;
  pop_beat();
end;

ruleset s : Slot do
  rule "drain start"
    !in_reset & !drain_busy & state[s] = COMPLETE
  ==>
  begin
    for t : Tag do
      if live[t] then
        assert !(outstanding[t] & context_slot[t] = s) "slot completes with a sub-request outstanding";
      end;
    end;
    drain_busy := true;
    drain_slot := s;
    count[s] := 0;
    undefine filling_generation[s];
    if LATE_CHANGE then
      state[s] := IDLE;
      send_slot_free(s);
    else
      state[s] := DRAINING;
    end;
  end;
end;

rule "drain end"
  !in_reset & drain_busy
==>
begin
  if !LATE_CHANGE then
    assert state[drain_slot] = DRAINING "drain ends on a slot that is not draining";
    state[drain_slot] := IDLE;
    send_slot_free(drain_slot);
  end;
  drain_busy := false;
  undefine drain_slot;
end;

ruleset s : Slot do
  rule "slot free"
    !in_reset & slot_free_wire[s]
  ==>
  begin
    assert slot_busy[s] "slot free for a slot the top holds free";
    for t : Tag do
      if live[t] then
        assert context_slot[t] != s "slot freed with a live tag";
      end;
    end;
    slot_free_wire[s] := false;
    slot_busy[s] := false;
  end;
end;

-- core reset

rule "reset asserted"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  reset_core();
end;

rule "reset released"
  in_reset
==>
begin
  in_reset := false;
  credit_home := TEXTURE_CREDITS;
  partition_credit_home := PARTITION_CREDITS;
end;

-- checks

invariant "texture credits conserved"
  texture_credits + fifo_count + credit_wire + credit_home <= TEXTURE_CREDITS;

invariant "partition credits conserved"
  partition_credits + queue_count + partition_credit_wire + partition_credit_home <= PARTITION_CREDITS;

invariant "outstanding sub-request has a live tag"
  forall t : Tag do outstanding[t] -> live[t] end;

invariant "busy slot is known to the top"
  forall s : Slot do state[s] != IDLE -> slot_busy[s] end;

liveness "every gather completes and drains"
  resets_left = 0 & !in_reset & request_count = 0 & fifo_count = 0 & queue_count = 0 & !drain_busy
  & forall s : Slot do !slot_busy[s] & !slot_free_wire[s] end
  & forall t : Tag do !live[t] end;

startstate
begin
  in_reset := false;
  resets_left := RESETS;
  undefine context_slot;
  undefine context_need;
  for s : Slot do
    slot_generation[s] := false;
  end;
  for t : Tag do
    tag_generation[t] := false;
  end;
  reset_core();
  texture_credits := 0;
  for t : Tag do
    outstanding[t] := false;
    undefine outstanding_generation[t];
    undefine partial_sent[t];
  end;
  credit_home := TEXTURE_CREDITS;
  partition_credit_home := PARTITION_CREDITS;
  strays_left := STRAY_RETURNS;
  dead_tag_error := false;
end;
