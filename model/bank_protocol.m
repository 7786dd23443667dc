const
  HISTORY: 4;              -- cycles an update record stays visible to L5
  READ_REGISTER: 0;        -- 1 adds the optional read-data register at the bank
  FORWARD_BY_SET: true;    -- false forwards only records of the same flow (by tag)
  SWEEP_URGENT: 16;        -- cycles after which a waiting sweep beats the pipelines, 0 never
  WAIT_LIMIT: 8;
  SWEEP_LIMIT: 21;         -- urgent wait plus the longest run of write-backs to the bank (5)
  LAG_MAX: 7;

  L5_AGE: 3 + READ_REGISTER;
  L6_AGE: 4 + READ_REGISTER;
  DEPTH: 7 + READ_REGISTER;     -- grants between a read and its write, one a cycle
  SWEEP: 2;
  WAIT_RANGE: 32;

type
  requester_t: 0..2;            -- pipeline 0, pipeline 1, sweep
  pipe_t: 0..1;
  flow_t: scalarset(2);         -- the two ways of the set
  lag_t: 0..LAG_MAX;
  set_word_t: array [flow_t] of lag_t;   -- updates this copy lacks, per way
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;

  message_t: enum { NONE, READ_COMMAND, READ_DATA, WRITE_BACK };
  phase_t: enum { COMMANDED, READING, WAIT_DATA, HAVE_DATA, MERGED, UPDATED, WRITING };
  bank_op_t: enum { IDLE, READ, WRITE };

  -- one read-modify-write from grant to write-back, kept in grant order
  transaction_t: record
    sweep: boolean;
    flow: flow_t;               -- undefined for the sweep
    phase: phase_t;
    age: 0..DEPTH;              -- cycles since grant
    message: message_t;         -- the message in flight for it
    due: 0..2;
    data: set_word_t;
    record_pending: boolean;    -- update record on its way to the history
    open_before: boolean;       -- older read-modify-writes were open at its read
    forwarded: boolean;         -- its input came from an update record
  end;

  update_record_t: record
    valid: boolean;
    sweep: boolean;
    flow: flow_t;
    data: set_word_t;
  end;

  requester_state_t: record
    waiting: boolean;
    flow: flow_t;
    waited: 0..WAIT_RANGE;
  end;

var
  requester: array [requester_t] of requester_state_t;
  round_robin: pipe_t;
  fifo: array [index_t] of transaction_t;
  count: count_t;
  bank_op: bank_op_t;
  bank_index: index_t;
  sram: set_word_t;
  history: array [0..HISTORY-1] of update_record_t;

-- HELPERS

function zero_word(): set_word_t;
var w: set_word_t;
begin
  for f: flow_t do w[f] := 0; end;
  return w;
end;

function is_zero(w: set_word_t): boolean;
begin
  return forall f: flow_t do w[f] = 0 end;
end;

function not_newer(a: set_word_t; b: set_word_t): boolean;
begin
  return forall f: flow_t do a[f] >= b[f] end;
end;

procedure lag_one(var lag: lag_t);
begin
  if lag = LAG_MAX then
    error "copy of the set kept past the lag range";
  endif;
  lag := lag + 1;
end;

procedure age_word(var w: set_word_t; sweep: boolean; flow: flow_t);
begin
  if sweep then
    for f: flow_t do
      lag_one(w[f]);
    endfor;
  else
    lag_one(w[flow]);
  endif;
end;

function has_data(t: transaction_t): boolean;
begin
  return t.phase != COMMANDED & t.phase != READING;
end;

function record_matches(r: update_record_t; t: transaction_t): boolean;
begin
  if !r.valid then
    return false;
  endif;
  if FORWARD_BY_SET | r.sweep | t.sweep then
    return true;
  endif;
  return r.flow = t.flow;
end;

function message_due_below(n: count_t): boolean;
begin
  return exists i: index_t do
    i < n & i < count & (fifo[i].record_pending | (fifo[i].message != NONE & fifo[i].due = 0))
  end;
end;

