-- Messages between the emulator, the cache, the scheduler and the DIMM, at
-- transaction level, with the cache's rules as built: an allocation puts the
-- new line's tag over its victim's at once, requests to a line with an open
-- miss entry wait behind it, the fill writes data only, and a good prefetch
-- fill completes without a replay. Every line maps to one set of two ways, so
-- all requests collide on it. Each step is atomic. Left out: cycle timing and
-- the slot table (the pipeline model has them), the link crossings, DRAM
-- timing, refresh, watermarks, resets, framing errors and prefetch runs of
-- more than one line. The command queue has one entry to fit five minutes.
-- FILL_ERRORS 1 lets any fill fail.

const
  LINES: 3;
  WAYS: 2;
  TRANSACTIONS: 2;
  MISS_ENTRIES: 2;
  QUEUE_ENTRIES: 1;
  WRITE_SLOTS: 2;
  VALUES: 2;
  FILL_ERRORS: 0;

type
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  Txn: scalarset(TRANSACTIONS);
  MissIndex: 0..MISS_ENTRIES-1;
  Slot: 0..WRITE_SLOTS-1;
  Value: 0..VALUES-1;
  Op: enum { OP_READ, OP_WRITE, OP_PREFETCH };

  Request: record
    op: Op;
    txn: Txn;
    line: Line;
    data: Value;
  end;

  -- a waiting entry retries its lookup once it heads its line's chain
  MissState: enum { MISS_FREE, MISS_WAIT, MISS_READOUT, MISS_WAITQUEUE, MISS_QUEUED, MISS_ISSUED, MISS_REPLAY };

  MissEntry: record
    state: MissState;
    op: Op;
    txn: Txn;
    line: Line;
    way: Way;
    has_pred: boolean;
    pred: MissIndex;
    slot: Slot;
    failed: boolean;
  end;

  WriteState: enum { WB_FREE, WB_LOADING, WB_LOADED, WB_QUEUED };

  WriteEntry: record
    state: WriteState;
    line: Line;
    data: Value;
    age: 0..WRITE_SLOTS-1;
  end;

  CommandKind: enum { CMD_RD, CMD_WR };

  Command: record
    kind: CommandKind;
    line: Line;
    fill: MissIndex;
    slot: Slot;
    data: Value;
  end;

  FillReturn: record
    fill: MissIndex;
    data: Value;
  end;

var
  -- emulator
  busy: array[Txn] of boolean;
  pending_op: array[Txn] of Op;
  pending_line: array[Txn] of Line;
  expected: array[Txn] of Value;
  ahead: array[Txn] of array[Txn] of boolean;
  golden: array[Line] of Value;

  -- links
  request_queue: array[0..TRANSACTIONS-1] of Request;
  request_count: 0..TRANSACTIONS;

  -- cache
  tag_valid: array[Way] of boolean;
  tag_dirty: array[Way] of boolean;
  tag_line: array[Way] of Line;
  way_data: array[Way] of Value;
  pinned: array[Way] of boolean;
  line_busy: boolean;
  line_data: Value;
  miss: array[MissIndex] of MissEntry;

  -- scheduler
  write_table: array[Slot] of WriteEntry;
  write_count: 0..WRITE_SLOTS;
  command_queue: array[0..QUEUE_ENTRIES-1] of Command;
  command_count: 0..QUEUE_ENTRIES;

  -- dimm
  memory: array[Line] of Value;
  return_queue: array[0..MISS_ENTRIES-1] of FillReturn;
  return_count: 0..MISS_ENTRIES;

-- queries

function line_hit(l: Line): boolean;
begin
  return exists w: Way do tag_valid[w] & tag_line[w] = l endexists;
end;

function hit_way(l: Line): Way;
begin
  for w: Way do
    if tag_valid[w] & tag_line[w] = l then
      return w;
    endif;
  endfor;
  error "hit_way without a hit";
end;

function line_chained(l: Line): boolean;
begin
  return exists m: MissIndex do miss[m].state != MISS_FREE & miss[m].line = l endexists;
end;

-- the newest entry of a chain is the one that no entry points to
function chain_tail(l: Line): MissIndex;
begin
  for m: MissIndex do
    if miss[m].state != MISS_FREE & miss[m].line = l then
      if !exists n: MissIndex do miss[n].state != MISS_FREE & miss[n].has_pred & miss[n].pred = m endexists then
        return m;
      endif;
    endif;
  endfor;
  error "chain without a tail";
end;

