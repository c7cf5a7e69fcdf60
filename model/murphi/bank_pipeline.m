-- Bank pipeline, forwarding and drain slot, one rule firing per core_clk cycle

const
  ROWS: 2;
  PASSES: 4;
  CREDITS: 2;
  SPACING: 4;
  TAKE: 4;

type
  row_t: 0..ROWS-1;
  value_t: 0..PASSES;
  pass_t: 1..PASSES;
  row_state_t: enum { FREE, ACCUM, CLOSING, FINISHED };

  -- pass is the update's number since the first pass, kept only for checks
  update_rec: record
    valid: boolean;
    row: row_t;
    first: boolean;
    last: boolean;
    pass: pass_t;
  end;

  -- data is the macro read result, left undefined when nothing was read
  operand_rec: record
    valid: boolean;
    row: row_t;
    first: boolean;
    last: boolean;
    pass: pass_t;
    data: value_t;
  end;

  loop_rec: record
    valid: boolean;
    row: row_t;
    last: boolean;
    pass: pass_t;
    value: value_t;
  end;

  hold_rec: record
    valid: boolean;
    row: row_t;
    value: value_t;
  end;

  -- expect is the pass count the drained row must hold
  drain_rec: record
    valid: boolean;
    row: row_t;
    expect: value_t;
    value: value_t;
  end;

  drain_register_rec: record
    full: boolean;
    age: 1..TAKE;
    row: row_t;
    value: value_t;
  end;

var
  ready: boolean;

  -- cycles 1 to 8
  ingress: update_rec;
  bank_in: update_rec;
  read_stage: update_rec;
  operand_stage: operand_rec;
  add_stage: loop_rec;
  normalize_stage: loop_rec;
  write_reg: loop_rec;
  hold_reg: hold_rec;

  -- drain read in cycles 2, 3 and 4, then the drain register
  drain_in: drain_rec;
  drain_read: drain_rec;
  drain_out: drain_rec;
  drain_reg: drain_register_rec;

  -- sequencer tables
  state: array [row_t] of row_state_t;
  accepted: array [row_t] of value_t;
  credits: 0..CREDITS;
  since_drain: 1..SPACING;
  stalled: 0..2;

  macro: array [row_t] of value_t;

procedure clear_update(var u: update_rec);
begin
  undefine u;
  u.valid := false;
end;

function in_flight(r: row_t): 0..6;
var
  n: 0..6;
begin
  n := 0;
  if bank_in.valid & bank_in.row = r then n := n + 1; end;
  if read_stage.valid & read_stage.row = r then n := n + 1; end;
  if operand_stage.valid & operand_stage.row = r then n := n + 1; end;
  if add_stage.valid & add_stage.row = r then n := n + 1; end;
  if normalize_stage.valid & normalize_stage.row = r then n := n + 1; end;
  if write_reg.valid & write_reg.row = r then n := n + 1; end;
  return n;
end;

function first_in_flight(r: row_t): boolean;
begin
  return (bank_in.valid & bank_in.row = r & bank_in.first)
       | (read_stage.valid & read_stage.row = r & read_stage.first)
       | (operand_stage.valid & operand_stage.row = r & operand_stage.first);
end;

-- youngest value of the row still in the loop, else the macro contents
function latest(r: row_t): value_t;
begin
  if add_stage.valid & add_stage.row = r then
    return add_stage.value;
  end;
  if normalize_stage.valid & normalize_stage.row = r then
    return normalize_stage.value;
  end;
  if write_reg.valid & write_reg.row = r then
    return write_reg.value;
  end;
  assert !isundefined(macro[r]) "operand of a row never written";
  return macro[r];
end;

startstate
begin
  ready := true;
  clear_update(ingress);
  clear_update(bank_in);
  clear_update(read_stage);
  undefine operand_stage;
  operand_stage.valid := false;
  undefine add_stage;
  add_stage.valid := false;
  undefine normalize_stage;
  normalize_stage.valid := false;
  undefine write_reg;
  write_reg.valid := false;
  undefine hold_reg;
  hold_reg.valid := false;
  undefine drain_in;
  drain_in.valid := false;
  undefine drain_read;
  drain_read.valid := false;
  undefine drain_out;
  drain_out.valid := false;
  undefine drain_reg;
  drain_reg.full := false;
  for r: row_t do
    state[r] := FREE;
  end;
  undefine accepted;
  undefine macro;
  credits := 0;
  since_drain := SPACING;
  stalled := 0;
