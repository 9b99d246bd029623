// ============================================================================
// freight_lsq_power_tb.sv - east pair power-off bench, four-state
// ============================================================================

`timescale 1ns/1ps

module freight_lsq_power_tb;

  import lsq_pkg::*;

  // ==========================================================================
  // Sizes and settings
  // ==========================================================================
  localparam int          WORDS         = 64;
  localparam int          MAX_OPS       = 4096;
  localparam int          QUEUE_SLOTS   = 32;
  localparam int          CACHE_LATENCY = 4;
  localparam int          RING_BITS     = 16 + BANKS;
  localparam int          NORTH_BITS    = 1 + REQ_WIDTH + 1;
  localparam int          SOUTH_BITS    = 6 + 6 + 1 + REPORT_WIDTH + 1 + RSP_WIDTH + 1 + 1 + BANK_CHAINS;
  localparam logic [44:0] ADDR_BASE     = 45'h0A5_5A00_0000;

  // Ring writes of the integration notes, bits 7 to 0
  localparam logic [7:0]  EAST_HELD     = 8'b0110_0001;
  localparam logic [7:0]  HALF_MODE     = 8'b0000_0001;
  localparam logic [7:0]  FOUR_BANKS    = 8'b0000_0000;
  localparam logic [7:0]  EAST_CLAMPED  = 8'b0000_0111;
  localparam logic [7:0]  EAST_OFF      = 8'b0110_0111;

  // Captured top bits: drained 8, mode_half 9, bank_reset 11 to 14
  localparam logic [15:0] MASK_DRAINED  = 16'h0300;
  localparam logic [15:0] HALF_DRAINED  = 16'h0300;
  localparam logic [15:0] FOUR_DRAINED  = 16'h0100;
  localparam logic [15:0] MASK_RESET23  = 16'h6000;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                    clk;
  logic                    rst_n;
  logic                    clk_ring;
  logic                    rst_ring_n;
  logic [1:0]              op_valid;
  logic [1:0]              op_ready;
  logic [1:0][OP_WIDTH-1:0] op_data;
  logic [15:0]             op_head;
  logic [15:0]             op_safe;
  logic [1:0]              rsp_valid;
  logic [1:0]              rsp_ready;
  logic [1:0][RSP_WIDTH-1:0] rsp_data;
  logic                    squash_valid;
  logic                    squash_ready;
  logic [SQUASH_WIDTH-1:0] squash_data;
  logic [BANKS-1:0]        cache_req_valid;
  logic [BANKS-1:0][REQ_WIDTH-1:0] cache_req_data;
  logic [BANKS-1:0]        cache_req_credit;
  logic [BANKS-1:0]        cache_rsp_valid;
  logic [BANKS-1:0][CRSP_WIDTH-1:0] cache_rsp_data;
  logic [BANKS-1:0]        cache_rsp_credit;
  logic                    ring_si;
  logic                    ring_so;
  logic                    ring_shift;
  logic                    ring_capture;
  logic                    ring_update;
  logic [CHAINS-1:0]       scan_out;

  freight_lsq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .op0_valid         (op_valid[0]),
    .op0_ready         (op_ready[0]),
    .op0_data          (op_data[0]),
    .op1_valid         (op_valid[1]),
    .op1_ready         (op_ready[1]),
    .op1_data          (op_data[1]),
    .op_head           (op_head),
    .op_safe           (op_safe),
    .rsp0_valid        (rsp_valid[0]),
    .rsp0_ready        (rsp_ready[0]),
    .rsp0_data         (rsp_data[0]),
    .rsp1_valid        (rsp_valid[1]),
    .rsp1_ready        (rsp_ready[1]),
    .rsp1_data         (rsp_data[1]),
    .squash_valid      (squash_valid),
    .squash_ready      (squash_ready),
    .squash_data       (squash_data),
    .cache0_req_valid  (cache_req_valid[0]),
    .cache0_req_data   (cache_req_data[0]),
    .cache0_req_credit (cache_req_credit[0]),
    .cache0_rsp_valid  (cache_rsp_valid[0]),
    .cache0_rsp_data   (cache_rsp_data[0]),
    .cache0_rsp_credit (cache_rsp_credit[0]),
    .cache1_req_valid  (cache_req_valid[1]),
    .cache1_req_data   (cache_req_data[1]),
    .cache1_req_credit (cache_req_credit[1]),
    .cache1_rsp_valid  (cache_rsp_valid[1]),
    .cache1_rsp_data   (cache_rsp_data[1]),
    .cache1_rsp_credit (cache_rsp_credit[1]),
    .cache2_req_valid  (cache_req_valid[2]),
    .cache2_req_data   (cache_req_data[2]),
    .cache2_req_credit (cache_req_credit[2]),
    .cache2_rsp_valid  (cache_rsp_valid[2]),
    .cache2_rsp_data   (cache_rsp_data[2]),
    .cache2_rsp_credit (cache_rsp_credit[2]),
    .cache3_req_valid  (cache_req_valid[3]),
    .cache3_req_data   (cache_req_data[3]),
    .cache3_req_credit (cache_req_credit[3]),
    .cache3_rsp_valid  (cache_rsp_valid[3]),
    .cache3_rsp_data   (cache_rsp_data[3]),
    .cache3_rsp_credit (cache_rsp_credit[3]),
    .ring_si           (ring_si),
    .ring_so           (ring_so),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Random numbers and error reporting
  // ==========================================================================
  logic [31:0] rng;
  int          errors;
  int          x_reports;
  string       phase;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic logic [4095:0] fill(input bit random_fill);
    logic [4095:0] value;
    value = '0;
    if (random_fill) begin
      for (int index = 0; index < 128; index++) begin
        value[index * 32 +: 32] = random32();
      end
    end
    return value;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %t [%s] %s", $realtime, phase, message);
    end
  endfunction

  function automatic void note_x(input string name);
    x_reports++;
    if (x_reports <= 20) begin
      $display("ERROR: %t [%s] unknown value in always-on state dut.%s", $realtime, phase, name);
    end
  endfunction

  `include "power_state.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    clk_ring = 1'b0;
    #3.7;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Operations in program order
  // ==========================================================================
  // Port p carries only words with bit 2 equal to p, so the two ports never
  // touch the same word and program-order traffic raises no squash.
  logic [OP_WIDTH-1:0] op_word     [MAX_OPS];
  logic [63:0]         op_expected [MAX_OPS];
  bit                  op_load     [MAX_OPS];
  bit                  op_answered [MAX_OPS];
  int                  port_seq    [2][MAX_OPS];
  int                  port_count  [2];
  int                  port_next   [2];
  logic [63:0]         model_memory [WORDS];
  int                  generated;
  int                  loads;
  int                  answered;

  function automatic logic [63:0] byte_mask(input logic [7:0] mask);
    logic [63:0] bits;
    for (int lane = 0; lane < 8; lane++) begin
      bits[lane * 8 +: 8] = {8{mask[lane]}};
    end
    return bits;
  endfunction

  function automatic logic [63:0] initial_word(input int word);
    return {8'hC0, 8'(word), 16'h5EED, 24'h0, 8'(~word)};
  endfunction

  // Adds count operations, stores with the given share in percent
  task automatic add_ops(input int count, input int store_percent);
    logic [5:0]  word;
    logic [7:0]  mask;
    logic [63:0] data;
    logic        store;
    logic [44:0] addr;
    int          port;
    int          seq;
    for (int index = 0; index < count; index++) begin
      seq   = generated;
      port  = random32() % 2;
      word  = random32();
      word[2] = port[0];
      mask  = random32();
      if (mask == 0) begin
        mask = 8'hFF;
      end
      data  = {random32(), random32()};
      store = (random32() % 100) < store_percent;
      addr  = ADDR_BASE | (45'(word) << 3);
      op_word[seq] = {16'(seq), 8'(random32()), 2'b00, store, addr, mask, data};
      op_load[seq] = !store;
      op_answered[seq] = 1'b0;
      if (store) begin
        model_memory[word] = (model_memory[word] & ~byte_mask(mask)) | (data & byte_mask(mask));
        op_expected[seq] = '0;
      end else begin
        op_expected[seq] = model_memory[word] & byte_mask(mask);
        loads++;
      end
      port_seq[port][port_count[port]] = seq;
      port_count[port]++;
      generated++;
    end
  endtask

  // ==========================================================================
  // Fabric
  // ==========================================================================
  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      int seq;
      if (!rst_n) begin
        op_valid[port] <= 1'b0;
      end else begin
        if (op_valid[port] && op_ready[port]) begin
          port_next[port]++;
        end
        if (port_next[port] < port_count[port]) begin
          seq = port_seq[port][port_next[port]];
          op_valid[port] <= 16'(seq - op_head) < WINDOW;
          op_data[port]  <= op_word[seq];
        end else begin
          op_valid[port] <= 1'b0;
        end
      end
    end
  end

  // Results, with random back-pressure
  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      int                   seq;
      logic [63:0]          expected;
      logic [RSP_WIDTH-1:0] result;
      result = port ? rsp_data[1] : rsp_data[0];
      if (rst_n && rsp_valid[port] && rsp_ready[port]) begin
        seq = result[95:80];
        if ((^result) === 1'bx) begin
          fail($sformatf("rsp%0d_data unknown while valid: %h", port, result));
        end else if (seq >= generated || !op_load[seq] || op_answered[seq]) begin
          fail($sformatf("rsp%0d for seq %0d, which is not a load in flight", port, seq));
        end else begin
          op_answered[seq] = 1'b1;
          answered++;
          expected = op_expected[seq];
          if (result !== {op_word[seq][143:128], op_word[seq][127:120], op_word[seq][71:64], expected}) begin
            fail($sformatf("rsp%0d seq %0d reads %h, expected data %h", port, seq, result[63:0], expected));
          end
        end
      end
      rsp_ready[port] <= (random32() % 8) != 0;
    end
    if (rst_n && squash_valid) begin
      fail($sformatf("squash at seq %0d in program-order traffic", squash_data[23:8]));
    end
  end

  assign squash_ready = 1'b1;

  // ==========================================================================
  // Cache, one memory behind four credit links
  // ==========================================================================
  logic [63:0]            cache_memory [WORDS];
  logic [REQ_WIDTH-1:0]   request_queue  [BANKS][QUEUE_SLOTS];
  longint                 request_time   [BANKS][QUEUE_SLOTS];
  logic [CRSP_WIDTH-1:0]  response_queue [BANKS][QUEUE_SLOTS];
  int                     request_count  [BANKS];
  int                     response_count [BANKS];
  int                     response_credits [BANKS];
  longint                 cycle;

  always @(posedge clk) begin
    cycle++;
    for (int link = 0; link < BANKS; link++) begin
      logic [REQ_WIDTH-1:0] request;
      int                   word;
      cache_req_credit[link] <= 1'b0;
      cache_rsp_valid[link]  <= 1'b0;
      if (!rst_n) begin
        request_count[link]    = 0;
        response_count[link]   = 0;
        response_credits[link] = RSP_CREDITS;
      end else begin
        // Arrivals
        if (cache_req_valid[link] === 1'b1) begin
          if ((^cache_req_data[link]) === 1'bx) begin
            fail($sformatf("cache%0d request unknown: %h", link, cache_req_data[link]));
          end else if (request_count[link] == QUEUE_SLOTS) begin
            fail($sformatf("cache%0d request queue overflow", link));
          end else begin
            request_queue[link][request_count[link]] = cache_req_data[link];
            request_time[link][request_count[link]]  = cycle;
            request_count[link]++;
          end
        end
        if (cache_rsp_credit[link] === 1'b1) begin
          response_credits[link]++;
          if (response_credits[link] > RSP_CREDITS) begin
            fail($sformatf("cache%0d response credit above %0d", link, RSP_CREDITS));
          end
        end

        // Service in order, one request a cycle
        if (request_count[link] > 0 && cycle - request_time[link][0] >= CACHE_LATENCY) begin
          request = request_queue[link][0];
          for (int slot = 1; slot < QUEUE_SLOTS; slot++) begin
            request_queue[link][slot - 1] = request_queue[link][slot];
            request_time[link][slot - 1]  = request_time[link][slot];
          end
          request_count[link]--;
          word = request[82:77];
          if (request[118:77] != ((ADDR_BASE >> 3) | 42'(word))) begin
            fail($sformatf("cache%0d request to unknown word %h", link, request[118:77]));
          end else if (request[119]) begin
            cache_memory[word] = (cache_memory[word] & ~byte_mask(request[76:69]))
                               | (request[68:5] & byte_mask(request[76:69]));
          end else if (response_count[link] == QUEUE_SLOTS) begin
            fail($sformatf("cache%0d response queue overflow", link));
          end else begin
            response_queue[link][response_count[link]] = {request[4:0], cache_memory[word]};
            response_count[link]++;
          end
          cache_req_credit[link] <= 1'b1;
        end

        // Responses against credits
        if (response_count[link] > 0 && response_credits[link] > 0) begin
          cache_rsp_valid[link] <= 1'b1;
          cache_rsp_data[link]  <= response_queue[link][0];
          for (int slot = 1; slot < QUEUE_SLOTS; slot++) begin
            response_queue[link][slot - 1] = response_queue[link][slot];
          end
          response_count[link]--;
          response_credits[link]--;
        end
      end
    end
  end

  // ==========================================================================
  // Configuration ring, every SIB closed
  // ==========================================================================
  logic [7:0]  ring_config;
  logic [15:0] ring_read;

  // One pass: capture, shift the 20-bit path, update. The SIB bits are
  // written 0, so the path stays 20 bits long.
  task automatic ring_access(input logic [7:0] config_bits);
    logic [RING_BITS-1:0] read_bits;
    @(negedge clk_ring);
    ring_capture = 1'b1;
    for (int position = 0; position < RING_BITS; position++) begin
      @(negedge clk_ring);
      ring_capture        = 1'b0;
      read_bits[position] = ring_so;
      ring_si             = (position >= BANKS && position < BANKS + 8) ? config_bits[position - BANKS] : 1'b0;
      ring_shift          = 1'b1;
    end
    @(negedge clk_ring);
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_read   = read_bits[RING_BITS-1:BANKS];
    if (ring_read[7:0] !== ring_config) begin
      fail($sformatf("ring reads configuration %b, expected %b", ring_read[7:0], ring_config));
    end
    ring_config = config_bits;
  endtask

  // Reads until the captured bits under mask equal value
  task automatic ring_wait(input logic [15:0] mask, input logic [15:0] value, input string what);
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_access(ring_config);
      if ((ring_read & mask) === value) begin
        return;
      end
    end
    fail($sformatf("ring never read %s", what));
  endtask

  task automatic wait_drained(input logic half);
    ring_wait(MASK_DRAINED, half ? HALF_DRAINED : FOUR_DRAINED, half ? "drained in half mode" : "drained with four banks");
  endtask

  // ==========================================================================
  // VDD_SW
  // ==========================================================================
  bit    rail_off;
  bit    random_start;
  string bad_clamp;

  // The bank shells turn every east output unknown while rail_off is set.
  task automatic remove_rail();
    // A broken clamp group for the failing run
    if (bad_clamp == "u_iso2_north") begin
      force dut.u_iso2_north.pass = 1'b1;
    end else if (bad_clamp == "u_iso2_south") begin
      force dut.u_iso2_south.pass = 1'b1;
    end else if (bad_clamp == "u_iso3_north") begin
      force dut.u_iso3_north.pass = 1'b1;
    end else if (bad_clamp == "u_iso3_south") begin
      force dut.u_iso3_south.pass = 1'b1;
    end else if (bad_clamp != "") begin
      fail($sformatf("unknown clamp group %s", bad_clamp));
    end
    rail_off = 1'b1;
    #0.001;

    if (dut.bank_north_raw[2] !== {NORTH_BITS{1'bx}} || dut.bank_north_raw[3] !== {NORTH_BITS{1'bx}}
        || dut.bank_south_raw[2] !== {SOUTH_BITS{1'bx}} || dut.bank_south_raw[3] !== {SOUTH_BITS{1'bx}}) begin
      fail("east bank outputs did not all go unknown, the rail removal is not modelled");
    end
  endtask

  // The deposit is settled before the clocks run, because the pair comes
  // back with its reset asserted and its clock-gate latches transparent.
  task automatic restore_rail();
    deposit_east(random_start);
    settle_east();
    rail_off = 1'b0;
  endtask

  // ==========================================================================
  // Unknown values at the outputs and in always-on state
  // ==========================================================================
  int  checked_cycles;
  bit  checking;

  function automatic void check_outputs();
    if ((^op_ready) === 1'bx)         fail("op0_ready or op1_ready unknown");
    if ((^op_head) === 1'bx)          fail("op_head unknown");
    if ((^op_safe) === 1'bx)          fail("op_safe unknown");
    if ((^rsp_valid) === 1'bx)        fail("rsp0_valid or rsp1_valid unknown");
    if ((^rsp_data) === 1'bx)         fail("rsp0_data or rsp1_data unknown");
    if ((^squash_valid) === 1'bx)     fail("squash_valid unknown");
    if ((^squash_data) === 1'bx)      fail("squash_data unknown");
    if ((^ring_so) === 1'bx)          fail("ring_so unknown");
    if ((^scan_out) === 1'bx)         fail("scan_out unknown");
    for (int link = 0; link < BANKS; link++) begin
      if ((^cache_req_valid[link]) === 1'bx)  fail($sformatf("cache%0d_req_valid unknown", link));
      if ((^cache_req_data[link]) === 1'bx)   fail($sformatf("cache%0d_req_data unknown", link));
      if ((^cache_rsp_credit[link]) === 1'bx) fail($sformatf("cache%0d_rsp_credit unknown", link));
    end
    if (rail_off) begin
      if ({cache_req_valid[3:2], cache_req_data[3], cache_req_data[2], cache_rsp_credit[3:2]} !== {(2 * NORTH_BITS){1'b0}}) begin
        fail("a clamped cache output of the east pair is not 0");
      end
      if (dut.bank_south[2] !== {SOUTH_BITS{1'b0}} || dut.bank_south[3] !== {SOUTH_BITS{1'b0}}) begin
        fail("a clamped south output of the east pair is not 0");
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      int found;
      check_outputs();
      found = check_always_on();
      if (checked_cycles % 32 == 0) begin
        found += check_always_on_memories();
      end
      errors += found;
      checked_cycles++;
      if (errors > 500) begin
        finish(1'b1);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic run_traffic(input int count, input int store_percent);
    int target;
    add_ops(count, store_percent);
    target = loads;
    for (int wait_cycle = 0; answered < target; wait_cycle++) begin
      @(posedge clk);
      if (wait_cycle > 50 * count + 2000) begin
        fail($sformatf("only %0d of %0d loads answered", answered, target));
        return;
      end
    end
    $display("%t [%s] %0d operations, %0d loads answered in all", $realtime, phase, count, answered);
  endtask

  task automatic compare_memory();
    for (int word = 0; word < WORDS; word++) begin
      if (cache_memory[word] !== model_memory[word]) begin
        fail($sformatf("cache word %0d holds %h, expected %h", word, cache_memory[word], model_memory[word]));
      end
    end
  endtask

  task automatic finish(input bit completed);
    if (!completed) begin
      fail("watchdog expired");
    end
    $display("checked %0d cycles, %0d always-on flops and latches (%0d bits), %0d always-on memories",
             checked_cycles, ALWAYS_ON_FLOPS, ALWAYS_ON_BITS, ALWAYS_ON_MEMORIES);
    if (errors == 0 && completed) begin
      $display("POWER PASS");
      $finish;
    end
    $display("POWER FAIL (%0d errors)", errors);
    $fatal(1, "power-off bench failed");
  endtask

  initial begin
    int seed;
    bit on_again;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bad_clamp=%s", bad_clamp)) begin
      bad_clamp = "";
    end
    rng            = 32'h9E37_79B9 ^ seed;
    errors         = 0;
    x_reports      = 0;
    generated      = 0;
    loads          = 0;
    answered       = 0;
    cycle          = 0;
    checked_cycles = 0;
    checking       = 1'b0;
    rail_off       = 1'b0;
    phase          = "reset";
    port_count     = '{0, 0};
    port_next      = '{0, 0};
    ring_config    = EAST_OFF;
    ring_si        = 1'b0;
    ring_shift     = 1'b0;
    ring_capture   = 1'b0;
    ring_update    = 1'b0;
    rsp_ready      = '0;
    op_valid       = '0;
    op_data        = '0;
    cache_rsp_data = '0;
    $timeformat(-9, 1, " ns", 10);
    for (int word = 0; word < WORDS; word++) begin
      model_memory[word] = initial_word(word);
      cache_memory[word] = initial_word(word);
    end

    // Power-up state, all zero unless random, then both resets for 40 ns
    random_start = $test$plusargs("random_start");
    deposit_always_on(random_start);
    deposit_east(random_start);
    rst_n      = 1'b0;
    rst_ring_n = 1'b0;
    settle_always_on();
    settle_east();
    #40;
    rst_n      = 1'b1;
    rst_ring_n = 1'b1;
    checking   = 1'b1;

    // Four banks in use
    phase = "on sequence";
    wait (op_ready === 2'b11);
    ring_access(EAST_HELD);
    ring_access(HALF_MODE);
    ring_wait(MASK_RESET23, 16'h0000, "banks 2 and 3 out of reset");
    ring_access(FOUR_BANKS);
    wait_drained(1'b0);

    phase = "four banks";
    run_traffic(250, 60);

    // East off sequence
    phase = "off sequence";
    ring_access(HALF_MODE);
    wait_drained(1'b1);
    ring_access(EAST_CLAMPED);
    ring_access(EAST_OFF);
    remove_rail();

    phase = "east off";
    run_traffic(300, 60);
    wait_drained(1'b1);
    compare_memory();

    // East on sequence
    on_again = !$test$plusargs("off_only");
    if (on_again) begin
      phase = "on again";
      restore_rail();
      ring_access(EAST_HELD);
      ring_access(HALF_MODE);
      ring_wait(MASK_RESET23, 16'h0000, "banks 2 and 3 out of reset");
      ring_access(FOUR_BANKS);
      wait_drained(1'b0);

      phase = "four banks again";
      run_traffic(250, 60);
      wait_drained(1'b0);
      compare_memory();
    end

    finish(1'b1);
  end

  // Watchdog
  initial begin
    #20000;
    phase = "watchdog";
    finish(1'b0);
  end

endmodule
