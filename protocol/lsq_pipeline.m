-- ============================================================================
-- lsq_pipeline.m - cycle model of one bank and the squash loop
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WINDOW       : 2;
  SQ_DEPTH     : 2;
  LQ_DEPTH     : 2;
  REQ_CREDITS  : 2;
  RSP_CREDITS  : 1;
  SEQ_MOD      : 8;
  HALF         : 4;
  SAFE_LAG     : 5;
  FLUSH_WINDOW : 3;
  REPLAY_DELAY : 3;
  SQUASH_LIMIT : 7;

  -- Return credits of the bank, and its entries at the top, the offer
  -- register and its spares. The credit rule compares the entries held
  -- less the owed credits with RETURN_ENTRIES - RETURN_SLOTS, which is 2
  -- here as in the RTL. The RTL's 2 credits and 3 spares reach neither a
  -- full buffer nor a second owed credit in the waits run, and one credit
  -- with two spares reaches both.
  RETURN_SLOTS   : 1;
  RETURN_SPARES  : 2;
  RETURN_ENTRIES : RETURN_SPARES + 1;

  -- Same-cycle rules. Each is set to the rule that passes, and clearing it
  -- replays the counterexample of the rule without it.
  RELEASE_SEES_COMPARE  : true;
  SAME_EDGE_DISCARD     : true;
  SAFE_INPUT_CLIPPED    : true;
  WAIT_MOVE_WINS        : true;

  -- Run configuration, set by run.sh
  LOW_BYTE_STORES : true;
  LOW_BYTE_LOADS  : false;
  OTHER_BANK_OPS  : false;
  MARKED_DATA     : true;
  CHECK_LIVENESS  : false;

type
  seq_t       : 0..SEQ_MOD-1;
  mask_t      : 1..3;
  word_t      : 0..3;
  bit_t       : 0..1;
  sq_t        : 0..SQ_DEPTH-1;
  lq_t        : 0..LQ_DEPTH-1;
  sq_index    : 0..SQ_DEPTH;
  lq_index    : 0..LQ_DEPTH;
  fifo_t      : 0..REQ_CREDITS-1;
  rspbuf_t    : 0..RSP_CREDITS-1;
  stage_t     : 1..SAFE_LAG;
  offset_t    : 0..WINDOW;
  sq_count    : 0..SQ_DEPTH;
  lq_count    : 0..LQ_DEPTH;
  freed_t     : 0..3;
  req_count   : 0..REQ_CREDITS;
  rsp_count   : 0..RSP_CREDITS;
  ret_count   : 0..RETURN_SLOTS;
  spare_t     : 0..RETURN_SPARES-1;
  spare_count : 0..RETURN_SPARES;
  entry_count : 0..RETURN_ENTRIES;
  cycle_t     : 0..SQUASH_LIMIT+2;
  window_t    : 0..FLUSH_WINDOW;
  replay_t    : 0..REPLAY_DELAY;

  kind_t   : enum { LOCAL_STORE, LOCAL_LOAD, OTHER };
  source_t : enum { SRC_STORE, SRC_WAIT, SRC_CACHE };
  phase_t  : enum { PH_FORWARD, PH_WAIT, PH_UNSENT, PH_OUT, PH_GOT, PH_DONE };

-- ----------------------------------------------------------------------------
-- Records
-- ----------------------------------------------------------------------------

  -- Operations of this bank are all to one word. OTHER operations go to
  -- another bank and only move the head or raise that bank's reports.
  program_t : record
    live           : boolean;
    kind           : kind_t;
    mask           : mask_t;
    value          : word_t;
    dispatched     : boolean;
    released       : boolean;
    final          : boolean;
    answered       : boolean;
    result         : word_t;
  end;

  -- stale marks an operation, report or result that a flush has already
  -- covered, and cycle counts from the port's acceptance with the
  -- uncontended front end.
  op_register_t : record
    valid : boolean;
    seq   : seq_t;
    stale : boolean;
    cycle : cycle_t;
  end;

  store_entry_t : record
    valid : boolean;
    seq   : seq_t;
    mask  : mask_t;
    value : word_t;
  end;

  load_entry_t : record
    valid        : boolean;
    seq          : seq_t;
    stale        : boolean;
    mask         : mask_t;
    source       : source_t;
    source_seq   : seq_t;
    source_entry : sq_t;
    phase        : phase_t;
    flushed      : boolean;
  end;

  point_t : record
    valid : boolean;
    seq   : seq_t;
    stale : boolean;
    cycle : cycle_t;
  end;

  result_t : record
    valid : boolean;
    seq   : seq_t;
    stale : boolean;
    value : word_t;
  end;

  request_t : record
    valid : boolean;
    store : boolean;
    seq   : seq_t;
    mask  : mask_t;
    value : word_t;
    entry : lq_t;
  end;

  cache_response_t : record
    valid : boolean;
    entry : lq_t;
    value : word_t;
  end;

  bank_t : record
    input           : op_register_t;
    store_queue     : array [sq_t] of store_entry_t;
    load_queue      : array [lq_t] of load_entry_t;
    report          : point_t;
    read_stage      : result_t;
    response        : result_t;
    release_stage   : request_t;
    request         : request_t;
    request_credit  : req_count;
    response_buffer : array [rspbuf_t] of cache_response_t;
    cache_pulse     : rsp_count;
    return_credit   : ret_count;
    flush           : point_t;
    safe            : seq_t;
    sq_freed        : freed_t;
    lq_freed        : freed_t;
  end;

  top_t : record
    crossbar       : op_register_t;
    store_sent     : boolean;
    load_sent      : boolean;
    head           : seq_t;
    delay          : array [stage_t] of seq_t;
    sq_credit      : sq_count;
    lq_credit      : lq_count;
    held           : point_t;
    held_other     : point_t;
    squash         : point_t;
    flush          : point_t;
    latest         : seq_t;
    flush_window   : window_t;
    recorded       : seq_t;
    replay_wait    : replay_t;
    offer          : result_t;
    offer_dead     : boolean;
    spares         : array [spare_t] of result_t;
    owed           : ret_count;
    return_pulse   : bit_t;
    result         : result_t;
  end;

  cache_t : record
    fifo          : array [fifo_t] of request_t;
    count         : req_count;
    memory        : word_t;
    credit        : rsp_count;
    response      : cache_response_t;
    request_pulse : req_count;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  program        : array [seq_t] of program_t;
  fabric_next    : seq_t;
  program_memory : word_t;
  bank           : bank_t;
  top            : top_t;
  cache          : cache_t;
  external       : point_t;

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