end;

-- The matrix unit offers any row, the readout grants a credit and empties the
-- drain register when it likes, and pick is the row at the head of the drain
-- order. The matrix unit sends no more than PASSES passes to a row, and an
-- offer while ready is low is left out because it is not captured.
ruleset
  valid: boolean; row: row_t; first: boolean; last: boolean;
  grant: boolean; take: boolean; pick: row_t
do
  rule "cycle"
    (valid | (row = 0 & !first & !last))
    & (ready | !valid)
    & (!valid | first | isundefined(accepted[row])
       | accepted[row] < (last ? PASSES : PASSES - 1))
    & (drain_reg.full | !take)
    & (!drain_reg.full | drain_reg.age < TAKE | take)
    & (credits < CREDITS | !grant)
    & (pick = 0 | state[pick] = FINISHED)
  ==>
  var
    r: row_t;
    recurs: boolean;
    accept: boolean;
    want: boolean;
    slot: boolean;
    drain: boolean;
    update_read: boolean;
    operand: value_t;
    result: value_t;
    next_bank_in: update_rec;
    next_operand: operand_rec;
    next_add: loop_rec;
    next_drain_in: drain_rec;
    next_drain_out: drain_rec;
  begin
    -- Cycle 7: commit, seen by the sequencer from the next cycle
    if write_reg.valid then
      r := write_reg.row;
      assert write_reg.value = write_reg.pass "committed value is not the pass count";
      if write_reg.last then
        assert state[r] = CLOSING "last pass commits to a row not CLOSING";
      else
        assert state[r] = ACCUM | state[r] = CLOSING "commit to a row not accumulating";
      end;
    end;

    -- Cycle 1: sequencer
    undefine next_bank_in;
    next_bank_in.valid := false;
    accept := false;
    if ingress.valid then
      r := ingress.row;
      recurs := (bank_in.valid & bank_in.row = r) | (read_stage.valid & read_stage.row = r);
      if ingress.first then
        accept := !recurs & state[r] = FREE;
      else
        accept := !recurs & state[r] = ACCUM;
      end;
    end;

    want := credits > 0 & since_drain = SPACING & state[pick] = FINISHED;
    slot := !accept | ingress.first;
    drain := want & slot;
    if want & !drain then
      assert stalled < 2 "drain read waits more than two cycles";
      stalled := stalled + 1;
    else
      stalled := 0;
    end;

    undefine next_drain_in;
    next_drain_in.valid := false;
    if drain then
      assert in_flight(pick) = 0 "drain of a row with updates in flight";
      next_drain_in.valid := true;
      next_drain_in.row := pick;
      next_drain_in.expect := accepted[pick];
      state[pick] := FREE;
      undefine accepted[pick];
      credits := credits - 1;
      since_drain := 1;
    elsif since_drain < SPACING then
      since_drain := since_drain + 1;
    end;

    if accept then
      r := ingress.row;
      next_bank_in := ingress;
      if ingress.first then
        accepted[r] := 1;
        state[r] := ingress.last ? CLOSING : ACCUM;
      else
        accepted[r] := accepted[r] + 1;
        if ingress.last then
          state[r] := CLOSING;
        end;
      end;
      next_bank_in.pass := accepted[r];
    end;

    -- Cycle 3: read port, suppressed at distance 4
    update_read := read_stage.valid & !read_stage.first
                 & !(write_reg.valid & write_reg.row = read_stage.row);
    assert !(update_read & drain_read.valid) "two reads on one edge";
    if update_read & write_reg.valid then
      assert write_reg.row != read_stage.row "read and write of one row on one edge";
    end;
    if drain_read.valid & write_reg.valid then
      assert write_reg.row != drain_read.row "drain read and write of one row on one edge";
    end;

    undefine next_operand;
    next_operand.valid := read_stage.valid;
    if read_stage.valid then
      next_operand.row := read_stage.row;
      next_operand.first := read_stage.first;
      next_operand.last := read_stage.last;
      next_operand.pass := read_stage.pass;
      if update_read & !isundefined(macro[read_stage.row]) then
        next_operand.data := macro[read_stage.row];
      end;
    end;

    undefine next_drain_out;
    next_drain_out.valid := drain_read.valid;
    if drain_read.valid then
      assert macro[drain_read.row] = drain_read.expect "drain read misses passes";
      next_drain_out.row := drain_read.row;
      next_drain_out.expect := drain_read.expect;
      next_drain_out.value := macro[drain_read.row];
      undefine macro[drain_read.row];
    end;

    -- Cycle 4: stored operand
    undefine next_add;
    next_add.valid := operand_stage.valid;
    if operand_stage.valid then
      r := operand_stage.row;
      assert !(add_stage.valid & add_stage.row = r) "row again at distance 1";
      assert !(normalize_stage.valid & normalize_stage.row = r) "row again at distance 2";
      if operand_stage.first then
        assert !(write_reg.valid & write_reg.row = r) "first pass behind an update in flight";
        operand := 0;
      elsif write_reg.valid & write_reg.row = r then
        operand := write_reg.value;
      elsif hold_reg.valid & hold_reg.row = r then
        operand := hold_reg.value;
      else
        assert !isundefined(operand_stage.data) "operand taken from a read not made";
        operand := operand_stage.data;
      end;
      if !operand_stage.first then
        assert operand = latest(r) "stale stored operand";
      end;
      assert operand + 1 <= PASSES "pass count beyond the model";
      result := operand + 1;
      next_add.row := r;
      next_add.last := operand_stage.last;
      next_add.pass := operand_stage.pass;
      next_add.value := result;
    end;

    -- Drain register, which the readout empties within TAKE cycles
    if drain_reg.full & take then
      undefine drain_reg;
      drain_reg.full := false;
    elsif drain_reg.full then
      drain_reg.age := drain_reg.age + 1;
    end;
    if drain_out.valid then
      assert !drain_reg.full "drain register overwritten while full";
      drain_reg.full := true;
      drain_reg.age := 1;
      drain_reg.row := drain_out.row;
      drain_reg.value := drain_out.value;
    end;

    -- Macro write at the end of cycle 7
    if write_reg.valid then
      macro[write_reg.row] := write_reg.value;
      if write_reg.last then
        state[write_reg.row] := FINISHED;
      end;
    end;

    -- Advance every stage
    if write_reg.valid then
      hold_reg.valid := true;
      hold_reg.row := write_reg.row;
      hold_reg.value := write_reg.value;
    else
      undefine hold_reg;
      hold_reg.valid := false;
    end;
    write_reg := normalize_stage;
    normalize_stage := add_stage;
    add_stage := next_add;
    operand_stage := next_operand;
    read_stage := bank_in;
    bank_in := next_bank_in;

    drain_out := next_drain_out;
    drain_read := drain_in;
    drain_in := next_drain_in;

    -- Credit and ingress
    if grant then
      credits := credits + 1;
    end;

    -- mxu_row_ready drops for one cycle to clear a slot for the drain read
    if ready & valid then
      ingress.valid := true;
      ingress.row := row;
      ingress.first := first;
      ingress.last := last;
      undefine ingress.pass;
    else
      clear_update(ingress);
    end;
    ready := !(want & !slot & ready);
  end;
