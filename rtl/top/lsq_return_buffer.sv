// ============================================================================
// lsq_return_buffer.sv - per-bank result slots and return credits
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
  output logic                 offer_dead,
  output logic [RSP_WIDTH-1:0] offer_data,
  input  logic                 pop,

  output logic                 empty
);

  logic [RETURN_SLOTS-1:0]                valid;
  logic [RETURN_SLOTS-1:0][RSP_WIDTH-1:0] slot_data;
  logic [RETURN_SLOTS-1:0]                killed;
  logic [RETURN_SLOTS-1:0]                target;
  logic [RETURN_SLOTS-1:0]                popped;
  logic [RETURN_SLOTS-1:0]                slot_freed;
  logic                                   dropped;
  logic                                   drop_credit;
  logic                                   held;
  logic                                   first_slot;
  logic                                   slot1_older;
  logic                                   bypass;
  logic                                   stored;
  logic [1:0]                             freed;
  logic [1:0]                             owed;
  logic [2:0]                             total;

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  // Results at or after the squash point are dropped on arrival until the
  // banks have applied the flush, and held ones are removed in the flush
  // cycle.
  assign dropped = in_valid & guard_valid & seq_at_or_after(in_data[RSP_WIDTH-1 -: 16], flush_seq);

  for (genvar slot = 0; slot < RETURN_SLOTS; slot++) begin : g_slot
    assign killed[slot] = valid[slot] & flush_valid & seq_at_or_after(slot_data[slot][RSP_WIDTH-1 -: 16], flush_seq);
  end

  // --------------------------------------------------------------------------
  // Offer, bypassed when no slot is held
  // --------------------------------------------------------------------------
  // No sequence compare on the bank result may reach the arbiter, because it
  // follows a wire across the die. During the guard an arrival is therefore
  // stored and offered a cycle later, and the bypass never needs the flush.
  // A dead slot is discarded by the arbiter instead of loaded.
  assign held        = |valid;
  assign first_slot  = valid[0] & (~valid[1] | ~slot1_older);
  assign offer_valid = held | (in_valid & ~guard_valid);
  assign offer_dead  = held & |(killed & {~first_slot, first_slot});

  always_comb begin
    if (!held) begin
      offer_data = in_data;
    end else if (first_slot) begin
      offer_data = slot_data[0];
    end else begin
      offer_data = slot_data[1];
    end
  end

  assign popped[0] = pop & first_slot;
  assign popped[1] = pop & held & ~first_slot;
  assign bypass    = pop & ~held;
  assign stored    = in_valid & ~dropped & ~bypass;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  // A free slot follows the bank output, so a stored result needs no enable
  // from the late pop. The credits guarantee a free slot for every arrival.
  assign target[0] = ~valid[0];
  assign target[1] = valid[0] & ~valid[1];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RETURN_SLOTS; slot++) begin
      if (!valid[slot]) begin
        slot_data[slot] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~killed & ~popped) | ({RETURN_SLOTS{stored}} & target);
    end
  end

  // Slot order, found when a result is stored beside a held one
  always_ff @(posedge clk) begin
    if (reset) begin
      slot1_older <= 1'b0;
    end else if (stored && target[1]) begin
      slot1_older <= seq_older(in_data[RSP_WIDTH-1 -: 16], slot_data[0][RSP_WIDTH-1 -: 16]);
    end else if (stored) begin
      slot1_older <= ~seq_older(in_data[RSP_WIDTH-1 -: 16], slot_data[1][RSP_WIDTH-1 -: 16]);
    end
  end

  // --------------------------------------------------------------------------
  // Return credits, one pulse per freed slot
  // --------------------------------------------------------------------------
  // A dropped arrival is counted a cycle late from a register, because its
  // sequence compare follows a wire across the die. The bank and this buffer
  // share RETURN_SLOTS credits, so freed and total never exceed 2 and owed
  // never exceeds 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_credit <= 1'b0;
    end else begin
      drop_credit <= dropped;
    end
  end

  assign slot_freed = killed | popped;
  assign freed      = {1'b0, slot_freed[0]} + {1'b0, slot_freed[1]} + {1'b0, bypass} + {1'b0, drop_credit};
  assign total      = {1'b0, owed} + {1'b0, freed};

  always_ff @(posedge clk) begin
    if (reset) begin
      owed       <= '0;
      rsp_credit <= 1'b0;
    end else begin
      owed       <= 2'(total - {2'b00, total != 3'd0});
      rsp_credit <= total != 3'd0;
    end
  end

  assign empty = ~held;

endmodule
