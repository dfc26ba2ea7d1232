-- The cache request pipeline, cycle by cycle, with its tables. One rule is
-- one ck_core cycle, and the emulator's requests arrive between cycles.
-- Sizes are cut to fit five minutes: two sets of two ways, three lines (two
-- in set 0, one in set 1), two outstanding requests, two miss entries, two
-- write slots, a fill distance of three cycles and a slot table of eight.
-- A way's two data macros are one macro here, and a line carries one value,
-- written with its second word, so a torn line shows only as a macro
-- conflict. The scheduler issues an eligible RD at once and may hold a WR
-- without limit, with no command queue (its order and capacity are in the
-- message model), and the DIMM acts on a command in its issue cycle. Left
-- out: the response FIFO reservation, refresh, resets, error responses,
-- prefetch runs of more than one line, and the rule that holds RD issue
-- while a request waits for its data cycles (a progress rule only).
--
-- CHECK_DRAIN 1 adds the property that a drain is always reachable. It is
-- run at one write slot, and at three outstanding requests with one line per
-- set, since at the default size it does not finish in five minutes.
--
-- FAULT puts back one fault of the design review:
--   0 none, 1 slot table shorter than the fill distance (R1),
--   2 no wait for a booked tag write at C1 (R3), 3 victim tag left valid (S1),
--   4 line register overwritten while a write waits (S2),
--   5 lookup not held behind an earlier tag write of its set (S3)

const
  FAULT: 0;
  CHECK_DRAIN: 0;

  SETS: 2;
  WAYS: 2;
  LINES: 3;
  TRANSACTIONS: 2;
  MISS_ENTRIES: 2;
  WRITE_SLOTS: 2;
  VALUES: 2;
  DEPTH: 8;
  FILL_NORMAL: 3;
  FILL_LONG: 7;

  -- offsets from the admission cycle: C0 +1, C1 +2, C2 +3, C3 +4 .. C6 +7
  LOOKUP: 2;
  FIRST_DATA: 4;

type
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Txn: scalarset(TRANSACTIONS);
  MissIndex: 0..MISS_ENTRIES-1;
  Slot: 0..WRITE_SLOTS-1;
  Value: 0..VALUES-1;
  Offset: 0..DEPTH-1;
  Time: 0..DEPTH+1;
  Op: enum { OP_READ, OP_WRITE, OP_PREFETCH };

  Action: enum { ACT_NONE, ACT_READ, ACT_WRITE_HIT, ACT_WRITE_MISS, ACT_ALLOC };

  Stage: record
    valid: boolean;
    op: Op;
    txn: Txn;
    line: Line;
    entry: MissIndex;
    replay: boolean;
    snap_valid: array[Way] of boolean;
    snap_dirty: array[Way] of boolean;
    snap_line: array[Way] of Line;
    action: Action;
    way: Way;
    dirty_victim: boolean;
    slot: Slot;
    data: Value;
  end;

  MissState: enum { MISS_FREE, MISS_RESERVED, MISS_WAIT, MISS_READOUT, MISS_WAITQUEUE,
                    MISS_ISSUED, MISS_READY, MISS_REPLAY };

  MissEntry: record
    state: MissState;
    op: Op;
    txn: Txn;
    line: Line;
    way: Way;
    has_pred: boolean;
    pred: MissIndex;
    slot: Slot;
    booked: boolean;
    time: Time;
    data: Value;
  end;

  WriteState: enum { WB_FREE, WB_LOADING, WB_LOADED };

  WriteEntry: record
    state: WriteState;
    line: Line;
    data: Value;
    age: 0..WRITE_SLOTS-1;
  end;

  Link: record
    valid: boolean;
    op: Op;
    txn: Txn;
    line: Line;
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
  link: Link;

  -- request pipeline, stage 0 is the request register
  stage: array[0..6] of Stage;
  line_busy: boolean;
  line_data: Value;

  -- tag and data macros
  tag_valid: array[Set] of array[Way] of boolean;
  tag_dirty: array[Set] of array[Way] of boolean;
  tag_line: array[Set] of array[Way] of Line;
  way_data: array[Set] of array[Way] of Value;
  pinned: array[Set] of array[Way] of boolean;

  -- slot table, offset 0 is the current cycle
  data_booked: array[Way] of array[Offset] of boolean;
  tag_booked: array[Way] of array[Set] of array[Offset] of boolean;

  miss: array[MissIndex] of MissEntry;

  -- scheduler
  write_table: array[Slot] of WriteEntry;
  write_count: 0..WRITE_SLOTS;
  write_reserved: 0..WRITE_SLOTS;

  -- dimm
  memory: array[Line] of Value;

