-- bit 0 of a line's data travels in beat 0 and bit 1 in beat 1

const
  LINES: 2;
  TAGS: 2;
  ERRORS: 2;
  WB_LINES: 3;
  QUEUE: 2;
  SRAM_AHEAD: 4;
  BUS_AHEAD: 7;

type
  line_t: 0..LINES-1;
  tag_t: scalarset(TAGS);
  data_t: 0..3;
  bit_t: 0..1;
  beat_t: 0..1;
  list_count_t: 0..TAGS;
  list_index_t: 0..TAGS-1;
  choice_t: 0..6*LINES;

  op_t: enum { NONE, READ, WRITE, FILL, EVICT, REBUILD_SEND };
  status_t: enum { OK, REFETCH, RETRY, FATAL };
  kind_t: enum { DELTA, CORRECT, SET };

  dispatch_mode_t: enum { RUNNING, HELD, GRANTED, REPLAYING };
  bank_mode_t: enum { NORMAL, SQUASHED, ASKING, SENDING, WAITING, WRITING };

  request_t: record
    busy: boolean;
    op: op_t;
    line: line_t;
    data: data_t;
    dirty: boolean;
    answered: boolean;
  end;

  entry_t: record
    tag: tag_t;
    op: op_t;
    line: line_t;
  end;

  command_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
    tag: tag_t;
    replay: boolean;
    data: data_t;
    bad: boolean;
    dirty: boolean;
    poisoned: boolean;
  end;

  array_line_t: record
    value: data_t;
    bad: boolean;
    dirty: boolean;
    poisoned: boolean;
  end;

  reference_t: record
    value: data_t;
    dirty: boolean;
  end;

  wb_line_t: record
    low: bit_t;
    high: bit_t;
  end;

  bus_beat_t: record
    valid: boolean;
    beat: beat_t;
    data: bit_t;
    rebuild: boolean;
  end;

  delta_beat_t: record
    valid: boolean;
    write: boolean;
    kind: kind_t;
    beat: beat_t;
    data: bit_t;
  end;

  store_stage_t: record
    valid: boolean;
    write: boolean;
    kind: kind_t;
    data: bit_t;
    old: bit_t;
  end;

  read_beat_t: record
    valid: boolean;
    tag: tag_t;
    status: status_t;
    beat: beat_t;
    data: bit_t;
  end;

var
  request: array [tag_t] of request_t;
  reference: array [line_t] of reference_t;
  order: array [list_index_t] of tag_t;
  order_count: list_count_t;
  errors: 0..ERRORS;

  -- dispatch
  queue: array [0..QUEUE-1] of tag_t;
  queue_count: 0..QUEUE;
  inflight: array [list_index_t] of entry_t;
  inflight_count: list_count_t;
  replay_next: list_count_t;
  dispatch_mode: dispatch_mode_t;
  sram_reserved: array [1..SRAM_AHEAD] of boolean;
  bus_reserved: array [1..BUS_AHEAD] of boolean;
  store_gap: 0..2;
  read_gap: 0..2;
  recent: array [1..2] of line_t;
  recent_valid: array [1..2] of boolean;
  issue: command_t;

  -- write data path and bank
  fanout: bus_beat_t;
  fanout_next: bus_beat_t;
  write_buffer: array [0..WB_LINES-1] of wb_line_t;
  wb_count: 0..WB_LINES;
  wb_half: boolean;
  stage_c: command_t;
  stage_a: command_t;
  stage_g: command_t;
  bank: array [line_t] of array_line_t;
  bank_mode: bank_mode_t;
  failing: line_t;
  to_read: array [line_t] of boolean;
  read_register: command_t;
  rebuild_xor: data_t;
  failed: array [line_t] of boolean;
  uncorrectable: boolean;
  corrected_low: bit_t;
  gate_done: boolean;
  squash: boolean;
  rb_done: boolean;
  delta_bus: delta_beat_t;
  delta_next: delta_beat_t;
  read_next: read_beat_t;
  output: read_beat_t;

  -- store
  store_low: bit_t;
  store_high: bit_t;
  store_first: store_stage_t;
  store_second: store_stage_t;
  return_beat: bus_beat_t;

function low(d: data_t): bit_t;
begin
  return d % 2;
end;

function high(d: data_t): bit_t;
begin
  return d / 2;
end;

function join(l: bit_t; h: bit_t): data_t;
begin
  return l + 2 * h;
end;

