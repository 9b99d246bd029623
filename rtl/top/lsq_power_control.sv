// ============================================================================
// lsq_power_control.sv - interleave mode, bank resets and clamp enables
// ============================================================================

module lsq_power_control
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,

  // Ring update registers
  input  logic             ring_half_mode,
  input  logic [BANKS-1:0] ring_hold,
  input  logic [1:0]       ring_clamp,
  input  logic [1:0]       ring_north_pass,

  // Drain state
  input  logic             top_empty,
  input  logic             squash_pending,
  input  logic [BANKS-1:0] bank_idle,

  output logic             mode_half,
  output logic             mode_hold,
  output logic             drained,
  output logic [BANKS-1:0] bank_reset,
  output logic [BANKS-1:0] bank_hold_next,
  output logic [BANKS-1:0] bank_rst_n,
  output logic [BANKS-1:0] status_bank_reset,
  output logic [1:0]       clamp_pass,
  output logic [1:0]       clamp_pass_north
);

  localparam int HOLD_WIDTH = $clog2(BANK_HOLD + 1);

  logic                                  half_request;
  logic [BANKS-1:0]                      hold_request;
  logic [BANKS-1:0][HOLD_WIDTH-1:0]      hold_count;
  logic [BANKS-1:0]                      bank_held;
  logic                                  banks_idle;
  logic                                  quiet;
  logic [1:0]                            settle;

  // --------------------------------------------------------------------------
  // Ring bits into the core clock
  // --------------------------------------------------------------------------
  lsq_sync #(
    .RESET_VALUE (1'b1)
  ) u_half_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (ring_half_mode),
    .data_out (half_request)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_hold
    lsq_sync #(
      .RESET_VALUE (bank >= 2)
    ) u_hold_sync (
      .clk      (clk),
      .reset    (reset),
      .data_in  (ring_hold[bank]),
      .data_out (hold_request[bank])
    );

    // ------------------------------------------------------------------------
    // Bank reset, held BANK_HOLD cycles past the hold bit
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (reset) begin
        hold_count[bank] <= '0;
      end else if (hold_request[bank]) begin
        hold_count[bank] <= HOLD_WIDTH'(BANK_HOLD);
      end else if (hold_count[bank] != '0) begin
        hold_count[bank] <= hold_count[bank] - 1'b1;
      end
    end

    assign bank_hold_next[bank] = hold_request[bank] | (hold_count[bank] != '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_held[bank] <= 1'b0;
      end else begin
        bank_held[bank] <= bank_hold_next[bank];
      end
    end
  end

  // The core reset reaches the banks without a register, so that their
  // outputs take the reset values at the first edge of the reset. Each bank
  // synchronizes its own release.
  assign bank_reset = {BANKS{reset}} | bank_held;
  assign bank_rst_n = ~bank_reset;

  always_ff @(posedge clk) begin
    status_bank_reset <= bank_reset;
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  // Bank idle bits come from registers and lag an operation that has just
  // left the crossbar, so the block counts as drained only after it has been
  // quiet for DRAIN_SETTLE cycles.
  assign banks_idle = mode_half ? &bank_idle[1:0] : &bank_idle;
  assign quiet      = top_empty & ~squash_pending & banks_idle;

  always_ff @(posedge clk) begin
    if (reset || !quiet) begin
      settle  <= '0;
      drained <= 1'b0;
    end else if (!drained) begin
      settle  <= settle + 2'd1;
      drained <= settle == 2'(DRAIN_SETTLE - 1);
    end
  end

  // --------------------------------------------------------------------------
  // Interleave mode
  // --------------------------------------------------------------------------
  assign mode_hold = half_request != mode_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_half <= 1'b1;
    end else if (mode_hold && drained && quiet) begin
      mode_half <= half_request;
    end
  end

  // --------------------------------------------------------------------------
  // Clamp enables
  // --------------------------------------------------------------------------
  assign clamp_pass       = ~(ring_clamp & ~{2{test_mode}});
  assign clamp_pass_north = ring_north_pass | {2{test_mode}};

endmodule
