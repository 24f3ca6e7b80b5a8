-- Scheduling protocol, message level

const
  PORTS: 2;
  SLOTS: 3;
  ADDRS: 5;
  CREDITS: 2;
  TILE_OPS: 2;
  WQ_DEPTH: 2;
  NB_DEPTH: 2;
  LIST_MAX: 2;
  WALKERS: 2;

  -- Protocol faults, each off in the checked protocol. The run script turns
  -- one on at a time to show that the model reports it.
  BUG_SELECT_IN_REGION: false;
  BUG_EARLY_DONE: false;
  BUG_WAKE_BEFORE_COPY: false;
  BUG_NO_BUSY: false;
  BUG_MEMORY_EARLY_DONE: false;
  BUG_REGION_WAITS_FOR_READY: false;
  CHECK_OWNERSHIP: true;

type
  port_t: 0..PORTS-1;
  walker_id_t: 0..WALKERS-1;
  requester_t: 0..WALKERS;
  slot_t: 0..SLOTS-1;
  addr_t: 0..ADDRS-1;
  value_t: 0..1;
  tile_count_t: 0..TILE_OPS;
  credit_t: 0..CREDITS;
  wq_count_t: 0..WQ_DEPTH;
  nb_count_t: 0..NB_DEPTH;
  entry_t: 0..LIST_MAX-1;
  update_count_t: 0..NB_DEPTH;

  opcode_t: enum { OP_NOT, OP_AND, OP_BUF, OP_MRD, OP_MWR };
  list_t: enum { LIST_A, LIST_X, LIST_Y, LIST_R, LIST_Q, LIST_M };
  kind_t: enum { RESULT, BUFFERED, MEMREAD, UPDATE };
  phase_t: enum { STOPPED, ACTIVE, REGION };
  memory_state_t: enum { MEM_IDLE, MEM_READ, MEM_READ_SENT, MEM_WRITE };

  tile_op_t: record
    slot: slot_t;
    value: value_t;
    old: value_t;
  end;

  nb_entry_t: record
    memory: boolean;
    dst: addr_t;
    value: value_t;
    changed: boolean;
    epoch: value_t;
  end;

  tile_t: record
    ops: array [0..TILE_OPS-1] of tile_op_t;
    op_count: tile_count_t;
    credits: credit_t;
    nb: array [0..NB_DEPTH-1] of nb_entry_t;
    nb_count: nb_count_t;
  end;

  result_t: record
    kind: kind_t;
    slot: slot_t;
    dst: addr_t;
    value: value_t;
    old: value_t;
    changed: boolean;
    memory: boolean;
  end;

  write_t: record
    addr: addr_t;
    value: value_t;
  end;

  port_state_t: record
    ready: array [slot_t] of boolean;
    busy: array [slot_t] of boolean;
    bank: array [addr_t] of value_t;
    wq: array [0..WQ_DEPTH-1] of write_t;
    wq_count: wq_count_t;
    results: array [0..CREDITS-1] of result_t;
    result_count: credit_t;
    update_count: update_count_t;
  end;

  source_kind_t: enum { FROM_SLOT, FROM_UPDATE, FROM_NONE };

  source_t: record
    kind: source_kind_t;
    port: port_t;
    slot: slot_t;
  end;

  walker_t: record
    active: boolean;
    list: list_t;
    entry: entry_t;
    source: source_t;
    word: value_t;
    seen_wake: boolean;
  end;

  -- Wake and done registers at the ports. They are no cover of their own, the
  -- source slot's busy bit or the port's update count covers them.
  spine_t: record
    wake_valid: array [port_t] of boolean;
    wake_slot: array [port_t] of slot_t;
    done_valid: boolean;
    done: source_t;
    list: list_t;
    word: value_t;
  end;

  copy_t: record
    valid: boolean;
    source: requester_t;
    port: port_t;
    addr: addr_t;
    value: value_t;
  end;

  memory_ctl_t: record
    state: memory_state_t;
    port: port_t;
    slot: slot_t;
    dst: addr_t;
    old: value_t;
    word: value_t;
  end;

