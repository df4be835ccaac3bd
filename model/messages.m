-- Invalidation protocol messages

-- A run with OMIT set to one of the rule numbers below leaves that rule out
-- and must fail. OMIT = 0 keeps every rule and must pass.
const
  OMIT : 0;
  POISON_RULE : 1;
  MERGE_RULE : 2;
  RANGE_RULE : 3;
  WRAP_RULE : 4;
  WALK_SWEEP_RULE : 5;
  ENTRY_EPOCH_RULE : 6;
  READY_RULE : 7;

  PORTS : 2;
  ADDRS : 2;
  ENTRIES : 2;
  EPOCH_MAX : 3;
  THRESHOLD : 0;

  -- Ages count covering posts since the data was read from memory. AGE_MAX
  -- stands for any older copy, so a request may see at most AGE_MAX - 1
  -- covering posts while it waits.
  AGE_MAX : 3;

type
  Port : scalarset(PORTS);
  Addr : 0..ADDRS-1;
  Entry : scalarset(ENTRIES);
  Epoch : 0..EPOCH_MAX;
  Age : 0..AGE_MAX;
  Count : 0..ADDRS;

  PortState : enum { PORT_IDLE, PORT_SENT, PORT_WAITING };
  Request : record
    state : PortState;
    addr : Addr;
    need : Age;
  end;

  EntryState : enum { ENTRY_FREE, ENTRY_ALLOCATED, ENTRY_ISSUED, ENTRY_FILLED };
  MissEntry : record
    state : EntryState;
    addr : Addr;
    epoch : Epoch;
    poison : boolean;
    target : array [Port] of boolean;
    age : Age;
    written : boolean;
  end;

  -- one set of one way, so the two lines evict each other
  Line : record
    valid : boolean;
    addr : Addr;
    epoch : Epoch;
    age : Age;
  end;

  L2Read : record
    busy : boolean;
    age : Age;
  end;

var
  port : array [Port] of Request;
  line : Line;
  entry : array [Entry] of MissEntry;
  l2 : array [Entry] of L2Read;

  bank_epoch : Epoch;
  block_epoch : Epoch;
  filter : array [Addr] of boolean;
  newly_set : Count;

  walking : boolean;
  post_epoch : Epoch;
  covered : array [Addr] of boolean;
  remaining : array [Addr] of boolean;
  sweep_pending : boolean;

function kept(number : 0..7) : boolean;
begin
  return OMIT != number;
end;

function older(age : Age) : Age;
begin
  if age = AGE_MAX then
    return AGE_MAX;
  end;
  return age + 1;
end;

-- one line per granule
function granule(addr : Addr) : Addr;
begin
  return addr;
end;

function filter_stale(addr : Addr; epoch : Epoch) : boolean;
begin
  return filter[granule(addr)] & epoch < block_epoch;
end;

function stale(addr : Addr; epoch : Epoch) : boolean;
begin
  if kept(RANGE_RULE) & walking & covered[granule(addr)] & epoch < post_epoch then
    return true;
  end;
  return filter_stale(addr, epoch);
end;

function inv_ready() : boolean;
begin
  if walking then
    return false;
  end;
  return !(kept(READY_RULE) & sweep_pending);
end;

procedure free_entry(e : Entry);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
end;

procedure respond(p : Port; addr : Addr; age : Age);
begin
  if port[p].state != PORT_WAITING & port[p].state != PORT_SENT then
    error "response to a port with no request";
  end;
  assert port[p].addr = addr "response for another address";
  assert age <= port[p].need "response older than a post before its request";
  undefine port[p];
  port[p].state := PORT_IDLE;
end;

procedure sweep();
begin
  -- drop stale lines, keep the rest at epoch 0
  if line.valid then
    if filter_stale(line.addr, line.epoch) then
      undefine line;
      line.valid := false;
    else
      line.epoch := 0;
    end;
  end;

  -- clear filter and epochs
  for g : Addr do
    filter[g] := false;
  end;
  block_epoch := 0;
  bank_epoch := 0;
  newly_set := 0;

  -- restart the epoch of waiting entries
  for e : Entry do
    if entry[e].state = ENTRY_ALLOCATED | entry[e].state = ENTRY_ISSUED then
      entry[e].epoch := 0;
    elsif entry[e].state = ENTRY_FILLED & kept(ENTRY_EPOCH_RULE) then
      entry[e].epoch := 0;
    end;
  end;

  sweep_pending := false;
end;

startstate "reset"
begin
  for p : Port do
    undefine port[p];
    port[p].state := PORT_IDLE;
  end;
  undefine line;
  line.valid := false;
  for e : Entry do
    free_entry(e);
    undefine l2[e];
    l2[e].busy := false;
  end;
  bank_epoch := 0;
  block_epoch := 0;
  for g : Addr do
    filter[g] := false;
    covered[g] := false;
    remaining[g] := false;
  end;
  newly_set := 0;
  walking := false;
  undefine post_epoch;
  sweep_pending := false;
end;

-- L1 request handshake
ruleset p : Port; a : Addr do
  rule "request"
    port[p].state = PORT_IDLE
  ==>
  begin
    port[p].state := PORT_SENT;
    port[p].addr := a;
    port[p].need := 0;
  end;
end;

