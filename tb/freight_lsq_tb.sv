// ============================================================================
// freight_lsq_tb.sv - self-checking top-level testbench of freight_lsq
// ============================================================================

`timescale 1ns/1ps

module freight_lsq_tb;

  import lsq_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real         period_ns;
  logic        clk;
  logic        rst_n;
  logic        rst_ring_n;
  logic        clk_ring;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [1:0]         op_valid;
  logic [1:0][143:0]  op_data;
  logic               op0_ready;
  logic               op1_ready;
  logic [15:0]        op_head;
  logic [15:0]        op_safe;
  logic               rsp0_valid;
  logic               rsp1_valid;
  logic [95:0]        rsp0_data;
  logic [95:0]        rsp1_data;
  logic [1:0]         rsp_ready;
  logic               squash_valid;
  logic               squash_ready;
  logic [23:0]        squash_data;
  logic [3:0]         cache_req_valid;
  logic [3:0][119:0]  cache_req_data;
  logic [3:0]         cache_req_credit;
  logic [3:0]         cache_rsp_valid;
  logic [3:0][68:0]   cache_rsp_data;
  logic [3:0]         cache_rsp_credit;
  logic               ring_si;
  logic               ring_so;
  logic               ring_shift;
  logic               ring_capture;
  logic               ring_update;
  logic [CHAINS-1:0]  scan_out;

  freight_lsq dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_n),
    .op0_valid          (op_valid[0]),
    .op0_ready          (op0_ready),
    .op0_data           (op_data[0]),
    .op1_valid          (op_valid[1]),
    .op1_ready          (op1_ready),
    .op1_data           (op_data[1]),
    .op_head            (op_head),
    .op_safe            (op_safe),
    .rsp0_valid         (rsp0_valid),
    .rsp0_ready         (rsp_ready[0]),
    .rsp0_data          (rsp0_data),
    .rsp1_valid         (rsp1_valid),
    .rsp1_ready         (rsp_ready[1]),
    .rsp1_data          (rsp1_data),
    .squash_valid       (squash_valid),
    .squash_ready       (squash_ready),
    .squash_data        (squash_data),
    .cache0_req_valid   (cache_req_valid[0]),
    .cache0_req_data    (cache_req_data[0]),
    .cache0_req_credit  (cache_req_credit[0]),
    .cache0_rsp_valid   (cache_rsp_valid[0]),
    .cache0_rsp_data    (cache_rsp_data[0]),
    .cache0_rsp_credit  (cache_rsp_credit[0]),
    .cache1_req_valid   (cache_req_valid[1]),
    .cache1_req_data    (cache_req_data[1]),
    .cache1_req_credit  (cache_req_credit[1]),
    .cache1_rsp_valid   (cache_rsp_valid[1]),
    .cache1_rsp_data    (cache_rsp_data[1]),
    .cache1_rsp_credit  (cache_rsp_credit[1]),
    .cache2_req_valid   (cache_req_valid[2]),
    .cache2_req_data    (cache_req_data[2]),
    .cache2_req_credit  (cache_req_credit[2]),
    .cache2_rsp_valid   (cache_rsp_valid[2]),
    .cache2_rsp_data    (cache_rsp_data[2]),
    .cache2_rsp_credit  (cache_rsp_credit[2]),
    .cache3_req_valid   (cache_req_valid[3]),
    .cache3_req_data    (cache_req_data[3]),
    .cache3_req_credit  (cache_req_credit[3]),
    .cache3_rsp_valid   (cache_rsp_valid[3]),
    .cache3_rsp_data    (cache_rsp_data[3]),
    .cache3_rsp_credit  (cache_rsp_credit[3]),
    .ring_si            (ring_si),
    .ring_so            (ring_so),
    .ring_shift         (ring_shift),
    .ring_capture       (ring_capture),
    .ring_update        (ring_update),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ({CHAINS{1'b0}}),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  lsq_tb_fabric u_fabric (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_ready     ({op1_ready, op0_ready}),
    .op_head      (op_head),
    .op_safe      (op_safe),
    .rsp_valid    ({rsp1_valid, rsp0_valid}),
    .rsp_ready    (rsp_ready),
    .rsp_data     ({rsp1_data, rsp0_data}),
    .squash_valid (squash_valid),
    .squash_ready (squash_ready),
    .squash_data  (squash_data),
    .write_valid  (cache_req_valid),
    .write_data   (cache_req_data)
  );

  lsq_tb_cache u_cache (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (cache_req_valid),
    .req_data   (cache_req_data),
    .req_credit (cache_req_credit),
    .rsp_valid  (cache_rsp_valid),
    .rsp_data   (cache_rsp_data),
    .rsp_credit (cache_rsp_credit)
  );

  lsq_tb_ring u_ring (
    .clk_ring     (clk_ring),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_so      (ring_so)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test;
  int          seed;
  int          errors;
  longint      cycle;
  longint      watchdog_cycles;
  int          case_count;

  initial begin
    rst_n           = 0;
    rst_ring_n      = 0;
    errors          = 0;
    cycle           = 0;
    watchdog_cycles = 200000;
    case_count      = 0;
  end

  always @(posedge clk)
    cycle++;

  // ==========================================================================
  // Latency monitor
  // ==========================================================================

  longint      monitor_cycle;
  longint      accept_at    [65536];
  longint      result_at    [65536];
  longint      squash_at;
  bit          squash_before;

  initial begin
    monitor_cycle = 0;
    squash_at     = 0;
    squash_before = 0;
    for (int s = 0; s < 65536; s++) begin
      accept_at[s] = 0;
      result_at[s] = 0;
    end
  end

  always @(posedge clk) begin
    monitor_cycle++;
    if (op_valid[0] && op0_ready)
      accept_at[op_data[0][143:128]] = monitor_cycle;
    if (op_valid[1] && op1_ready)
      accept_at[op_data[1][143:128]] = monitor_cycle;
    if (rsp0_valid && result_at[rsp0_data[95:80]] == 0)
      result_at[rsp0_data[95:80]] = monitor_cycle;
    if (rsp1_valid && result_at[rsp1_data[95:80]] == 0)
      result_at[rsp1_data[95:80]] = monitor_cycle;
    if (squash_valid && !squash_before)
      squash_at = monitor_cycle;
    squash_before = squash_valid;
  end

  function automatic void error(input string text);
    $display("ERROR: at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_fabric.errors() + u_cache.errors + u_ring.errors;
  endfunction

  // ==========================================================================
  // Watchdog and error limit
  // ==========================================================================

  // The run stops at a falling edge, after every model has printed for the
  // rising edge, so that the verdict is the last line.
  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog: test %s still running after %0d cycles", test, watchdog_cycles);
      finish_run();
    end
    if (total_errors() > 20) begin
      $display("ERROR: stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  function automatic void finish_run();
    int total;
    u_fabric.report();
    $display("check cache links: reads %0d %0d %0d %0d, writes %0d %0d %0d %0d, %0d errors",
             u_cache.reads[0], u_cache.reads[1], u_cache.reads[2], u_cache.reads[3],
             u_cache.writes[0], u_cache.writes[1], u_cache.writes[2], u_cache.writes[3], u_cache.errors);
    $display("check ring: %0d accesses, %0d errors", u_ring.scans, u_ring.errors);
    total = total_errors();
    $display("test %s: %0d cycles, %0d errors", test, cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The reset is asserted at a random point in the clk cycle and held for
  // the given time. The next ring access starts so that its first control
  // meets clk_ring edge 3 after the release, the first edge out of reset.
  task automatic pulse_reset(input bit core, input bit ring, input real length_ns);
    #($urandom_range(999) * period_ns / 1000.0);
    if (core)
      rst_n = 0;
    if (ring)
      rst_ring_n = 0;
    #(length_ns);
    if (core)
      rst_n = 1;
    if (ring)
      rst_ring_n = 1;
    if (core)
      core_reset_shadow();
    if (ring) begin
      u_ring.sib          = '0;
      u_ring.path_cleared = 1;
    end
    repeat (2) @(posedge clk_ring);
    u_ring.abort = 0;
  endtask

  function automatic void core_reset_shadow();
    u_ring.cfg              = CFG_RESET;
    u_ring.cfg_unsure       = '0;
    u_cache.bank_in_reset[0] = 0;
    u_cache.bank_in_reset[1] = 0;
    u_cache.bank_in_reset[2] = 1;
    u_cache.bank_in_reset[3] = 1;
    u_cache.east_allowed     = 0;
    u_cache.half_applied     = 1;
    u_cache.clamped[2]       = 1;
    u_cache.clamped[3]       = 1;
  endfunction

  // ==========================================================================
  // Ring sequences
  // ==========================================================================

  task automatic expect_status(input int bit_index, input logic value, input int scans, input string what);
    for (int i = 0; i < scans; i++) begin
      u_ring.read_status();
      if (u_ring.top_read[bit_index] == value)
        return;
    end
    error($sformatf("ring: %s not seen after %0d accesses (status %b)", what, scans, u_ring.top_read[15:8]));
  endtask

  task automatic power_on_east();
    logic [7:0] next;
    next              = u_ring.cfg;
    next[CFG_CLAMP2]  = 0;
    next[CFG_CLAMP3]  = 0;
    // The clamps open at the update edge inside the access, before it returns.
    u_cache.clamped[2] = 0;
    u_cache.clamped[3] = 0;
    u_ring.write_cfg(next);
    next[CFG_HOLD0 + 2] = 0;
    next[CFG_HOLD0 + 3] = 0;
    u_ring.write_cfg(next);
    expect_status(ST_BANK_RST + 2, 1'b0, 10, "bank 2 out of reset");
    expect_status(ST_BANK_RST + 3, 1'b0, 10, "bank 3 out of reset");
    u_cache.bank_in_reset[2] = 0;
    u_cache.bank_in_reset[3] = 0;
  endtask

  // The block drains before it applies a mode, so the fabric first closes
  // every gap among the operations that it has sent.
  task automatic set_mode(input bit half);
    logic [7:0] next;
    int         order;
    int         waited;
    order          = u_fabric.order;
    u_fabric.order = ORDER_IN;
    waited         = 0;
    while (!u_fabric.contiguous() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!half)
      u_cache.east_allowed = 1;
    else
      u_cache.half_applied = 1;
    next           = u_ring.cfg;
    next[CFG_HALF] = half;
    u_ring.write_cfg(next);
    expect_status(ST_MODE_HALF, half, 200, half ? "half-capacity mode applied" : "four-bank mode applied");
    if (half)
      u_cache.east_allowed = 0;
    else
      u_cache.half_applied = 0;
    u_fabric.order = order;
  endtask

  task automatic power_off_east();
    logic [7:0] next;
    if (!u_ring.cfg[CFG_HALF])
      set_mode(1);
    expect_status(ST_DRAINED, 1'b1, 200, "drained before isolation");
    for (int link = 2; link < 4; link++)
      if (!u_cache.link_home(link))
        error($sformatf("cache link %0d has credits away before isolation", link));
    next             = u_ring.cfg;
    next[CFG_CLAMP2] = 1;
    next[CFG_CLAMP3] = 1;
    u_ring.write_cfg(next);
    u_cache.clamped[2] = 1;
    u_cache.clamped[3] = 1;
    next[CFG_HOLD0 + 2] = 1;
    next[CFG_HOLD0 + 3] = 1;
    u_cache.bank_reset(2);
    u_cache.bank_reset(3);
    u_cache.bank_in_reset[2] = 1;
    u_cache.bank_in_reset[3] = 1;
    u_ring.write_cfg(next);
    expect_status(ST_BANK_RST + 2, 1'b1, 4, "bank 2 in reset");
    expect_status(ST_BANK_RST + 3, 1'b1, 4, "bank 3 in reset");
  endtask

  // One write of the update bits, taken at once and not waited for. The
  // cache model opens clamps and enters holds before the update edge, and
  // closes clamps, leaves holds and takes the mode after the write. A mode
  // applies before the write ends, because the block must read drained in
  // the capture of the same access.
  task automatic write_update(input logic [7:0] next);
    logic [7:0] last;
    bit         captured;
    last     = u_ring.cfg;
    captured = !u_ring.path_cleared;
    for (int bank = 0; bank < 4; bank++) begin
      if (next[CFG_HOLD0 + bank] && !last[CFG_HOLD0 + bank]) begin
        u_cache.bank_reset(bank);
        u_cache.bank_in_reset[bank] = 1;
      end
    end
    for (int bank = 2; bank < 4; bank++) begin
      if (next[CFG_CLAMP2 + bank - 2] && !last[CFG_CLAMP2 + bank - 2] && !u_cache.link_home(bank))
        error($sformatf("cache link %0d has credits away before isolation", bank));
      if (!next[CFG_CLAMP2 + bank - 2])
        u_cache.clamped[bank] = 0;
    end
    if (next[CFG_HALF])
      u_cache.half_applied = 1;
    else
      u_cache.east_allowed = 1;
    u_ring.write_cfg(next);
    if (captured && !u_ring.top_read[ST_DRAINED])
      error($sformatf("ring: update bits %b written while the block is not drained", next));
    for (int bank = 0; bank < 4; bank++)
      if (!next[CFG_HOLD0 + bank])
        u_cache.bank_in_reset[bank] = 0;
    for (int bank = 2; bank < 4; bank++)
      if (next[CFG_CLAMP2 + bank - 2])
        u_cache.clamped[bank] = 1;
    if (next[CFG_HALF])
      u_cache.east_allowed = 0;
    else
      u_cache.half_applied = 0;
  endtask

  task automatic set_sib(input int bank, input bit open);
    logic [3:0] next;
    bit         completed;
    next       = u_ring.sib;
    next[bank] = open;
    u_ring.scan(u_ring.cfg, next, completed);
  endtask

  // Reset state, then the east pair's on sequence and four-bank mode.
  task automatic bring_up();
    pulse_reset(1, 1, 30.0);
    u_ring.read_status();
    power_on_east();
    set_mode(0);
    expect_status(ST_WALK_DONE, 1'b1, 10, "predictor walk done");
    wait_ports_ready();
  endtask

  task automatic wait_ports_ready();
    int waited;
    waited = 0;
    while (!(op0_ready && op1_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        error("op ports not ready after bring-up");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Completion, drain and final memory
  // ==========================================================================

  task automatic wait_complete(input longint limit);
    longint start;
    start = cycle;
    while (!u_fabric.complete()) begin
      @(posedge clk);
      if (cycle - u_fabric.last_progress > 3000 || cycle - start > limit) begin
        error($sformatf("no completion: op_head %0d, op_safe %0d, %0d ops generated, %0d loads without a result",
                        op_head, op_safe, u_fabric.gen_count, u_fabric.loads_missing()));
        @(negedge clk);
        finish_run();
      end
    end
  endtask

  // Bank segments are read through the SIBs once the block is drained.
  task automatic check_drained();
    logic [3:0] open;
    bit         completed;
    int         missing;
    expect_status(ST_DRAINED, 1'b1, 20, "drained");
    if (u_ring.top_read[ST_SQUASH])
      error("ring: squash_pending set while drained");
    open = 4'b0011;
    if (!u_ring.cfg[CFG_HOLD0 + 2] && !u_ring.cfg[CFG_CLAMP2])
      open[2] = 1;
    if (!u_ring.cfg[CFG_HOLD0 + 3] && !u_ring.cfg[CFG_CLAMP3])
      open[3] = 1;
    u_ring.scan(u_ring.cfg, open, completed);
    u_ring.read_status();
    for (int bank = 0; bank < 4; bank++)
      if (open[bank] && u_ring.segment_read[bank] != 4'b1111)
        error($sformatf("ring: bank %0d segment reads %b while drained", bank, u_ring.segment_read[bank]));
    u_ring.scan(u_ring.cfg, 4'b0000, completed);
    if (!u_cache.all_home())
      error("cache links have credits away while drained");
    missing = 0;
    foreach (u_fabric.shadow[word]) begin
      if (u_cache.read_word(word) != u_fabric.shadow[word]) begin
        if (missing < 5)
          error($sformatf("memory word %h is %h, program order gives %h", word, u_cache.read_word(word),
                          u_fabric.shadow[word]));
        missing++;
      end
    end
    if (u_fabric.stores_unwritten() != 0)
      error($sformatf("%0d stores of the program never reached the cache", u_fabric.stores_unwritten()));
    $display("check memory: %0d words written, %0d wrong", u_fabric.shadow.num(), missing);
  endtask

  task automatic finish_traffic(input longint limit);
    wait_complete(limit);
    check_drained();
  endtask

  // ==========================================================================
  // Measurement
  // ==========================================================================

  task automatic measure(input string figure, input bit count_results, input int window);
    longint first;
    longint last;
    repeat (200) @(posedge clk);
    first = count_results ? u_fabric.results : u_fabric.accepted;
    repeat (window) @(posedge clk);
    last  = count_results ? u_fabric.results : u_fabric.accepted;
    $display("FIGURE %s %0d", figure, (last - first) * 100 / window);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    watchdog_cycles = 40000;
    bring_up();
    u_fabric.expect_no_squash = 1;
    u_fabric.gen_kind         = GEN_WORKLOAD;
    u_fabric.gen_limit        = 12000;
    measure("ops_per_100_cycles", 0, 4000);
    finish_traffic(20000);
  endtask

  task automatic test_loadstream();
    watchdog_cycles = 30000;
    bring_up();
    u_fabric.expect_no_squash = 1;
    u_fabric.gen_kind         = GEN_LOADS;
    u_fabric.gen_limit        = 8000;
    measure("responses_per_100_cycles", 1, 3000);
    finish_traffic(20000);
  endtask

  // First a store and a full-cover load one cycle behind it, then a load
  // that is answered from the cache errors_before its older store arrives. The
  // accept edge is cycle 0.
  task automatic test_latency();
    watchdog_cycles = 20000;
    bring_up();
    u_fabric.add_op(0, 1, {42'h0_1000, 3'd0}, 8'hFF, 64'h0123_4567_89AB_CDEF, 8'h81, 0, 0);
    @(posedge clk);
    accept_at[1] = 0;
    result_at[1] = 0;
    u_fabric.add_op(1, 0, {42'h0_1000, 3'd0}, 8'hFF, 64'h0, 8'h01, 1, 0);
    wait_monitor(1, 0);
    $display("FIGURE forward_latency_cycles %0d", result_at[1] - accept_at[1]);
    finish_traffic(2000);

    u_fabric.add_op(3, 0, {42'h0_2001, 3'd0}, 8'h0F, 64'h0, 8'h02, 0, 0);
    repeat (40) @(posedge clk);
    accept_at[2] = 0;
    squash_at    = 0;
    u_fabric.add_op(2, 1, {42'h0_2001, 3'd0}, 8'hFF, 64'hFEDC_BA98_7654_3210, 8'h82, 1, 0);
    wait_monitor(2, 1);
    $display("FIGURE squash_latency_cycles %0d", squash_at - accept_at[2]);
    if (!u_fabric.squash_seen[3])
      error("the squash was not at load 3");
    finish_traffic(2000);
  endtask

  task automatic wait_monitor(input int seq, input bit squash);
    int waited;
    waited = 0;
    while (accept_at[seq] == 0 || (squash ? squash_at == 0 : result_at[seq] == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        error($sformatf("seq %0d: no %s within 2000 cycles", seq, squash ? "squash" : "result"));
        return;
      end
    end
  endtask

  task automatic random_traffic(input longint count, input int cycles_limit);
    u_fabric.gen_kind  = GEN_RANDOM;
    u_fabric.gen_limit = u_fabric.gen_count + count;
    finish_traffic(cycles_limit);
  endtask

  task automatic test_random();
    watchdog_cycles = 60000;
    bring_up();
    u_fabric.build_pool(12);
    u_fabric.order      = ORDER_RANDOM;
    u_fabric.offer_pct  = 80;
    u_fabric.store_pct  = 50;
    u_fabric.rsp_pct[0] = 80;
    u_fabric.rsp_pct[1] = 70;
    u_fabric.squash_pct = 60;
    u_cache.latency_min  = 1;
    u_cache.latency_max  = 8;
    u_cache.withhold_pct = 10;
    random_traffic(3000, 40000);
    $display("check random traffic: %0d squashes, %0d results discarded", u_fabric.squashes, u_fabric.discarded);
  endtask

  task automatic test_modes();
    watchdog_cycles = 80000;
    bring_up();
    u_fabric.build_pool(16);
    u_fabric.store_pct = 60;

    // Mode changes that the block must drain for
    u_fabric.gen_kind  = GEN_RANDOM;
    u_fabric.gen_limit = 100000;
    repeat (300) @(posedge clk);
    set_mode(1);
    repeat (300) @(posedge clk);
    set_mode(0);
    repeat (300) @(posedge clk);
    set_mode(1);
    u_fabric.gen_limit = u_fabric.gen_count;
    finish_traffic(10000);

    // Half-capacity rate
    u_fabric.gen_kind         = GEN_WORKLOAD;
    u_fabric.gen_limit        = u_fabric.gen_count + 4000;
    u_fabric.expect_no_squash = 1;
    measure("half_ops_per_100_cycles", 0, 2000);
    finish_traffic(20000);
    u_fabric.expect_no_squash = 0;

    // East pair off, traffic, east pair on
    power_off_east();
    u_fabric.order = ORDER_RANDOM;
    random_traffic(600, 10000);
    u_fabric.order = ORDER_IN;
    u_fabric.gen_kind  = GEN_RANDOM;
    u_fabric.gen_limit = u_fabric.gen_count + 100000;
    power_on_east();
    set_mode(0);
    repeat (300) @(posedge clk);
    u_fabric.gen_limit = u_fabric.gen_count;
    finish_traffic(10000);
    u_fabric.order = ORDER_RANDOM;
    random_traffic(600, 10000);
    $display("check modes: east links served %0d and %0d requests", u_cache.reads[2] + u_cache.writes[2],
             u_cache.reads[3] + u_cache.writes[3]);

    held_result_drain();
    hold_west_pair();
    random_traffic(400, 10000);
  endtask

  // A result waiting in a result register keeps the block from draining.
  task automatic held_result_drain();
    int waited;
    u_fabric.rsp_pct[0] = 0;
    u_fabric.rsp_pct[1] = 0;
    u_fabric.add_op(u_fabric.gen_seq, 0, {u_fabric.pool[1], 3'd0}, 8'hFF, 64'd0, 8'h01, -1, 0);
    waited = 0;
    while (!rsp0_valid && !rsp1_valid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200)
      error("no result offered for the held load");
    repeat (20) @(posedge clk);
    u_ring.read_status();
    u_ring.read_status();
    if (u_ring.top_read[ST_DRAINED])
      error("ring: drained set while a result waits in a result register");
    u_fabric.rsp_pct[0] = 100;
    u_fabric.rsp_pct[1] = 100;
    finish_traffic(2000);
  endtask

  // Banks 0 and 1 held and released while the block is drained
  task automatic hold_west_pair();
    logic [7:0] next;
    next = u_ring.cfg;
    next[CFG_HOLD0]     = 1;
    next[CFG_HOLD0 + 1] = 1;
    for (int bank = 0; bank < 2; bank++) begin
      u_cache.bank_reset(bank);
      u_cache.bank_in_reset[bank] = 1;
    end
    u_ring.write_cfg(next);
    expect_status(ST_BANK_RST, 1'b1, 4, "bank 0 in reset");
    expect_status(ST_BANK_RST + 1, 1'b1, 4, "bank 1 in reset");
    next[CFG_HOLD0]     = 0;
    next[CFG_HOLD0 + 1] = 0;
    u_ring.write_cfg(next);
    expect_status(ST_BANK_RST, 1'b0, 10, "bank 0 out of reset");
    expect_status(ST_BANK_RST + 1, 1'b0, 10, "bank 1 out of reset");
    for (int bank = 0; bank < 2; bank++)
      u_cache.bank_in_reset[bank] = 0;
    if (u_ring.top_read[ST_MODE_HALF])
      error("ring: a hold of the west pair changed the mode");
  endtask

  task automatic test_window();
    watchdog_cycles = 120000;
    bring_up();

    // Youngest first across the whole window
    u_fabric.build_pool(64);
    u_fabric.store_pct = 40;
    u_fabric.order     = ORDER_REVERSE;
    random_traffic(1500, 30000);
    $display("check window edges: %0d squashes", u_fabric.squashes);

    // Through the sequence wrap, out of order from 0xFF00 to 0x0100
    u_fabric.order     = ORDER_IN;
    u_fabric.build_pool(32);
    u_fabric.gen_kind  = GEN_RANDOM;
    u_fabric.gen_limit = 65536 + 512;
    while (u_fabric.gen_count < 65536 - 256)
      @(posedge clk);
    u_fabric.build_pool(8);
    u_fabric.order = ORDER_RANDOM;
    while (u_fabric.gen_count < 65536 + 256)
      @(posedge clk);
    u_fabric.order = ORDER_IN;
    finish_traffic(60000);
    $display("check sequence wrap: op_head %0d after %0d ops", op_head, u_fabric.gen_count);
  endtask

  task automatic test_pressure();
    watchdog_cycles = 60000;
    bring_up();
    u_fabric.build_pool(12);
    u_fabric.order     = ORDER_RANDOM;
    u_fabric.gen_kind  = GEN_RANDOM;
    u_fabric.gen_limit = 100000;

    // Results held while squashes are taken
    repeat (200) @(posedge clk);
    u_fabric.rsp_pct[0] = 0;
    u_fabric.rsp_pct[1] = 0;
    repeat (400) @(posedge clk);
    u_fabric.rsp_pct[0] = 100;
    u_fabric.rsp_pct[1] = 100;

    // Squashes held so that pending ones are replaced
    repeat (200) @(posedge clk);
    u_fabric.squash_pct = 0;
    repeat (400) @(posedge clk);
    u_fabric.squash_pct = 100;

    // Link 0 stalled under a store-heavy stream to bank 0
    repeat (200) @(posedge clk);
    for (int i = 0; i < 64; i++)
      u_fabric.pool[i][1:0] = (i % 3 == 0) ? 2'd1 : 2'd0;
    u_fabric.store_pct = 85;
    u_cache.hold[0] = 1;
    repeat (800) @(posedge clk);
    u_cache.hold[0] = 0;

    // Everything at once
    u_fabric.build_pool(12);
    u_fabric.store_pct   = 50;
    u_fabric.rsp_pct[0]  = 40;
    u_fabric.rsp_pct[1]  = 30;
    u_fabric.squash_pct  = 30;
    u_cache.withhold_pct = 40;
    u_cache.latency_max  = 12;
    repeat (2000) @(posedge clk);
    u_fabric.gen_limit = u_fabric.gen_count;
    finish_traffic(20000);
    $display("check back-pressure: %0d squashes, %0d results discarded", u_fabric.squashes, u_fabric.discarded);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic light_traffic();
    u_fabric.build_pool(12);
    u_fabric.order      = ORDER_RANDOM;
    u_fabric.offer_pct  = 60;
    u_fabric.rsp_pct[0] = 80;
    u_fabric.rsp_pct[1] = 80;
    u_fabric.squash_pct = 70;
    u_fabric.gen_kind   = GEN_RANDOM;
    u_fabric.gen_limit  = 1000000;
  endtask

  // Reset types: 1 core alone, 2 ring alone, 3 both. The access toggles the
  // reserved bit. A core reset alone lets the access go on, and the update
  // registers end at their reset values except for that bit, whose outcome
  // depends on the edge at which the update lands. A ring reset loses the
  // access.
  task automatic reset_during_transfer(input int kind, input int at_cycle);
    logic [7:0] next;
    bit         completed;
    bit         core;
    bit         ring;
    core = kind != 2;
    ring = kind != 1;
    next = u_ring.cfg ^ (8'd1 << CFG_RESERVED);
    fork
      u_ring.scan(next, u_ring.sib, completed);
      begin
        wait (u_ring.transfer_cycle == at_cycle);
        #1.0;
        if (ring)
          u_ring.abort = 1;
        pulse_reset(core, ring, 30.0);
      end
    join
    if (kind == 1) begin
      u_ring.cfg                      = CFG_RESET;
      u_ring.cfg_unsure[CFG_RESERVED] = 1;
    end else if (kind == 2 && at_cycle == u_ring.path_length() + 1) begin
      u_ring.cfg_unsure[CFG_RESERVED] = 1;
    end
    if (ring)
      u_ring.read_status();
    u_ring.read_status();
    if (core) begin
      expect_status(ST_WALK_DONE, 1'b1, 10, "predictor walk done after core reset");
      if (u_ring.top_read[14:11] != 4'b1100)
        error($sformatf("ring: bank resets read %b after core reset", u_ring.top_read[14:11]));
      if (!u_ring.top_read[ST_MODE_HALF])
        error("ring: mode_half clear after core reset");
    end
  endtask

  task automatic test_resets();
    watchdog_cycles = 200000;
    light_traffic();
    bring_up();

    // Core reset alone in mid-traffic, then traffic in the reset mode
    repeat (500) @(posedge clk);
    pulse_reset(1, 0, 30.0);
    u_ring.read_status();
    repeat (600) @(posedge clk);
    power_on_east();
    set_mode(0);
    repeat (400) @(posedge clk);
    $display("check core reset alone: %0d ops of the new program sent", u_fabric.gen_count);

    // Ring reset alone in mid-traffic: the mode and the east pair stay
    begin
      longint east;
      east = u_cache.reads[2] + u_cache.writes[2] + u_cache.reads[3] + u_cache.writes[3];
      pulse_reset(0, 1, 30.0);
      u_ring.read_status();
      if (u_ring.top_read[ST_MODE_HALF] || u_ring.top_read[14:11] != 4'b0000)
        error($sformatf("ring reset alone changed the mode or a bank reset (status %b)", u_ring.top_read[15:8]));
      repeat (600) @(posedge clk);
      if (u_cache.reads[2] + u_cache.writes[2] + u_cache.reads[3] + u_cache.writes[3] == east)
        error("no east-bank traffic after a ring reset alone");
      $display("check ring reset alone: east links served %0d requests afterwards",
               u_cache.reads[2] + u_cache.writes[2] + u_cache.reads[3] + u_cache.writes[3] - east);
    end

    // Both together in mid-traffic
    pulse_reset(1, 1, 30.0);
    u_ring.read_status();
    repeat (400) @(posedge clk);

    // A reset in each cycle of a ring access
    for (int kind = 1; kind <= 3; kind++) begin
      int length;
      length = u_ring.path_length();
      for (int at_cycle = 0; at_cycle <= length + 1; at_cycle++)
        reset_during_transfer(kind, at_cycle);
      $display("check reset in each ring cycle: %s reset, %0d cycles", kind == 1 ? "core" : kind == 2 ? "ring" : "both",
               length + 2);
    end

    // Back to four banks and finish the program
    power_on_east();
    set_mode(0);
    repeat (1000) @(posedge clk);
    u_fabric.gen_limit = u_fabric.gen_count;
    finish_traffic(20000);
  endtask

  // ==========================================================================
  // Ring updates in and just after a ring reset
  // ==========================================================================

  // Both resets and the walk, so that the block starts from half mode with
  // the east pair clamped and held.
  task automatic ring_update_start();
    pulse_reset(1, 1, 30.0);
    u_ring.read_status();
    expect_status(ST_WALK_DONE, 1'b1, 10, "predictor walk done");
  endtask

  // 60 clk cycles after the ring reset the update registers must read as
  // before it, and the block must still be in half mode with the east pair
  // held.
  task automatic ring_update_check(input string what, input int errors_before);
    repeat (60) @(posedge clk);
    u_ring.sib = '0;
    u_ring.read_status();
    if (!u_ring.top_read[ST_MODE_HALF] || u_ring.top_read[14:11] != 4'b1100)
      error($sformatf("ring: %s: mode_half %b and bank resets %b, expected 1 and 1100", what,
                      u_ring.top_read[ST_MODE_HALF], u_ring.top_read[14:11]));
    $display("check ring update %s: %0d errors", what, total_errors() - errors_before);
  endtask

  // Update at edge 1 to 4 with rst_ring_n low, the path holding a value that
  // differs from the update registers in the reserved bit.
  task automatic ring_update_in_reset(input int update_edge, input real fall_lead_ns);
    int    errors_before;
    string what;
    what          = $sformatf("at edge %0d in reset, reset %0.0f ns ahead", update_edge, fall_lead_ns);
    errors_before = total_errors();
    ring_update_start();
    u_ring.shift_cfg(CFG_RESET | (8'd1 << CFG_RESERVED));
    @(posedge clk_ring);
    fork
      begin
        #(10.0 - fall_lead_ns);
        rst_ring_n = 0;
      end
      u_ring.update_at_edge(update_edge);
    join

    // Release 30 ns after the update's edge
    #25.0;
    rst_ring_n = 1;
    ring_update_check(what, errors_before);
  endtask

  // Update at edge 1 or 2 after the release, the path cleared by the reset
  task automatic ring_update_after_reset(input int update_edge, input real fall_lead_ns, input real low_ns);
    int    errors_before;
    string what;
    what          = $sformatf("at edge %0d after release, reset %0.0f ns ahead and %0.0f ns low", update_edge,
                              fall_lead_ns, low_ns);
    errors_before = total_errors();
    ring_update_start();
    u_ring.write_cfg(CFG_RESET | (8'd1 << CFG_RESERVED));
    @(posedge clk_ring);
    #(10.0 - fall_lead_ns);
    rst_ring_n = 0;
    #(low_ns);
    rst_ring_n = 1;
    u_ring.update_at_edge(update_edge);
    ring_update_check(what, errors_before);
  endtask

  // ==========================================================================
  // A segment joining the path as its hold ends
  // ==========================================================================

  // The read must give the written update bits and bank 0's segment in
  // reset, and writing the bits back must keep the mode.
  task automatic join_check(input string what, input logic [7:0] read_back, input logic [3:0] segment,
                            input logic [7:0] expected, input int errors_before);
    if (read_back != expected)
      error($sformatf("ring: %s: update bits read %b, expected %b", what, read_back, expected));
    if (segment != 4'b0000)
      error($sformatf("ring: %s: bank 0 segment reads %b, expected its reset value 0000", what, segment));
    write_update(read_back);
    u_ring.read_status();
    u_ring.read_status();
    if (u_ring.top_read[7:0] != expected || u_ring.top_read[ST_MODE_HALF] != expected[CFG_HALF])
      error($sformatf("ring: %s: after the write-back the update bits read %b and mode_half %b", what,
                      u_ring.top_read[7:0], u_ring.top_read[ST_MODE_HALF]));
    if (u_ring.segment_read[0] != 4'b1111)
      error($sformatf("ring: %s: bank 0 segment reads %b while drained", what, u_ring.segment_read[0]));
    $display("check segment join %s: %0d errors", what, total_errors() - errors_before);
  endtask

  // hold0 set and cleared with SIB0 open, then a read whose capture, or
  // first shift, meets the clk_ring edge after the update.
  task automatic join_after_hold(input bit capture);
    logic [7:0] next;
    bit         completed;
    int         errors_before;
    string      mode;
    string      first;
    string      what;
    mode          = "four-bank";
    first         = "shift";
    if (u_ring.cfg[CFG_HALF])
      mode = "half";
    if (capture)
      first = "capture";
    what          = $sformatf("%s mode, %s at edge 1 after hold0 clears", mode, first);
    errors_before = total_errors();
    next            = u_ring.cfg;
    next[CFG_HOLD0] = 1;
    write_update(next);
    repeat (60) @(posedge clk);
    next[CFG_HOLD0] = 0;
    write_update(next);
    u_ring.scan(u_ring.cfg, u_ring.sib, completed, 0, capture, 1);
    join_check(what, u_ring.top_read[7:0], u_ring.segment_read[0], next, errors_before);
  endtask

  // A core reset clears hold0 at the first clk_ring edge; the read captures
  // at the next edge, while rst_n is still low.
  task automatic join_after_core_reset();
    logic [7:0] next;
    logic [7:0] read_back;
    logic [3:0] segment;
    bit         completed;
    int         errors_before;
    errors_before   = total_errors();
    next            = u_ring.cfg;
    next[CFG_HOLD0] = 1;
    write_update(next);
    repeat (60) @(posedge clk);
    @(negedge clk_ring);
    #2.0;
    rst_n = 0;
    @(negedge clk_ring);
    core_reset_shadow();
    u_ring.holds_cleared(4'b0001);
    u_ring.scan(CFG_RESET, u_ring.sib, completed, 0, 1, 1);
    read_back = u_ring.top_read[7:0];
    segment   = u_ring.segment_read[0];
    rst_n     = 1;
    expect_status(ST_WALK_DONE, 1'b1, 10, "predictor walk done");
    join_check("core reset clearing hold0, capture at edge 1 after", read_back, segment, CFG_RESET, errors_before);
  endtask

  // SIB0 open, half mode and then four-bank mode
  task automatic test_segment_join();
    ring_update_start();
    set_sib(0, 1);
    join_after_hold(1);
    join_after_hold(0);
    power_on_east();
    set_mode(0);
    join_after_hold(1);
    join_after_hold(0);
    join_after_core_reset();
  endtask

  // +edge=N keeps only the updates at edge N
  task automatic test_ringupdate();
    int only_edge;
    watchdog_cycles = 100000;
    if (!$value$plusargs("edge=%d", only_edge))
      only_edge = 0;
    for (int update_edge = 1; update_edge <= 4; update_edge++) begin
      if (only_edge != 0 && update_edge != only_edge)
        continue;
      ring_update_in_reset(update_edge, 2.0);
      ring_update_in_reset(update_edge, 6.0);
    end
    for (int update_edge = 1; update_edge <= 2; update_edge++) begin
      if (only_edge != 0 && update_edge != only_edge)
        continue;
      ring_update_after_reset(update_edge, 2.0, 30.0);
      ring_update_after_reset(update_edge, 6.0, 30.0);
      ring_update_after_reset(update_edge, 2.0, 35.0);
    end
    if (only_edge == 0)
      test_segment_join();
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  typedef struct {
    longint at;
    string  kind;
    string  line;
  } event_t;

  event_t      events [$];
  int          no_squash_checks [$];
  logic [63:0] case_load [longint];
  logic [63:0] case_memory [logic [41:0]];
  int          case_segments;

  function automatic bit read_case(input string path);
    int     fd;
    int     count;
    string  line;
    string  kind;
    longint at;
    event_t entry;
    events.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("case file %s not found", path));
      return 0;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0)
        continue;
      kind = "";
      count = $sscanf(line, "%d %s", at, kind);
      if (count <= 0 || line.substr(0, 0) == "#")
        continue;
      if (count != 2) begin
        error($sformatf("%s: unparsed line: %s", path, line));
        continue;
      end
      entry.at   = at;
      entry.kind = kind;
      entry.line = line;
      events.push_back(entry);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit read_expect(input string path);
    int          fd;
    int          count;
    string       line;
    string       word;
    string       mode;
    int          segment;
    int          seq;
    logic [63:0] value;
    logic [41:0] address;
    case_load.delete();
    case_memory.delete();
    case_segments = 0;
    segment       = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("expectation file %s not found", path));
      return 0;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      word = "";
      count = $sscanf(line, "%s", word);
      if (count <= 0 || word.substr(0, 0) == "#")
        continue;
      if (word == "segment") begin
        count   = $sscanf(line, "segment %d %s", segment, mode);
        case_segments = segment + 1;
      end else if (word == "load") begin
        count = $sscanf(line, "load %d %h", seq, value);
        case_load[longint'(segment) * 65536 + seq] = value;
      end else if (word == "mem") begin
        count = $sscanf(line, "mem %h %h", address, value);
        case_memory[address] = value;
      end else begin
        error($sformatf("%s: unparsed line: %s", path, line));
      end
    end
    $fclose(fd);
    return 1;
  endfunction

  // Operations of one segment go to the fabric at its start.
  task automatic load_segment(input int first, input int segment);
    int          seq;
    int          port;
    int          opid;
    string       kind;
    logic [44:0] address;
    logic [7:0]  mask;
    logic [63:0] data;
    int          count;
    longint      at;
    for (int i = first; i < events.size(); i++) begin
      if (events[i].kind == "core_reset" || events[i].kind == "both_reset")
        break;
      if (events[i].kind != "op")
        continue;
      count = $sscanf(events[i].line, "%d op %d %d %d %s %h %h %h", at, port, seq, opid, kind, address, mask, data);
      if (count != 8 || (kind != "L" && kind != "S")) begin
        error($sformatf("unparsed op: %s", events[i].line));
        continue;
      end
      u_fabric.add_op(16'(seq), kind == "S", address, mask, data, 8'(opid), port, at);
      if (kind == "L") begin
        if (case_load.exists(longint'(segment) * 65536 + seq)) begin
          u_fabric.model_valid[seq] = 1;
          u_fabric.model_value[seq] = case_load[longint'(segment) * 65536 + seq];
        end else begin
          error($sformatf("expectation file has no load %0d of segment %0d", seq, segment));
        end
      end
    end
  endtask

  task automatic apply_event(input int index, inout int segment, inout int squash_checks[$]);
    string      line;
    longint     at;
    int         first;
    int         second;
    string      word;
    int         count;
    logic [7:0] bits;
    line = events[index].line;
    case (events[index].kind)
      "op": ;
      "rsp_ready": begin
        count = $sscanf(line, "%d rsp_ready %d %d", at, first, second);
        u_fabric.rsp_pct[first] = second ? 100 : 0;
      end
      "squash_ready": begin
        count = $sscanf(line, "%d squash_ready %d", at, first);
        u_fabric.squash_pct = first ? 100 : 0;
      end
      "cache_hold": begin
        count = $sscanf(line, "%d cache_hold %d %d", at, first, second);
        u_cache.hold[first] = second != 0;
      end
      "cache_latency": begin
        count = $sscanf(line, "%d cache_latency %d %d", at, first, second);
        u_cache.latency_min = first;
        u_cache.latency_max = second;
      end
      "expect_squash": begin
        count = $sscanf(line, "%d expect_squash %d", at, first);
        squash_checks.push_back(first);
      end
      "expect_no_squash": begin
        count = $sscanf(line, "%d expect_no_squash %d", at, first);
        no_squash_checks.push_back(first);
      end
      "expect_result": begin
        count = $sscanf(line, "%d expect_result %d", at, first);
        if (u_fabric.s_results[first] == 0)
          error($sformatf("load %0d has no result by case cycle %0d", first, at));
      end
      "expect_written": begin
        count = $sscanf(line, "%d expect_written %d", at, first);
        if (!u_fabric.s_written[first])
          error($sformatf("store %0d has not reached the cache by case cycle %0d", first, at));
      end
      "core_reset", "both_reset", "ring_reset": begin
        if (events[index].kind != "ring_reset") begin
          check_squashes(squash_checks);
          pulse_reset(1, events[index].kind == "both_reset", 30.0);
          segment++;
          load_segment(index + 1, segment);
          u_ring.read_status();
          power_on_east();
          set_mode(0);
          wait_ports_ready();
        end else begin
          pulse_reset(0, 1, 30.0);
          u_ring.read_status();
        end
      end
      "mode": begin
        count = $sscanf(line, "%d mode %s", at, word);
        set_mode(word == "half");
      end
      "power_east": begin
        count = $sscanf(line, "%d power_east %s", at, word);
        if (word == "off")
          power_off_east();
        else begin
          power_on_east();
          set_mode(0);
        end
      end
      "ring_write": begin
        count = $sscanf(line, "%d ring_write %b", at, bits);
        write_update(bits);
      end
      "sib": begin
        count = $sscanf(line, "%d sib %d %d", at, first, second);
        set_sib(first, second != 0);
        u_ring.read_status();
      end
      default: error($sformatf("unknown case event: %s", line));
    endcase
  endtask

  function automatic void check_squashes(inout int squash_checks[$]);
    foreach (squash_checks[i])
      if (!u_fabric.squash_seen[squash_checks[i]])
        error($sformatf("expected squash at seq %0d not seen", squash_checks[i]));
    foreach (no_squash_checks[i])
      if (u_fabric.squash_seen[no_squash_checks[i]])
        error($sformatf("squash at seq %0d, which the case rules out", no_squash_checks[i]));
    squash_checks.delete();
    no_squash_checks.delete();
  endfunction

  task automatic run_case(input string name);
    int     index;
    int     segment;
    int     squash_checks [$];
    int     errors_before;
    int     wrong;
    longint start;
    errors_before = total_errors();
    if (!read_case({"tests/cases/", name, ".case"}) || !read_expect({"tests/cases/", name, ".expect"}))
      return;
    u_fabric.clear_counters();
    u_fabric.gen_kind   = GEN_NONE;
    u_fabric.use_rank   = 1;
    u_fabric.order      = ORDER_IN;
    u_fabric.case_now   = 0;
    u_fabric.rsp_pct[0] = 100;
    u_fabric.rsp_pct[1] = 100;
    u_fabric.squash_pct = 100;
    for (int link = 0; link < 4; link++)
      u_cache.hold[link] = 0;
    u_cache.latency_min = 2;
    u_cache.latency_max = 2;
    bring_up();
    segment = 0;
    load_segment(0, segment);
    index = 0;
    start = cycle;
    while (index < events.size()) begin
      while (index < events.size() && events[index].at <= u_fabric.case_now) begin
        apply_event(index, segment, squash_checks);
        index++;
      end
      @(posedge clk);
      u_fabric.case_now++;
    end
    u_fabric.case_now = 64'h7FFF_FFFF;
    finish_traffic(20000);
    check_squashes(squash_checks);
    if (segment + 1 != case_segments)
      error($sformatf("case has %0d segments, its expectation file %0d", segment + 1, case_segments));
    wrong = 0;
    foreach (case_memory[word])
      if (u_cache.read_word(word) != case_memory[word])
        wrong++;
    if (wrong != 0)
      error($sformatf("%0d memory words differ from the expectation file", wrong));
    case_count++;
    $display("check case %s: %0d cycles, %0d squashes, %0d errors", name, cycle - start, u_fabric.squashes,
             total_errors() - errors_before);
  endtask

  task automatic test_cases();
    int    fd;
    string line;
    string name;
    watchdog_cycles = 400000;
    fd = $fopen("tests/cases/cases.list", "r");
    if (fd == 0) begin
      error("tests/cases/cases.list not found");
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      name = "";
      if ($sscanf(line, "%s", name) != 1 || name.substr(0, 0) == "#")
        continue;
      run_case(name);
    end
    $fclose(fd);
    if (case_count == 0)
      error("no case was run");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("verbose")) begin
      u_fabric.verbose = 1;
      u_cache.verbose  = 1;
      u_ring.verbose   = 1;
    end
    $display("test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "workload":   test_workload();
      "loadstream": test_loadstream();
      "latency":    test_latency();
      "random":     test_random();
      "modes":      test_modes();
      "window":     test_window();
      "pressure":   test_pressure();
      "resets":     test_resets();
      "ringupdate": test_ringupdate();
      "cases":      test_cases();
      default:      error($sformatf("unknown test %s", test));
    endcase
    @(negedge clk);
    finish_run();
  end

endmodule
