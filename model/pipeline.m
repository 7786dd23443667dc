const
  HISTORY: 4;              -- cycles of update history seen by L5, the newest is the L7 register
  READ_REGISTER: 0;        -- 1 adds the optional read-data register at the banks
  STAGING: 10;             -- fire staging buffer entries
  HOLD_ABOVE: 2;           -- l2_hold while more records than this are staged
  SWEEP_URGENT: 4;         -- cycles after which a waiting sweep beats the pipelines, 0 never
  WAIT_LIMIT: 16;
  SWEEP_LIMIT: 16;
  CHECK_DATA: true;        -- set values, update history, bypass
  CHECK_STALLS: false;     -- fire staging, l2_hold
  COUNT_WAITS: false;      -- wait bounds at L2
  SWEEP_VISITS: false;
  LAG_MAX: 7;
  WAYS: 1;                 -- forwarding is by set, so one counter per set is enough here

  L3: 1;
  L4: 2 + READ_REGISTER;
  L5: 3 + READ_REGISTER;
  L6: 4 + READ_REGISTER;
  L7: 5 + READ_REGISTER;

type
  pipe_t: scalarset(2);
  bank_t: scalarset(2);         -- one set in each bank
  way_t: scalarset(WAYS);
  lag_t: 0..LAG_MAX;
  set_word_t: array [way_t] of lag_t;   -- updates this copy lacks, per way
  position_t: L3..L7;
  age_t: 1..HISTORY-1;

  item_t: record
    valid: boolean;
    sweep: boolean;
    bank: bank_t;
    way: way_t;                 -- undefined for the sweep and after L6
    data: set_word_t;           -- read data from the end of L3, the new set value from L6 on
  end;

  request_t: record
    valid: boolean;
    bank: bank_t;
    way: way_t;
    waited: 0..WAIT_LIMIT;
  end;

  update_record_t: record
    valid: boolean;
    bank: bank_t;
    data: set_word_t;
  end;

  bank_op_t: enum { IDLE, READ, WRITE };
  bank_register_t: record
    op: bank_op_t;
    data: set_word_t;           -- write data only
  end;

  sweep_state_t: record
    pending: boolean;
    bank: bank_t;
    waited: 0..SWEEP_LIMIT;
  end;

  grant_t: record
    valid: boolean;
    sweep: boolean;
  end;

var
  l2: array [pipe_t] of request_t;
  stage: array [pipe_t] of array [position_t] of item_t;
  history: array [age_t] of array [pipe_t] of update_record_t;   -- older L7 registers
  bank_register: array [bank_t] of bank_register_t;
  sram: array [bank_t] of set_word_t;
  writeback_next: array [bank_t] of boolean;    -- banks of L6, registered for the arbiter
  round_robin: pipe_t;
  staged: 0..STAGING;
  sweep: sweep_state_t;

-- HELPERS

function zero_word(): set_word_t;
var w: set_word_t;
begin
  for v: way_t do w[v] := 0; end;
  return w;
end;

function is_zero(w: set_word_t): boolean;
begin
  return forall v: way_t do w[v] = 0 end;
end;

function not_newer(a: set_word_t; b: set_word_t): boolean;
begin
  return forall v: way_t do a[v] >= b[v] end;
end;

procedure lag_one(var lag: lag_t);
begin
  if lag = LAG_MAX then
    error "copy of a set kept past the lag range";
  endif;
  lag := lag + 1;
end;

procedure age_word(var w: set_word_t; producer: item_t);
begin
  if producer.sweep then
    for v: way_t do
      lag_one(w[v]);
    endfor;
  else
    lag_one(w[producer.way]);
  endif;
end;

procedure clear_item(var it: item_t);
begin
  it.valid := false;
  undefine it.sweep;
  undefine it.bank;
  undefine it.way;
  undefine it.data;
end;

procedure clear_record(var r: update_record_t);
begin
  r.valid := false;
  undefine r.bank;
  undefine r.data;
end;

