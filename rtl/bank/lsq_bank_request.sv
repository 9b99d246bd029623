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

  output logic                  candidate_valid,
  output logic [SQ_INDEX-1:0]   candidate_entry,
  input  logic                  oldest_valid,
  input  logic [SQ_INDEX-1:0]   oldest_entry,
  input  logic [15:0]           oldest_seq,
  input  logic                  next_valid,
  input  logic [SQ_INDEX-1:0]   next_entry,
  input  logic [15:0]           next_seq,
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
  logic [15:0]             candidate_seq;
  logic                    unsent_valid;
  logic [15:0]             unsent_seq;
  logic                    converted;
  logic                    store_ready;
  logic                    store_first;
  logic                    release_decide;
  logic                    data_valid;

  assign credit_available = credits != '0;

  // --------------------------------------------------------------------------
  // Release candidate
  // --------------------------------------------------------------------------

  // The oldest store and the oldest unsent load are picked a cycle ahead and
  // registered, which keeps the age picks off the arbitration path. A store
  // that arrives meanwhile is younger than the safe head for several cycles,
  // so it can never be older than a candidate that is ready to go.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      unsent_valid    <= 1'b0;
      converted       <= 1'b0;
    end else begin
      candidate_valid <= release_decide ? next_valid : oldest_valid;
      unsent_valid    <= send_valid;
      converted       <= leave_go & waiting_on_leave;
    end
  end

  always_ff @(posedge clk) begin
    candidate_entry <= release_decide ? next_entry : oldest_entry;
    candidate_seq   <= release_decide ? next_seq : oldest_seq;
    unsent_seq      <= send_seq;
  end

  // --------------------------------------------------------------------------
  // Release and read arbitration
  // --------------------------------------------------------------------------

  // Only the oldest store goes, and an older unsent load goes ahead of it.
  // Loads that wait on a leaving store become cache reads older than the
  // next store, so that store is held while they wait and for one cycle
  // after they convert, until the unsent pick has seen them.
  assign store_ready = candidate_valid
                     & older(candidate_seq, safe_seq)
                     & ~(leave_valid & waiting_on_leave)
                     & ~converted;
  assign store_first = store_ready & (~unsent_valid | older(candidate_seq, unsent_seq));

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
      leave_entry <= candidate_entry;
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

  // The data register loads only in cycles that can set its valid, and never
  // in reset: from an arbitrary power-up state data_valid may stand at 1
  // during reset while the register files' read data is still unknown.
  logic request_clk;

  lsq_clock_gate u_request_gate (
    .clk       (clk),
    .enable    ((data_valid | send_valid) & ~reset),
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
