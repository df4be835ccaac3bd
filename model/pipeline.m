-- Bank pipeline, cycle by cycle

-- A run with OMIT set to one of the rule numbers below leaves that rule out
-- and must fail. OMIT = 0 keeps every rule and must pass.
const
  OMIT : 0;
  RESERVE_RULE : 1;
  WALK_SWEEP_RULE : 2;
  SAME_EDGE_RULE : 3;
  WHOLE_WORD_RULE : 4;
  ENTRY_EPOCH_RULE : 5;
  READY_RULE : 6;
  STALL_RULE : 7;

  REQUESTS : 2;
  ADDRS : 3;
  GRANULES : 2;
  WAYS : 2;
  ENTRIES : 2;
  EPOCH_MAX : 2;
  THRESHOLD : 0;
  AGE_MAX : 2;
  XVALUES : 1 + ADDRS * (EPOCH_MAX + 1);

type
  Req : scalarset(REQUESTS);
  Entry : scalarset(ENTRIES);
  Addr : 0..ADDRS-1;
  Granule : 0..GRANULES-1;
  Way : 0..WAYS-1;
  Epoch : 0..EPOCH_MAX;
  Age : 0..AGE_MAX;
  Count : 0..GRANULES;
  XValue : 0..XVALUES-1;
  Range : 0..3;

  Field : record
    valid : boolean;
    addr : Addr;
    epoch : Epoch;
  end;
  Word : array [Way] of Field;

  -- data of an empty way is undefined
  Data : record
    addr : Addr;
    age : Age;
  end;

  Kind : enum { SLOT_IDLE, SLOT_LOOKUP, SLOT_FILL, SLOT_WALK };
  Stage : record
    kind : Kind;
    req : Req;
    entry : Entry;
    addr : Addr;
    granule : Granule;
    in_range : boolean;
    range_epoch : Epoch;
    word : Word;
    filter_bit : boolean;
    filter_epoch : Epoch;
    way : Way;
  end;

  RequestState : enum { REQ_IDLE, REQ_PIPE, REQ_WAIT };
  Request : record
    state : RequestState;
    addr : Addr;
    need : Age;
  end;

  EntryState : enum { ENTRY_FREE, ENTRY_ISSUED, ENTRY_FILLED };
  MissEntry : record
    state : EntryState;
    addr : Addr;
    epoch : Epoch;
    poison : boolean;
    target : array [Req] of boolean;
    age : Age;
    written : boolean;
  end;

  L2Read : record
    busy : boolean;
    age : Age;
  end;

  SweepPhase : enum { SWEEP_IDLE, SWEEP_TAGS, SWEEP_CLEAR };

var
  request : array [Req] of Request;
  entry : array [Entry] of MissEntry;
  l2 : array [Entry] of L2Read;

  tags : Word;
  data : array [Way] of Data;

  s2 : Stage;
  s3 : Stage;
  s4 : Stage;
  s5 : Stage;

  bank_epoch : Epoch;
  block_epoch : Epoch;
  filter : array [Granule] of boolean;
  newly_set : Count;

  post_waiting : boolean;
  post_range : Range;
  walking : boolean;
  post_epoch : Epoch;
  covered : array [Granule] of boolean;
  remaining : array [Granule] of boolean;

  sweep_pending : boolean;
  sweep_phase : SweepPhase;

function kept(number : 0..7) : boolean;
begin
  return OMIT != number;
end;

function granule_of(addr : Addr) : Granule;
begin
  return addr / 2;
end;

-- range 1 covers granule 0, 2 granule 1, 3 both
function in_post(range : Range; g : Granule) : boolean;
begin
  return range = 3 | (range = 1 & g = 0) | (range = 2 & g = 1);
end;

function older(age : Age) : Age;
begin
  if age = AGE_MAX then
    return AGE_MAX;
  end;
  return age + 1;
end;

function idle_stage() : Stage;
var s : Stage;
begin
  undefine s;
  s.kind := SLOT_IDLE;
  return s;
end;

function x_field(x : XValue) : Field;
var f : Field;
begin
  undefine f;
  f.valid := x != 0;
  if x != 0 then
    f.addr := (x - 1) / (EPOCH_MAX + 1);
    f.epoch := (x - 1) % (EPOCH_MAX + 1);
  end;
  return f;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if entry[e].state = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function lookups_in_flight() : 0..4;
