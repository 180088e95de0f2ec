-- Credit links, butterfly, markers, bins and barrier at 2 ports and 2 banks, and the configuration handshake

const
  CHECK_NETWORK : true;
  CHECK_HANDSHAKE : false;

  PORTS : 2;
  BANKS : 2;
  BINS : 2;
  INGRESS_DEPTH : 2;
  QUEUE_DEPTH : 2;
  LINK_CREDITS : 2;
  BIN_DEPTH : 2;
  UPDATES : 1;
  LAST_PORT_UPDATES : 1;
  THRESHOLD : 1;
  SUPERSTEPS : 2;
  STEP_ENDED_NEEDS_EMPTY : true;

  ACCESSES : 3;
  ABANDON_WAIT : true;
  ANSWER_AFTER_WAIT : true;
  ACKNOWLEDGE_STRETCH : true;
  SYNC_FLOPS_RESET : false;

type
  port_t : 0..PORTS-1;
  bank_t : 0..BANKS-1;
  bin_t : 0..BINS-1;
  set_t : 0..1;
  id_t : 0..PORTS*UPDATES-1;
  kind_t : enum { UPDATE, MARKER };

  -- before is the number of updates its port sent ahead of a marker
  flit_t : record
    kind : kind_t;
    id : id_t;
    before : 0..UPDATES;
  end;

  fifo_t : record
    count : 0..INGRESS_DEPTH;
    slot : array[0..INGRESS_DEPTH-1] of flit_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    slot : array[0..QUEUE_DEPTH-1] of flit_t;
  end;

  bin_store_t : record
    count : 0..BIN_DEPTH;
    slot : array[0..BIN_DEPTH-1] of id_t;
  end;

  bank_state_t : record
    buffer_count : 0..LINK_CREDITS;
    buffer : array[0..LINK_CREDITS-1] of id_t;
    mask : array[port_t] of boolean;
    address_valid : boolean;
    address : id_t;
    fill : set_t;
    bins : array[set_t] of array[bin_t] of bin_store_t;
    step_ended : boolean;
    step_pending : boolean;
  end;

  mode_t : enum { IDLE, APPLY, EXIT_LINKS, EXIT_FLUSH };

  access_t : 0..ACCESSES;
  fabric_state_t : enum { F_ARMING, F_IDLE, F_WAIT_ACK, F_ABANDONING, F_WAIT_ACK_LOW };

var
  -- network
  mode : mode_t;
  exits_left : 0..1;
  tile_credits : array[port_t] of 0..INGRESS_DEPTH;
  sent : array[port_t] of 0..UPDATES;
  markers_sent : array[port_t] of 0..SUPERSTEPS;
  destination_bank : array[id_t] of bank_t;
  destination_bin : array[id_t] of bin_t;
  fifo : array[port_t] of fifo_t;
  held : array[port_t] of boolean;
  switch_queue : array[port_t] of array[bank_t] of queue_t;
  round_robin : array[bank_t] of port_t;
  link_credits : array[bank_t] of 0..LINK_CREDITS;
  bank : array[bank_t] of bank_state_t;
  applied : array[id_t] of boolean;

  -- handshake, fabric side
  fabric_state : fabric_state_t;
  issued : access_t;
  current : access_t;
  request : boolean;
  acknowledge_sync_1 : boolean;
  acknowledge_sync_2 : boolean;
  core_busy_sync_1 : boolean;
  core_busy_sync_2 : boolean;
  held_address : access_t;
  held_data : access_t;
  held_changed : boolean;

  -- handshake, core side
  request_sync_1 : boolean;
  request_sync_2 : boolean;
  armed : boolean;
  acknowledge : boolean;
  read_data : access_t;
  read_data_changed : boolean;

  -- handshake ghosts
  is_write : array[1..ACCESSES] of boolean;
  writes_applied : array[1..ACCESSES] of 0..2;
  errored : array[1..ACCESSES] of boolean;
  applied_since_core_reset : array[1..ACCESSES] of boolean;

------------------------------------------------------------------------
-- network helpers

function port_of(id : id_t) : port_t;
begin
  return id / UPDATES;
end;

function sequence_of(id : id_t) : 0..UPDATES-1;
begin
  return id % UPDATES;
