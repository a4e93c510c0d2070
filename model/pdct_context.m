-- PDCT context life cycle, message level: two keys, one bucket of two ways

const
  KEYS: 2;
  WAYS: 2;
  GENS: 2;
  LINKS: 2;

  -- 0 as specified, 1 cancel bumps the generation and a pop drops any
  -- node whose generation differs, 2 cancel clears the link flag (both
  -- from the plan before its first review)
  BUG: 0;

type
  Key: 0..KEYS-1;
  Way: 0..WAYS-1;
  Gen: 0..GENS-1;
  LinkSlot: 0..LINKS-1;
  LinkCount: 0..LINKS;
  Wheel: enum {RTO, CW};
  Opcode: enum {SEND, ACK, CLOSE};
  Flag: enum {NONE, ARM, CANCEL};
  Status: enum {HIT, CREATED, NO_SPACE, MISS};
  Kind: enum {RETRANSMIT, CLOSE_WAIT, REAP};

  Tag: record
    valid: boolean;
    key: Key;
  end;

  -- owner is a checker field, not part of the record
  Context: record
    generation: Gen;
    owner: Key;
    armed: array[Wheel] of boolean;
    linked: array[Wheel] of boolean;
    due: array[Wheel] of boolean;
    idle: boolean;
  end;

  Node: record
    present: boolean;
    generation: Gen;
  end;

  Link: record
    wheel: Wheel;
    way: Way;
    generation: Gen;
  end;

  Event: record
    key: Key;
    opcode: Opcode;
    flag: Flag;
  end;

  InternalOp: record
    valid: boolean;
    kind: Kind;
    way: Way;
    generation: Gen;
  end;

  -- what a neighbor knows of its own context
  Peer: record
    known: boolean;
    way: Way;
    generation: Gen;
  end;

var
  tags: array[Way] of Tag;
  contexts: array[Way] of Context;
  wheels: array[Wheel] of array[Way] of Node;
  links: array[LinkSlot] of Link;
  link_count: LinkCount;
  offered: InternalOp;
  peers: array[Key] of Peer;

-- link queue

procedure PushLink(wheel: Wheel; way: Way; generation: Gen);
begin
  assert link_count < LINKS "link queue overflow";
  links[link_count].wheel := wheel;
  links[link_count].way := way;
  links[link_count].generation := generation;
  link_count := link_count + 1;
end;

