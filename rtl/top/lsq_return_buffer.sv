// ============================================================================
// lsq_return_buffer.sv - per-bank result entries and return credits
// ============================================================================

module lsq_return_buffer
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Bank result
  input  logic                 in_valid,
  input  logic [RSP_WIDTH-1:0] in_data,
  output logic                 rsp_credit,

  // Flush
  input  logic                 flush_valid,
  input  logic [15:0]          flush_seq,
  input  logic                 guard_valid,

  // Offer to the arbiter
  output logic                 offer_valid,
  output logic [RSP_WIDTH-1:0] offer_data,
  input  logic                 pop,

  output logic                 empty
);

  localparam int OCCUPIED_WIDTH = $clog2(RETURN_ENTRIES + 1);
  localparam int OWED_WIDTH     = $clog2(RETURN_SLOTS + 1);
  localparam int SUM_WIDTH      = OCCUPIED_WIDTH + 1;

  logic                                        head_valid;
  logic                                        head_dead;
  logic                                        head_killed;
  logic                                        head_leave;
  logic                                        head_take;
  logic [RETURN_SPARES-1:0]                    spare_valid;
  logic [RETURN_SPARES-1:0][RSP_WIDTH-1:0]     spare_data;
  logic [RETURN_SPARES*RETURN_SPARES-1:0]      spare_before;
  logic [RETURN_SPARES-1:0]                    spare_killed;
  logic [RETURN_SPARES-1:0]                    oldest;
  logic [RETURN_SPARES-1:0]                    target;
  logic                                        spare_held;
  logic [RSP_WIDTH-1:0]                        oldest_data;
  logic                                        dropped;
  logic                                        stored;
  logic                                        to_head;
  logic                                        to_spare;
  logic [OCCUPIED_WIDTH-1:0]                   occupied;
  logic [OWED_WIDTH-1:0]                       owed;
  logic                                        send;

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  // Results at or after the squash point are dropped on arrival until the
  // banks have applied the flush. Held ones are marked in the flush cycle,
  // the offer register as dead and the spares as free.
  assign dropped = in_valid & guard_valid & seq_at_or_after(in_data[RSP_WIDTH-1 -: 16], flush_seq);
  assign stored  = in_valid & ~dropped;

  assign head_killed = head_valid & flush_valid & seq_at_or_after(offer_data[RSP_WIDTH-1 -: 16], flush_seq);

  for (genvar spare = 0; spare < RETURN_SPARES; spare++) begin : g_kill
    assign spare_killed[spare] = spare_valid[spare] & flush_valid & seq_at_or_after(spare_data[spare][RSP_WIDTH-1 -: 16], flush_seq);
  end

  // --------------------------------------------------------------------------
  // Offer register
  // --------------------------------------------------------------------------
  // Every arrival is registered before it is offered, so the arbiter starts
  // from this register and never from the bank's wire. Nothing is offered in
  // the flush cycle, and a dead entry leaves on its own after it. The offer
  // register refills from the oldest spare, or from the arrival when no spare
  // is held, so it is empty only while the spares are.
  assign offer_valid = head_valid & ~head_dead & ~flush_valid;
  assign head_leave  = pop | (head_dead & ~flush_valid);
  assign head_take   = ~head_valid | head_leave;
  assign spare_held  = |spare_valid;
  assign to_head     = stored & head_take & ~spare_held;
  assign to_spare    = stored & ~to_head;

  always_comb begin
    oldest_data = '0;
    for (int spare = 0; spare < RETURN_SPARES; spare++) begin
      oldest_data = oldest_data | ({RSP_WIDTH{oldest[spare]}} & spare_data[spare]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_dead  <= 1'b0;
    end else if (head_take) begin
      head_valid <= spare_held | to_head;
      head_dead  <= 1'b0;
    end else begin
      head_dead  <= head_dead | head_killed;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      offer_data <= spare_held ? oldest_data : in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Spares
  // --------------------------------------------------------------------------
  // A free spare follows the bank output, so a stored result needs no enable
  // from the wire. Bit i * RETURN_SPARES + j of spare_before is set when
  // spare i was filled before spare j, so the offer register takes the
  // spares in arrival order.
  always_comb begin
    target = '0;
    for (int spare = RETURN_SPARES - 1; spare >= 0; spare--) begin
      if (!spare_valid[spare]) begin
        target = '0;
        target[spare] = 1'b1;
      end
    end
  end

  for (genvar spare = 0; spare < RETURN_SPARES; spare++) begin : g_oldest
    logic [RETURN_SPARES-1:0] earlier;
    for (genvar other = 0; other < RETURN_SPARES; other++) begin : g_other
      assign earlier[other] = (other != spare) & spare_valid[other] & spare_before[other * RETURN_SPARES + spare];
    end
    assign oldest[spare] = spare_valid[spare] & ~|earlier;
  end

  always_ff @(posedge clk) begin
    for (int spare = 0; spare < RETURN_SPARES; spare++) begin
      if (!spare_valid[spare]) begin
        spare_data[spare] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= '0;
    end else begin
      spare_valid <= (spare_valid & ~spare_killed & ~({RETURN_SPARES{head_take}} & oldest))
                   | ({RETURN_SPARES{to_spare}} & target);
    end
  end

  always_ff @(posedge clk) begin
    for (int spare = 0; spare < RETURN_SPARES; spare++) begin
      for (int other = 0; other < RETURN_SPARES; other++) begin
        if (to_spare && target[spare]) begin
          spare_before[other * RETURN_SPARES + spare] <= 1'b1;
          spare_before[spare * RETURN_SPARES + other] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return credits
  // --------------------------------------------------------------------------
  // Each arrival brings its credit home to owed. A credit goes back at once
  // while the entries held, together with every credit the bank may still
  // spend, fit in RETURN_ENTRIES. The rule reads registered counts and no
  // pop, so neither the port's ready nor the arbiter reaches the credit. With
  // two entries beyond RETURN_SLOTS both credits go back on arrival while the
  // results leave a cycle after they arrive.
  always_comb begin
    occupied = OCCUPIED_WIDTH'(head_valid);
    for (int spare = 0; spare < RETURN_SPARES; spare++) begin
      occupied = occupied + OCCUPIED_WIDTH'(spare_valid[spare]);
    end
  end

  assign send = (in_valid | (owed != '0))
              & (SUM_WIDTH'(occupied) + SUM_WIDTH'(RETURN_SLOTS) < SUM_WIDTH'(RETURN_ENTRIES) + SUM_WIDTH'(owed));

  always_ff @(posedge clk) begin
    if (reset) begin
      owed       <= '0;
      rsp_credit <= 1'b0;
    end else begin
      owed       <= owed + OWED_WIDTH'(in_valid) - OWED_WIDTH'(send);
      rsp_credit <= send;
    end
  end

  assign empty = ~head_valid;

endmodule
