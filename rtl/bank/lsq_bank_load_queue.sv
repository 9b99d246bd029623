// ============================================================================
// lsq_bank_load_queue.sv - load entries, store compare, return tags
// ============================================================================

module lsq_bank_load_queue
  import lsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  compare_store,
  input  logic                  compare_store_write,
  input  logic                  compare_write,
  input  logic                  compare_allocate,
  input  logic [15:0]           compare_seq,
  input  logic [15:0]           store_seq,
  input  logic [7:0]            compare_opid,
  input  logic [TAG_WIDTH-1:0]  compare_tag,
  input  logic [7:0]            compare_mask,
  input  logic                  bind_store,
  input  logic                  bind_cover,
  input  logic [SQ_INDEX-1:0]   bind_entry,
  input  logic [15:0]           bind_seq,
  input  logic                  bind_older,
  input  logic [SQ_INDEX-1:0]   store_entry,
  output logic                  report_valid,
  output logic [31:0]           report_data,

  input  logic                  flush_active,
  input  logic [15:0]           flush_seq,
  input  logic [15:0]           safe_seq,

  input  logic                  leave_valid,
  input  logic [SQ_INDEX-1:0]   leave_entry,
  input  logic                  leave_go,
  output logic                  waiting_on_leave,
  output logic                  reading_from_leave,

  output logic                  send_valid,
  output logic [15:0]           send_seq,
  output logic [TAG_WIDTH-1:0]  send_tag,
  output logic [7:0]            send_mask,
  output logic [LQ_INDEX-1:0]   send_index,
  input  logic                  send_grant,

  output logic                  forward_valid,
  output logic [LQ_INDEX-1:0]   forward_index,
  output logic [SQ_INDEX-1:0]   forward_entry,
  input  logic                  serve_valid,
  input  logic                  serve_cache,
  input  logic [LQ_INDEX-1:0]   serve_index,
  input  logic                  discard_valid,
  input  logic [LQ_INDEX-1:0]   discard_index,
  output logic [LQ_DEPTH-1:0]   flushed,
  output logic [LQ_DEPTH-1:0]   flush_hit,

  input  logic                  read_enable,
  input  logic [LQ_INDEX-1:0]   read_index,
  output logic [15:0]           read_seq,
  output logic [7:0]            read_opid,
  output logic [7:0]            read_mask,

  output logic [LQ_DEPTH-1:0]   freed,
  output logic                  empty
);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  // A load is bound to a store entry (forward), waits on a store, or else is
  // bound to the cache. Outstanding covers a cache read from its grant until
  // its response is taken.
  logic [LQ_DEPTH-1:0]                 valid;
  logic [LQ_DEPTH-1:0]                 forward;
  logic [LQ_DEPTH-1:0]                 waiting;
  logic [LQ_DEPTH-1:0]                 outstanding;
  logic [LQ_DEPTH-1:0]                 answered;

  logic [TAG_WIDTH-1:0]                tag          [LQ_DEPTH];
  logic [7:0]                          mask         [LQ_DEPTH];
  logic [15:0]                         seq          [LQ_DEPTH];
  logic [7:0]                          opid         [LQ_DEPTH];
  logic [SQ_INDEX-1:0]                 source_entry [LQ_DEPTH];
  logic [15:0]                         source_seq   [LQ_DEPTH];
  logic [LQ_DEPTH-1:0][LQ_DEPTH-1:0]   older;

  logic [LQ_DEPTH-1:0]                 free_slot;
  logic [LQ_DEPTH-1:0]                 allocate_slot;
  logic [LQ_INDEX-1:0]                 allocate_index;
  logic [LQ_DEPTH-1:0]                 older_than_compare;
  logic [LQ_DEPTH-1:0]                 younger_than_compare;
  logic [LQ_DEPTH-1:0]                 source_older;
  logic [LQ_DEPTH-1:0]                 final_load;
  logic [LQ_DEPTH-1:0]                 hit;
  logic [LQ_DEPTH-1:0]                 violation;
  logic [LQ_DEPTH-1:0]                 move;
  logic [LQ_DEPTH-1:0]                 oldest_violation;
  logic [LQ_DEPTH-1:0]                 on_leave;

  assign free_slot = ~valid;

  // Load allocated in the last cycle whose source seq is written now
  logic [LQ_DEPTH-1:0] late_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_slot <= '0;
    end else begin
      late_slot <= allocate_slot & {LQ_DEPTH{compare_allocate & bind_store}};
    end
  end

  // Lowest free entry
  for (genvar entry = 0; entry < LQ_DEPTH; entry++) begin : g_allocate
    if (entry == 0) begin : g_first
      assign allocate_slot[entry] = free_slot[entry];
    end else begin : g_other
      assign allocate_slot[entry] = free_slot[entry] & ~|free_slot[entry-1:0];
    end
  end

  always_comb begin
    allocate_index = '0;
    for (int entry = 0; entry < LQ_DEPTH; entry++) begin
      if (allocate_slot[entry]) begin
        allocate_index = allocate_index | LQ_INDEX'(entry);
      end
    end
  end

  // One subtractor per entry serves the flush point in a flush cycle and the
  // safe head otherwise. Entry release simply waits out the flush cycle.
  logic [15:0] head_point;

  assign head_point = flush_active ? flush_seq : safe_seq;

  // Per-entry compares. No live entry shares its seq with the operation at
  // compare, so the sign of the difference alone gives the order.
  always_comb begin
    for (int entry = 0; entry < LQ_DEPTH; entry++) begin
      logic [15:0] age_difference;
      logic [15:0] source_difference;
      logic [15:0] head_difference;

      age_difference              = compare_seq - seq[entry];
      source_difference           = store_seq - source_seq[entry];
      head_difference             = head_point - seq[entry];
      older_than_compare[entry]   = ~age_difference[15];
      younger_than_compare[entry] = age_difference[15];
      source_older[entry]         = late_slot[entry] ? bind_older : ~source_difference[15];
      flush_hit[entry]            = flush_active & (head_difference[15] | (head_difference == 16'd0));
      final_load[entry]           = ~flush_active & ~head_difference[15] & (head_difference != 16'd0);
      on_leave[entry]             = leave_valid & (source_entry[entry] == leave_entry);
      hit[entry]                  = valid[entry]
                                  & ~flushed[entry]
                                  & (tag[entry] == compare_tag)
                                  & (|(mask[entry] & compare_mask))
                                  & younger_than_compare[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Store compare
  // --------------------------------------------------------------------------

  // A load bound to the cache, or to a store older than the arriving one, has
  // read stale bytes. A waiting load moves its wait to the arriving store.
  always_comb begin
    for (int entry = 0; entry < LQ_DEPTH; entry++) begin
      violation[entry] = compare_store
                       & hit[entry]
                       & ~waiting[entry]
                       & (~forward[entry] | source_older[entry])
                       & ~flush_hit[entry];
      move[entry]      = compare_store
                       & hit[entry]
                       & waiting[entry]
                       & source_older[entry];
    end
  end

  lsq_bank_age_pick #(
    .DEPTH    (LQ_DEPTH),
    .YOUNGEST (1'b0)
  ) u_violation_pick (
    .request (violation),
    .older   (older),
    .grant   (oldest_violation)
  );

  // Report register
  logic [31:0] report_data_next;

  always_comb begin
    report_data_next = '0;
    for (int entry = 0; entry < LQ_DEPTH; entry++) begin
      if (oldest_violation[entry]) begin
        report_data_next[31:8] = report_data_next[31:8] | {seq[entry], opid[entry]};
      end
    end
    report_data_next[7:0] = compare_opid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= |violation;
    end
  end

  logic report_clk;

  // The report data is loaded for every store and read only with the valid
  lsq_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (compare_store_write),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_data <= report_data_next;
  end

  // --------------------------------------------------------------------------
  // Release interlocks
  // --------------------------------------------------------------------------

  logic [LQ_DEPTH-1:0] forward_pending;
  logic [LQ_DEPTH-1:0] send_pending;

  assign forward_pending    = valid & forward & ~answered;
  assign send_pending       = valid & ~forward & ~waiting & ~outstanding & ~answered & ~flushed;
  assign waiting_on_leave   = |(valid & waiting & on_leave);
  assign reading_from_leave = |(forward_pending & on_leave);

  // --------------------------------------------------------------------------
  // Cache read and forwarding picks
  // --------------------------------------------------------------------------

  logic [LQ_DEPTH-1:0] send_slot;
  logic [LQ_DEPTH-1:0] forward_slot;

  lsq_bank_age_pick #(
    .DEPTH    (LQ_DEPTH),
    .YOUNGEST (1'b0)
  ) u_send_pick (
    .request (send_pending),
    .older   (older),
    .grant   (send_slot)
  );

  lsq_bank_age_pick #(
    .DEPTH    (LQ_DEPTH),
    .YOUNGEST (1'b0)
  ) u_forward_pick (
    .request (forward_pending),
    .older   (older),
    .grant   (forward_slot)
  );

  always_comb begin
    send_valid    = |send_pending;
    send_seq      = '0;
    send_tag      = '0;
    send_mask     = '0;
    send_index    = '0;
    forward_valid = |forward_pending;
    forward_index = '0;
    forward_entry = '0;
    for (int entry = 0; entry < LQ_DEPTH; entry++) begin
      if (send_slot[entry]) begin
        send_seq   = send_seq | seq[entry];
        send_tag   = send_tag | tag[entry];
        send_mask  = send_mask | mask[entry];
        send_index = send_index | LQ_INDEX'(entry);
      end
      if (forward_slot[entry]) begin
        forward_index = forward_index | LQ_INDEX'(entry);
        forward_entry = forward_entry | source_entry[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry state update
  // --------------------------------------------------------------------------

  logic [LQ_DEPTH-1:0] valid_next;
  logic [LQ_DEPTH-1:0] forward_next;
  logic [LQ_DEPTH-1:0] waiting_next;
  logic [LQ_DEPTH-1:0] outstanding_next;
  logic [LQ_DEPTH-1:0] answered_next;
  logic [LQ_DEPTH-1:0] flushed_next;

  always_comb begin
    for (int entry = 0; entry < LQ_DEPTH; entry++) begin
      logic allocate;
      logic serve;
      logic discard;
      logic convert;
      logic release_entry;
      logic flush_entry;

      allocate      = compare_allocate & allocate_slot[entry];
      serve         = serve_valid & (serve_index == LQ_INDEX'(entry));
      discard       = discard_valid & (discard_index == LQ_INDEX'(entry));
      convert       = leave_go & waiting[entry] & on_leave[entry] & ~move[entry];
      release_entry = answered[entry] & ~outstanding[entry] & ~flushed[entry] & final_load[entry];
      flush_entry   = flush_hit[entry] & ~flushed[entry];

      outstanding_next[entry] = (outstanding[entry] | (send_grant & send_slot[entry]))
                              & ~(serve & serve_cache)
                              & ~discard;
      answered_next[entry]    = answered[entry] | serve;
      waiting_next[entry]     = waiting[entry] & ~convert;
      forward_next[entry]     = forward[entry];
      flushed_next[entry]     = flushed[entry];
      valid_next[entry]       = valid[entry];

      if (allocate) begin
        valid_next[entry]       = 1'b1;
        forward_next[entry]     = bind_store & bind_cover;
        waiting_next[entry]     = bind_store & ~bind_cover;
        outstanding_next[entry] = 1'b0;
        answered_next[entry]    = 1'b0;
        flushed_next[entry]     = 1'b0;
      end else if (discard) begin
        valid_next[entry]       = 1'b0;
        flushed_next[entry]     = 1'b0;
      end else if (valid[entry] & flush_entry) begin
        valid_next[entry]       = outstanding_next[entry];
        flushed_next[entry]     = outstanding_next[entry];
      end else if (release_entry) begin
        valid_next[entry]       = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid       <= '0;
      outstanding <= '0;
      flushed     <= '0;
    end else begin
      valid       <= valid_next;
      outstanding <= outstanding_next;
      flushed     <= flushed_next;
    end
  end

  always_ff @(posedge clk) begin
    forward  <= forward_next;
    waiting  <= waiting_next;
    answered <= answered_next;
  end

  assign freed = valid & ~valid_next;
  assign empty = ~|valid;

  lsq_bank_age_matrix #(
    .DEPTH (LQ_DEPTH)
  ) u_age (
    .clk            (clk),
    .insert         (compare_write),
    .insert_slot    (allocate_slot),
    .older_than_new (older_than_compare),
    .older          (older)
  );

  // --------------------------------------------------------------------------
  // Entry payload
  // --------------------------------------------------------------------------

  // Address fields are written only at allocation. The source fields are also
  // rewritten when a waiting load moves to a younger store.
  for (genvar entry = 0; entry < LQ_DEPTH; entry++) begin : g_payload
    logic                 payload_clk;
    logic                 source_clk;
    logic                 source_seq_clk;
    logic                 allocate;
    logic [TAG_WIDTH-1:0] entry_tag;
    logic [7:0]           entry_mask;
    logic [15:0]          entry_seq;
    logic [7:0]           entry_opid;
    logic [SQ_INDEX-1:0]  entry_source;
    logic [15:0]          entry_source_seq;

    assign allocate = compare_write & allocate_slot[entry];

    lsq_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (allocate),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    lsq_clock_gate u_source_gate (
      .clk       (clk),
      .enable    (allocate | move[entry]),
      .scan_en   (scan_en),
      .gated_clk (source_clk)
    );

    lsq_clock_gate u_source_seq_gate (
      .clk       (clk),
      .enable    (late_slot[entry] | move[entry]),
      .scan_en   (scan_en),
      .gated_clk (source_seq_clk)
    );

    always_ff @(posedge payload_clk) begin
      entry_tag  <= compare_tag;
      entry_mask <= compare_mask;
      entry_seq  <= compare_seq;
      entry_opid <= compare_opid;
    end

    always_ff @(posedge source_clk) begin
      if (allocate) begin
        entry_source <= bind_entry;
      end else begin
        entry_source <= store_entry;
      end
    end

    // A move in the cycle after allocation wins over the late write
    always_ff @(posedge source_seq_clk) begin
      if (move[entry]) begin
        entry_source_seq <= store_seq;
      end else begin
        entry_source_seq <= bind_seq;
      end
    end

    assign tag[entry]          = entry_tag;
    assign mask[entry]         = entry_mask;
    assign seq[entry]          = entry_seq;
    assign opid[entry]         = entry_opid;
    assign source_entry[entry] = entry_source;
    assign source_seq[entry]   = entry_source_seq;
  end

  // --------------------------------------------------------------------------
  // Return tag macro
  // --------------------------------------------------------------------------

  logic [45:0] tag_read;

  lsq_regfile_32x46 u_return_tags (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (compare_write),
    .write_address (allocate_index),
    .write_data    ({14'd0, compare_seq, compare_opid, compare_mask}),
    .read_enable   (read_enable),
    .read_address  (read_index),
    .read_data     (tag_read)
  );

  assign read_seq  = tag_read[31:16];
  assign read_opid = tag_read[15:8];
  assign read_mask = tag_read[7:0];

endmodule