var n : 0..4;
begin
  n := 0;
  if s2.kind = SLOT_LOOKUP then n := n + 1; end;
  if s3.kind = SLOT_LOOKUP then n := n + 1; end;
  if s4.kind = SLOT_LOOKUP then n := n + 1; end;
  if s5.kind = SLOT_LOOKUP then n := n + 1; end;
  return n;
end;

function pipeline_empty() : boolean;
begin
  return s2.kind = SLOT_IDLE & s3.kind = SLOT_IDLE & s4.kind = SLOT_IDLE & s5.kind = SLOT_IDLE;
end;

function fill_in_flight(e : Entry) : boolean;
begin
  return (s2.kind = SLOT_FILL & s2.entry = e) |
         (s3.kind = SLOT_FILL & s3.entry = e) |
         (s4.kind = SLOT_FILL & s4.entry = e);
end;

-- Without the reservation a miss that finds the table full stalls the
-- pipeline. Only the run that leaves out STALL_RULE does this.
function stalled() : boolean;
begin
  if kept(STALL_RULE) | s5.kind != SLOT_LOOKUP | free_entries() > 0 then
    return false;
  end;
  return !exists e : Entry do
    entry[e].state != ENTRY_FREE & entry[e].addr = s5.addr & !entry[e].poison
  endexists;
end;

-- The sweep waits for the walk, then drains the pipeline.
function sweep_allowed() : boolean;
begin
  return sweep_pending & sweep_phase = SWEEP_IDLE & (!walking | !kept(WALK_SWEEP_RULE));
end;

function holding_off() : boolean;
begin
  return sweep_allowed() | sweep_phase != SWEEP_IDLE;
end;

function inv_ready() : boolean;
begin
  if post_waiting | walking | sweep_phase != SWEEP_IDLE then
    return false;
  end;
  return !(kept(READY_RULE) & sweep_pending);
end;

-- way that a lookup hits, WAYS for none
function match(word : Word; addr : Addr) : 0..WAYS;
begin
  for w : Way do
    if word[w].valid & word[w].addr = addr then
      return w;
    end;
  end;
  return WAYS;
end;

-- Take the line's own way, else an empty way, else way 0. A fixed victim
-- still evicts, and keeps the state space small.
function fill_way(word : Word; addr : Addr) : Way;
begin
  if match(word, addr) != WAYS then
    return match(word, addr);
  end;
  for w : Way do
    if !word[w].valid then
      return w;
    end;
  end;
  return 0;
end;

function lookup_stale(s : Stage; f : Field) : boolean;
begin
  if s.in_range & f.epoch < s.range_epoch then
    return true;
  end;
  return s.filter_bit & f.epoch < s.filter_epoch;
end;

-- A fill writes the tag at the data's edge, or one edge later without the rule.
function fill_writes_now() : boolean;
begin
  return s4.kind = SLOT_FILL & !entry[s4.entry].poison & kept(SAME_EDGE_RULE);
end;

function drop_now() : boolean;
var w : 0..WAYS;
begin
  if s4.kind != SLOT_LOOKUP | s5.kind = SLOT_FILL then
    return false;
  end;
  w := match(s4.word, s4.addr);
  return w != WAYS & lookup_stale(s4, s4.word[w]);
end;

function tag_write_now() : boolean;
begin
  return s5.kind = SLOT_FILL | fill_writes_now() | drop_now();
end;

-- A word read at the edge of a tag write is undefined.
function x_needed() : boolean;
begin
  return (s3.kind = SLOT_LOOKUP | s3.kind = SLOT_FILL) & tag_write_now() & !kept(WHOLE_WORD_RULE);
end;

procedure respond(r : Req; d : Data);
begin
  if request[r].state = REQ_IDLE then
    error "response to a request that is not waiting";
  end;
  if isundefined(d.addr) then
    error "response from an empty way";
  end;
  assert d.addr = request[r].addr "response with another line's data";
  assert d.age <= request[r].need "response older than a post before its request";
  undefine request[r];
  request[r].state := REQ_IDLE;
end;

procedure free_entry(e : Entry);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
end;

