-- PDCT pipeline, cycle by cycle: one bucket of two ways, one wheel of two slots

const
  WAYS: 2;
  KEYS: 2;
  PERIOD: 3;
  BUFFER: 2;
  WAIT: 8;

  -- 0 as specified, 1 internal ops stall like events (no bucket stall),
  -- 2 no tag port release after a stall, 3 internal op chosen without an
  -- expiry credit, 4 late relink written to its own slot
  BUG: 0;

type
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Row: 0..1;
  Ahead: -2..PERIOD;
  Stage: 1..5;
  Depth: 0..BUFFER;
  Kind: enum {SEND, POP, REAP};
  Flag: enum {NONE, ARM, CANCEL};

  Tag: record
    valid: boolean;
    key: Key;
  end;

  -- deadline is kept relative to the slot count; owner is a checker field
  Context: record
    owner: Key;
    armed: boolean;
    linked: boolean;
    deadline: Ahead;
    active: boolean;
  end;

  Op: record
    valid: boolean;
    kind: Kind;
    key: Key;
    flag: Flag;
    way: Way;
    create: boolean;
    tag_write: boolean;
  end;

  TagWrite: record
    way: Way;
    valid: boolean;
    key: Key;
  end;

  List: record
    full: boolean;
    head: Way;
    tail: Way;
  end;

  Link: record
    valid: boolean;
    way: Way;
    deadline: Ahead;
  end;

  Pointer: record
    valid: boolean;
    way: Way;
  end;

var
  -- tables
  tags: array[Way] of Tag;
  contexts: array[Way] of Context;
  buffer: array[0..BUFFER-1] of TagWrite;
  buffered: Depth;

  -- front and pipeline (1 TC, 2 CR, 3 CD, 4 UP, 5 WB)
  waiting: Op;
  candidate: Op;
  stalled: boolean;
  pipe: array[Stage] of Op;
  expiry_full: boolean;
  waited: 0..WAIT;

  -- wheel unit
  now: Row;
  lag: 0..1;
  rows: array[Row] of Pointer;
  next: array[Way] of Pointer;
  filling: List;
  chain: Pointer;
  offered: Op;
  queued: Link;
  sweep: Way;

  -- case marks
  rearmed_linked: boolean;
  reused_linked: boolean;
  relinked_walked: boolean;

-- tag view after the buffered writes

function TagValid(way: Way): boolean;
var
  valid: boolean;
begin
  valid := tags[way].valid;
  for i: 0..BUFFER-1 do
    if i < buffered then
      if buffer[i].way = way then
        valid := buffer[i].valid;
      end;
    end;
  end;
  return valid;
end;

function TagKey(way: Way): Key;
var
  key: Key;
begin
  if tags[way].valid then
    key := tags[way].key;
  end;
  for i: 0..BUFFER-1 do
    if i < buffered then
      if buffer[i].way = way & buffer[i].valid then
        key := buffer[i].key;
      end;
    end;
  end;
  return key;
end;

-- window and credits

-- every: any entry counts; compare: an event's entry with the same key counts
function WindowHas(every: boolean; compare: boolean; key: Key): boolean;
var
  found: boolean;
begin
  found := buffered > 0;
  for s: Stage do
    if pipe[s].valid then
      if every | s = 1 | pipe[s].kind != SEND then
        found := true;
      elsif compare & pipe[s].key = key then
        found := true;
      elsif s > 1 & pipe[s].create then
        found := true;
      end;
    end;
  end;
  return found;
end;

function IopInFlight(): 0..7;
var
  count: 0..7;
begin
  count := 0;
  if candidate.valid & candidate.kind != SEND then
    count := count + 1;
  end;
  for s: Stage do
    if pipe[s].valid & pipe[s].kind != SEND & s < 5 then
      count := count + 1;
    end;
  end;
  return count;
end;

function ExpiryCredit(): boolean;
begin
  return !expiry_full & IopInFlight() = 0;
end;

function LinkCredit(): boolean;
begin
  if queued.valid then
    return false;
  end;
  for s: Stage do
    if pipe[s].valid & s < 5 then
      if pipe[s].kind = POP | (pipe[s].kind = SEND & pipe[s].flag = ARM) then
        return false;
      end;
    end;
  end;
  return true;
end;

function MayIssue(op: Op): boolean;
var
  stall: boolean;