function other_pipe(p: pipe_t): pipe_t;
var o: pipe_t;
begin
  for q: pipe_t do
    if q != p then
      o := q;
    endif;
  endfor;
  return o;
end;

function other_bank(b: bank_t): bank_t;
var o: bank_t;
begin
  for c: bank_t do
    if c != b then
      o := c;
    endif;
  endfor;
  return o;
end;

-- CLOCK EDGE

ruleset new0: boolean; bank0: bank_t; way0: way_t;
        new1: boolean; bank1: bank_t; way1: way_t;
        sweep_new: boolean do
  rule "cycle"
    (sweep_new -> (SWEEP_VISITS & !sweep.pending))
    & (new0 | bank0 = sweep.bank)
    & (new1 | bank1 = sweep.bank)
  ==>
  var hold: boolean;
  var busy: array [bank_t] of boolean;
  var grant: array [pipe_t] of grant_t;
  var want: array [pipe_t] of boolean;
  var urgent: boolean;
  var slot_valid: boolean;
  var slot: pipe_t;
  var other: pipe_t;
  var input: 0..2;
  var fire: array [pipe_t] of boolean;
  var new_request: array [pipe_t] of boolean;
  var new_bank: array [pipe_t] of bank_t;
  var new_way: array [pipe_t] of way_t;
  var next_stage: array [pipe_t] of array [position_t] of item_t;
  var next_history: array [age_t] of array [pipe_t] of update_record_t;
  var next_register: array [bank_t] of bank_register_t;
  var updated: array [pipe_t] of boolean;
  var it: item_t;
  var matches: 0..2;
  var found: boolean;
  var fires: 0..2;
  var staged_sum: 0..STAGING + 2;
  begin
    -- every descriptor fires, the heaviest load on the staging buffer
    for p: pipe_t do
      fire[p] := CHECK_STALLS & stage[p][L6].valid & !stage[p][L6].sweep;
    endfor;
    input := 0;
    for p: pipe_t do
      if input = 0 then
        new_request[p] := new0;
        new_bank[p] := bank0;
        new_way[p] := way0;
      else
        new_request[p] := new1;
        new_bank[p] := bank1;
        new_way[p] := way1;
      endif;
      input := input + 1;
    endfor;

    -- L2 arbitration
    hold := staged > HOLD_ABOVE;
    for b: bank_t do
      if writeback_next[b] != exists p: pipe_t do stage[p][L7].valid & stage[p][L7].bank = b end then
        error "registered write-back banks disagree with L7";
      endif;
      busy[b] := writeback_next[b];
    endfor;
    for p: pipe_t do
      grant[p].valid := false;
      grant[p].sweep := false;
    endfor;

    -- Ties go to the pipeline that round robin favours, so that both pipelines stay interchangeable.
    slot_valid := false;
    undefine slot;
    urgent := SWEEP_URGENT > 0 & sweep.pending & sweep.waited >= SWEEP_URGENT;
    if urgent & !busy[sweep.bank] then
      slot_valid := true;
      slot := other_pipe(round_robin);
      if !l2[round_robin].valid then
        slot := round_robin;
      elsif !l2[slot].valid then
        slot_valid := true;
      elsif l2[round_robin].bank = sweep.bank & l2[slot].bank != sweep.bank then
        slot := round_robin;
      endif;
      busy[sweep.bank] := true;
    endif;

    for p: pipe_t do
      want[p] := l2[p].valid & !hold & !(slot_valid & p = slot);
      if want[p] then
        want[p] := !busy[l2[p].bank];
      endif;
    endfor;
    other := other_pipe(round_robin);
    if want[round_robin] & want[other] & l2[round_robin].bank = l2[other].bank then
      want[other] := false;
      round_robin := other;
    endif;
    for p: pipe_t do
      if want[p] then
        grant[p].valid := true;
        busy[l2[p].bank] := true;
      endif;
    endfor;

    -- The sweep never fires, so l2_hold does not stop it.
    if !slot_valid & sweep.pending & !busy[sweep.bank] then
      other := other_pipe(round_robin);
      if !l2[round_robin].valid then
        slot_valid := true;
        slot := round_robin;
      elsif !l2[other].valid then
        slot_valid := true;
        slot := other;
      endif;
    endif;
    if slot_valid then
      grant[slot].valid := true;
      grant[slot].sweep := true;
    endif;

    -- L3 to L7
    undefine next_stage;
    for p: pipe_t do
      clear_item(next_stage[p][L3]);
      if grant[p].valid then
        next_stage[p][L3].valid := true;
        next_stage[p][L3].sweep := grant[p].sweep;
        if grant[p].sweep then
          next_stage[p][L3].bank := sweep.bank;
        else
          next_stage[p][L3].bank := l2[p].bank;
          next_stage[p][L3].way := l2[p].way;
        endif;
      endif;

      updated[p] := false;
      for k: position_t do
        if k < L7 then
          it := stage[p][k];
          if it.valid then
            if k = L3 then
              if bank_register[it.bank].op != READ then
                error "L3 without its bank read";
              endif;
              if CHECK_DATA then
                it.data := sram[it.bank];
              endif;
            endif;

            if CHECK_DATA & k = L5 then
              found := false;
              matches := 0;
              for q: pipe_t do
                if stage[q][L7].valid & stage[q][L7].bank = it.bank then
                  it.data := stage[q][L7].data;
                  matches := matches + 1;
                  found := true;
                endif;
              endfor;
              for a: age_t do
                if !found then
                  for q: pipe_t do
                    if history[a][q].valid & history[a][q].bank = it.bank then
                      it.data := history[a][q].data;
                      matches := matches + 1;
                      found := true;
                    endif;
                  endfor;
                endif;
              endfor;
              if matches > 1 then
                error "two update records of one set in one cycle";
              endif;
            endif;

            if CHECK_DATA & k = L6 then
              found := false;
              matches := 0;
              for q: pipe_t do
                if stage[q][L7].valid & stage[q][L7].bank = it.bank then
                  it.data := stage[q][L7].data;
                  matches := matches + 1;
                  found := true;
                endif;
              endfor;
              if matches > 1 then
                error "two updates of the previous cycle match one set";
              endif;
              if !is_zero(it.data) then
                error "update applied to a value that lacks an earlier update";
              endif;
              it.data := zero_word();
              updated[p] := true;
            endif;
            if !CHECK_DATA & k = L6 then
              updated[p] := true;
            endif;
          endif;
          next_stage[p][k + 1] := it;
        endif;
      endfor;
    endfor;

    -- update history
    for a: age_t do
      for p: pipe_t do
        if a = 1 then
          clear_record(next_history[a][p]);
          if CHECK_DATA & stage[p][L7].valid then
            next_history[a][p].valid := true;
            next_history[a][p].bank := stage[p][L7].bank;
            next_history[a][p].data := stage[p][L7].data;
          endif;
        else
          next_history[a][p] := history[a - 1][p];
        endif;
      endfor;
    endfor;

    -- bank input registers and SRAM writes
    for b: bank_t do
      if CHECK_DATA & bank_register[b].op = WRITE then
        if !not_newer(sram[b], bank_register[b].data) then
          error "write-back replaces a newer value";
        endif;
        sram[b] := bank_register[b].data;
      endif;
      next_register[b].op := IDLE;
      undefine next_register[b].data;
    endfor;
    for p: pipe_t do
      if stage[p][L7].valid then
        if next_register[stage[p][L7].bank].op != IDLE then
          error "bank input register loaded twice in one cycle";
        endif;
        next_register[stage[p][L7].bank].op := WRITE;
        if CHECK_DATA then
          next_register[stage[p][L7].bank].data := stage[p][L7].data;
        endif;
      endif;
    endfor;
    for p: pipe_t do
      if next_stage[p][L3].valid then
        if next_register[next_stage[p][L3].bank].op != IDLE then
          error "bank input register loaded twice in one cycle";
        endif;
        next_register[next_stage[p][L3].bank].op := READ;
      endif;
    endfor;

    -- every other copy of an updated set now lacks the update
    for p: pipe_t do
      if CHECK_DATA & updated[p] then
        it := next_stage[p][L7];
        age_word(sram[it.bank], it);
        if next_register[it.bank].op = WRITE then
          age_word(next_register[it.bank].data, it);
        endif;
        for q: pipe_t do
          for k: position_t do
            if k > L3 & next_stage[q][k].valid & next_stage[q][k].bank = it.bank & !(q = p & k = L7) then
              age_word(next_stage[q][k].data, it);
            endif;
          endfor;
          for a: age_t do
            if next_history[a][q].valid & next_history[a][q].bank = it.bank then
              age_word(next_history[a][q].data, it);
            endif;
          endfor;
        endfor;
      endif;
    endfor;

    -- fire staging buffer drains one record a cycle
    fires := 0;
    for p: pipe_t do
      if fire[p] then
        fires := fires + 1;
      endif;
    endfor;
    staged_sum := staged + fires;
    if staged > 0 then
      staged_sum := staged_sum - 1;
    endif;
    if staged_sum > STAGING then
      error "fire staging buffer overflows";
    endif;
    staged := staged_sum;

    -- waits and new descriptors at L2
    for p: pipe_t do
      if grant[p].valid & !grant[p].sweep then
        l2[p].valid := false;
        undefine l2[p].bank;
        undefine l2[p].way;
        l2[p].waited := 0;
      elsif l2[p].valid then
        if l2[p].waited = WAIT_LIMIT then
          error "descriptor starved at L2";
        endif;
        if COUNT_WAITS then
          l2[p].waited := l2[p].waited + 1;
        endif;
      endif;
      if !l2[p].valid & new_request[p] then
        l2[p].valid := true;
        l2[p].bank := new_bank[p];
        l2[p].way := new_way[p];
        l2[p].waited := 0;
      endif;
    endfor;

    -- sweep visits the banks in turn
    if slot_valid then
      sweep.pending := false;
      sweep.bank := other_bank(sweep.bank);
      sweep.waited := 0;
    elsif sweep.pending then
      if sweep.waited = SWEEP_LIMIT then
        error "sweep starved at L2";
      endif;
      if COUNT_WAITS | (CHECK_STALLS & sweep.waited < SWEEP_URGENT) then
        sweep.waited := sweep.waited + 1;
      endif;
    elsif sweep_new then
      sweep.pending := true;
      sweep.waited := 0;
    endif;

    -- kind and way are dead once the update is made
    for p: pipe_t do
      if next_stage[p][L7].valid then
        undefine next_stage[p][L7].sweep;
        undefine next_stage[p][L7].way;
      endif;
    endfor;

    for b: bank_t do
      writeback_next[b] := exists p: pipe_t do next_stage[p][L7].valid & next_stage[p][L7].bank = b end;
    endfor;
    stage := next_stage;
    history := next_history;
    bank_register := next_register;
  end;
endruleset;

startstate
begin
  for p: pipe_t do
    l2[p].valid := false;
    undefine l2[p].bank;
    undefine l2[p].way;
    l2[p].waited := 0;
    for k: position_t do
      clear_item(stage[p][k]);
    endfor;
    for a: age_t do
      clear_record(history[a][p]);
    endfor;
  endfor;
  for b: bank_t do
    bank_register[b].op := IDLE;
    undefine bank_register[b].data;
    sram[b] := zero_word();
    writeback_next[b] := false;
  endfor;
  for p: pipe_t do
    round_robin := p;
  endfor;
  staged := 0;
  sweep.pending := false;
  for b: bank_t do
    sweep.bank := b;
  endfor;
  sweep.waited := 0;
end;

-- PROPERTIES

invariant "no update lost once its write-back lands"
  CHECK_DATA -> forall b: bank_t do
    ((forall p: pipe_t do !(stage[p][L7].valid & stage[p][L7].bank = b) end)
     & bank_register[b].op != WRITE) -> is_zero(sram[b])
  end;
