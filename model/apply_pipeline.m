-- Apply pipeline of one bank, one rule firing per core clock edge

const
  ROWS : 3;
  VALUES : 4;
  HELD_REREAD : true;
  SECOND_WRITE_REGISTER : false;
  RTL_LAYOUT : false;
  HISTORY : 3;

type
  row_t : scalarset(ROWS);
  value_t : 0..VALUES-1;

  -- value is the word read in A3 and A4, the operand in A5, the result after it
  stage_t : record
    valid : boolean;
    row : row_t;
    value : value_t;
    read_done : boolean;
  end;

  -- RTL layout: A5, A5b, A6 and the history are sources 1 to HISTORY+3 of the forward mux
  source_t : 0..HISTORY+3;

  rtl_front_t : record
    valid : boolean;
    row : row_t;
  end;

  -- dest is the registered SRAM half word, used when select is 0
  rtl_a4_t : record
    valid : boolean;
    row : row_t;
    dest : value_t;
    select : source_t;
    wait : boolean;
  end;

  -- result is the one-cycle result, sum the FP32 adder's stage register
  rtl_result_t : record
    valid : boolean;
    row : row_t;
    result : value_t;
    sum : value_t;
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
  rtl_a2 : rtl_front_t;
  rtl_a3 : rtl_front_t;
  rtl_a4 : rtl_a4_t;
  rtl_a5 : rtl_result_t;
  rtl_a5b : rtl_result_t;
  rtl_a6 : rtl_result_t;
  rtl_history : array[1..HISTORY] of rtl_result_t;
  sram_output : value_t;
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
       & !write_register.valid & !write_register_2.valid
       & !rtl_a2.valid & !rtl_a3.valid & !rtl_a4.valid & !rtl_a5.valid & !rtl_a5b.valid
       & !rtl_a6.valid & forall h : 1..HISTORY do !rtl_history[h].valid end;
end;

-- Source k of the forward mux, read one place further on than the compare saw it
function rtl_source(k : source_t) : rtl_result_t;
begin
  switch k
  case 1: return rtl_a5;
  case 2: return rtl_a5b;
  case 3: return rtl_a6;
  else return rtl_history[k-3];
  end;
end;

-- Every update adds 1, so a lost or doubled update shows in the row's sum
ruleset offered : boolean; offer : row_t do
rule "core clock edge"
  !RTL_LAYOUT
==>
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
      if offered then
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

-- RTL layout: every result passes A5b, A6 drives the write, history 1 to HISTORY follow
ruleset offered : boolean; offer : row_t do
rule "core clock edge, RTL layout"
  RTL_LAYOUT
==>
  var
    hold : boolean;
    advance : boolean;
    select : source_t;
    operand : value_t;
    source : rtl_result_t;
    read_issued : boolean;
    next_a2 : rtl_front_t;
    next_a3 : rtl_front_t;
    next_a4 : rtl_a4_t;
    next_a5 : rtl_result_t;
    next_sram_output : value_t;
  begin
    hold := rtl_a4.valid & rtl_a4.wait;
    advance := rtl_a4.valid & !hold;

    -- compare in A3 against A4, A5, A5b, A6 and history 1 to HISTORY-1, youngest first
    select := 0;
    if rtl_a3.valid then
      for k := HISTORY+3 to 1 by -1 do
        if k = 1 then
          if rtl_a4.valid & rtl_a4.row = rtl_a3.row then select := 1; end;
        else
          source := rtl_source(k-1);
          if source.valid & source.row = rtl_a3.row then select := k; end;
        end;
      end;
    end;

    -- forward mux in A4, a two-cycle add has no result in A5
    if advance then
      if rtl_a4.select = 0 then
        operand := rtl_a4.dest;
      else
        source := rtl_source(rtl_a4.select);
        operand := source.result;
      end;
    end;

    -- No read is issued during the wait, so the SRAM output keeps the word of the update in A3.
    read_issued := rtl_a2.valid & !hold;
    if read_issued then
      next_sram_output := memory[rtl_a2.row];
    end;

    -- A4, held for the wait with the select moved one place along
    if hold then
      next_a4 := rtl_a4;
      next_a4.wait := false;
      if rtl_a4.select = HISTORY+3 then
        next_a4.select := 0;
      elsif rtl_a4.select > 0 then
        next_a4.select := rtl_a4.select + 1;
      end;
    else
      undefine next_a4;
      next_a4.valid := rtl_a3.valid;
      if rtl_a3.valid then
        next_a4.row := rtl_a3.row;
        next_a4.select := select;
        next_a4.wait := two_cycle_add & select = 1;
        if select = 0 then
          next_a4.dest := sram_output;
        end;
      end;
    end;

    -- A5 operation, the FP32 adder loads only on an advance
    undefine next_a5;
    next_a5.valid := advance;
    if advance then
      next_a5.row := rtl_a4.row;
      if two_cycle_add then
        next_a5.sum := add_one(operand);
      else
        next_a5.result := add_one(operand);
      end;
    end;

    -- A2 and A3, held for the wait
    if hold then
      next_a3 := rtl_a3;
      next_a2 := rtl_a2;
    else
      next_a3 := rtl_a2;
      undefine next_a2;
      next_a2.valid := offered;
      if offered then
        next_a2.row := offer;
        reference[offer] := add_one(reference[offer]);
      end;
    end;

    -- destination write on this edge, after the read above
    if rtl_a6.valid then
      memory[rtl_a6.row] := rtl_a6.result;
    end;

    -- history, A6 and A5b shift every edge
    for h := HISTORY to 2 by -1 do
      rtl_history[h] := rtl_history[h-1];
    end;
    rtl_history[1] := rtl_a6;
    rtl_a6 := rtl_a5b;
    undefine rtl_a5b;
    rtl_a5b.valid := rtl_a5.valid;
    if rtl_a5.valid then
      rtl_a5b.row := rtl_a5.row;
      if two_cycle_add then
        rtl_a5b.result := rtl_a5.sum;
      else
        rtl_a5b.result := rtl_a5.result;
      end;
    end;
    rtl_a5 := next_a5;
    rtl_a4 := next_a4;
    rtl_a3 := next_a3;
    rtl_a2 := next_a2;
    if read_issued then
      sram_output := next_sram_output;
    elsif !rtl_a3.valid then
      undefine sram_output;
    end;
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
  undefine rtl_a2;
  rtl_a2.valid := false;
  undefine rtl_a3;
  rtl_a3.valid := false;
  undefine rtl_a4;
  rtl_a4.valid := false;
  undefine rtl_a5;
  rtl_a5.valid := false;
  undefine rtl_a5b;
  rtl_a5b.valid := false;
  undefine rtl_a6;
  rtl_a6.valid := false;
  for h : 1..HISTORY do
    undefine rtl_history[h];
    rtl_history[h].valid := false;
  end;
  undefine sram_output;
  for row : row_t do
    memory[row] := 0;
    reference[row] := 0;
  end;
end;
end;

invariant "destination equals the sum of its updates once drained"
  drained() -> forall row : row_t do memory[row] = reference[row] end;
