-- PDCT pipeline, cycle by cycle: two buckets of one way each, one wheel of two slots

const
  CTXS: 2;
  KEYS: 3;

  -- events: 0 keys 0 and 1 share bucket 0 and bucket 1 sees only reap checks,
  -- 1 key 2 arms timers in bucket 1 beside ACKs of key 0, which miss, 2 key 0
  -- creates and is acked beside the timers of key 2, 3 keys 0 and 2 create
  -- beside LOOKUPs of outside keys in tag group 0
  EVENTS: 0;

  -- tag group and bank of bucket 1 (bucket 0 has group 0 and bank 0)
  GROUP1: 0;
  BANK1: 1;

  -- retransmit period, in slots of a wheel of two
  PERIOD: 3;

  -- against a tag write buffer of 5, an expiry queue of 8, a link queue of 16
  -- and a force period of 16 in the RTL
  BUFFER: 2;
  EXPIRY: 2;
  LINKS: 1;
  FORCE: 2;

  -- stall cycles allowed to an event in HS, plus one. The longest wait is
  -- behind a forced reap check that tears its context down, 6 cycles until
  -- the check issues and 6 until its tag write is buffered, then BUFFER - 1
  -- checks in a row that read the group and one cycle for the drain.
  WAIT: BUFFER + 13;

  -- cycles that an op with a due forced turn may wait, plus one
  TURN: 15;

  -- cycles from the owed point of a forced turn until its op issues, plus
  -- one. The op's last credit comes back within 7 cycles (a link credit held
  -- from TC, 6 stages and the queue write), and the due turn then takes up
  -- to TURN - 1 more.
  OWED: TURN + 7;

  -- 1 checks the wait of an owed turn, 0 leaves the count at zero
  OWED_CHECK: 1;

  -- op entitled to a turn: 1 while its forced turn stays due, 2 over all
  -- cycles in which it has its credits and a due turn or is a pop check of
  -- a slot that the count has left
  TURN_CHECK: 2;

  -- backlog flag: 0 set by a node of a slot that the count has left, in the
  -- chain or the offer, 1 set only until the walker enters the current slot,
  -- 2 set by any node when the count leaves its slot and kept until the
  -- wheel holds no node (the RTL)
  BEHIND: 0;

  -- tag port that a waiting event yields: 0 each check holds a write back by
  -- one cycle at most, and all of them by BUFFER - 1 cycles, 1 one cycle in
  -- all, 2 a check never takes it
  PORT_CHECK: 0;

  -- issue rules of release 1.0 (10), 1.1 (11) or 1.2 (12). In 1.1 a due
  -- forced turn keeps the op's credits and holds events of its bucket until
  -- the op issues. In 1.2 the credits are kept from the owed point on, and
  -- events of the op's group give way to its pending tag writes until it has
  -- a tag credit.
  RULES: 12;

  -- 0 as specified, 1 internal ops stall like events (no bucket stall),
  -- 2 no tag port yield after a window stall, 3 forced turn without the
  -- op's own credits, 4 late relink written to its own slot, 5 internal op
  -- beside the event takes its bank, 6 internal op beside the event takes
  -- its last link credit, 7 forced turn holds the event while its op waits
  -- on the window, 8 no wait of events of the forced op's bucket, 9 no tag
  -- port yield to the pending writes of an owed op's group
  BUG: 0;

type
  -- context c is the one way of bucket c
  Ctx: 0..CTXS-1;
  Key: 0..KEYS-1;
  Group: 0..1;
  Row: 0..1;
  Ahead: -2..PERIOD;
  Stage: 1..6;
  Fill: 0..BUFFER;
  Kind: enum {SEND, ACK, POP, REAP, LOOKUP};
  Flag: enum {NONE, ARM, CANCEL};
  Outcome: enum {MISS, HIT, CREATE};

  -- events at the port: opcode, key and flag. OUTSIDE is a LOOKUP of a new
  -- key of tag group 0 in a bucket and bank of its own.
  Arrival: enum {QUIET, SEND0, ARM0, CANCEL0, ACK0, ACK_ARM0, SEND1, SEND2, ARM2, CANCEL2, OUTSIDE};

  Tag: record
    valid: boolean;
    key: Key;
  end;

  -- deadline is kept relative to the slot count, and owner is a checker field
  Context: record
    owner: Key;
    armed: boolean;
    linked: boolean;
    deadline: Ahead;
    active: boolean;
  end;

  -- beside is a checker field: an internal op that issued outside a forced
  -- turn while the event in HS waited
  Op: record
    valid: boolean;
    kind: Kind;
    key: Key;
    flag: Flag;
    ctx: Ctx;
    outcome: Outcome;
    tag_valid: boolean;
    link: boolean;
    deadline: Ahead;
    expiry: boolean;
    teardown: boolean;
    beside: boolean;
  end;

  TagWrite: record
    ctx: Ctx;
    valid: boolean;
    key: Key;
    beside: boolean;
  end;

  List: record
    full: boolean;
    head: Ctx;
    tail: Ctx;
  end;

  Link: record
    valid: boolean;
    ctx: Ctx;
    deadline: Ahead;
    beside: boolean;
  end;

  Pointer: record
    valid: boolean;
    ctx: Ctx;
  end;

  -- late: a pop check of a slot that the count has left, and stole is a
  -- checker field, set once the op took the tag port from a write still pending
  Offer: record
    valid: boolean;
    kind: Kind;
    ctx: Ctx;
    late: boolean;
    stole: boolean;
  end;

  Decision: record
    event_ctx: Ctx;
    event_group: Group;
    hazard: boolean;
    bank: boolean;
    tag_ok: boolean;
    link_ok: boolean;
    offer_group: Group;
    offer_hazard: boolean;
    credit: boolean;
    force_owed: boolean;
    force_due: boolean;
    force: boolean;
    force_wait: boolean;
    reserve: boolean;
    force_credit: boolean;
    force_yield: boolean;
    grant: boolean;
    ready: boolean;
    offer_grant: boolean;
    issue: boolean;
    offer_issue: boolean;
    drained: array[Group] of boolean;
  end;