-- queries

function fill_distance(): Time;
begin
  if FAULT = 1 then
    return FILL_LONG;
  endif;
  return FILL_NORMAL;
end;

function set_of(l: Line): Set;
begin
  return l % SETS;
end;

function line_present(l: Line): boolean;
begin
  return exists w: Way do tag_valid[set_of(l)][w] & tag_line[set_of(l)][w] = l endexists;
end;

function set_has_unpinned(s: Set): boolean;
begin
  return exists w: Way do !pinned[s][w] endexists;
end;

function active(m: MissIndex): boolean;
begin
  return miss[m].state != MISS_FREE & miss[m].state != MISS_RESERVED;
end;

function chain_tail(l: Line): MissIndex;
begin
  for m: MissIndex do
    if active(m) & miss[m].line = l then
      if !exists n: MissIndex do active(n) & miss[n].has_pred & miss[n].pred = m endexists then
        return m;
      endif;
    endif;
  endfor;
  error "chain without a tail";
end;

function write_back_held(l: Line): boolean;
begin
  return exists s: Slot do write_table[s].state != WB_FREE & write_table[s].line = l endexists;
end;

function write_slots_free(): 0..WRITE_SLOTS;
begin
  return WRITE_SLOTS - write_count - write_reserved;
end;

function in_table(k: 0..DEPTH+2): boolean;
begin
  return k < DEPTH;
end;

-- admission candidates: the link head, or a miss entry ready to replay

function candidate_valid(c: 0..MISS_ENTRIES): boolean;
begin
  if c = MISS_ENTRIES then
    return link.valid;
  endif;
  return miss[c].state = MISS_READY
    | (miss[c].state = MISS_WAIT & !miss[c].has_pred
       & (line_present(miss[c].line) | set_has_unpinned(set_of(miss[c].line))));
end;

function candidate_op(c: 0..MISS_ENTRIES): Op;
begin
  if c = MISS_ENTRIES then
    return link.op;
  endif;
  return miss[c].op;
end;

function candidate_line(c: 0..MISS_ENTRIES): Line;
begin
  if c = MISS_ENTRIES then
    return link.line;
  endif;
  return miss[c].line;
end;

function data_span(op: Op): 0..4;
begin
  switch op
    case OP_READ: return 2;
    case OP_WRITE: return 4;
    else return 0;
  endswitch;
end;

-- every resource the request could need is free, and its lookup is safe
function can_admit(c: 0..MISS_ENTRIES): boolean;
var op: Op;
var l: Line;
var p: Set;
begin
  if !candidate_valid(c) then
    return false;
  endif;
  op := candidate_op(c);
  l := candidate_line(c);
  p := set_of(l);
  if c = MISS_ENTRIES then
    if !exists m: MissIndex do miss[m].state = MISS_FREE endexists then
      return false;
    endif;
    if op = OP_WRITE & line_busy then
      return false;
    endif;
  endif;
  if write_slots_free() = 0 then
    return false;
  endif;
  for w: Way do
    for k: 0..3 do
      if k < data_span(op) & data_booked[w][FIRST_DATA + k] then
        return false;
      endif;
    endfor;
    if tag_booked[w][p][FIRST_DATA] then
      return false;
    endif;
  endfor;
  -- a lookup never meets a booked tag write on its macro
  if FAULT != 2 & exists w: Way do tag_booked[w][p][LOOKUP] endexists then
    return false;
  endif;
  -- an earlier request to the set has passed its tag write before the lookup
  if FAULT != 5 & exists j: 0..1 do stage[j].valid & set_of(stage[j].line) = p endexists then
    return false;
  endif;
  return true;
end;

-- replays and retries go first, lowest entry first, then the link
function admission_choice(): 0..MISS_ENTRIES+1;
begin
  for c: 0..MISS_ENTRIES do
    if can_admit(c) then
      return c;
    endif;
  endfor;
  return MISS_ENTRIES + 1;
end;

-- what C2 will do this cycle

function c2_matches(): boolean;
var l: Line;
begin
  l := stage[2].line;
  if stage[2].replay then
    return exists m: MissIndex do
      m != stage[2].entry & active(m) & miss[m].line = l & !(miss[m].has_pred)
    endexists;
  endif;
  return exists m: MissIndex do active(m) & miss[m].line = l endexists;