begin
  if op.kind = SEND then
    stall := WindowHas(false, true, op.key);
    if op.flag = ARM & !LinkCredit() then
      stall := true;
    end;
  else
    stall := WindowHas(BUG != 1, false, 0);
    if op.kind = POP & !LinkCredit() then
      stall := true;
    end;
    if BUG = 3 & (expiry_full | IopInFlight() > 1) then
      stall := true;
    end;
  end;

  -- same bank in CD
  if pipe[3].valid then
    stall := true;
  end;
  return !stall;
end;

-- wheel lists

procedure PushFront(row: Row; way: Way);
begin
  if rows[row].valid then
    next[way] := rows[row];
  else
    next[way].valid := false;
    undefine next[way].way;
  end;
  rows[row].valid := true;
  rows[row].way := way;
end;

procedure WriteLink();
var
  row: Row;
  entered: boolean;
begin
  -- deadline at or before the entered slot count goes to the next slot to be entered
  entered := queued.deadline <= -lag;
  if entered & BUG != 4 then
    row := (now - lag + 1) % 2;
  else
    row := (now + queued.deadline + 4) % 2;
  end;
  if row = (now + PERIOD) % 2 then
    if filling.full then
      next[queued.way].valid := true;
      next[queued.way].way := filling.head;
    else
      next[queued.way].valid := false;
      undefine next[queued.way].way;
      filling.tail := queued.way;
    end;
    filling.full := true;
    filling.head := queued.way;
  else
    if row = (now - lag + 2) % 2 then
      relinked_walked := true;
    end;
    PushFront(row, queued.way);
  end;
  undefine queued;
  queued.valid := false;
end;

procedure SlotStep();
var
  row: Row;
begin
  -- filling list goes in front of the list already in its slot
  row := (now + PERIOD) % 2;
  if filling.full then
    next[filling.tail] := rows[row];
    rows[row].valid := true;
    rows[row].way := filling.head;
  end;
  undefine filling;
  filling.full := false;

  now := (now + 1) % 2;
  lag := 1;
  for w: Way do
    if contexts[w].armed & contexts[w].deadline > -2 then
      contexts[w].deadline := contexts[w].deadline - 1;
    end;
    if TagValid(w) then
      contexts[w].active := false;
    end;
  end;
  if queued.valid & queued.deadline > -2 then
    queued.deadline := queued.deadline - 1;
  end;
end;

procedure Walk();
begin
  if !offered.valid then
    if chain.valid then
      offered.valid := true;
      offered.kind := POP;
      offered.way := chain.way;
      chain := next[chain.way];
      undefine next[offered.way];
      if !chain.valid then
        undefine chain.way;
      end;
    elsif lag = 1 then
      -- detach on entry
      chain := rows[now];
      rows[now].valid := false;
      undefine rows[now].way;
      lag := 0;
    end;
  end;
end;

-- update stage

procedure Arm(way: Way);
begin
  contexts[way].armed := true;
  contexts[way].deadline := PERIOD;
  if !contexts[way].linked then
    assert !queued.valid "link queue overflow";
    queued.valid := true;
    queued.way := way;
    queued.deadline := PERIOD;
    contexts[way].linked := true;
  end;
end;

procedure Update(var op: Op);
begin
  alias context: contexts[op.way] do
    switch op.kind
    case SEND:
      if op.create then
        if context.linked then
          reused_linked := true;
        end;
        context.owner := op.key;
        context.armed := false;
        undefine context.deadline;
        op.tag_write := true;
      else
        assert context.owner = op.key "key sees another key's record";
      end;
      context.active := true;
      if op.flag = ARM then
        if context.linked & !context.armed then
          rearmed_linked := true;
        end;
        Arm(op.way);
      elsif op.flag = CANCEL then
        context.armed := false;
        undefine context.deadline;
      end;

    case POP:
      assert context.linked "pop check of a context with no node";
      if !context.armed then
        context.linked := false;
      elsif context.deadline > 0 then
        assert !queued.valid "link queue overflow";
        queued.valid := true;
        queued.way := op.way;
        queued.deadline := context.deadline;
      else
        assert !expiry_full "expiry queue overflow";
        expiry_full := true;
        context.armed := false;
        undefine context.deadline;
        context.linked := false;
      end;

    case REAP:
      if TagValid(op.way) & !context.armed & !context.active then
        assert !expiry_full "expiry queue overflow";
        expiry_full := true;
        undefine context.owner;
        undefine context.active;
        op.tag_write := true;
      end;
    end;
  end;
