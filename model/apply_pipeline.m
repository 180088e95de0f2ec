-- Apply pipeline of one bank, one rule firing per core clock edge

const
  ROWS : 3;
  VALUES : 4;
  HELD_REREAD : true;
  SECOND_WRITE_REGISTER : false;

type
  row_t : 0..ROWS-1;
  value_t : 0..VALUES-1;

  -- value is the word read in A3 and A4, the operand in A5, the result after it
  stage_t : record
    valid : boolean;
    row : row_t;
    value : value_t;
    read_done : boolean;
  end;

var
  two_cycle_add : boolean;
  a2 : stage_t;
  a3 : stage_t;
  a4 : stage_t;
  a5 : stage_t;
  a5b : stage_t;
  a6 : stage_t;
  write_register : stage_t;
  write_register_2 : stage_t;
  memory : array[row_t] of value_t;
  reference : array[row_t] of value_t;

procedure empty(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function add_one(value : value_t) : value_t;
begin
  return (value + 1) % VALUES;
end;

function drained() : boolean;
begin
  return !a2.valid & !a3.valid & !a4.valid & !a5.valid & !a5b.valid & !a6.valid
       & !write_register.valid & !write_register_2.valid;
end;

-- Every update adds 1, so a lost or doubled update shows in the row's sum
ruleset offer : 0..ROWS do
rule "core clock edge"
  var
    wait_cycle : boolean;
    operand : value_t;
    read_data : value_t;
    read_issued : boolean;
    next_a2 : stage_t;
    next_a3 : stage_t;
    next_a4 : stage_t;
    next_a5 : stage_t;
    next_a5b : stage_t;
    next_a6 : stage_t;
    next_write : stage_t;
    next_write_2 : stage_t;
  begin
    -- FP32 add directly behind FP32 add to the same row
    wait_cycle := a4.valid & a5.valid & two_cycle_add & a5.row = a4.row;

    -- forward mux, youngest first
    if a4.valid & !wait_cycle then
      if a5.valid & !two_cycle_add & a5.row = a4.row then
        operand := add_one(a5.value);
      elsif a5b.valid & a5b.row = a4.row then
        operand := a5b.value;
      elsif a6.valid & a6.row = a4.row then
        operand := a6.value;
      elsif write_register.valid & write_register.row = a4.row then
        operand := write_register.value;
      elsif SECOND_WRITE_REGISTER & write_register_2.valid & write_register_2.row = a4.row then
        operand := write_register_2.value;
      else
        operand := a4.value;
      end;
    end;

    -- A read on the edge of a write returns the old word.
    read_issued := a3.valid & (HELD_REREAD | !a3.read_done);
    if read_issued then
      read_data := memory[a3.row];
    end;

    -- operation unit and write path
    empty(next_a5b);
    empty(next_a6);
    if two_cycle_add then
      if a5.valid then
        next_a5b := a5;
        next_a5b.value := add_one(a5.value);
      end;
      next_a6 := a5b;
    elsif a5.valid then
      next_a6 := a5;
      next_a6.value := add_one(a5.value);
    end;
    next_write := a6;
    if SECOND_WRITE_REGISTER then
      next_write_2 := write_register;
    else
      empty(next_write_2);
    end;

    -- front stages, held for the wait cycle
    if wait_cycle then
      empty(next_a5);
      next_a4 := a4;
      next_a3 := a3;
      if read_issued then
        next_a3.value := read_data;
        next_a3.read_done := true;
      end;
      next_a2 := a2;
    else
      empty(next_a5);
      if a4.valid then
        next_a5 := a4;
        next_a5.value := operand;
      end;
      next_a4 := a3;
      if a3.valid & read_issued then
        next_a4.value := read_data;
      end;
      undefine next_a4.read_done;
      next_a3 := a2;
      if a2.valid then
        next_a3.read_done := false;
      end;
      empty(next_a2);
      if offer < ROWS then
        next_a2.valid := true;
        next_a2.row := offer;
        reference[offer] := add_one(reference[offer]);
      end;
    end;

    -- destination write on this edge
    if a6.valid then
      memory[a6.row] := a6.value;
    end;

    a2 := next_a2;
    a3 := next_a3;
    a4 := next_a4;
    a5 := next_a5;
    a5b := next_a5b;
    a6 := next_a6;
    write_register := next_write;
    write_register_2 := next_write_2;
  end;
end;

ruleset kind : boolean do
startstate "empty pipeline"
  two_cycle_add := kind;
  empty(a2);
  empty(a3);
  empty(a4);
  empty(a5);
  empty(a5b);
  empty(a6);
  empty(write_register);
  empty(write_register_2);
  for row : row_t do
    memory[row] := 0;
    reference[row] := 0;
  end;
end;
end;

invariant "destination equals the sum of its updates once drained"
  drained() -> forall row : row_t do memory[row] = reference[row] end;
