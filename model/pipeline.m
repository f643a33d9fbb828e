-- CONSTANTS

const
  SLOTS : 2;
  GENERATIONS : 2;                 -- only compared here, so one bit will do
  AGE_LIMIT : 2;

  -- Design switches. Each one set to false gives a known counterexample.
  BYPASS : true;
  ONE_NON_LOOKUP_IN_FLIGHT : true;

-- TYPES

type
  Slot : 0..SLOTS-1;
  Generation : 0..GENERATIONS-1;
  Flow : 0..1;
  Age : 0..AGE_LIMIT-1;
  Sweep : 0..SLOTS;
  ContextState : enum { PENDING, ACKNOWLEDGED };
  OpKind : enum { NONE, LOOKUP, ACK, NACK, AGING };
  ResultKind : enum { NO_RESULT, RAW, SETUP, COMPRESSED };

  Word : record
    valid : boolean;
    state : ContextState;
    generation : Generation;
    age : Age;
    flow : Flow;                   -- tag, profile and template together
  end;

  Operation : record
    kind : OpKind;
    slot : Slot;
    generation : Generation;       -- ack and nack
    flow : Flow;                   -- lookup flow, ack check
  end;

  Outcome : record
    word : Word;
    write : boolean;
    result : ResultKind;
    generation : Generation;
  end;

-- STATE

var
  memory : array [Slot] of Word;
  shadow : array [Slot] of Word;   -- every operation applied whole, in write order

  read_stage : Operation;          -- read issued at the last edge
  decide_stage : Operation;        -- data registered at the last edge, writes at the next
  decide_data : Word;

  lookup_request : Operation;
  lookup_wait : 0..1;
  ack_request : Operation;
  aging_request : Operation;

  sweep : Sweep;                   -- next slot to clear, SLOTS when done
  hold : boolean;

-- OPERATIONS

procedure ClearWord(var w : Word; g : Generation);
begin
  w.valid := false;
  w.generation := g;
  undefine w.state;
  undefine w.age;
  undefine w.flow;
end;

procedure ClearOperation(var o : Operation);
begin
  o.kind := NONE;
  undefine o.slot;
  undefine o.generation;
  undefine o.flow;
end;

function NextGeneration(g : Generation) : Generation;
begin
  if g = GENERATIONS - 1 then
    return 0;
  end;
  return g + 1;
end;

function Apply(o : Operation; w : Word) : Outcome;
var out : Outcome;
begin
  out.word := w;
  out.write := false;
  out.result := NO_RESULT;
  undefine out.generation;

  switch o.kind
  case LOOKUP:
    if w.valid & w.flow = o.flow then
      out.word.age := 0;
      out.write := true;
      out.generation := w.generation;
      if w.state = ACKNOWLEDGED then
        out.result := COMPRESSED;
      else
        out.result := SETUP;
      end;
    elsif !w.valid then
      out.word.valid := true;
      out.word.state := PENDING;
      out.word.generation := NextGeneration(w.generation);
      out.word.age := 0;
      out.word.flow := o.flow;
      out.write := true;
      out.result := SETUP;
      out.generation := out.word.generation;
    else
      out.result := RAW;
    end;

  case ACK:
    if w.valid & w.state = PENDING & w.generation = o.generation & w.flow = o.flow then
      out.word.state := ACKNOWLEDGED;
      out.write := true;
    end;

  case NACK:
    if w.valid & w.generation = o.generation & w.state = ACKNOWLEDGED then
      out.word.state := PENDING;
      out.write := true;
    end;

  case AGING:
    if w.valid then
      out.write := true;
      if w.age + 1 >= AGE_LIMIT then
        ClearWord(out.word, w.generation);
      else
        out.word.age := w.age + 1;
      end;
    end;

  else
    error "decide stage holds no operation";
  end;

  return out;
end;

function InFlight(k : OpKind) : boolean;
begin
  return read_stage.kind = k | decide_stage.kind = k;
end;

function NonLookup(o : Operation) : boolean;
begin
  return o.kind != NONE & o.kind != LOOKUP;
end;

-- CLOCK EDGE

rule "clock edge"
  true