var
  -- tables
  tags: array[Ctx] of Tag;
  contexts: array[Ctx] of Context;
  buffer: array[Group] of array[0..BUFFER-1] of TagWrite;
  fill: array[Group] of Fill;
  expiries: 0..EXPIRY;

  -- issue and pipeline (1 TC, 2 CR, 3 CD, 4 UP1, 5 UP2, 6 WB)
  hs: Op;
  blocked: boolean;
  offer_blocked: boolean;
  force_count: 0..FORCE-1;
  urgent: boolean;
  pipe: array[Stage] of Op;

  -- checker counters of the event in HS and of the op in the offer
  waited: 0..WAIT;
  held: 0..2;
  stolen: 0..BUFFER-1;
  turn: 0..TURN;
  owing: 0..OWED;

  -- wheel unit
  now: Row;
  lag: 0..1;
  rows: array[Row] of Pointer;
  next: array[Ctx] of Pointer;
  filling: List;
  chain: Pointer;
  offer: Offer;
  queued: Link;
  sweep: Ctx;
  sweeping: boolean;
  sweep_due: boolean;

  -- derived from the registers above, so it adds no state
  decision: Decision;

-- keys 0 and 1 share bucket 0, key 2 has bucket 1

function KeyCtx(key: Key): Ctx;
begin
  return key = 2 ? 1 : 0;
end;

function GroupOf(ctx: Ctx): Group;
begin
  return (ctx = 1 & GROUP1 = 1) ? 1 : 0;
end;

function BankOf(ctx: Ctx): 0..1;
begin
  return (ctx = 1 & BANK1 = 1) ? 1 : 0;
end;

function Internal(kind: Kind): boolean;
begin
  return kind = POP | kind = REAP;
end;

function MayLink(op: Op): boolean;
begin
  return op.kind = POP | (!Internal(op.kind) & op.flag = ARM);
end;

function MayWrite(op: Op): boolean;
begin
  return Internal(op.kind) | op.outcome != MISS;
end;

-- tag view after the buffered writes

function TagValid(ctx: Ctx): boolean;
var
  valid: boolean;
  group: Group;
begin
  valid := tags[ctx].valid;
  group := GroupOf(ctx);
  for i: 0..BUFFER-1 do
    if i < fill[group] then
      if buffer[group][i].ctx = ctx then
        valid := buffer[group][i].valid;
      end;
    end;
  end;
  return valid;
end;

function TagKey(ctx: Ctx): Key;
var
  key: Key;
  group: Group;
begin
  if tags[ctx].valid then
    key := tags[ctx].key;
  end;
  group := GroupOf(ctx);
  for i: 0..BUFFER-1 do
    if i < fill[group] then
      if buffer[group][i].ctx = ctx & buffer[group][i].valid then
        key := buffer[group][i].key;
      end;
    end;
  end;
  return key;
end;

function Buffered(ctx: Ctx): boolean;
var
  group: Group;
begin
  group := GroupOf(ctx);
  for i: 0..BUFFER-1 do
    if i < fill[group] then
      if buffer[group][i].ctx = ctx then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Window: an op holds its context bit up to UP1, a SEND its tag bit in TC,
-- an internal op its tag bit up to WB, and a tag write until it drains.
-- With skip set, what the ops issued beside the waiting event hold is left out.

function PipeHazard(skip: boolean): boolean;
var
  ctx: Ctx;