-- Every other copy of the set now lacks the update made by fifo[producer].
procedure apply_update(producer: index_t);
var sweep: boolean;
var flow: flow_t;
begin
  sweep := fifo[producer].sweep;
  if sweep then
    undefine flow;
  else
    flow := fifo[producer].flow;
  endif;

  age_word(sram, sweep, flow);
  for i: index_t do
    if i < count & i != producer & has_data(fifo[i]) then
      age_word(fifo[i].data, sweep, flow);
    endif;
  endfor;
  for k: 0..HISTORY-1 do
    if history[k].valid then
      age_word(history[k].data, sweep, flow);
    endif;
  endfor;
end;

procedure retire_head();
begin
  for i: index_t do
    if i + 1 < count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[count - 1];
  count := count - 1;
end;

procedure grant(r: requester_t);
var t: transaction_t;
begin
  if count = DEPTH then
    error "more grants in flight than the pipeline holds";
  endif;
  undefine t;
  t.sweep := r = SWEEP;
  if r != SWEEP then
    t.flow := requester[r].flow;
  endif;
  t.phase := COMMANDED;
  t.age := 0;
  t.message := READ_COMMAND;
  t.due := 1;
  t.record_pending := false;
  t.open_before := false;
  t.forwarded := false;
  fifo[count] := t;
  count := count + 1;
  requester[r].waiting := false;
  undefine requester[r].flow;
  requester[r].waited := 0;
end;

-- MESSAGE DELIVERY

ruleset i: index_t do
  -- Messages that arrive in one cycle are taken oldest transaction first. Their handlers
  -- share only the bank input register, which rejects a second load in either order.
  rule "deliver message"
    i < count & fifo[i].message != NONE & fifo[i].due = 0 & !message_due_below(i)
  ==>
  begin
    switch fifo[i].message
    case READ_COMMAND:
      if bank_op != IDLE then
        error "read command while the bank input register is already loaded";
      endif;
      if fifo[i].phase != COMMANDED then
        error "read command for a transaction that is not waiting for it";
      endif;
      bank_op := READ;
      bank_index := i;
      fifo[i].phase := READING;

    case READ_DATA:
      if fifo[i].phase != WAIT_DATA then
        error "read data for a transaction that is not waiting for it";
      endif;
      fifo[i].phase := HAVE_DATA;

    case WRITE_BACK:
      if bank_op != IDLE then
        error "write-back while the bank input register is already loaded";
      endif;
      if fifo[i].phase != UPDATED then
        error "write-back from a transaction that has not updated";
      endif;
      bank_op := WRITE;
      bank_index := i;
      fifo[i].phase := WRITING;
    endswitch;
    fifo[i].message := NONE;
    undefine fifo[i].due;
  end;

  rule "deliver update record"
    i < count & fifo[i].record_pending & !(fifo[i].message != NONE & fifo[i].due = 0) & !message_due_below(i)
  ==>
  begin
    if history[0].valid then
      error "two update records for one bank in one cycle";
    endif;
    history[0].valid := true;
    history[0].sweep := fifo[i].sweep;
    if !fifo[i].sweep then
      history[0].flow := fifo[i].flow;
    endif;
    history[0].data := fifo[i].data;
    fifo[i].record_pending := false;
  end;
endruleset;

-- CLOCK EDGE