function free_miss(): MissIndex;
begin
  for m: MissIndex do
    if miss[m].state = MISS_FREE then
      return m;
    endif;
  endfor;
  error "no free miss entry";
end;

function free_slot(): Slot;
begin
  for s: Slot do
    if write_table[s].state = WB_FREE then
      return s;
    endif;
  endfor;
  error "no free write slot";
end;

function any_unpinned(): boolean;
begin
  return exists w: Way do !pinned[w] endexists;
end;

function victim_dirty(w: Way): boolean;
begin
  return tag_valid[w] & tag_dirty[w];
end;

function write_back_held(l: Line): boolean;
begin
  return exists s: Slot do write_table[s].state != WB_FREE & write_table[s].line = l endexists;
end;

function allocates(l: Line; chained: boolean): boolean;
begin
  return !chained & !line_hit(l) & any_unpinned();
end;

function victim_ok(w: Way): boolean;
begin
  return !pinned[w] & (!victim_dirty(w) | write_count < WRITE_SLOTS);
end;

-- responses

procedure respond(op: Op; txn: Txn; l: Line; data: Value; failed: boolean);
begin
  if !busy[txn] then
    error "response to a transaction that is not outstanding";
  endif;
  if pending_op[txn] != op | pending_line[txn] != l then
    error "response does not match its request";
  endif;
  if exists u: Txn do ahead[txn][u] endexists then
    error "requests to one line completed out of arrival order";
  endif;
  if op = OP_READ & !failed & data != expected[txn] then
    error "read returned a value other than the last written";
  endif;
  busy[txn] := false;
  undefine pending_op[txn];
  undefine pending_line[txn];
  undefine expected[txn];
  for u: Txn do
    ahead[u][txn] := false;
  endfor;
end;

procedure release_miss(m: MissIndex);
begin
  for n: MissIndex do
    if miss[n].state != MISS_FREE & miss[n].has_pred & miss[n].pred = m then
      miss[n].has_pred := false;
      undefine miss[n].pred;
    endif;
  endfor;
  undefine miss[m];
  miss[m].state := MISS_FREE;
end;

function write_alloc(l: Line): Slot;
var s: Slot;
begin
  s := free_slot();
  write_table[s].state := WB_LOADING;
  write_table[s].line := l;
  write_table[s].age := write_count;
  write_count := write_count + 1;
  return s;
end;

procedure load_victim(s: Slot; data: Value);
begin
  if write_table[s].state != WB_LOADING then
    error "write-buffer data for a slot that is not loading";
  endif;
  write_table[s].state := WB_LOADED;
  write_table[s].data := data;
end;

-- hit, or a miss that takes way w
procedure execute(op: Op; txn: Txn; l: Line; w: Way; m: MissIndex; var used: boolean);
var v: Way;
var s: Slot;
var dirty: boolean;
begin
  used := false;
  if line_hit(l) then
    if exists n: MissIndex do
         miss[n].state != MISS_FREE & miss[n].state != MISS_WAIT & miss[n].line = l
       endexists then
      error "a lookup hit a line whose fill is open";
    endif;
    v := hit_way(l);
    switch op
      case OP_READ:
        respond(op, txn, l, way_data[v], false);
      case OP_WRITE:
        assert line_busy "write without line data";
        way_data[v] := line_data;
        tag_dirty[v] := true;
        line_busy := false;
        undefine line_data;
        respond(op, txn, l, 0, false);
      case OP_PREFETCH:
        respond(op, txn, l, 0, false);
    endswitch;
    return;
  endif;

  assert !pinned[w] "allocation of a pinned way";

  -- dirty victim enters the write-buffer address table now
  dirty := victim_dirty(w);
  if dirty then
    s := write_alloc(tag_line[w]);
  endif;

  if op = OP_WRITE then
    if dirty then
      load_victim(s, way_data[w]);
    endif;
    assert line_busy "write without line data";
    tag_valid[w] := true;
    tag_dirty[w] := true;
    tag_line[w] := l;
    way_data[w] := line_data;
    line_busy := false;
    undefine line_data;
    respond(op, txn, l, 0, false);
    return;
  endif;

  -- read or prefetch miss: the new line's tag replaces the victim's at once,
  -- and the way is pinned; a read owner reads its dirty victim in its own
  -- data cycles, a prefetch's victim waits for a free pair
  used := true;
  miss[m].op := op;
  miss[m].txn := txn;
  miss[m].line := l;
  miss[m].way := w;
  miss[m].has_pred := false;
  undefine miss[m].pred;
  undefine miss[m].slot;
  miss[m].failed := false;
  if dirty & op = OP_PREFETCH then
    miss[m].state := MISS_READOUT;
    miss[m].slot := s;
  else
    if dirty then
      load_victim(s, way_data[w]);
    endif;
    miss[m].state := MISS_WAITQUEUE;
    undefine way_data[w];
  endif;
  tag_valid[w] := true;
  tag_dirty[w] := false;
  tag_line[w] := l;
  pinned[w] := true;