==>
var out : Outcome;
var check : Outcome;
var write_edge : boolean;
var issued : Operation;
begin
  write_edge := decide_stage.kind != NONE;

  -- clearing sweep
  if sweep < SLOTS then
    ClearWord(memory[sweep], 0);
    sweep := sweep + 1;
  end;

  -- write stage
  if write_edge then
    out := Apply(decide_stage, decide_data);
    check := Apply(decide_stage, shadow[decide_stage.slot]);
    assert out.write = check.write & out.result = check.result "update lost or result wrong";
    if out.write then
      assert out.word = check.word "update lost or result wrong";
    end;
    assert isundefined(out.generation) = isundefined(check.generation) "result generation differs";
    if !isundefined(out.generation) then
      assert out.generation = check.generation "result generation differs";
    end;
    shadow[decide_stage.slot] := check.word;
  end;

  -- register read data, with the one bypass
  if read_stage.kind != NONE then
    decide_data := memory[read_stage.slot];
  else
    undefine decide_data;
  end;
  if write_edge then
    if out.write then
      if BYPASS & read_stage.kind != NONE then
        if decide_stage.slot = read_stage.slot then
          decide_data := out.word;
        end;
      end;
      memory[decide_stage.slot] := out.word;
    end;
  end;

  decide_stage := read_stage;

  -- issue a read on an edge that is not a write edge
  ClearOperation(issued);
  if !write_edge & sweep = SLOTS & !hold then
    if lookup_request.kind != NONE then
      issued := lookup_request;
      ClearOperation(lookup_request);
      lookup_wait := 0;
    elsif !(ONE_NON_LOOKUP_IN_FLIGHT & NonLookup(read_stage)) then
      if ack_request.kind != NONE then
        issued := ack_request;
        ClearOperation(ack_request);
      elsif aging_request.kind != NONE then
        issued := aging_request;
        ClearOperation(aging_request);
      end;
    end;
  end;
  read_stage := issued;

  -- lookup stall bound
  if lookup_request.kind != NONE then
    assert lookup_wait = 0 "lookup waited two cycles";
    lookup_wait := 1;
  end;
end;

-- REQUESTS

-- Lookups are at least 64 cycles apart, longer than the pipeline, so a new one
-- only comes when the last has left.
ruleset s : Slot do
  ruleset f : Flow do
    rule "lookup request"
      sweep = SLOTS & !hold & lookup_request.kind = NONE & !InFlight(LOOKUP)
    ==>
    begin
      lookup_request.kind := LOOKUP;
      lookup_request.slot := s;
      lookup_request.flow := f;
      lookup_wait := 0;
    end;
  end;
end;

ruleset s : Slot do
  ruleset g : Generation do
    ruleset f : Flow do
      rule "ack request"
        !hold & ack_request.kind = NONE
      ==>
      begin
        ack_request.kind := ACK;
        ack_request.slot := s;
        ack_request.generation := g;
        ack_request.flow := f;
      end;
    end;

    rule "nack request"
      !hold & ack_request.kind = NONE
    ==>
    begin
      ack_request.kind := NACK;
      ack_request.slot := s;
      ack_request.generation := g;
    end;
  end;

  rule "aging request"
    !hold & aging_request.kind = NONE
  ==>
  begin
    aging_request.kind := AGING;
    aging_request.slot := s;
  end;
end;

-- RESET AND BIST

procedure StartSweep();
begin
  for s : Slot do
    ClearWord(shadow[s], 0);
  end;
  sweep := 0;
  ClearOperation(read_stage);
  ClearOperation(decide_stage);
  undefine decide_data;
  ClearOperation(lookup_request);
  lookup_wait := 0;
  ClearOperation(ack_request);
  ClearOperation(aging_request);
  hold := false;
end;

rule "core reset"
  true
==>
begin
  StartSweep();
end;

-- The receive paths are closed and drained before the hold, so no lookup is
-- waiting. Acks still queued are dropped.
rule "bist hold"
  sweep = SLOTS & !hold & lookup_request.kind = NONE & !InFlight(LOOKUP)
==>
begin
  hold := true;
  ClearOperation(ack_request);
  ClearOperation(aging_request);
end;

-- March C- ends with every word read as zero, but the model lets BIST leave any
-- generation behind, because only the sweep is relied on.
ruleset g : Generation do
  rule "bist done"
    hold & read_stage.kind = NONE & decide_stage.kind = NONE
  ==>
  begin
    for s : Slot do
      ClearWord(memory[s], g);
    end;
    StartSweep();
  end;
end;

-- START

startstate
begin
  for s : Slot do
    ClearWord(memory[s], 0);
  end;
  StartSweep();
end;

-- PROPERTIES

invariant "no lost update"
  sweep = SLOTS -> forall s : Slot do memory[s] = shadow[s] end;

invariant "lookup idle under hold"
  hold -> !InFlight(LOOKUP) & lookup_request.kind = NONE;

invariant "at most one non-lookup in flight"
  ONE_NON_LOOKUP_IN_FLIGHT -> !(NonLookup(read_stage) & NonLookup(decide_stage));