-- Age every copy of covered data at a post handshake.
procedure post_handshake(range : Range);
begin
  for r : Req do
    if request[r].state != REQ_IDLE & in_post(range, granule_of(request[r].addr)) then
      request[r].need := older(request[r].need);
    end;
  end;
  for w : Way do
    if !isundefined(data[w].addr) then
      if in_post(range, granule_of(data[w].addr)) then
        data[w].age := older(data[w].age);
      end;
    end;
  end;
  for e : Entry do
    if entry[e].state = ENTRY_FILLED & in_post(range, granule_of(entry[e].addr)) then
      entry[e].age := older(entry[e].age);
    end;
    if l2[e].busy & in_post(range, granule_of(entry[e].addr)) then
      l2[e].age := older(l2[e].age);
    end;
  end;
  post_waiting := true;
  post_range := range;
end;

procedure post_start();
begin
  if bank_epoch = EPOCH_MAX then
    bank_epoch := 0;
  else
    bank_epoch := bank_epoch + 1;
  end;

  -- poison covered entries
  for e : Entry do
    if entry[e].state != ENTRY_FREE & in_post(post_range, granule_of(entry[e].addr)) then
      entry[e].poison := true;
    end;
  end;

  -- hold the active range
  walking := true;
  post_epoch := bank_epoch;
  for g : Granule do
    covered[g] := in_post(post_range, g);
    remaining[g] := in_post(post_range, g);
  end;
  post_waiting := false;
  undefine post_range;
end;

procedure allocate(r : Req; a : Addr; epoch : Epoch);
var done : boolean;
begin
  -- merge into an entry for the same line
  done := false;
  for e : Entry do
    if !done & entry[e].state != ENTRY_FREE & entry[e].addr = a & !entry[e].poison then
      entry[e].target[r] := true;
      done := true;
    end;
  end;

  -- take a free entry and send its L2 read
  for e : Entry do
    if !done & entry[e].state = ENTRY_FREE then
      assert !l2[e].busy "L2 read issued twice under one ID";
      l2[e].busy := true;
      l2[e].age := 0;
      entry[e].state := ENTRY_ISSUED;
      entry[e].addr := a;
      entry[e].epoch := epoch;
      entry[e].poison := false;
      for q : Req do
        entry[e].target[q] := (q = r);
      end;
      entry[e].written := false;
      done := true;
    end;
  end;

  if !done then
    error "lookup missed with the miss table full";
  end;
  request[r].state := REQ_WAIT;
end;

