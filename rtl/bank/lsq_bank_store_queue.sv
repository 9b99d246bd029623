// ============================================================================
// lsq_bank_store_queue.sv - store entries, load compare, store data
// ============================================================================

module lsq_bank_store_queue
  import lsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  compare_write,
  input  logic                  compare_allocate,
  input  logic                  compare_load,
  input  logic [15:0]           compare_seq,
  input  logic [TAG_WIDTH-1:0]  compare_tag,
  input  logic [7:0]            compare_mask,
  input  logic [63:0]           compare_data,
  output logic                  bind_store,
  output logic                  bind_cover,
  output logic [SQ_INDEX-1:0]   bind_entry,
  output logic [15:0]           bind_seq,
  output logic                  bind_older,
  output logic [SQ_INDEX-1:0]   allocate_entry,

  input  logic                  flush_active,
  input  logic [15:0]           flush_seq,

  input  logic                  leave_valid,
  input  logic [SQ_INDEX-1:0]   leave_entry,
  input  logic                  leave_go,
  input  logic                  candidate_valid,
  input  logic [SQ_INDEX-1:0]   candidate_entry,
  output logic                  oldest_valid,
  output logic [SQ_INDEX-1:0]   oldest_entry,
  output logic [15:0]           oldest_seq,
  output logic                  next_valid,
  output logic [SQ_INDEX-1:0]   next_entry,
  output logic [15:0]           next_seq,
  output logic [TAG_WIDTH-1:0]  read_tag,

  input  logic                  forward_read,
  input  logic [SQ_INDEX-1:0]   forward_entry,
  output logic [63:0]           read_data,
  output logic [7:0]            read_mask,

  output logic [SQ_DEPTH-1:0]   freed,
  output logic                  empty
);

  localparam int MACRO_ENTRIES = (SQ_DEPTH < 32) ? SQ_DEPTH : 32;
  localparam int FLOP_ENTRIES  = SQ_DEPTH - MACRO_ENTRIES;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [SQ_DEPTH-1:0]                 valid;
  logic [SQ_DEPTH-1:0]                 valid_next;
  logic [TAG_WIDTH-1:0]                tag   [SQ_DEPTH];
  logic [7:0]                          mask  [SQ_DEPTH];
  logic [15:0]                         seq   [SQ_DEPTH];
  logic [SQ_DEPTH-1:0][SQ_DEPTH-1:0]   older;

  logic [SQ_DEPTH-1:0]                 free_slot;
  logic [SQ_DEPTH-1:0]                 allocate_slot;
  logic [SQ_DEPTH-1:0]                 leave_slot;
  logic [SQ_DEPTH-1:0]                 older_than_compare;
  logic [SQ_DEPTH-1:0]                 flush_hit;
  logic [SQ_DEPTH-1:0]                 match;
  logic [SQ_DEPTH-1:0]                 covers;
  logic [SQ_DEPTH-1:0]                 youngest_match;
  logic [SQ_DEPTH-1:0]                 oldest_slot;

  assign free_slot = ~valid;

  // Lowest free entry
  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_allocate
    if (entry == 0) begin : g_first
      assign allocate_slot[entry] = free_slot[entry];
    end else begin : g_other
      assign allocate_slot[entry] = free_slot[entry] & ~|free_slot[entry-1:0];
    end
  end

  always_comb begin
    allocate_entry = '0;
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      if (allocate_slot[entry]) begin
        allocate_entry = allocate_entry | SQ_INDEX'(entry);
      end
    end
  end

  // Per-entry compares. No live entry shares its seq with the operation at
  // compare, so the sign of the difference alone gives the order.
  always_comb begin
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      logic [15:0] age_difference;
      logic [15:0] flush_difference;

      age_difference            = compare_seq - seq[entry];
      flush_difference          = seq[entry] - flush_seq;
      older_than_compare[entry] = ~age_difference[15];
      flush_hit[entry]          = flush_active & ~flush_difference[15];
      leave_slot[entry]         = leave_valid & (leave_entry == SQ_INDEX'(entry));
      covers[entry]             = (compare_mask & ~mask[entry]) == 8'd0;
      match[entry]              = valid[entry]
                                & ~leave_slot[entry]
                                & (tag[entry] == compare_tag)
                                & (|(mask[entry] & compare_mask))
                                & older_than_compare[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Youngest older overlapping store
  // --------------------------------------------------------------------------

  lsq_bank_age_pick #(
    .DEPTH    (SQ_DEPTH),
    .YOUNGEST (1'b1)
  ) u_match_pick (
    .request (match),
    .older   (older),
    .grant   (youngest_match)
  );

  always_comb begin
    bind_store = |match;
    bind_cover = |(youngest_match & covers);
    bind_entry = '0;
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      if (youngest_match[entry]) begin
        bind_entry = bind_entry | SQ_INDEX'(entry);
      end
    end
  end

  // The source seq of a load is written one cycle after its compare, from
  // the held pick, to keep the seq select off the compare path. In that
  // cycle its age against a comparing store comes from this queue's own
  // compare at the held entry. The entry cannot leave in between, because a
  // store that is about to leave is never picked.
  logic [SQ_DEPTH-1:0] bind_held;

  always_ff @(posedge clk) begin
    if (compare_load) begin
      bind_held <= youngest_match;
    end
  end

  always_comb begin
    bind_seq   = '0;
    bind_older = |(bind_held & older_than_compare);
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      if (bind_held[entry]) begin
        bind_seq = bind_seq | seq[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release candidates
  // --------------------------------------------------------------------------

  // Both picks are made from flops. The next pick leaves out the current
  // candidate, for the cycle in which that candidate is sent to release.
  logic [SQ_DEPTH-1:0] candidate_slot;
  logic [SQ_DEPTH-1:0] next_slot;

  always_comb begin
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      candidate_slot[entry] = candidate_valid & (candidate_entry == SQ_INDEX'(entry));
    end
  end

  lsq_bank_age_pick #(
    .DEPTH    (SQ_DEPTH),
    .YOUNGEST (1'b0)
  ) u_oldest_pick (
    .request (valid & ~leave_slot),
    .older   (older),
    .grant   (oldest_slot)
  );

  lsq_bank_age_pick #(
    .DEPTH    (SQ_DEPTH),
    .YOUNGEST (1'b0)
  ) u_next_pick (
    .request (valid & ~leave_slot & ~candidate_slot),
    .older   (older),
    .grant   (next_slot)
  );

  always_comb begin
    oldest_valid = |oldest_slot;
    oldest_entry = '0;
    oldest_seq   = '0;
    next_valid   = |next_slot;
    next_entry   = '0;
    next_seq     = '0;
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      if (oldest_slot[entry]) begin
        oldest_entry = oldest_entry | SQ_INDEX'(entry);
        oldest_seq   = oldest_seq | seq[entry];
      end
      if (next_slot[entry]) begin
        next_entry = next_entry | SQ_INDEX'(entry);
        next_seq   = next_seq | seq[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Valid bits and age matrix
  // --------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      valid_next[entry] = (valid[entry] & ~(leave_go & leave_slot[entry]) & ~flush_hit[entry])
                        | (compare_allocate & allocate_slot[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  assign freed = valid & ~valid_next;
  assign empty = ~|valid;

  lsq_bank_age_matrix #(
    .DEPTH (SQ_DEPTH)
  ) u_age (
    .clk            (clk),
    .insert         (compare_write),
    .insert_slot    (allocate_slot),
    .older_than_new (older_than_compare),
    .older          (older)
  );

  // --------------------------------------------------------------------------
  // Entry payload, clocked only at allocation
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_payload
    logic                 payload_clk;
    logic [TAG_WIDTH-1:0] entry_tag;
    logic [7:0]           entry_mask;
    logic [15:0]          entry_seq;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (compare_write & allocate_slot[entry]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      entry_tag  <= compare_tag;
      entry_mask <= compare_mask;
      entry_seq  <= compare_seq;
    end

    assign tag[entry]  = entry_tag;
    assign mask[entry] = entry_mask;
    assign seq[entry]  = entry_seq;
  end

  // --------------------------------------------------------------------------
  // Store data read port
  // --------------------------------------------------------------------------

  // Forwarding reads take the port first; release reads only in a free cycle.
  logic [SQ_INDEX-1:0] read_entry;
  logic [SQ_INDEX-1:0] read_entry_held;
  logic                read_enable;

  assign read_entry  = forward_read ? forward_entry : leave_entry;
  assign read_enable = forward_read | leave_go;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_entry_held <= read_entry;
    end
  end

  assign read_tag = tag[read_entry_held];

  // --------------------------------------------------------------------------
  // Store data macros
  // --------------------------------------------------------------------------

  logic [45:0] data_low_read;
  logic [45:0] data_high_read;
  logic        macro_write;
  logic        macro_read;

  if (FLOP_ENTRIES > 0) begin : g_macro_select
    assign macro_write = compare_write & (allocate_entry < SQ_INDEX'(MACRO_ENTRIES));
    assign macro_read  = read_enable & (read_entry < SQ_INDEX'(MACRO_ENTRIES));
  end else begin : g_macro_only
    assign macro_write = compare_write;
    assign macro_read  = read_enable;
  end

  // Macro A holds data[45:0], macro B {mask, data[63:46]} in its low 26 bits.
  lsq_regfile_32x46 u_data_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (macro_write),
    .write_address (allocate_entry[4:0]),
    .write_data    (compare_data[45:0]),
    .read_enable   (macro_read),
    .read_address  (read_entry[4:0]),
    .read_data     (data_low_read)
  );

  lsq_regfile_32x46 u_data_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (macro_write),
    .write_address (allocate_entry[4:0]),
    .write_data    ({20'd0, compare_mask, compare_data[63:46]}),
    .read_enable   (macro_read),
    .read_address  (read_entry[4:0]),
    .read_data     (data_high_read)
  );

  // Entries above the macro depth keep data and mask in gated flops. They are
  // read one cycle late through the held entry, which matches the macro
  // latency, because a freed entry is not rewritten before that cycle ends.
  if (FLOP_ENTRIES > 0) begin : g_flop_data
    logic [63:0] flop_data [FLOP_ENTRIES];
    logic [7:0]  flop_mask [FLOP_ENTRIES];
    logic        flop_selected;

    for (genvar entry = 0; entry < FLOP_ENTRIES; entry++) begin : g_entry
      logic        data_clk;
      logic [63:0] entry_data;
      logic [7:0]  entry_mask;

      lsq_clock_gate u_gate (
        .clk       (clk),
        .enable    (compare_write & allocate_slot[MACRO_ENTRIES + entry]),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always_ff @(posedge data_clk) begin
        entry_data <= compare_data;
        entry_mask <= compare_mask;
      end

      assign flop_data[entry] = entry_data;
      assign flop_mask[entry] = entry_mask;
    end

    assign flop_selected = read_entry_held >= SQ_INDEX'(MACRO_ENTRIES);

    always_comb begin
      if (flop_selected) begin
        read_data = flop_data[read_entry_held - SQ_INDEX'(MACRO_ENTRIES)];
        read_mask = flop_mask[read_entry_held - SQ_INDEX'(MACRO_ENTRIES)];
      end else begin
        read_data = {data_high_read[17:0], data_low_read};
        read_mask = data_high_read[25:18];
      end
    end
  end else begin : g_macro_data
    assign read_data = {data_high_read[17:0], data_low_read};
    assign read_mask = data_high_read[25:18];
  end

endmodule