end;

function c2_hit(): boolean;
begin
  return exists w: Way do stage[2].snap_valid[w] & stage[2].snap_line[w] = stage[2].line endexists;
end;

function c2_allocates(): boolean;
begin
  return stage[2].valid & !c2_matches() & !c2_hit() & set_has_unpinned(set_of(stage[2].line));
end;

-- an RD for way w issued now finds its fill cycles free
function fill_free(w: Way; p: Set; c: 0..MISS_ENTRIES+1): boolean;
var f: Time;
var span: 0..4;
begin
  f := fill_distance();
  span := 0;
  if c <= MISS_ENTRIES then
    span := data_span(candidate_op(c));
  endif;
  for k: 0..1 do
    if in_table(f + k) then
      if data_booked[w][f + k] then
        return false;
      endif;
      if f + k >= FIRST_DATA & f + k < FIRST_DATA + span then
        return false;
      endif;
    endif;
  endfor;
  if in_table(f + 1) then
    if tag_booked[w][p][f + 1] then
      return false;
    endif;
    if c <= MISS_ENTRIES & f + 1 = FIRST_DATA & set_of(candidate_line(c)) = p then
      return false;
    endif;
  endif;
  return true;
end;

procedure book(var b: boolean);
begin
  if b then
    error "slot booked twice";
  endif;
  b := true;
end;

-- emulator side

procedure respond(op: Op; txn: Txn; l: Line; data: Value);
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
  if op = OP_READ & data != expected[txn] then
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
    if active(n) & miss[n].has_pred & miss[n].pred = m then
      miss[n].has_pred := false;
      undefine miss[n].pred;
    endif;
  endfor;
  undefine miss[m];
  miss[m].state := MISS_FREE;
end;

function write_alloc(l: Line): Slot;
begin
  for s: Slot do
    if write_table[s].state = WB_FREE then
      write_table[s].state := WB_LOADING;
      write_table[s].line := l;
      write_table[s].age := write_count;
      write_count := write_count + 1;
      write_reserved := write_reserved - 1;
      return s;
    endif;
  endfor;
  error "no free write slot";
end;

procedure write_loaded(s: Slot; data: Value);
begin
  if write_table[s].state != WB_LOADING then
    error "write-buffer data for a slot that is not loading";
  endif;
  write_table[s].state := WB_LOADED;
  write_table[s].data := data;
end;

-- C2: compare against the tags and the miss table, keep what is needed