function group_xor(): data_t;
var x: data_t;
begin
  x := 0;
  for l: line_t do
    if bank[l].dirty & !bank[l].poisoned then
      x := x ^ bank[l].value;
    end;
  end;
  return x;
end;

function uses_store(op: op_t): boolean;
begin
  return op = WRITE | op = FILL | op = EVICT | op = REBUILD_SEND;
end;

function in_flight_delta(): boolean;
begin
  return (issue.valid & uses_store(issue.op))
       | (stage_c.valid & uses_store(stage_c.op))
       | (stage_a.valid & uses_store(stage_a.op))
       | (stage_g.valid & uses_store(stage_g.op))
       | delta_bus.valid | delta_next.valid
       | store_first.valid | store_second.valid;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure retire(t: tag_t);
begin
  undefine request[t];
  request[t].busy := false;
end;

-- checks at the gate and at the read port

procedure commit(t: tag_t);
begin
  assert order_count > 0 & order[0] = t "request takes effect out of issue order";
  for i: list_index_t do
    if i < order_count - 1 then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure check_beat(b: read_beat_t);
begin
  alias q: request[b.tag] do
    assert q.busy & (q.op = READ | q.op = EVICT) "read beat without an open READ or EVICT";
    assert b.status != RETRY "RETRY returned";
    if b.status = OK then
      if b.beat = 0 then
        assert b.data = low(q.data) "beat 0 differs from the last write";
      else
        assert b.data = high(q.data) "beat 1 differs from the last write";
      end;
    end;
    if b.status = REFETCH then
      assert !q.dirty "REFETCH for a dirty line";
    end;
    if b.beat = 0 then
      assert !q.answered "second response";
      q.answered := true;
    else
      assert q.answered "beat 1 without beat 0";
      retire(b.tag);
    end;
  end;
end;

-- one clock cycle

procedure cycle(arrive: op_t; arrive_tag: tag_t; arrive_line: line_t; arrive_data: data_t; hit: 0..LINES);
var sram_uses: 0..3;
    store_low_uses: 0..2;
    store_high_uses: 0..2;
    next_output: read_beat_t;
    next_delta: delta_beat_t;
    next_fanout: bus_beat_t;
    next_return: bus_beat_t;
    rb_request: boolean;
    killed: boolean;
    passes: boolean;
    candidate: command_t;
    write_credit: 0..TAGS;
    t: tag_t;
    old: data_t;
    delta: data_t;
    status: status_t;
    done_pulse: boolean;
    squash_pulse: boolean;
    rb_done_pulse: boolean;
