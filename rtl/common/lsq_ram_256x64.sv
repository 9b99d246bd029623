// ============================================================================
// lsq_ram_256x64.sv - 256x64 single-port SRAM wrapper
// ============================================================================

module lsq_ram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The clock runs only in cycles with an access: the macro's clock pin takes
  // its energy at every edge, whatever ce_in is. scan_en opens the gate in
  // shift and capture.
  logic access_clk;

  lsq_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (access_clk),
    .ce_in   (enable)
  );

endmodule