procedure compare(vict: Way);
var r: Stage;
var p: Set;
var m: MissIndex;
var w: Way;
var keep_data: array[Way] of array[1..4] of boolean;
var keep_tag: array[Way] of boolean;
begin
  r := stage[2];
  p := set_of(r.line);
  m := r.entry;
  for v: Way do
    keep_tag[v] := false;
    for k: 1..4 do
      keep_data[v][k] := false;
    endfor;
  endfor;
  r.action := ACT_NONE;
  undefine r.way;
  undefine r.slot;
  r.dirty_victim := false;

  if c2_matches() then
    -- wait behind the newest entry of the line
    miss[m].pred := chain_tail(r.line);
    miss[m].has_pred := true;
    miss[m].state := MISS_WAIT;
    miss[m].op := r.op;
    miss[m].txn := r.txn;
    miss[m].line := r.line;
    undefine miss[m].way;
    write_reserved := write_reserved - 1;
    if FAULT = 4 & r.op = OP_WRITE then
      line_busy := false;
    endif;
  elsif c2_hit() then
    for v: Way do
      if r.snap_valid[v] & r.snap_line[v] = r.line then
        w := v;
      endif;
    endfor;
    r.way := w;
    switch r.op
      case OP_READ:
        r.action := ACT_READ;
        keep_data[w][1] := true;
        keep_data[w][2] := true;
      case OP_WRITE:
        r.action := ACT_WRITE_HIT;
        keep_data[w][3] := true;
        keep_data[w][4] := true;
        keep_tag[w] := true;
      case OP_PREFETCH:
        respond(OP_PREFETCH, r.txn, r.line, 0);
    endswitch;
    write_reserved := write_reserved - 1;
    if r.replay & miss[m].state = MISS_REPLAY & !isundefined(miss[m].way) then
      pinned[p][miss[m].way] := false;
    endif;
    release_miss(m);
  elsif !set_has_unpinned(p) then
    -- every way pinned: wait for one to be released
    miss[m].has_pred := false;
    undefine miss[m].pred;
    miss[m].state := MISS_WAIT;
    miss[m].op := r.op;
    miss[m].txn := r.txn;
    miss[m].line := r.line;
    undefine miss[m].way;
    write_reserved := write_reserved - 1;
    if FAULT = 4 & r.op = OP_WRITE then
      line_busy := false;
    endif;
  else
    w := vict;
    assert !pinned[p][w] "victim way is pinned";
    r.way := w;
    r.dirty_victim := r.snap_valid[w] & r.snap_dirty[w];
    keep_tag[w] := true;
    if r.dirty_victim then
      r.slot := write_alloc(r.snap_line[w]);
    else
      write_reserved := write_reserved - 1;
    endif;
    if r.op = OP_WRITE then
      r.action := ACT_WRITE_MISS;
      keep_data[w][3] := true;
      keep_data[w][4] := true;
      if r.dirty_victim then
        keep_data[w][1] := true;
        keep_data[w][2] := true;
      endif;
      release_miss(m);
    else
      -- read or prefetch: pin the way, invalidate the victim at C3
      r.action := ACT_ALLOC;
      pinned[p][w] := true;
      miss[m].op := r.op;
      miss[m].txn := r.txn;
      miss[m].line := r.line;
      miss[m].way := w;
      miss[m].has_pred := false;
      undefine miss[m].pred;
      miss[m].booked := false;
      undefine miss[m].time;
      undefine miss[m].data;
      if r.dirty_victim then
        miss[m].state := MISS_READOUT;
        miss[m].slot := r.slot;
      else
        miss[m].state := MISS_WAITQUEUE;
        undefine miss[m].slot;
      endif;
    endif;
  endif;

  -- release the unused reservations made at admission
  for v: Way do
    for k: 1..4 do
      if k <= data_span(r.op) & !keep_data[v][k] then
        data_booked[v][k] := false;
      endif;
    endfor;
    if !keep_tag[v] then
      tag_booked[v][p][1] := false;
    endif;
  endfor;

  for v: Way do
    undefine r.snap_valid[v];
    undefine r.snap_dirty[v];
    undefine r.snap_line[v];
  endfor;
  if r.action = ACT_NONE then
    undefine r;
    r.valid := false;
  endif;
  stage[2] := r;
end;

-- load the request register

procedure admit(c: 0..MISS_ENTRIES; var r: Stage);
var p: Set;
begin
  undefine r;
  r.valid := true;
  r.action := ACT_NONE;
  r.dirty_victim := false;
  if c = MISS_ENTRIES then
    r.op := link.op;
    r.txn := link.txn;
    r.line := link.line;
    r.replay := false;
    for m: MissIndex do
      if miss[m].state = MISS_FREE then
        r.entry := m;
      endif;
    endfor;
    miss[r.entry].state := MISS_RESERVED;
    if link.op = OP_WRITE then
      line_busy := true;
      line_data := link.data;
    endif;
    undefine link;
    link.valid := false;
  else
    r.op := miss[c].op;
    r.txn := miss[c].txn;
    r.line := miss[c].line;
    r.replay := true;
    r.entry := c;
    if miss[c].state = MISS_WAIT then
      undefine miss[c];
      miss[c].state := MISS_RESERVED;
    else
      miss[c].state := MISS_REPLAY;
    endif;
  endif;
  p := set_of(r.line);
  write_reserved := write_reserved + 1;
  for w: Way do
    for k: 0..3 do
      if k < data_span(r.op) then
        book(data_booked[w][FIRST_DATA + k]);
      endif;
    endfor;
    book(tag_booked[w][p][FIRST_DATA]);
  endfor;
end;

-- scheduler issue, the DIMM acts on the command at once

