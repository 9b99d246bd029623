// ============================================================================
// lsq_reset_sync.sv - reset synchronizer, asynchronous assertion
// ============================================================================

module lsq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  // These two flops keep their asynchronous clear and stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign reset = ~stage2_n;

endmodule
