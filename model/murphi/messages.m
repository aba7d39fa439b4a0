const
  LINES: 2;
  TAGS: 2;
  CHANNEL: 4;
  ERRORS: 2;

type
  line_t: scalarset(LINES);
  tag_t: scalarset(TAGS);
  count_t: 0..CHANNEL;
  index_t: 0..CHANNEL-1;

  op_t: enum { READ, WRITE, FILL, EVICT, REBUILD_SEND };
  status_t: enum { OK, REFETCH, RETRY, FATAL };
  delta_kind_t: enum { DELTA, CORRECT, SET };
  notify_t: enum { GATE_DONE, SQUASH, RB_REQUEST, RB_DONE };

  dispatch_mode_t: enum { RUNNING, HELD, GRANTED, REPLAYING };
  bank_mode_t: enum { NORMAL, SQUASHED, ASKING, SENT };

  request_t: record
    busy: boolean;
    op: op_t;
    line: line_t;
    data: boolean;
    dirty: boolean;
    waiting: 0..2;
    answered: boolean;
  end;

  command_t: record
    op: op_t;
    tag: tag_t;
    line: line_t;
    data: boolean;
    replay: boolean;
  end;

  delta_t: record
    kind: delta_kind_t;
    valid: boolean;
    tag: tag_t;
    data: boolean;
  end;

  array_line_t: record
    value: boolean;
    bad: boolean;
    dirty: boolean;
    poisoned: boolean;
  end;

  reference_t: record
    value: boolean;
    dirty: boolean;
  end;

var
  request: array [tag_t] of request_t;
  reference: array [line_t] of reference_t;
  order: array [index_t] of tag_t;
  order_count: count_t;

  input: array [index_t] of tag_t;
  input_count: count_t;
  inflight: array [index_t] of command_t;
  inflight_count: count_t;
  replay_next: count_t;
  dispatch_mode: dispatch_mode_t;

  command: array [index_t] of command_t;
  command_count: count_t;
  delta: array [index_t] of delta_t;
  delta_count: count_t;
  notify: array [index_t] of notify_t;
  notify_count: count_t;
  corrected: boolean;
  corrected_valid: boolean;

  bank: array [line_t] of array_line_t;
  bank_mode: bank_mode_t;
  failing: line_t;
  failed: array [line_t] of boolean;
  rebuild_xor: boolean;
  uncorrectable: boolean;

  store: boolean;
  errors: 0..ERRORS;

-- channels