function oldest_of(a: seq_t; b: seq_t): seq_t;
begin
  if older(b, a) then return b; else return a; end;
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

function is_local(s: seq_t): boolean;
begin
  return program[s].kind = LOCAL_STORE | program[s].kind = LOCAL_LOAD;
end;

-- ----------------------------------------------------------------------------
-- Canonical numbering
-- ----------------------------------------------------------------------------

-- Sequence numbers are kept relative to op_safe, so states that differ only
-- by a rotation are stored once. Every compare is modulo the range, so wrap
-- is still exercised.

procedure shift_seq(var x: seq_t; amount: seq_t);
begin
  if !isundefined(x) then
    x := (x + SEQ_MOD - amount) % SEQ_MOD;
  end;
end;

procedure rebase_seqs(amount: seq_t);
var rotated: array [seq_t] of program_t;
begin
  if amount != 0 then
    for s: seq_t do
      rotated[s] := program[(s + amount) % SEQ_MOD];
    end;
    program := rotated;
    shift_seq(fabric_next, amount);
    shift_seq(external.seq, amount);
    shift_seq(bank.input.seq, amount);
    for e: sq_t do
      shift_seq(bank.store_queue[e].seq, amount);
    end;
    for i: lq_t do
      shift_seq(bank.load_queue[i].seq, amount);
      shift_seq(bank.load_queue[i].source_seq, amount);
    end;
    shift_seq(bank.report.seq, amount);
    shift_seq(bank.read_stage.seq, amount);
    shift_seq(bank.response.seq, amount);
    shift_seq(bank.release_stage.seq, amount);
    shift_seq(bank.request.seq, amount);
    shift_seq(bank.flush.seq, amount);
    shift_seq(bank.safe, amount);
    shift_seq(top.crossbar.seq, amount);
    shift_seq(top.head, amount);
    for d: stage_t do
      shift_seq(top.delay[d], amount);
    end;
    shift_seq(top.held.seq, amount);
    shift_seq(top.held_other.seq, amount);
    shift_seq(top.squash.seq, amount);
    shift_seq(top.flush.seq, amount);
    shift_seq(top.latest, amount);
    shift_seq(top.recorded, amount);
    shift_seq(top.offer.seq, amount);
    for k: spare_t do
      shift_seq(top.spares[k].seq, amount);
    end;
    shift_seq(top.result.seq, amount);
    for k: fifo_t do
      shift_seq(cache.fifo[k].seq, amount);
    end;
  end;
end;

procedure mark_stale(point: seq_t);
begin
  if bank.report.valid & at_or_after(bank.report.seq, point) then
    bank.report.stale := true;
  end;
  if top.held.valid & at_or_after(top.held.seq, point) then
    top.held.stale := true;
  end;
  if top.held_other.valid & at_or_after(top.held_other.seq, point) then
    top.held_other.stale := true;
  end;
  if top.crossbar.valid & at_or_after(top.crossbar.seq, point) then
    top.crossbar.stale := true;
  end;
  if bank.input.valid & at_or_after(bank.input.seq, point) then
    bank.input.stale := true;
  end;
  for i: lq_t do
    if bank.load_queue[i].valid & at_or_after(bank.load_queue[i].seq, point) then
      bank.load_queue[i].stale := true;
    end;
  end;
  if bank.read_stage.valid & at_or_after(bank.read_stage.seq, point) then
    bank.read_stage.stale := true;
  end;
  if bank.response.valid & at_or_after(bank.response.seq, point) then
    bank.response.stale := true;
  end;
  if top.offer.valid & at_or_after(top.offer.seq, point) then
    top.offer.stale := true;
  end;
  for k: spare_t do
    if top.spares[k].valid & at_or_after(top.spares[k].seq, point) then
      top.spares[k].stale := true;
    end;
  end;
  if top.result.valid & at_or_after(top.result.seq, point) then
    top.result.stale := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function bank_empty(): boolean;
begin
  return !top.crossbar.valid
       & !bank.input.valid
       & (forall e: sq_t do !bank.store_queue[e].valid end)
       & (forall i: lq_t do !bank.load_queue[i].valid end)
       & !bank.report.valid
       & !bank.read_stage.valid
       & !bank.response.valid
       & !bank.release_stage.valid
       & !bank.request.valid
       & (forall k: rspbuf_t do !bank.response_buffer[k].valid end)
       & bank.cache_pulse = 0
       & bank.sq_freed = 0
       & bank.lq_freed = 0
       & bank.request_credit = REQ_CREDITS
       & bank.return_credit = RETURN_SLOTS
       & !bank.flush.valid
       & top.sq_credit = SQ_DEPTH
       & top.lq_credit = LQ_DEPTH
       & !top.store_sent
       & !top.load_sent
       & !top.held.valid
       & !top.squash.valid
       & !top.flush.valid
       & !top.offer.valid
       & (forall k: spare_t do !top.spares[k].valid end)
       & top.owed = 0
       & top.return_pulse = 0
       & !top.result.valid
       & cache.count = 0
       & !cache.response.valid
       & cache.request_pulse = 0
       & cache.credit = RSP_CREDITS;
end;

-- Operations charged to the queue credits, from the bank input register on
function stores_held(): 0..SQ_DEPTH+1;
var count: 0..SQ_DEPTH+1;
begin
  count := 0;
  if bank.input.valid & program[bank.input.seq].kind = LOCAL_STORE then count := count + 1; end;
  for e: sq_t do
    if bank.store_queue[e].valid then count := count + 1; end;
  end;
  return count;
end;

function loads_held(): 0..LQ_DEPTH+1;
var count: 0..LQ_DEPTH+1;
begin
  count := 0;
  if bank.input.valid & program[bank.input.seq].kind = LOCAL_LOAD then count := count + 1; end;
  for i: lq_t do
    if bank.load_queue[i].valid then count := count + 1; end;
  end;
  return count;
end;