end;

function id_of(port : port_t; sequence : 0..UPDATES-1) : id_t;
begin
  return port * UPDATES + sequence;
end;

function updates_of(port : port_t) : 0..UPDATES;
begin
  return port = PORTS-1 ? LAST_PORT_UPDATES : UPDATES;
end;

function is_sent(id : id_t) : boolean;
begin
  return sequence_of(id) < sent[port_of(id)];
end;

function in_fifo(id : id_t) : boolean;
begin
  return exists i : 0..INGRESS_DEPTH-1 do
    i < fifo[port_of(id)].count & fifo[port_of(id)].slot[i].kind = UPDATE & fifo[port_of(id)].slot[i].id = id
  end;
end;

function in_switch(id : id_t) : boolean;
begin
  return exists b : bank_t do exists i : 0..QUEUE_DEPTH-1 do
    i < switch_queue[port_of(id)][b].count & switch_queue[port_of(id)][b].slot[i].kind = UPDATE
    & switch_queue[port_of(id)][b].slot[i].id = id
  end end;
end;

function copies_in_bank(id : id_t) : 0..8;
var
  copies : 0..8;
begin
  copies := 0;
  for b : bank_t do
    for i : 0..LINK_CREDITS-1 do
      if i < bank[b].buffer_count & bank[b].buffer[i] = id then copies := copies + 1; end;
    end;
    if bank[b].address_valid & bank[b].address = id then copies := copies + 1; end;
    for s : set_t do for n : bin_t do for i : 0..BIN_DEPTH-1 do
      if i < bank[b].bins[s][n].count & bank[b].bins[s][n].slot[i] = id then copies := copies + 1; end;
    end end end;
  end;
  return copies;
end;

function copies_anywhere(id : id_t) : 0..8;
var
  copies : 0..8;
begin
  copies := copies_in_bank(id);
  if in_fifo(id) then copies := copies + 1; end;
  for b : bank_t do for i : 0..QUEUE_DEPTH-1 do
    if i < switch_queue[port_of(id)][b].count & switch_queue[port_of(id)][b].slot[i].kind = UPDATE
       & switch_queue[port_of(id)][b].slot[i].id = id then
      copies := copies + 1;
    end;
  end end;
  if applied[id] then copies := copies + 1; end;
  return copies;
end;

function is_filed(id : id_t) : boolean;
begin
  return applied[id] | exists b : bank_t do exists s : set_t do exists n : bin_t do
    exists i : 0..BIN_DEPTH-1 do
      i < bank[b].bins[s][n].count & bank[b].bins[s][n].slot[i] = id
    end end end end;
end;

function set_count(b : bank_t; s : set_t) : 0..BINS*BIN_DEPTH;
var
  total : 0..BINS*BIN_DEPTH;
begin
  total := 0;
  for n : bin_t do total := total + bank[b].bins[s][n].count; end;
  return total;
end;

function at_threshold(b : bank_t) : boolean;
begin
  return exists n : bin_t do bank[b].bins[bank[b].fill][n].count >= THRESHOLD end;
end;

-- A bin at threshold stops filing until the swap.
function filing_stopped(b : bank_t) : boolean;
begin
  return at_threshold(b);
end;

function step_ended_now(b : bank_t) : boolean;
begin
  return (forall p : port_t do bank[b].mask[p] end)
       & (!STEP_ENDED_NEEDS_EMPTY | (bank[b].buffer_count = 0 & !bank[b].address_valid));
end;

function bank_idle(b : bank_t) : boolean;
begin
  return bank[b].buffer_count = 0 & !bank[b].address_valid
       & set_count(b, 0) = 0 & set_count(b, 1) = 0;
end;

function links_empty() : boolean;
begin
  return forall p : port_t do forall b : bank_t do switch_queue[p][b].count = 0 end end;
end;

function work_done() : boolean;
begin
  return (forall p : port_t do sent[p] = updates_of(p) & markers_sent[p] = SUPERSTEPS & !held[p] end)
       & (forall id : id_t do is_sent(id) -> applied[id] end)
       & (forall b : bank_t do forall p : port_t do !bank[b].mask[p] end end);
end;