begin
  if hs.kind = LOOKUP then
    return false;
  end;
  ctx := KeyCtx(hs.key);
  for s: Stage do
    if pipe[s].valid & pipe[s].ctx = ctx & !(skip & pipe[s].beside) then
      if Internal(pipe[s].kind) | (s = 1 & pipe[s].kind = SEND) | (s <= 4 & pipe[s].key = hs.key) then
        return true;
      end;
    end;
  end;
  return false;
end;

function EventHazard(skip: boolean): boolean;
var
  ctx: Ctx;
  group: Group;
begin
  if hs.kind = LOOKUP then
    return false;
  end;
  ctx := KeyCtx(hs.key);
  group := GroupOf(ctx);
  for i: 0..BUFFER-1 do
    if i < fill[group] then
      if buffer[group][i].ctx = ctx & !(skip & buffer[group][i].beside) then
        return true;
      end;
    end;
  end;
  return PipeHazard(skip);
end;

-- an internal op waits on every entry of its bucket
function OfferHazard(): boolean;
begin
  for s: Stage do
    if pipe[s].valid & pipe[s].ctx = offer.ctx then
      if BUG = 1 then
        if Internal(pipe[s].kind) | (s = 1 & pipe[s].kind = SEND) then
          return true;
        end;
      elsif s <= 4 | Internal(pipe[s].kind) then
        return true;
      end;
    end;
  end;
  return Buffered(offer.ctx);
end;

-- the operation in UP1 writes back when a read issued now reaches CR
function BankConflict(ctx: Ctx; skip: boolean): boolean;
begin
  return pipe[4].valid & MayWrite(pipe[4]) & BankOf(pipe[4].ctx) = BankOf(ctx) & !(skip & pipe[4].beside);
end;

function Pending(group: Group; skip: boolean): boolean;
begin
  for i: 0..BUFFER-1 do
    if i < fill[group] then
      if !(skip & buffer[group][i].beside) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- credits held, from issue until the credit returns

function TagHeld(group: Group; skip: boolean): 0..15;
var
  count: 0..15;
begin
  count := 0;
  for s: Stage do
    if pipe[s].valid & !(skip & pipe[s].beside) then
      if GroupOf(pipe[s].ctx) = group & (Internal(pipe[s].kind) | (s = 1 & pipe[s].kind = SEND)) then
        count := count + 1;
      end;
    end;
  end;
  for i: 0..BUFFER-1 do
    if i < fill[group] then
      if !(skip & buffer[group][i].beside) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ExpiryHeld(): 0..15;
var
  count: 0..15;
begin
  count := expiries;
  for s: Stage do
    if pipe[s].valid & Internal(pipe[s].kind) then
      count := count + 1;
    end;
  end;
  return count;
end;

function LinkHeld(skip: boolean): 0..15;
var
  count: 0..15;
begin
  count := 0;
  if queued.valid & !(skip & queued.beside) then
    count := count + 1;
  end;
  for s: Stage do
    if pipe[s].valid & !(skip & pipe[s].beside) then
      if MayLink(pipe[s]) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- wheel lists

procedure PushFront(row: Row; ctx: Ctx);
begin
  if rows[row].valid then
    next[ctx] := rows[row];
  else
    next[ctx].valid := false;
    undefine next[ctx].ctx;
  end;
  rows[row].valid := true;
  rows[row].ctx := ctx;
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
      next[queued.ctx].valid := true;
      next[queued.ctx].ctx := filling.head;
    else
      next[queued.ctx].valid := false;
      undefine next[queued.ctx].ctx;
      filling.tail := queued.ctx;
    end;
    filling.full := true;
    filling.head := queued.ctx;
  else
    if row = (now - lag + 2) % 2 then
      cover "relink into the slot being walked" true;
    end;
    PushFront(row, queued.ctx);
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
    rows[row].ctx := filling.head;
  end;
  undefine filling;
  filling.full := false;

  now := (now + 1) % 2;
  lag := 1;
  for c: Ctx do
    if contexts[c].armed & contexts[c].deadline > -2 then
      contexts[c].deadline := contexts[c].deadline - 1;
    end;
    if TagValid(c) then
      contexts[c].active := false;
    end;
  end;
  if queued.valid & queued.deadline > -2 then
    queued.deadline := queued.deadline - 1;
  end;
  if offer.valid & offer.kind = POP then
    offer.late := true;
  end;
  for s: Stage do
    if pipe[s].valid & s > 4 then
      if pipe[s].link & pipe[s].deadline > -2 then
        pipe[s].deadline := pipe[s].deadline - 1;
      end;
    end;
  end;
end;

-- The walker enters once its chain is read, whatever the offer holds. The
-- entry goes ahead of a queued link, which then sees the slot entered.
procedure Walk();
begin
  if chain.valid then
    if !offer.valid then
      offer.valid := true;
      offer.kind := POP;
      offer.ctx := chain.ctx;
      offer.late := lag = 1;
      offer.stole := false;
      chain := next[chain.ctx];
      undefine next[offer.ctx];
      if !chain.valid then
        undefine chain.ctx;
      end;
    end;
  elsif lag = 1 then
    -- detach on entry
    chain := rows[now];
    rows[now].valid := false;
    undefine rows[now].ctx;
    lag := 0;
  end;