-- Return credits away from the bank, from the read stage to the pulse. A
-- result held at the top holds no credit, because its credit came home to
-- the owed count when it arrived.
function results_held(): 0..RETURN_SLOTS+4;
var count: 0..RETURN_SLOTS+4;
begin
  count := 0;
  if bank.read_stage.valid then count := count + 1; end;
  if bank.response.valid then count := count + 1; end;
  count := count + top.owed + top.return_pulse;
  return count;
end;

function spares_held(t: top_t): spare_count;
var count: spare_count;
begin
  count := 0;
  for k: spare_t do
    if t.spares[k].valid then count := count + 1; end;
  end;
  return count;
end;

function entries_held(t: top_t): entry_count;
begin
  return (t.offer.valid ? 1 : 0) + spares_held(t);
end;

-- Results that the bank can still send, from its credit count to the pulse
function credits_to_spend(): 0..RETURN_SLOTS+3;
begin
  return bank.return_credit
       + (bank.read_stage.valid ? 1 : 0)
       + (bank.response.valid ? 1 : 0)
       + top.return_pulse;
end;

function all_done(): boolean;
begin
  return bank_empty()
       & !external.valid
       & !top.held_other.valid
       & (forall s: seq_t do !program[s].live end)
       & (forall d: stage_t do top.delay[d] = top.head end)
       & bank.safe = top.head;
end;

function span_allows(new: seq_t): boolean;
begin
  if distance(bank.safe, new) >= HALF then return false; end;
  for d: stage_t do
    if distance(top.delay[d], new) >= HALF then return false; end;
  end;
  for s: seq_t do
    if program[s].live & distance(s, new) >= HALF then return false; end;
  end;
  for e: sq_t do
    if bank.store_queue[e].valid & distance(bank.store_queue[e].seq, new) >= HALF then return false; end;
  end;
  for i: lq_t do
    if bank.load_queue[i].valid & distance(bank.load_queue[i].seq, new) >= HALF then return false; end;
  end;
  if bank.release_stage.valid & distance(bank.release_stage.seq, new) >= HALF then return false; end;
  if bank.request.valid & distance(bank.request.seq, new) >= HALF then return false; end;
  for k: fifo_t do
    if k < cache.count & distance(cache.fifo[k].seq, new) >= HALF then return false; end;
  end;
  if top.replay_wait > 0 & distance(top.recorded, new) >= HALF then return false; end;
  if top.flush_window > 0 & distance(top.latest, new) >= HALF then return false; end;
  return true;
end;

function marked_data_present(): boolean;
begin
  if program_memory != 0 | cache.memory != 0 then return true; end;
  for s: seq_t do
    if program[s].live & program[s].kind = LOCAL_STORE & program[s].value != 0 then return true; end;
  end;
  for e: sq_t do
    if bank.store_queue[e].valid & bank.store_queue[e].value != 0 then return true; end;
  end;
  if bank.release_stage.valid & bank.release_stage.value != 0 then return true; end;
  if bank.request.valid & bank.request.store & bank.request.value != 0 then return true; end;
  for k: fifo_t do
    if k < cache.count & cache.fifo[k].store & cache.fifo[k].value != 0 then return true; end;
  end;
  return false;
end;

-- A dispatch in this cycle is allowed unless a pending squash or the top's
-- flush covers it, or it is a replay that the fabric could not yet have
-- sent again.
function dispatchable(s: seq_t): boolean;
begin
  if !program[s].live | program[s].dispatched then return false; end;
  if top.squash.valid & at_or_after(s, top.squash.seq) then return false; end;
  if top.flush.valid & at_or_after(s, top.flush.seq) then return false; end;
  if top.replay_wait > 0 & at_or_after(s, top.recorded) then return false; end;
  return true;
end;

function local_candidate(offset: offset_t): boolean;
var s: seq_t;
begin
  if offset = WINDOW then return true; end;
  s := (top.head + offset) % SEQ_MOD;
  if !dispatchable(s) | !is_local(s) then return false; end;
  if program[s].kind = LOCAL_STORE then
    return top.sq_credit > (top.store_sent ? 1 : 0);
  else
    return top.lq_credit > (top.load_sent ? 1 : 0);
  end;
end;

function other_candidate(offset: offset_t): boolean;
var s: seq_t;
begin
  if offset = WINDOW then return true; end;
  s := (top.head + offset) % SEQ_MOD;
  return dispatchable(s) & !is_local(s);
end;

-- Another bank can report one of its operations when an older one of its
-- own, not yet passed by the head three cycles ago, has been dispatched.
-- Either may stand for a store or a load there.
function external_report_allowed(l: seq_t): boolean;
begin
  if !program[l].live | program[l].kind != OTHER | !program[l].dispatched then
    return false;
  end;
  return exists s: seq_t do
           program[s].live
         & program[s].kind = OTHER
         & program[s].dispatched
         & older(s, l)
         & !older(s, top.delay[3])
         end;
end;

-- The return buffer offers only its offer register, and nothing in the
-- flush cycle. Whether the arbiter serves this bank is free, because the
-- other banks' offers are left out.
function return_offer(t: top_t): boolean;
begin
  return t.offer.valid & !t.offer_dead & !t.flush.valid;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for s: seq_t do
    undefine program[s];
    program[s].live := false;
  end;
  fabric_next := 0;
  program_memory := 0;
  undefine external;
  external.valid := false;

  undefine bank;
  bank.input.valid := false;
  for e: sq_t do
    bank.store_queue[e].valid := false;
  end;
  for i: lq_t do
    bank.load_queue[i].valid := false;
  end;
  bank.report.valid := false;
  bank.read_stage.valid := false;
  bank.response.valid := false;
  bank.release_stage.valid := false;
  bank.request.valid := false;
  bank.request_credit := REQ_CREDITS;
  for k: rspbuf_t do
    bank.response_buffer[k].valid := false;
  end;
  bank.cache_pulse := 0;
  bank.return_credit := RETURN_SLOTS;
  bank.flush.valid := false;
  bank.safe := 0;
  bank.sq_freed := 0;
  bank.lq_freed := 0;

  undefine top;
  top.crossbar.valid := false;
  top.store_sent := false;
  top.load_sent := false;
  top.head := 0;
  for d: stage_t do
    top.delay[d] := 0;
  end;
  top.sq_credit := SQ_DEPTH;
  top.lq_credit := LQ_DEPTH;
  top.held.valid := false;
  top.held_other.valid := false;
  top.squash.valid := false;
  top.flush.valid := false;
  top.flush_window := 0;
  top.replay_wait := 0;
  top.offer.valid := false;
  top.offer_dead := false;
  for k: spare_t do
    top.spares[k].valid := false;
  end;
  top.owed := 0;
  top.return_pulse := 0;
  top.result.valid := false;

  undefine cache;
  for k: fifo_t do
    cache.fifo[k].valid := false;
  end;
  cache.count := 0;
  cache.memory := 0;
  cache.credit := RSP_CREDITS;
  cache.response.valid := false;
  cache.request_pulse := 0;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