end;

-- checks

function NodeCount(way: Way): 0..8;
var
  count: 0..8;
  pointer: Pointer;
begin
  count := 0;
  for r: Row do
    pointer := rows[r];
    for i: 0..2 do
      if pointer.valid then
        if pointer.way = way then
          count := count + 1;
        end;
        pointer := next[pointer.way];
      end;
    end;
  end;
  if filling.full then
    pointer.valid := true;
    pointer.way := filling.head;
    for i: 0..2 do
      if pointer.valid then
        if pointer.way = way then
          count := count + 1;
        end;
        pointer := next[pointer.way];
      end;
    end;
  end;
  pointer := chain;
  for i: 0..2 do
    if pointer.valid then
      if pointer.way = way then
        count := count + 1;
      end;
      pointer := next[pointer.way];
    end;
  end;
  if queued.valid then
    if queued.way = way then
      count := count + 1;
    end;
  end;
  if offered.valid & offered.kind = POP then
    if offered.way = way then
      count := count + 1;
    end;
  end;
  if candidate.valid & candidate.kind = POP then
    if candidate.way = way & !(offered.valid & offered.kind = POP) then
      count := count + 1;
    end;
  end;
  for s: Stage do
    if pipe[s].valid & pipe[s].kind = POP & s < 5 then
      if pipe[s].way = way then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- a node in a slot list is popped at most one slot after its deadline
function OnTime(way: Way): boolean;
var
  pointer: Pointer;
  visit: 1..2;
begin
  if !contexts[way].armed then
    return true;
  end;
  for r: Row do
    pointer := rows[r];
    for i: 0..2 do
      if pointer.valid then
        if pointer.way = way then
          -- slots from now until the walker enters row r
          if lag = 1 & r = now then
            visit := 1;
          elsif (now + 1) % 2 = r then
            visit := 1;
          else
            visit := 2;
          end;
          if r = now & lag = 1 then
            if contexts[way].deadline < -1 then
              return false;
            end;
          elsif contexts[way].deadline < visit - 1 then
            return false;
          end;
        end;
        pointer := next[pointer.way];
      end;
    end;
  end;
  return true;
end;

-- one clock cycle

