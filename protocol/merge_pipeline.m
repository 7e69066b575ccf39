const
  MACROS : 2;
  SLOTS : 2;
  ROWS : 2;
  LANES : 2;
  FAIR_WAIT : 2;
  FREE_GRANTS_FIRST : true;
  OFFSET_GATHERS : false;

  LATE_CHANGE : false;
  GRANT_VALID_ONLY : true;

  -- true selects the rule as first planned, which the model rejects
  PLAN_PORT_LOAD : false;
  PLAN_READ_BLOCK : false;
  PLAN_COMPLETE_CLEAR : false;

  -- 1 to 3 restore the rule that design review finding R1, R2 or R3 replaced
  REVIEW_CASE : 0;

type
  Macro : 0..MACROS-1;
  Slot : scalarset(SLOTS);
  Row : 0..ROWS-1;
  Lane : 0..LANES-1;
  Value : 1..3;
  Count : 0..MACROS;
  LaneSet : 1..(1 << LANES)-1;
  Lanes : array[Lane] of boolean;
  Data : array[Lane] of Value;

  Beat : record
    slot : Slot;
    macro : Macro;
    row : Row;
    lanes : Lanes;
    value : Value;
    last : boolean;
    offset : boolean;
  end;

  Stage : record
    valid : boolean;
    beat : Beat;
    forward : boolean;
    data : Data;
  end;

  Output : record
    valid : boolean;
    slot : Slot;
    row : Row;
  end;

  DrainState : enum { IDLE, WAITING, OWNING };

var
  head_valid : boolean;
  head : Beat;
  stage : array[Macro] of Stage;

  memory : array[Macro] of array[Slot] of array[Row] of Data;
  rd_out : array[Macro] of Data;
  rd_valid : array[Macro] of boolean;

  count : array[Slot] of Count;
  complete : array[Slot] of boolean;

  drain_state : DrainState;
  drain_slot : Slot;
  drain_row : Row;
  taken : array[Macro] of boolean;
  output : array[Macro] of Output;

  -- checkers and environment
  reference : array[Macro] of array[Slot] of array[Row] of Data;
  expected_row : array[Macro] of Row;
  port_slot : array[Macro] of Slot;
  written_last : array[Slot] of array[Macro] of boolean;
  grant_wait : array[Macro] of 0..FAIR_WAIT-1;
  stuck : 0..FAIR_WAIT;
  fair : boolean;
  allocated : array[Slot] of boolean;
  gather_offset : array[Slot] of boolean;
  returned : array[Slot] of array[Macro] of array[Row] of Lanes;
  finished : array[Slot] of array[Macro] of boolean;

function bit(x : 0..255; i : 0..7) : boolean;
begin
  return ((x >> i) & 1) = 1;
end;

function full(var lanes : Lanes) : boolean;
begin
  for l : Lane do
    if !lanes[l] then
      return false;
    end;
  end;
  return true;
end;

procedure copy_data(var target : Data; var source : Data);
begin
  for l : Lane do
    if isundefined(source[l]) then
      undefine target[l];
    else
      target[l] := source[l];
    end;
  end;
end;

procedure check_written(m : Macro; s : Slot; r : Row);
begin
  for l : Lane do
    if !isundefined(reference[m][s][r][l]) then
      assert !isundefined(memory[m][s][r][l]) "merge writes an unknown value over a returned lane";
      assert memory[m][s][r][l] = reference[m][s][r][l] "merge writes a value that is not the last returned";
    end;
  end;
end;

procedure merge_write(m : Macro; var beat : Beat; var source : Data);
begin
  for l : Lane do
    if beat.lanes[l] then
      memory[m][beat.slot][beat.row][l] := beat.value;
      reference[m][beat.slot][beat.row][l] := beat.value;
    elsif isundefined(source[l]) then
      undefine memory[m][beat.slot][beat.row][l];
    else
      memory[m][beat.slot][beat.row][l] := source[l];
    end;
  end;
  check_written(m, beat.slot, beat.row);
end;

procedure count_last(var beat : Beat);
var need : Count;
begin
  if beat.last then
    need := beat.offset ? MACROS : 1;
    assert count[beat.slot] < need "more last beats than sub-requests";
    count[beat.slot] := count[beat.slot] + 1;
    if count[beat.slot] = need then
      complete[beat.slot] := true;
    end;
  end;
