// ============================================================================
// lsq_bank.sv - load-store ordering bank partition
// ============================================================================

module lsq_bank
  import lsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic                  bank_odd,

  input  logic                  op_valid,
  input  logic [BOP_WIDTH-1:0]  op_data,
  input  logic [15:0]           safe_seq,
  input  logic                  flush_valid,
  input  logic [15:0]           flush_seq,
  output logic [COUNT_WIDTH-1:0] sq_freed,
  output logic [COUNT_WIDTH-1:0] lq_freed,
  output logic                  report_valid,
  output logic [REPORT_WIDTH-1:0] report_data,

  output logic                  rsp_valid,
  output logic [RSP_WIDTH-1:0]  rsp_data,
  input  logic                  rsp_credit,
  output logic                  idle,

  output logic                  cache_req_valid,
  output logic [REQ_WIDTH-1:0]  cache_req_data,
  input  logic                  cache_req_credit,
  input  logic                  cache_rsp_valid,
  input  logic [CRSP_WIDTH-1:0] cache_rsp_data,
  output logic                  cache_rsp_credit,

  input  logic                  ring_si,
  output logic                  ring_so,
  input  logic                  ring_shift,
  input  logic                  ring_capture,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic reset;
  logic ring_reset;
  logic link_req_valid;
  logic link_rsp_credit;

  lsq_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  lsq_reset_sync u_ring_reset_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .reset (ring_reset)
  );

  // --------------------------------------------------------------------------
  // Bank input registers
  // --------------------------------------------------------------------------

  logic                 compare_valid;
  logic [BOP_WIDTH-1:0] compare_op;
  logic                 flush_active;
  logic [15:0]          flush_point;
  logic [15:0]          safe_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      flush_active  <= 1'b0;
    end else begin
      compare_valid <= op_valid;
      flush_active  <= flush_valid;
    end
    compare_op  <= op_data;
    flush_point <= flush_seq;
    safe_head   <= safe_seq;
  end

  // The store queue and the source compare get their own copies of the
  // address fields, clocked only when they can be used. Each copy then drives
  // about a third of the compare logic, which keeps the fanout off the path.
  logic                 store_side_clk;
  logic                 source_side_clk;
  logic [15:0]          store_side_seq;
  logic [TAG_WIDTH-1:0] store_side_tag;
  logic [7:0]           store_side_mask;
  logic [15:0]          source_side_seq;

  lsq_clock_gate u_store_side_gate (
    .clk       (clk),
    .enable    (op_valid),
    .scan_en   (scan_en),
    .gated_clk (store_side_clk)
  );

  lsq_clock_gate u_source_side_gate (
    .clk       (clk),
    .enable    (op_valid & op_data[BOP_STORE]),
    .scan_en   (scan_en),
    .gated_clk (source_side_clk)
  );

  always_ff @(posedge store_side_clk) begin
    store_side_seq  <= op_data[BOP_SEQ +: 16];
    store_side_tag  <= op_data[BOP_TAG +: TAG_WIDTH];
    store_side_mask <= op_data[BOP_MASK +: 8];
  end

  always_ff @(posedge source_side_clk) begin
    source_side_seq <= op_data[BOP_SEQ +: 16];
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  logic [15:0]          compare_seq;
  logic [7:0]           compare_opid;
  logic                 compare_is_store;
  logic [TAG_WIDTH-1:0] compare_tag;
  logic [7:0]           compare_mask;
  logic [63:0]          compare_data;
  logic [15:0]          drop_difference;
  logic                 compare_drop;
  logic                 store_allocate;
  logic                 load_allocate;
  logic                 store_drop;
  logic                 load_drop;
  logic                 store_write;
  logic                 load_write;

  assign compare_seq      = compare_op[BOP_SEQ +: 16];
  assign compare_opid     = compare_op[BOP_OPID +: 8];
  assign compare_is_store = compare_op[BOP_STORE];
  assign compare_tag      = compare_op[BOP_TAG +: TAG_WIDTH];
  assign compare_mask     = compare_op[BOP_MASK +: 8];
  assign compare_data     = compare_op[BOP_DATA +: 64];

  // An operation at or after the flush point is dropped before allocation
  assign drop_difference = compare_seq - flush_point;
  assign compare_drop    = compare_valid & flush_active & ~drop_difference[15];
  assign store_allocate  = compare_valid & compare_is_store & ~compare_drop;
  assign load_allocate   = compare_valid & ~compare_is_store & ~compare_drop;
  assign store_drop      = compare_drop & compare_is_store;
  assign store_write     = compare_valid & compare_is_store;
  assign load_write      = compare_valid & ~compare_is_store;
  assign load_drop       = compare_drop & ~compare_is_store;

  // --------------------------------------------------------------------------
  // Store queue
  // --------------------------------------------------------------------------

  logic                 bind_store;
  logic                 bind_cover;
  logic [SQ_INDEX-1:0]  bind_entry;
  logic [15:0]          bind_seq;
  logic                 bind_older;
  logic [SQ_INDEX-1:0]  store_entry;
  logic                 leave_valid;
  logic [SQ_INDEX-1:0]  leave_entry;
  logic                 leave_go;
  logic                 candidate_valid;
  logic [SQ_INDEX-1:0]  candidate_entry;
  logic                 oldest_valid;
  logic [SQ_INDEX-1:0]  oldest_entry;
  logic [15:0]          oldest_seq;
  logic                 next_valid;
  logic [SQ_INDEX-1:0]  next_entry;
  logic [15:0]          next_seq;
  logic [TAG_WIDTH-1:0] store_tag;
  logic                 forward_read;
  logic [SQ_INDEX-1:0]  forward_entry;
  logic [63:0]          store_data;
  logic [7:0]           store_mask;
  logic [SQ_DEPTH-1:0]  sq_freed_slots;
  logic                 sq_empty;

  lsq_bank_store_queue u_store_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .compare_write    (store_write),
    .compare_allocate (store_allocate),
    .compare_load     (load_write),
    .compare_seq      (store_side_seq),
    .compare_tag      (store_side_tag),
    .compare_mask     (store_side_mask),
    .compare_data     (compare_data),
    .bind_store       (bind_store),
    .bind_cover       (bind_cover),
    .bind_entry       (bind_entry),
    .bind_seq         (bind_seq),
    .bind_older       (bind_older),
    .allocate_entry   (store_entry),
    .flush_active     (flush_active),
    .flush_seq        (flush_point),
    .leave_valid      (leave_valid),
    .leave_entry      (leave_entry),
    .leave_go         (leave_go),
    .candidate_valid  (candidate_valid),
    .candidate_entry  (candidate_entry),
    .oldest_valid     (oldest_valid),
    .oldest_entry     (oldest_entry),
    .oldest_seq       (oldest_seq),
    .next_valid       (next_valid),
    .next_entry       (next_entry),
    .next_seq         (next_seq),
    .read_tag         (store_tag),
    .forward_read     (forward_read),
    .forward_entry    (forward_entry),
    .read_data        (store_data),
    .read_mask        (store_mask),
    .freed            (sq_freed_slots),
    .empty            (sq_empty)
  );

  // --------------------------------------------------------------------------
  // Load queue
  // --------------------------------------------------------------------------

  logic                 waiting_on_leave;
  logic                 reading_from_leave;
  logic                 send_valid;
  logic [15:0]          send_seq;
  logic [TAG_WIDTH-1:0] send_tag;
  logic [7:0]           send_mask;
  logic [LQ_INDEX-1:0]  send_index;
  logic                 send_grant;
  logic                 forward_valid;
  logic [LQ_INDEX-1:0]  forward_index;
  logic                 serve_valid;
  logic                 serve_cache;
  logic [LQ_INDEX-1:0]  serve_index;
  logic                 discard_valid;
  logic [LQ_INDEX-1:0]  discard_index;
  logic [LQ_DEPTH-1:0]  lq_flushed;
  logic [LQ_DEPTH-1:0]  lq_flush_hit;
  logic [15:0]          load_seq;
  logic [7:0]           load_opid;
  logic [7:0]           load_mask;
  logic [LQ_DEPTH-1:0]  lq_freed_slots;
  logic                 lq_empty;

  lsq_bank_load_queue u_load_queue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .compare_store       (store_allocate),
    .compare_store_write (store_write),
    .compare_write       (load_write),
    .compare_allocate    (load_allocate),
    .compare_seq         (compare_seq),
    .store_seq           (source_side_seq),
    .compare_opid        (compare_opid),
    .compare_tag         (compare_tag),
    .compare_mask        (compare_mask),
    .bind_store          (bind_store),
    .bind_cover          (bind_cover),
    .bind_entry          (bind_entry),
    .bind_seq            (bind_seq),
    .bind_older          (bind_older),
    .store_entry         (store_entry),
    .report_valid        (report_valid),
    .report_data         (report_data),
    .flush_active        (flush_active),
    .flush_seq           (flush_point),
    .safe_seq            (safe_head),
    .leave_valid         (leave_valid),
    .leave_entry         (leave_entry),
    .leave_go            (leave_go),
    .waiting_on_leave    (waiting_on_leave),
    .reading_from_leave  (reading_from_leave),
    .send_valid          (send_valid),
    .send_seq            (send_seq),
    .send_tag            (send_tag),
    .send_mask           (send_mask),
    .send_index          (send_index),
    .send_grant          (send_grant),
    .forward_valid       (forward_valid),
    .forward_index       (forward_index),
    .forward_entry       (forward_entry),
    .serve_valid         (serve_valid),
    .serve_cache         (serve_cache),
    .serve_index         (serve_index),
    .discard_valid       (discard_valid),
    .discard_index       (discard_index),
    .flushed             (lq_flushed),
    .flush_hit           (lq_flush_hit),
    .read_enable         (serve_valid),
    .read_index          (serve_index),
    .read_seq            (load_seq),
    .read_opid           (load_opid),
    .read_mask           (load_mask),
    .freed               (lq_freed_slots),
    .empty               (lq_empty)
  );

  // --------------------------------------------------------------------------
  // Cache requests
  // --------------------------------------------------------------------------

  logic request_quiet;

  lsq_bank_request u_request (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .bank_odd           (bank_odd),
    .safe_seq           (safe_head),
    .candidate_valid    (candidate_valid),
    .candidate_entry    (candidate_entry),
    .oldest_valid       (oldest_valid),
    .oldest_entry       (oldest_entry),
    .oldest_seq         (oldest_seq),
    .next_valid         (next_valid),
    .next_entry         (next_entry),
    .next_seq           (next_seq),
    .leave_valid        (leave_valid),
    .leave_entry        (leave_entry),
    .leave_go           (leave_go),
    .forward_read       (forward_read),
    .waiting_on_leave   (waiting_on_leave),
    .reading_from_leave (reading_from_leave),
    .store_tag          (store_tag),
    .store_data         (store_data),
    .store_mask         (store_mask),
    .send_valid         (send_valid),
    .send_seq           (send_seq),
    .send_tag           (send_tag),
    .send_mask          (send_mask),
    .send_index         (send_index),
    .send_grant         (send_grant),
    .cache_req_valid    (link_req_valid),
    .cache_req_data     (cache_req_data),
    .cache_req_credit   (cache_req_credit),
    .quiet              (request_quiet)
  );

  // --------------------------------------------------------------------------
  // Cache responses and results
  // --------------------------------------------------------------------------

  logic response_link_quiet;
  logic response_quiet;

  lsq_bank_response u_response (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cache_rsp_valid  (cache_rsp_valid),
    .cache_rsp_data   (cache_rsp_data),
    .cache_rsp_credit (link_rsp_credit),
    .forward_valid    (forward_valid),
    .forward_index    (forward_index),
    .flushed          (lq_flushed),
    .flush_hit        (lq_flush_hit),
    .serve_valid      (serve_valid),
    .serve_cache      (serve_cache),
    .serve_index      (serve_index),
    .discard_valid    (discard_valid),
    .discard_index    (discard_index),
    .forward_read     (forward_read),
    .load_seq         (load_seq),
    .load_opid        (load_opid),
    .load_mask        (load_mask),
    .store_data       (store_data),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_credit       (rsp_credit),
    .link_quiet       (response_link_quiet),
    .quiet            (response_quiet)
  );

  // --------------------------------------------------------------------------
  // Freed entries
  // --------------------------------------------------------------------------

  // The freed slots are registered and counted in the next cycle, to keep the
  // count off the flush and release paths.
  logic [SQ_DEPTH:0]      sq_freed_held;
  logic [LQ_DEPTH:0]      lq_freed_held;
  logic [COUNT_WIDTH-1:0] sq_freed_next;
  logic [COUNT_WIDTH-1:0] lq_freed_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      sq_freed_held <= '0;
      lq_freed_held <= '0;
    end else begin
      sq_freed_held <= {store_drop, sq_freed_slots};
      lq_freed_held <= {load_drop, lq_freed_slots};
    end
  end

  lsq_bank_count #(
    .WIDTH (SQ_DEPTH + 1),
    .SUM   (COUNT_WIDTH)
  ) u_sq_count (
    .bits  (sq_freed_held),
    .count (sq_freed_next)
  );

  lsq_bank_count #(
    .WIDTH (LQ_DEPTH + 1),
    .SUM   (COUNT_WIDTH)
  ) u_lq_count (
    .bits  (lq_freed_held),
    .count (lq_freed_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sq_freed <= '0;
      lq_freed <= '0;
    end else begin
      sq_freed <= sq_freed_next;
      lq_freed <= lq_freed_next;
    end
  end

  // --------------------------------------------------------------------------
  // Idle and ring status
  // --------------------------------------------------------------------------

  logic sq_empty_status;
  logic lq_empty_status;
  logic link_quiet_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle              <= 1'b1;
      sq_empty_status   <= 1'b1;
      lq_empty_status   <= 1'b1;
      link_quiet_status <= 1'b1;
    end else begin
      idle              <= sq_empty
                         & lq_empty
                         & ~compare_valid
                         & ~|sq_freed_held
                         & ~|lq_freed_held
                         & request_quiet
                         & response_quiet;
      sq_empty_status   <= sq_empty;
      lq_empty_status   <= lq_empty;
      link_quiet_status <= request_quiet & response_link_quiet;
    end
  end

  lsq_bank_ring u_ring (
    .clk_ring     (clk_ring),
    .ring_reset   (ring_reset),
    .status       ({link_quiet_status, lq_empty_status, sq_empty_status, idle}),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_so      (ring_so)
  );

  // --------------------------------------------------------------------------
  // Cache link outputs
  // --------------------------------------------------------------------------

  // The link's valid and credit fall as soon as the bank's reset asserts,
  // ahead of the clock edge that clears their registers.
  assign cache_req_valid  = link_req_valid & ~reset;
  assign cache_rsp_credit = link_rsp_credit & ~reset;

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