ruleset request0: boolean; flow0: flow_t; request1: boolean; flow1: flow_t; sweep_request: boolean do
  rule "cycle"
    !message_due_below(DEPTH)
  ==>
  var request: array [pipe_t] of boolean;
  var flow: array [pipe_t] of flow_t;
  var busy: boolean;
  var chosen: 0..3;              -- 3 is no grant
  var t: transaction_t;
  var selected: boolean;
  begin
    request[0] := request0;
    request[1] := request1;
    flow[0] := flow0;
    flow[1] := flow1;

    -- bank operation
    if bank_op = READ then
      fifo[bank_index].open_before := bank_index > 0;
      fifo[bank_index].data := sram;
      fifo[bank_index].message := READ_DATA;
      fifo[bank_index].due := 1 + READ_REGISTER;
      fifo[bank_index].phase := WAIT_DATA;
    elsif bank_op = WRITE then
      if bank_index != 0 then
        error "write-back lands ahead of an older read";
      endif;
      if !not_newer(sram, fifo[0].data) then
        error "write-back replaces a newer value";
      endif;
      sram := fifo[0].data;
      retire_head();
    endif;
    bank_op := IDLE;
    undefine bank_index;

    -- L5 and L6
    for i: index_t do
      if i < count then
        t := fifo[i];
        if t.age = L5_AGE then
          if t.phase != HAVE_DATA then
            error "L5 without read data";
          endif;
          selected := false;
          for k: 0..HISTORY-1 do
            if !selected & record_matches(history[k], t) then
              t.data := history[k].data;
              t.forwarded := true;
              selected := true;
            endif;
          endfor;
          t.phase := MERGED;
          fifo[i] := t;
        elsif t.age = L6_AGE then
          if t.phase != MERGED then
            error "L6 without a merged set";
          endif;
          if record_matches(history[0], t) then
            t.data := history[0].data;
            t.forwarded := true;
          endif;
          if t.open_before & !t.forwarded then
            error "two read-modify-writes open on the set without forwarding";
          endif;
          if !is_zero(t.data) then
            error "read-modify-write does not see the newest value of its set";
          endif;
          fifo[i] := t;
          apply_update(i);
          fifo[i].data := zero_word();
          fifo[i].phase := UPDATED;
          fifo[i].message := WRITE_BACK;
          fifo[i].due := 2;
          fifo[i].record_pending := true;
        endif;
      endif;
    endfor;

    -- arbiter: write-backs, urgent sweep, round robin, sweep
    busy := exists i: index_t do
      i < count & fifo[i].message = WRITE_BACK & fifo[i].due = 1
    end;
    chosen := 3;
    if !busy then
      if requester[SWEEP].waiting & SWEEP_URGENT > 0 & requester[SWEEP].waited >= SWEEP_URGENT then
        chosen := SWEEP;
      elsif requester[0].waiting & requester[1].waiting then
        chosen := round_robin;
        round_robin := 1 - round_robin;
      elsif requester[0].waiting then
        chosen := 0;
      elsif requester[1].waiting then
        chosen := 1;
      elsif requester[SWEEP].waiting then
        chosen := SWEEP;
      endif;
    endif;
    if chosen != 3 then
      grant(chosen);
    endif;

    -- waits
    for r: requester_t do
      if requester[r].waiting then
        if r = SWEEP & requester[r].waited = SWEEP_LIMIT then
          error "sweep request starved";
        endif;
        if r != SWEEP & requester[r].waited = WAIT_LIMIT then
          error "pipeline request starved";
        endif;
        requester[r].waited := requester[r].waited + 1;
      endif;
    endfor;

    -- new requests into L2
    for p: pipe_t do
      if !requester[p].waiting & request[p] then
        requester[p].waiting := true;
        requester[p].flow := flow[p];
        requester[p].waited := 0;
      endif;
    endfor;
    if !requester[SWEEP].waiting & sweep_request then
      requester[SWEEP].waiting := true;
      requester[SWEEP].waited := 0;
    endif;

    -- time passes
    for i: index_t do
      if i < count then
        fifo[i].age := fifo[i].age + 1;
        if fifo[i].message != NONE then
          fifo[i].due := fifo[i].due - 1;
        endif;
      endif;
    endfor;
    for k := HISTORY - 1 to 1 by -1 do
      history[k] := history[k - 1];
    endfor;
    history[0].valid := false;
    undefine history[0].sweep;
    undefine history[0].flow;
    undefine history[0].data;
  end;
endruleset;

startstate
begin
  for r: requester_t do
    requester[r].waiting := false;
    undefine requester[r].flow;
    requester[r].waited := 0;
  endfor;
  round_robin := 0;
  undefine fifo;
  count := 0;
  bank_op := IDLE;
  undefine bank_index;
  sram := zero_word();
  for k: 0..HISTORY-1 do
    history[k].valid := false;
    undefine history[k].sweep;
    undefine history[k].flow;
    undefine history[k].data;
  endfor;
end;

-- PROPERTIES

invariant "no update lost once its write-back lands"
  (forall i: index_t do
     i < count -> (fifo[i].phase != UPDATED & fifo[i].phase != WRITING)
   end) -> is_zero(sram);
