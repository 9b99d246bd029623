// ============================================================================
// lsq_tb_ring.sv - configuration ring driver and path model
// ============================================================================

`timescale 1ns/1ps

module lsq_tb_ring
  import lsq_tb_pkg::*;
(
  output logic clk_ring,
  output logic ring_si,
  output logic ring_shift,
  output logic ring_capture,
  output logic ring_update,
  input  logic ring_so
);

  // ==========================================================================
  // Shadow of the update registers and SIBs
  // ==========================================================================

  logic [7:0]  cfg;
  logic [7:0]  cfg_unsure;
  logic [3:0]  sib;
  bit          abort;
  bit          path_cleared;
  int          transfer_cycle;
  int          scans;
  int          errors;
  bit          verbose;

  logic [15:0] top_read;
  logic [3:0]  segment_read [4];

  // Path elements listed from ring_so towards ring_si.
  typedef struct {
    int kind;
    int bank;
    int index;
  } element_t;

  localparam int ELEMENT_TOP     = 0;
  localparam int ELEMENT_SIB     = 1;
  localparam int ELEMENT_SEGMENT = 2;

  initial begin
    cfg            = CFG_RESET;
    cfg_unsure     = '0;
    sib            = '0;
    abort          = 0;
    path_cleared   = 0;
    transfer_cycle = -1;
    scans          = 0;
    errors         = 0;
    verbose        = 0;
    ring_si        = 0;
    ring_shift     = 0;
    ring_capture   = 0;
    ring_update    = 0;
    top_read       = '0;
    for (int bank = 0; bank < 4; bank++) begin
      segment_read[bank] = '0;
    end
  end

  // ==========================================================================
  // Ring clock, 10 ns and unrelated in phase to clk
  // ==========================================================================

  initial begin
    clk_ring = 0;
    #3.7;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Path model
  // ==========================================================================

  // A SIB adds its segment only while its bank is out of hold and, for the
  // east pair, unclamped.
  function automatic bit segment_open(input int bank);
    if (!sib[bank] || cfg[CFG_HOLD0 + bank])
      return 0;
    if (bank == 2 && cfg[CFG_CLAMP2])
      return 0;
    if (bank == 3 && cfg[CFG_CLAMP3])
      return 0;
    return 1;
  endfunction

  function automatic int path_length();
    int length;
    length = TOP_BITS + BANKS;
    for (int bank = 0; bank < 4; bank++)
      if (segment_open(bank))
        length += SEGMENT_BITS;
    return length;
  endfunction

  function automatic element_t element_at(input int position);
    element_t element;
    int       left;
    left = position;
    for (int bank = 3; bank >= 0; bank--) begin
      if (left == 0) begin
        element.kind  = ELEMENT_SIB;
        element.bank  = bank;
        element.index = 0;
        return element;
      end
      left--;
      if (segment_open(bank)) begin
        if (left < SEGMENT_BITS) begin
          element.kind  = ELEMENT_SEGMENT;
          element.bank  = bank;
          element.index = left;
          return element;
        end
        left -= SEGMENT_BITS;
      end
    end
    element.kind  = ELEMENT_TOP;
    element.bank  = 0;
    element.index = left;
    return element;
  endfunction

  // ==========================================================================
  // One access: capture, shift the whole path, update
  // ==========================================================================

  // Bits written into an open segment repeat its SIB value. After a ring
  // reset the first pass shifts without a capture, so it reads the cleared
  // path. Without the update the pass leaves the new bits in the path.
  task automatic scan(input logic [7:0] new_cfg, input logic [3:0] new_sib, output bit completed,
                      input bit update = 1);
    int          length;
    element_t    element;
    logic        write_bit;
    logic [63:0] read_bits;
    completed = 0;
    length    = path_length();

    @(negedge clk_ring);
    if (abort) begin
      release_controls();
      return;
    end
    transfer_cycle = 0;
    ring_capture   = !path_cleared;
    for (int position = 0; position < length; position++) begin
      @(negedge clk_ring);
      if (abort) begin
        release_controls();
        return;
      end
      transfer_cycle      = position + 1;
      ring_capture        = 0;
      read_bits[position] = ring_so;
      element             = element_at(position);
      case (element.kind)
        ELEMENT_SIB:     write_bit = new_sib[element.bank];
        ELEMENT_SEGMENT: write_bit = new_sib[element.bank];
        default:         write_bit = (element.index < 8) ? new_cfg[element.index] : 1'b0;
      endcase
      ring_si    = write_bit;
      ring_shift = 1;
    end
    @(negedge clk_ring);
    if (abort) begin
      release_controls();
      return;
    end
    transfer_cycle = length + 1;
    ring_shift     = 0;
    ring_update    = update;
    @(negedge clk_ring);
    if (abort) begin
      release_controls();
      return;
    end
    ring_update    = 0;
    transfer_cycle = -1;

    for (int position = 0; position < length; position++) begin
      element = element_at(position);
      if (element.kind == ELEMENT_TOP)
        top_read[element.index] = read_bits[position];
      else if (element.kind == ELEMENT_SEGMENT)
        segment_read[element.bank][element.index] = read_bits[position];
    end
    if (path_cleared) begin
      if ((read_bits & ((64'd1 << length) - 1)) != 0) begin
        $display("ERROR: ring: path after ring reset reads %b, expected all 0", read_bits & ((64'd1 << length) - 1));
        errors++;
      end
    end else if (((top_read[7:0] ^ cfg) & ~cfg_unsure) != 0) begin
      $display("ERROR: ring: configuration reads %b, expected %b", top_read[7:0], cfg);
      errors++;
    end
    if (verbose)
      $display("ring: scan of %0d bits read %b, wrote configuration %b and SIBs %b", length, top_read,
               new_cfg, new_sib);
    path_cleared = 0;
    if (update) begin
      cfg        = new_cfg;
      cfg_unsure = '0;
      sib        = new_sib;
    end
    scans++;
    completed  = 1;
  endtask

  function automatic void release_controls();
    ring_capture   = 0;
    ring_shift     = 0;
    ring_update    = 0;
    transfer_cycle = -1;
  endfunction

  task automatic write_cfg(input logic [7:0] new_cfg);
    bit completed;
    scan(new_cfg, sib, completed);
  endtask

  task automatic read_status();
    bit completed;
    scan(cfg, sib, completed);
  endtask

  task automatic shift_cfg(input logic [7:0] new_cfg);
    bit completed;
    scan(new_cfg, sib, completed, 0);
  endtask

  // ring_update alone, high at the given rising edge of clk_ring from now
  task automatic update_at_edge(input int edge_index);
    repeat (edge_index - 1) @(posedge clk_ring);
    if (clk_ring)
      @(negedge clk_ring);
    ring_update = 1;
    @(negedge clk_ring);
    ring_update = 0;
  endtask

endmodule