-- One clock edge. s1 is the slot granted in the cycle before it.
procedure clock(s1 : Stage; range : Range; x : XValue);
var n3 : Stage;
var n4 : Stage;
var n5 : Stage;
var old_epoch : Epoch;
var writer : Word;
var written_way : Way;
var hit : 0..WAYS;
var w : Way;
var tag_write : boolean;
begin
  if stalled() then
    if range != 0 then
      post_handshake(range);
    end;
    return;
  end;

  old_epoch := bank_epoch;
  n3 := s2;
  n4 := s3;
  n5 := idle_stage();
  tag_write := false;
  undefine writer;
  undefine written_way;

  -- check the range in cycle 2
  if s2.kind = SLOT_LOOKUP then
    n3.in_range := walking & covered[granule_of(s2.addr)];
    if n3.in_range then
      n3.range_epoch := post_epoch;
    end;
  end;

  -- write the delayed tag of a fill
  if s5.kind = SLOT_FILL then
    tags[s5.way] := s5.word[s5.way];
    writer := s5.word;
    written_way := s5.way;
    tag_write := true;
  end;

  -- compare tags in cycle 4
  if s4.kind = SLOT_LOOKUP then
    hit := match(s4.word, s4.addr);
    if hit != WAYS & !lookup_stale(s4, s4.word[hit]) then
      respond(s4.req, data[hit]);
    else
      if drop_now() then
        writer := s4.word;
        writer[hit].valid := false;
        undefine writer[hit].addr;
        undefine writer[hit].epoch;
        tags[hit] := writer[hit];
        undefine data[hit];
        written_way := hit;
        tag_write := true;
      end;
      n5 := s4;
      undefine n5.word;
      undefine n5.filter_bit;
      undefine n5.filter_epoch;
      undefine n5.in_range;
      undefine n5.range_epoch;
    end;
  end;

  -- write tag and data of a fill
  if s4.kind = SLOT_FILL & !entry[s4.entry].poison then
    w := fill_way(s4.word, s4.addr);
    data[w].addr := s4.addr;
    data[w].age := entry[s4.entry].age;
    writer := s4.word;
    writer[w].valid := true;
    writer[w].addr := s4.addr;
    writer[w].epoch := entry[s4.entry].epoch;
    if kept(SAME_EDGE_RULE) then
      tags[w] := writer[w];
      written_way := w;
      tag_write := true;
    else
      n5 := s4;
      n5.word := writer;
      n5.way := w;
    end;
  end;
  if s4.kind = SLOT_FILL then
    entry[s4.entry].written := true;
  end;

  -- read tags and filter at the end of cycle 3
  if s3.kind = SLOT_LOOKUP | s3.kind = SLOT_FILL then
    if !tag_write then
      n4.word := tags;
    elsif kept(WHOLE_WORD_RULE) then
      n4.word := writer;
    else
      for v : Way do
        if v = written_way then
          n4.word[v] := writer[v];
        else
          n4.word[v] := x_field(x);
        end;
      end;
    end;
  end;
  if s3.kind = SLOT_LOOKUP then
    n4.filter_bit := filter[granule_of(s3.addr)];
    n4.filter_epoch := block_epoch;
  end;

  -- write the walked filter block
  if s4.kind = SLOT_WALK then
    if !filter[s4.granule] then
      filter[s4.granule] := true;
      newly_set := newly_set + 1;
    end;
    block_epoch := bank_epoch;
    remaining[s4.granule] := false;
    if !kept(WALK_SWEEP_RULE) & newly_set > THRESHOLD then
      sweep_pending := true;
    end;
  end;

  -- end the walk after its last write
  if walking & s3.kind != SLOT_WALK & s4.kind != SLOT_WALK & s2.kind != SLOT_WALK &
     forall g : Granule do !remaining[g] endforall then
    walking := false;
    undefine post_epoch;
    for g : Granule do
      covered[g] := false;
    end;
    if newly_set > THRESHOLD then
      sweep_pending := true;
    end;
    if bank_epoch = EPOCH_MAX then
      sweep_pending := true;
    end;
  end;

  -- allocate misses in cycle 5
  if s5.kind = SLOT_LOOKUP then
    allocate(s5.req, s5.addr, old_epoch);
  end;

  -- start a waiting post
  if post_waiting & !walking then
    post_start();
  end;

  -- sweep tags, then clear filter and epochs
  if sweep_phase = SWEEP_CLEAR then
    for g : Granule do
      filter[g] := false;
    end;
    block_epoch := 0;
    bank_epoch := 0;
    newly_set := 0;
    for e : Entry do
      if entry[e].state = ENTRY_ISSUED then
        entry[e].epoch := 0;
      elsif entry[e].state = ENTRY_FILLED & kept(ENTRY_EPOCH_RULE) then
        entry[e].epoch := 0;
      end;
    end;
    sweep_pending := false;
    sweep_phase := SWEEP_IDLE;
  elsif sweep_phase = SWEEP_TAGS then
    for v : Way do
      if tags[v].valid then
        if filter[granule_of(tags[v].addr)] & tags[v].epoch < block_epoch then
          undefine tags[v];
          tags[v].valid := false;
          undefine data[v];
        else
          tags[v].epoch := 0;
        end;
      end;
    end;
    sweep_phase := SWEEP_CLEAR;
  elsif sweep_allowed() & pipeline_empty() & s1.kind = SLOT_IDLE then
    sweep_phase := SWEEP_TAGS;
  end;

  -- Free an entry after its last delivery and its allocation write. A
  -- poisoned entry whose write is already in the pipeline waits for it.
  for e : Entry do
    if entry[e].state = ENTRY_FILLED & (entry[e].written | entry[e].poison) &
       !(s1.kind = SLOT_FILL & s1.entry = e) &
       !(s2.kind = SLOT_FILL & s2.entry = e) &
       !(s3.kind = SLOT_FILL & s3.entry = e) &
       forall r : Req do !entry[e].target[r] endforall then
      free_entry(e);
    end;
  end;

  -- take a post handshake
  if range != 0 then
    post_handshake(range);
  end;

  -- advance the pipeline
  s5 := n5;
  s4 := n4;
  s3 := n3;
  s2 := s1;
end;

-- Grant a lookup. Its request handshake is the edge before the grant.
function lookup_open() : boolean;
begin
  if holding_off() | s2.kind = SLOT_WALK then
    return false;
  end;
  if !kept(RESERVE_RULE) | !kept(STALL_RULE) then
    return !stalled();
  end;
  return free_entries() > lookups_in_flight();