procedure PopLink();
begin
  for i: LinkSlot do
    if i + 1 < link_count then
      links[i] := links[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine links[link_count];
end;

procedure Answer(key: Key; opcode: Opcode; status: Status; way: Way; known: boolean);
begin
  alias peer: peers[key] do
    switch status
    case CREATED:
      peer.known := true;
      peer.way := way;
      peer.generation := contexts[way].generation;
    case HIT:
      assert peer.known "hit on a context the key never created";
      assert peer.way = way & peer.generation = contexts[way].generation
        "hit on another incarnation than the key's own";
    else
      peer.known := false;
      undefine peer.way;
      undefine peer.generation;
    end;
  end;
end;

procedure CheckExpiry(kind: Kind; way: Way);
begin
  assert tags[way].valid "expiry of a torn-down context";
  if kind != REAP then
    assert contexts[way].due[kind = RETRANSMIT ? RTO : CW] "expiry before its deadline";
  end;
end;

-- record updates

procedure Arm(way: Way; wheel: Wheel);
begin
  contexts[way].armed[wheel] := true;
  contexts[way].due[wheel] := false;
  if !contexts[way].linked[wheel] then
    PushLink(wheel, way, contexts[way].generation);
    contexts[way].linked[wheel] := true;
  end;
end;

procedure Disarm(way: Way; wheel: Wheel);
begin
  contexts[way].armed[wheel] := false;
  contexts[way].due[wheel] := false;
end;

procedure ApplyFlag(way: Way; flag: Flag);
begin
  switch flag
  case ARM:
    Arm(way, RTO);
  case CANCEL:
    Disarm(way, RTO);
    if BUG = 1 then
      contexts[way].generation := (contexts[way].generation + 1) % GENS;
    end;
    if BUG = 2 then
      contexts[way].linked[RTO] := false;
    end;
  else
  end;
end;

-- tag invalid, generation plus one, both arm bits clear, link flags kept
procedure Teardown(way: Way);
begin
  tags[way].valid := false;
  undefine tags[way].key;
  contexts[way].generation := (contexts[way].generation + 1) % GENS;
  Disarm(way, RTO);
  Disarm(way, CW);
  undefine contexts[way].owner;
  undefine contexts[way].idle;
end;

-- checks

function NodeCount(wheel: Wheel; way: Way): 0..LINKS+2;
var
  count: 0..LINKS+2;
begin
  count := 0;
  if wheels[wheel][way].present then
    count := count + 1;
  end;
  for i: LinkSlot do
    if i < link_count then
      if links[i].wheel = wheel & links[i].way = way then
        count := count + 1;
      end;
    end;
  end;
  if offered.valid then
    if offered.kind != REAP & offered.way = way then
      if (offered.kind = RETRANSMIT) = (wheel = RTO) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function Drained(): boolean;
begin
  return link_count = 0 & !offered.valid;
end;

-- time

ruleset way: Way; wheel: Wheel do
  rule "deadline passes"
    contexts[way].armed[wheel] & !contexts[way].due[wheel]
  ==>
  begin
    contexts[way].due[wheel] := true;
  end;
end;

ruleset way: Way do
  rule "context goes idle"
    tags[way].valid & !contexts[way].idle
  ==>
  begin
    contexts[way].idle := true;
  end;
end;

-- engine, one op at a time, credits taken before the op starts

ruleset key: Key; opcode: Opcode; flag: Flag do
rule "engine takes an event"
  link_count < LINKS & (opcode != CLOSE | flag = NONE)
==>
var
  event: Event;
  hit: boolean;
  free: boolean;
  way: Way;
begin
  event.key := key;
  event.opcode := opcode;
  event.flag := flag;

  hit := false;
  free := false;
  for w: Way do
    if !hit & tags[w].valid then
      if tags[w].key = event.key then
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

  if hit then
    assert contexts[way].owner = event.key "key sees another key's record";
    contexts[way].idle := false;
    switch event.opcode
    case CLOSE:
      Disarm(way, RTO);
      Arm(way, CW);
    else
      ApplyFlag(way, event.flag);
    end;
    Answer(event.key, event.opcode, HIT, way, true);
  elsif event.opcode = SEND & free then
    tags[way].valid := true;
    tags[way].key := event.key;
    contexts[way].owner := event.key;
    contexts[way].idle := false;
    Disarm(way, RTO);
    Disarm(way, CW);
    ApplyFlag(way, event.flag);
    Answer(event.key, event.opcode, CREATED, way, true);
  elsif event.opcode = SEND then
    Answer(event.key, event.opcode, NO_SPACE, 0, false);
  else
    Answer(event.key, event.opcode, MISS, 0, false);
  end;
end;
end;

rule "engine takes an internal op"
  offered.valid & link_count < LINKS
==>
var
  op: InternalOp;
  wheel: Wheel;
  stale: boolean;
begin
  op := offered;
  undefine offered;
  offered.valid := false;

  alias context: contexts[op.way] do
    if op.kind = REAP then
      if tags[op.way].valid & !context.armed[RTO] & !context.armed[CW] & context.idle then
        CheckExpiry(REAP, op.way);
        Teardown(op.way);
      end;
    else
      if op.kind = RETRANSMIT then
        wheel := RTO;
      else
        wheel := CW;
      end;
      assert context.linked[wheel] "pop check of a context with no node on its wheel";
      stale := op.generation != context.generation;
      if !context.armed[wheel] | (BUG = 1 & stale) then
        context.linked[wheel] := false;
      elsif !context.due[wheel] then
        PushLink(wheel, op.way, context.generation);
      else
        assert tags[op.way].valid "expiry of a torn-down context";
        CheckExpiry(op.kind, op.way);
        Disarm(op.way, wheel);
        context.linked[wheel] := false;
        if wheel = CW then
          Teardown(op.way);
        end;
      end;
    end;
  end;
end;

-- wheel unit

rule "wheel writes a link"
  link_count > 0
==>
begin
  alias node: wheels[links[0].wheel][links[0].way] do
    assert !node.present "second node of one context on one wheel";
    node.present := true;
    node.generation := links[0].generation;
  end;
  PopLink();
end;

ruleset wheel: Wheel; way: Way do
  rule "walker offers a pop check"
    !offered.valid & wheels[wheel][way].present
  ==>
  begin
    offered.valid := true;
    if wheel = RTO then
      offered.kind := RETRANSMIT;
    else
      offered.kind := CLOSE_WAIT;
    end;
    offered.way := way;
    offered.generation := wheels[wheel][way].generation;
    wheels[wheel][way].present := false;
    undefine wheels[wheel][way].generation;
  end;
end;

ruleset way: Way do
  rule "reaper offers a reap check"
    !offered.valid
  ==>
  begin
    offered.valid := true;
    offered.kind := REAP;
    offered.way := way;
    offered.generation := 0;
  end;
end;

startstate "after the init sweep"
begin
  undefine tags;
  undefine contexts;
  undefine wheels;
  for w: Way do
    tags[w].valid := false;
    contexts[w].generation := 0;
    for wheel: Wheel do
      contexts[w].armed[wheel] := false;
      contexts[w].linked[wheel] := false;
      contexts[w].due[wheel] := false;
      wheels[wheel][w].present := false;
    end;
  end;
  undefine links;
  link_count := 0;
  undefine offered;
  offered.valid := false;
  undefine peers;
  for k: Key do
    peers[k].known := false;
  end;
end;

-- properties

invariant "ownership: one valid entry per key"
  forall a: Way do forall b: Way do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].key != tags[b].key
  end end;

invariant "data: a valid entry's record belongs to its key"
  forall w: Way do
    tags[w].valid -> contexts[w].owner = tags[w].key
  end;

invariant "an armed timer belongs to a live context"
  forall w: Way do forall wheel: Wheel do
    contexts[w].armed[wheel] -> tags[w].valid
  end end;

invariant "no armed timer without a node"
  forall w: Way do forall wheel: Wheel do
    contexts[w].armed[wheel] -> contexts[w].linked[wheel]
  end end;

invariant "link flag set exactly when one node exists"
  forall w: Way do forall wheel: Wheel do
    NodeCount(wheel, w) = (contexts[w].linked[wheel] ? 1 : 0)
  end end;

liveness "every queue can drain" Drained();