endruleset;

-- Properties

invariant "no accepted update lost"
  forall r: row_t do
    state[r] = FREE | state[r] = FINISHED
    | accepted[r] = in_flight(r)
        + (first_in_flight(r) | isundefined(macro[r]) ? 0 : macro[r])
  end;

invariant "finished and free rows have nothing in flight"
  forall r: row_t do
    (state[r] != FREE & state[r] != FINISHED) | in_flight(r) = 0
  end;

invariant "finished row holds its passes"
  forall r: row_t do
    state[r] != FINISHED | macro[r] = accepted[r]
  end;

cover "forwarded from the write register"
  operand_stage.valid & !operand_stage.first
  & write_reg.valid & write_reg.row = operand_stage.row;

cover "forwarded from the hold register"
  operand_stage.valid & !operand_stage.first
  & hold_reg.valid & hold_reg.row = operand_stage.row;

cover "two forwards in a row"
  operand_stage.valid & !operand_stage.first & operand_stage.pass = 3
  & write_reg.valid & write_reg.row = operand_stage.row;

cover "read suppressed"
  read_stage.valid & !read_stage.first
  & write_reg.valid & write_reg.row = read_stage.row;

cover "drain beside a first pass"
  drain_in.valid & bank_in.valid & bank_in.first;

cover "ready dropped for a drain"
  !ready;

cover "drain register reloaded as it empties"
  drain_out.valid & drain_reg.full & drain_reg.age = TAKE;

cover "row drained and started again"
  drain_read.valid & bank_in.valid & bank_in.row = drain_read.row;