end;

startstate
begin
  undefine pending_op;
  undefine pending_line;
  undefine expected;
  undefine request_queue;
  undefine tag_line;
  undefine way_data;
  undefine line_data;
  undefine miss;
  undefine write_table;
  undefine command_queue;
  undefine return_queue;
  for t: Txn do
    busy[t] := false;
    for u: Txn do
      ahead[t][u] := false;
    endfor;
  endfor;
  for l: Line do
    golden[l] := 0;
    memory[l] := 0;
  endfor;
  for w: Way do
    tag_valid[w] := false;
    tag_dirty[w] := false;
    pinned[w] := false;
  endfor;
  for m: MissIndex do
    miss[m].state := MISS_FREE;
  endfor;
  for s: Slot do
    write_table[s].state := WB_FREE;
  endfor;
  request_count := 0;
  line_busy := false;
  write_count := 0;
  command_count := 0;
  return_count := 0;
end;

-- emulator sends a request

ruleset op: Op; l: Line; v: Value do
  rule "emulator request"
    (exists t: Txn do !busy[t] endexists) & (op = OP_WRITE | v = 0)
  ==>
  var t: Txn;
  begin
    for u: Txn do
      if !busy[u] then
        t := u;
      endif;
    endfor;
    busy[t] := true;
    pending_op[t] := op;
    pending_line[t] := l;
    for u: Txn do
      ahead[t][u] := busy[u] & u != t & op != OP_PREFETCH & pending_line[u] = l & pending_op[u] != OP_PREFETCH;
    endfor;
    if op = OP_READ then
      expected[t] := golden[l];
    endif;
    if op = OP_WRITE then
      golden[l] := v;
    endif;
    request_queue[request_count].op := op;
    request_queue[request_count].txn := t;
    request_queue[request_count].line := l;
    if op = OP_WRITE then
      request_queue[request_count].data := v;
    endif;
    request_count := request_count + 1;
  end;
endruleset;

-- admission and lookup of the request at the head of the link
-- every request reserves a miss entry and a write slot, and a write also
-- the line register, which it keeps until it has written the cache

procedure admit(w: Way);
var r: Request;
var m: MissIndex;
var used: boolean;
begin
  r := request_queue[0];
  for i: 0..TRANSACTIONS-2 do
    request_queue[i] := request_queue[i+1];
  endfor;
  undefine request_queue[TRANSACTIONS-1];
  request_count := request_count - 1;

  m := free_miss();
  if r.op = OP_WRITE then
    line_busy := true;
    line_data := r.data;
  endif;

  -- a pending entry of the same line wins over a tag hit
  if line_chained(r.line) then
    miss[m].pred := chain_tail(r.line);
    miss[m].has_pred := true;
    miss[m].state := MISS_WAIT;
    miss[m].op := r.op;
    miss[m].txn := r.txn;
    miss[m].line := r.line;
  elsif !line_hit(r.line) & !any_unpinned() then
    miss[m].has_pred := false;
    miss[m].state := MISS_WAIT;
    miss[m].op := r.op;
    miss[m].txn := r.txn;
    miss[m].line := r.line;
  else
    execute(r.op, r.txn, r.line, w, m, used);
  endif;
end;

function admissible(): boolean;
begin
  return request_count > 0
    & (exists m: MissIndex do miss[m].state = MISS_FREE endexists)
    & write_count < WRITE_SLOTS
    & (request_queue[0].op != OP_WRITE | !line_busy);
end;

-- a hit, a request that waits, or a miss that takes way w

rule "cache admit"
  admissible() & !allocates(request_queue[0].line, line_chained(request_queue[0].line))
==>
var w: Way;
begin
  undefine w;
  for v: Way do
    w := v;
  endfor;
  admit(w);
end;

ruleset w: Way do
  rule "cache admit miss"
    admissible() & allocates(request_queue[0].line, line_chained(request_queue[0].line)) & victim_ok(w)
  ==>
  begin
    admit(w);
  end;
endruleset;

