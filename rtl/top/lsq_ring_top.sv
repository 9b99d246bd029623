// ============================================================================
// lsq_ring_top.sv - configuration ring top segment and bank SIBs
// ============================================================================

module lsq_ring_top
  import lsq_pkg::*;
(
  input  logic             clk_ring,
  input  logic             ring_reset,
  input  logic             core_reset,

  // Ring port
  input  logic             ring_si,
  input  logic             ring_shift,
  input  logic             ring_capture,
  input  logic             ring_update,
  output logic             ring_so,

  // Status levels from the core clock
  input  logic             status_drained,
  input  logic             status_mode_half,
  input  logic             status_walk_done,
  input  logic [BANKS-1:0] status_bank_reset,
  input  logic             status_squash_pending,

  // Update registers
  output logic             half_mode,
  output logic [1:0]       clamp,
  output logic [1:0]       north_pass,
  output logic [BANKS-1:0] hold,

  // Bank segments
  output logic [BANKS-1:0] bank_ring_si,
  output logic [BANKS-1:0] bank_ring_shift,
  output logic [BANKS-1:0] bank_ring_capture,
  output logic [BANKS-1:0] bank_ring_rst_n,
  input  logic [BANKS-1:0] bank_ring_so
);

  localparam logic [7:0] CONFIG_RESET = 8'b0110_0111;
  localparam logic [7:0] STATUS_RESET = 8'b0111_1010;

  logic [15:0]           top_shift;
  logic [7:0]            config_bits;
  logic [7:0]            status_level;
  logic [7:0]            status;
  logic [BANKS-1:0]      sib_shift;
  logic [BANKS-1:0]      sib_open;
  logic [BANKS-1:0]      sib_active;
  logic [BANKS-1:0]      sib_in;
  logic [2:0][BANKS-1:0] release_delay;
  logic                  update_enable;

  // --------------------------------------------------------------------------
  // Status bits into the ring clock
  // --------------------------------------------------------------------------
  assign status_level = {status_squash_pending,
                         status_bank_reset,
                         status_walk_done,
                         status_mode_half,
                         status_drained};

  for (genvar index = 0; index < 8; index++) begin : g_status
    lsq_sync #(
      .RESET_VALUE (STATUS_RESET[index])
    ) u_sync (
      .clk      (clk_ring),
      .reset    (core_reset),
      .data_in  (status_level[index]),
      .data_out (status[index])
    );
  end

  // --------------------------------------------------------------------------
  // Update registers, reset by the core reset only
  // --------------------------------------------------------------------------
  // A ring reset leaves these registers as they are, so an update is ignored
  // while the shift path is in reset, through edge 2 after its release.
  assign update_enable = ring_update & ~ring_reset;

  always_ff @(posedge clk_ring) begin
    if (core_reset) begin
      config_bits <= CONFIG_RESET;
    end else if (update_enable) begin
      config_bits <= top_shift[7:0];
    end
  end

  assign half_mode = config_bits[0];
  assign clamp     = config_bits[2:1];
  assign hold      = config_bits[6:3];

  // Each clamp bit drives some 270 clamps split between the south and north
  // strips of its bank. A second copy, stored inverted so that synthesis
  // keeps it apart, serves the north strip.
  always_ff @(posedge clk_ring) begin
    if (core_reset) begin
      north_pass <= ~CONFIG_RESET[2:1];
    end else if (update_enable) begin
      north_pass <= ~top_shift[2:1];
    end
  end

  // --------------------------------------------------------------------------
  // SIBs
  // --------------------------------------------------------------------------
  // A segment leaves reset through its bank's own synchronizer two or three
  // edges after its hold bit or the ring reset clears, so its SIB stays
  // closed for three edges after either. No capture or shift then reaches a
  // segment in reset.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      release_delay <= '1;
    end else begin
      release_delay <= {release_delay[1:0], hold};
    end
  end

  // A held bank, or an east bank behind its clamp, is kept out of the path
  // whatever its SIB holds, so the ring works with the bank unpowered.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sib_active[bank] = sib_open[bank] & ~hold[bank] & ~release_delay[0][bank]
                         & ~release_delay[1][bank] & ~release_delay[2][bank];
    end
    sib_active[2] = sib_active[2] & ~clamp[0];
    sib_active[3] = sib_active[3] & ~clamp[1];
  end

  assign bank_ring_si[0] = top_shift[0];

  for (genvar bank = 1; bank < BANKS; bank++) begin : g_link
    assign bank_ring_si[bank] = sib_shift[bank - 1];
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sib_in[bank] = sib_active[bank] ? bank_ring_so[bank] : bank_ring_si[bank];
    end
  end

  assign bank_ring_shift   = {BANKS{ring_shift}} & sib_active;
  assign bank_ring_capture = {BANKS{ring_capture}} & sib_active;

  // --------------------------------------------------------------------------
  // Shift path, reset by the ring reset only
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      top_shift <= '0;
      sib_shift <= '0;
      sib_open  <= '0;
    end else begin
      if (ring_capture) begin
        top_shift <= {status, config_bits};
        sib_shift <= sib_open;
      end else if (ring_shift) begin
        top_shift <= {ring_si, top_shift[15:1]};
        sib_shift <= sib_in;
      end
      if (ring_update) begin
        sib_open <= sib_shift;
      end
    end
  end

  assign ring_so = sib_shift[BANKS-1];

  // --------------------------------------------------------------------------
  // Bank segment resets
  // --------------------------------------------------------------------------
  // The ring reset reaches the segments without a register, like the core
  // reset. Each bank synchronizes its own release.
  assign bank_ring_rst_n = ~({BANKS{ring_reset}} | hold);

endmodule