procedure issue(e: 0..MISS_ENTRIES+WRITE_SLOTS-1);
var s: Slot;
var m: MissIndex;
var f: Time;
var p: Set;
var l: Line;
begin
  if e < MISS_ENTRIES then
    m := e;
    l := miss[m].line;
    if miss[m].state != MISS_WAITQUEUE then
      error "RD issued for a fill that is not waiting";
    endif;
    if write_back_held(l) then
      error "RD of a line passed an older write-back of it";
    endif;
    f := fill_distance();
    p := set_of(l);
    -- a short table never records what lies beyond it
    for k: 0..1 do
      if in_table(f + k) then
        book(data_booked[miss[m].way][f + k]);
      endif;
    endfor;
    if in_table(f + 1) then
      book(tag_booked[miss[m].way][p][f + 1]);
    endif;
    miss[m].state := MISS_ISSUED;
    miss[m].time := f + 1;
    miss[m].data := memory[l];
  else
    s := e - MISS_ENTRIES;
    if write_table[s].state != WB_LOADED then
      error "WR issued for a slot that is not loaded";
    endif;
    memory[write_table[s].line] := write_table[s].data;
    for t: Slot do
      if write_table[t].state != WB_FREE & write_table[t].age > write_table[s].age then
        write_table[t].age := write_table[t].age - 1;
      endif;
    endfor;
    undefine write_table[s];
    write_table[s].state := WB_FREE;
    write_count := write_count - 1;
  endif;
end;

-- the scheduler's choice: e < MISS_ENTRIES is the RD of that entry, the
-- next WRITE_SLOTS are the WR of a slot, and the last value is none
function issue_ok(e: 0..MISS_ENTRIES+WRITE_SLOTS; c: 0..MISS_ENTRIES+1): boolean;
var s: Slot;
begin
  -- an eligible RD is never left waiting, a WR may wait for its batch
  if e = MISS_ENTRIES + WRITE_SLOTS then
    return !exists m: MissIndex do
        miss[m].state = MISS_WAITQUEUE & !write_back_held(miss[m].line)
        & fill_free(miss[m].way, set_of(miss[m].line), c)
      endexists;
  endif;
  if e < MISS_ENTRIES then
    return miss[e].state = MISS_WAITQUEUE & !write_back_held(miss[e].line)
      & fill_free(miss[e].way, set_of(miss[e].line), c);
  endif;
  s := e - MISS_ENTRIES;
  return write_table[s].state = WB_LOADED
    & !exists t: Slot do
        t != s & write_table[t].state != WB_FREE
        & write_table[t].line = write_table[s].line & write_table[t].age < write_table[s].age
      endexists;
end;

startstate
begin
  undefine pending_op;
  undefine pending_line;
  undefine expected;
  undefine link;
  undefine stage;
  undefine line_data;
  undefine tag_line;
  undefine way_data;
  undefine miss;
  undefine write_table;
  link.valid := false;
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
  for j: 0..6 do
    stage[j].valid := false;
  endfor;
  line_busy := false;
  for s: Set do
    for w: Way do
      tag_valid[s][w] := false;
      tag_dirty[s][w] := false;
      pinned[s][w] := false;
    endfor;
  endfor;
  for w: Way do
    for k: Offset do
      data_booked[w][k] := false;
      for s: Set do
        tag_booked[w][s][k] := false;
      endfor;
    endfor;
  endfor;
  for m: MissIndex do
    miss[m].state := MISS_FREE;
  endfor;
  for s: Slot do
    write_table[s].state := WB_FREE;
  endfor;
  write_count := 0;
  write_reserved := 0;
end;

-- emulator puts a request on the link
-- Only line 0 is written with both values, and every other line keeps value
-- 0. The pipeline treats data as opaque, so a stale or misplaced value shows
-- on line 0 or as a 1 on another line.

ruleset op: Op; l: Line; v: Value do
  rule "emulator request"
    !link.valid & (exists t: Txn do !busy[t] endexists) & (op = OP_WRITE | v = 0) & (l = 0 | v = 0)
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
    link.valid := true;
    link.op := op;
    link.txn := t;
    link.line := l;
    if op = OP_WRITE then
      link.data := v;
    endif;
  end;
endruleset;

-- one core cycle
-- iss: scheduler issue choice, vict: victim way at C2