ruleset arrival: 0..KEYS; flag: Flag; step: boolean; expiry_ready: boolean; reap: boolean do
  rule "cycle"
    (arrival = KEYS -> flag = NONE)
    & (arrival < KEYS -> !waiting.valid)
    & (arrival = 1 -> flag = NONE)
    & (step -> lag = 0)
    & (reap -> !offered.valid & !chain.valid & lag = 0)
    & (waiting.valid -> !expiry_ready)
    & (expiry_ready -> expiry_full)
  ==>
  var
    linking: boolean;
    issue: boolean;
    read: boolean;
    hit: boolean;
    free: boolean;
    way: Way;
  begin
    linking := queued.valid;

    -- expiry port
    if expiry_ready then
      expiry_full := false;
    end;

    -- WB: tag write into the buffer
    if pipe[5].valid & pipe[5].tag_write then
      assert buffered < BUFFER "tag write buffer overflow";
      buffer[buffered].way := pipe[5].way;
      buffer[buffered].valid := pipe[5].kind = SEND;
      if pipe[5].kind = SEND then
        buffer[buffered].key := pipe[5].key;
      end;
      buffered := buffered + 1;
    end;

    -- UP
    if pipe[4].valid then
      Update(pipe[4]);
    end;

    -- CR: the read must not pass a write of the same context
    if pipe[2].valid then
      for s: Stage do
        if s > 2 & pipe[s].valid then
          assert pipe[s].way != pipe[2].way "context read passes an older write";
        end;
      end;
    end;

    -- IS: tag read and issue
    issue := false;
    read := candidate.valid & !(stalled & buffered > 0 & BUG != 2);
    if read & MayIssue(candidate) then
      issue := true;
    end;

    -- tag port: a write drains when IS does not read
    if !read & buffered > 0 then
      tags[buffer[0].way].valid := buffer[0].valid;
      if buffer[0].valid then
        tags[buffer[0].way].key := buffer[0].key;
      else
        undefine tags[buffer[0].way].key;
      end;
      for i: 0..BUFFER-2 do
        if i + 1 < buffered then
          buffer[i] := buffer[i + 1];
        end;
      end;
      buffered := buffered - 1;
      undefine buffer[buffered];
    end;

    -- shift
    for s := 5 to 2 by -1 do
      pipe[s] := pipe[s - 1];
    end;
    undefine pipe[1];
    pipe[1].valid := false;
    if issue then
      if candidate.kind = SEND then
        hit := false;
        free := false;
        for w: Way do
          if !hit & tags[w].valid then
            if tags[w].key = candidate.key then
              hit := true;
              way := w;
            end;
          end;
        end;
        if !hit then
          for w: Way do
            if !free & !tags[w].valid then
              free := true;
              way := w;
            end;
          end;
        end;
        -- the tag view must already hold every older tag write
        for w: Way do
          assert TagValid(w) = tags[w].valid "tag read misses a buffered write";
        end;
        if hit | free then
          candidate.way := way;
          candidate.create := !hit;
          candidate.tag_write := false;
          pipe[1] := candidate;
        end;
      else
        if candidate.kind = POP then
          undefine offered;
          offered.valid := false;
        end;
        candidate.create := false;
        candidate.tag_write := false;
        pipe[1] := candidate;
      end;
      undefine candidate;
      candidate.valid := false;
    end;
    stalled := candidate.valid & !issue;

    -- an event at the port must issue within WAIT cycles
    if issue & pipe[1].valid & pipe[1].kind = SEND then
      waited := 0;
    elsif waiting.valid | (candidate.valid & candidate.kind = SEND) then
      assert waited + 1 < WAIT "event port hangs";
      waited := waited + 1;
    else
      waited := 0;
    end;

    -- HS: events first, a waiting event replaces a stalled internal op
    if candidate.valid & candidate.kind != SEND & waiting.valid & BUG != 3 then
      undefine candidate;
      candidate.valid := false;
      stalled := false;
    end;
    if !candidate.valid then
      if waiting.valid then
        candidate := waiting;
        undefine waiting;
        waiting.valid := false;
      elsif offered.valid & (ExpiryCredit() | BUG = 3) then
        candidate := offered;
      end;
    end;

    -- event port
    if arrival < KEYS & !waiting.valid then
      waiting.valid := true;
      waiting.kind := SEND;
      waiting.key := arrival;
      waiting.flag := flag;
    end;

    -- wheel unit, a link queued at UP is written from the next cycle on
    Walk();
    if linking then
      WriteLink();
    end;
    if step then
      SlotStep();
    end;
    if reap & !offered.valid then
      offered.valid := true;
      offered.kind := REAP;
      offered.way := sweep;
      sweep := (sweep + 1) % WAYS;
    end;
  end;
end;

startstate "after the init sweep"
begin
  undefine tags;
  undefine contexts;
  for w: Way do
    tags[w].valid := false;
    contexts[w].armed := false;
    contexts[w].linked := false;
  end;
  undefine buffer;
  buffered := 0;
  undefine waiting;
  waiting.valid := false;
  undefine candidate;
  candidate.valid := false;
  stalled := false;
  undefine pipe;
  for s: Stage do
    pipe[s].valid := false;
  end;
  expiry_full := false;
  waited := 0;
  now := 0;
  lag := 0;
  undefine rows;
  for r: Row do
    rows[r].valid := false;
  end;
  undefine next;
  undefine filling;
  filling.full := false;
  undefine chain;
  chain.valid := false;
  undefine offered;
  offered.valid := false;
  undefine queued;
  queued.valid := false;
  sweep := 0;
  rearmed_linked := false;
  reused_linked := false;
  relinked_walked := false;
end;

-- properties

invariant "ownership: one valid entry per key"
  forall a: Way do forall b: Way do
    (a != b & TagValid(a) & TagValid(b)) -> TagKey(a) != TagKey(b)
  end end;

invariant "data: a valid entry's record belongs to its key"
  forall w: Way do
    (TagValid(w) & !isundefined(contexts[w].owner)) -> contexts[w].owner = TagKey(w)
  end;

invariant "no armed timer without a node"
  forall w: Way do
    contexts[w].armed -> contexts[w].linked
  end;

invariant "link flag set exactly when one node exists"
  forall w: Way do
    NodeCount(w) = (contexts[w].linked ? 1 : 0)
  end;

invariant "order: no expiry a revolution late"
  forall w: Way do OnTime(w) end;

cover "cancel then re-arm with the node linked" rearmed_linked;
cover "teardown then reuse with the node linked" reused_linked;
cover "relink into the slot being walked" relinked_walked;