-- Masks are the low byte and the whole word. At most one store carries
-- data 1 while its data is anywhere in the system and every other store
-- writes 0, which finds a load that reads the wrong store as well as free
-- data would, because no rule depends on a data value.
ruleset kind: kind_t; mask: mask_t; data: bit_t do
  rule "fabric offers a new operation"
    mask != 2
  & (kind = OTHER -> (mask = 3 & OTHER_BANK_OPS))
  & (kind = LOCAL_STORE -> (mask = 3 | LOW_BYTE_STORES))
  & (kind = LOCAL_LOAD -> (mask = 3 | LOW_BYTE_LOADS))
  & (kind = LOCAL_STORE | data = 0)
  & (data = 0 | (MARKED_DATA & !marked_data_present()))
  & distance(top.head, fabric_next) < WINDOW
  & !program[fabric_next].live
  & span_allows(next_seq(fabric_next))
  ==>
  var s: seq_t;
  begin
    s := fabric_next;
    program[s].live := true;
    program[s].kind := kind;
    program[s].dispatched := false;
    program[s].released := false;
    program[s].final := false;
    program[s].answered := false;
    if kind = LOCAL_STORE then
      program[s].mask := mask;
      program[s].value := data * mask;
      program_memory := merged(program_memory, mask, data * mask);
    elsif kind = LOCAL_LOAD then
      program[s].mask := mask;
      program[s].value := masked(program_memory, mask);
    end;
    fabric_next := next_seq(s);
  end;
end;

