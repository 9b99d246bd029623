// ============================================================================
// lsq_bank_shell.sv - bank with its supply, for the power-off bench
// ============================================================================

// The run script renames the RTL bank to lsq_bank_core. This shell takes the
// bank's place in freight_lsq and turns every output unknown while the bench
// has VDD_SW off and the instance is one of the east pair.

module lsq_bank
  import lsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_ring,
  input  logic                   rst_ring_n,
  input  logic                   bank_odd,

  input  logic                   op_valid,
  input  logic [BOP_WIDTH-1:0]   op_data,
  input  logic [15:0]            safe_seq,
  input  logic                   flush_valid,
  input  logic [15:0]            flush_seq,
  output wire  [COUNT_WIDTH-1:0] sq_freed,
  output wire  [COUNT_WIDTH-1:0] lq_freed,
  output wire                    report_valid,
  output wire  [REPORT_WIDTH-1:0] report_data,

  output wire                    rsp_valid,
  output wire  [RSP_WIDTH-1:0]   rsp_data,
  input  logic                   rsp_credit,
  output wire                    idle,

  output wire                    cache_req_valid,
  output wire  [REQ_WIDTH-1:0]   cache_req_data,
  input  logic                   cache_req_credit,
  input  logic                   cache_rsp_valid,
  input  logic [CRSP_WIDTH-1:0]  cache_rsp_data,
  output wire                    cache_rsp_credit,

  input  logic                   ring_si,
  output wire                    ring_so,
  input  logic                   ring_shift,
  input  logic                   ring_capture,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output wire  [BANK_CHAINS-1:0] scan_out
);

  logic [COUNT_WIDTH-1:0]  core_sq_freed;
  logic [COUNT_WIDTH-1:0]  core_lq_freed;
  logic                    core_report_valid;
  logic [REPORT_WIDTH-1:0] core_report_data;
  logic                    core_rsp_valid;
  logic [RSP_WIDTH-1:0]    core_rsp_data;
  logic                    core_idle;
  logic                    core_cache_req_valid;
  logic [REQ_WIDTH-1:0]    core_cache_req_data;
  logic                    core_cache_rsp_credit;
  logic                    core_ring_so;
  logic [BANK_CHAINS-1:0]  core_scan_out;
  string                   path;
  bit                      east;
  wire                     powered;
  wire                     core_clk;
  wire                     core_clk_ring;

  // Supply of this instance
  initial begin
    path = $sformatf("%m");
    east = path.substr(path.len() - 7, path.len() - 1) == "u_bank2"
        || path.substr(path.len() - 7, path.len() - 1) == "u_bank3";
  end

  assign powered = !(east && freight_lsq_power_tb.rail_off);

  // An unpowered bank does nothing, and stopping its clocks saves run time.
  assign core_clk      = clk & powered;
  assign core_clk_ring = clk_ring & powered;

  lsq_bank_core u_core (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .clk_ring         (core_clk_ring),
    .rst_ring_n       (rst_ring_n),
    .bank_odd         (bank_odd),
    .op_valid         (op_valid),
    .op_data          (op_data),
    .safe_seq         (safe_seq),
    .flush_valid      (flush_valid),
    .flush_seq        (flush_seq),
    .sq_freed         (core_sq_freed),
    .lq_freed         (core_lq_freed),
    .report_valid     (core_report_valid),
    .report_data      (core_report_data),
    .rsp_valid        (core_rsp_valid),
    .rsp_data         (core_rsp_data),
    .rsp_credit       (rsp_credit),
    .idle             (core_idle),
    .cache_req_valid  (core_cache_req_valid),
    .cache_req_data   (core_cache_req_data),
    .cache_req_credit (cache_req_credit),
    .cache_rsp_valid  (cache_rsp_valid),
    .cache_rsp_data   (cache_rsp_data),
    .cache_rsp_credit (core_cache_rsp_credit),
    .ring_si          (ring_si),
    .ring_so          (core_ring_so),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (core_scan_out)
  );

  // Outputs, unknown without supply
  assign sq_freed         = powered ? core_sq_freed         : 'x;
  assign lq_freed         = powered ? core_lq_freed         : 'x;
  assign report_valid     = powered ? core_report_valid     : 'x;
  assign report_data      = powered ? core_report_data      : 'x;
  assign rsp_valid        = powered ? core_rsp_valid        : 'x;
  assign rsp_data         = powered ? core_rsp_data         : 'x;
  assign idle             = powered ? core_idle             : 'x;
  assign cache_req_valid  = powered ? core_cache_req_valid  : 'x;
  assign cache_req_data   = powered ? core_cache_req_data   : 'x;
  assign cache_rsp_credit = powered ? core_cache_rsp_credit : 'x;
  assign ring_so          = powered ? core_ring_so          : 'x;
  assign scan_out         = powered ? core_scan_out         : 'x;

endmodule
