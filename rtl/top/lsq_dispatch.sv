// ============================================================================
// lsq_dispatch.sv - port arbitration, bank credits and crossbar
// ============================================================================

module lsq_dispatch
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Configuration
  input  logic                            walk_done,
  input  logic                            mode_half,
  input  logic                            mode_hold,
  input  logic [BANKS-1:0]                bank_reset,
  input  logic [BANKS-1:0]                bank_hold_next,

  // Ports
  output logic [1:0]                      op_ready,
  input  logic [1:0]                      ingress_valid,
  input  logic [1:0]                      stage_busy,
  input  logic [1:0]                      stage_valid,
  input  logic [1:0]                      stage_wait,
  input  logic [1:0][TOP_WIDTH-1:0]       stage_op,

  // Released loads
  input  logic [1:0]                      wait_valid,
  input  logic [1:0][TOP_WIDTH-1:0]       wait_op,
  output logic [1:0]                      wait_grant,

  // Flush
  input  logic                            flush_valid,
  input  logic [15:0]                     flush_seq,

  // Banks
  input  logic [BANKS-1:0][5:0]           sq_freed,
  input  logic [BANKS-1:0][5:0]           lq_freed,
  output logic [BANKS-1:0]                bank_op_valid,
  output logic [BANKS-1:0][BOP_WIDTH-1:0] bank_op_data,

  // Stores dispatched at the last edge
  output logic [1:0]                      sent_valid,
  output logic [1:0][7:0]                 sent_opid,
  output logic [1:0][15:0]                sent_seq,

  output logic [15:0]                     head,
  output logic                            empty
);

  // Depth of the reset synchronizer in each bank
  localparam int SYNC_STAGES = 2;

  logic [1:0][2:0]                 queue_count;
  logic [1:0]                      queue_head_valid;
  logic [1:0][TOP_WIDTH-1:0]       queue_head_op;
  logic [1:0][KEY_WIDTH-1:0]       queue_head_key;
  logic [1:0]                      queue_push;
  logic [1:0]                      queue_pop;

  logic [1:0]                      queue_busy;
  logic [1:0]                      stage_go;
  logic [1:0]                      first_valid;
  logic [1:0][TOP_WIDTH-1:0]       first_op;
  logic [1:0]                      wait_first;
  logic [1:0]                      candidate_valid;
  logic [1:0][TOP_WIDTH-1:0]       candidate_op;
  logic [1:0][1:0]                 candidate_bank;
  logic [1:0]                      candidate_credit;

  logic [1:0]                      stage_chosen;
  logic [1:0][KEY_WIDTH-1:0]       first_key;
  logic [1:0][KEY_WIDTH-1:0]       wait_key;
  logic [1:0][1:0]                 first_bank;
  logic [1:0][1:0]                 wait_bank;
  logic [1:0]                      first_credit;
  logic [1:0]                      wait_credit;
  logic [1:0]                      first_flushed;
  logic [1:0]                      wait_flushed;
  logic                            older_first_first;
  logic                            older_first_wait;
  logic                            older_wait_first;
  logic                            older_wait_wait;
  logic                            same_first_first;
  logic                            same_first_wait;
  logic                            same_wait_first;
  logic                            same_wait_wait;
  logic                            port0_older;
  logic                            same_bank;
  logic [1:0]                      pick;
  logic [1:0]                      cancel;
  logic [1:0]                      candidate_flushed;

  logic [BANKS-1:0][COUNT_WIDTH-1:0] sq_credit;
  logic [BANKS-1:0][COUNT_WIDTH-1:0] lq_credit;
  logic [BANKS-1:0]                  sq_open;
  logic [BANKS-1:0]                  lq_open;
  logic [BANKS-1:0][1:0]             bank_hit;
  logic [BANKS-1:0]                  store_sent;
  logic [BANKS-1:0]                  load_sent;
  logic [BANKS-1:0][SYNC_STAGES-1:0] release_wait;

  logic [1:0][3:0]                 occupancy;
  logic                            ports_open;
  logic [BANKS-1:0][15:0]          dispatch_seq;

  function automatic logic [1:0] bank_of(input logic [KEY_WIDTH-1:0] key, input logic half);
    return half ? {1'b0, key[0]} : key[1:0];
  endfunction

  function automatic logic credit_of(input logic [KEY_WIDTH-1:0] key, input logic [1:0] bank,
                                     input logic [BANKS-1:0] store_open, input logic [BANKS-1:0] load_open);
    return key[2] ? store_open[bank] : load_open[bank];
  endfunction

  // --------------------------------------------------------------------------
  // Dispatch queues
  // --------------------------------------------------------------------------
  for (genvar port = 0; port < 2; port++) begin : g_queue
    lsq_dispatch_queue u_queue (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .push        (queue_push[port]),
      .push_op     (stage_op[port]),
      .pop         (queue_pop[port]),
      .flush_valid (flush_valid),
      .flush_seq   (flush_seq),
      .count       (queue_count[port]),
      .head_valid  (queue_head_valid[port]),
      .head_op     (queue_head_op[port]),
      .head_key    (queue_head_key[port])
    );
  end

  // --------------------------------------------------------------------------
  // Port candidates
  // --------------------------------------------------------------------------
  // The stage register bypasses an empty queue. The arbitration assumes that
  // the stage operation does not wait and is not flushed, so that it needs
  // neither the predictor read nor the flush compare. A load that waits, or
  // an operation at or after the flush point, only cancels its own dispatch.
  // Bank, credit, flush and age are found for both sources of a port and
  // chosen once the older source is known.
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign queue_busy[port]        = queue_count[port] != 3'd0;
    assign first_valid[port]       = queue_busy[port] ? queue_head_valid[port] : stage_busy[port];
    assign first_key[port]         = queue_busy[port] ? queue_head_key[port] : key_of(stage_op[port]);
    assign first_op[port]          = queue_busy[port] ? queue_head_op[port] : stage_op[port];
    assign wait_key[port]          = key_of(wait_op[port]);

    assign first_bank[port]        = bank_of(first_key[port], mode_half);
    assign wait_bank[port]         = bank_of(wait_key[port], mode_half);
    assign first_credit[port]      = credit_of(first_key[port], first_bank[port], sq_open, lq_open);
    assign wait_credit[port]       = credit_of(wait_key[port], wait_bank[port], sq_open, lq_open);
    assign first_flushed[port]     = flush_valid & seq_at_or_after(first_key[port][KEY_WIDTH-1 -: 16], flush_seq);
    assign wait_flushed[port]      = flush_valid & seq_at_or_after(wait_key[port][KEY_WIDTH-1 -: 16], flush_seq);

    assign wait_first[port]        = wait_valid[port]
                                     & (~first_valid[port] | seq_older(wait_key[port][KEY_WIDTH-1 -: 16], first_key[port][KEY_WIDTH-1 -: 16]));
    assign stage_chosen[port]      = ~wait_first[port] & ~queue_busy[port];
    assign candidate_valid[port]   = wait_valid[port] | first_valid[port];
    assign candidate_op[port]      = wait_first[port] ? wait_op[port] : first_op[port];
    assign candidate_bank[port]    = wait_first[port] ? wait_bank[port] : first_bank[port];
    assign candidate_credit[port]  = wait_first[port] ? wait_credit[port] : first_credit[port];
    assign candidate_flushed[port] = wait_first[port] ? wait_flushed[port] : first_flushed[port];
  end

  // --------------------------------------------------------------------------
  // Arbitration between the ports
  // --------------------------------------------------------------------------
  // Ages and banks of every pairing, chosen once the sources are known
  assign older_first_first = seq_older(first_key[0][KEY_WIDTH-1 -: 16], first_key[1][KEY_WIDTH-1 -: 16]);
  assign older_first_wait  = seq_older(first_key[0][KEY_WIDTH-1 -: 16], wait_key[1][KEY_WIDTH-1 -: 16]);
  assign older_wait_first  = seq_older(wait_key[0][KEY_WIDTH-1 -: 16], first_key[1][KEY_WIDTH-1 -: 16]);
  assign older_wait_wait   = seq_older(wait_key[0][KEY_WIDTH-1 -: 16], wait_key[1][KEY_WIDTH-1 -: 16]);
  assign same_first_first  = first_bank[0] == first_bank[1];
  assign same_first_wait   = first_bank[0] == wait_bank[1];
  assign same_wait_first   = wait_bank[0] == first_bank[1];
  assign same_wait_wait    = wait_bank[0] == wait_bank[1];

  always_comb begin
    case (wait_first)
      2'b00:   port0_older = older_first_first;
      2'b01:   port0_older = older_wait_first;
      2'b10:   port0_older = older_first_wait;
      default: port0_older = older_wait_wait;
    endcase
    case (wait_first)
      2'b00:   same_bank = same_first_first;
      2'b01:   same_bank = same_wait_first;
      2'b10:   same_bank = same_first_wait;
      default: same_bank = same_wait_wait;
    endcase
  end

  // Two candidates for one bank: only the older is considered.
  assign pick[0] = candidate_valid[0] & candidate_credit[0] & (~candidate_valid[1] | ~same_bank | port0_older);
  assign pick[1] = candidate_valid[1] & candidate_credit[1] & (~candidate_valid[0] | ~same_bank | ~port0_older);

  // Wait decision, late in the cycle
  assign cancel     = (stage_chosen & stage_wait) | candidate_flushed;
  assign stage_go   = stage_valid & ~stage_wait;
  assign wait_grant = pick & wait_first;

  assign queue_pop  = pick & ~wait_first & queue_busy;
  assign queue_push = stage_go & ~(pick & stage_chosen);

  // --------------------------------------------------------------------------
  // Crossbar registers
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_hit[bank][0] = pick[0] & (candidate_bank[0] == 2'(bank));
    assign bank_hit[bank][1] = pick[1] & (candidate_bank[1] == 2'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_op_valid[bank] <= 1'b0;
      end else begin
        bank_op_valid[bank] <= |(bank_hit[bank] & ~cancel);
      end
    end

    // The tag drops addr[3], which the bank knows from its position.
    always_ff @(posedge clk) begin
      if (bank_hit[bank][1]) begin
        bank_op_data[bank] <= {candidate_op[1][TOP_WIDTH-1:TOP_ADDR+1], candidate_op[1][TOP_ADDR-1:0]};
      end else begin
        bank_op_data[bank] <= {candidate_op[0][TOP_WIDTH-1:TOP_ADDR+1], candidate_op[0][TOP_ADDR-1:0]};
      end
    end
  end

  // Dispatched stores for the predictor. A store never waits, so these do
  // not depend on the predictor read.
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_valid <= '0;
    end else begin
      sent_valid <= pick & ~candidate_flushed & {candidate_op[1][TOP_STORE], candidate_op[0][TOP_STORE]};
    end
  end

  always_ff @(posedge clk) begin
    sent_opid <= {candidate_op[1][TOP_OPID +: 8], candidate_op[0][TOP_OPID +: 8]};
    sent_seq  <= {candidate_op[1][TOP_SEQ +: 16], candidate_op[0][TOP_SEQ +: 16]};
  end

  // --------------------------------------------------------------------------
  // Bank credits
  // --------------------------------------------------------------------------
  // An operation is charged when it leaves its crossbar register, so the
  // counters need nothing from this cycle's arbitration. The operation still
  // in the register is taken off before a credit is granted.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    logic chosen_store;

    // The counters keep their own copies of the crossbar valid, split by
    // kind, so that a counter placed by its bank's freed count does not wait
    // for the valid register that the dispatch head also reads.
    assign chosen_store = bank_hit[bank][1] ? candidate_op[1][TOP_STORE] : candidate_op[0][TOP_STORE];

    always_ff @(posedge clk) begin
      if (reset) begin
        store_sent[bank] <= 1'b0;
        load_sent[bank]  <= 1'b0;
      end else begin
        store_sent[bank] <= |(bank_hit[bank] & ~cancel) & chosen_store;
        load_sent[bank]  <= |(bank_hit[bank] & ~cancel) & ~chosen_store;
      end
    end

    assign sq_open[bank]      = (sq_credit[bank] != {{(COUNT_WIDTH - 1){1'b0}}, store_sent[bank]}) & (sq_credit[bank] != '0);
    assign lq_open[bank]      = (lq_credit[bank] != {{(COUNT_WIDTH - 1){1'b0}}, load_sent[bank]}) & (lq_credit[bank] != '0);
    assign dispatch_seq[bank] = bank_op_data[bank][BOP_SEQ +: 16];

    // A held bank closes through its counters, which are emptied at the edge
    // that raises the hold, so the checks read no wire from the power control.
    // In the core reset the counters stay full, because every register that a
    // pick loads is reset with them.
    //
    // The bank runs from the third edge after bank_reset falls, or the fourth
    // when its synchronizer misses the first. The counters therefore fill
    // SYNC_STAGES edges after the hold ends, so that the first operation
    // reaches the bank's input register at that fourth edge at the earliest.
    always_ff @(posedge clk) begin
      if (reset) begin
        release_wait[bank] <= '0;
      end else begin
        release_wait[bank] <= {release_wait[bank][SYNC_STAGES-2:0], bank_reset[bank]};
      end
    end

    always_ff @(posedge clk) begin
      if ((bank_hold_next[bank] || bank_reset[bank] || |release_wait[bank][SYNC_STAGES-2:0]) && !reset) begin
        sq_credit[bank] <= '0;
        lq_credit[bank] <= '0;
      end else if (bank_reset[bank] || release_wait[bank][SYNC_STAGES-1]) begin
        sq_credit[bank] <= COUNT_WIDTH'(SQ_DEPTH);
        lq_credit[bank] <= COUNT_WIDTH'(LQ_DEPTH);
      end else begin
        sq_credit[bank] <= sq_credit[bank] + sq_freed[bank] - {{(COUNT_WIDTH - 1){1'b0}}, store_sent[bank]};
        lq_credit[bank] <= lq_credit[bank] + lq_freed[bank] - {{(COUNT_WIDTH - 1){1'b0}}, load_sent[bank]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch head
  // --------------------------------------------------------------------------
  lsq_dispatch_head u_head (
    .clk            (clk),
    .reset          (reset),
    .dispatch_valid (bank_op_valid),
    .dispatch_seq   (dispatch_seq),
    .flush_valid    (flush_valid),
    .flush_seq      (flush_seq),
    .head           (head)
  );

  // --------------------------------------------------------------------------
  // Port ready
  // --------------------------------------------------------------------------
  // Every operation that is accepted, in the ingress or stage register, or
  // about to be accepted may still need a queue slot, so ready is taken away
  // early enough that none can overflow. Both ports open and close together.
  // Otherwise one port could take younger operations while the other waits,
  // and a mode change that closes both would leave a hole that never drains.
  assign occupancy[0] = {1'b0, queue_count[0]} + {3'd0, ingress_valid[0]} + {3'd0, stage_busy[0]} + {3'd0, op_ready[0]};
  assign occupancy[1] = {1'b0, queue_count[1]} + {3'd0, ingress_valid[1]} + {3'd0, stage_busy[1]} + {3'd0, op_ready[1]};

  assign ports_open = walk_done
                      & ~mode_hold
                      & (occupancy[0] < 4'(QUEUE_DEPTH))
                      & (occupancy[1] < 4'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      op_ready <= '0;
    end else begin
      op_ready <= {2{ports_open}};
    end
  end

  assign empty = (queue_count[0] == 3'd0) & (queue_count[1] == 3'd0) & ~|bank_op_valid;

endmodule
