// ============================================================================
// lsq_bank_request.sv - store release, cache reads, request register
// ============================================================================

module lsq_bank_request
  import lsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  bank_odd,
  input  logic [15:0]           safe_seq,

  input  logic                  oldest_valid,
  input  logic [SQ_INDEX-1:0]   oldest_entry,
  input  logic [15:0]           oldest_seq,
  output logic                  leave_valid,
  output logic [SQ_INDEX-1:0]   leave_entry,
  output logic                  leave_go,
  input  logic                  forward_read,
  input  logic                  waiting_on_leave,
  input  logic                  reading_from_leave,
  input  logic [TAG_WIDTH-1:0]  store_tag,
  input  logic [63:0]           store_data,
  input  logic [7:0]            store_mask,

  input  logic                  send_valid,
  input  logic [15:0]           send_seq,
  input  logic [TAG_WIDTH-1:0]  send_tag,
  input  logic [7:0]            send_mask,
  input  logic [LQ_INDEX-1:0]   send_index,
  output logic                  send_grant,

  output logic                  cache_req_valid,
  output logic [REQ_WIDTH-1:0]  cache_req_data,
  input  logic                  cache_req_credit,
  output logic                  quiet
);

  localparam int CREDIT_WIDTH = $clog2(REQ_CREDITS + 1);

  function automatic logic older(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] difference;
    difference = second - first;
    return ~difference[15] & (difference != 16'd0);
  endfunction

  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_available;
  logic                    store_ready;
  logic                    store_first;
  logic                    release_decide;
  logic                    data_valid;

  assign credit_available = credits != '0;

  // --------------------------------------------------------------------------
  // Release and read arbitration
  // --------------------------------------------------------------------------

  // Only the oldest store goes, and an older unsent load goes ahead of it.
  // A store leaving this cycle still holds back the next one while loads
  // wait on it, because those loads become cache reads older than the next.
  assign store_ready = oldest_valid
                     & older(oldest_seq, safe_seq)
                     & ~(leave_valid & waiting_on_leave);
  assign store_first = store_ready & (~send_valid | older(oldest_seq, send_seq));

  assign leave_go       = leave_valid & ~forward_read & ~reading_from_leave;
  assign release_decide = credit_available & store_first & (~leave_valid | leave_go);

  // Reads wait while a release is in flight, since every unsent load is then
  // younger than that store.
  assign send_grant = credit_available
                    & send_valid
                    & ~store_first
                    & ~leave_valid
                    & ~data_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      leave_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      leave_valid <= release_decide | (leave_valid & ~leave_go);
      data_valid  <= leave_go;
    end
  end

  always_ff @(posedge clk) begin
    if (release_decide) begin
      leave_entry <= oldest_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Request credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_WIDTH'(REQ_CREDITS);
    end else begin
      credits <= credits
               + CREDIT_WIDTH'(cache_req_credit)
               - CREDIT_WIDTH'(release_decide | send_grant);
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      cache_req_valid <= 1'b0;
    end else begin
      cache_req_valid <= data_valid | send_grant;
    end
  end

  logic request_clk;

  lsq_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (data_valid | send_grant),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (data_valid) begin
      cache_req_data <= {1'b1, store_tag, bank_odd, store_mask, store_data, 5'd0};
    end else begin
      cache_req_data <= {1'b0, send_tag, bank_odd, send_mask, 64'd0, send_index};
    end
  end

  assign quiet = (credits == CREDIT_WIDTH'(REQ_CREDITS))
               & ~leave_valid
               & ~data_valid
               & ~cache_req_valid;

endmodule
