// ============================================================================
// freight_lsq.sv - Freight-LSQ load-store ordering queue top level
// ============================================================================

module freight_lsq
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,

  // Fabric operations
  input  logic                  op0_valid,
  output logic                  op0_ready,
  input  logic [OP_WIDTH-1:0]   op0_data,
  input  logic                  op1_valid,
  output logic                  op1_ready,
  input  logic [OP_WIDTH-1:0]   op1_data,
  output logic [15:0]           op_head,
  output logic [15:0]           op_safe,

  // Fabric results
  output logic                  rsp0_valid,
  input  logic                  rsp0_ready,
  output logic [RSP_WIDTH-1:0]  rsp0_data,
  output logic                  rsp1_valid,
  input  logic                  rsp1_ready,
  output logic [RSP_WIDTH-1:0]  rsp1_data,

  // Squash
  output logic                  squash_valid,
  input  logic                  squash_ready,
  output logic [SQUASH_WIDTH-1:0] squash_data,

  // Cache links
  output logic                  cache0_req_valid,
  output logic [REQ_WIDTH-1:0]  cache0_req_data,
  input  logic                  cache0_req_credit,
  input  logic                  cache0_rsp_valid,
  input  logic [CRSP_WIDTH-1:0] cache0_rsp_data,
  output logic                  cache0_rsp_credit,
  output logic                  cache1_req_valid,
  output logic [REQ_WIDTH-1:0]  cache1_req_data,
  input  logic                  cache1_req_credit,
  input  logic                  cache1_rsp_valid,
  input  logic [CRSP_WIDTH-1:0] cache1_rsp_data,
  output logic                  cache1_rsp_credit,
  output logic                  cache2_req_valid,
  output logic [REQ_WIDTH-1:0]  cache2_req_data,
  input  logic                  cache2_req_credit,
  input  logic                  cache2_rsp_valid,
  input  logic [CRSP_WIDTH-1:0] cache2_rsp_data,
  output logic                  cache2_rsp_credit,
  output logic                  cache3_req_valid,
  output logic [REQ_WIDTH-1:0]  cache3_req_data,
  input  logic                  cache3_req_credit,
  input  logic                  cache3_rsp_valid,
  input  logic [CRSP_WIDTH-1:0] cache3_rsp_data,
  output logic                  cache3_rsp_credit,

  // Configuration ring
  input  logic                  ring_si,
  output logic                  ring_so,
  input  logic                  ring_shift,
  input  logic                  ring_capture,
  input  logic                  ring_update,

  // Scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  localparam int NORTH_WIDTH = 1 + REQ_WIDTH + 1;
  localparam int SOUTH_WIDTH = 6 + 6 + 1 + REPORT_WIDTH + 1 + RSP_WIDTH + 1 + 1 + BANK_CHAINS;

  // Resets
  logic                               core_reset;
  logic                               ring_core_reset;
  logic                               ring_reset;

  // Ingress
  logic [1:0]                         port_valid;
  logic [1:0]                         port_ready;
  logic [1:0]                         port_open;
  logic [1:0]                         result_valid;
  logic                               squash_pending;
  logic [1:0][OP_WIDTH-1:0]           port_data;
  logic [1:0]                         ingress_valid;
  logic [1:0]                         lookup_valid;
  logic [1:0][7:0]                    lookup_opid;
  logic [1:0]                         stage_busy;
  logic [1:0]                         stage_valid;
  logic [1:0][TOP_WIDTH-1:0]          stage_op;

  // Predictor
  logic [1:0]                         stage_wait;
  logic [1:0]                         wait_valid;
  logic [1:0][TOP_WIDTH-1:0]          wait_op;
  logic [1:0]                         wait_grant;
  logic                               wait_empty;
  logic                               walk_done;

  // Dispatch
  logic [BANKS-1:0]                   bank_op_valid;
  logic [BANKS-1:0][BOP_WIDTH-1:0]    bank_op_data;
  logic                               dispatch_empty;
  logic [1:0]                         sent_valid;
  logic [1:0][7:0]                    sent_opid;
  logic [1:0][15:0]                   sent_seq;

  // Order control
  logic                               flush_valid;
  logic [15:0]                        flush_seq;
  logic                               guard_valid;
  logic [1:0]                         epoch;
  logic [15:0]                        recorded_seq;
  logic                               train_valid;
  logic [7:0]                         train_load_opid;
  logic [7:0]                         train_store_opid;

  // Return
  logic [BANKS-1:0]                   bank_rsp_credit;
  logic                               return_empty;

  // Power and ring
  logic                               mode_half;
  logic                               mode_hold;
  logic                               drained;
  logic                               top_empty;
  logic [BANKS-1:0]                   bank_reset;
  logic [BANKS-1:0]                   bank_hold_next;
  logic [BANKS-1:0]                   bank_rst_n;
  logic [BANKS-1:0]                   status_bank_reset;
  logic [1:0]                         clamp_pass;
  logic [1:0]                         clamp_pass_north;
  logic                               ring_half_mode;
  logic [1:0]                         ring_clamp;
  logic [1:0]                         ring_north_pass;
  logic [BANKS-1:0]                   ring_hold;
  logic [BANKS-1:0]                   bank_ring_si;
  logic [BANKS-1:0]                   bank_ring_shift;
  logic [BANKS-1:0]                   bank_ring_capture;
  logic [BANKS-1:0]                   bank_ring_rst_n;

  // Bank outputs, after the clamps for the east pair
  logic [BANKS-1:0][NORTH_WIDTH-1:0]  bank_north_raw;
  logic [BANKS-1:0][SOUTH_WIDTH-1:0]  bank_south_raw;
  logic [BANKS-1:0][NORTH_WIDTH-1:0]  bank_north;
  logic [BANKS-1:0][SOUTH_WIDTH-1:0]  bank_south;
  logic [BANKS-1:0][5:0]              bank_sq_freed;
  logic [BANKS-1:0][5:0]              bank_lq_freed;
  logic [BANKS-1:0]                   bank_report_valid;
  logic [BANKS-1:0][REPORT_WIDTH-1:0] bank_report_data;
  logic [BANKS-1:0]                   bank_rsp_valid;
  logic [BANKS-1:0][RSP_WIDTH-1:0]    bank_rsp_data;
  logic [BANKS-1:0]                   bank_idle;
  logic [BANKS-1:0]                   bank_ring_so;
  logic [BANKS-1:0][BANK_CHAINS-1:0]  bank_scan_out;
  logic [BANKS-1:0]                   bank_req_valid;
  logic [BANKS-1:0][REQ_WIDTH-1:0]    bank_req_data;
  logic [BANKS-1:0]                   bank_cache_credit;

  // Cache link inputs
  logic [BANKS-1:0]                   cache_req_credit;
  logic [BANKS-1:0]                   cache_rsp_valid;
  logic [BANKS-1:0][CRSP_WIDTH-1:0]   cache_rsp_data;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  lsq_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  lsq_reset_sync u_ring_core_reset_sync (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .reset (ring_core_reset)
  );

  lsq_reset_sync u_ring_reset_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .reset (ring_reset)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================
  assign port_valid = {op1_valid, op0_valid};
  assign port_data  = {op1_data, op0_data};

  // The reset asserts without a clock edge, so it closes the ports at once.
  assign port_open  = port_ready & ~{2{core_reset}};
  assign op0_ready  = port_open[0];
  assign op1_ready  = port_open[1];

  // Valid outputs close with the ports, before the first edge of the reset.
  assign rsp0_valid   = result_valid[0] & ~core_reset;
  assign rsp1_valid   = result_valid[1] & ~core_reset;
  assign squash_valid = squash_pending & ~core_reset;

  for (genvar port = 0; port < 2; port++) begin : g_ingress
    lsq_ingress u_ingress (
      .clk            (clk),
      .reset          (core_reset),
      .op_valid       (port_valid[port]),
      .op_ready       (port_open[port]),
      .op_data        (port_data[port]),
      .squash_pending (squash_pending),
      .squash_seq     (squash_data[SQUASH_WIDTH-1 -: 16]),
      .epoch          (epoch),
      .recorded_seq   (recorded_seq),
      .flush_valid    (flush_valid),
      .flush_seq      (flush_seq),
      .ingress_valid  (ingress_valid[port]),
      .lookup_valid   (lookup_valid[port]),
      .lookup_opid    (lookup_opid[port]),
      .stage_busy     (stage_busy[port]),
      .stage_valid    (stage_valid[port]),
      .stage_op       (stage_op[port])
    );
  end

  // ==========================================================================
  // Predictor
  // ==========================================================================
  lsq_predictor u_predictor (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_opid      (lookup_opid),
    .stage_valid      (stage_valid),
    .stage_op         (stage_op),
    .stage_wait       (stage_wait),
    .head             (op_head),
    .sent_valid       (sent_valid),
    .sent_opid        (sent_opid),
    .sent_seq         (sent_seq),
    .wait_valid       (wait_valid),
    .wait_op          (wait_op),
    .wait_grant       (wait_grant),
    .wait_empty       (wait_empty),
    .train_valid      (train_valid),
    .train_load_opid  (train_load_opid),
    .train_store_opid (train_store_opid),
    .flush_valid      (flush_valid),
    .flush_seq        (flush_seq),
    .walk_done        (walk_done)
  );

  // ==========================================================================
  // Dispatch and crossbar
  // ==========================================================================
  lsq_dispatch u_dispatch (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .walk_done      (walk_done),
    .mode_half      (mode_half),
    .mode_hold      (mode_hold),
    .bank_reset     (bank_reset),
    .bank_hold_next (bank_hold_next),
    .op_ready       (port_ready),
    .ingress_valid  (ingress_valid),
    .stage_busy     (stage_busy),
    .stage_valid    (stage_valid),
    .stage_wait     (stage_wait),
    .stage_op       (stage_op),
    .wait_valid     (wait_valid),
    .wait_op        (wait_op),
    .wait_grant     (wait_grant),
    .flush_valid    (flush_valid),
    .flush_seq      (flush_seq),
    .sq_freed       (bank_sq_freed),
    .lq_freed       (bank_lq_freed),
    .bank_op_valid  (bank_op_valid),
    .bank_op_data   (bank_op_data),
    .sent_valid     (sent_valid),
    .sent_opid      (sent_opid),
    .sent_seq       (sent_seq),
    .head           (op_head),
    .empty          (dispatch_empty)
  );

  // ==========================================================================
  // Ordering control
  // ==========================================================================
  lsq_order_control u_order_control (
    .clk              (clk),
    .reset            (core_reset),
    .report_valid     (bank_report_valid),
    .report_data      (bank_report_data),
    .squash_valid     (squash_pending),
    .squash_ready     (squash_ready),
    .squash_data      (squash_data),
    .flush_valid      (flush_valid),
    .flush_seq        (flush_seq),
    .guard_valid      (guard_valid),
    .epoch            (epoch),
    .recorded_seq     (recorded_seq),
    .train_valid      (train_valid),
    .train_load_opid  (train_load_opid),
    .train_store_opid (train_store_opid),
    .head             (op_head),
    .op_safe          (op_safe)
  );

  // ==========================================================================
  // Return path
  // ==========================================================================
  lsq_return u_return (
    .clk             (clk),
    .reset           (core_reset),
    .bank_reset      (bank_reset),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_credit (bank_rsp_credit),
    .flush_valid     (flush_valid),
    .flush_seq       (flush_seq),
    .guard_valid     (guard_valid),
    .rsp0_valid      (result_valid[0]),
    .rsp0_ready      (rsp0_ready),
    .rsp0_data       (rsp0_data),
    .rsp1_valid      (result_valid[1]),
    .rsp1_ready      (rsp1_ready),
    .rsp1_data       (rsp1_data),
    .empty           (return_empty)
  );

  // ==========================================================================
  // Power control and configuration ring
  // ==========================================================================
  assign top_empty = ~|ingress_valid & ~|stage_busy & wait_empty & dispatch_empty & return_empty;

  lsq_power_control u_power_control (
    .clk               (clk),
    .reset             (core_reset),
    .test_mode         (test_mode),
    .ring_half_mode    (ring_half_mode),
    .ring_hold         (ring_hold),
    .ring_clamp        (ring_clamp),
    .ring_north_pass   (ring_north_pass),
    .top_empty         (top_empty),
    .squash_pending    (squash_pending),
    .bank_idle         (bank_idle),
    .mode_half         (mode_half),
    .mode_hold         (mode_hold),
    .drained           (drained),
    .bank_reset        (bank_reset),
    .bank_hold_next    (bank_hold_next),
    .bank_rst_n        (bank_rst_n),
    .status_bank_reset (status_bank_reset),
    .clamp_pass        (clamp_pass),
    .clamp_pass_north  (clamp_pass_north)
  );

  lsq_ring_top u_ring_top (
    .clk_ring              (clk_ring),
    .ring_reset            (ring_reset),
    .core_reset            (ring_core_reset),
    .ring_si               (ring_si),
    .ring_shift            (ring_shift),
    .ring_capture          (ring_capture),
    .ring_update           (ring_update),
    .ring_so               (ring_so),
    .status_drained        (drained),
    .status_mode_half      (mode_half),
    .status_walk_done      (walk_done),
    .status_bank_reset     (status_bank_reset),
    .status_squash_pending (squash_pending),
    .half_mode             (ring_half_mode),
    .clamp                 (ring_clamp),
    .north_pass            (ring_north_pass),
    .hold                  (ring_hold),
    .bank_ring_si          (bank_ring_si),
    .bank_ring_shift       (bank_ring_shift),
    .bank_ring_capture     (bank_ring_capture),
    .bank_ring_rst_n       (bank_ring_rst_n),
    .bank_ring_so          (bank_ring_so)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  assign cache_req_credit = {cache3_req_credit, cache2_req_credit, cache1_req_credit, cache0_req_credit};
  assign cache_rsp_valid  = {cache3_rsp_valid, cache2_rsp_valid, cache1_rsp_valid, cache0_rsp_valid};
  assign cache_rsp_data   = {cache3_rsp_data, cache2_rsp_data, cache1_rsp_data, cache0_rsp_data};

  lsq_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .clk_ring         (clk_ring),
    .rst_ring_n       (bank_ring_rst_n[0]),
    .bank_odd         (1'b0),
    .op_valid         (bank_op_valid[0]),
    .op_data          (bank_op_data[0]),
    .safe_seq         (op_safe),
    .flush_valid      (flush_valid),
    .flush_seq        (flush_seq),
    .sq_freed         (bank_south_raw[0][SOUTH_WIDTH-1 -: 6]),
    .lq_freed         (bank_south_raw[0][SOUTH_WIDTH-7 -: 6]),
    .report_valid     (bank_south_raw[0][SOUTH_WIDTH-13]),
    .report_data      (bank_south_raw[0][SOUTH_WIDTH-14 -: REPORT_WIDTH]),
    .rsp_valid        (bank_south_raw[0][RSP_WIDTH + 5]),
    .rsp_data         (bank_south_raw[0][RSP_WIDTH + 4 -: RSP_WIDTH]),
    .rsp_credit       (bank_rsp_credit[0]),
    .idle             (bank_south_raw[0][4]),
    .cache_req_valid  (bank_north_raw[0][NORTH_WIDTH-1]),
    .cache_req_data   (bank_north_raw[0][NORTH_WIDTH-2 -: REQ_WIDTH]),
    .cache_req_credit (cache_req_credit[0]),
    .cache_rsp_valid  (cache_rsp_valid[0]),
    .cache_rsp_data   (cache_rsp_data[0]),
    .cache_rsp_credit (bank_north_raw[0][0]),
    .ring_si          (bank_ring_si[0]),
    .ring_so          (bank_south_raw[0][3]),
    .ring_shift       (bank_ring_shift[0]),
    .ring_capture     (bank_ring_capture[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_south_raw[0][BANK_CHAINS-1:0])
  );

  lsq_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .clk_ring         (clk_ring),
    .rst_ring_n       (bank_ring_rst_n[1]),
    .bank_odd         (1'b1),
    .op_valid         (bank_op_valid[1]),
    .op_data          (bank_op_data[1]),
    .safe_seq         (op_safe),
    .flush_valid      (flush_valid),
    .flush_seq        (flush_seq),
    .sq_freed         (bank_south_raw[1][SOUTH_WIDTH-1 -: 6]),
    .lq_freed         (bank_south_raw[1][SOUTH_WIDTH-7 -: 6]),
    .report_valid     (bank_south_raw[1][SOUTH_WIDTH-13]),
    .report_data      (bank_south_raw[1][SOUTH_WIDTH-14 -: REPORT_WIDTH]),
    .rsp_valid        (bank_south_raw[1][RSP_WIDTH + 5]),
    .rsp_data         (bank_south_raw[1][RSP_WIDTH + 4 -: RSP_WIDTH]),
    .rsp_credit       (bank_rsp_credit[1]),
    .idle             (bank_south_raw[1][4]),
    .cache_req_valid  (bank_north_raw[1][NORTH_WIDTH-1]),
    .cache_req_data   (bank_north_raw[1][NORTH_WIDTH-2 -: REQ_WIDTH]),
    .cache_req_credit (cache_req_credit[1]),
    .cache_rsp_valid  (cache_rsp_valid[1]),
    .cache_rsp_data   (cache_rsp_data[1]),
    .cache_rsp_credit (bank_north_raw[1][0]),
    .ring_si          (bank_ring_si[1]),
    .ring_so          (bank_south_raw[1][3]),
    .ring_shift       (bank_ring_shift[1]),
    .ring_capture     (bank_ring_capture[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS + BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_south_raw[1][BANK_CHAINS-1:0])
  );

  lsq_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .clk_ring         (clk_ring),
    .rst_ring_n       (bank_ring_rst_n[2]),
    .bank_odd         (1'b0),
    .op_valid         (bank_op_valid[2]),
    .op_data          (bank_op_data[2]),
    .safe_seq         (op_safe),
    .flush_valid      (flush_valid),
    .flush_seq        (flush_seq),
    .sq_freed         (bank_south_raw[2][SOUTH_WIDTH-1 -: 6]),
    .lq_freed         (bank_south_raw[2][SOUTH_WIDTH-7 -: 6]),
    .report_valid     (bank_south_raw[2][SOUTH_WIDTH-13]),
    .report_data      (bank_south_raw[2][SOUTH_WIDTH-14 -: REPORT_WIDTH]),
    .rsp_valid        (bank_south_raw[2][RSP_WIDTH + 5]),
    .rsp_data         (bank_south_raw[2][RSP_WIDTH + 4 -: RSP_WIDTH]),
    .rsp_credit       (bank_rsp_credit[2]),
    .idle             (bank_south_raw[2][4]),
    .cache_req_valid  (bank_north_raw[2][NORTH_WIDTH-1]),
    .cache_req_data   (bank_north_raw[2][NORTH_WIDTH-2 -: REQ_WIDTH]),
    .cache_req_credit (cache_req_credit[2]),
    .cache_rsp_valid  (cache_rsp_valid[2]),
    .cache_rsp_data   (cache_rsp_data[2]),
    .cache_rsp_credit (bank_north_raw[2][0]),
    .ring_si          (bank_ring_si[2]),
    .ring_so          (bank_south_raw[2][3]),
    .ring_shift       (bank_ring_shift[2]),
    .ring_capture     (bank_ring_capture[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS + 2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_south_raw[2][BANK_CHAINS-1:0])
  );

  lsq_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .clk_ring         (clk_ring),
    .rst_ring_n       (bank_ring_rst_n[3]),
    .bank_odd         (1'b1),
    .op_valid         (bank_op_valid[3]),
    .op_data          (bank_op_data[3]),
    .safe_seq         (op_safe),
    .flush_valid      (flush_valid),
    .flush_seq        (flush_seq),
    .sq_freed         (bank_south_raw[3][SOUTH_WIDTH-1 -: 6]),
    .lq_freed         (bank_south_raw[3][SOUTH_WIDTH-7 -: 6]),
    .report_valid     (bank_south_raw[3][SOUTH_WIDTH-13]),
    .report_data      (bank_south_raw[3][SOUTH_WIDTH-14 -: REPORT_WIDTH]),
    .rsp_valid        (bank_south_raw[3][RSP_WIDTH + 5]),
    .rsp_data         (bank_south_raw[3][RSP_WIDTH + 4 -: RSP_WIDTH]),
    .rsp_credit       (bank_rsp_credit[3]),
    .idle             (bank_south_raw[3][4]),
    .cache_req_valid  (bank_north_raw[3][NORTH_WIDTH-1]),
    .cache_req_data   (bank_north_raw[3][NORTH_WIDTH-2 -: REQ_WIDTH]),
    .cache_req_credit (cache_req_credit[3]),
    .cache_rsp_valid  (cache_rsp_valid[3]),
    .cache_rsp_data   (cache_rsp_data[3]),
    .cache_rsp_credit (bank_north_raw[3][0]),
    .ring_si          (bank_ring_si[3]),
    .ring_so          (bank_south_raw[3][3]),
    .ring_shift       (bank_ring_shift[3]),
    .ring_capture     (bank_ring_capture[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS + 3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (bank_south_raw[3][BANK_CHAINS-1:0])
  );

  // ==========================================================================
  // Isolation of the east pair
  // ==========================================================================
  assign bank_north[0] = bank_north_raw[0];
  assign bank_north[1] = bank_north_raw[1];
  assign bank_south[0] = bank_south_raw[0];
  assign bank_south[1] = bank_south_raw[1];

  lsq_iso_clamp #(
    .WIDTH (NORTH_WIDTH)
  ) u_iso2_north (
    .data_in  (bank_north_raw[2]),
    .pass     (clamp_pass_north[0]),
    .data_out (bank_north[2])
  );

  lsq_iso_clamp #(
    .WIDTH (SOUTH_WIDTH)
  ) u_iso2_south (
    .data_in  (bank_south_raw[2]),
    .pass     (clamp_pass[0]),
    .data_out (bank_south[2])
  );

  lsq_iso_clamp #(
    .WIDTH (NORTH_WIDTH)
  ) u_iso3_north (
    .data_in  (bank_north_raw[3]),
    .pass     (clamp_pass_north[1]),
    .data_out (bank_north[3])
  );

  lsq_iso_clamp #(
    .WIDTH (SOUTH_WIDTH)
  ) u_iso3_south (
    .data_in  (bank_south_raw[3]),
    .pass     (clamp_pass[1]),
    .data_out (bank_south[3])
  );

  // Bank output fields
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_unpack
    assign bank_sq_freed[bank]     = bank_south[bank][SOUTH_WIDTH-1 -: 6];
    assign bank_lq_freed[bank]     = bank_south[bank][SOUTH_WIDTH-7 -: 6];
    assign bank_report_valid[bank] = bank_south[bank][SOUTH_WIDTH-13];
    assign bank_report_data[bank]  = bank_south[bank][SOUTH_WIDTH-14 -: REPORT_WIDTH];
    assign bank_rsp_valid[bank]    = bank_south[bank][RSP_WIDTH + 5];
    assign bank_rsp_data[bank]     = bank_south[bank][RSP_WIDTH + 4 -: RSP_WIDTH];
    assign bank_idle[bank]         = bank_south[bank][4];
    assign bank_ring_so[bank]      = bank_south[bank][3];
    assign bank_scan_out[bank]     = bank_south[bank][BANK_CHAINS-1:0];
    assign bank_req_valid[bank]    = bank_north[bank][NORTH_WIDTH-1];
    assign bank_req_data[bank]     = bank_north[bank][NORTH_WIDTH-2 -: REQ_WIDTH];
    assign bank_cache_credit[bank] = bank_north[bank][0];
  end

  // ==========================================================================
  // Cache link and scan outputs
  // ==========================================================================
  assign cache0_req_valid  = bank_req_valid[0];
  assign cache0_req_data   = bank_req_data[0];
  assign cache0_rsp_credit = bank_cache_credit[0];
  assign cache1_req_valid  = bank_req_valid[1];
  assign cache1_req_data   = bank_req_data[1];
  assign cache1_rsp_credit = bank_cache_credit[1];
  assign cache2_req_valid  = bank_req_valid[2];
  assign cache2_req_data   = bank_req_data[2];
  assign cache2_rsp_credit = bank_cache_credit[2];
  assign cache3_req_valid  = bank_req_valid[3];
  assign cache3_req_data   = bank_req_data[3];
  assign cache3_rsp_credit = bank_cache_credit[3];

  // The top's own chains are stitched by the flow.
  assign scan_out = {bank_scan_out, {TOP_CHAINS{1'b0}}};

endmodule
