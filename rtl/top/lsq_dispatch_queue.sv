// ============================================================================
// lsq_dispatch_queue.sv - per-port queue ahead of the crossbar
// ============================================================================

module lsq_dispatch_queue
  import lsq_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [TOP_WIDTH-1:0] push_op,
  input  logic                 pop,
  input  logic                 flush_valid,
  input  logic [15:0]          flush_seq,

  output logic [2:0]           count,
  output logic                 head_valid,
  output logic [TOP_WIDTH-1:0] head_op,
  output logic [KEY_WIDTH-1:0] head_key
);

  logic [QUEUE_DEPTH-1:0]                valid;
  logic [QUEUE_DEPTH-1:0][TOP_WIDTH-1:0] entry;
  logic [QUEUE_DEPTH-1:0]                entry_clock;
  logic [QUEUE_DEPTH-1:0]                killed;
  logic [1:0]                            head_index;
  logic [1:0]                            tail_index;
  logic                                  busy;
  logic                                  advance;
  logic [1:0]                            next_index;
  logic [KEY_WIDTH-1:0]                  key_stay;
  logic [KEY_WIDTH-1:0]                  key_move;

  // --------------------------------------------------------------------------
  // Payload, written only on push
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    // Reset opens the gate so that the payload starts from known values.
    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & (tail_index == 2'(slot))) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[slot])
    );

    logic [TOP_WIDTH-1:0] payload;

    always_ff @(posedge entry_clock[slot]) begin
      payload <= push_op;
    end

    assign entry[slot] = payload;

    assign killed[slot] = flush_valid & seq_at_or_after(entry[slot][TOP_SEQ +: 16], flush_seq);
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  // A flush leaves holes behind. A hole at the head is skipped in one cycle
  // without an offer. The head is offered in the flush cycle itself, and
  // dispatch drops it there if it is flushed.
  assign busy       = count != 3'd0;
  assign head_op    = entry[head_index];
  assign head_valid = busy & valid[head_index];
  assign advance    = pop | (busy & ~valid[head_index]);

  // --------------------------------------------------------------------------
  // Head key
  // --------------------------------------------------------------------------
  // The fields that the arbitration compares are kept in a register for the
  // entry at the head, so that they need no read through the head index.
  assign next_index = head_index + 2'd1;
  assign key_stay   = (push && tail_index == head_index) ? key_of(push_op) : key_of(entry[head_index]);
  assign key_move   = (push && tail_index == next_index) ? key_of(push_op) : key_of(entry[next_index]);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_key <= '0;
    end else if (advance) begin
      head_key <= key_move;
    end else begin
      head_key <= key_stay;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and valid bits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      valid      <= '0;
      head_index <= '0;
      tail_index <= '0;
      count      <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (push && tail_index == 2'(slot)) begin
          valid[slot] <= 1'b1;
        end else if (advance && head_index == 2'(slot)) begin
          valid[slot] <= 1'b0;
        end else begin
          valid[slot] <= valid[slot] & ~killed[slot];
        end
      end
      if (push) begin
        tail_index <= tail_index + 2'd1;
      end
      if (advance) begin
        head_index <= next_index;
      end
      count <= count + {2'b00, push} - {2'b00, advance};
    end
  end

endmodule
