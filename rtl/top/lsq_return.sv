// ============================================================================
// lsq_return.sv - bank result arbiter and result registers
// ============================================================================

module lsq_return
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic [BANKS-1:0]                bank_reset,

  // Banks
  input  logic [BANKS-1:0]                bank_rsp_valid,
  input  logic [BANKS-1:0][RSP_WIDTH-1:0] bank_rsp_data,
  output logic [BANKS-1:0]                bank_rsp_credit,

  // Flush
  input  logic                            flush_valid,
  input  logic [15:0]                     flush_seq,
  input  logic                            guard_valid,

  // Result ports
  output logic                            rsp0_valid,
  input  logic                            rsp0_ready,
  output logic [RSP_WIDTH-1:0]            rsp0_data,
  output logic                            rsp1_valid,
  input  logic                            rsp1_ready,
  output logic [RSP_WIDTH-1:0]            rsp1_data,

  output logic                            empty
);

  logic [BANKS-1:0]                offer_valid;
  logic [BANKS-1:0][RSP_WIDTH-1:0] offer_data;
  logic [BANKS-1:0]                buffer_empty;
  logic [BANKS-1:0]                pop;
  logic [1:0]                      rotation;
  logic [1:0]                      bank_index;
  logic [BANKS-1:0]                first;
  logic [BANKS-1:0]                second;
  logic                            first_valid;
  logic                            second_valid;
  logic [RSP_WIDTH-1:0]            first_data;
  logic [RSP_WIDTH-1:0]            second_data;
  logic                            free0;
  logic                            free1;
  logic                            load0;
  logic                            load1;
  logic                            killed0;
  logic                            killed1;

  // --------------------------------------------------------------------------
  // Return buffers
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_buffer
    lsq_return_buffer u_buffer (
      .clk         (clk),
      .reset       (bank_reset[bank]),
      .in_valid    (bank_rsp_valid[bank]),
      .in_data     (bank_rsp_data[bank]),
      .rsp_credit  (bank_rsp_credit[bank]),
      .flush_valid (flush_valid),
      .flush_seq   (flush_seq),
      .guard_valid (guard_valid),
      .offer_valid (offer_valid[bank]),
      .offer_data  (offer_data[bank]),
      .pop         (pop[bank]),
      .empty       (buffer_empty[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Two offers in rotating bank order
  // --------------------------------------------------------------------------
  // Results leave in any order, so the banks take turns at the first place
  // instead of being ranked by age. This keeps sequence compares off the
  // path from a bank's response register to the result registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  always_comb begin
    first  = '0;
    second = '0;
    for (int turn = 0; turn < BANKS; turn++) begin
      bank_index = rotation + 2'(turn);
      if (offer_valid[bank_index]) begin
        if (first == '0) begin
          first[bank_index] = 1'b1;
        end else if (second == '0) begin
          second[bank_index] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    first_data  = '0;
    second_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      first_data  = first_data | ({RSP_WIDTH{first[bank]}} & offer_data[bank]);
      second_data = second_data | ({RSP_WIDTH{second[bank]}} & offer_data[bank]);
    end
  end

  assign first_valid  = |first;
  assign second_valid = |second;

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------
  // Ready only enables the loads and pops here, because it arrives late.
  assign free0 = ~rsp0_valid | rsp0_ready;
  assign free1 = ~rsp1_valid | rsp1_ready;
  assign load0 = free0 & first_valid;
  assign load1 = free1 & (free0 ? second_valid : first_valid);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pop[bank] = (first[bank] & (free0 | free1)) | (second[bank] & free0 & free1);
    end
  end

  assign killed0 = flush_valid & seq_at_or_after(rsp0_data[RSP_WIDTH-1 -: 16], flush_seq);
  assign killed1 = flush_valid & seq_at_or_after(rsp1_data[RSP_WIDTH-1 -: 16], flush_seq);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp0_valid <= 1'b0;
      rsp1_valid <= 1'b0;
      rsp0_data  <= '0;
      rsp1_data  <= '0;
    end else begin
      rsp0_valid <= load0 | (rsp0_valid & ~rsp0_ready & ~killed0);
      rsp1_valid <= load1 | (rsp1_valid & ~rsp1_ready & ~killed1);
      if (load0) begin
        rsp0_data <= first_data;
      end
      if (load1) begin
        rsp1_data <= free0 ? second_data : first_data;
      end
    end
  end

  assign empty = &buffer_empty & ~rsp0_valid & ~rsp1_valid;

endmodule
