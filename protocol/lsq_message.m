-- ============================================================================
-- lsq_message.m - message-level model of ordering, squash and credits
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS        : 2;
  BANKS        : 2;
  ADDRS        : 2;
  WINDOW       : 2;
  SQ_DEPTH     : 2;
  LQ_DEPTH     : 2;
  REQ_CREDITS  : 1;
  RSP_CREDITS  : 1;
  RETURN_SLOTS : 1;
  SEQ_MOD      : 8;
  HALF         : 4;
  EPOCHS       : 4;

  -- Run configuration, set by run.sh
  LOW_BYTE_OPS   : false;
  STORES_TO_B    : false;
  MARKED_DATA    : true;
  CHECK_LIVENESS : false;

type
  port_t    : 0..PORTS-1;
  bank_t    : 0..BANKS-1;
  addr_t    : 0..ADDRS-1;
  seq_t     : 0..SEQ_MOD-1;
  epoch_t   : 0..EPOCHS-1;
  mask_t    : 1..3;
  word_t    : 0..3;
  bit_t     : 0..1;
  sq_t      : 0..SQ_DEPTH-1;
  lq_t      : 0..LQ_DEPTH-1;
  fifo_t    : 0..REQ_CREDITS-1;
  rspbuf_t  : 0..RSP_CREDITS-1;
  sq_count  : 0..SQ_DEPTH;
  lq_count  : 0..LQ_DEPTH;
  req_count : 0..REQ_CREDITS;
  rsp_count : 0..RSP_CREDITS;
  ret_count : 0..RETURN_SLOTS;

  source_t : enum { SRC_STORE, SRC_WAIT, SRC_CACHE };
  phase_t  : enum { PH_FORWARD, PH_WAIT, PH_UNSENT, PH_OUT, PH_GOT, PH_DONE };

-- ----------------------------------------------------------------------------
-- Records
-- ----------------------------------------------------------------------------

  -- Fabric program entry. For a store, value holds its data on its own bytes;
  -- for a load, the word that program order gives it, masked.
  program_t : record
    live       : boolean;
    store      : boolean;
    addr       : addr_t;
    mask       : mask_t;
    value      : word_t;
    sent       : boolean;
    final      : boolean;
    answered   : boolean;
    result     : word_t;
  end;

  ticket_t : record
    valid : boolean;
    seq   : seq_t;
    epoch : epoch_t;
  end;

  -- stale marks an operation or result that a flush has already covered
  carried_t : record
    valid : boolean;
    seq   : seq_t;
    stale : boolean;
  end;

  store_entry_t : record
    valid : boolean;
    seq   : seq_t;
    addr  : addr_t;
    mask  : mask_t;
    value : word_t;
  end;

  load_entry_t : record
    valid        : boolean;
    seq          : seq_t;
    stale        : boolean;
    addr         : addr_t;
    mask         : mask_t;
    source       : source_t;
    source_seq   : seq_t;
    source_entry : sq_t;
    phase        : phase_t;
    flushed      : boolean;
  end;

  result_t : record
    valid : boolean;
    seq   : seq_t;
    stale : boolean;
    value : word_t;
  end;

  point_t : record
    valid : boolean;
    seq   : seq_t;
  end;

  request_t : record
    store : boolean;
    seq   : seq_t;
    addr  : addr_t;
    mask  : mask_t;
    value : word_t;
    entry : lq_t;
  end;

  cache_response_t : record
    valid : boolean;
    entry : lq_t;
    value : word_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- fabric
  program        : array [seq_t] of program_t;
  fabric_epoch   : epoch_t;
  fabric_next    : seq_t;
  program_memory : array [addr_t] of word_t;
  port           : array [port_t] of ticket_t;

  -- top
  epoch          : epoch_t;
  recorded_point : seq_t;
  squash         : point_t;
  dispatched     : array [seq_t] of boolean;
  op_head        : seq_t;
  op_safe        : seq_t;
  sq_credit      : array [bank_t] of sq_count;
  lq_credit      : array [bank_t] of lq_count;
  return_slot    : array [bank_t] of result_t;
  return_pulse   : array [bank_t] of ret_count;
  flush          : array [bank_t] of point_t;
  half_mode      : boolean;

  -- banks
  input_register : array [bank_t] of carried_t;
  store_queue    : array [bank_t] of array [sq_t] of store_entry_t;
  load_queue     : array [bank_t] of array [lq_t] of load_entry_t;
  response       : array [bank_t] of result_t;
  report         : array [bank_t] of point_t;
  return_credit  : array [bank_t] of ret_count;

  -- cache links
  request_credit : array [bank_t] of req_count;
  request_pulse  : array [bank_t] of req_count;
  request_fifo   : array [bank_t] of array [fifo_t] of request_t;
  request_count  : array [bank_t] of req_count;
  cache_credit   : array [bank_t] of rsp_count;
  cache_pulse    : array [bank_t] of rsp_count;
  response_buffer: array [bank_t] of array [rspbuf_t] of cache_response_t;
  memory         : array [addr_t] of word_t;

