// ============================================================================
// lsq_order_control.sv - report pick, squash, flush, epoch and safe head
// ============================================================================

module lsq_order_control
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  // Bank reports
  input  logic [BANKS-1:0]                   report_valid,
  input  logic [BANKS-1:0][REPORT_WIDTH-1:0] report_data,

  // Squash port
  output logic                               squash_valid,
  input  logic                               squash_ready,
  output logic [SQUASH_WIDTH-1:0]            squash_data,

  // Flush to every stage
  output logic                               flush_valid,
  output logic [15:0]                        flush_seq,
  output logic                               guard_valid,

  // Epoch check
  output logic [1:0]                         epoch,
  output logic [15:0]                        recorded_seq,

  // Predictor training
  output logic                               train_valid,
  output logic [7:0]                         train_load_opid,
  output logic [7:0]                         train_store_opid,

  // Safe head
  input  logic [15:0]                        head,
  output logic [15:0]                        op_safe
);

  logic [BANKS-1:0]                          held_valid;
  logic [BANKS-1:0][REPORT_WIDTH-1:0]        held_data;
  logic [BANKS-1:0][15:0]                    report_seq;
  logic [BANKS-1:0]                          oldest;
  logic [BANKS-1:0][BANKS-1:0]               older_pair;
  logic [BANKS-1:0]                          acceptable;
  logic [BANKS-1:0]                          pick;
  logic                                      take;
  logic [REPORT_WIDTH-1:0]                   picked;
  logic [15:0]                               picked_seq;
  logic [1:0]                                guard_count;

  logic [SAFE_LAG-1:0][15:0]       safe_stage;
  logic [SAFE_LAG-1:0][15:0]       safe_input;
  logic [BANKS-1:0]                report_below;
  logic [BANKS-1:0][BANKS-1:0]     beaten;
  logic [SAFE_LAG-1:0][15:0]       safe_shift;
  logic [SAFE_LAG-1:0][15:0]       safe_flushed;

  // --------------------------------------------------------------------------
  // Report registers (cycle 5)
  // --------------------------------------------------------------------------
  // Each report is registered where it arrives, so that the sequence compares
  // of the pick start from flops and not after the wire from the east banks.
  // The data loads only with its valid, because a bank's report data has no
  // reset and is unknown after power-on once its clamp opens.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else begin
      held_valid <= report_valid;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_held
    always_ff @(posedge clk) begin
      if (report_valid[bank]) begin
        held_data[bank] <= report_data[bank];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Oldest report of the four banks
  // --------------------------------------------------------------------------
  // A load sits in one bank only, so one compare serves a pair. A report
  // must be older than a pending squash, and during the flush guard it must
  // be older than the latest squash point.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_report
    assign report_seq[bank] = held_data[bank][REPORT_WIDTH-1 -: 16];

    for (genvar other = 0; other < BANKS; other++) begin : g_other
      if (other > bank) begin : g_compare
        assign older_pair[bank][other] = seq_older(report_seq[bank], report_seq[other]);
      end else if (other < bank) begin : g_mirror
        assign older_pair[bank][other] = ~older_pair[other][bank];
      end else begin : g_self
        assign older_pair[bank][other] = 1'b1;
      end
      assign beaten[bank][other] = (other != bank) & held_valid[other] & ~older_pair[bank][other];
    end

    assign oldest[bank]     = held_valid[bank] & ~|beaten[bank];
    assign acceptable[bank] = (~squash_valid | seq_older(report_seq[bank], squash_data[SQUASH_WIDTH-1 -: 16]))
                              & ~(guard_valid & seq_at_or_after(report_seq[bank], flush_seq));
    assign report_below[bank] = seq_older(report_seq[bank], safe_stage[SAFE_LAG-2]);
  end

  assign pick = oldest & acceptable;
  assign take = |pick;

  always_comb begin
    picked = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      picked = picked | ({REPORT_WIDTH{pick[bank]}} & held_data[bank]);
    end
  end

  assign picked_seq = picked[REPORT_WIDTH-1 -: 16];

  // --------------------------------------------------------------------------
  // Squash, flush and training registers (cycle 6)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      squash_valid     <= 1'b0;
      squash_data      <= '0;
      flush_valid      <= 1'b0;
      flush_seq        <= '0;
      train_load_opid  <= '0;
      train_store_opid <= '0;
    end else begin
      squash_valid <= take | (squash_valid & ~squash_ready);
      flush_valid  <= take;
      if (take) begin
        squash_data      <= picked[REPORT_WIDTH-1 -: SQUASH_WIDTH];
        flush_seq        <= picked_seq;
        train_load_opid  <= picked[15:8];
        train_store_opid <= picked[7:0];
      end
    end
  end

  assign train_valid = flush_valid;

  // Flush guard
  always_ff @(posedge clk) begin
    if (reset) begin
      guard_count <= '0;
    end else if (take) begin
      guard_count <= 2'(FLUSH_GUARD);
    end else if (guard_count != 2'd0) begin
      guard_count <= guard_count - 2'd1;
    end
  end

  assign guard_valid = guard_count != 2'd0;

  // --------------------------------------------------------------------------
  // Epoch and recorded point
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch        <= '0;
      recorded_seq <= '0;
    end else if (squash_valid && squash_ready) begin
      epoch        <= epoch + 2'd1;
      recorded_seq <= squash_data[SQUASH_WIDTH-1 -: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Safe head delay line
  // --------------------------------------------------------------------------
  // Only the output stage must show a new squash point in the flush cycle
  // itself, so only its input is lowered at the edge that loads the flush
  // register, with one compare per bank made ahead of the pick. Every stage,
  // the first one on the head as well, is lowered from the flush register at
  // the next edge, when the head itself has not been lowered yet.
  for (genvar stage = 0; stage < SAFE_LAG; stage++) begin : g_safe
    if (stage == 0) begin : g_head
      assign safe_shift[stage] = head;
    end else begin : g_stage
      assign safe_shift[stage] = safe_stage[stage - 1];
    end

    assign safe_flushed[stage] = (flush_valid && seq_older(flush_seq, safe_shift[stage])) ? flush_seq : safe_shift[stage];

    if (stage == SAFE_LAG - 1) begin : g_output
      assign safe_input[stage] = |(pick & report_below) ? picked_seq : safe_flushed[stage];
    end else begin : g_inner
      assign safe_input[stage] = safe_flushed[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      safe_stage <= '0;
    end else begin
      safe_stage <= safe_input;
    end
  end

  assign op_safe = safe_stage[SAFE_LAG-1];

endmodule
