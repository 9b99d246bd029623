// ============================================================================
// lsq_dispatch_head.sv - dispatch head and window bitmap
// ============================================================================

module lsq_dispatch_head
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [BANKS-1:0]       dispatch_valid,
  input  logic [BANKS-1:0][15:0] dispatch_seq,
  input  logic                   flush_valid,
  input  logic [15:0]            flush_seq,

  output logic [15:0]            head
);

  localparam int OFFSET_WIDTH = $clog2(WINDOW);
  localparam int STEP_LIMIT   = 8;
  localparam int STEP_WIDTH   = $clog2(STEP_LIMIT) + 1;

  logic [WINDOW-1:0]       done;
  logic [WINDOW-1:0]       arrived;
  logic [BANKS-1:0][OFFSET_WIDTH-1:0] offset;
  logic [BANKS-1:0][WINDOW-1:0]       bank_arrived;
  logic [WINDOW-1:0]       keep;
  logic [WINDOW-1:0]       marked;
  logic [STEP_LIMIT-1:0]   first_gap;
  logic [STEP_WIDTH-1:0]   advance;
  logic [OFFSET_WIDTH-1:0] flush_offset;
  logic                    flush_behind;
  logic                    flush_clip;

  // --------------------------------------------------------------------------
  // Operations dispatched at the last edge
  // --------------------------------------------------------------------------
  // Bit i of the bitmap stands for seq head + i. Every live operation lies
  // inside the window, so the low bits of the difference are enough.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign offset[bank]      = dispatch_seq[bank][OFFSET_WIDTH-1:0] - head[OFFSET_WIDTH-1:0];
    assign bank_arrived[bank] = {{(WINDOW - 1){1'b0}}, dispatch_valid[bank]} << offset[bank];
  end

  always_comb begin
    arrived = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      arrived = arrived | bank_arrived[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Advance over the leading run of dispatched operations
  // --------------------------------------------------------------------------
  // The head moves by at most STEP_LIMIT in a cycle, which keeps the carry
  // and the shift short. Two operations a cycle leave ample margin to catch
  // up after a hole is filled.
  assign marked    = done | arrived;
  assign first_gap = (marked[STEP_LIMIT-1:0] + {{(STEP_LIMIT - 1){1'b0}}, 1'b1}) & ~marked[STEP_LIMIT-1:0];

  always_comb begin
    advance = {&marked[STEP_LIMIT-1:0], {(STEP_WIDTH - 1){1'b0}}};
    for (int index = 0; index < STEP_LIMIT; index++) begin
      advance[STEP_WIDTH-2:0] = advance[STEP_WIDTH-2:0] | ({(STEP_WIDTH - 1){first_gap[index]}} & index[STEP_WIDTH-2:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  // A squash point at or before the head restarts the window there. A later
  // point stops the head at that point and clears the bits from it on. The
  // compares use registers only, so they run beside the advance.
  assign flush_behind = flush_valid & ~seq_older(head, flush_seq);
  assign flush_offset = flush_seq[OFFSET_WIDTH-1:0] - head[OFFSET_WIDTH-1:0];
  assign flush_clip   = flush_valid & ~flush_behind & ({{(OFFSET_WIDTH + 1 - STEP_WIDTH){1'b0}}, advance} >= {1'b0, flush_offset});

  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      keep[index] = ~flush_valid | (index < flush_offset);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      done <= '0;
    end else if (flush_behind || flush_clip) begin
      head <= flush_seq;
      done <= '0;
    end else begin
      head <= head + {{(16 - STEP_WIDTH){1'b0}}, advance};
      done <= (marked & keep) >> advance;
    end
  end

endmodule