begin
  sram_uses := 0;
  store_low_uses := 0;
  store_high_uses := 0;
  clear_command(candidate);
  undefine next_output;
  next_output.valid := false;
  undefine next_delta;
  next_delta.valid := false;
  undefine next_fanout;
  next_fanout.valid := false;
  undefine next_return;
  next_return.valid := false;
  rb_request := bank_mode = ASKING;
  done_pulse := false;
  squash_pulse := false;
  rb_done_pulse := false;
  killed := false;

  -- read port
  if output.valid then
    check_beat(output);
  end;

  -- store, high half of the older slot
  if store_second.valid then
    store_high_uses := store_high_uses + 1;
    switch store_second.kind
    case DELTA:
      if store_second.write then
        store_high := store_second.old ^ store_second.data;
      end;
    case SET:
      store_high := store_second.data;
    case CORRECT:
      next_return.valid := true;
      next_return.beat := 1;
      next_return.data := store_second.old ^ store_second.data;
      next_return.rebuild := true;
    end;
    undefine store_second;
    store_second.valid := false;
  end;

  -- store, low half and high read
  if store_first.valid then
    store_low_uses := store_low_uses + 1;
    store_high_uses := store_high_uses + 1;
    assert delta_bus.valid & delta_bus.beat = 1 & delta_bus.kind = store_first.kind "delta beat 1 missing";
    switch store_first.kind
    case DELTA:
      if store_first.write then
        store_low := store_first.old ^ store_first.data;
      end;
    case SET:
      store_low := store_first.data;
    case CORRECT:
      next_return.valid := true;
      next_return.beat := 0;
      next_return.data := store_first.old ^ store_first.data;
      next_return.rebuild := true;
    end;
    store_second.valid := true;
    store_second.write := delta_bus.write;
    store_second.kind := delta_bus.kind;
    store_second.data := delta_bus.data;
    store_second.old := store_high;
    undefine store_first;
    store_first.valid := false;
  end;

  -- store, low read for a new slot
  if delta_bus.valid & delta_bus.beat = 0 then
    store_low_uses := store_low_uses + 1;
    store_first.valid := true;
    store_first.write := delta_bus.write;
    store_first.kind := delta_bus.kind;
    store_first.data := delta_bus.data;
    store_first.old := store_low;
  end;
  assert store_low_uses <= 1 & store_high_uses <= 1 "store SRAM used twice on one edge";

  -- write fan-out register into the bank
  if fanout.valid then
    if fanout.rebuild then
      assert bank_mode = WAITING "corrected line not expected";
      if fanout.beat = 0 then
        corrected_low := fanout.data;
      else
        rebuild_xor := join(corrected_low, fanout.data);
        undefine corrected_low;
        bank_mode := WRITING;
      end;
    elsif fanout.beat = 0 then
      assert wb_count < WB_LINES "write buffer overflow";
      write_buffer[wb_count].low := fanout.data;
      wb_half := true;
    else
      assert wb_half "write beat 1 without beat 0";
      write_buffer[wb_count].high := fanout.data;
      wb_count := wb_count + 1;
      wb_half := false;
    end;
  end;

  -- corrected line written, dirty bit kept
  if bank_mode = WRITING & !(fanout.valid & fanout.rebuild) then
    sram_uses := sram_uses + 1;
    bank[failing].value := rebuild_xor;
    bank[failing].bad := false;
    rb_done_pulse := true;
    bank_mode := NORMAL;
    undefine failing;
    undefine rebuild_xor;
    undefine uncorrectable;
  end;

  -- beat 1 of the read and of the delta
  if read_next.valid then
    next_output := read_next;
    undefine read_next;
    read_next.valid := false;
  end;
  if delta_next.valid then
    next_delta := delta_next;
    undefine delta_next;
    delta_next.valid := false;
  end;

  -- gate
  if stage_g.valid then
    alias g: stage_g do
    if g.op = REBUILD_SEND then
      assert bank_mode = SENDING "REBUILD_SEND at the gate not expected";
      assert !next_delta.valid "delta beats collide on the delta bus";
      next_delta.valid := true;
      next_delta.write := true;
      next_delta.beat := 0;
      next_delta.data := low(rebuild_xor);
      delta_next.valid := true;
      delta_next.write := true;
      delta_next.beat := 1;
      delta_next.data := high(rebuild_xor);
      if uncorrectable then
        next_delta.kind := SET;
        delta_next.kind := SET;
        for l: line_t do
          if l = failing | failed[l] then
            assert bank[l].dirty & bank[l].bad "poisoned line was not a dirty line in error";
            bank[l].dirty := false;
            bank[l].poisoned := true;
          end;
          failed[l] := false;
        end;
        rb_done_pulse := true;
        bank_mode := NORMAL;
        undefine failing;
        undefine rebuild_xor;
        undefine uncorrectable;
      else
        next_delta.kind := CORRECT;
        delta_next.kind := CORRECT;
        bank_mode := WAITING;
      end;
    elsif g.dirty & g.bad then
      squash_pulse := true;
      killed := true;
      bank_mode := SQUASHED;
      failing := g.line;
      for l: line_t do
        to_read[l] := l != g.line & bank[l].dirty & !bank[l].poisoned;
        failed[l] := false;
      end;
      rebuild_xor := 0;
      uncorrectable := false;
    else
      commit(g.tag);
      done_pulse := true;
      old := g.data;

      if g.op = READ | g.op = EVICT then
        if g.poisoned then
          status := FATAL;
        elsif g.bad then
          status := REFETCH;
        else
          status := OK;
        end;
        assert !next_output.valid "read beats collide at the return mux";
        next_output.valid := true;
        next_output.tag := g.tag;
        next_output.status := status;
        next_output.beat := 0;
        next_output.data := low(old);
        read_next.valid := true;
        read_next.tag := g.tag;
        read_next.status := status;
        read_next.beat := 1;
        read_next.data := high(old);
      end;

      if g.op = WRITE | g.op = FILL then
        assert wb_count > 0 "write buffer empty at the gate";
        alias w: write_buffer[0] do
          assert join(w.low, w.high) = request[g.tag].data "write buffer line is not the request's";
          sram_uses := sram_uses + 1;
          bank[g.line].value := join(w.low, w.high);
        end;
        for i: 0..WB_LINES-2 do
          write_buffer[i] := write_buffer[i + 1];
        end;
        undefine write_buffer[WB_LINES-1];
        wb_count := wb_count - 1;
        bank[g.line].bad := false;
        bank[g.line].poisoned := false;
      end;

      if uses_store(g.op) then
        assert !g.dirty | !g.bad "delta from a line in error";
        if g.op = WRITE then
          delta := request[g.tag].data;
          if g.dirty then
            delta := delta ^ old;
          end;
        else
          delta := old;
        end;
        assert !next_delta.valid "delta beats collide on the delta bus";
        next_delta.valid := true;
        next_delta.write := g.dirty | g.op = WRITE;
        next_delta.kind := DELTA;
        next_delta.beat := 0;
        next_delta.data := low(delta);
        delta_next.valid := true;
        delta_next.write := g.dirty | g.op = WRITE;
        delta_next.kind := DELTA;
        delta_next.beat := 1;
        delta_next.data := high(delta);
        bank[g.line].dirty := g.op = WRITE;
      end;

      if g.op = WRITE | g.op = FILL then
        retire(g.tag);
      end;
    end;
    end;
  end;

  -- rebuild sequencer
  if bank_mode = SQUASHED & !squash_pulse then
    if read_register.valid then
      if read_register.bad then
        failed[read_register.line] := true;
        uncorrectable := true;
      else
        rebuild_xor := rebuild_xor ^ read_register.data;
      end;
      clear_command(read_register);
    end;
    for l: line_t do
      if to_read[l] & !read_register.valid then
        sram_uses := sram_uses + 1;
        read_register.valid := true;
        read_register.line := l;
        read_register.data := bank[l].value;
        read_register.bad := bank[l].bad;
        to_read[l] := false;
      end;
    end;
    if !read_register.valid & !(exists l: line_t do to_read[l] end) then
      bank_mode := ASKING;
    end;
  end;

  -- stage A to G, C to A
  if stage_a.valid & !killed then
    stage_g := stage_a;
    if stage_g.op != REBUILD_SEND then
      stage_g.dirty := bank[stage_a.line].dirty;
      stage_g.poisoned := bank[stage_a.line].poisoned;
    end;
  else
    clear_command(stage_g);
  end;
  if stage_c.valid & !killed then
    stage_a := stage_c;
    if stage_a.op != REBUILD_SEND then
      sram_uses := sram_uses + 1;
      stage_a.data := bank[stage_c.line].value;
      stage_a.bad := bank[stage_c.line].bad;
    end;
  else
    clear_command(stage_a);
  end;
  assert sram_uses <= 1 "data SRAM used twice on one edge";

  -- issue register to C, dropped while the bank rebuilds
  clear_command(stage_c);
  if issue.valid then
    if issue.op = REBUILD_SEND then
      assert bank_mode = ASKING "REBUILD_SEND not expected";
      bank_mode := SENDING;
      stage_c := issue;
    elsif bank_mode = NORMAL then
      stage_c := issue;
    end;
  end;

  -- write fan-out register
  if fanout_next.valid then
    next_fanout := fanout_next;
    undefine fanout_next;
    fanout_next.valid := false;
  end;
  if issue.valid & (issue.op = WRITE | issue.op = FILL) & !issue.replay then
    assert !next_fanout.valid "write bus collision";
    next_fanout.valid := true;
    next_fanout.beat := 0;
    next_fanout.data := low(request[issue.tag].data);
    next_fanout.rebuild := false;
    fanout_next.valid := true;
    fanout_next.beat := 1;
    fanout_next.data := high(request[issue.tag].data);
    fanout_next.rebuild := false;
  end;
  if return_beat.valid then
    assert !next_fanout.valid "write bus collision with a corrected line";
    next_fanout := return_beat;
  end;
  fanout := next_fanout;
  return_beat := next_return;

  -- dispatch sees the bank's pulses
  if gate_done then
    assert (dispatch_mode = RUNNING | dispatch_mode = REPLAYING) & inflight_count > 0 "gate_done not expected";
    for i: list_index_t do
      if i < inflight_count - 1 then
        inflight[i] := inflight[i + 1];
      end;
    end;
    inflight_count := inflight_count - 1;
    undefine inflight[inflight_count];
    if dispatch_mode = REPLAYING then
      assert replay_next > 0 "gate_done for a request not yet replayed";
      replay_next := replay_next - 1;
    end;
  end;
  if squash then
    assert (dispatch_mode = RUNNING | dispatch_mode = REPLAYING) & inflight_count > 0 "squash not expected";
    dispatch_mode := HELD;
    replay_next := 0;
  end;
  if rb_done then
    assert dispatch_mode = GRANTED & inflight_count > 0 "rb_done not expected";
    dispatch_mode := REPLAYING;
  end;

  -- dispatch decides
  -- REBUILD_SEND goes ahead of replays and of the queue, so that a stream of
  -- store users to other banks cannot hold off the rebuild
  if dispatch_mode = HELD & rb_request & store_gap = 2 then
    candidate.valid := true;
    candidate.op := REBUILD_SEND;
    candidate.replay := false;
    dispatch_mode := GRANTED;
  elsif dispatch_mode = REPLAYING then
    candidate.valid := true;
    candidate.op := inflight[replay_next].op;
    candidate.line := inflight[replay_next].line;
    candidate.tag := inflight[replay_next].tag;
    candidate.replay := true;
  elsif dispatch_mode = RUNNING & queue_count > 0 then
    t := queue[0];
    candidate.valid := true;
    candidate.op := request[t].op;
    candidate.line := request[t].line;
    candidate.tag := t;
    candidate.replay := false;
  end;

  write_credit := 0;
  for i: list_index_t do
    if i < inflight_count & (inflight[i].op = WRITE | inflight[i].op = FILL) then
      write_credit := write_credit + 1;
    end;
  end;

  passes := candidate.valid;
  if passes & candidate.op != REBUILD_SEND then
    for k: 1..2 do
      if recent_valid[k] & recent[k] = candidate.line then
        passes := false;
      end;
    end;
    if sram_reserved[2] then
      passes := false;
    end;
    if (candidate.op = WRITE | candidate.op = FILL) & sram_reserved[4] then
      passes := false;
    end;
    if uses_store(candidate.op) & store_gap < 2 then
      passes := false;
    end;
    if (candidate.op = READ | candidate.op = EVICT) & read_gap < 2 then
      passes := false;
    end;
    if (candidate.op = WRITE | candidate.op = FILL) & !candidate.replay then
      if bus_reserved[1] | bus_reserved[2] | write_credit >= WB_LINES then
        passes := false;
      end;
    end;
  end;

  -- advance the reservation tables
  for k: 1..SRAM_AHEAD-1 do
    sram_reserved[k] := sram_reserved[k + 1];
  end;
  sram_reserved[SRAM_AHEAD] := false;
  for k: 1..BUS_AHEAD-1 do
    bus_reserved[k] := bus_reserved[k + 1];
  end;
  bus_reserved[BUS_AHEAD] := false;
  if recent_valid[1] then
    recent[2] := recent[1];
  else
    undefine recent[2];
  end;
  recent_valid[2] := recent_valid[1];
  undefine recent[1];
  recent_valid[1] := false;
  if store_gap < 2 then
    store_gap := store_gap + 1;
  end;
  if read_gap < 2 then
    read_gap := read_gap + 1;
  end;

  -- issue
  clear_command(issue);
  if passes then
    issue := candidate;
    if candidate.op = REBUILD_SEND then
      bus_reserved[6] := true;
      bus_reserved[7] := true;
    else
      sram_reserved[1] := true;
      if candidate.op = WRITE | candidate.op = FILL then
        sram_reserved[3] := true;
      end;
      if uses_store(candidate.op) then
        recent[1] := candidate.line;
        recent_valid[1] := true;
      end;
      if candidate.op = READ | candidate.op = EVICT then
        read_gap := 0;
      end;
    end;
    if uses_store(candidate.op) then
      store_gap := 0;
    end;
    if candidate.replay then
      replay_next := replay_next + 1;
      if replay_next = inflight_count then
        dispatch_mode := RUNNING;
        replay_next := 0;
      end;
    elsif candidate.op != REBUILD_SEND then
      inflight[inflight_count].tag := candidate.tag;
      inflight[inflight_count].op := candidate.op;
      inflight[inflight_count].line := candidate.line;
      inflight_count := inflight_count + 1;
      for i: 0..QUEUE-2 do
        if i < queue_count - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
  end;

  -- request port
  if arrive != NONE then
    t := arrive_tag;
    assert queue_count < QUEUE & !request[t].busy "request port overrun";
    request[t].busy := true;
    request[t].answered := false;
    request[t].op := arrive;
    request[t].line := arrive_line;
    alias r: reference[arrive_line] do
    switch arrive
    case WRITE, FILL:
      request[t].data := arrive_data;
      undefine request[t].dirty;
      r.value := arrive_data;
      r.dirty := arrive = WRITE;
    case READ, EVICT:
      request[t].data := r.value;
      request[t].dirty := r.dirty;
      if arrive = EVICT then
        r.dirty := false;
      end;
    end;
    end;
    order[order_count] := t;
    order_count := order_count + 1;
    queue[queue_count] := t;
    queue_count := queue_count + 1;
  end;

  -- soft error in a stored line
  if hit != 0 then
    errors := errors + 1;
    bank[hit - 1].bad := true;
  end;

  -- registered outputs
  output := next_output;
  delta_bus := next_delta;
  gate_done := done_pulse;
  squash := squash_pulse;
  rb_done := rb_done_pulse;