end;

-- A freed slot takes beats of its next gather while it drains. A row counts as drained once
-- every port has taken it, and from selection until then no write may reach it.
procedure check_drained(var beat : Beat; selecting : boolean; pick : Slot);
begin
  if selecting & beat.slot = pick then
    error "merge writes a row that the drain has not taken";
  end;
  if drain_state != IDLE & beat.slot = drain_slot then
    assert drain_state = OWNING & beat.row < drain_row "merge writes a row that the drain has not taken";
  end;
end;

procedure free_slot(s : Slot);
begin
  allocated[s] := false;
  undefine gather_offset[s];
  undefine returned[s];
  undefine finished[s];
end;

procedure clear_completion(s : Slot);
begin
  count[s] := 0;
  complete[s] := false;
end;

function drain_blocks(partial : boolean; selecting : boolean) : boolean;
begin
  if drain_state = OWNING then
    return true;
  end;
  if selecting | drain_state = WAITING then
    return PLAN_READ_BLOCK -> partial;
  end;
  return false;
end;

function late_stall(var beat : Beat) : boolean;
begin
  if !LATE_CHANGE | drain_state = IDLE | beat.slot != drain_slot then
    return false;
  end;
  return drain_state = WAITING | beat.row >= drain_row;
end;

-- environment: allocation and return beats

ruleset s : Slot; offset : boolean do
  -- one gather at a time receives returns, to bound the state space
  rule "allocate"
    !allocated[s] & (OFFSET_GATHERS | !offset)
    & forall t : Slot do allocated[t] -> forall mm : Macro do finished[t][mm] end end
  ==>
  begin
    allocated[s] := true;
    gather_offset[s] := offset;
    for m : Macro do
      finished[s][m] := false;
      for r : Row do
        for l : Lane do
          returned[s][m][r][l] := false;
        end;
      end;
    end;
  end;
end;

-- every beat but a last one brings at least one new lane, to bound the beats per row
function beat_allowed(s : Slot; m : Macro; r : Row; set : LaneSet; last : boolean) : boolean;
var
  adds : boolean;
  done : boolean;
begin
  adds := false;
  done := true;
  for mm : Macro do
    if gather_offset[s] -> mm = m then
      for rr : Row do
        for l : Lane do
          if mm = m & rr = r & bit(set, l) then
            adds := adds | !returned[s][mm][rr][l];
          elsif !returned[s][mm][rr][l] then
            done := false;
          end;
        end;
      end;
    end;
  end;
  return last ? done : adds;
end;

ruleset s : Slot; m : Macro; r : Row; set : LaneSet; last : boolean do
  rule "return beat"
    !head_valid & allocated[s] & !finished[s][m] & beat_allowed(s, m, r, set, last)
  ==>
  var untouched : boolean;
  begin
    untouched := true;
    for l : Lane do
      untouched := untouched & !returned[s][m][r][l];
      if bit(set, l) then
        returned[s][m][r][l] := true;
      end;
    end;

    head_valid := true;
    head.slot := s;
    head.macro := m;
    head.row := r;
    for l : Lane do
      head.lanes[l] := bit(set, l);
    end;
    head.value := last ? 3 : (untouched ? 1 : 2);
    head.last := last;
    head.offset := gather_offset[s];

    if last then
      for mm : Macro do
        if gather_offset[s] -> mm = m then
          finished[s][mm] := true;
        end;
      end;
    end;
  end;
end;

-- grants may be withheld without limit until the register file turns fair, then never again
rule "fair grants"
  !fair
==>
begin
  fair := true;
end;

-- one clock cycle