procedure send_command(c: command_t);
begin
  assert command_count < CHANNEL "command channel overflow";
  command[command_count] := c;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: index_t do
    if i < command_count - 1 then
      command[i] := command[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine command[command_count];
end;

procedure send_delta(kind: delta_kind_t; valid: boolean; data: boolean);
begin
  assert delta_count < CHANNEL "delta channel overflow";
  delta[delta_count].kind := kind;
  delta[delta_count].valid := valid;
  if valid then
    delta[delta_count].data := data;
  end;
  delta_count := delta_count + 1;
end;

procedure send_slot(t: tag_t; valid: boolean; data: boolean);
begin
  send_delta(DELTA, valid, data);
  delta[delta_count - 1].tag := t;
end;

procedure pop_delta();
begin
  for i: index_t do
    if i < delta_count - 1 then
      delta[i] := delta[i + 1];
    end;
  end;
  delta_count := delta_count - 1;
  undefine delta[delta_count];
end;

procedure send_notify(n: notify_t);
begin
  assert notify_count < CHANNEL "notify channel overflow";
  notify[notify_count] := n;
  notify_count := notify_count + 1;
end;

procedure pop_notify();
begin
  for i: index_t do
    if i < notify_count - 1 then
      notify[i] := notify[i + 1];
    end;
  end;
  notify_count := notify_count - 1;
  undefine notify[notify_count];
end;

procedure pop_inflight();
begin
  for i: index_t do
    if i < inflight_count - 1 then
      inflight[i] := inflight[i + 1];
    end;
  end;
  inflight_count := inflight_count - 1;
  undefine inflight[inflight_count];
end;

-- reference checks

function stored(l: line_t): boolean;
begin
  return bank[l].value;
end;

function sound(l: line_t): boolean;
begin
  return !bank[l].bad;
end;

function group_xor(): boolean;
var x: boolean;
begin
  x := false;
  for l: line_t do
    if bank[l].dirty & !bank[l].poisoned then
      x := x != bank[l].value;
    end;
  end;
  return x;
end;

procedure commit(t: tag_t);
begin
  assert order_count > 0 & order[0] = t "request takes effect out of issue order";
  for i: index_t do
    if i < order_count - 1 then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure retire(t: tag_t);
begin
  request[t].waiting := request[t].waiting - 1;
  if request[t].waiting = 0 then
    undefine request[t];
    request[t].busy := false;
  end;
end;

procedure respond(t: tag_t; status: status_t; data: boolean);
begin
  alias q: request[t] do
    assert q.busy & (q.op = READ | q.op = EVICT) & !q.answered "response without an open READ or EVICT";
    switch status
    case OK:
      assert sound(q.line) "OK for a line in error";
      assert data = q.data "READ or EVICT returns data other than the last write";
    case REFETCH:
      assert !q.dirty "REFETCH for a dirty line";
    case RETRY:
      error "RETRY returned";
    end;
    q.answered := true;
  end;
  retire(t);
end;

-- gate of one request in the bank

procedure gate(c: command_t);
var l: line_t;
begin
  l := c.line;
  alias s: bank[l] do

  if s.dirty & s.bad then
    bank_mode := SQUASHED;
    failing := l;
    send_notify(SQUASH);
    return;
  end;

  commit(c.tag);
  send_notify(GATE_DONE);
  if c.op = EVICT then
    request[c.tag].waiting := 2;
  else
    request[c.tag].waiting := 1;
  end;

  switch c.op
  case READ, EVICT:
    if s.poisoned then
      respond(c.tag, FATAL, stored(l));
    elsif s.bad then
      respond(c.tag, REFETCH, stored(l));
    else
      respond(c.tag, OK, stored(l));
    end;
    if c.op = EVICT then
      assert !s.dirty | sound(l) "delta from a line in error";
      send_slot(c.tag, s.dirty, stored(l));
      s.dirty := false;
    end;
  case WRITE:
    assert !s.dirty | sound(l) "delta from a line in error";
    send_slot(c.tag, true, (s.dirty & stored(l)) != c.data);
    s.value := c.data;
    s.bad := false;
    s.dirty := true;
    s.poisoned := false;
  case FILL:
    assert !s.dirty | sound(l) "delta from a line in error";
    send_slot(c.tag, s.dirty, stored(l));
    s.value := c.data;
    s.bad := false;
    s.dirty := false;
    s.poisoned := false;
  else
    error "request code at the gate";
  end;

  end;
end;

-- rebuild transfer in the bank

procedure rebuild_send();
var poisoned: 0..LINES;
begin
  if !uncorrectable then
    send_delta(CORRECT, true, rebuild_xor);
    bank_mode := SENT;
    return;
  end;

  poisoned := 0;
  for l: line_t do
    if l = failing | failed[l] then
      assert bank[l].dirty & bank[l].bad "poisoned line was not a dirty line in error";
      bank[l].dirty := false;
      bank[l].poisoned := true;
      poisoned := poisoned + 1;
    end;
  end;
  assert poisoned >= 2 "group poisoned with a single line in error";

  send_delta(SET, true, rebuild_xor);
  send_notify(RB_DONE);
  bank_mode := NORMAL;
  undefine failing;
  undefine rebuild_xor;
  undefine uncorrectable;
  for l: line_t do
    failed[l] := false;
  end;
end;

startstate
begin
  for t: tag_t do
    undefine request[t];
    request[t].busy := false;
  end;
  for l: line_t do
    reference[l].value := false;
    reference[l].dirty := false;
    bank[l].value := false;
    bank[l].bad := false;
    bank[l].dirty := false;
    bank[l].poisoned := false;
    failed[l] := false;
  end;
  undefine order;
  order_count := 0;
  undefine input;
  input_count := 0;
  undefine inflight;
  inflight_count := 0;
  replay_next := 0;
  dispatch_mode := RUNNING;
  undefine command;
  command_count := 0;
  undefine delta;
  delta_count := 0;
  undefine notify;
  notify_count := 0;
  undefine corrected;
  corrected_valid := false;
  bank_mode := NORMAL;
  undefine failing;
  undefine rebuild_xor;
  undefine uncorrectable;
  store := false;
  errors := 0;
end;

-- tag pipeline

ruleset t: tag_t; o: op_t; l: line_t; d: boolean do
  rule "accept request"
    !request[t].busy & o != REBUILD_SEND & (d = false | o = WRITE | o = FILL)
  ==>
  begin
    request[t].busy := true;
    request[t].answered := false;
    request[t].op := o;
    request[t].line := l;
    switch o
    case WRITE:
      request[t].data := d;
      reference[l].value := d;
      reference[l].dirty := true;
      undefine request[t].dirty;
    case FILL:
      request[t].data := d;
      reference[l].value := d;
      reference[l].dirty := false;
      undefine request[t].dirty;
    case READ:
      request[t].data := reference[l].value;
      request[t].dirty := reference[l].dirty;
    case EVICT:
      request[t].data := reference[l].value;
      request[t].dirty := reference[l].dirty;
      reference[l].dirty := false;
    end;
    order[order_count] := t;
    order_count := order_count + 1;
    input[input_count] := t;
    input_count := input_count + 1;
  end;
end;

-- soft error in a stored line

ruleset l: line_t do
  rule "parity error"
    !bank[l].bad & errors < ERRORS
  ==>
  begin
    errors := errors + 1;
    bank[l].bad := true;
  end;
end;

-- dispatch

rule "issue"
  dispatch_mode = RUNNING & input_count > 0 & inflight_count < TAGS
==>
var c: command_t;
    t: tag_t;
begin
  t := input[0];
  for i: index_t do
    if i < input_count - 1 then
      input[i] := input[i + 1];
    end;
  end;
  input_count := input_count - 1;
  undefine input[input_count];

  c.op := request[t].op;
  c.tag := t;
  c.line := request[t].line;
  if c.op = WRITE | c.op = FILL then
    c.data := request[t].data;
  else
    undefine c.data;
  end;
  c.replay := false;
  inflight[inflight_count] := c;
  inflight_count := inflight_count + 1;
  send_command(c);
end;

rule "replay"
  dispatch_mode = REPLAYING
==>
var c: command_t;
begin
  c := inflight[replay_next];
  c.replay := true;
  send_command(c);
  replay_next := replay_next + 1;
  if replay_next = inflight_count then
    dispatch_mode := RUNNING;
    replay_next := 0;
  end;
end;

rule "dispatch takes notification"
  notify_count > 0
==>
var n: notify_t;
    c: command_t;
begin
  n := notify[0];
  pop_notify();
  switch n
  case GATE_DONE:
    assert (dispatch_mode = RUNNING | dispatch_mode = REPLAYING) & inflight_count > 0 "gate_done not expected";
    pop_inflight();
    if dispatch_mode = REPLAYING then
      assert replay_next > 0 "gate_done for a request not yet replayed";
      replay_next := replay_next - 1;
    end;
  case SQUASH:
    assert (dispatch_mode = RUNNING | dispatch_mode = REPLAYING) & inflight_count > 0 "squash not expected";
    dispatch_mode := HELD;
    replay_next := 0;
  case RB_REQUEST:
    assert dispatch_mode = HELD "rb_request not expected";
    undefine c;
    c.op := REBUILD_SEND;
    c.replay := false;
    send_command(c);
    dispatch_mode := GRANTED;
  case RB_DONE:
    assert dispatch_mode = GRANTED & inflight_count > 0 "rb_done not expected";
    dispatch_mode := REPLAYING;
  end;
end;

-- bank

rule "bank takes command"
  command_count > 0
==>
var c: command_t;
begin
  c := command[0];
  pop_command();
  if c.op = REBUILD_SEND then
    assert bank_mode = ASKING "REBUILD_SEND not expected";
    rebuild_send();
  elsif bank_mode = NORMAL then
    gate(c);
  end;
end;

rule "rebuild sequencer"
  bank_mode = SQUASHED
==>
begin
  rebuild_xor := false;
  uncorrectable := false;
  for l: line_t do
    if l != failing & bank[l].dirty & !bank[l].poisoned then
      if bank[l].bad then
        failed[l] := true;
        uncorrectable := true;
      else
        rebuild_xor := rebuild_xor != stored(l);
      end;
    end;
  end;
  send_notify(RB_REQUEST);
  bank_mode := ASKING;
end;

rule "bank takes corrected line"
  corrected_valid
==>
begin
  assert bank_mode = SENT "corrected line not expected";
  bank[failing].value := corrected;
  bank[failing].bad := false;
  corrected_valid := false;
  undefine corrected;
  send_notify(RB_DONE);
  bank_mode := NORMAL;
  undefine failing;
  undefine rebuild_xor;
  undefine uncorrectable;
end;

-- store

rule "store takes delta"
  delta_count > 0
==>
var d: delta_t;
begin
  d := delta[0];
  pop_delta();
  switch d.kind
  case DELTA:
    if d.valid then
      store := store != d.data;
    end;
    retire(d.tag);
  case CORRECT:
    assert !corrected_valid "corrected line channel overflow";
    corrected := store != d.data;
    corrected_valid := true;
  case SET:
    store := d.data;
  end;
end;

-- checks

invariant "store word is the xor of the group's unpoisoned dirty lines"
  delta_count = 0 -> store = group_xor();

invariant "a poisoned line is clean"
  forall l: line_t do bank[l].poisoned -> !bank[l].dirty end;

liveness "every request completes"
  forall t: tag_t do !request[t].busy end;

cover "rebuild corrects a line"
  corrected_valid;

cover "rebuild poisons the group"
  exists l: line_t do bank[l].poisoned end;

cover "command dropped while the bank rebuilds"
  bank_mode != NORMAL & command_count > 0 & command[0].op != REBUILD_SEND;

cover "older delta still on its way when the rebuild asks for its slot"
  bank_mode = ASKING & delta_count > 0;

cover "replay passes a request that was dropped"
  dispatch_mode = REPLAYING & replay_next > 0;