var
  phase: phase_t;
  epoch: value_t;
  ports: array [port_t] of port_state_t;
  tiles: array [port_t] of tile_t;
  walkers: array [walker_id_t] of walker_t;
  spines: array [walker_id_t] of spine_t;
  bus: copy_t;
  memctl: memory_ctl_t;
  memory: value_t;
  order_error: boolean;

-- Program
-- Port 0 holds I (0), A (1), X (2), the copy of Y (3) and R (4).
-- Port 1 holds J (0), Y (1), the copy of X (2), Q (3) and the copy of R (4).

function op_code(p: port_t; s: slot_t): opcode_t;
begin
  if p = 0 then
    switch s
      case 0: return OP_NOT;
      case 1: return OP_AND;
      else return OP_MRD;
    endswitch;
  else
    switch s
      case 0: return OP_NOT;
      case 1: return OP_BUF;
      else return OP_MWR;
    endswitch;
  endif;
end;

function op_src_a(p: port_t; s: slot_t): addr_t;
begin
  if p = 0 then
    switch s
      case 0: return 0;
      case 1: return 1;
      else return 0;
    endswitch;
  else
    switch s
      case 0: return 0;
      case 1: return 2;
      else return 0;
    endswitch;
  endif;
end;

function op_src_b(p: port_t; s: slot_t): addr_t;
begin
  if p = 0 then
    return 3;
  else
    return 3;
  endif;
end;

function op_dst(p: port_t; s: slot_t): addr_t;
begin
  if p = 0 then
    switch s
      case 0: return 1;
      case 1: return 2;
      else return 4;
    endswitch;
  else
    switch s
      case 0: return 1;
      else return 3;
    endswitch;
  endif;
end;

function op_list(p: port_t; s: slot_t): list_t;
begin
  if p = 0 then
    switch s
      case 0: return LIST_A;
      case 1: return LIST_X;
      else return LIST_R;
    endswitch;
  else
    switch s
      case 0: return LIST_Y;
      case 1: return LIST_Q;
      else return LIST_M;
    endswitch;
  endif;
end;

function op_nonblocking(p: port_t; s: slot_t): boolean;
begin
  return p = 1 & s != 0;
end;

-- The lists of Y, Q and the memory lie in a second sensitivity bank, so that
-- two walkers meet on the copy bus and wake slot 1 of port 0 together.
function walker_of(l: list_t): walker_id_t;
begin
  switch l
    case LIST_A, LIST_X, LIST_R: return 0;
    else return 1;
  endswitch;
end;

function list_length(l: list_t): entry_t;
begin
  switch l
    case LIST_X, LIST_Y, LIST_R: return 1;
    else return 0;
  endswitch;
end;

-- Lists of X and Y copy the word first and then wake the reader.
function entry_copy(l: list_t; i: entry_t): boolean;
begin
  switch l
    case LIST_X:
      if BUG_WAKE_BEFORE_COPY then
        return i = 1;
      else
        return i = 0;
      endif;
    case LIST_Y: return i = 0;
    case LIST_R: return i = 0;
    else return false;
  endswitch;
end;

function entry_port(l: list_t; i: entry_t): port_t;
begin
  switch l
    case LIST_A, LIST_Y, LIST_M: return 0;
    else return 1;
  endswitch;
end;

-- slot of a wake entry, address of a copy entry
function entry_target(l: list_t; i: entry_t): addr_t;
begin
  switch l
    case LIST_A: return 1;
    case LIST_X:
      if entry_copy(l, i) then return 2; else return 1; endif;
    case LIST_Y:
      if entry_copy(l, i) then return 3; else return 1; endif;
    case LIST_R:
      if entry_copy(l, i) then return 4; else return 0; endif;
    case LIST_Q: return 2;
    else return 2;
  endswitch;
end;

-- Address at which the woken reader sees the list's signal (ADDRS for the
-- modeled memory)
function reader_view(l: list_t): 0..ADDRS;
begin
  switch l
    case LIST_A: return 1;
    case LIST_X: return 2;
    case LIST_Y: return 3;
    case LIST_R: return 4;
    case LIST_Q: return 3;
    else return ADDRS;
  endswitch;
end;

-- Bank access

function visible(p: port_t; a: addr_t): value_t;
var v: value_t;
begin
  v := ports[p].bank[a];
  for i: 0..WQ_DEPTH-1 do
    if i < ports[p].wq_count then
      if ports[p].wq[i].addr = a then
        v := ports[p].wq[i].value;
      endif;
    endif;
  endfor;
  return v;
