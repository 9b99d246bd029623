// ============================================================================
// lsq_bank_ring.sv - bank segment of the configuration ring
// ============================================================================

module lsq_bank_ring (
  input  logic       clk_ring,
  input  logic       ring_reset,
  input  logic [3:0] status,
  input  logic       ring_si,
  input  logic       ring_shift,
  input  logic       ring_capture,
  output logic       ring_so
);

  logic [3:0] status_sync;
  logic [3:0] shift_bits;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    lsq_sync u_sync (
      .clk      (clk_ring),
      .reset    (ring_reset),
      .data_in  (status[bit_index]),
      .data_out (status_sync[bit_index])
    );
  end

  // Bit 0 sits next to ring_so
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      shift_bits <= '0;
    end else if (ring_capture) begin
      shift_bits <= status_sync;
    end else if (ring_shift) begin
      shift_bits <= {ring_si, shift_bits[3:1]};
    end
  end

  assign ring_so = shift_bits[0];

endmodule