end;

-- UP1: due and idle compares, and the update that WB writes back

procedure Update(var op: Op);
begin
  op.link := false;
  op.expiry := false;
  op.teardown := false;
  alias context: contexts[op.ctx] do
    switch op.kind
    case SEND, ACK:
      if op.outcome = CREATE then
        if context.linked then
          cover "teardown then reuse with the node linked" true;
        end;
        context.owner := op.key;
        context.armed := false;
        undefine context.deadline;
      elsif op.outcome = HIT then
        assert context.owner = op.key "key sees another key's record";
      end;
      if op.outcome != MISS then
        context.active := true;
        if op.flag = ARM then
          if context.linked & !context.armed then
            cover "cancel then re-arm with the node linked" true;
          end;
          context.armed := true;
          context.deadline := PERIOD;
          if !context.linked then
            context.linked := true;
            op.link := true;
            op.deadline := PERIOD;
          end;
        elsif op.flag = CANCEL then
          context.armed := false;
          undefine context.deadline;
        end;
      end;

    case POP:
      assert context.linked "pop check of a context with no node";
      if !context.armed then
        context.linked := false;
      elsif context.deadline > 0 then
        op.link := true;
        op.deadline := context.deadline;
      else
        op.expiry := true;
        context.armed := false;
        undefine context.deadline;
        context.linked := false;
      end;

    case REAP:
      if op.tag_valid & !context.armed & !context.active then
        op.expiry := true;
        op.teardown := true;
        undefine context.owner;
        undefine context.active;
      end;
    end;
  end;

  -- fields that no later stage reads
  undefine op.key;
  undefine op.tag_valid;
  if !Internal(op.kind) & op.flag = CANCEL then
    op.flag := NONE;
  end;
  if !op.link then
    undefine op.deadline;
  end;
end;

procedure Append(group: Group; ctx: Ctx; valid: boolean; key: Key; beside: boolean);
begin
  assert fill[group] < BUFFER "tag write buffer overflow";
  buffer[group][fill[group]].ctx := ctx;
  buffer[group][fill[group]].valid := valid;
  if valid then
    buffer[group][fill[group]].key := key;
  end;
  buffer[group][fill[group]].beside := beside;
  fill[group] := fill[group] + 1;
end;

procedure Drain(group: Group);
begin
  alias write: buffer[group][0] do
    tags[write.ctx].valid := write.valid;
    if write.valid then
      tags[write.ctx].key := write.key;
    else
      undefine tags[write.ctx].key;
    end;
  end;
  for i: 0..BUFFER-2 do
    if i + 1 < fill[group] then
      buffer[group][i] := buffer[group][i + 1];
    end;
  end;
  fill[group] := fill[group] - 1;
  undefine buffer[group][fill[group]];
end;

-- checks

function NodeCount(ctx: Ctx): 0..8;
var
  count: 0..8;
  pointer: Pointer;
begin
  count := 0;
  for r: Row do
    pointer := rows[r];
    for i: 0..2 do
      if pointer.valid then
        if pointer.ctx = ctx then
          count := count + 1;
        end;
        pointer := next[pointer.ctx];
      end;
    end;
  end;
  if filling.full then
    pointer.valid := true;
    pointer.ctx := filling.head;
    for i: 0..2 do
      if pointer.valid then
        if pointer.ctx = ctx then
          count := count + 1;
        end;
        pointer := next[pointer.ctx];
      end;
    end;
  end;
  pointer := chain;
  for i: 0..2 do
    if pointer.valid then
      if pointer.ctx = ctx then
        count := count + 1;
      end;
      pointer := next[pointer.ctx];
    end;
  end;
  if queued.valid & queued.ctx = ctx then
    count := count + 1;
  end;
  if offer.valid & offer.kind = POP & offer.ctx = ctx then
    count := count + 1;
  end;
  for s: Stage do
    if pipe[s].valid & pipe[s].ctx = ctx then
      if (s <= 4 & pipe[s].kind = POP) | (s > 4 & pipe[s].link) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- a node in a slot list is popped at most one slot after its deadline
function OnTime(ctx: Ctx): boolean;
var
  pointer: Pointer;
  visit: 1..2;
begin
  if !contexts[ctx].armed then
    return true;
  end;
  for r: Row do
    pointer := rows[r];
    for i: 0..2 do
      if pointer.valid then
        if pointer.ctx = ctx then
          -- slots from now until the walker enters row r
          if lag = 1 & r = now then
            visit := 1;
          elsif (now + 1) % 2 = r then
            visit := 1;
          else
            visit := 2;
          end;
          if r = now & lag = 1 then
            if contexts[ctx].deadline < -1 then
              return false;
            end;
          elsif contexts[ctx].deadline < visit - 1 then
            return false;
          end;
        end;
        pointer := next[pointer.ctx];
      end;
    end;
  end;
  return true;