-- ----------------------------------------------------------------------------
-- Sequence and byte arithmetic
-- ----------------------------------------------------------------------------

function distance(first: seq_t; second: seq_t): seq_t;
begin
  return (second + SEQ_MOD - first) % SEQ_MOD;
end;

function older(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF;
end;

function at_or_after(a: seq_t; point: seq_t): boolean;
begin
  return distance(point, a) < HALF;
end;

function next_seq(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function byte_of(word: word_t; byte: bit_t): bit_t;
begin
  if byte = 0 then
    return word % 2;
  else
    return word / 2;
  end;
end;

function masked(word: word_t; mask: mask_t): word_t;
begin
  return byte_of(word, 0) * byte_of(mask, 0) + 2 * byte_of(word, 1) * byte_of(mask, 1);
end;

function merged(old: word_t; mask: mask_t; value: word_t): word_t;
var result: word_t;
begin
  result := 0;
  for byte: bit_t do
    if byte_of(mask, byte) = 1 then
      result := result + byte_of(value, byte) * (1 + byte);
    else
      result := result + byte_of(old, byte) * (1 + byte);
    end;
  end;
  return result;
end;

function overlaps(a: mask_t; b: mask_t): boolean;
begin
  return masked(a, b) != 0;
end;

function covers(store_mask: mask_t; load_mask: mask_t): boolean;
begin
  return masked(store_mask, load_mask) = load_mask;
end;

function bank_of(addr: addr_t): bank_t;
begin
  if half_mode then
    return 0;
  else
    return addr;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function store_queue_empty(b: bank_t): boolean;
begin
  return forall e: sq_t do !store_queue[b][e].valid end;
end;

function load_queue_empty(b: bank_t): boolean;
begin
  return forall i: lq_t do !load_queue[b][i].valid end;
end;

function response_buffer_empty(b: bank_t): boolean;
begin
  return forall k: rspbuf_t do !response_buffer[b][k].valid end;
end;

function buffered_responses(b: bank_t): rsp_count;
var count: rsp_count;
begin
  count := 0;
  for k: rspbuf_t do
    if response_buffer[b][k].valid then count := count + 1; end;
  end;
  return count;
end;

-- A bank is idle when it holds nothing and every credit of its link is home.
function bank_idle(b: bank_t): boolean;
begin
  return !input_register[b].valid
       & store_queue_empty(b)
       & load_queue_empty(b)
       & !response[b].valid
       & response_buffer_empty(b)
       & request_credit[b] = REQ_CREDITS
       & return_credit[b] = RETURN_SLOTS;
end;

-- Drained means every bank in use is idle. A response credit that a bank has
-- already sent may still be on its way to the cache.
function block_drained(): boolean;
begin
  return !squash.valid
       & (forall b: bank_t do
            bank_idle(b)
          & !flush[b].valid
          & !report[b].valid
          & !return_slot[b].valid
          & sq_credit[b] = SQ_DEPTH
          & lq_credit[b] = LQ_DEPTH
        end);
end;

function all_done(): boolean;
begin
  return block_drained()
       & (forall b: bank_t do cache_credit[b] = RSP_CREDITS end)
       & (forall p: port_t do !port[p].valid end)
       & (forall s: seq_t do !program[s].live end);
end;

-- Every sequence number held anywhere must lie within half the number space
-- of the head that a new operation can raise, which stands for the limit on
-- how long a store may stay in a bank.
function span_allows(new: seq_t): boolean;
begin
  if distance(op_safe, new) >= HALF then return false; end;
  for s: seq_t do
    if program[s].live & distance(s, new) >= HALF then return false; end;
  end;
  for b: bank_t do
    for e: sq_t do
      if store_queue[b][e].valid & distance(store_queue[b][e].seq, new) >= HALF then return false; end;
    end;
    for i: lq_t do
      if load_queue[b][i].valid & distance(load_queue[b][i].seq, new) >= HALF then return false; end;
    end;
    for k: fifo_t do
      if k < request_count[b] & distance(request_fifo[b][k].seq, new) >= HALF then return false; end;
    end;
  end;
  for p: port_t do
    if port[p].valid & port[p].epoch != epoch & distance(recorded_point, new) >= HALF then return false; end;
  end;
  return true;
end;

function marked_data_present(): boolean;
begin
  for a: addr_t do
    if program_memory[a] != 0 | memory[a] != 0 then return true; end;
  end;
  for s: seq_t do
    if program[s].live & program[s].store & program[s].value != 0 then return true; end;
  end;
  for b: bank_t do
    for e: sq_t do
      if store_queue[b][e].valid & store_queue[b][e].value != 0 then return true; end;
    end;
    for k: fifo_t do
      if k < request_count[b] & request_fifo[b][k].store & request_fifo[b][k].value != 0 then return true; end;
    end;
  end;
  return false;
end;

-- Youngest older store whose bytes overlap the load, or SQ_DEPTH for none.
function load_source(b: bank_t; seq: seq_t; addr: addr_t; mask: mask_t): 0..SQ_DEPTH;
var found: 0..SQ_DEPTH;
begin
  found := SQ_DEPTH;
  for e: sq_t do
    if store_queue[b][e].valid
     & store_queue[b][e].addr = addr
     & older(store_queue[b][e].seq, seq)
     & overlaps(store_queue[b][e].mask, mask) then
      if found = SQ_DEPTH then
        found := e;
      elsif older(store_queue[b][found].seq, store_queue[b][e].seq) then
        found := e;
      end;
    end;
  end;
  return found;
end;

function oldest_store(b: bank_t): 0..SQ_DEPTH;
var found: 0..SQ_DEPTH;
begin
  found := SQ_DEPTH;
  for e: sq_t do
    if store_queue[b][e].valid then
      if found = SQ_DEPTH then
        found := e;
      elsif older(store_queue[b][e].seq, store_queue[b][found].seq) then
        found := e;
      end;
    end;
  end;
  return found;
end;

-- Store release rule
function release_allowed(b: bank_t; e: sq_t): boolean;
var seq: seq_t;
begin
  seq := store_queue[b][e].seq;
  if !older(seq, op_safe) then return false; end;
  if request_credit[b] = 0 then return false; end;
  for i: lq_t do
    if load_queue[b][i].valid & !load_queue[b][i].flushed then
      if older(load_queue[b][i].seq, seq)
       & (load_queue[b][i].phase = PH_WAIT | load_queue[b][i].phase = PH_UNSENT) then
        return false;
      end;
      if load_queue[b][i].phase = PH_FORWARD & load_queue[b][i].source_entry = e then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Shared steps
-- ----------------------------------------------------------------------------

-- The recorded point matters only while a port holds an operation of the
-- previous epoch.
procedure tidy_recorded_point();
begin
  if forall p: port_t do !port[p].valid | port[p].epoch = epoch end then
    undefine recorded_point;
  end;
end;

procedure advance_head();
begin
  for step: 0..WINDOW-1 do
    if dispatched[op_head] then
      dispatched[op_head] := false;
      op_head := next_seq(op_head);
    end;
  end;
end;

procedure retire(s: seq_t);
begin
  if !program[s].store then
    assert program[s].result = program[s].value "final load value differs from program order";
  end;
  undefine program[s];
  program[s].live := false;
end;

procedure clear_ticket(var t: ticket_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_carried(var c: carried_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_point(var r: point_t);
begin
  undefine r;
  r.valid := false;
end;

procedure return_store_credit(b: bank_t);
begin
  assert sq_credit[b] < SQ_DEPTH "store credit beyond the queue depth";
  sq_credit[b] := sq_credit[b] + 1;
end;

procedure return_load_credit(b: bank_t);
begin
  assert lq_credit[b] < LQ_DEPTH "load credit beyond the queue depth";
  lq_credit[b] := lq_credit[b] + 1;
end;

-- A return credit is a pulse on its way to the bank, which stands for the
-- top's credit register.
procedure return_result_credit(b: bank_t);
begin
  assert return_pulse[b] < RETURN_SLOTS "return credit beyond the slots";
  return_pulse[b] := return_pulse[b] + 1;
end;

procedure free_store(b: bank_t; e: sq_t);
begin
  undefine store_queue[b][e];
  store_queue[b][e].valid := false;
  return_store_credit(b);
end;

procedure free_load(b: bank_t; i: lq_t);
begin
  undefine load_queue[b][i];
  load_queue[b][i].valid := false;
  return_load_credit(b);
end;

procedure push_request(b: bank_t; r: request_t);
begin
  assert request_credit[b] > 0 "request sent without a credit";
  request_credit[b] := request_credit[b] - 1;
  request_fifo[b][request_count[b]] := r;
  request_count[b] := request_count[b] + 1;
end;

procedure issue_flush(point: seq_t);
begin
  assert !older(point, op_safe) "squash point older than op_safe";
  squash.valid := true;
  squash.seq := point;

  -- top stages
  for s: seq_t do
    if dispatched[s] & at_or_after(s, point) then
      dispatched[s] := false;
    end;
  end;
  if older(point, op_head) then
    op_head := point;
  end;
  for b: bank_t do
    if return_slot[b].valid & at_or_after(return_slot[b].seq, point) then
      clear_result(return_slot[b]);
      return_result_credit(b);
    end;
  end;

  -- results and operations already in a bank are marked as covered
  for b: bank_t do
    if input_register[b].valid & at_or_after(input_register[b].seq, point) then
      input_register[b].stale := true;
    end;
    for i: lq_t do
      if load_queue[b][i].valid & at_or_after(load_queue[b][i].seq, point) then
        load_queue[b][i].stale := true;
      end;
    end;
    if response[b].valid & at_or_after(response[b].seq, point) then
      response[b].stale := true;
    end;
  end;

  -- flush message to every bank, an older point replacing a younger one
  for b: bank_t do
    if !flush[b].valid then
      flush[b].valid := true;
      flush[b].seq := point;
    elsif older(point, flush[b].seq) then
      flush[b].seq := point;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Canonical numbering
-- ----------------------------------------------------------------------------

-- Sequence numbers are kept relative to op_safe and epochs relative to the
-- block's epoch, so states that differ only by a rotation of either number
-- are stored once. Every rule compares both modulo their range, so wrap is
-- still exercised.

procedure shift_seq(var x: seq_t);
begin
  if !isundefined(x) then
    x := (x + SEQ_MOD - 1) % SEQ_MOD;
  end;
end;

procedure shift_epoch(var x: epoch_t);
begin
  if !isundefined(x) then
    x := (x + EPOCHS - 1) % EPOCHS;
  end;
end;

procedure rebase_seqs();
var first: program_t; first_dispatched: boolean;
begin
  first := program[0];
  first_dispatched := dispatched[0];
  for s: seq_t do
    if s < SEQ_MOD - 1 then
      program[s] := program[s + 1];
      dispatched[s] := dispatched[s + 1];
    end;
  end;
  program[SEQ_MOD - 1] := first;
  dispatched[SEQ_MOD - 1] := first_dispatched;

  shift_seq(fabric_next);
  shift_seq(op_head);
  shift_seq(op_safe);
  shift_seq(recorded_point);
  shift_seq(squash.seq);
  for p: port_t do
    shift_seq(port[p].seq);
  end;
  for b: bank_t do
    shift_seq(input_register[b].seq);
    shift_seq(response[b].seq);
    shift_seq(return_slot[b].seq);
    shift_seq(report[b].seq);
    shift_seq(flush[b].seq);
    for e: sq_t do
      shift_seq(store_queue[b][e].seq);
    end;
    for i: lq_t do
      shift_seq(load_queue[b][i].seq);
      shift_seq(load_queue[b][i].source_seq);
    end;
    for k: fifo_t do
      shift_seq(request_fifo[b][k].seq);
    end;
  end;
end;

procedure rebase_epochs();
begin
  shift_epoch(epoch);
  shift_epoch(fabric_epoch);
  for s: seq_t do
  end;
  for p: port_t do
    shift_epoch(port[p].epoch);
  end;
  for b: bank_t do
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset_bank(b: bank_t);
begin
  clear_carried(input_register[b]);
  for e: sq_t do
    undefine store_queue[b][e];
    store_queue[b][e].valid := false;
  end;
  for i: lq_t do
    undefine load_queue[b][i];
    load_queue[b][i].valid := false;
  end;
  clear_result(response[b]);
  clear_point(report[b]);
  for k: rspbuf_t do
    undefine response_buffer[b][k];
    response_buffer[b][k].valid := false;
  end;
  return_credit[b] := RETURN_SLOTS;
  request_credit[b] := REQ_CREDITS;
end;

startstate "core reset"
begin
  for s: seq_t do
    undefine program[s];
    program[s].live := false;
    dispatched[s] := false;
  end;
  fabric_epoch := 0;
  fabric_next := 0;
  for a: addr_t do
    program_memory[a] := 0;
    memory[a] := 0;
  end;
  for p: port_t do
    clear_ticket(port[p]);
  end;
  epoch := 0;
  undefine recorded_point;
  clear_point(squash);
  op_head := 0;
  op_safe := 0;
  half_mode := false;
  for b: bank_t do
    sq_credit[b] := SQ_DEPTH;
    lq_credit[b] := LQ_DEPTH;
    clear_result(return_slot[b]);
    return_pulse[b] := 0;
    clear_point(flush[b]);
    request_pulse[b] := 0;
    request_count[b] := 0;
    undefine request_fifo[b];
    cache_credit[b] := RSP_CREDITS;
    cache_pulse[b] := 0;
    reset_bank(b);
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

-- Masks are the low byte and the whole word, which gives full cover, partial
-- cover and a load that covers more than its store. At most one store
-- carries data 1 while its data is anywhere in the system and every other
-- store writes 0, which finds a load that reads the wrong store as well as
-- free data would, because no rule depends on a data value.
ruleset p: port_t; store: boolean; addr: addr_t; mask: mask_t; data: bit_t do
  rule "fabric sends a new operation"
    !port[p].valid
  & mask != 2
  & (mask = 3 | LOW_BYTE_OPS)
  & (addr = 0 | !store | STORES_TO_B)
  & (store | data = 0)
  & (data = 0 | (MARKED_DATA & !marked_data_present()))
  & distance(op_head, fabric_next) < WINDOW
  & !program[fabric_next].live
  & span_allows(next_seq(fabric_next))
  ==>
  var s: seq_t;
  begin
    s := fabric_next;
    program[s].live := true;
    program[s].store := store;
    program[s].addr := addr;
    program[s].mask := mask;
    if store then
      program[s].value := data * mask;
      program_memory[addr] := merged(program_memory[addr], mask, data * mask);
    else
      program[s].value := masked(program_memory[addr], mask);
    end;
    program[s].sent := true;
    program[s].final := false;
    program[s].answered := false;
    port[p].valid := true;
    port[p].seq := s;
    port[p].epoch := fabric_epoch;
    fabric_next := next_seq(s);
  end;
end;

ruleset p: port_t; s: seq_t do
  rule "fabric sends an operation again"
    !port[p].valid
  & program[s].live
  & !program[s].sent
  & distance(op_head, s) < WINDOW
  ==>
  begin
    program[s].sent := true;
    port[p].valid := true;
    port[p].seq := s;
    port[p].epoch := fabric_epoch;
  end;
end;

-- The fabric takes a squash only when no operation of its previous epoch is
-- still on a port.
rule "fabric takes the squash"
  squash.valid
& (forall p: port_t do !port[p].valid | port[p].epoch = fabric_epoch end)
==>
var point: seq_t;
begin
  point := squash.seq;
  epoch := (epoch + 1) % EPOCHS;
  recorded_point := point;
  clear_point(squash);

  fabric_epoch := (fabric_epoch + 1) % EPOCHS;
  for s: seq_t do
    if program[s].live & at_or_after(s, point) then
      assert !program[s].final "squash covers a final operation";
      program[s].sent := false;
      program[s].answered := false;
      undefine program[s].result;
    end;
  end;
  rebase_epochs();
  tidy_recorded_point();
end;

ruleset b: bank_t do
  rule "fabric takes a result"
    return_slot[b].valid
  ==>
  var s: seq_t;
  begin
    s := return_slot[b].seq;
    assert program[s].live & !program[s].store "result for no live load";
    -- A result of a flushed load may be taken only while the squash that
    -- covers it is pending, because the fabric then discards it.
    if return_slot[b].stale then
      assert squash.valid & at_or_after(s, squash.seq) "result of a flushed load after its squash";
    else
      assert program[s].sent "result for a load that was not sent";
    end;
    assert !program[s].answered "second result for one load";
    program[s].answered := true;
    program[s].result := return_slot[b].value;
    if program[s].final then
      retire(s);
    end;
    clear_result(return_slot[b]);
    return_result_credit(b);
  end;
end;

-- ----------------------------------------------------------------------------
-- Top: ingress, dispatch, heads
-- ----------------------------------------------------------------------------

function dropped_at_ingress(p: port_t): boolean;
begin
  return (squash.valid & at_or_after(port[p].seq, squash.seq))
       | (port[p].epoch != epoch & at_or_after(port[p].seq, recorded_point));
end;

function can_dispatch(p: port_t): boolean;
var s: seq_t; b: bank_t;
begin
  s := port[p].seq;
  b := bank_of(program[s].addr);
  if input_register[b].valid | flush[b].valid then
    return false;
  elsif program[s].store then
    return sq_credit[b] > 0;
  else
    return lq_credit[b] > 0;
  end;
end;

-- The ingress register, epoch check and dispatch queue are one step. A bank
-- with a flush on its way takes no new operation, which stands for the fixed
-- latency of the flush register against the crossbar.
ruleset p: port_t do
  rule "ingress accepts and dispatches"
    port[p].valid
  & (dropped_at_ingress(p) | can_dispatch(p))
  ==>
  var s: seq_t; b: bank_t;
  begin
    s := port[p].seq;
    if !dropped_at_ingress(p) then
      assert distance(op_head, s) < WINDOW "accepted operation outside the window";
      assert !dispatched[s] "operation accepted twice";
      assert program[s].live "accepted operation has no program entry";
      b := bank_of(program[s].addr);
      if program[s].store then
        sq_credit[b] := sq_credit[b] - 1;
      else
        lq_credit[b] := lq_credit[b] - 1;
      end;
      input_register[b].valid := true;
      input_register[b].seq := s;
      input_register[b].stale := false;
      dispatched[s] := true;
      advance_head();
    end;
    clear_ticket(port[p]);
    tidy_recorded_point();
  end;
end;

-- op_safe passes an operation once it has been compared and every report
-- and flush in flight has been handled, which the pipeline model checks
-- against the fixed lag.
rule "op_safe advances"
  op_safe != op_head
& (forall b: bank_t do
     !(input_register[b].valid & input_register[b].seq = op_safe)
   & !report[b].valid
   & !flush[b].valid
   end)
==>
var s: seq_t;
begin
  s := op_safe;
  op_safe := next_seq(s);
  if program[s].live then
    program[s].final := true;
    if program[s].store | program[s].answered then
      retire(s);
    end;
  end;
  rebase_seqs();
end;

-- A report stands for the bank's report register and the top's register
-- after it, whose latency the pipeline model checks.
ruleset b: bank_t do
  rule "top takes a report"
    report[b].valid
  ==>
  var l: seq_t; flushing: boolean;
  begin
    l := report[b].seq;
    clear_point(report[b]);
    flushing := exists c: bank_t do flush[c].valid & at_or_after(l, flush[c].seq) end;
    if flushing then
      -- discarded, covered by a flush on its way
    elsif squash.valid & at_or_after(l, squash.seq) then
      -- covered by the pending squash
    else
      issue_flush(l);
    end;
  end;
end;

-- The return path drops a result at or after a flush point until the bank
-- has applied that flush.
ruleset b: bank_t do
  rule "return slot takes a result"
    response[b].valid
  & return_credit[b] > 0
  & !return_slot[b].valid
  ==>
  begin
    return_credit[b] := return_credit[b] - 1;
    if flush[b].valid & at_or_after(response[b].seq, flush[b].seq) then
      return_result_credit(b);
    else
      return_slot[b] := response[b];
    end;
    clear_result(response[b]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Mode change and power cycle of bank 1
-- ----------------------------------------------------------------------------

rule "select half mode"
  !half_mode & block_drained()
==>
begin
  half_mode := true;
end;

rule "power cycle bank 1"
  half_mode & bank_idle(1) & !flush[1].valid & !report[1].valid
==>
begin
  reset_bank(1);
end;

rule "select four-bank mode"
  half_mode & block_drained()
==>
begin
  half_mode := false;
end;

-- ----------------------------------------------------------------------------
-- Bank
-- ----------------------------------------------------------------------------

ruleset b: bank_t do
  rule "bank compares"
    input_register[b].valid
  ==>
  var s: seq_t; e: 0..SQ_DEPTH; i: 0..LQ_DEPTH; source: 0..SQ_DEPTH;
      violator: 0..LQ_DEPTH; addr: addr_t; mask: mask_t;
  begin
    s := input_register[b].seq;
    assert program[s].live "operation in a bank has no program entry";
    addr := program[s].addr;
    mask := program[s].mask;

    if program[s].store then
      e := SQ_DEPTH;
      for k: sq_t do
        if e = SQ_DEPTH & !store_queue[b][k].valid then e := k; end;
      end;
      assert e != SQ_DEPTH "store queue overflow";
      store_queue[b][e].valid := true;
      store_queue[b][e].seq := s;
      store_queue[b][e].addr := addr;
      store_queue[b][e].mask := mask;
      store_queue[b][e].value := program[s].value;

      -- violations and moved waits
      violator := LQ_DEPTH;
      for k: lq_t do
        if load_queue[b][k].valid
         & load_queue[b][k].addr = addr
         & older(s, load_queue[b][k].seq)
         & overlaps(mask, load_queue[b][k].mask) then
          if load_queue[b][k].source = SRC_CACHE
           | (load_queue[b][k].source = SRC_STORE & older(load_queue[b][k].source_seq, s)) then
            if violator = LQ_DEPTH then
              violator := k;
            elsif older(load_queue[b][k].seq, load_queue[b][violator].seq) then
              violator := k;
            end;
          elsif load_queue[b][k].source = SRC_WAIT & older(load_queue[b][k].source_seq, s) then
            load_queue[b][k].source_seq := s;
            load_queue[b][k].source_entry := e;
          end;
        end;
      end;
      if violator != LQ_DEPTH then
        if !report[b].valid then
          report[b].valid := true;
          report[b].seq := load_queue[b][violator].seq;
        elsif older(load_queue[b][violator].seq, report[b].seq) then
          report[b].seq := load_queue[b][violator].seq;
        end;
      end;
    else
      i := LQ_DEPTH;
      for k: lq_t do
        if i = LQ_DEPTH & !load_queue[b][k].valid then i := k; end;
      end;
      assert i != LQ_DEPTH "load queue overflow";
      load_queue[b][i].valid := true;
      load_queue[b][i].seq := s;
      load_queue[b][i].stale := input_register[b].stale;
      load_queue[b][i].addr := addr;
      load_queue[b][i].mask := mask;
      load_queue[b][i].flushed := false;
      source := load_source(b, s, addr, mask);
      if source = SQ_DEPTH then
        load_queue[b][i].source := SRC_CACHE;
        load_queue[b][i].phase := PH_UNSENT;
      else
        load_queue[b][i].source_seq := store_queue[b][source].seq;
        load_queue[b][i].source_entry := source;
        if covers(store_queue[b][source].mask, mask) then
          load_queue[b][i].source := SRC_STORE;
          load_queue[b][i].phase := PH_FORWARD;
        else
          load_queue[b][i].source := SRC_WAIT;
          load_queue[b][i].phase := PH_WAIT;
        end;
      end;
    end;
    clear_carried(input_register[b]);
  end;
end;

ruleset b: bank_t do
  rule "bank applies the flush"
    flush[b].valid
  ==>
  var point: seq_t;
  begin
    point := flush[b].seq;
    if input_register[b].valid & at_or_after(input_register[b].seq, point) then
      if program[input_register[b].seq].store then
        return_store_credit(b);
      else
        return_load_credit(b);
      end;
      clear_carried(input_register[b]);
    end;
    for e: sq_t do
      if store_queue[b][e].valid & at_or_after(store_queue[b][e].seq, point) then
        free_store(b, e);
      end;
    end;
    for i: lq_t do
      if load_queue[b][i].valid & !load_queue[b][i].flushed & at_or_after(load_queue[b][i].seq, point) then
        if load_queue[b][i].phase = PH_OUT | load_queue[b][i].phase = PH_GOT then
          load_queue[b][i].flushed := true;
        else
          free_load(b, i);
        end;
      end;
    end;
    if response[b].valid & at_or_after(response[b].seq, point) then
      clear_result(response[b]);
    end;
    if report[b].valid & at_or_after(report[b].seq, point) then
      clear_point(report[b]);
    end;
    clear_point(flush[b]);
  end;
end;

-- A cache response is taken ahead of a forwarding load.
ruleset b: bank_t; i: lq_t do
  rule "bank forwards from a store entry"
    load_queue[b][i].valid
  & load_queue[b][i].phase = PH_FORWARD
  & !response[b].valid
  & response_buffer_empty(b)
  ==>
  var e: sq_t;
  begin
    e := load_queue[b][i].source_entry;
    assert store_queue[b][e].valid & store_queue[b][e].seq = load_queue[b][i].source_seq
      "store entry freed while a bound load still has to read it";
    response[b].valid := true;
    response[b].seq := load_queue[b][i].seq;
    response[b].stale := load_queue[b][i].stale;
    response[b].value := masked(store_queue[b][e].value, load_queue[b][i].mask);
    load_queue[b][i].phase := PH_DONE;
    undefine load_queue[b][i].source_entry;
  end;
end;

ruleset b: bank_t; k: rspbuf_t do
  rule "bank takes a cache response"
    response_buffer[b][k].valid
  & (load_queue[b][response_buffer[b][k].entry].flushed | !response[b].valid)
  ==>
  var i: lq_t;
  begin
    i := response_buffer[b][k].entry;
    if load_queue[b][i].flushed then
      free_load(b, i);
    else
      response[b].valid := true;
      response[b].seq := load_queue[b][i].seq;
      response[b].stale := load_queue[b][i].stale;
      response[b].value := masked(response_buffer[b][k].value, load_queue[b][i].mask);
      load_queue[b][i].phase := PH_DONE;
    end;
    undefine response_buffer[b][k];
    response_buffer[b][k].valid := false;
    cache_pulse[b] := cache_pulse[b] + 1;
  end;
end;

ruleset b: bank_t; i: lq_t do
  rule "bank sends a cache read"
    load_queue[b][i].valid
  & load_queue[b][i].phase = PH_UNSENT
  & request_credit[b] > 0
  ==>
  var r: request_t;
  begin
    r.store := false;
    r.seq := load_queue[b][i].seq;
    r.addr := load_queue[b][i].addr;
    r.mask := load_queue[b][i].mask;
    r.value := 0;
    r.entry := i;
    push_request(b, r);
    load_queue[b][i].phase := PH_OUT;
  end;
end;

ruleset b: bank_t do
  rule "bank releases its oldest store"
    oldest_store(b) != SQ_DEPTH
  & release_allowed(b, oldest_store(b))
  ==>
  var e: sq_t; r: request_t;
  begin
    e := oldest_store(b);
    assert older(store_queue[b][e].seq, op_safe) "store released before it is final";
    r.store := true;
    r.seq := store_queue[b][e].seq;
    r.addr := store_queue[b][e].addr;
    r.mask := store_queue[b][e].mask;
    r.value := store_queue[b][e].value;
    r.entry := 0;
    push_request(b, r);
    for i: lq_t do
      if load_queue[b][i].valid & load_queue[b][i].phase = PH_WAIT & load_queue[b][i].source_entry = e then
        load_queue[b][i].source := SRC_CACHE;
        load_queue[b][i].phase := PH_UNSENT;
        undefine load_queue[b][i].source_seq;
        undefine load_queue[b][i].source_entry;
      end;
    end;
    free_store(b, e);
  end;
end;

ruleset b: bank_t; i: lq_t do
  rule "bank frees a load entry"
    load_queue[b][i].valid
  & load_queue[b][i].phase = PH_DONE
  & older(load_queue[b][i].seq, op_safe)
  ==>
  begin
    free_load(b, i);
  end;
end;

ruleset b: bank_t do
  rule "request credit arrives"
    request_pulse[b] > 0
  ==>
  begin
    request_pulse[b] := request_pulse[b] - 1;
    assert request_credit[b] < REQ_CREDITS "request credit beyond the preset";
    request_credit[b] := request_credit[b] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cache
-- ----------------------------------------------------------------------------

ruleset b: bank_t do
  rule "cache serves a request"
    request_count[b] > 0
  & (request_fifo[b][0].store | cache_credit[b] > 0)
  ==>
  var r: request_t; k: rspbuf_t; i: lq_t; slot: 0..RSP_CREDITS;
  begin
    r := request_fifo[b][0];
    for j: fifo_t do
      if j + 1 < request_count[b] then
        request_fifo[b][j] := request_fifo[b][j + 1];
      end;
    end;
    undefine request_fifo[b][request_count[b] - 1];
    request_count[b] := request_count[b] - 1;
    request_pulse[b] := request_pulse[b] + 1;

    if r.store then
      assert older(r.seq, op_safe) "store reached the cache before it was final";
      for c: bank_t do
        for e: sq_t do
          assert !(store_queue[c][e].valid & store_queue[c][e].addr = r.addr & older(store_queue[c][e].seq, r.seq))
            "store written ahead of an older store to its word";
        end;
      end;
      memory[r.addr] := merged(memory[r.addr], r.mask, r.value);
    else
      cache_credit[b] := cache_credit[b] - 1;
      i := r.entry;
      assert load_queue[b][i].valid & load_queue[b][i].phase = PH_OUT "cache response for an entry with no read outstanding";
      slot := RSP_CREDITS;
      for j: rspbuf_t do
        if slot = RSP_CREDITS & !response_buffer[b][j].valid then slot := j; end;
      end;
      assert slot != RSP_CREDITS "cache response without buffer space";
      k := slot;
      response_buffer[b][k].valid := true;
      response_buffer[b][k].entry := i;
      response_buffer[b][k].value := memory[r.addr];
      load_queue[b][i].phase := PH_GOT;
    end;
  end;
end;

ruleset b: bank_t do
  rule "return credit arrives at the bank"
    return_pulse[b] > 0
  ==>
  begin
    return_pulse[b] := return_pulse[b] - 1;
    assert return_credit[b] < RETURN_SLOTS "return credit beyond the slots";
    return_credit[b] := return_credit[b] + 1;
  end;
end;

ruleset b: bank_t do
  rule "response credit arrives at the cache"
    cache_pulse[b] > 0
  ==>
  begin
    cache_pulse[b] := cache_pulse[b] - 1;
    assert cache_credit[b] < RSP_CREDITS "response credit beyond the preset";
    cache_credit[b] := cache_credit[b] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "request credits conserved"
  forall b: bank_t do
    request_credit[b] + request_pulse[b] + request_count[b] = REQ_CREDITS
  end;

invariant "response credits conserved"
  forall b: bank_t do
    cache_credit[b] + cache_pulse[b]
      + buffered_responses(b)
      = RSP_CREDITS
  end;

invariant "return credits conserved"
  forall b: bank_t do
    return_credit[b] + return_pulse[b] + (return_slot[b].valid ? 1 : 0) = RETURN_SLOTS
  end;

invariant "squash point not older than op_safe"
  squash.valid -> !older(squash.seq, op_safe);

liveness "every operation completes"
  !CHECK_LIVENESS | all_done();
