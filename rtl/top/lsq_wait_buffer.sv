// ============================================================================
// lsq_wait_buffer.sv - predicted loads waiting for their store
// ============================================================================

module lsq_wait_buffer
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Entry from the wait decision
  input  logic                  enter,
  input  logic [TOP_WIDTH-1:0]  enter_op,
  input  logic [7:0]            enter_store,
  input  logic [1:0]            enter_confidence,
  output logic                  room,
  output logic                  empty,

  // Release events
  input  logic [1:0]            store_valid,
  input  logic [1:0][7:0]       store_opid,
  input  logic [1:0][15:0]      store_seq,
  input  logic [15:0]           head,
  input  logic                  flush_valid,
  input  logic [15:0]           flush_seq,

  // Offer to dispatch
  output logic                  offer_valid,
  output logic [TOP_WIDTH-1:0]  offer_op,
  input  logic                  grant,

  // Confidence decay request
  output logic                  decay_valid,
  output logic [7:0]            decay_opid,
  output logic [PRED_WIDTH-1:0] decay_word,
  input  logic                  decay_clear
);

  localparam int ENTRY_WIDTH = 16 + 8 + WORD_WIDTH + 8 + 8 + 2;

  logic [WAIT_DEPTH-1:0]                  valid;
  logic [WAIT_DEPTH-1:0]                  released;
  logic [WAIT_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [WAIT_DEPTH-1:0]                  entry_clock;

  logic [WAIT_DEPTH-1:0][15:0]            entry_seq;
  logic [WAIT_DEPTH-1:0][7:0]             entry_opid;
  logic [WAIT_DEPTH-1:0][7:0]             entry_store;
  logic [WAIT_DEPTH-1:0][1:0]             entry_confidence;

  logic [WAIT_DEPTH-1:0]                  free_slot;
  logic [WAIT_DEPTH-1:0]                  killed;
  logic [WAIT_DEPTH-1:0]                  store_match;
  logic [WAIT_DEPTH-1:0]                  head_match;
  logic [WAIT_DEPTH-1:0]                  eligible;
  logic [WAIT_DEPTH-1:0]                  offer;
  logic [WAIT_DEPTH-1:0]                  released_next;
  logic [WAIT_DEPTH-1:0]                  staying;
  logic [WAIT_DEPTH-1:0]                  enter_older;
  logic [WAIT_DEPTH-1:0][WAIT_DEPTH-1:0]  older_pair;
  logic [WAIT_DEPTH-1:0][WAIT_DEPTH-1:0]  beaten_all;
  logic [WAIT_DEPTH-1:0][WAIT_DEPTH-1:0]  beaten_rest;
  logic [WAIT_DEPTH-1:0]                  oldest_all;
  logic [WAIT_DEPTH-1:0]                  oldest_rest;
  logic [WAIT_DEPTH-1:0]                  decay_hit;
  logic [ENTRY_WIDTH-1:0]                 offer_entry;
  logic [7:0]                             decay_pick_opid;
  logic [7:0]                             decay_pick_store;
  logic [1:0]                             decay_pick_confidence;
  logic [1:0]                             lowered;

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < WAIT_DEPTH; slot++) begin : g_field
    assign entry_seq[slot]        = entry[slot][ENTRY_WIDTH-1 -: 16];
    assign entry_opid[slot]       = entry[slot][ENTRY_WIDTH-17 -: 8];
    assign entry_store[slot]      = entry[slot][9:2];
    assign entry_confidence[slot] = entry[slot][1:0];
  end

  assign room  = ~&valid;
  assign empty = ~|valid;

  // First free slot
  always_comb begin
    free_slot = '0;
    for (int slot = WAIT_DEPTH - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload, written only on entry
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < WAIT_DEPTH; slot++) begin : g_entry
    // Reset opens the gate so that the payload starts from known values.
    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    ((enter & free_slot[slot]) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[slot])
    );

    logic [ENTRY_WIDTH-1:0] payload;

    always_ff @(posedge entry_clock[slot]) begin
      payload <= {enter_op[TOP_SEQ +: 16],
                  enter_op[TOP_OPID +: 8],
                  enter_op[TOP_ADDR +: WORD_WIDTH],
                  enter_op[TOP_MASK +: 8],
                  enter_store,
                  enter_confidence};
    end

    assign entry[slot] = payload;
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------
  always_comb begin
    for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
      killed[slot]      = flush_valid & seq_at_or_after(entry_seq[slot], flush_seq);
      head_match[slot]  = entry_seq[slot] == head;
      store_match[slot] = 1'b0;
      for (int event_index = 0; event_index < 2; event_index++) begin
        if (store_valid[event_index]
            && store_opid[event_index] == entry_store[slot]
            && seq_older(store_seq[event_index], entry_seq[slot])) begin
          store_match[slot] = 1'b1;
        end
      end
    end
  end

  assign released_next = released | store_match | head_match;
  assign staying       = valid & ~killed;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid    <= '0;
      released <= '0;
    end else begin
      for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
        if (enter && free_slot[slot]) begin
          valid[slot]    <= 1'b1;
          released[slot] <= 1'b0;
        end else begin
          valid[slot]    <= staying[slot] & ~(grant & offer[slot]);
          released[slot] <= released_next[slot];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age matrix, written when an entry enters
  // --------------------------------------------------------------------------
  always_comb begin
    for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
      enter_older[slot] = seq_older(enter_op[TOP_SEQ +: 16], entry_seq[slot]);
    end
  end

  // Bit [row][column] is set when the entry in row is older than the one in
  // column. Only pairs of live entries are ever read.
  for (genvar row = 0; row < WAIT_DEPTH; row++) begin : g_row
    for (genvar column = 0; column < WAIT_DEPTH; column++) begin : g_column
      if (row != column) begin : g_pair
        always_ff @(posedge clk) begin
          if (reset) begin
            older_pair[row][column] <= 1'b0;
          end else if (enter && free_slot[row]) begin
            older_pair[row][column] <= enter_older[column];
          end else if (enter && free_slot[column]) begin
            older_pair[row][column] <= ~enter_older[row];
          end
        end

        assign beaten_all[row][column]  = eligible[column] & ~older_pair[row][column];
        assign beaten_rest[row][column] = eligible[column] & ~offer[column] & ~older_pair[row][column];
      end else begin : g_self
        assign older_pair[row][column]  = 1'b0;
        assign beaten_all[row][column]  = 1'b0;
        assign beaten_rest[row][column] = 1'b0;
      end
    end

    assign oldest_all[row]  = eligible[row] & ~|beaten_all[row];
    assign oldest_rest[row] = eligible[row] & ~offer[row] & ~|beaten_rest[row];
  end

  // --------------------------------------------------------------------------
  // Oldest released entry, registered
  // --------------------------------------------------------------------------
  // The offer for the next cycle is chosen with and without the entry now on
  // offer, and the grant picks one at the end of the cycle.
  assign eligible = staying & released_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer <= '0;
    end else if (grant) begin
      offer <= oldest_rest;
    end else begin
      offer <= oldest_all;
    end
  end

  always_comb begin
    offer_entry = '0;
    for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
      offer_entry = offer_entry | ({ENTRY_WIDTH{offer[slot]}} & entry[slot]);
    end
  end

  assign offer_valid = |offer;
  assign offer_op    = {offer_entry[ENTRY_WIDTH-1 -: 16 + 8],
                        1'b0,
                        offer_entry[ENTRY_WIDTH-25 -: WORD_WIDTH + 8],
                        64'd0};

  // --------------------------------------------------------------------------
  // Confidence decay on a release by the head
  // --------------------------------------------------------------------------
  assign decay_hit = valid & ~released & ~killed & head_match;

  always_comb begin
    decay_pick_opid       = '0;
    decay_pick_store      = '0;
    decay_pick_confidence = '0;
    for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
      decay_pick_opid       = decay_pick_opid | ({8{decay_hit[slot]}} & entry_opid[slot]);
      decay_pick_store      = decay_pick_store | ({8{decay_hit[slot]}} & entry_store[slot]);
      decay_pick_confidence = decay_pick_confidence | ({2{decay_hit[slot]}} & entry_confidence[slot]);
    end
  end

  assign lowered = decay_pick_confidence - 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      decay_valid <= 1'b0;
      decay_opid  <= '0;
      decay_word  <= '0;
    end else if (|decay_hit) begin
      decay_valid <= 1'b1;
      decay_opid  <= decay_pick_opid;
      decay_word  <= {lowered != 2'd0, decay_pick_store, lowered};
    end else if (decay_clear) begin
      decay_valid <= 1'b0;
    end
  end

endmodule