procedure push_queue(var queue : queue_t; flit : flit_t);
begin
  assert queue.count < QUEUE_DEPTH "flit arrives at a full switch queue";
  queue.slot[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop_queue(var queue : queue_t);
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queue.count then queue.slot[i] := queue.slot[i + 1]; end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure pop_fifo(var queue : fifo_t);
begin
  for i : 0..INGRESS_DEPTH-2 do
    if i + 1 < queue.count then queue.slot[i] := queue.slot[i + 1]; end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure push_fifo(p : port_t; flit : flit_t);
begin
  assert tile_credits[p] > 0 "tile sends without a credit";
  assert fifo[p].count < INGRESS_DEPTH "flit arrives at a full ingress FIFO";
  tile_credits[p] := tile_credits[p] - 1;
  fifo[p].slot[fifo[p].count] := flit;
  fifo[p].count := fifo[p].count + 1;
end;

------------------------------------------------------------------------
-- tiles

ruleset p : port_t; b : bank_t; n : bin_t do
rule "tile sends update"
  CHECK_NETWORK & tile_credits[p] > 0 & sent[p] < updates_of(p)
==>
var
  flit : flit_t;
begin
  undefine flit;
  flit.kind := UPDATE;
  flit.id := id_of(p, sent[p]);
  destination_bank[flit.id] := b;
  destination_bin[flit.id] := n;
  sent[p] := sent[p] + 1;
  push_fifo(p, flit);
end;
end;

ruleset p : port_t do
rule "tile sends marker"
  CHECK_NETWORK & tile_credits[p] > 0 & markers_sent[p] < SUPERSTEPS
==>
var
  flit : flit_t;
begin
  undefine flit;
  flit.kind := MARKER;
  flit.before := sent[p];
  markers_sent[p] := markers_sent[p] + 1;
  push_fifo(p, flit);
end;


------------------------------------------------------------------------
-- ingress port

-- Reads stop outside APPLY and after the port's marker until step_release.
rule "ingress port forwards head flit"
  CHECK_NETWORK & mode = APPLY & fifo[p].count > 0 & !held[p]
  & (fifo[p].slot[0].kind = MARKER
     -> forall b : bank_t do switch_queue[p][b].count < QUEUE_DEPTH end)
  & (fifo[p].slot[0].kind = UPDATE
     -> switch_queue[p][destination_bank[fifo[p].slot[0].id]].count < QUEUE_DEPTH)
==>
var
  flit : flit_t;
begin
  flit := fifo[p].slot[0];
  pop_fifo(fifo[p]);
  assert tile_credits[p] < INGRESS_DEPTH "credit returned to a tile that holds all its credits";
  tile_credits[p] := tile_credits[p] + 1;
  if flit.kind = MARKER then
    for b : bank_t do push_queue(switch_queue[p][b], flit); end;
    held[p] := true;
  else
    push_queue(switch_queue[p][destination_bank[flit.id]], flit);
  end;
end;
end;

------------------------------------------------------------------------
-- switch output and bank link

ruleset b : bank_t do
rule "switch output sends to bank"
  CHECK_NETWORK & link_credits[b] > 0
  & exists p : port_t do switch_queue[p][b].count > 0 end
==>
var
  p : port_t;
  flit : flit_t;
begin
  if switch_queue[round_robin[b]][b].count > 0 then
    p := round_robin[b];
  else
    p := (round_robin[b] + 1) % PORTS;
  end;
  round_robin[b] := (p + 1) % PORTS;
  flit := switch_queue[p][b].slot[0];
  pop_queue(switch_queue[p][b]);
  link_credits[b] := link_credits[b] - 1;

  if flit.kind = UPDATE then
    assert bank[b].buffer_count < LINK_CREDITS "update arrives at a full bank buffer";
    assert destination_bank[flit.id] = b "update reaches the wrong bank";
    for k : 0..UPDATES-1 do
      assert !(k < sequence_of(flit.id) & destination_bank[id_of(p, k)] = b
               & (in_fifo(id_of(p, k)) | in_switch(id_of(p, k))))
        "update overtakes an older update of its port";
    end;
    bank[b].buffer[bank[b].buffer_count] := flit.id;
    bank[b].buffer_count := bank[b].buffer_count + 1;
  else
    assert !bank[b].mask[p] "second marker from one port in a superstep";
    for k : 0..UPDATES-1 do
      assert !(k < flit.before & destination_bank[id_of(p, k)] = b
               & (in_fifo(id_of(p, k)) | in_switch(id_of(p, k))))
        "marker overtakes an update sent before it";
    end;
    bank[b].mask[p] := true;
    link_credits[b] := link_credits[b] + 1;
  end;
end;

------------------------------------------------------------------------
-- bank: input buffer, bin address register, bins

rule "bank takes buffer head into bin address register"
  CHECK_NETWORK & bank[b].buffer_count > 0 & !bank[b].address_valid & !filing_stopped(b)
==>
begin
  bank[b].address := bank[b].buffer[0];
  bank[b].address_valid := true;
  for i : 0..LINK_CREDITS-2 do
    if i + 1 < bank[b].buffer_count then bank[b].buffer[i] := bank[b].buffer[i + 1]; end;
  end;
  bank[b].buffer_count := bank[b].buffer_count - 1;
  undefine bank[b].buffer[bank[b].buffer_count];
  link_credits[b] := link_credits[b] + 1;
end;

rule "bank writes bin"
  CHECK_NETWORK & bank[b].address_valid
==>
var
  n : bin_t;
  s : set_t;
begin
  n := destination_bin[bank[b].address];
  s := bank[b].fill;
  assert bank[b].bins[s][n].count < BIN_DEPTH "bin written beyond its depth";
  bank[b].bins[s][n].slot[bank[b].bins[s][n].count] := bank[b].address;
  bank[b].bins[s][n].count := bank[b].bins[s][n].count + 1;
  bank[b].address_valid := false;
  undefine bank[b].address;
end;

rule "bank registers step_ended"
  CHECK_NETWORK & bank[b].step_ended != step_ended_now(b)
==>
begin
  if step_ended_now(b) then
    bank[b].step_pending := true;
  end;
  bank[b].step_ended := step_ended_now(b);
end;

-- A swap with an empty fill pair only clears the pending superstep end.
rule "bank swaps sets"
  CHECK_NETWORK & set_count(b, 1 - bank[b].fill) = 0
  & (bank[b].step_pending | at_threshold(b) | (mode = EXIT_FLUSH & set_count(b, bank[b].fill) > 0))
==>
begin
  if set_count(b, bank[b].fill) > 0 then
    bank[b].fill := 1 - bank[b].fill;
  end;
  bank[b].step_pending := false;
end;

rule "bank applies next drain entry"
  CHECK_NETWORK & set_count(b, 1 - bank[b].fill) > 0
==>
var
  s : set_t;
  n : bin_t;
  id : id_t;
begin
  s := 1 - bank[b].fill;
  if bank[b].bins[s][0].count > 0 then n := 0; else n := 1; end;
  id := bank[b].bins[s][n].slot[0];
  for i : 0..BIN_DEPTH-2 do
    if i + 1 < bank[b].bins[s][n].count then
      bank[b].bins[s][n].slot[i] := bank[b].bins[s][n].slot[i + 1];
    end;
  end;
  bank[b].bins[s][n].count := bank[b].bins[s][n].count - 1;
  undefine bank[b].bins[s][n].slot[bank[b].bins[s][n].count];
  assert !applied[id] "update applied twice";
  applied[id] := true;
end;
end;

------------------------------------------------------------------------
-- top: barrier and mode

-- The pulse clears every mask and step_ended at once. In the RTL step_ended is low the cycle
-- after the pulse, before a marker of the next superstep can arrive, and the holdoff hides
-- the stale high from the top.
rule "top sends step_release"
  CHECK_NETWORK & forall b : bank_t do bank[b].step_ended end
==>
begin
  for id : id_t do
    assert !(is_sent(id) & !in_fifo(id) & !is_filed(id)) "superstep ends with an update not filed";
  end;
  for b : bank_t do
    for p : port_t do bank[b].mask[p] := false; end;
    bank[b].step_ended := false;
  end;
  for p : port_t do held[p] := false; end;
end;

rule "software enters APPLY"
  CHECK_NETWORK & mode = IDLE
==>
begin
  mode := APPLY;
end;

rule "software requests exit"
  CHECK_NETWORK & mode = APPLY & exits_left > 0
==>
begin
  exits_left := exits_left - 1;
  mode := EXIT_LINKS;
end;

rule "exit sequence asserts flush"
  CHECK_NETWORK & mode = EXIT_LINKS & links_empty()
==>
begin
  mode := EXIT_FLUSH;
end;

rule "exit sequence leaves APPLY"
  CHECK_NETWORK & mode = EXIT_FLUSH & forall b : bank_t do bank_idle(b) end
==>
begin
  for id : id_t do
    assert !(is_sent(id) & !applied[id] & !in_fifo(id)) "APPLY ends with an update neither applied nor in the ingress FIFO";
  end;
  mode := IDLE;
end;

------------------------------------------------------------------------
-- configuration handshake, one rule per clock edge of each domain

-- The slave's 32-cycle wait after a fabric reset or an abandoned request is taken as long
-- enough for the core and both synchronizers to settle, which this predicate stands for.
function handshake_quiet() : boolean;
begin
  return !request_sync_1 & !request_sync_2 & !acknowledge
       & !acknowledge_sync_1 & !acknowledge_sync_2;
end;

-- An AHB access may arrive on any fabric edge (offer 0 is none, 1 a read, 2 a write).
ruleset offer : 0..2 do
rule "fabric clock edge"
  CHECK_HANDSHAKE & (offer > 0 -> issued < ACCESSES & (fabric_state = F_IDLE | fabric_state = F_ARMING))
==>
var
  next_state : fabric_state_t;
  next_request : boolean;
begin
  next_state := fabric_state;
  next_request := request;

  switch fabric_state
  case F_ARMING:
    if offer > 0 then
      issued := issued + 1;
      is_write[issued] := offer = 2;
    end;
    if !acknowledge_sync_2 & (!ABANDON_WAIT | handshake_quiet()) then
      next_state := F_IDLE;
    end;

  case F_IDLE:
    assert !acknowledge_sync_2 "acknowledge while the slave is idle";
    if offer > 0 then
      issued := issued + 1;
      is_write[issued] := offer = 2;
      if !core_busy_sync_2 then
        current := issued;
        held_address := issued;
        held_data := issued;
        held_changed := true;
        next_request := true;
        next_state := F_WAIT_ACK;
      end;
    end;

  case F_WAIT_ACK:
    if acknowledge_sync_2 then
      assert !read_data_changed "read data taken as it changes";
      if is_write[current] then
        assert writes_applied[current] = 1 "write answered OKAY but not applied";
      else
        assert read_data = current "read completes with another access's data";
      end;
      next_request := false;
      next_state := F_WAIT_ACK_LOW;
      undefine current;
    elsif core_busy_sync_2 then
      next_request := false;
      if ANSWER_AFTER_WAIT then
        next_state := F_ABANDONING;
      else
        if is_write[current] then errored[current] := true; end;
        next_state := F_ARMING;
        undefine current;
      end;
    end;

  -- The core may still take an abandoned request, so the answer waits for the handshake to settle.
  case F_ABANDONING:
    if acknowledge_sync_2 then
      if !is_write[current] then
        assert read_data = current "read completes with another access's data";
      end;
      next_state := F_WAIT_ACK_LOW;
      undefine current;
    elsif handshake_quiet() then
      if is_write[current] then errored[current] := true; end;
      next_state := F_IDLE;
      undefine current;
    end;

  case F_WAIT_ACK_LOW:
    if !acknowledge_sync_2 then
      next_state := F_IDLE;
    end;
  else
  end;

  acknowledge_sync_2 := acknowledge_sync_1;
  acknowledge_sync_1 := acknowledge;
  core_busy_sync_2 := core_busy_sync_1;
  core_busy_sync_1 := !armed;
  read_data_changed := false;
  fabric_state := next_state;
  request := next_request;
end;
end;

rule "core clock edge"
  CHECK_HANDSHAKE
==>
var
  next_acknowledge : boolean;
begin
  next_acknowledge := acknowledge;
  if !armed then
    if !request_sync_2 then armed := true; end;
  elsif !acknowledge & request_sync_2 then
    if is_write[held_address] then
      assert !held_changed & held_data = held_address "write applied with mixed fields";
      assert writes_applied[held_address] = 0 "write applied twice";
      applied_since_core_reset[held_address] := true;
      writes_applied[held_address] := writes_applied[held_address] + 1;
    else
      read_data := held_address;
      read_data_changed := true;
    end;
    next_acknowledge := true;
  -- The stretch keeps an acknowledge long enough for the fabric to sample it, which stands for
  -- a minimum high time of 4 core cycles.
  elsif acknowledge & !request_sync_2 & (!ACKNOWLEDGE_STRETCH | acknowledge_sync_2) then
    next_acknowledge := false;
  end;

  request_sync_2 := request_sync_1;
  request_sync_1 := request;
  held_changed := false;
  acknowledge := next_acknowledge;
end;

rule "fabric reset"
  CHECK_HANDSHAKE
==>
begin
  fabric_state := F_ARMING;
  request := false;
  undefine current;
  if SYNC_FLOPS_RESET then
    acknowledge_sync_1 := false;
    acknowledge_sync_2 := false;
    core_busy_sync_1 := false;
    core_busy_sync_2 := false;
  end;
end;

rule "core reset"
  CHECK_HANDSHAKE
==>
begin
  for a : 1..ACCESSES do applied_since_core_reset[a] := false; end;
  armed := false;
  acknowledge := false;
  if SYNC_FLOPS_RESET then
    request_sync_1 := false;
    request_sync_2 := false;
  end;
end;

------------------------------------------------------------------------
-- start state

startstate "after both resets"
  undefine destination_bank;
  undefine destination_bin;
  mode := IDLE;
  exits_left := 1;
  for p : port_t do
    tile_credits[p] := INGRESS_DEPTH;
    sent[p] := 0;
    markers_sent[p] := 0;
    undefine fifo[p];
    fifo[p].count := 0;
    held[p] := false;
    for b : bank_t do
      undefine switch_queue[p][b];
      switch_queue[p][b].count := 0;
    end;
  end;
  for b : bank_t do
    round_robin[b] := 0;
    link_credits[b] := LINK_CREDITS;
    undefine bank[b];
    bank[b].buffer_count := 0;
    for p : port_t do bank[b].mask[p] := false; end;
    bank[b].address_valid := false;
    bank[b].fill := 0;
    for s : set_t do for n : bin_t do bank[b].bins[s][n].count := 0; end; end;
    bank[b].step_ended := false;
    bank[b].step_pending := false;
  end;
  for id : id_t do applied[id] := false; end;

  fabric_state := F_IDLE;
  issued := 0;
  undefine current;
  request := false;
  acknowledge_sync_1 := false;
  acknowledge_sync_2 := false;
  core_busy_sync_1 := false;
  core_busy_sync_2 := false;
  held_address := 0;
  held_data := 0;
  held_changed := false;
  request_sync_1 := false;
  request_sync_2 := false;
  armed := true;
  acknowledge := false;
  read_data := 0;
  read_data_changed := false;
  undefine is_write;
  for a : 1..ACCESSES do
    writes_applied[a] := 0;
    errored[a] := false;
    applied_since_core_reset[a] := false;
  end;
end;

------------------------------------------------------------------------
-- properties

invariant "ingress credits conserved"
  CHECK_NETWORK -> forall p : port_t do
    tile_credits[p] + fifo[p].count = INGRESS_DEPTH
  end;

invariant "bank link credits conserved"
  CHECK_NETWORK -> forall b : bank_t do
    link_credits[b] + bank[b].buffer_count = LINK_CREDITS
  end;

invariant "no update lost or duplicated"
  CHECK_NETWORK -> forall id : id_t do
    copies_anywhere(id) = (is_sent(id) ? 1 : 0)
  end;

liveness "network finishes its work"
  CHECK_NETWORK -> work_done();

invariant "a write answered ERROR changes no register"
  CHECK_HANDSHAKE -> forall a : 1..ACCESSES do !(errored[a] & applied_since_core_reset[a]) end;

liveness "handshake finishes every access"
  CHECK_HANDSHAKE -> (issued = ACCESSES & fabric_state = F_IDLE);
