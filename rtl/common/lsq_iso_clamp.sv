// ============================================================================
// lsq_iso_clamp.sv - isolation clamp to zero, one AND per bit
// ============================================================================

module lsq_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[bit_index]),
      .B (pass),
      .Y (data_out[bit_index])
    );
  end

endmodule