-- Bank lookup. The reservation grants a lookup only with an entry free for it.
ruleset p : Port do
  rule "lookup"
    port[p].state = PORT_SENT &
    exists e : Entry do entry[e].state = ENTRY_FREE endexists
  ==>
  var a : Addr;
  var merged : boolean;
  begin
    a := port[p].addr;

    -- serve a hit
    if line.valid & line.addr = a & !stale(a, line.epoch) then
      respond(p, a, line.age);
      return;
    end;

    -- drop a stale line
    if line.valid & line.addr = a then
      undefine line;
      line.valid := false;
    end;

    -- merge into an entry for the same line
    merged := false;
    for e : Entry do
      if !merged & entry[e].state != ENTRY_FREE & entry[e].addr = a &
         (!entry[e].poison | !kept(MERGE_RULE)) then
        assert !entry[e].target[p] "two targets for one port";
        entry[e].target[p] := true;
        merged := true;
      end;
    end;

    -- allocate a new entry
    for e : Entry do
      if !merged & entry[e].state = ENTRY_FREE then
        entry[e].state := ENTRY_ALLOCATED;
        entry[e].addr := a;
        entry[e].epoch := bank_epoch;
        entry[e].poison := false;
        for q : Port do
          entry[e].target[q] := (q = p);
        end;
        entry[e].written := false;
        merged := true;
      end;
    end;

    port[p].state := PORT_WAITING;
  end;
end;

-- L2 read handshake
ruleset e : Entry do
  rule "l2 request"
    entry[e].state = ENTRY_ALLOCATED
  ==>
  begin
    assert !l2[e].busy "L2 read issued twice under one ID";
    l2[e].busy := true;
    l2[e].age := 0;
    entry[e].state := ENTRY_ISSUED;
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

-- Delivery to one target
ruleset e : Entry; p : Port do
  rule "deliver"
    entry[e].state = ENTRY_FILLED & entry[e].target[p]
  ==>
  begin
    respond(p, entry[e].addr, entry[e].age);
    entry[e].target[p] := false;
  end;
end;

-- Allocation write, only for a fill that no post covered
ruleset e : Entry do
  rule "allocate"
    entry[e].state = ENTRY_FILLED & !entry[e].poison & !entry[e].written
  ==>
  begin
    line.valid := true;
    line.addr := entry[e].addr;
    line.epoch := entry[e].epoch;
    line.age := entry[e].age;
    entry[e].written := true;
  end;
end;

-- Free after the last delivery and the allocation write
ruleset e : Entry do
  rule "free"
    entry[e].state = ENTRY_FILLED &
    (entry[e].written | entry[e].poison) &
    forall p : Port do !entry[e].target[p] endforall
  ==>
  begin
    free_entry(e);
  end;
end;

-- Post handshake. The post's writes reach memory before the handshake.
ruleset first : Addr; count : Count do
  rule "post"
    inv_ready() &
    forall p : Port do
      port[p].state = PORT_IDLE |
      port[p].need < AGE_MAX - 1 |
      !(count = ADDRS | (count = 1 & first = granule(port[p].addr)))
    endforall
  ==>
  var hit : array [Addr] of boolean;
  begin
    for g : Addr do
      hit[g] := count = ADDRS | (count = 1 & first = g);
    end;

    -- age every copy of covered data
    for p : Port do
      if port[p].state != PORT_IDLE & hit[granule(port[p].addr)] then
        port[p].need := older(port[p].need);
      end;
    end;
    if line.valid & hit[granule(line.addr)] then
      line.age := older(line.age);
    end;
    for e : Entry do
      if entry[e].state = ENTRY_FILLED & hit[granule(entry[e].addr)] then
        entry[e].age := older(entry[e].age);
      end;
      if l2[e].busy & hit[granule(entry[e].addr)] then
        l2[e].age := older(l2[e].age);
      end;
    end;

    -- advance the epoch
    if bank_epoch = EPOCH_MAX then
      bank_epoch := 0;
    else
      bank_epoch := bank_epoch + 1;
    end;

    -- poison covered entries
    for e : Entry do
      if kept(POISON_RULE) & entry[e].state != ENTRY_FREE & hit[granule(entry[e].addr)] then
        entry[e].poison := true;
      end;
    end;

    -- hold the active range
    walking := true;
    post_epoch := bank_epoch;
    for g : Addr do
      covered[g] := hit[g];
      remaining[g] := hit[g];
    end;
  end;
end;

-- Walk one granule
ruleset g : Addr do
  rule "walk"
    walking & remaining[g]
  ==>
  begin
    if !filter[g] then
      filter[g] := true;
      newly_set := newly_set + 1;
    end;
    block_epoch := bank_epoch;
    remaining[g] := false;

    -- Without the rule a bank sweeps as soon as it passes its threshold.
    if !kept(WALK_SWEEP_RULE) & newly_set > THRESHOLD then
      sweep_pending := true;
    end;
  end;
end;

-- Walk end
rule "walk end"
  walking & forall g : Addr do !remaining[g] endforall
==>
begin
  walking := false;
  undefine post_epoch;
  for g : Addr do
    covered[g] := false;
  end;
  if newly_set > THRESHOLD then
    sweep_pending := true;
  end;
  if kept(WRAP_RULE) & bank_epoch = EPOCH_MAX then
    sweep_pending := true;
  end;
end;

-- Sweep command from the registers
rule "sweep command"
  !sweep_pending
==>
begin
  sweep_pending := true;
end;

-- Sweep, which lookups and allocation writes never overlap
rule "sweep"
  sweep_pending & (!walking | !kept(WALK_SWEEP_RULE))
==>
begin
  sweep();
end;

-- Every request is answered and every post finishes
liveness "quiet reachable"
  !walking & !sweep_pending &
  forall p : Port do port[p].state = PORT_IDLE endforall &
  forall e : Entry do entry[e].state = ENTRY_FREE endforall;