end;

-- issue decision of a cycle, a function of the registers alone

function Decide(): Decision;
var
  decision: Decision;
  yield: boolean;
  credit: boolean;
  room: boolean;
  offer_bank: boolean;
  offer_yield: boolean;
begin
  -- the event in HS
  decision.event_ctx := 0;
  decision.event_group := 0;
  decision.hazard := false;
  decision.bank := false;
  decision.tag_ok := true;
  decision.link_ok := true;
  if hs.valid & hs.kind != LOOKUP then
    decision.event_ctx := KeyCtx(hs.key);
    decision.event_group := GroupOf(decision.event_ctx);
    decision.hazard := EventHazard(false);
    decision.bank := BankConflict(decision.event_ctx, false);
    decision.tag_ok := hs.kind != SEND | TagHeld(decision.event_group, false) < BUFFER;
    decision.link_ok := !MayLink(hs) | LinkHeld(false) < LINKS;
  end;

  -- the internal op in the offer register
  decision.offer_group := 0;
  decision.offer_hazard := false;
  decision.credit := false;
  decision.force_owed := false;
  decision.force_due := false;
  decision.force := false;
  decision.force_wait := false;
  decision.force_credit := false;
  offer_yield := false;
  if offer.valid then
    decision.offer_group := GroupOf(offer.ctx);
    decision.offer_hazard := OfferHazard();
    credit := ExpiryHeld() < EXPIRY & TagHeld(decision.offer_group, false) < BUFFER
            & (offer.kind = REAP | LinkHeld(false) < LINKS);
    decision.credit := credit;
    offer_bank := BankConflict(offer.ctx, false);

    -- Outside a forced turn the op leaves the waiting event its bank, its last
    -- tag credit and its last link credit.
    room := true;
    if hs.valid then
      if hs.kind != LOOKUP & BankOf(decision.event_ctx) = BankOf(offer.ctx) & BUG != 5 then
        room := false;
      end;
      if hs.kind = SEND & decision.event_group = decision.offer_group then
        if TagHeld(decision.offer_group, false) + 1 >= BUFFER then
          room := false;
        end;
      end;
      if MayLink(hs) & offer.kind = POP & LinkHeld(false) + 1 >= LINKS & BUG != 6 then
        room := false;
      end;
    end;

    -- The turn is owed once the op has its expiry credit, and due once it
    -- has all its credits. It holds the event only while its op meets no bank
    -- conflict and did not wait on the window in the cycle before.
    decision.force_owed := urgent & force_count = FORCE - 1 & ExpiryHeld() < EXPIRY;
    decision.force_due := urgent & force_count = FORCE - 1 & (credit | BUG = 3);
    decision.force := decision.force_due & !offer_bank & (!offer_blocked | BUG = 7);
    decision.force_wait := decision.force_due & offer_blocked & BUG != 7;
    offer_yield := offer_blocked | !credit | offer_bank | (!decision.force & !room);

    -- From 1.1 on a due turn keeps what its op needs, and from 1.2 on an owed
    -- one. The event leaves the op the last link credit and the last tag
    -- credit of the op's group, so the turn cannot lapse before the op issues.
    if hs.valid & ((RULES = 11 & decision.force_due) | (RULES = 12 & decision.force_owed)) then
      if MayLink(hs) & offer.kind = POP & LinkHeld(false) + 1 >= LINKS then
        decision.force_credit := true;
      end;
      if hs.kind = SEND & decision.event_group = decision.offer_group
         & TagHeld(decision.offer_group, false) + 1 >= BUFFER then
        decision.force_credit := true;
      end;
    end;
  end;

  -- Events of the op's bucket wait while its turn is due (from 1.1) or while
  -- it waits on the window (1.0). Events of its group let pending tag writes
  -- drain while it waits on the window, and from 1.2 on also while its owed
  -- turn lacks a tag credit.
  if RULES >= 11 then
    decision.reserve := decision.force_due & hs.valid & hs.kind != LOOKUP
                       & decision.event_ctx = offer.ctx & BUG != 8;
  else
    decision.reserve := decision.force_wait & hs.valid & hs.kind != LOOKUP
                       & decision.event_ctx = offer.ctx & BUG != 8;
  end;
  decision.force_yield := (decision.force_wait
                           | (RULES = 12 & decision.force_owed & BUG != 9
                              & TagHeld(decision.offer_group, false) >= BUFFER))
                        & hs.valid & decision.event_group = decision.offer_group;
  yield := hs.valid & ((blocked & BUG != 2) | !decision.tag_ok | decision.bank
                       | !decision.link_ok | decision.force_yield);

  -- tag port: each candidate yields to a pending write of its group
  alias event_group: decision.event_group; offer_group: decision.offer_group do
    decision.grant := hs.valid & !decision.force & !(yield & fill[event_group] > 0);
    decision.ready := hs.valid & !(yield & fill[event_group] > 0) & !decision.hazard
                    & !decision.bank & decision.tag_ok & decision.link_ok & !decision.reserve
                    & !decision.force_credit;
    decision.offer_grant := offer.valid & !(decision.grant & event_group = offer_group)
                          & !((offer_yield | decision.grant) & fill[offer_group] > 0);
    decision.issue := decision.grant & !decision.hazard & !decision.bank & decision.tag_ok
                    & decision.link_ok & !decision.reserve & !decision.force_credit;
    decision.offer_issue := decision.offer_grant & !decision.offer_hazard & !offer_yield
                          & !decision.issue;
    for g: Group do
      decision.drained[g] := fill[g] > 0
                           & !((decision.grant & event_group = g) | (decision.offer_grant & offer_group = g));
    end;
  end;
  return decision;
