// ============================================================================
// lsq_bank_response.sv - cache response buffer and result path
// ============================================================================

module lsq_bank_response
  import lsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  cache_rsp_valid,
  input  logic [CRSP_WIDTH-1:0] cache_rsp_data,
  output logic                  cache_rsp_credit,

  input  logic                  forward_valid,
  input  logic [LQ_INDEX-1:0]   forward_index,
  input  logic [LQ_DEPTH-1:0]   flushed,
  input  logic [LQ_DEPTH-1:0]   flush_hit,
  output logic                  serve_valid,
  output logic                  serve_cache,
  output logic [LQ_INDEX-1:0]   serve_index,
  output logic                  discard_valid,
  output logic [LQ_INDEX-1:0]   discard_index,
  output logic                  forward_read,

  input  logic [15:0]           load_seq,
  input  logic [7:0]            load_opid,
  input  logic [7:0]            load_mask,
  input  logic [63:0]           store_data,

  output logic                  rsp_valid,
  output logic [RSP_WIDTH-1:0]  rsp_data,
  input  logic                  rsp_credit,
  output logic                  link_quiet,
  output logic                  quiet
);

  localparam int SLOT_INDEX   = $clog2(RSP_CREDITS);
  localparam int FILL_WIDTH   = $clog2(RSP_CREDITS + 1);
  localparam int RETURN_WIDTH = $clog2(RETURN_SLOTS + 1);

  // --------------------------------------------------------------------------
  // Response input register and buffer
  // --------------------------------------------------------------------------

  logic                  arrival_valid;
  logic [CRSP_WIDTH-1:0] arrival_data;
  logic [CRSP_WIDTH-1:0] slot_data [RSP_CREDITS];
  logic [SLOT_INDEX-1:0] write_pointer;
  logic [SLOT_INDEX-1:0] read_pointer;
  logic [FILL_WIDTH-1:0]  count;
  logic                  head_valid;
  logic [LQ_INDEX-1:0]   head_index;
  logic                  head_flushed;
  logic                  pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= cache_rsp_valid;
    end
    arrival_data <= cache_rsp_data;
  end

  for (genvar slot = 0; slot < RSP_CREDITS; slot++) begin : g_slot
    logic                  slot_clk;
    logic [CRSP_WIDTH-1:0] slot_word;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrival_valid & (write_pointer == SLOT_INDEX'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= arrival_data;
    end

    assign slot_data[slot] = slot_word;
  end

  assign head_valid   = count != '0;
  assign head_index   = slot_data[read_pointer][68:64];
  assign head_flushed = flushed[head_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + SLOT_INDEX'(arrival_valid);
      read_pointer  <= read_pointer + SLOT_INDEX'(pop);
      count         <= count + FILL_WIDTH'(arrival_valid) - FILL_WIDTH'(pop);
    end
  end

  // A slot is credited back when its head is taken. The merge reads it in the
  // next cycle, which is before the cache can refill it.
  always_ff @(posedge clk) begin
    if (reset) begin
      cache_rsp_credit <= 1'b0;
    end else begin
      cache_rsp_credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Result select
  // --------------------------------------------------------------------------

  logic [RETURN_WIDTH-1:0] return_credits;
  logic                    return_available;
  logic                    select_kill;
  logic                    select_take;
  logic                    merge_valid;
  logic                    merge_cache;
  logic [LQ_INDEX-1:0]     merge_index;
  logic [SLOT_INDEX-1:0]   merge_slot;
  logic                    merge_kill;

  assign return_available = return_credits != '0;

  // The response of a flushed load is dropped at the head without a result.
  assign discard_valid = head_valid & head_flushed;
  assign discard_index = head_index;
  assign serve_cache   = head_valid & ~head_flushed & return_available;
  assign forward_read  = ~serve_cache & forward_valid & return_available;
  assign serve_valid   = serve_cache | forward_read;
  assign serve_index   = serve_cache ? head_index : forward_index;
  assign pop           = discard_valid | serve_cache;
  assign select_kill   = flush_hit[serve_index];
  assign select_take   = serve_valid & ~select_kill;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= select_take;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_valid) begin
      merge_cache <= serve_cache;
      merge_index <= serve_index;
      merge_slot  <= read_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // Byte merge and result register
  // --------------------------------------------------------------------------

  logic [63:0] source_data;
  logic [63:0] result_data;

  assign merge_kill  = merge_valid & flush_hit[merge_index];
  assign source_data = merge_cache ? slot_data[merge_slot][63:0] : store_data;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
    assign result_data[8*byte_index +: 8] = source_data[8*byte_index +: 8] & {8{load_mask[byte_index]}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= merge_valid & ~merge_kill;
    end
  end

  logic result_clk;

  lsq_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rsp_data <= {load_seq, load_opid, load_mask, result_data};
  end

  // --------------------------------------------------------------------------
  // Return credits
  // --------------------------------------------------------------------------

  // A credit is taken at select and given back if the flush kills the result.
  always_ff @(posedge clk) begin
    if (reset) begin
      return_credits <= RETURN_WIDTH'(RETURN_SLOTS);
    end else begin
      return_credits <= return_credits
                      + RETURN_WIDTH'(rsp_credit)
                      + RETURN_WIDTH'(merge_kill)
                      - RETURN_WIDTH'(select_take);
    end
  end

  assign link_quiet = (count == '0) & ~arrival_valid & ~cache_rsp_credit;
  assign quiet      = link_quiet
                    & (return_credits == RETURN_WIDTH'(RETURN_SLOTS))
                    & ~merge_valid
                    & ~rsp_valid;

endmodule