end;

startstate
begin
  for t: tag_t do
    undefine request[t];
    request[t].busy := false;
  end;
  for l: line_t do
    reference[l].value := 0;
    reference[l].dirty := false;
    bank[l].value := 0;
    bank[l].bad := false;
    bank[l].dirty := false;
    bank[l].poisoned := false;
    to_read[l] := false;
    failed[l] := false;
  end;
  undefine order;
  order_count := 0;
  errors := 0;

  undefine queue;
  queue_count := 0;
  undefine inflight;
  inflight_count := 0;
  replay_next := 0;
  dispatch_mode := RUNNING;
  for k: 1..SRAM_AHEAD do
    sram_reserved[k] := false;
  end;
  for k: 1..BUS_AHEAD do
    bus_reserved[k] := false;
  end;
  store_gap := 2;
  read_gap := 2;
  undefine recent;
  recent_valid[1] := false;
  recent_valid[2] := false;
  clear_command(issue);

  undefine fanout;
  fanout.valid := false;
  undefine fanout_next;
  fanout_next.valid := false;
  undefine write_buffer;
  wb_count := 0;
  wb_half := false;
  clear_command(stage_c);
  clear_command(stage_a);
  clear_command(stage_g);
  bank_mode := NORMAL;
  undefine failing;
  clear_command(read_register);
  undefine rebuild_xor;
  undefine uncorrectable;
  undefine corrected_low;
  gate_done := false;
  squash := false;
  rb_done := false;
  undefine delta_bus;
  delta_bus.valid := false;
  undefine delta_next;
  delta_next.valid := false;
  undefine read_next;
  read_next.valid := false;
  undefine output;
  output.valid := false;

  store_low := 0;
  store_high := 0;
  undefine store_first;
  store_first.valid := false;
  undefine store_second;
  store_second.valid := false;
  undefine return_beat;
  return_beat.valid := false;