end;

-- A slot step waits while a link on its way to the wheel is due. Slots then
-- last longer than a link takes from UP1 to the wheel, which the order
-- property needs (checks of a slot finish within the slot's time).
function LinksAhead(): boolean;
begin
  if queued.valid & queued.deadline <= 0 then
    return false;
  end;
  for s: Stage do
    if pipe[s].valid & s > 4 then
      if pipe[s].link & pipe[s].deadline <= 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function Sent(arrival: Arrival): boolean;
begin
  switch arrival
  case QUIET:
    return true;
  case SEND0:
    return EVENTS != 1;
  case ARM0, CANCEL0, SEND1:
    return EVENTS = 0;
  case ACK0:
    return EVENTS != 3;
  case ARM2:
    return EVENTS != 0;
  case ACK_ARM0, SEND2, CANCEL2:
    return EVENTS = 1;
  case OUTSIDE:
    return EVENTS = 3;
  end;
  return false;
end;

-- one clock cycle

ruleset arrival: Arrival; step: boolean; expiry_ready: boolean do
  rule "cycle"
    Sent(arrival)
    & (arrival != QUIET -> !hs.valid | decision.issue)
    & (step -> lag = 0 & LinksAhead())
    & (expiry_ready -> expiries > 0)
  ==>
  var
    linking: boolean;
    behind: boolean;
    entitled: boolean;
    event_ctx: Ctx;
    event_group: Group;
    issue: boolean;
    offer_issue: boolean;
    force: boolean;
    spared: boolean;
    stole: boolean;
    issued: Op;
    teardown: TagWrite;
  begin
    linking := queued.valid;
    -- the op has its credits and a due forced turn, or it is a pop check of
    -- a slot that the count has left
    entitled := offer.valid & decision.credit
              & (decision.force_due | (TURN_CHECK = 2 & offer.kind = POP & offer.late));
    if BEHIND = 1 then
      behind := lag = 1 & (chain.valid | (offer.valid & offer.kind = POP));
    elsif BEHIND = 2 then
      behind := (chain.valid | (offer.valid & offer.kind = POP)) & (lag = 1 | urgent);
    else
      behind := (lag = 1 & chain.valid) | (offer.valid & offer.kind = POP & offer.late);
    end;
    event_ctx := decision.event_ctx;
    event_group := decision.event_group;
    issue := decision.issue;
    offer_issue := decision.offer_issue;
    force := decision.force;

    -- a check issued beside the event must not be what holds it
    stole := false;
    if hs.valid & !issue & !force & !decision.reserve & !decision.force_credit then
      spared := !EventHazard(true) & !(hs.kind != LOOKUP & BankConflict(event_ctx, true))
              & (hs.kind != SEND | TagHeld(event_group, true) < BUFFER)
              & (!MayLink(hs) | LinkHeld(true) < LINKS)
              & !(((blocked & BUG != 2) | decision.force_yield) & Pending(event_group, true));
      assert !spared "event waits on a check issued beside it";

      -- a check that reads the group the event gave up keeps a write it waits for
      if decision.offer_grant & decision.offer_group = event_group & !decision.grant
         & hs.kind != LOOKUP & Buffered(event_ctx) then
        stole := true;
        switch PORT_CHECK
        case 0:
          assert !offer.stole "one check holds a write back twice";
          assert stolen + 1 < BUFFER "checks hold a write back beyond their tag credits";
        case 1:
          assert stolen = 0 "check holds a write back a second cycle";
        case 2:
          assert PipeHazard(false) | decision.bank | !decision.tag_ok | !decision.link_ok
            "check takes the tag port from a write the event waits for";
        end;
      end;
    end;

    -- a forced turn holds a ready event for two cycles at most
    if force & decision.ready then
      assert held < 2 "forced turn holds an event beyond two cycles";
    end;

    -- an op entitled to a forced turn gets it, and so does one whose turn is owed
    if entitled & !offer_issue then
      assert turn + 1 < TURN "forced check starves";
    end;
    if OWED_CHECK = 1 & decision.force_owed & !offer_issue then
      assert owing + 1 < OWED "owed forced check starves";
    end;

    if offer_issue & hs.valid & !force then
      cover "check issues beside a waiting event" true;
    end;
    if force then
      cover "forced turn" true;
    end;
    if decision.reserve then
      cover "event waits for a forced check of its bucket" true;
    end;
    if decision.force_credit & decision.grant & !decision.hazard & !decision.bank
       & decision.tag_ok & decision.link_ok & !decision.reserve then
      cover "event leaves a forced check its last credit" true;
    end;
    if hs.valid & !decision.grant & !force then
      cover "event yields the tag port" true;
    end;

    -- expiry port
    if expiry_ready then
      expiries := expiries - 1;
    end;

    -- WB: expiry word, link request and teardown tag write
    undefine teardown;
    teardown.valid := false;
    if pipe[6].valid then
      if pipe[6].expiry then
        assert expiries < EXPIRY "expiry queue overflow";
        expiries := expiries + 1;
      end;
      if pipe[6].link then
        assert !queued.valid "link queue overflow";
        queued.valid := true;
        queued.ctx := pipe[6].ctx;
        queued.deadline := pipe[6].deadline;
        queued.beside := pipe[6].beside;
      end;
      if pipe[6].teardown then
        teardown.valid := true;
        teardown.ctx := pipe[6].ctx;
        teardown.beside := pipe[6].beside;
      end;
    end;

    -- UP1
    if pipe[4].valid then
      Update(pipe[4]);
    end;

    -- CR: the read must not pass a write of the same context, nor meet a write-back in its bank
    if pipe[2].valid & MayWrite(pipe[2]) then
      for s: Stage do
        if s > 2 & pipe[s].valid then
          if MayWrite(pipe[s]) then
            assert pipe[s].ctx != pipe[2].ctx "context read passes an older write";
          end;
        end;
      end;
      if pipe[6].valid then
        assert !(MayWrite(pipe[6]) & BankOf(pipe[6].ctx) = BankOf(pipe[2].ctx)) "context read meets a write-back of its bank";
      end;
    end;

    -- tag buffers: the drained head leaves, then a create from TC and a teardown from WB enter
    for g: Group do
      if decision.drained[g] then
        Drain(g);
      end;
    end;
    if pipe[1].valid & !Internal(pipe[1].kind) & pipe[1].outcome = CREATE then
      Append(GroupOf(pipe[1].ctx), pipe[1].ctx, true, pipe[1].key, false);
    end;
    if teardown.valid then
      Append(GroupOf(teardown.ctx), teardown.ctx, false, 0, teardown.beside);
    end;

    -- shift
    for s := 6 to 2 by -1 do
      pipe[s] := pipe[s - 1];
    end;

    -- SEND and ACK differ only in their tag credit, which ends at TC. A miss
    -- past UP1 holds nothing but a link credit, so without one it leaves.
    if pipe[2].valid & pipe[2].kind = ACK then
      pipe[2].kind := SEND;
    end;
    if pipe[5].valid & !Internal(pipe[5].kind) then
      if pipe[5].outcome = MISS & pipe[5].flag != ARM then
        undefine pipe[5];
        pipe[5].valid := false;
      elsif pipe[5].outcome = CREATE then
        pipe[5].outcome := HIT;
      end;
    end;
    undefine pipe[1];
    pipe[1].valid := false;

    -- issue
    -- The tag read at IS must see no write still buffered for its bucket.
    undefine issued;
    issued.valid := false;
    -- a LOOKUP of an outside key misses and leaves nothing in the pipeline
    if issue & hs.kind != LOOKUP then
      issued := hs;
      issued.ctx := event_ctx;
      assert !Buffered(event_ctx) "tag read misses a buffered write";
      if tags[event_ctx].valid & tags[event_ctx].key = hs.key then
        issued.outcome := HIT;
      elsif !tags[event_ctx].valid & hs.kind = SEND then
        issued.outcome := CREATE;
      else
        issued.outcome := MISS;
      end;
      issued.beside := false;
    elsif offer_issue then
      assert !Buffered(offer.ctx) "tag read misses a buffered write";
      issued.valid := true;
      issued.kind := offer.kind;
      issued.ctx := offer.ctx;
      if offer.kind = REAP then
        issued.tag_valid := tags[offer.ctx].valid;
      end;
      issued.beside := hs.valid & !force;
      undefine offer;
      offer.valid := false;
    end;
    pipe[1] := issued;

    -- checker marks are relative to the event in HS
    if issue then
      for s: Stage do
        if pipe[s].valid then
          pipe[s].beside := false;
        end;
      end;
      for g: Group do
        for i: 0..BUFFER-1 do
          if i < fill[g] then
            buffer[g][i].beside := false;
          end;
        end;
      end;
      if queued.valid then
        queued.beside := false;
      end;
    end;

    -- an event in HS must issue within WAIT cycles
    if hs.valid & !issue then
      assert waited + 1 < WAIT "event port hangs";
      waited := waited + 1;
      if force & decision.ready then
        held := held + 1;
      end;
      if decision.drained[event_group] then
        stolen := 0;
      elsif stole & stolen < BUFFER - 1 then
        stolen := stolen + 1;
      end;
    else
      waited := 0;
      held := 0;
      stolen := 0;
    end;
    if offer.valid then
      if stolen = 0 then
        offer.stole := false;
      elsif stole then
        offer.stole := true;
      end;
    end;
    if entitled & !offer_issue then
      turn := turn + 1;
    elsif !offer.valid | TURN_CHECK = 1 then
      turn := 0;
    end;
    if OWED_CHECK = 1 & decision.force_owed & !offer_issue then
      owing := owing + 1;
    else
      owing := 0;
    end;

    -- issue registers
    blocked := hs.valid & !issue & decision.hazard;
    offer_blocked := offer.valid & !offer_issue & decision.offer_hazard;
    if offer_issue then
      force_count := 0;
    elsif issue & offer.valid & urgent & force_count != FORCE - 1 then
      force_count := force_count + 1;
    end;
    urgent := behind;

    -- HS takes the next event when it is empty or its event issued
    if !hs.valid | issue then
      undefine hs;
      hs.valid := false;
      if arrival != QUIET then
        hs.valid := true;
        hs.kind := SEND;
        hs.key := 0;
        hs.flag := NONE;
        switch arrival
        case ARM0:
          hs.flag := ARM;
        case CANCEL0:
          hs.flag := CANCEL;
        case ACK0:
          hs.kind := ACK;
        case ACK_ARM0:
          hs.kind := ACK;
          hs.flag := ARM;
        case SEND1:
          hs.key := 1;
        case SEND2:
          hs.key := 2;
        case ARM2:
          hs.key := 2;
          hs.flag := ARM;
        case CANCEL2:
          hs.key := 2;
          hs.flag := CANCEL;
        case OUTSIDE:
          hs.kind := LOOKUP;
        end;
      end;
    end;

    -- wheel unit, a link queued at WB is written from the next cycle on
    Walk();
    if linking then
      WriteLink();
    end;
    if step then
      SlotStep();
    end;

    -- reaper: one sweep per slot step, contexts in the RTL's order (bucket before way)
    if sweeping & !offer.valid then
      offer.valid := true;
      offer.kind := REAP;
      offer.ctx := sweep;
      offer.stole := false;
      if sweep = CTXS - 1 then
        sweeping := false;
      end;
      sweep := (sweep + 1) % CTXS;
    end;
    if !sweeping & sweep_due then
      sweeping := true;
      sweep_due := step;
    elsif step then
      sweep_due := true;
    end;

    decision := Decide();
  end;
end;

startstate "after the init sweep"
begin
  undefine tags;
  undefine contexts;
  for c: Ctx do
    tags[c].valid := false;
    contexts[c].armed := false;
    contexts[c].linked := false;
  end;
  undefine buffer;
  for g: Group do
    fill[g] := 0;
  end;
  expiries := 0;
  undefine hs;
  hs.valid := false;
  blocked := false;
  offer_blocked := false;
  force_count := 0;
  urgent := false;
  undefine pipe;
  for s: Stage do
    pipe[s].valid := false;
  end;
  waited := 0;
  held := 0;
  stolen := 0;
  turn := 0;
  owing := 0;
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
  undefine offer;
  offer.valid := false;
  undefine queued;
  queued.valid := false;
  sweep := 0;
  sweeping := false;
  sweep_due := false;
  decision := Decide();
end;

-- properties

invariant "ownership: one valid entry per key"
  forall a: Ctx do forall b: Ctx do
    (a != b & TagValid(a) & TagValid(b)) -> TagKey(a) != TagKey(b)
  end end;

invariant "data: a valid entry's record belongs to its key"
  forall c: Ctx do
    (TagValid(c) & !isundefined(contexts[c].owner)) -> contexts[c].owner = TagKey(c)
  end;

invariant "no armed timer without a node"
  forall c: Ctx do
    contexts[c].armed -> contexts[c].linked
  end;

invariant "link flag set exactly when one node exists"
  forall c: Ctx do
    NodeCount(c) = (contexts[c].linked ? 1 : 0)
  end;

invariant "order: no expiry a revolution late"
  forall c: Ctx do OnTime(c) end;
