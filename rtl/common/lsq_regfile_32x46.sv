// ============================================================================
// lsq_regfile_32x46.sv - 32x46 1R1W register file wrapper
// ============================================================================

module lsq_regfile_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  // Each port's clock runs only in the cycles that use the port: the macro
  // takes 1.345 pJ at every edge of rclk and wclk, whatever its enables are.
  // The enables stay on the macro pins, so a gated clock and the macro's own
  // enable agree. scan_en opens both gates in shift and capture.
  logic read_clk;
  logic write_clk;

  lsq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  lsq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Full-word writes only, so the bit mask is tied high.
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