-- a waiting entry at the head of its chain looks up again

procedure retry(m: MissIndex; w: Way);
var used: boolean;
var e: MissEntry;
begin
  e := miss[m];
  undefine miss[m];
  miss[m].state := MISS_FREE;
  execute(e.op, e.txn, e.line, w, m, used);
  if !used then
    release_miss(m);
  endif;
end;

ruleset m: MissIndex do
  rule "cache retry hit"
    miss[m].state = MISS_WAIT & !miss[m].has_pred & line_hit(miss[m].line)
  ==>
  var w: Way;
  begin
    for v: Way do
      w := v;
    endfor;
    retry(m, w);
  end;
endruleset;

ruleset m: MissIndex; w: Way do
  rule "cache retry miss"
    miss[m].state = MISS_WAIT & !miss[m].has_pred & !line_hit(miss[m].line) & victim_ok(w)
  ==>
  begin
    retry(m, w);
  end;
endruleset;

-- dirty victim of a read miss or prefetch is read out before the fill's RD

ruleset m: MissIndex do
  rule "cache victim read-out"
    miss[m].state = MISS_READOUT
  ==>
  var w: Way;
  begin
    w := miss[m].way;
    load_victim(miss[m].slot, way_data[w]);
    undefine way_data[w];
    undefine miss[m].slot;
    miss[m].state := MISS_WAITQUEUE;
  end;
endruleset;

-- scheduler accepts a miss's RD only with no write-back of the line held

ruleset m: MissIndex do
  rule "scheduler read request"
    miss[m].state = MISS_WAITQUEUE & command_count < QUEUE_ENTRIES & !write_back_held(miss[m].line)
  ==>
  begin
    command_queue[command_count].kind := CMD_RD;
    command_queue[command_count].line := miss[m].line;
    command_queue[command_count].fill := m;
    command_count := command_count + 1;
    miss[m].state := MISS_QUEUED;
  end;
endruleset;

-- write-backs of one line enter the queue oldest first

ruleset s: Slot do
  rule "scheduler write-back queued"
    write_table[s].state = WB_LOADED & command_count < QUEUE_ENTRIES
    & !exists t: Slot do
        (write_table[t].state = WB_LOADING | write_table[t].state = WB_LOADED)
        & t != s & write_table[t].line = write_table[s].line & write_table[t].age < write_table[s].age
      endexists
  ==>
  begin
    command_queue[command_count].kind := CMD_WR;
    command_queue[command_count].line := write_table[s].line;
    command_queue[command_count].slot := s;
    command_count := command_count + 1;
    write_table[s].state := WB_QUEUED;
  end;
endruleset;

-- dimm executes commands in bus order and returns reads in issue order

procedure dimm(c: Command);
begin
  if c.kind = CMD_WR then
    memory[c.line] := c.data;
  else
    assert return_count < MISS_ENTRIES "return overflow";
    return_queue[return_count].fill := c.fill;
    return_queue[return_count].data := memory[c.line];
    return_count := return_count + 1;
  endif;
end;

-- scheduler issues any command that passes no older one to the same line

ruleset i: 0..QUEUE_ENTRIES-1 do
  rule "scheduler issue"
    i < command_count
    & !exists j: 0..QUEUE_ENTRIES-1 do j < i & command_queue[j].line = command_queue[i].line endexists
  ==>
  var c: Command;
  var s: Slot;
  begin
    c := command_queue[i];
    if c.kind = CMD_RD then
      if miss[c.fill].state != MISS_QUEUED then
        error "RD issued for a fill that is not queued";
      endif;
      if write_back_held(c.line) then
        error "RD of a line passed an older write-back of it";
      endif;
      miss[c.fill].state := MISS_ISSUED;
    else
      s := c.slot;
      if write_table[s].state != WB_QUEUED then
        error "WR issued for a slot that is not queued";
      endif;
      c.data := write_table[s].data;
      for t: Slot do
        if write_table[t].state != WB_FREE & write_table[t].age > write_table[s].age then
          write_table[t].age := write_table[t].age - 1;
        endif;
      endfor;
      undefine write_table[s];
      write_table[s].state := WB_FREE;
      write_count := write_count - 1;
    endif;
    for j: 0..QUEUE_ENTRIES-1 do
      if j >= i & j < QUEUE_ENTRIES-1 then
        command_queue[j] := command_queue[j+1];
      endif;
    endfor;
    undefine command_queue[QUEUE_ENTRIES-1];
    command_count := command_count - 1;
    dimm(c);
  end;
