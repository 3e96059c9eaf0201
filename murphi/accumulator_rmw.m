-- Accumulator read-modify-write pipeline of one aligner, cycle by cycle

const
  TAPS: 5;      -- words per pass, cut down from 256 (must stay above DEPTH)
  DEPTH: 4;     -- cycles from the accumulator read to its write
  VALUES: 3;    -- accumulator values modulo this
  MAX_PASSES: 4;

type
  tap_t: 0..TAPS-1;
  value_t: 0..VALUES-1;
  stage_t: 0..DEPTH-1;
  op_t: enum {LOAD, ADD, SUBTRACT};

  slot_t: record
    valid: boolean;
    address: tap_t;
    op: op_t;
    tap: value_t;
    read: value_t;      -- accumulator value read DEPTH cycles before the write
    expected: value_t;  -- value the write must carry
  end;

var
  accumulator: array[tap_t] of value_t;
  reference: array[tap_t] of value_t;   -- value after every entered word, in order
  pipe: array[stage_t] of slot_t;
  position: 0..TAPS;
  pass_op: op_t;
  passes: 0..MAX_PASSES;

function combine(old: value_t; op: op_t; tap: value_t): value_t;
begin
  switch op
    case LOAD: return tap;
    case ADD: return (old + tap) % VALUES;
    case SUBTRACT: return (old + VALUES - tap) % VALUES;
  end;
end;

startstate
begin
  for t: tap_t do
    accumulator[t] := 0;
    reference[t] := 0;
  end;
  for s: stage_t do
    pipe[s].valid := false;
    undefine pipe[s].address;
    undefine pipe[s].op;
    undefine pipe[s].tap;
    undefine pipe[s].read;
    undefine pipe[s].expected;
  end;
  position := TAPS;
  undefine pass_op;
  passes := 0;
end;

-- one clock: a word may enter (or a bubble), every stage moves one step
ruleset enter: boolean; tap: value_t; op: op_t do
  rule "clock"
    !enter | position < TAPS | passes < MAX_PASSES
  ==>
  var
    last: slot_t;
    entering: slot_t;
  begin
    -- read stage; the block RAM returns the value before a write on the same edge
    undefine entering;
    entering.valid := false;
    if enter then
      if position = TAPS then
        position := 0;
        pass_op := op;
        passes := passes + 1;
      end;
      entering.valid := true;
      entering.address := position;
      entering.op := pass_op;
      entering.tap := tap;
      entering.read := accumulator[position];
      entering.expected := combine(reference[position], pass_op, tap);
      reference[position] := entering.expected;
      position := position + 1;
      if position = TAPS then
        undefine pass_op;
      end;
    end;

    -- write stage
    last := pipe[DEPTH-1];
    if last.valid then
      assert combine(last.read, last.op, last.tap) = last.expected "accumulator write carries a stale read";
      accumulator[last.address] := last.expected;
    end;

    -- every stage moves one step
    for s := DEPTH-1 to 1 by -1 do
      pipe[s] := pipe[s-1];
    end;
    pipe[0] := entering;
  end;
end;

-- the sums leave for the estimator exactly as written
invariant "drained accumulators hold the architectural sums"
  (forall s: stage_t do !pipe[s].valid end) ->
    forall t: tap_t do accumulator[t] = reference[t] end;