ruleset iss: 0..MISS_ENTRIES+WRITE_SLOTS; vict: Way do
  rule "cycle"
    (c2_allocates() -> !pinned[set_of(stage[2].line)][vict])
    & (!c2_allocates() -> vict = 0)
    & issue_ok(iss, admission_choice())
  ==>
  var data_use: array[Way] of 0..8;
  var tag_use: array[Way] of array[Set] of 0..8;
  var p: Set;
  var w: Way;
  var r: Stage;
  var incoming: Stage;
  var adm: 0..MISS_ENTRIES+1;
  begin
    adm := admission_choice();
    -- macro accesses of this cycle
    for v: Way do
      data_use[v] := 0;
      for s: Set do
        tag_use[v][s] := 0;
      endfor;
    endfor;
    if stage[1].valid then
      for v: Way do
        tag_use[v][set_of(stage[1].line)] := tag_use[v][set_of(stage[1].line)] + 1;
      endfor;
    endif;
    for j: 3..6 do
      if stage[j].valid then
        r := stage[j];
        p := set_of(r.line);
        if j = 3 & (r.action = ACT_ALLOC | r.action = ACT_WRITE_HIT | r.action = ACT_WRITE_MISS) then
          tag_use[r.way][p] := tag_use[r.way][p] + 1;
        endif;
        if (j <= 4 & (r.action = ACT_READ | (r.action = ACT_WRITE_MISS & r.dirty_victim)))
           | (j >= 5 & (r.action = ACT_WRITE_HIT | r.action = ACT_WRITE_MISS)) then
          data_use[r.way] := data_use[r.way] + 1;
        endif;
      endif;
    endfor;
    for m: MissIndex do
      if (miss[m].state = MISS_ISSUED | (miss[m].state = MISS_READOUT & miss[m].booked)) & miss[m].time <= 1 then
        data_use[miss[m].way] := data_use[miss[m].way] + 1;
        if miss[m].state = MISS_ISSUED & miss[m].time = 0 then
          p := set_of(miss[m].line);
          tag_use[miss[m].way][p] := tag_use[miss[m].way][p] + 1;
        endif;
      endif;
    endfor;
    for v: Way do
      if data_use[v] > 1 then
        error "two accesses to one data macro in a cycle";
      endif;
      for s: Set do
        if tag_use[v][s] > 1 then
          error "two accesses to one tag macro in a cycle";
        endif;
      endfor;
    endfor;

    -- C1 tag read, registered for C2
    if stage[1].valid then
      p := set_of(stage[1].line);
      for v: Way do
        stage[1].snap_valid[v] := tag_valid[p][v];
        stage[1].snap_dirty[v] := tag_dirty[p][v];
        if tag_valid[p][v] then
          stage[1].snap_line[v] := tag_line[p][v];
        endif;
      endfor;
    endif;

    -- C3 to C6
    for j: 3..6 do
      if stage[j].valid then
        r := stage[j];
        p := set_of(r.line);
        w := r.way;
        if j = 3 then
          switch r.action
            case ACT_ALLOC:
              if FAULT != 3 then
                tag_valid[p][w] := false;
                tag_dirty[p][w] := false;
                undefine tag_line[p][w];
                if !r.dirty_victim then
                  undefine way_data[p][w];
                endif;
              endif;
            case ACT_WRITE_HIT:
              tag_dirty[p][w] := true;
            case ACT_WRITE_MISS:
              tag_valid[p][w] := true;
              tag_dirty[p][w] := true;
              tag_line[p][w] := r.line;
          endswitch;
        endif;
        if j = 4 & r.action = ACT_READ then
          stage[j].data := way_data[p][w];
        endif;
        if j = 4 & r.action = ACT_WRITE_MISS & r.dirty_victim then
          write_loaded(r.slot, way_data[p][w]);
        endif;
        if j = 6 & (r.action = ACT_WRITE_HIT | r.action = ACT_WRITE_MISS) then
          assert line_busy | FAULT = 4 "write without line data";
          way_data[p][w] := line_data;
          line_busy := false;
          respond(OP_WRITE, r.txn, r.line, 0);
        endif;
        if j = 6 & r.action = ACT_READ then
          respond(OP_READ, r.txn, r.line, r.data);
        endif;
      endif;
    endfor;
    -- with FAULT 4 the register keeps stale data
    if !line_busy & FAULT != 4 then
      undefine line_data;
    endif;

    -- fills and victim read-outs
    for m: MissIndex do
      if miss[m].state = MISS_ISSUED & miss[m].time = 0 then
        p := set_of(miss[m].line);
        w := miss[m].way;
        if !pinned[p][w] then
          error "fill into a way that is not pinned for it";
        endif;
        tag_valid[p][w] := true;
        tag_dirty[p][w] := false;
        tag_line[p][w] := miss[m].line;
        way_data[p][w] := miss[m].data;
        miss[m].state := MISS_READY;
        undefine miss[m].time;
        undefine miss[m].data;
        undefine miss[m].slot;
      elsif miss[m].state = MISS_READOUT & miss[m].booked & miss[m].time = 0 then
        p := set_of(miss[m].line);
        write_loaded(miss[m].slot, way_data[p][miss[m].way]);
        if FAULT != 3 then
          undefine way_data[p][miss[m].way];
        endif;
        miss[m].state := MISS_WAITQUEUE;
        miss[m].booked := false;
        undefine miss[m].time;
        undefine miss[m].slot;
      endif;
    endfor;

    -- C2 decision, then admission, issue and read-out booking
    if stage[2].valid then
      compare(vict);
    endif;
    undefine incoming;
    incoming.valid := false;
    if adm <= MISS_ENTRIES then
      admit(adm, incoming);
    endif;
    if iss < MISS_ENTRIES + WRITE_SLOTS then
      issue(iss);
    endif;
    for m: MissIndex do
      if miss[m].state = MISS_READOUT & !miss[m].booked then
        for k: 1..DEPTH-2 do
          if !miss[m].booked & !data_booked[miss[m].way][k] & !data_booked[miss[m].way][k+1] then
            data_booked[miss[m].way][k] := true;
            data_booked[miss[m].way][k+1] := true;
            miss[m].booked := true;
            miss[m].time := k + 1;
          endif;
        endfor;
      endif;
    endfor;

    -- advance one cycle
    for j: 0..5 do
      stage[6-j] := stage[5-j];
    endfor;
    stage[0] := incoming;
    for v: Way do
      for k: 0..DEPTH-2 do
        data_booked[v][k] := data_booked[v][k+1];
        for s: Set do
          tag_booked[v][s][k] := tag_booked[v][s][k+1];
        endfor;
      endfor;
      data_booked[v][DEPTH-1] := false;
      for s: Set do
        tag_booked[v][s][DEPTH-1] := false;
      endfor;
    endfor;
    for m: MissIndex do
      if (miss[m].state = MISS_ISSUED | (miss[m].state = MISS_READOUT & miss[m].booked)) then
        miss[m].time := miss[m].time - 1;
      endif;
    endfor;
  end;