end;

procedure enqueue_write(p: port_t; a: addr_t; v: value_t);
begin
  assert ports[p].wq_count < WQ_DEPTH "write queue overflow";
  ports[p].wq[ports[p].wq_count].addr := a;
  ports[p].wq[ports[p].wq_count].value := v;
  ports[p].wq_count := ports[p].wq_count + 1;
end;

function not_value(v: value_t): value_t;
begin
  return 1 - v;
end;

function and_value(a: value_t; b: value_t): value_t;
begin
  if a = 1 & b = 1 then return 1; else return 0; endif;
end;

-- Coverage and checks

function instances(p: port_t; s: slot_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i: 0..TILE_OPS-1 do
    if i < tiles[p].op_count then
      if tiles[p].ops[i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..CREDITS-1 do
    if i < ports[p].result_count then
      if ports[p].results[i].kind != UPDATE then
        if ports[p].results[i].slot = s then n := n + 1; endif;
      endif;
    endif;
  endfor;
  if memctl.state = MEM_READ | memctl.state = MEM_READ_SENT then
    if memctl.port = p & memctl.slot = s then n := n + 1; endif;
  endif;
  for w: walker_id_t do
    if walkers[w].active then
      if walkers[w].source.kind = FROM_SLOT & walkers[w].source.port = p & walkers[w].source.slot = s then n := n + 1; endif;
    endif;
    if spines[w].done_valid then
      if spines[w].done.kind = FROM_SLOT & spines[w].done.port = p & spines[w].done.slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- The covers of the specification's quiescence rule, ready bits aside
function covers_quiet(): boolean;
begin
  for p: port_t do
    for s: slot_t do
      if ports[p].busy[s] then return false; endif;
    endfor;
    if ports[p].update_count != 0 then return false; endif;
    if ports[p].wq_count != 0 then return false; endif;
    if tiles[p].op_count != 0 | tiles[p].credits != CREDITS then return false; endif;
  endfor;
  for w: walker_id_t do
    if walkers[w].active then return false; endif;
  endfor;
  return memctl.state = MEM_IDLE & !bus.valid;
end;

function ready_empty(): boolean;
begin
  for p: port_t do
    for s: slot_t do
      if ports[p].ready[s] then return false; endif;
    endfor;
  endfor;
  return true;
end;

function buffers_empty(): boolean;
begin
  for p: port_t do
    if tiles[p].nb_count != 0 then return false; endif;
  endfor;
  return true;
end;

procedure check_nothing_in_flight();
begin
  for p: port_t do
    for w: walker_id_t do
      assert spines[w].wake_valid[p] = false "quiet declared with a wake in flight";
    endfor;
    assert ports[p].result_count = 0 "quiet declared with a result in the result buffer";
  endfor;
  for w: walker_id_t do
    assert spines[w].done_valid = false "quiet declared with a done in flight";
  endfor;
end;

procedure check_blocking_ops();
begin
  assert ports[0].bank[1] = not_value(ports[0].bank[0]) "A is stale at the end of the active region";
  assert ports[1].bank[1] = not_value(ports[1].bank[0]) "Y is stale at the end of the active region";
  assert ports[0].bank[3] = ports[1].bank[1] "copy of Y is stale at the end of the active region";
  assert ports[0].bank[2] = and_value(ports[0].bank[1], ports[0].bank[3]) "X is stale at the end of the active region";
  assert ports[1].bank[2] = ports[0].bank[2] "copy of X is stale at the end of the active region";
  assert ports[0].bank[4] = memory "R is stale at the end of the active region";
  assert ports[1].bank[4] = ports[0].bank[4] "copy of R is stale at the end of the active region";
end;

procedure check_step();
begin
  check_blocking_ops();
  assert ports[1].bank[3] = ports[1].bank[2] "Q is stale at the end of the time step";
  assert memory = ports[1].bank[3] "modeled memory is stale at the end of the time step";
end;

-- Handover of results to the walker and the slot

function walker_free(l: list_t): boolean;
begin
  return !walkers[walker_of(l)].active;
end;

procedure start_list(l: list_t; k: source_kind_t; p: port_t; s: slot_t; v: value_t);
var w: walker_id_t;
begin
  w := walker_of(l);
  assert !walkers[w].active "walker taken while busy";
  walkers[w].active := true;
  walkers[w].list := l;
  walkers[w].entry := 0;
  walkers[w].source.kind := k;
  walkers[w].source.port := p;
  if k = FROM_SLOT then
    walkers[w].source.slot := s;
  else
    undefine walkers[w].source.slot;
  endif;
  walkers[w].word := v;
  walkers[w].seen_wake := false;
end;

procedure finish(d: source_t);
begin
  switch d.kind
    case FROM_UPDATE:
      assert ports[d.port].update_count > 0 "done for an update with none counted";
      ports[d.port].update_count := ports[d.port].update_count - 1;
    case FROM_SLOT:
      assert !CHECK_OWNERSHIP | ports[d.port].busy[d.slot] "done for a slot that is not busy";
      ports[d.port].busy[d.slot] := false;
  endswitch;
end;

procedure free_slot(p: port_t; s: slot_t);
var d: source_t;
begin
  d.kind := FROM_SLOT;
  d.port := p;
  d.slot := s;
  finish(d);
end;

procedure pop_result(p: port_t);
begin
  for i: 0..CREDITS-2 do
    if i + 1 < ports[p].result_count then
      ports[p].results[i] := ports[p].results[i + 1];
    endif;
  endfor;
  ports[p].result_count := ports[p].result_count - 1;
  undefine ports[p].results[ports[p].result_count];
  tiles[p].credits := tiles[p].credits + 1;
end;

procedure push_result(p: port_t; r: result_t);
begin
  assert tiles[p].credits > 0 "result sent without a credit";
  assert ports[p].result_count < CREDITS "result buffer overflow";
  tiles[p].credits := tiles[p].credits - 1;
  ports[p].results[ports[p].result_count] := r;
  ports[p].result_count := ports[p].result_count + 1;
end;

-- Host

-- The host may also wake the memory reader without a change, so that its
-- read meets the walkers' traffic.
ruleset flip_i: boolean; flip_j: boolean; wake_reader: boolean do
  rule "host changes inputs and starts a time step"
    phase = STOPPED & (flip_i | flip_j)
  ==>
  begin
    if wake_reader then
      ports[0].ready[2] := true;
    endif;
    if flip_i then
      ports[0].bank[0] := not_value(ports[0].bank[0]);
      ports[0].ready[0] := true;
    endif;
    if flip_j then
      ports[1].bank[0] := not_value(ports[1].bank[0]);
      ports[1].ready[0] := true;
    endif;
    phase := ACTIVE;
  end;
endruleset;

-- Select and issue

ruleset p: port_t; s: slot_t do
  rule "select and issue"
    (phase = ACTIVE | (BUG_SELECT_IN_REGION & phase = REGION))
    & ports[p].ready[s]
    & (BUG_NO_BUSY | !ports[p].busy[s])
    & !(exists t: slot_t do t < s & ports[p].ready[t] & (BUG_NO_BUSY | !ports[p].busy[t]) endexists)
    & tiles[p].op_count < TILE_OPS
  ==>
  var op: tile_op_t;
  begin
    -- a read never sees part of an opened update region
    for q: port_t do
      assert ports[q].update_count = 0 "operation reads while released updates are pending";
      for i: 0..NB_DEPTH-1 do
        if i < tiles[q].nb_count then
          assert tiles[q].nb[i].epoch = epoch "operation reads while an update region drains";
        endif;
      endfor;
    endfor;

    ports[p].ready[s] := false;
    ports[p].busy[s] := true;
    op.slot := s;
    switch op_code(p, s)
      case OP_NOT:
        op.value := not_value(visible(p, op_src_a(p, s)));
        op.old := visible(p, op_dst(p, s));
      case OP_AND:
        op.value := and_value(visible(p, op_src_a(p, s)), visible(p, op_src_b(p, s)));
        op.old := visible(p, op_dst(p, s));
      case OP_BUF:
        op.value := visible(p, op_src_a(p, s));
        op.old := visible(p, op_dst(p, s));
      case OP_MRD:
        undefine op.value;
        op.old := visible(p, op_dst(p, s));
      case OP_MWR:
        op.value := visible(p, op_src_b(p, s));
        undefine op.old;
    endswitch;
    tiles[p].ops[tiles[p].op_count] := op;
    tiles[p].op_count := tiles[p].op_count + 1;
  end;
endruleset;

-- Tile results, in any order

ruleset p: port_t; i: 0..TILE_OPS-1 do
  rule "tile returns a result"
    i < tiles[p].op_count & tiles[p].credits > 0
  ==>
  var op: tile_op_t;
      r: result_t;
      found: boolean;
      memory_write: boolean;
  begin
    op := tiles[p].ops[i];
    for j: 0..TILE_OPS-2 do
      if j >= i & j + 1 < tiles[p].op_count then
        tiles[p].ops[j] := tiles[p].ops[j + 1];
      endif;
    endfor;
    tiles[p].op_count := tiles[p].op_count - 1;
    undefine tiles[p].ops[tiles[p].op_count];

    undefine r;
    r.slot := op.slot;
    r.memory := false;
    switch op_code(p, op.slot)
      case OP_NOT, OP_AND:
        r.kind := RESULT;
        r.dst := op_dst(p, op.slot);
        r.value := op.value;
        r.changed := op.value != op.old;
      case OP_MRD:
        r.kind := MEMREAD;
        r.dst := op_dst(p, op.slot);
        r.old := op.old;
      case OP_BUF, OP_MWR:
        -- merge into the entry of the same key or append
        memory_write := op_code(p, op.slot) = OP_MWR;
        found := false;
        for j: 0..NB_DEPTH-1 do
          if j < tiles[p].nb_count then
            if tiles[p].nb[j].memory = memory_write & (memory_write | tiles[p].nb[j].dst = op_dst(p, op.slot)) then
              found := true;
              tiles[p].nb[j].value := op.value;
              tiles[p].nb[j].changed := memory_write | op.value != op.old;
              tiles[p].nb[j].epoch := epoch;
            endif;
          endif;
        endfor;
        if !found then
          assert tiles[p].nb_count < NB_DEPTH "nonblocking buffer overflow";
          tiles[p].nb[tiles[p].nb_count].memory := memory_write;
          if memory_write then
            undefine tiles[p].nb[tiles[p].nb_count].dst;
          else
            tiles[p].nb[tiles[p].nb_count].dst := op_dst(p, op.slot);
          endif;
          tiles[p].nb[tiles[p].nb_count].value := op.value;
          tiles[p].nb[tiles[p].nb_count].changed := memory_write | op.value != op.old;
          tiles[p].nb[tiles[p].nb_count].epoch := epoch;
          tiles[p].nb_count := tiles[p].nb_count + 1;
        endif;
        r.kind := BUFFERED;
    endswitch;
    push_result(p, r);
  end;
endruleset;

-- Update release, oldest first

ruleset p: port_t do
  rule "tile releases a nonblocking update"
    phase = REGION & tiles[p].nb_count > 0 & tiles[p].credits > 0
  ==>
  var e: nb_entry_t;
      r: result_t;
  begin
    e := tiles[p].nb[0];
    assert e.epoch != epoch "update released in the region in which it was evaluated";
    for j: 0..NB_DEPTH-2 do
      if j + 1 < tiles[p].nb_count then
        tiles[p].nb[j] := tiles[p].nb[j + 1];
      endif;
    endfor;
    tiles[p].nb_count := tiles[p].nb_count - 1;
    undefine tiles[p].nb[tiles[p].nb_count];

    undefine r;
    r.kind := UPDATE;
    r.memory := e.memory;
    if !e.memory then
      r.dst := e.dst;
    endif;
    r.value := e.value;
    r.changed := e.changed;
    ports[p].update_count := ports[p].update_count + 1;
    push_result(p, r);
  end;
endruleset;

-- Port result handling, in order

function result_can_go(p: port_t): boolean;
var r: result_t;
begin
  r := ports[p].results[0];
  switch r.kind
    case RESULT:
      return !r.changed | (ports[p].wq_count < WQ_DEPTH & walker_free(op_list(p, r.slot)));
    case BUFFERED:
      return true;
    case MEMREAD:
      return memctl.state = MEM_IDLE;
    else
      if r.memory then
        return memctl.state = MEM_IDLE;
      else
        return !r.changed | (ports[p].wq_count < WQ_DEPTH & walker_free(LIST_Q));
      endif;
  endswitch;
end;

ruleset p: port_t do
  rule "port handles a result"
    ports[p].result_count > 0 & result_can_go(p)
  ==>
  var r: result_t;
      d: source_t;
  begin
    r := ports[p].results[0];
    pop_result(p);
    switch r.kind
      case RESULT:
        if r.changed then
          enqueue_write(p, r.dst, r.value);
          start_list(op_list(p, r.slot), FROM_SLOT, p, r.slot, r.value);
        else
          free_slot(p, r.slot);
        endif;
      case BUFFERED:
        free_slot(p, r.slot);
      case MEMREAD:
        memctl.state := MEM_READ;
        memctl.port := p;
        memctl.slot := r.slot;
        memctl.dst := r.dst;
        memctl.old := r.old;
      case UPDATE:
        if r.memory then
          memctl.state := MEM_WRITE;
          memctl.port := p;
          memctl.word := r.value;
        elsif r.changed then
          enqueue_write(p, r.dst, r.value);
          start_list(LIST_Q, FROM_UPDATE, p, 0, r.value);
        else
          d.kind := FROM_UPDATE;
          d.port := p;
          undefine d.slot;
          finish(d);
        endif;
    endswitch;
  end;
endruleset;

-- Write queues

ruleset p: port_t do
  rule "write queue writes its bank"
    ports[p].wq_count > 0
  ==>
  begin
    ports[p].bank[ports[p].wq[0].addr] := ports[p].wq[0].value;
    for i: 0..WQ_DEPTH-2 do
      if i + 1 < ports[p].wq_count then
        ports[p].wq[i] := ports[p].wq[i + 1];
      endif;
    endfor;
    ports[p].wq_count := ports[p].wq_count - 1;
    undefine ports[p].wq[ports[p].wq_count];
  end;
endruleset;

-- Walker

ruleset w: walker_id_t do
  rule "walker sends an entry"
    walkers[w].active & !spines[w].done_valid
    & !(exists q: port_t do spines[w].wake_valid[q] endexists)
    & (!entry_copy(walkers[w].list, walkers[w].entry) | !bus.valid)
  ==>
  var q: port_t;
  begin
    q := entry_port(walkers[w].list, walkers[w].entry);
    if entry_copy(walkers[w].list, walkers[w].entry) then
      if walkers[w].seen_wake then
        order_error := true;
      endif;
      bus.valid := true;
      bus.source := w;
      bus.port := q;
      bus.addr := entry_target(walkers[w].list, walkers[w].entry);
      bus.value := walkers[w].word;
    else
      walkers[w].seen_wake := true;
      spines[w].wake_valid[q] := true;
      spines[w].wake_slot[q] := entry_target(walkers[w].list, walkers[w].entry);
    endif;
    spines[w].list := walkers[w].list;
    spines[w].word := walkers[w].word;

    if walkers[w].entry = list_length(walkers[w].list) then
      if BUG_EARLY_DONE then
        finish(walkers[w].source);
      elsif walkers[w].source.kind != FROM_NONE then
        spines[w].done_valid := true;
        spines[w].done := walkers[w].source;
      endif;
      undefine walkers[w];
      walkers[w].active := false;
    else
      walkers[w].entry := walkers[w].entry + 1;
    endif;
  end;

  -- A copy granted the bus enters its write queue no later than a wake or done
  -- that the same walker sends in a later cycle lands.
  rule "wakes and done land at the ports"
    (spines[w].done_valid | exists q: port_t do spines[w].wake_valid[q] endexists)
    & !(bus.valid & bus.source = w)
  ==>
  var view: 0..ADDRS;
  begin
    for q: port_t do
      if spines[w].wake_valid[q] then
        view := reader_view(spines[w].list);
        if view = ADDRS then
          assert memory = spines[w].word "woken memory reader would see a stale word";
        else
          assert visible(q, view) = spines[w].word "woken operation would read a stale value";
        endif;
        ports[q].ready[spines[w].wake_slot[q]] := true;
      endif;
    endfor;
    if spines[w].done_valid then
      finish(spines[w].done);
    endif;
    undefine spines[w];
    for q: port_t do
      spines[w].wake_valid[q] := false;
    endfor;
    spines[w].done_valid := false;
  end;
endruleset;

rule "copy bus enters a write queue"
  bus.valid & ports[bus.port].wq_count < WQ_DEPTH
==>
begin
  enqueue_write(bus.port, bus.addr, bus.value);
  undefine bus;
  bus.valid := false;
end;

-- Modeled-memory controller

rule "memory controller reads the word and writes the destination"
  memctl.state = MEM_READ & !bus.valid
==>
begin
  memctl.word := memory;
  bus.valid := true;
  bus.source := WALKERS;
  bus.port := memctl.port;
  bus.addr := memctl.dst;
  bus.value := memory;
  memctl.state := MEM_READ_SENT;
end;

-- A changed word hands the list over with the slot, so the walker's done frees
-- the slot after the list's wakes have landed.
rule "memory controller finishes a read"
  memctl.state = MEM_READ_SENT
  & !(bus.valid & bus.source = WALKERS)
  & (memctl.word = memctl.old | walker_free(op_list(memctl.port, memctl.slot)))
==>
begin
  if memctl.word = memctl.old then
    free_slot(memctl.port, memctl.slot);
  elsif BUG_MEMORY_EARLY_DONE then
    start_list(op_list(memctl.port, memctl.slot), FROM_NONE, memctl.port, 0, memctl.word);
    free_slot(memctl.port, memctl.slot);
  else
    start_list(op_list(memctl.port, memctl.slot), FROM_SLOT, memctl.port, memctl.slot, memctl.word);
  endif;
  undefine memctl;
  memctl.state := MEM_IDLE;
end;

rule "memory controller writes the modeled memory"
  memctl.state = MEM_WRITE & walker_free(LIST_M)
==>
begin
  memory := memctl.word;
  start_list(LIST_M, FROM_UPDATE, memctl.port, 0, memctl.word);
  undefine memctl;
  memctl.state := MEM_IDLE;
end;

-- Scheduler

rule "scheduler ends the active region"
  phase = ACTIVE & covers_quiet() & ready_empty()
==>
begin
  check_nothing_in_flight();
  check_blocking_ops();
  if buffers_empty() then
    check_step();
    phase := STOPPED;
  else
    phase := REGION;
    epoch := 1 - epoch;
  endif;
end;

rule "scheduler closes the update region"
  phase = REGION & covers_quiet() & buffers_empty()
  & (!BUG_REGION_WAITS_FOR_READY | ready_empty())
==>
begin
  check_nothing_in_flight();
  phase := ACTIVE;
end;

-- Initial state

startstate
begin
  undefine ports;
  undefine tiles;
  undefine walkers;
  undefine spines;
  undefine bus;
  undefine memctl;

  phase := STOPPED;
  epoch := 0;
  order_error := false;
  memory := 1;
  for p: port_t do
    for s: slot_t do
      ports[p].ready[s] := false;
      ports[p].busy[s] := false;
    endfor;
    ports[p].bank[0] := 0;
    for a: 1..ADDRS-1 do
      ports[p].bank[a] := 1;
    endfor;
    ports[p].wq_count := 0;
    ports[p].result_count := 0;
    ports[p].update_count := 0;
    tiles[p].op_count := 0;
    tiles[p].credits := CREDITS;
    tiles[p].nb_count := 0;
  endfor;
  for w: walker_id_t do
    walkers[w].active := false;
    spines[w].done_valid := false;
    for p: port_t do
      spines[w].wake_valid[p] := false;
    endfor;
  endfor;
  bus.valid := false;
  memctl.state := MEM_IDLE;
end;

-- Properties

invariant "slot owned by one operation at a time"
  !CHECK_OWNERSHIP | forall p: port_t do forall s: slot_t do
    instances(p, s) <= 1 & (ports[p].busy[s] -> instances(p, s) = 1)
  endforall endforall;

invariant "no list order error in a well-formed program"
  BUG_WAKE_BEFORE_COPY | !order_error;

liveness "time step ends"
  phase = STOPPED;