ruleset l: seq_t do
  rule "another bank reports a load"
    !external.valid
  & external_report_allowed(l)
  ==>
  begin
    external.valid := true;
    external.seq := l;
    external.stale := false;
    external.cycle := 5;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset local_offset: offset_t; other_offset: offset_t;
        cache_serves: boolean; squash_ready: boolean; rsp_ready: boolean;
        served: boolean do
  rule "clock"
    local_candidate(local_offset)
  & other_candidate(other_offset)
  & (local_offset = WINDOW | other_offset = WINDOW | local_offset != other_offset)
  & (cache_serves -> (cache.count > 0 & (cache.fifo[0].store | cache.credit > 0)))
  & (squash_ready -> top.squash.valid)
  & (rsp_ready -> top.result.valid)
  & (served -> (return_offer(top) & (!top.result.valid | rsp_ready)))
  ==>
  var
    now_bank   : bank_t;
    now_top    : top_t;
    now_cache  : cache_t;
    point      : seq_t;
    flushing   : boolean;
    taken      : boolean;
    pick       : point_t;
    other_report : point_t;
    s          : seq_t;
    e          : sq_index;
    i          : lq_index;
    violator   : lq_index;
    source     : sq_index;
    release    : sq_index;
    read_entry : lq_index;
    forward    : lq_index;
    buffered   : rspbuf_t;
    sq_frees   : freed_t;
    lq_frees   : freed_t;
    credit     : ret_count;
    request_credit : req_count;
    reads_blocked  : boolean;
    old_safe   : seq_t;
    ok         : boolean;
    slot       : 0..RSP_CREDITS;
    guard      : boolean;
    dropped    : boolean;
    stored     : boolean;
    offering   : boolean;
    leave      : boolean;
    take       : boolean;
    spare_held : boolean;
    to_offer   : boolean;
    held       : spare_count;
    kept       : spare_count;
    spares     : array [spare_t] of result_t;
    send       : boolean;
  begin
    now_bank := bank;
    now_top := top;
    now_cache := cache;
    flushing := now_bank.flush.valid;
    if flushing then point := now_bank.flush.seq; end;
    sq_frees := 0;
    lq_frees := 0;

    -- ------------------------------------------------------------------
    -- Fabric handshakes at this edge
    -- ------------------------------------------------------------------

    -- The fabric counts a result taken at the same edge as a squash as
    -- taken before it.
    if squash_ready then
      for t: seq_t do
        if program[t].live & at_or_after(t, now_top.squash.seq) then
          assert !program[t].final "squash covers a final operation";
          program[t].answered := false;
          undefine program[t].result;
        end;
      end;
    end;

    if rsp_ready then
      s := now_top.result.seq;
      if !(SAME_EDGE_DISCARD & squash_ready & at_or_after(s, now_top.squash.seq)) then
        assert program[s].live & program[s].kind = LOCAL_LOAD "result for no live load";
        -- A result of a flushed load may be taken only while the squash that
        -- covers it is still pending, because the fabric then discards it.
        if now_top.result.stale then
          assert now_top.squash.valid & !squash_ready & at_or_after(s, now_top.squash.seq)
            "result of a flushed load taken after its squash";
        end;
        assert !program[s].answered "second result for one load";
        program[s].answered := true;
        program[s].result := now_top.result.value;
        if program[s].final then
          assert program[s].result = program[s].value "final load value differs from program order";
          undefine program[s];
          program[s].live := false;
        end;
      end;
      undefine top.result;
      top.result.valid := false;
    end;

    if squash_ready then
      top.recorded := now_top.squash.seq;
      top.replay_wait := REPLAY_DELAY;
      undefine top.squash;
      top.squash.valid := false;
    elsif now_top.replay_wait > 0 then
      top.replay_wait := now_top.replay_wait - 1;
      if top.replay_wait = 0 then
        undefine top.recorded;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Report pick from the report registers and flush issue
    -- ------------------------------------------------------------------

    -- Another bank's report is checked against the dispatch state of the
    -- cycle in which its bank holds it.
    undefine other_report;
    other_report.valid := false;
    if external.valid & external_report_allowed(external.seq) then
      other_report := external;
    end;
    undefine external;
    external.valid := false;

    pick := now_top.held;
    if now_top.held_other.valid then
      if !pick.valid then
        pick := now_top.held_other;
      elsif older(now_top.held_other.seq, pick.seq) then
        pick := now_top.held_other;
      end;
    end;

    taken := pick.valid
           & (!now_top.squash.valid | older(pick.seq, now_top.squash.seq))
           & !(now_top.flush_window > 0 & at_or_after(pick.seq, now_top.latest));
    if taken then
      assert !pick.stale "report of a flushed load picked";
      assert !older(pick.seq, now_top.delay[SAFE_LAG]) "squash point older than op_safe";
      assert !older(pick.seq, now_bank.safe) "squash point older than the bank's safe head";
      for t: seq_t do
        if program[t].live & at_or_after(t, pick.seq) then
          assert !program[t].released "squashed store already released to the cache";
          program[t].dispatched := false;
        end;
      end;
      top.squash := pick;
      top.squash.cycle := pick.cycle + 1;
      top.flush := pick;
      undefine top.flush.stale;
      undefine top.flush.cycle;
      top.latest := pick.seq;
      top.flush_window := FLUSH_WINDOW;
    else
      top.flush.valid := false;
      undefine top.flush.seq;
      if now_top.flush_window > 0 then
        top.flush_window := now_top.flush_window - 1;
      end;
      if top.flush_window = 0 then
        undefine top.latest;
      end;
    end;

    -- report registers
    top.held := now_bank.report;
    if top.held.valid then
      top.held.cycle := now_bank.report.cycle + 1;
    end;
    top.held_other := other_report;
    if top.held_other.valid then
      top.held_other.cycle := other_report.cycle + 1;
    end;

    -- ------------------------------------------------------------------
    -- Dispatch, head and op_safe delay
    -- ------------------------------------------------------------------

    undefine top.crossbar;
    top.crossbar.valid := false;
    top.store_sent := false;
    top.load_sent := false;
    if local_offset != WINDOW then
      s := (now_top.head + local_offset) % SEQ_MOD;
      top.crossbar.valid := true;
      top.crossbar.seq := s;
      top.crossbar.stale := false;
      top.crossbar.cycle := 3;
      top.store_sent := program[s].kind = LOCAL_STORE;
      top.load_sent := program[s].kind = LOCAL_LOAD;
      program[s].dispatched := !(taken & at_or_after(s, pick.seq));
    end;
    if other_offset != WINDOW then
      s := (now_top.head + other_offset) % SEQ_MOD;
      program[s].dispatched := !(taken & at_or_after(s, pick.seq));
    end;

    top.head := now_top.head;
    for step: 0..WINDOW do
      if program[top.head].live & program[top.head].dispatched then
        top.head := next_seq(top.head);
      end;
    end;
    if now_top.flush.valid then
      top.head := oldest_of(top.head, now_top.flush.seq);
    end;

    -- Only the output stage takes a new squash point at the pick. Every
    -- stage takes it from the flush register at the next edge.
    top.delay[1] := now_top.head;
    if SAFE_INPUT_CLIPPED & now_top.flush.valid then
      top.delay[1] := oldest_of(top.delay[1], now_top.flush.seq);
    end;
    for d: stage_t do
      if d > 1 then
        top.delay[d] := now_top.delay[d - 1];
        if now_top.flush.valid then
          top.delay[d] := oldest_of(top.delay[d], now_top.flush.seq);
        end;
      end;
    end;
    if taken then
      top.delay[SAFE_LAG] := oldest_of(top.delay[SAFE_LAG], pick.seq);
    end;

    -- Queue credits. An operation is charged from the charge registers as
    -- it leaves the crossbar register.
    top.sq_credit := now_top.sq_credit - (now_top.store_sent ? 1 : 0);
    top.lq_credit := now_top.lq_credit - (now_top.load_sent ? 1 : 0);
    top.sq_credit := top.sq_credit + now_bank.sq_freed;
    top.lq_credit := top.lq_credit + now_bank.lq_freed;
    assert top.sq_credit <= SQ_DEPTH & top.lq_credit <= LQ_DEPTH "queue credit beyond the depth";

    -- ------------------------------------------------------------------
    -- Return path at the top
    -- ------------------------------------------------------------------

    -- Arrivals at or after the latest squash point are dropped during the
    -- guard. Every arrival, kept or dropped, brings its credit home to the
    -- owed count.
    guard := now_top.flush_window > 0;
    dropped := now_bank.response.valid & guard & at_or_after(now_bank.response.seq, now_top.latest);
    stored := now_bank.response.valid & !dropped;

    -- result register, cleared by the flush without a credit
    if now_top.flush.valid & top.result.valid & at_or_after(top.result.seq, now_top.flush.seq) then
      undefine top.result;
      top.result.valid := false;
    end;

    -- Offer register. Nothing is offered in the flush cycle, and a dead
    -- offer leaves in the first cycle without a flush. The register refills
    -- from the oldest spare, or from the arrival when no spare is held.
    offering := return_offer(now_top);
    leave := served | (now_top.offer_dead & !now_top.flush.valid);
    take := !now_top.offer.valid | leave;
    spare_held := now_top.spares[0].valid;
    to_offer := stored & take & !spare_held;
    if served then
      assert offering "arbiter served no offer";
      top.result := now_top.offer;
    end;
    if take then
      if spare_held then
        top.offer := now_top.spares[0];
      elsif to_offer then
        top.offer := now_bank.response;
      else
        undefine top.offer;
        top.offer.valid := false;
      end;
      top.offer_dead := false;
    elsif now_top.flush.valid & at_or_after(now_top.offer.seq, now_top.flush.seq) then
      top.offer_dead := true;
    end;

    -- Spares, kept in arrival order. The flush frees those that it covers.
    -- An arrival finds a free spare only among those free at the start of
    -- the cycle, as in the RTL, whose target ignores this cycle's frees.
    held := spares_held(now_top);
    kept := 0;
    for k: spare_t do
      undefine spares[k];
      spares[k].valid := false;
    end;
    for k: spare_t do
      if now_top.spares[k].valid
       & !(now_top.flush.valid & at_or_after(now_top.spares[k].seq, now_top.flush.seq))
       & !(take & k = 0) then
        spares[kept] := now_top.spares[k];
        kept := kept + 1;
      end;
    end;
    if stored & !to_offer then
      assert held < RETURN_SPARES "result without a free return entry";
      spares[kept] := now_bank.response;
    end;
    top.spares := spares;

    -- A credit goes back while the entries held and the owed credits leave
    -- room, from registered counts.
    send := (now_bank.response.valid | now_top.owed != 0)
          & entries_held(now_top) + RETURN_SLOTS < RETURN_ENTRIES + now_top.owed;
    top.owed := now_top.owed + (now_bank.response.valid ? 1 : 0) - (send ? 1 : 0);
    top.return_pulse := (send ? 1 : 0);

    -- ------------------------------------------------------------------
    -- Bank: registers from the top
    -- ------------------------------------------------------------------

    bank.input := now_top.crossbar;
    if bank.input.valid then
      bank.input.cycle := now_top.crossbar.cycle + 1;
    end;
    bank.flush := now_top.flush;
    bank.safe := now_top.delay[SAFE_LAG];

    -- ------------------------------------------------------------------
    -- Bank: flush
    -- ------------------------------------------------------------------

    if flushing then
      for t: sq_t do
        if now_bank.store_queue[t].valid & at_or_after(now_bank.store_queue[t].seq, point) then
          undefine bank.store_queue[t];
          bank.store_queue[t].valid := false;
          sq_frees := sq_frees + 1;
        end;
      end;
      for t: lq_t do
        if now_bank.load_queue[t].valid & !now_bank.load_queue[t].flushed
         & at_or_after(now_bank.load_queue[t].seq, point) then
          if now_bank.load_queue[t].phase = PH_OUT | now_bank.load_queue[t].phase = PH_GOT then
            bank.load_queue[t].flushed := true;
          else
            undefine bank.load_queue[t];
            bank.load_queue[t].valid := false;
            lq_frees := lq_frees + 1;
          end;
        end;
      end;
      assert !(now_bank.release_stage.valid & at_or_after(now_bank.release_stage.seq, point))
        "flushed store in the release stage";
      assert !(now_bank.request.valid & now_bank.request.store & at_or_after(now_bank.request.seq, point))
        "flushed store in the request register";
    end;

    -- ------------------------------------------------------------------
    -- Bank: compare stage
    -- ------------------------------------------------------------------

    undefine bank.report;
    bank.report.valid := false;
    if now_bank.input.valid then
      s := now_bank.input.seq;
      if flushing & at_or_after(s, point) then
        if program[s].kind = LOCAL_STORE then
          sq_frees := sq_frees + 1;
        else
          lq_frees := lq_frees + 1;
        end;
      elsif program[s].kind = LOCAL_STORE then
        e := SQ_DEPTH;
        for t: sq_t do
          if e = SQ_DEPTH & !now_bank.store_queue[t].valid then e := t; end;
        end;
        assert e != SQ_DEPTH "store queue overflow";
        bank.store_queue[e].valid := true;
        bank.store_queue[e].seq := s;
        bank.store_queue[e].mask := program[s].mask;
        bank.store_queue[e].value := program[s].value;

        -- Flushed loads, and loads that this cycle's flush removes, are not
        -- reported.
        violator := LQ_DEPTH;
        for t: lq_t do
          if now_bank.load_queue[t].valid
           & !now_bank.load_queue[t].flushed
           & !(flushing & at_or_after(now_bank.load_queue[t].seq, point))
           & older(s, now_bank.load_queue[t].seq)
           & overlaps(program[s].mask, now_bank.load_queue[t].mask) then
            if now_bank.load_queue[t].source = SRC_CACHE
             | (now_bank.load_queue[t].source = SRC_STORE & older(now_bank.load_queue[t].source_seq, s)) then
              if violator = LQ_DEPTH then
                violator := t;
              elsif older(now_bank.load_queue[t].seq, now_bank.load_queue[violator].seq) then
                violator := t;
              end;
            end;
          end;
        end;
        if violator != LQ_DEPTH then
          bank.report.valid := true;
          bank.report.seq := now_bank.load_queue[violator].seq;
          bank.report.stale := now_bank.load_queue[violator].stale;
          bank.report.cycle := now_bank.input.cycle + 1;
        end;
      else
        i := LQ_DEPTH;
        for t: lq_t do
          if i = LQ_DEPTH & !now_bank.load_queue[t].valid then i := t; end;
        end;
        assert i != LQ_DEPTH "load queue overflow";
        bank.load_queue[i].valid := true;
        bank.load_queue[i].seq := s;
        bank.load_queue[i].stale := now_bank.input.stale;
        bank.load_queue[i].mask := program[s].mask;
        bank.load_queue[i].flushed := false;
        source := SQ_DEPTH;
        for t: sq_t do
          if now_bank.store_queue[t].valid
           & older(now_bank.store_queue[t].seq, s)
           & overlaps(now_bank.store_queue[t].mask, program[s].mask) then
            if source = SQ_DEPTH then
              source := t;
            elsif older(now_bank.store_queue[source].seq, now_bank.store_queue[t].seq) then
              source := t;
            end;
          end;
        end;
        if source = SQ_DEPTH then
          bank.load_queue[i].source := SRC_CACHE;
          bank.load_queue[i].phase := PH_UNSENT;
        else
          bank.load_queue[i].source_seq := now_bank.store_queue[source].seq;
          bank.load_queue[i].source_entry := source;
          if covers(now_bank.store_queue[source].mask, program[s].mask) then
            bank.load_queue[i].source := SRC_STORE;
            bank.load_queue[i].phase := PH_FORWARD;
          else
            bank.load_queue[i].source := SRC_WAIT;
            bank.load_queue[i].phase := PH_WAIT;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Bank: response path
    -- ------------------------------------------------------------------

    credit := now_bank.return_credit;

    -- stage B: merge and response register
    undefine bank.response;
    bank.response.valid := false;
    if now_bank.read_stage.valid then
      if flushing & at_or_after(now_bank.read_stage.seq, point) then
        credit := credit + 1;
      else
        bank.response := now_bank.read_stage;
      end;
    end;
    undefine bank.read_stage;
    bank.read_stage.valid := false;

    -- stage A: a cache response first, else the oldest forwarding load
    forward := LQ_DEPTH;
    buffered := 0;
    if now_bank.response_buffer[buffered].valid then
      read_entry := now_bank.response_buffer[buffered].entry;
      if now_bank.load_queue[read_entry].flushed
       | (flushing & at_or_after(now_bank.load_queue[read_entry].seq, point)) then
        undefine bank.load_queue[read_entry];
        bank.load_queue[read_entry].valid := false;
        lq_frees := lq_frees + 1;
        undefine bank.response_buffer[buffered];
        bank.response_buffer[buffered].valid := false;
        bank.cache_pulse := 1;
      elsif credit > 0 then
        credit := credit - 1;
        bank.read_stage.valid := true;
        bank.read_stage.seq := now_bank.load_queue[read_entry].seq;
        bank.read_stage.stale := now_bank.load_queue[read_entry].stale;
        bank.read_stage.value := masked(now_bank.response_buffer[buffered].value, now_bank.load_queue[read_entry].mask);
        bank.load_queue[read_entry].phase := PH_DONE;
        undefine bank.response_buffer[buffered];
        bank.response_buffer[buffered].valid := false;
        bank.cache_pulse := 1;
      else
        bank.cache_pulse := 0;
      end;
    else
      bank.cache_pulse := 0;
      if credit > 0 then
        for t: lq_t do
          if now_bank.load_queue[t].valid
           & now_bank.load_queue[t].phase = PH_FORWARD
           & !(flushing & at_or_after(now_bank.load_queue[t].seq, point)) then
            if forward = LQ_DEPTH then
              forward := t;
            elsif older(now_bank.load_queue[t].seq, now_bank.load_queue[forward].seq) then
              forward := t;
            end;
          end;
        end;
        if forward != LQ_DEPTH then
          e := now_bank.load_queue[forward].source_entry;
          assert now_bank.store_queue[e].valid & now_bank.store_queue[e].seq = now_bank.load_queue[forward].source_seq
            "store entry freed while a bound load still has to read it";
          credit := credit - 1;
          bank.read_stage.valid := true;
          bank.read_stage.seq := now_bank.load_queue[forward].seq;
          bank.read_stage.stale := now_bank.load_queue[forward].stale;
          bank.read_stage.value := masked(now_bank.store_queue[e].value, now_bank.load_queue[forward].mask);
          bank.load_queue[forward].phase := PH_DONE;
          undefine bank.load_queue[forward].source_entry;
        end;
      end;
    end;
    bank.return_credit := credit + now_top.return_pulse;
    assert bank.return_credit <= RETURN_SLOTS "return credit beyond the slots";

    -- ------------------------------------------------------------------
    -- Bank: store release and cache requests
    -- ------------------------------------------------------------------

    request_credit := now_bank.request_credit;
    release := SQ_DEPTH;
    for t: sq_t do
      if now_bank.store_queue[t].valid then
        if release = SQ_DEPTH then
          release := t;
        elsif older(now_bank.store_queue[t].seq, now_bank.store_queue[release].seq) then
          release := t;
        end;
      end;
    end;
    if release != SQ_DEPTH then
      ok := older(now_bank.store_queue[release].seq, now_bank.safe)
          & request_credit > 0
          & forward = LQ_DEPTH
          & !(flushing & at_or_after(now_bank.store_queue[release].seq, point));
      for t: lq_t do
        if now_bank.load_queue[t].valid & !now_bank.load_queue[t].flushed then
          if older(now_bank.load_queue[t].seq, now_bank.store_queue[release].seq)
           & (now_bank.load_queue[t].phase = PH_WAIT | now_bank.load_queue[t].phase = PH_UNSENT) then
            ok := false;
          end;
          if now_bank.load_queue[t].phase = PH_FORWARD & now_bank.load_queue[t].source_entry = release then
            ok := false;
          end;
        end;
      end;
      if RELEASE_SEES_COMPARE & now_bank.input.valid & program[now_bank.input.seq].kind = LOCAL_LOAD
       & older(now_bank.store_queue[release].seq, now_bank.input.seq)
       & overlaps(now_bank.store_queue[release].mask, program[now_bank.input.seq].mask) then
        ok := false;
      end;
      if !ok then
        release := SQ_DEPTH;
      end;
    end;

    reads_blocked := now_bank.release_stage.valid | release != SQ_DEPTH;
    undefine bank.release_stage;
    bank.release_stage.valid := false;
    if release != SQ_DEPTH then
      s := now_bank.store_queue[release].seq;
      assert older(s, now_top.delay[SAFE_LAG]) "store released before op_safe passed it";
      program[s].released := true;
      request_credit := request_credit - 1;
      bank.release_stage.valid := true;
      bank.release_stage.store := true;
      bank.release_stage.seq := s;
      bank.release_stage.mask := now_bank.store_queue[release].mask;
      bank.release_stage.value := now_bank.store_queue[release].value;
      bank.release_stage.entry := 0;
      undefine bank.store_queue[release];
      bank.store_queue[release].valid := false;
      sq_frees := sq_frees + 1;
      -- A wait moved by this cycle's compare stays on the new store.
      for t: lq_t do
        if now_bank.load_queue[t].valid & now_bank.load_queue[t].phase = PH_WAIT
         & now_bank.load_queue[t].source_entry = release then
          bank.load_queue[t].source := SRC_CACHE;
          bank.load_queue[t].phase := PH_UNSENT;
          undefine bank.load_queue[t].source_seq;
          undefine bank.load_queue[t].source_entry;
        end;
      end;
    end;

    -- moved waits, applied after the release
    if now_bank.input.valid & !(flushing & at_or_after(now_bank.input.seq, point))
     & program[now_bank.input.seq].kind = LOCAL_STORE then
      s := now_bank.input.seq;
      for t: lq_t do
        if now_bank.load_queue[t].valid & now_bank.load_queue[t].phase = PH_WAIT
         & (WAIT_MOVE_WINS | now_bank.load_queue[t].source_entry != release)
         & older(s, now_bank.load_queue[t].seq)
         & older(now_bank.load_queue[t].source_seq, s)
         & overlaps(program[s].mask, now_bank.load_queue[t].mask) then
          bank.load_queue[t].source := SRC_WAIT;
          bank.load_queue[t].phase := PH_WAIT;
          bank.load_queue[t].source_seq := s;
          bank.load_queue[t].source_entry := e;
        end;
      end;
    end;

    -- request register: the release data, else the oldest unsent read
    undefine bank.request;
    bank.request.valid := false;
    if now_bank.release_stage.valid then
      bank.request := now_bank.release_stage;
    elsif !reads_blocked & request_credit > 0 then
      read_entry := LQ_DEPTH;
      for t: lq_t do
        if now_bank.load_queue[t].valid & now_bank.load_queue[t].phase = PH_UNSENT
         & !(flushing & at_or_after(now_bank.load_queue[t].seq, point)) then
          if read_entry = LQ_DEPTH then
            read_entry := t;
          elsif older(now_bank.load_queue[t].seq, now_bank.load_queue[read_entry].seq) then
            read_entry := t;
          end;
        end;
      end;
      if read_entry != LQ_DEPTH then
        request_credit := request_credit - 1;
        bank.request.valid := true;
        bank.request.store := false;
        bank.request.seq := now_bank.load_queue[read_entry].seq;
        bank.request.mask := 3;
        bank.request.value := 0;
        bank.request.entry := read_entry;
        bank.load_queue[read_entry].phase := PH_OUT;
      end;
    end;
    bank.request_credit := request_credit + now_cache.request_pulse;
    assert bank.request_credit <= REQ_CREDITS "request credit beyond the preset";

    -- ------------------------------------------------------------------
    -- Bank: cache response in, load entries freed
    -- ------------------------------------------------------------------

    if now_cache.response.valid then
      read_entry := now_cache.response.entry;
      assert now_bank.load_queue[read_entry].valid & now_bank.load_queue[read_entry].phase = PH_OUT
        "cache response for an entry with no read outstanding";
      slot := RSP_CREDITS;
      for k: rspbuf_t do
        if slot = RSP_CREDITS & !now_bank.response_buffer[k].valid then
          slot := k;
        end;
      end;
      assert slot != RSP_CREDITS & !bank.response_buffer[slot].valid "cache response without buffer space";
      bank.response_buffer[slot] := now_cache.response;
      if bank.load_queue[read_entry].valid then
        bank.load_queue[read_entry].phase := PH_GOT;
      end;
    end;

    for t: lq_t do
      if now_bank.load_queue[t].valid & now_bank.load_queue[t].phase = PH_DONE
       & older(now_bank.load_queue[t].seq, now_bank.safe)
       & bank.load_queue[t].valid then
        undefine bank.load_queue[t];
        bank.load_queue[t].valid := false;
        lq_frees := lq_frees + 1;
      end;
    end;

    bank.sq_freed := sq_frees;
    bank.lq_freed := lq_frees;

    -- ------------------------------------------------------------------
    -- Cache
    -- ------------------------------------------------------------------

    undefine cache.response;
    cache.response.valid := false;
    cache.request_pulse := 0;
    if cache_serves & (now_cache.fifo[0].store | now_cache.credit > 0) then
      if now_cache.fifo[0].store then
        cache.memory := merged(now_cache.memory, now_cache.fifo[0].mask, now_cache.fifo[0].value);
        s := now_cache.fifo[0].seq;
        assert !program[s].live | program[s].released "store reached the cache without a release";
      else
        cache.credit := now_cache.credit - 1;
        cache.response.valid := true;
        cache.response.entry := now_cache.fifo[0].entry;
        cache.response.value := now_cache.memory;
      end;
      for k: fifo_t do
        if k + 1 < now_cache.count then
          cache.fifo[k] := now_cache.fifo[k + 1];
        end;
      end;
      undefine cache.fifo[now_cache.count - 1];
      cache.fifo[now_cache.count - 1].valid := false;
      cache.count := now_cache.count - 1;
      cache.request_pulse := 1;
    end;
    if now_bank.request.valid then
      assert cache.count < REQ_CREDITS "request beyond the cache buffer";
      cache.fifo[cache.count] := now_bank.request;
      cache.count := cache.count + 1;
    end;
    cache.credit := cache.credit + now_bank.cache_pulse;
    assert cache.credit <= RSP_CREDITS "response credit beyond the preset";

    -- ------------------------------------------------------------------
    -- op_safe passes operations
    -- ------------------------------------------------------------------

    old_safe := now_top.delay[SAFE_LAG];
    while old_safe != top.delay[SAFE_LAG] & older(old_safe, top.delay[SAFE_LAG]) do
      if program[old_safe].live then
        if program[old_safe].kind = LOCAL_STORE | program[old_safe].kind = LOCAL_LOAD then
          assert program[old_safe].dispatched "op_safe passed an operation that is not dispatched";
          assert !(bank.input.valid & bank.input.seq = old_safe) & !(top.crossbar.valid & top.crossbar.seq = old_safe)
            "op_safe passed an operation before its compare";
        end;
        program[old_safe].final := true;
        if program[old_safe].kind != LOCAL_LOAD | program[old_safe].answered then
          if program[old_safe].kind = LOCAL_LOAD then
            assert program[old_safe].result = program[old_safe].value "final load value differs from program order";
          end;
          undefine program[old_safe];
          program[old_safe].live := false;
        end;
      end;
      old_safe := next_seq(old_safe);
    end;
    assert !older(top.delay[SAFE_LAG], now_top.delay[SAFE_LAG]) "op_safe moved back";

    if taken then
      mark_stale(pick.seq);
    end;
    s := top.delay[SAFE_LAG];
    rebase_seqs(s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "op_safe never passes the head"
  !older(top.head, top.delay[SAFE_LAG]);

invariant "squash latency within the limit"
  top.squash.valid -> top.squash.cycle <= SQUASH_LIMIT;

invariant "charge registers follow the crossbar register"
  top.store_sent = (top.crossbar.valid & program[top.crossbar.seq].kind = LOCAL_STORE)
& top.load_sent = (top.crossbar.valid & program[top.crossbar.seq].kind = LOCAL_LOAD);

invariant "store credits conserved"
  top.sq_credit + bank.sq_freed + stores_held() = SQ_DEPTH;

invariant "load credits conserved"
  top.lq_credit + bank.lq_freed + loads_held() = LQ_DEPTH;

invariant "return credits conserved"
  bank.return_credit + results_held() = RETURN_SLOTS;

invariant "return entries and the bank's credits within the entries"
  entries_held(top) + credits_to_spend() <= RETURN_ENTRIES;

invariant "spares held only behind the offer register"
  top.spares[0].valid -> top.offer.valid;

invariant "no flushed result offered"
  return_offer(top) -> !top.offer.stale;

liveness "every operation completes"
  !CHECK_LIVENESS | all_done();
