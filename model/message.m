-- CONSTANTS

const
  SLOTS : 2;
  GENERATIONS : 4;                 -- 2-bit generation in the model
  QUEUE_DEPTH : 2;
  AGE_LIMIT : 2;

  -- Design switches. Each one set to false gives a known counterexample.
  ACK_HAS_CHECK : true;
  CHECK_HAS_PROFILE : true;
  LOOKUP_HAS_PROFILE : true;
  REUSE_GUARD : true;              -- quiet time and aging time, see the learning rule

  -- Narrower runs that show what the check alone covers.
  AGING : true;
  COMPRESSOR_RESETS : 2;           -- 0 none, 1 at most one, 2 any number

  -- Flows 0 and 1 always share slot 0. The two-slot run moves flow 2 to slot 1.
  FLOW2_SLOT : 0;

-- TYPES

type
  Slot : 0..SLOTS-1;
  Generation : 0..GENERATIONS-1;
  Flow : 0..2;
  Template : 0..1;
  Profile : 0..1;
  Age : 0..AGE_LIMIT-1;
  ContextState : enum { PENDING, ACKNOWLEDGED };
  Kind : enum { SETUP, COMPRESSED, ACK, NACK };
  Count : 0..QUEUE_DEPTH;
  Position : 0..QUEUE_DEPTH-1;

  CompressorContext : record
    valid : boolean;
    state : ContextState;
    generation : Generation;
    age : Age;
    flow : Flow;                   -- template and profile it was learned from
  end;

  RestorerContext : record
    valid : boolean;
    generation : Generation;
    flow : Flow;                   -- template and profile it stored
  end;

  Message : record
    kind : Kind;
    slot : Slot;
    generation : Generation;
    profile : Profile;             -- profile field of setup and compressed frames
    flow : Flow;                   -- header of a setup, check of an ack, true flow of a compressed frame
  end;

  Queue : record
    count : Count;
    entry : array [Position] of Message;
  end;

-- STATE

var
  compressor : array [Slot] of CompressorContext;
  restorer : array [Slot] of RestorerContext;
  forward : Queue;                 -- compressor to far restorer
  backward : Queue;                -- far restorer acks and nacks
  faults : boolean;                -- link may lose and ends may reset
  compressor_was_reset : boolean;

-- FLOW TABLE

-- Flows 0 and 1 differ only in profile and their tags are taken to collide, so
-- only the profile keeps them apart. Flow 2 has its own template and the
-- profile of flow 0.

function TemplateOf(f : Flow) : Template;
begin
  if f = 2 then
    return 1;
  end;
  return 0;
end;

function ProfileOf(f : Flow) : Profile;
begin
  if f = 1 then
    return 1;
  end;
  return 0;
end;

function SlotOf(f : Flow) : Slot;
begin
  if f = 2 then
    return FLOW2_SLOT;
  end;
  return 0;
end;

function CheckMatches(stored : Flow; checked : Flow) : boolean;
begin
  if !ACK_HAS_CHECK then
    return true;
  end;
  if CHECK_HAS_PROFILE then
    return TemplateOf(stored) = TemplateOf(checked) & ProfileOf(stored) = ProfileOf(checked);
  end;
  return TemplateOf(stored) = TemplateOf(checked);
end;

function NextGeneration(g : Generation) : Generation;
begin
  if g = GENERATIONS - 1 then
    return 0;
  end;
  return g + 1;
end;

-- QUEUES

procedure Push(var q : Queue; m : Message);
begin
  if q.count < QUEUE_DEPTH then
    q.entry[q.count] := m;
    q.count := q.count + 1;
  end;
end;

procedure Remove(var q : Queue; p : Position);
begin
  for i : Position do
    if i >= p & i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure Send(var q : Queue; k : Kind; s : Slot; g : Generation; p : Profile; f : Flow);
var m : Message;
begin
  m.kind := k;
  m.slot := s;
  m.generation := g;
  m.profile := p;
  m.flow := f;
  Push(q, m);
end;

procedure SendAck(var q : Queue; k : Kind; s : Slot; g : Generation; f : Flow);
var m : Message;
begin
  m.kind := k;
  m.slot := s;
  m.generation := g;
  undefine m.profile;
  if k = ACK then
    m.flow := f;
  else
    undefine m.flow;
  end;
  Push(q, m);
end;

function InFlight(s : Slot; g : Generation) : boolean;
begin
  return exists i : Position do
           i < forward.count & forward.entry[i].slot = s & forward.entry[i].generation = g
         end
       | exists i : Position do
           i < backward.count & backward.entry[i].slot = s & backward.entry[i].generation = g
         end;
end;


-- COMPRESSOR

procedure ClearCompressor(s : Slot; g : Generation);
begin
  compressor[s].valid := false;
  compressor[s].generation := g;
  undefine compressor[s].state;
  undefine compressor[s].age;
  undefine compressor[s].flow;
end;