end;

startstate "reset"
begin
  for r : Req do
    undefine request[r];
    request[r].state := REQ_IDLE;
  end;
  for e : Entry do
    free_entry(e);
    undefine l2[e];
    l2[e].busy := false;
  end;
  for w : Way do
    undefine tags[w];
    tags[w].valid := false;
    undefine data[w];
  end;
  s2 := idle_stage();
  s3 := idle_stage();
  s4 := idle_stage();
  s5 := idle_stage();
  bank_epoch := 0;
  block_epoch := 0;
  for g : Granule do
    filter[g] := false;
    covered[g] := false;
    remaining[g] := false;
  end;
  newly_set := 0;
  post_waiting := false;
  undefine post_range;
  walking := false;
  undefine post_epoch;
  sweep_pending := false;
  sweep_phase := SWEEP_IDLE;
end;

-- A post handshake is allowed while inv_ready is high. A request may see
-- at most AGE_MAX - 1 covering posts while it waits.
function post_allowed(range : Range) : boolean;
begin
  if range = 0 then
    return true;
  end;
  return inv_ready() &
    forall r : Req do
      request[r].state = REQ_IDLE | request[r].need < AGE_MAX - 1 |
      !in_post(range, granule_of(request[r].addr))
    endforall;
end;

ruleset r : Req; a : Addr; range : Range; x : XValue do
  rule "cycle with lookup"
    request[r].state = REQ_IDLE & lookup_open() & post_allowed(range) & (x = 0 | x_needed())
  ==>
  var s1 : Stage;
  begin
    s1 := idle_stage();
    s1.kind := SLOT_LOOKUP;
    s1.req := r;
    s1.addr := a;
    request[r].state := REQ_PIPE;
    request[r].addr := a;
    request[r].need := 0;
    clock(s1, range, x);
  end;
end;

ruleset e : Entry; range : Range; x : XValue do
  rule "cycle with allocation write"
    entry[e].state = ENTRY_FILLED & !entry[e].poison & !entry[e].written &
    !holding_off() & s2.kind != SLOT_WALK & !fill_in_flight(e) & !stalled() &
    post_allowed(range) & (x = 0 | x_needed())
  ==>
  var s1 : Stage;
  begin
    s1 := idle_stage();
    s1.kind := SLOT_FILL;
    s1.entry := e;
    s1.addr := entry[e].addr;
    clock(s1, range, x);
  end;
end;

-- A walk granule takes a slot for its read and the next for its write.
ruleset g : Granule; range : Range; x : XValue do
  rule "cycle with walk"
    walking & remaining[g] & !holding_off() & s2.kind != SLOT_WALK & !stalled() &
    !(s3.kind = SLOT_WALK & s3.granule = g) &
    !(s4.kind = SLOT_WALK & s4.granule = g) &
    post_allowed(range) & (x = 0 | x_needed())
  ==>
  var s1 : Stage;
  begin
    s1 := idle_stage();
    s1.kind := SLOT_WALK;
    s1.granule := g;
    clock(s1, range, x);
  end;
end;

ruleset range : Range; x : XValue do
  rule "idle cycle"
    post_allowed(range) & (x = 0 | x_needed())
  ==>
  begin
    clock(idle_stage(), range, x);
  end;
end;

-- L2 fill
ruleset e : Entry do
  rule "fill"
    l2[e].busy
  ==>
  begin
    if entry[e].state != ENTRY_ISSUED then
      error "fill for an entry that is not waiting";
    end;
    entry[e].state := ENTRY_FILLED;
    entry[e].age := l2[e].age;
    undefine l2[e];
    l2[e].busy := false;
  end;
end;

-- Deliver to every target. Their order is free, so one step covers it.
ruleset e : Entry do
  rule "deliver"
    entry[e].state = ENTRY_FILLED & exists r : Req do entry[e].target[r] endexists
  ==>
  var d : Data;
  begin
    d.addr := entry[e].addr;
    d.age := entry[e].age;
    for r : Req do
      if entry[e].target[r] then
        respond(r, d);
        entry[e].target[r] := false;
      end;
    end;
  end;
end;

-- Sweep command from the registers
rule "sweep command"
  !sweep_pending
==>
begin
  sweep_pending := true;
end;