ruleset grants : 0..(1 << MACROS)-1; pick : Slot do
  rule "clock"
    forall p : Macro do
      (GRANT_VALID_ONLY & bit(grants, p) -> output[p].valid)
      & (fair & output[p].valid & grant_wait[p] = FAIR_WAIT-1 -> bit(grants, p))
    end
    & ((drain_state = IDLE & exists s : Slot do complete[s] end) -> complete[pick])
  ==>
  var
    grant : array[Macro] of boolean;
    merge_access : array[Macro] of boolean;
    drain_access : array[Macro] of boolean;
    merged : array[Macro] of Data;
    read_row : Row;
    load_slot : Slot;
    load_row : Row;
    was_valid : array[Macro] of boolean;
    next_stage : array[Macro] of Stage;
    load : array[Macro] of boolean;
    transfer : array[Macro] of boolean;
    selecting : boolean;
    start_load : boolean;
    advance : boolean;
    progress : boolean;
    pending : boolean;
    old_state : DrainState;
    partial : boolean;
    busy : boolean;
    forward : boolean;
    m : Macro;
  begin
    old_state := drain_state;
    selecting := drain_state = IDLE & complete[pick];
    progress := false;
    pending := head_valid | drain_state != IDLE;
    for p : Macro do
      grant[p] := bit(grants, p);
      merge_access[p] := false;
      drain_access[p] := false;
      load[p] := false;
      transfer[p] := output[p].valid & grant[p];
      was_valid[p] := output[p].valid;
      next_stage[p].valid := false;
      pending := pending | stage[p].valid | output[p].valid;
    end;
    for s : Slot do
      pending := pending | complete[s];
    end;

    -- merge write stage
    for p : Macro do
      if stage[p].valid then
        assert drain_state = IDLE | stage[p].beat.slot != drain_slot "merge writes a slot under drain";
        if stage[p].forward then
          copy_data(merged[p], stage[p].data);
        else
          assert rd_valid[p] "merge takes rd_out in a cycle after no read";
          copy_data(merged[p], rd_out[p]);
        end;
        check_drained(stage[p].beat, selecting, pick);
        merge_write(p, stage[p].beat, merged[p]);
        copy_data(merged[p], memory[p][stage[p].beat.slot][stage[p].beat.row]);
        count_last(stage[p].beat);
        merge_access[p] := true;
        progress := true;
      end;
    end;

    -- merge read stage
    if head_valid then
      m := head.macro;
      partial := !full(head.lanes);
      busy := stage[m].valid;
      forward := busy & partial & stage[m].beat.slot = head.slot & stage[m].beat.row = head.row;
      if !drain_blocks(partial, selecting) & !late_stall(head) & (!busy | forward) then
        assert drain_state = IDLE | head.slot != drain_slot "merge takes a beat for a slot under drain";
        if partial then
          next_stage[m].valid := true;
          next_stage[m].beat := head;
          next_stage[m].forward := forward;
          if forward then
            copy_data(next_stage[m].data, merged[m]);
          else
            merge_access[m] := true;
          end;
        else
          check_drained(head, selecting, pick);
          merge_write(m, head, memory[m][head.slot][head.row]);
          count_last(head);
          merge_access[m] := true;
        end;
        head_valid := false;
        undefine head;
        progress := true;
      end;
    end;

    -- drain selection and first read
    if selecting then
      drain_slot := pick;
      if !PLAN_COMPLETE_CLEAR | LATE_CHANGE then
        clear_completion(pick);
      end;
      if LATE_CHANGE then
        free_slot(pick);
      end;
      if REVIEW_CASE = 1 then
        drain_state := OWNING;
        drain_row := 0;
        read_row := 0;
        for p : Macro do
          drain_access[p] := true;
          taken[p] := false;
        end;
      else
        drain_state := WAITING;
      end;
    elsif drain_state = WAITING & forall p : Macro do !stage[p].valid end then
      drain_state := OWNING;
      drain_row := 0;
      read_row := 0;
      for p : Macro do
        drain_access[p] := true;
        taken[p] := false;
      end;
    end;

    -- port loads and row steering
    if old_state = OWNING then
      start_load := drain_row = 0 & forall p : Macro do !output[p].valid & !taken[p] end;
      for p : Macro do
        if PLAN_PORT_LOAD then
          load[p] := !taken[p] & (grant[p] | start_load);
        else
          load[p] := !taken[p] & (!output[p].valid | grant[p]);
        end;
      end;

      if REVIEW_CASE = 2 then
        advance := exists p : Macro do load[p] end;
      else
        advance := forall p : Macro do taken[p] | load[p] end;
      end;

      load_slot := drain_slot;
      load_row := drain_row;
      for p : Macro do
        if load[p] then
          assert rd_valid[p] "port loads rd_out in a cycle after no read";
          for l : Lane do
            assert !isundefined(rd_out[p][l]) "port loads an unknown lane";
            assert rd_out[p][l] = reference[p][drain_slot][drain_row][l] "drained row differs from the merged returns";
          end;
          progress := true;
        end;
      end;

      read_row := drain_row;
      if advance then
        for p : Macro do
          undefine memory[p][drain_slot][drain_row];
          undefine reference[p][drain_slot][drain_row];
          taken[p] := false;
        end;
        if drain_row = ROWS-1 then
          drain_state := IDLE;
          undefine drain_slot;
          undefine drain_row;
          undefine taken;
        else
          drain_row := drain_row + 1;
          read_row := drain_row;
        end;
      else
        for p : Macro do
          taken[p] := taken[p] | load[p];
        end;
      end;

      for p : Macro do
        if REVIEW_CASE = 3 then
          drain_access[p] := exists q : Macro do grant[q] end;
        else
          drain_access[p] := true;
        end;
      end;
    end;

    -- write ports
    for p : Macro do
      if transfer[p] then
        if expected_row[p] = 0 then
          port_slot[p] := output[p].slot;
        end;
        assert output[p].slot = port_slot[p] "port leaves a slot before its last row";
        assert output[p].row = expected_row[p] "port writes a row out of order";
        expected_row[p] := (expected_row[p] + 1) % ROWS;
        if expected_row[p] = 0 then
          undefine port_slot[p];
        end;
        if output[p].row = ROWS-1 then
          written_last[output[p].slot][p] := true;
        end;
        progress := true;
      end;

      if load[p] then
        output[p].valid := true;
        output[p].slot := load_slot;
        output[p].row := load_row;
      elsif transfer[p] then
        output[p].valid := false;
        undefine output[p].slot;
        undefine output[p].row;
      end;
    end;

    -- slot free after the last row is written
    for s : Slot do
      if forall p : Macro do written_last[s][p] end then
        for p : Macro do
          written_last[s][p] := false;
        end;
        if !LATE_CHANGE then
          if PLAN_COMPLETE_CLEAR then
            clear_completion(s);
          end;
          free_slot(s);
        end;
      end;
    end;

    -- one access per macro
    for p : Macro do
      assert !(merge_access[p] & drain_access[p]) "merge and drain access one macro in one cycle";
      assert !(merge_access[p] & old_state = OWNING) "merge drives a macro that the drain owns";
    end;

    -- read data for the next cycle
    for p : Macro do
      if merge_access[p] & next_stage[p].valid & !next_stage[p].forward then
        copy_data(rd_out[p], memory[p][next_stage[p].beat.slot][next_stage[p].beat.row]);
        rd_valid[p] := true;
      elsif drain_access[p] & drain_state = OWNING then
        copy_data(rd_out[p], memory[p][drain_slot][read_row]);
        rd_valid[p] := true;
      else
        undefine rd_out[p];
        rd_valid[p] := false;
      end;
      stage[p] := next_stage[p];
      if !stage[p].valid then
        undefine stage[p];
        stage[p].valid := false;
      end;
    end;

    -- fairness and progress
    for p : Macro do
      grant_wait[p] := (fair & was_valid[p] & !grant[p]) ? grant_wait[p] + 1 : 0;
    end;
    progress := progress | drain_state != old_state;
    if fair & pending & !progress then
      stuck := stuck + 1;
      assert stuck < FAIR_WAIT "drain or merge makes no progress under fair grants";
    else
      stuck := 0;
    end;
  end;
end;

startstate
begin
  head_valid := false;
  undefine head;
  for p : Macro do
    undefine stage[p];
    stage[p].valid := false;
    undefine rd_out[p];
    rd_valid[p] := false;
    undefine output[p];
    output[p].valid := false;
    expected_row[p] := 0;
    grant_wait[p] := 0;
  end;
  undefine memory;
  undefine reference;
  undefine port_slot;
  for s : Slot do
    count[s] := 0;
    complete[s] := false;
    allocated[s] := false;
    for p : Macro do
      written_last[s][p] := false;
    end;
  end;
  undefine gather_offset;
  undefine returned;
  undefine finished;
  drain_state := IDLE;
  undefine drain_slot;
  undefine drain_row;
  undefine taken;
  stuck := 0;
  fair := !FREE_GRANTS_FIRST;
end;