ruleset f : Flow do
  rule "switch frame"
    faults | forward.count < QUEUE_DEPTH
  ==>
  var s : Slot;
  var hit : boolean;
  begin
    s := SlotOf(f);

    -- lookup compare
    hit := compressor[s].valid & TemplateOf(compressor[s].flow) = TemplateOf(f);
    if LOOKUP_HAS_PROFILE & hit then
      hit := ProfileOf(compressor[s].flow) = ProfileOf(f);
    end;

    if hit & compressor[s].state = ACKNOWLEDGED then
      compressor[s].age := 0;
      Send(forward, COMPRESSED, s, compressor[s].generation, ProfileOf(compressor[s].flow), f);

    elsif hit & compressor[s].state = PENDING then
      compressor[s].age := 0;
      Send(forward, SETUP, s, compressor[s].generation, ProfileOf(f), f);

    -- A slot and generation must not be learned again while a message carrying
    -- them is still on the link. The hardware has no view of the link, so the
    -- quiet time after a reset and the minimum aging time stand for this test.
    elsif !compressor[s].valid & REUSE_GUARD & InFlight(s, NextGeneration(compressor[s].generation)) then
      -- raw

    elsif !compressor[s].valid then
      compressor[s].valid := true;
      compressor[s].state := PENDING;
      compressor[s].generation := NextGeneration(compressor[s].generation);
      compressor[s].age := 0;
      compressor[s].flow := f;
      Send(forward, SETUP, s, compressor[s].generation, ProfileOf(f), f);

    else
      -- live slot held by another flow, raw
    end;
  end;
end;

ruleset s : Slot do
  rule "aging visit"
    AGING & compressor[s].valid
  ==>
  begin
    if compressor[s].age + 1 >= AGE_LIMIT then
      ClearCompressor(s, compressor[s].generation);
    else
      compressor[s].age := compressor[s].age + 1;
    end;
  end;
end;

rule "ack or nack arrives"
  backward.count > 0
==>
var m : Message;
var c : CompressorContext;
begin
  m := backward.entry[0];
  Remove(backward, 0);
  c := compressor[m.slot];

  switch m.kind
  case ACK:
    if !c.valid then
      -- stale, slot freed since
    elsif c.generation != m.generation then
      -- stale, older generation
    elsif !CheckMatches(c.flow, m.flow) then
      -- stale, other flow on a reused slot
    elsif c.state = PENDING then
      compressor[m.slot].state := ACKNOWLEDGED;
    elsif c.state = ACKNOWLEDGED then
      -- repeat of an accepted ack
    else
      error "unexpected ack";
    end;

  case NACK:
    if !c.valid then
      -- stale, slot freed since
    elsif c.generation != m.generation then
      -- stale, older generation
    else
      compressor[m.slot].state := PENDING;
    end;

  else
    error "setup or compressed frame on the return link";
  end;
end;

-- RESTORER

rule "link frame arrives"
  forward.count > 0
==>
var m : Message;
var r : RestorerContext;
begin
  m := forward.entry[0];
  Remove(forward, 0);
  r := restorer[m.slot];

  switch m.kind
  case SETUP:
    restorer[m.slot].valid := true;
    restorer[m.slot].generation := m.generation;
    restorer[m.slot].flow := m.flow;
    SendAck(backward, ACK, m.slot, m.generation, m.flow);

  case COMPRESSED:
    if r.valid & r.generation = m.generation & ProfileOf(r.flow) = m.profile then
      assert TemplateOf(r.flow) = TemplateOf(m.flow) & ProfileOf(r.flow) = ProfileOf(m.flow)
        "compressed frame restored from another flow's template";
    else
      SendAck(backward, NACK, m.slot, m.generation, m.flow);
    end;

  else
    error "ack or nack on the forward link";
  end;
end;

-- FAULTS

ruleset p : Position do
  rule "forward link loses a frame"
    faults & p < forward.count
  ==>
  begin
    Remove(forward, p);
  end;

  rule "return link loses a frame"
    faults & p < backward.count
  ==>
  begin
    Remove(backward, p);
  end;
end;

rule "compressor end resets"
  faults & (COMPRESSOR_RESETS = 2 | (COMPRESSOR_RESETS = 1 & !compressor_was_reset))
==>
begin
  compressor_was_reset := COMPRESSOR_RESETS = 1;
  for s : Slot do
    ClearCompressor(s, 0);
  end;
end;

rule "restorer end resets"
  faults
==>
begin
  for s : Slot do
    restorer[s].valid := false;
    undefine restorer[s].generation;
    undefine restorer[s].flow;
  end;
end;

-- Liveness is checked from the states where faults have stopped, because every
-- state has such a twin one rule away.
rule "faults stop"
  faults
==>
begin
  faults := false;
end;

-- START

startstate
begin
  for s : Slot do
    ClearCompressor(s, 0);
    restorer[s].valid := false;
  end;
  forward.count := 0;
  backward.count := 0;
  faults := true;
  compressor_was_reset := false;
end;

-- PROPERTIES

invariant "order"
  forall s : Slot do
    forall i : Position do
      (compressor[s].valid & compressor[s].state = ACKNOWLEDGED & i < forward.count
        & forward.entry[i].kind = SETUP & forward.entry[i].slot = s
        & forward.entry[i].generation = compressor[s].generation)
      -> forward.entry[i].flow = compressor[s].flow
    end
  end;

invariant "ownership"
  forall s : Slot do
    (compressor[s].valid & compressor[s].state = ACKNOWLEDGED & restorer[s].valid)
    -> (restorer[s].generation = compressor[s].generation & restorer[s].flow = compressor[s].flow)
  end;

-- Without aging a flow can hold its slot for good, so the narrower runs check
-- safety only.
ruleset f : Flow do
  liveness "flow reaches acknowledged"
    !AGING
    | (compressor[SlotOf(f)].valid
       & compressor[SlotOf(f)].state = ACKNOWLEDGED
       & compressor[SlotOf(f)].flow = f);
end;