endruleset;

-- ownership

invariant "one way per line"
  forall s: Set do forall v: Way do forall w: Way do
    (v != w & tag_valid[s][v] & tag_valid[s][w]) -> tag_line[s][v] != tag_line[s][w]
  endforall endforall endforall;

invariant "no valid copy while a fill is pending"
  forall m: MissIndex do
    (miss[m].state = MISS_READOUT | miss[m].state = MISS_WAITQUEUE | miss[m].state = MISS_ISSUED)
    -> !line_present(miss[m].line)
  endforall;

invariant "one fill per line"
  forall m: MissIndex do forall n: MissIndex do
    (m != n & active(m) & active(n) & miss[m].state != MISS_WAIT & miss[n].state != MISS_WAIT)
    -> miss[m].line != miss[n].line
  endforall endforall;

invariant "pinned way has a fill"
  forall s: Set do forall w: Way do
    pinned[s][w] ->
      exists m: MissIndex do
        active(m) & miss[m].state != MISS_WAIT & miss[m].way = w & set_of(miss[m].line) = s
      endexists
  endforall endforall;

-- data

invariant "clean line equals the dimm"
  forall s: Set do forall w: Way do
    (tag_valid[s][w] & !tag_dirty[s][w] & !write_back_held(tag_line[s][w]))
    -> way_data[s][w] = memory[tag_line[s][w]]
  endforall endforall;

function drained(): boolean;
begin
  return !link.valid & !line_busy & write_count = 0 & write_reserved = 0
    & (forall t: Txn do !busy[t] endforall)
    & (forall j: 0..6 do !stage[j].valid endforall)
    & (forall m: MissIndex do miss[m].state = MISS_FREE endforall);
end;

invariant "dimm and cache hold the last written value once drained"
  drained() ->
    forall l: Line do
      forall w: Way do
        (tag_valid[set_of(l)][w] & tag_line[set_of(l)][w] = l)
        -> (way_data[set_of(l)][w] = golden[l] & (tag_dirty[set_of(l)][w] | memory[l] = golden[l]))
      endforall
      & (!line_present(l) -> memory[l] = golden[l])
    endforall;

-- deadlock and livelock: the pipeline can always drain

liveness "drain reachable"
  CHECK_DRAIN = 0 | drained();
