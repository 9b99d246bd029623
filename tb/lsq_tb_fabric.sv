// ============================================================================
// lsq_tb_fabric.sv - fabric model and scoreboard of the op and result ports
// ============================================================================

`timescale 1ns/1ps

module lsq_tb_fabric
  import lsq_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [1:0]            op_valid,
  output logic [1:0][143:0]     op_data,
  input  logic [1:0]            op_ready,
  input  logic [15:0]           op_head,
  input  logic [15:0]           op_safe,
  input  logic [1:0]            rsp_valid,
  output logic [1:0]            rsp_ready,
  input  logic [1:0][95:0]      rsp_data,
  input  logic                  squash_valid,
  output logic                  squash_ready,
  input  logic [23:0]           squash_data,
  input  logic [3:0]            write_valid,
  input  logic [3:0][119:0]     write_data
);

  // ==========================================================================
  // Controls set by the test
  // ==========================================================================

  int          gen_kind;
  longint      gen_limit;
  int          order;
  int          offer_pct;
  int          rsp_pct     [2];
  int          squash_pct;
  int          squash_gap;
  int          store_pct;
  int          pool_size;
  bit          expect_no_squash;
  bit          stop_sending;
  bit          use_rank;
  longint      case_now;
  bit          verbose;

  // ==========================================================================
  // Program and per-operation state, indexed by seq
  // ==========================================================================

  bit          p_gen       [65536];
  bit          p_store     [65536];
  logic [44:0] p_addr      [65536];
  logic [7:0]  p_mask      [65536];
  logic [7:0]  p_opid      [65536];
  logic [63:0] p_data      [65536];
  longint      p_rank      [65536];
  int          p_port      [65536];
  bit          p_known     [65536];
  logic [63:0] p_expect    [65536];
  bit          model_valid [65536];
  logic [63:0] model_value [65536];
  bit          s_sent      [65536];
  int          s_results   [65536];
  bit          s_written   [65536];
  logic [63:0] s_rdata     [65536];
  bit          s_final     [65536];
  longint      s_accepted  [65536];
  bit          squash_seen [65536];

  // Stores of each word in program order that have not reached the cache
  logic [15:0] word_stores [logic [41:0]][$];

  logic [63:0] shadow [logic [41:0]];

  // Loads of the program not yet final and answered, by word and mask
  int          live_loads [logic [49:0]];
  logic [41:0] pool   [64];

  // ==========================================================================
  // Fabric state
  // ==========================================================================

  logic [15:0] gen_seq;
  longint      gen_count;
  logic [15:0] cursor;
  logic [15:0] release_seq;
  logic [15:0] head_seen;
  logic [15:0] head_history [8];
  logic [1:0]  epoch;
  logic [15:0] recorded_point;
  bit          offer_pending [2];
  logic [15:0] offer_seq     [2];
  longint      cycle;
  longint      last_take_cycle;
  longint      last_squash_cycle;
  logic [15:0] last_squash_point;
  longint      last_progress;
  longint      release_cycle;
  int          reset_edges;
  int          unanswered;
  bit          awaiting_first;
  bit          offered_throughout;

  // Flush cycles seen at the result ports
  typedef struct {
    longint      flush_cycle;
    logic [15:0] point;
    longint      take_cycle;
  } flush_t;

  flush_t      flushes [$];

  bit          prev_rsp_valid [2];
  bit          prev_rsp_taken [2];
  logic [95:0] prev_rsp_data  [2];
  bit          prev_squash_valid;
  bit          prev_squash_taken;
  logic [23:0] prev_squash_data;

  // ==========================================================================
  // Counters
  // ==========================================================================

  longint      accepted;
  longint      dropped;
  longint      results;
  longint      discarded;
  longint      squashes;
  longint      loads_checked;
  longint      stores_final;
  longint      stores_written;
  longint      port_accepts [2];
  longint      port_results [2];
  int          errors_ports;
  int          errors_results;
  int          errors_squash;
  int          errors_heads;
  int          errors_model;

  initial begin
    gen_kind         = GEN_NONE;
    gen_limit        = 0;
    order            = ORDER_IN;
    offer_pct        = 100;
    rsp_pct[0]       = 100;
    rsp_pct[1]       = 100;
    squash_pct       = 100;
    squash_gap       = 0;
    store_pct        = 50;
    pool_size        = 16;
    expect_no_squash = 0;
    stop_sending     = 0;
    use_rank         = 0;
    case_now         = 0;
    verbose          = 0;
    cycle            = 0;
    errors_ports     = 0;
    errors_results   = 0;
    errors_squash    = 0;
    errors_heads     = 0;
    errors_model     = 0;
    reset_edges      = 0;
    clear_program();
    clear_counters();
    build_pool(16);
    op_valid     = '0;
    op_data      = '0;
    rsp_ready    = '0;
    squash_ready = 1'b0;
  end

  // ==========================================================================
  // Setup
  // ==========================================================================

  function automatic void clear_program();
    for (int s = 0; s < 65536; s++) begin
      p_gen[s]       = 0;
      p_store[s]     = 0;
      p_addr[s]      = '0;
      p_mask[s]      = '0;
      p_opid[s]      = '0;
      p_data[s]      = '0;
      p_rank[s]      = 0;
      p_port[s]      = -1;
      p_known[s]     = 0;
      p_expect[s]    = '0;
      model_valid[s] = 0;
      model_value[s] = '0;
      s_sent[s]      = 0;
      s_results[s]   = 0;
      s_written[s]   = 0;
      s_rdata[s]     = '0;
      s_final[s]     = 0;
      s_accepted[s]  = 0;
      squash_seen[s] = 0;
    end
    shadow.delete();
    word_stores.delete();
    live_loads.delete();
    flushes.delete();
    gen_seq           = '0;
    gen_count         = 0;
    cursor            = '0;
    release_seq       = '0;
    head_seen         = '0;
    for (int i = 0; i < 8; i++)
      head_history[i] = '0;
    epoch             = '0;
    recorded_point    = '0;
    offer_pending[0]  = 0;
    offer_pending[1]  = 0;
    offer_seq[0]      = '0;
    offer_seq[1]      = '0;
    last_take_cycle   = -100;
    last_squash_cycle = -100;
    last_squash_point = '0;
    last_progress     = cycle;
    release_cycle     = cycle;
    unanswered        = 0;
    for (int port = 0; port < 2; port++) begin
      prev_rsp_valid[port] = 0;
      prev_rsp_taken[port] = 0;
      prev_rsp_data[port]  = '0;
    end
    prev_squash_valid = 0;
    prev_squash_taken = 0;
    prev_squash_data  = '0;
  endfunction

  function automatic void clear_counters();
    accepted        = 0;
    dropped         = 0;
    results         = 0;
    discarded       = 0;
    squashes        = 0;
    loads_checked   = 0;
    stores_final    = 0;
    stores_written  = 0;
    port_accepts[0] = 0;
    port_accepts[1] = 0;
    port_results[0] = 0;
    port_results[1] = 0;
  endfunction

  // Pairs of pool words differ in one high bit, so that the whole tag is
  // compared. Word i belongs to bank i mod 4 in four-bank mode.
  function automatic void build_pool(input int size);
    logic [41:0] word;
    pool_size = size;
    for (int i = 0; i < 64; i += 2) begin
      word        = {$urandom(), $urandom()};
      word[1:0]   = i[1:0];
      pool[i]     = word;
      pool[i + 1] = word ^ (42'd1 << $urandom_range(41, 2)) ^ 42'd1;
    end
  endfunction

  function automatic int errors();
    return errors_ports + errors_results + errors_squash + errors_heads + errors_model;
  endfunction

  function automatic int distance(input logic [15:0] from, input logic [15:0] to);
    logic [15:0] gap;
    gap = to - from;
    return int'(gap);
  endfunction

  // ==========================================================================
  // Program entry
  // ==========================================================================

  function automatic void add_op(input logic [15:0] seq, input bit is_store, input logic [44:0] address,
                                 input logic [7:0] mask, input logic [63:0] data, input logic [7:0] opid,
                                 input int port, input longint rank);
    if (p_gen[seq] && !s_final[seq]) begin
      $display("ERROR: program: seq %0d given twice", seq);
      errors_model++;
    end
    model_valid[seq] = 0;
    s_sent[seq]      = 0;
    s_results[seq]   = 0;
    s_written[seq]   = 0;
    s_final[seq]     = 0;
    squash_seen[seq] = 0;
    p_gen[seq]   = 1;
    p_store[seq] = is_store;
    p_addr[seq]  = address;
    p_mask[seq]  = mask;
    p_opid[seq]  = opid;
    p_data[seq]  = data;
    p_port[seq]  = port;
    p_rank[seq]  = rank;
    p_known[seq] = 0;
    if (!is_store)
      live_loads[{address[44:3], mask}]++;
    if (!older(seq, gen_seq))
      gen_seq = seq + 16'd1;
    gen_count++;
  endfunction

  function automatic logic [7:0] random_mask(input bit full);
    logic [7:0] mask;
    int         pick;
    if (full)
      return 8'hFF;
    pick = $urandom_range(7);
    case (pick)
      0, 1, 2: mask = 8'hFF;
      3:       mask = 8'h0F << (4 * $urandom_range(1));
      4:       mask = 8'h03 << (2 * $urandom_range(3));
      5:       mask = 8'h01 << $urandom_range(7);
      default: mask = 8'($urandom());
    endcase
    if (mask == 0)
      mask = 8'h80;
    return mask;
  endfunction

  function automatic void generate_op();
    longint      index;
    int          position;
    int          word_index;
    logic [41:0] word;
    bit          is_store;
    logic [7:0]  mask;
    logic [7:0]  opid;
    logic [44:0] address;
    index = gen_count;
    case (gen_kind)
      GEN_WORKLOAD: begin
        position = int'(index % 8);
        is_store = position < 6;
        word     = 42'h100_0000 + 42'(index / 8) * 8 + ((position < 6) ? position : position - 4);
        mask     = is_store ? 8'hFF : random_mask(0);
        opid     = is_store ? 8'(8'h80 + position) : 8'(position);
      end
      GEN_LOADS: begin
        is_store = 0;
        word     = 42'h200_0000 + 42'(index);
        mask     = random_mask(0);
        opid     = 8'(index % 16);
      end
      default: begin
        word_index = $urandom_range(pool_size - 1);
        is_store   = $urandom_range(99) < store_pct;
        word       = pool[word_index];
        mask       = random_mask(0);
        opid       = is_store ? 8'(8'h80 + word_index % 16) : 8'(word_index % 16);
      end
    endcase
    address = {word, 3'($urandom())};
    add_op(gen_seq, is_store, address, mask, {$urandom(), $urandom()}, opid, -1, 0);
  endfunction

  // Walk the program in seq order and give each load its program-order value.
  function automatic void advance_cursor();
    logic [41:0] word;
    logic [63:0] value;
    int          steps;
    steps = 0;
    while (p_gen[cursor] && !p_known[cursor] && steps < 256) begin
      word  = p_addr[cursor][44:3];
      value = shadow.exists(word) ? shadow[word] : initial_word(word);
      if (p_store[cursor]) begin
        shadow[word]     = merge(value, p_data[cursor], p_mask[cursor]);
        p_expect[cursor] = '0;
        word_stores[word].push_back(cursor);
      end else begin
        p_expect[cursor] = value & byte_mask(p_mask[cursor]);
      end
      p_known[cursor] = 1;
      cursor++;
      steps++;
    end
  endfunction

  // ==========================================================================
  // Queries for the test
  // ==========================================================================

  // Every generated operation is final, and every load has its result.
  function automatic bit complete();
    return (release_seq == gen_seq) && (unanswered == 0) && !offer_pending[0] && !offer_pending[1] &&
           ((gen_kind == GEN_NONE) || (gen_count >= gen_limit));
  endfunction

  // No sent operation has an older one that is still unsent.
  function automatic bit contiguous();
    bit gap;
    gap = 0;
    for (int k = 0; k < 2 * WINDOW; k++) begin
      if (!p_gen[16'(op_head + k)])
        break;
      if (!s_sent[16'(op_head + k)])
        gap = 1;
      else if (gap)
        return 0;
    end
    return 1;
  endfunction

  function automatic int loads_missing();
    int missing;
    missing = 0;
    for (int s = 0; s < 65536; s++)
      if (p_gen[s] && !p_store[s] && s_results[s] == 0)
        missing++;
    return missing;
  endfunction

  function automatic void report();
    $display("check op ports: %0d accepted (%0d on port 0, %0d on port 1), %0d dropped and sent again, %0d errors",
             accepted, port_accepts[0], port_accepts[1], dropped, errors_ports);
    $display("check results: %0d taken, %0d discarded after a squash, %0d loads checked, %0d errors",
             results, discarded, loads_checked, errors_results);
    $display("check squashes: %0d taken, %0d errors", squashes, errors_squash);
    $display("check op_head and op_safe: %0d stores final, %0d errors", stores_final, errors_heads);
    $display("check cache writes: %0d stores written in program order after op_safe passed them", stores_written);
    if (errors_model != 0)
      $display("check program and model: %0d errors", errors_model);
  endfunction

  // ==========================================================================
  // Transfers, sampled at the rising edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (reset_edges > 0) begin
        for (int port = 0; port < 2; port++) begin
          if (op_valid[port] && op_ready[port]) begin
            $display("ERROR: fabric at cycle %0d: port %0d accepted an operation during core reset", cycle, port);
            errors_ports++;
          end
          if (rsp_valid[port]) begin
            $display("ERROR: fabric at cycle %0d: rsp%0d_valid during core reset", cycle, port);
            errors_results++;
          end
        end
        if (squash_valid) begin
          $display("ERROR: fabric at cycle %0d: squash_valid during core reset", cycle);
          errors_squash++;
        end
      end else begin
        clear_program();
      end
      reset_edges++;
      release_cycle      = cycle;
      awaiting_first     = 1;
      offered_throughout = 1;
    end else begin
      if (reset_edges > 0) begin
        reset_edges = 0;
        if (op_head != 0 || op_safe != 0) begin
          $display("ERROR: fabric: op_head %0d and op_safe %0d after core reset", op_head, op_safe);
          errors_heads++;
        end
      end
      check_first_accept();
      for (int port = 0; port < 2; port++)
        if (op_valid[port] && op_ready[port])
          accept(port);
      if (squash_valid) begin
        last_squash_cycle = cycle;
        last_squash_point = squash_data[23:8];
        squash_seen[squash_data[23:8]] = 1;
        if (!prev_squash_valid || prev_squash_taken || squash_data != prev_squash_data)
          note_flush(squash_data[23:8]);
      end
      check_writes();
      check_reads();
      for (int port = 0; port < 2; port++) begin
        if (rsp_valid[port])
          check_result_barrier(port);
        check_result_stable(port);
        if (rsp_valid[port] && rsp_ready[port])
          take_result(port);
      end
      check_squash_stable();
      // op_head and op_safe of this cycle come before the take at its edge.
      check_heads();
      if (squash_valid && squash_ready)
        take_squash();
      for (int port = 0; port < 2; port++) begin
        prev_rsp_valid[port] = rsp_valid[port];
        prev_rsp_taken[port] = rsp_valid[port] && rsp_ready[port];
        prev_rsp_data[port]  = rsp_data[port];
      end
      prev_squash_valid = squash_valid;
      prev_squash_taken = squash_valid && squash_ready;
      prev_squash_data  = squash_data;
    end
  end

  // Edge n after release is cycle release_cycle + n. The walk ends between
  // edges 259 and 262.
  function automatic void check_first_accept();
    longint edge_number;
    bit     any_accept;
    if (!awaiting_first)
      return;
    edge_number = cycle - release_cycle;
    any_accept  = (op_valid[0] && op_ready[0]) || (op_valid[1] && op_ready[1]);
    if (!op_valid[0])
      offered_throughout = 0;
    if (any_accept) begin
      awaiting_first = 0;
      if (edge_number < 259) begin
        $display("ERROR: fabric: first operation accepted at edge %0d after core reset, before the walk ends",
                 edge_number);
        errors_ports++;
      end
    end else if (edge_number >= 262) begin
      awaiting_first = 0;
      if (offered_throughout) begin
        $display("ERROR: fabric: op0 offered since core reset and still not accepted at edge 262");
        errors_ports++;
      end
    end
  endfunction

  task automatic accept(input int port);
    logic [15:0] seq;
    logic [1:0]  op_epoch;
    seq      = op_data[port][143:128];
    op_epoch = op_data[port][119:118];
    offer_pending[port] = 0;
    accepted++;
    port_accepts[port]++;
    last_progress = cycle;
    // Mirror of the block's epoch rule: such an operation is dropped and is
    // sent again.
    if (op_epoch != epoch && !older(seq, recorded_point)) begin
      dropped++;
      return;
    end
    if (s_sent[seq]) begin
      $display("ERROR: fabric: seq %0d accepted twice in one epoch", seq);
      errors_model++;
    end
    s_sent[seq]     = 1;
    s_accepted[seq] = cycle;
    if (verbose)
      $display("fabric %0d: port %0d accepted seq %0d epoch %0d", cycle, port, seq, op_epoch);
  endtask

  task automatic take_result(input int port);
    logic [95:0] data;
    logic [15:0] seq;
    data = rsp_data[port];
    seq  = data[95:80];
    results++;
    port_results[port]++;
    last_progress = cycle;
    if (verbose)
      $display("fabric %0d: rsp%0d seq %0d data %h", cycle, port, seq, data[63:0]);
    if (!p_gen[seq] || p_store[seq]) begin
      $display("ERROR: fabric at cycle %0d: rsp%0d for seq %0d, which is %s", cycle, port, seq,
               p_gen[seq] ? "a store" : "not in the program");
      errors_results++;
      return;
    end
    if (data[79:72] != p_opid[seq] || data[71:64] != p_mask[seq]) begin
      $display("ERROR: fabric: rsp%0d seq %0d has opid %h mask %h, expected %h and %h", port, seq,
               data[79:72], data[71:64], p_opid[seq], p_mask[seq]);
      errors_results++;
    end
    if ((data[63:0] & ~byte_mask(data[71:64])) != 0) begin
      $display("ERROR: fabric: rsp%0d seq %0d data %h is not zero outside mask %h", port, seq,
               data[63:0], data[71:64]);
      errors_results++;
    end
    if (!s_sent[seq]) begin
      $display("ERROR: fabric at cycle %0d: rsp%0d for seq %0d, which is not in flight (flushed or never accepted)",
               cycle, port, seq);
      errors_results++;
      return;
    end
    if (s_results[seq] != 0) begin
      $display("ERROR: fabric at cycle %0d: second result for load %0d", cycle, seq);
      errors_results++;
      return;
    end
    s_results[seq] = 1;
    s_rdata[seq]   = data[63:0];
    if (s_final[seq]) begin
      unanswered--;
      check_load(seq);
    end
  endtask

  function automatic void note_flush(input logic [15:0] point);
    flush_t entry;
    entry.flush_cycle = cycle;
    entry.point       = point;
    entry.take_cycle  = 0;
    flushes.push_back(entry);
    if (verbose)
      $display("fabric %0d: flush cycle, squash point %0d, op_head %0d, op_safe %0d", cycle, point, op_head, op_safe);
    while (flushes.size() > 0 && flushes[0].take_cycle != 0 && cycle - flushes[0].take_cycle > 500)
      void'(flushes.pop_front());
  endfunction

  // After a flush cycle no result at or after its point is presented until
  // the squash is taken and that load has been accepted again.
  function automatic void check_result_barrier(input int port);
    logic [15:0] seq;
    seq = rsp_data[port][95:80];
    foreach (flushes[i]) begin
      if (flushes[i].flush_cycle >= cycle || older(seq, flushes[i].point))
        continue;
      if (flushes[i].take_cycle != 0 && s_sent[seq] && s_accepted[seq] > flushes[i].take_cycle)
        continue;
      $display("ERROR: fabric at cycle %0d: rsp%0d presents seq %0d after the flush at %0d in cycle %0d", cycle, port,
               seq, flushes[i].point, flushes[i].flush_cycle);
      errors_results++;
      return;
    end
  endfunction

  // A store reaches its link in program order for its word, and only after
  // op_safe has passed it.
  function automatic void check_writes();
    logic [41:0] word;
    logic [15:0] seq;
    for (int link = 0; link < 4; link++) begin
      if (!write_valid[link] || !write_data[link][119])
        continue;
      word = write_data[link][118:77];
      if (!word_stores.exists(word) || word_stores[word].size() == 0) begin
        $display("ERROR: fabric at cycle %0d: link %0d writes word %h, which no pending store of the program writes",
                 cycle, link, word);
        errors_results++;
        continue;
      end
      seq = word_stores[word].pop_front();
      s_written[seq] = 1;
      stores_written++;
      if (!s_final[seq]) begin
        $display("ERROR: fabric at cycle %0d: link %0d writes store %0d before op_safe has passed it", cycle, link, seq);
        errors_results++;
      end
      if (write_data[link][76:69] != p_mask[seq] ||
          (write_data[link][68:5] & byte_mask(p_mask[seq])) != (p_data[seq] & byte_mask(p_mask[seq]))) begin
        $display("ERROR: fabric at cycle %0d: link %0d write to word %h is not store %0d, the next in program order",
                 cycle, link, word, seq);
        errors_results++;
      end
    end
  endfunction

  // A read carries the word and byte enables of a load that is still
  // waiting for its result.
  function automatic void check_reads();
    logic [41:0] word;
    logic [7:0]  mask;
    for (int link = 0; link < 4; link++) begin
      if (!write_valid[link] || write_data[link][119])
        continue;
      word = write_data[link][118:77];
      mask = write_data[link][76:69];
      if (mask == 0) begin
        $display("ERROR: fabric at cycle %0d: link %0d reads word %h with an empty mask", cycle, link, word);
        errors_results++;
      end else if (!live_loads.exists({word, mask}) || live_loads[{word, mask}] == 0) begin
        $display("ERROR: fabric at cycle %0d: link %0d reads word %h with mask %h, which no live load has", cycle,
                 link, word, mask);
        errors_results++;
      end
    end
  endfunction

  function automatic int stores_unwritten();
    int count;
    count = 0;
    foreach (word_stores[word])
      count += word_stores[word].size();
    return count;
  endfunction

  function automatic void check_load(input logic [15:0] seq);
    loads_checked++;
    if (live_loads[{p_addr[seq][44:3], p_mask[seq]}] > 0)
      live_loads[{p_addr[seq][44:3], p_mask[seq]}]--;
    if (!p_known[seq]) begin
      $display("ERROR: fabric: load %0d final before its program-order value is known", seq);
      errors_model++;
      return;
    end
    if (s_rdata[seq] != p_expect[seq]) begin
      $display("ERROR: fabric: load %0d (word %h, mask %h) returned %h, program order gives %h", seq,
               p_addr[seq][44:3], p_mask[seq], s_rdata[seq], p_expect[seq]);
      errors_results++;
    end
    if (model_valid[seq] && model_value[seq] != p_expect[seq]) begin
      $display("ERROR: fabric: load %0d: the model's expectation %h differs from the bench's %h", seq,
               model_value[seq], p_expect[seq]);
      errors_model++;
    end
  endfunction

  // A flush can clear a result register that the fabric has not taken yet.
  function automatic void check_result_stable(input int port);
    bit withdrawn_by_flush;
    if (!prev_rsp_valid[port] || prev_rsp_taken[port])
      return;
    if (rsp_valid[port] && rsp_data[port] == prev_rsp_data[port])
      return;
    withdrawn_by_flush = (cycle - last_squash_cycle <= 3) &&
                         !older(prev_rsp_data[port][95:80], last_squash_point);
    if (!withdrawn_by_flush) begin
      $display("ERROR: fabric at cycle %0d: rsp%0d_valid or data changed before the transfer (seq %0d)",
               cycle, port, prev_rsp_data[port][95:80]);
      errors_results++;
    end
  endfunction

  function automatic void check_squash_stable();
    if (!prev_squash_valid || prev_squash_taken)
      return;
    if (!squash_valid) begin
      $display("ERROR: fabric at cycle %0d: squash_valid fell before the transfer", cycle);
      errors_squash++;
    end else if (squash_data != prev_squash_data && !older(squash_data[23:8], prev_squash_data[23:8])) begin
      $display("ERROR: fabric at cycle %0d: pending squash %0d changed to %0d, which is not older", cycle,
               prev_squash_data[23:8], squash_data[23:8]);
      errors_squash++;
    end
  endfunction

  task automatic take_squash();
    logic [15:0] point;
    logic [15:0] seq;
    int          span;
    point = squash_data[23:8];
    squashes++;
    last_progress = cycle;
    if (verbose)
      $display("fabric %0d: squash taken at %0d", cycle, point);
    if (expect_no_squash) begin
      $display("ERROR: fabric at cycle %0d: squash at %0d in traffic sent in program order", cycle, point);
      errors_squash++;
    end
    if (!p_gen[point] || p_store[point]) begin
      $display("ERROR: fabric: squash at seq %0d, which is not a load of the program", point);
      errors_squash++;
    end else if (squash_data[7:0] != p_opid[point]) begin
      $display("ERROR: fabric: squash at seq %0d carries opid %h, expected %h", point, squash_data[7:0], p_opid[point]);
      errors_squash++;
    end
    if (!s_sent[point]) begin
      $display("ERROR: fabric at cycle %0d: squash at seq %0d, which is not in flight", cycle, point);
      errors_squash++;
    end
    if (older(point, release_seq)) begin
      $display("ERROR: fabric at cycle %0d: squash at %0d is older than op_safe %0d seen before, so its replay copy is gone",
               cycle, point, release_seq);
      errors_squash++;
    end
    span = distance(point, gen_seq);
    if (span > 32768)
      span = 0;
    for (int k = 0; k < span; k++) begin
      seq = point + 16'(k);
      s_sent[seq] = 0;
      if (s_results[seq] != 0) begin
        s_results[seq] = 0;
        discarded++;
      end
    end
    foreach (flushes[i])
      if (flushes[i].take_cycle == 0)
        flushes[i].take_cycle = cycle;

    // Offers still waiting belong to the old epoch. They are withdrawn, so
    // that none is in flight at the next take, and sent again.
    offer_pending[0] = 0;
    offer_pending[1] = 0;
    epoch           = epoch + 2'd1;
    recorded_point  = point;
    last_take_cycle = cycle;
  endtask

  // ==========================================================================
  // op_head and op_safe
  // ==========================================================================

  // Cycle c is the cycle sampled at edge c. A flush cycle F is the first
  // cycle that shows a new squash point.
  function automatic void check_heads();
    logic [15:0] head;
    logic [15:0] safe;
    logic [15:0] expected;
    bit          after_flush;
    logic [15:0] point;
    head        = op_head;
    safe        = op_safe;
    after_flush = 0;
    point       = '0;
    foreach (flushes[i])
      if (flushes[i].flush_cycle == cycle - 1) begin
        after_flush = 1;
        point       = flushes[i].point;
      end

    // op_head
    if (after_flush && older(point, head)) begin
      $display("ERROR: fabric at cycle %0d: op_head %0d in the cycle after the flush at %0d", cycle, head, point);
      errors_heads++;
    end
    if (head != head_seen) begin
      if (older(head_seen, head)) begin
        if (distance(head_seen, head) > WINDOW) begin
          $display("ERROR: fabric at cycle %0d: op_head jumped from %0d to %0d", cycle, head_seen, head);
          errors_heads++;
        end else begin
          for (logic [15:0] seq = head_seen; seq != head; seq++)
            if (!s_sent[seq]) begin
              $display("ERROR: fabric at cycle %0d: op_head %0d passed seq %0d, which is not in flight", cycle, head, seq);
              errors_heads++;
              break;
            end
        end
      end else if (!after_flush || head != point) begin
        $display("ERROR: fabric at cycle %0d: op_head went back from %0d to %0d", cycle, head_seen, head);
        errors_heads++;
      end
      head_seen     = head;
      last_progress = cycle;
    end
    if (squash_valid && prev_squash_valid && !prev_squash_taken && squash_data == prev_squash_data &&
        older(squash_data[23:8], head)) begin
      $display("ERROR: fabric at cycle %0d: op_head %0d is after the pending squash point %0d", cycle, head,
               squash_data[23:8]);
      errors_heads++;
    end

    // op_safe is op_head SAFE_LAG cycles before, lowered by any flush since
    expected = head_history[SAFE_LAG - 1];
    foreach (flushes[i])
      if (flushes[i].flush_cycle >= cycle - SAFE_LAG && flushes[i].flush_cycle <= cycle &&
          older(flushes[i].point, expected))
        expected = flushes[i].point;
    if (safe != expected) begin
      $display("ERROR: fabric at cycle %0d: op_safe %0d, expected %0d", cycle, safe, expected);
      errors_heads++;
    end

    // Entry k holds op_head as sampled k + 1 edges ago.
    for (int i = 7; i > 0; i--)
      head_history[i] = head_history[i - 1];
    head_history[0] = head;
    if (older(release_seq, safe))
      advance_release(safe);
  endfunction

  // Every operation older than op_safe is final, and its copy is dropped.
  function automatic void advance_release(input logic [15:0] safe);
    for (logic [15:0] seq = release_seq; seq != safe; seq++) begin
      if (!s_sent[seq]) begin
        $display("ERROR: fabric at cycle %0d: op_safe %0d passed seq %0d, which is not in flight", cycle, safe, seq);
        errors_heads++;
      end
      s_final[seq] = 1;
      if (p_store[seq])
        stores_final++;
      else if (s_results[seq] == 0)
        unanswered++;
      else
        check_load(seq);
    end
    release_seq   = safe;
    last_progress = cycle;
  endfunction

  // ==========================================================================
  // Offers, readies and generation, driven at the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    logic [15:0] base;
    base = rst_n ? op_head : 16'd0;
    while (gen_kind != GEN_NONE && gen_count < gen_limit && distance(base, gen_seq) < WINDOW + 4)
      generate_op();
    advance_cursor();
    for (int port = 0; port < 2; port++) begin
      if (!offer_pending[port])
        offer(port, base);
      op_valid[port] = offer_pending[port];
      rsp_ready[port] = ($urandom_range(99) < rsp_pct[port]);
    end
    squash_ready = (cycle - last_take_cycle >= squash_gap) && ($urandom_range(99) < squash_pct);
  end

  function automatic bit eligible(input logic [15:0] seq, input int port);
    int other;
    other = 1 - port;
    return p_gen[seq] && !s_sent[seq] && !(offer_pending[other] && offer_seq[other] == seq) &&
           p_rank[seq] <= case_now && (p_port[seq] < 0 || p_port[seq] == port);
  endfunction

  function automatic void offer(input int port, input logic [15:0] base);
    int          found;
    int          chosen;
    logic [15:0] seq;
    if (stop_sending || $urandom_range(99) >= offer_pct)
      return;
    found  = 0;
    chosen = -1;
    for (int k = 0; k < WINDOW; k++) begin
      seq = base + 16'(k);
      if (!eligible(seq, port))
        continue;
      found++;
      if (use_rank) begin
        if (chosen < 0 || p_rank[seq] < p_rank[16'(base + chosen)])
          chosen = k;
      end else if (order == ORDER_IN) begin
        if (chosen < 0)
          chosen = k;
      end else if (order == ORDER_REVERSE) begin
        chosen = k;
      end else if (chosen < 0 && $urandom_range(3) == 0) begin
        chosen = k;
        break;
      end else if ($urandom_range(found - 1) == 0) begin
        chosen = k;
      end
    end
    if (chosen < 0)
      return;
    seq = base + 16'(chosen);
    offer_pending[port] = 1;
    offer_seq[port]     = seq;
    op_data[port]       = {seq, p_opid[seq], epoch, p_store[seq], p_addr[seq], p_mask[seq], p_data[seq]};
  endfunction

endmodule
