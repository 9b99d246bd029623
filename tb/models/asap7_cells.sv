// ============================================================================
// asap7_cells.sv - behaviour of the two kit cells in the RTL
// ============================================================================

// Used by tb/run_bench.sh only; the sign-off bench takes these cells from
// the kit's Liberty.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