end;

-- one choice per cycle at the request port: nothing, or one operation on one
-- line, with write data 01 or 10 so that swapped beats show

function choice_op(c: choice_t): op_t;
begin
  if c = 0 then
    return NONE;
  elsif c <= LINES then
    return READ;
  elsif c <= 2 * LINES then
    return EVICT;
  elsif c <= 4 * LINES then
    return WRITE;
  else
    return FILL;
  end;
end;

function choice_line(c: choice_t): line_t;
begin
  if c = 0 then
    return 0;
  elsif c <= 2 * LINES then
    return (c - 1) % LINES;
  else
    return ((c - 2 * LINES - 1) / 2) % LINES;
  end;
end;

function choice_data(c: choice_t): data_t;
begin
  if c <= 2 * LINES then
    return 0;
  else
    return 1 + (c - 2 * LINES - 1) % 2;
  end;
end;

ruleset choice: choice_t; arrive_tag: tag_t; hit: 0..LINES do
  rule "clock"
    (choice != 0 -> (queue_count < QUEUE & !request[arrive_tag].busy))
    & (hit != 0 -> (errors < ERRORS & !bank[hit - 1].bad))
  ==>
  begin
    cycle(choice_op(choice), arrive_tag, choice_line(choice), choice_data(choice), hit);
  end;
end;

-- checks

invariant "store word is the xor of the group's unpoisoned dirty lines"
  !in_flight_delta() -> join(store_low, store_high) = group_xor();

invariant "a poisoned line is clean"
  forall l: line_t do bank[l].poisoned -> !bank[l].dirty end;

liveness "every request completes"
  forall t: tag_t do !request[t].busy end;

cover "rebuild corrects a line"
  bank_mode = WRITING;

cover "rebuild poisons the group"
  exists l: line_t do bank[l].poisoned end;

cover "command dropped while the bank rebuilds"
  issue.valid & issue.op != REBUILD_SEND & bank_mode != NORMAL;

cover "replay passes a request that was dropped"
  dispatch_mode = REPLAYING & replay_next > 0;