endruleset;

-- fill writes the pinned way's data; the tag is already the line's
-- A good prefetch fill completes here. A read fill, or a failed one, replays.

ruleset fail: boolean do
  rule "cache fill"
    return_count > 0 & (fail -> FILL_ERRORS = 1)
  ==>
  var d: FillReturn;
  var w: Way;
  var m: MissIndex;
  begin
    d := return_queue[0];
    for i: 0..MISS_ENTRIES-2 do
      return_queue[i] := return_queue[i+1];
    endfor;
    undefine return_queue[MISS_ENTRIES-1];
    return_count := return_count - 1;
    m := d.fill;
    if miss[m].state != MISS_ISSUED then
      error "fill for an entry that has no RD issued";
    endif;
    w := miss[m].way;
    if !pinned[w] | !tag_valid[w] | tag_line[w] != miss[m].line then
      error "fill into a way that does not hold its line";
    endif;
    if fail then
      way_data[w] := (d.data + 1) % VALUES;
    else
      way_data[w] := d.data;
    endif;
    if miss[m].op = OP_PREFETCH & !fail then
      respond(OP_PREFETCH, miss[m].txn, miss[m].line, 0, false);
      pinned[w] := false;
      release_miss(m);
    else
      miss[m].state := MISS_REPLAY;
      miss[m].failed := fail;
    endif;
  end;
endruleset;

-- replay answers the miss and unpins the way

ruleset m: MissIndex do
  rule "cache replay"
    miss[m].state = MISS_REPLAY
  ==>
  var w: Way;
  begin
    w := miss[m].way;
    assert tag_valid[w] & tag_line[w] = miss[m].line "replay lost its line";
    if miss[m].failed then
      -- a failed fill is invalidated by its owner's replay
      respond(miss[m].op, miss[m].txn, miss[m].line, 0, true);
      tag_valid[w] := false;
      tag_dirty[w] := false;
      undefine tag_line[w];
      undefine way_data[w];
    elsif miss[m].op = OP_READ then
      respond(OP_READ, miss[m].txn, miss[m].line, way_data[w], false);
    else
      error "entry other than a read in replay";
    endif;
    pinned[w] := false;
    release_miss(m);
  end;
endruleset;

-- ownership

invariant "one way per line"
  forall v: Way do forall w: Way do
    (v != w & tag_valid[v] & tag_valid[w]) -> tag_line[v] != tag_line[w]
  endforall endforall;

invariant "an owner's way holds its line"
  forall m: MissIndex do
    (miss[m].state != MISS_FREE & miss[m].state != MISS_WAIT)
    -> (tag_valid[miss[m].way] & tag_line[miss[m].way] = miss[m].line)
  endforall;

invariant "one fill per line"
  forall m: MissIndex do forall n: MissIndex do
    (m != n & miss[m].state != MISS_FREE & miss[n].state != MISS_FREE
     & miss[m].state != MISS_WAIT & miss[n].state != MISS_WAIT)
    -> miss[m].line != miss[n].line
  endforall endforall;

invariant "one chain head per line"
  forall m: MissIndex do forall n: MissIndex do
    (m != n & miss[m].state != MISS_FREE & miss[n].state != MISS_FREE
     & !miss[m].has_pred & !miss[n].has_pred)
    -> miss[m].line != miss[n].line
  endforall endforall;

invariant "pinned way has a fill"
  forall w: Way do
    pinned[w] ->
      exists m: MissIndex do
        miss[m].state != MISS_FREE & miss[m].state != MISS_WAIT & miss[m].way = w
      endexists
  endforall;

-- data

invariant "clean line equals the dimm"
  forall w: Way do
    (tag_valid[w] & !tag_dirty[w] & !write_back_held(tag_line[w]) & !pinned[w])
    -> way_data[w] = memory[tag_line[w]]
  endforall;

function drained(): boolean;
begin
  return request_count = 0
    & write_count = 0 & command_count = 0 & return_count = 0
    & !line_busy
    & (forall t: Txn do !busy[t] endforall)
    & (forall m: MissIndex do miss[m].state = MISS_FREE endforall);
end;

invariant "dimm and cache hold the last written value once drained"
  drained() ->
    forall l: Line do
      (line_hit(l) -> way_data[hit_way(l)] = golden[l])
      & ((!line_hit(l) | !tag_dirty[hit_way(l)]) -> memory[l] = golden[l])
    endforall;

-- deadlock and livelock: the system can always drain

liveness "drain reachable"
  drained();
