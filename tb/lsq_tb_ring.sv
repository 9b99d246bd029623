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
  int          release_edges [4];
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
  localparam int ELEMENT_RESET   = 3;
  localparam int ELEMENT_WRITTEN = 4;

  // A segment leaves reset through its bank's synchronizer after its hold
  // bit clears, and joins the path at the fourth clk_ring edge after that.
  localparam int JOIN_EDGE = 4;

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
      segment_read[bank]  = '0;
      release_edges[bank] = JOIN_EDGE;
    end
  end

  always @(posedge clk_ring)
    for (int bank = 0; bank < 4; bank++)
      if (release_edges[bank] < JOIN_EDGE)
        release_edges[bank]++;

  // Called between the clk_ring edge at which the hold bits in the mask
  // cleared and the next edge.
  function automatic void holds_cleared(input logic [3:0] mask);
    for (int bank = 0; bank < 4; bank++)
      if (mask[bank])
        release_edges[bank] = 0;
  endfunction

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

  // Whether the segment is in the path at the next clk_ring edge, called
  // between edges
  function automatic bit segment_joined(input int bank);
    return segment_open(bank) && release_edges[bank] >= JOIN_EDGE - 1;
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

  // What each place of the path holds during a pass, from the ring_so end.
  // A segment that joins in the middle of a pass enters with its reset
  // contents, ahead of the bits already in the top segment.
  element_t held [$];
  bit       held_joined [4];

  // A capture loads the segments that are in the path at its edge.
  function automatic void held_start(input bit capture);
    element_t element;
    held.delete();
    for (int bank = 3; bank >= 0; bank--) begin
      element.kind  = ELEMENT_SIB;
      element.bank  = bank;
      element.index = 0;
      held.push_back(element);
      held_joined[bank] = capture ? segment_joined(bank) : segment_open(bank) && release_edges[bank] >= JOIN_EDGE;
      if (held_joined[bank]) begin
        for (int index = 0; index < SEGMENT_BITS; index++) begin
          element.kind  = ELEMENT_SEGMENT;
          element.index = index;
          held.push_back(element);
        end
      end
    end
    for (int index = 0; index < TOP_BITS; index++) begin
      element.kind  = ELEMENT_TOP;
      element.bank  = 0;
      element.index = index;
      held.push_back(element);
    end
  endfunction

  function automatic void held_shift();
    element_t element;
    for (int bank = 0; bank < 4; bank++) begin
      if (!held_joined[bank] && segment_joined(bank)) begin
        int place;
        held_joined[bank] = 1;
        place             = 0;
        for (int above = 3; above > bank; above--)
          place += held_joined[above] ? 1 + SEGMENT_BITS : 1;
        for (int index = SEGMENT_BITS - 1; index >= 0; index--) begin
          element.kind  = ELEMENT_RESET;
          element.bank  = bank;
          element.index = index;
          held.insert(place + 1, element);
        end
      end
    end
    void'(held.pop_front());
    element.kind  = ELEMENT_WRITTEN;
    element.bank  = 0;
    element.index = 0;
    held.push_back(element);
  endfunction

  // ==========================================================================
  // One access: capture, shift the whole path, update
  // ==========================================================================

  // Bits written into an open segment repeat its SIB value. After a ring
  // reset the first pass shifts without a capture, so it reads the cleared
  // path. Without the update the pass leaves the new bits in the path.
  // Without the capture it reads what the last pass left. Called at a
  // falling edge with at_once set, the pass starts at the next rising edge.
  task automatic scan(input logic [7:0] new_cfg, input logic [3:0] new_sib, output bit completed,
                      input bit update = 1, input bit capture = 1, input bit at_once = 0);
    int          length;
    element_t    element;
    element_t    source [64];
    logic        write_bit;
    logic [63:0] read_bits;
    logic [3:0]  released;
    completed = 0;
    length    = path_length();

    if (!at_once)
      @(negedge clk_ring);
    if (abort) begin
      release_controls();
      return;
    end
    transfer_cycle = 0;
    ring_capture   = capture && !path_cleared;
    held_start(capture);
    for (int position = 0; position < length; position++) begin
      if (position > 0 || capture || path_cleared) begin
        @(negedge clk_ring);
        if (abort) begin
          release_controls();
          return;
        end
      end
      transfer_cycle      = position + 1;
      ring_capture        = 0;
      read_bits[position] = ring_so;
      source[position]    = held[0];
      held_shift();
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
    released       = '0;
    if (update)
      for (int bank = 0; bank < 4; bank++)
        released[bank] = cfg[CFG_HOLD0 + bank] && !new_cfg[CFG_HOLD0 + bank];
    holds_cleared(released);

    for (int position = 0; position < length; position++) begin
      element = source[position];
      case (element.kind)
        ELEMENT_TOP:     top_read[element.index] = read_bits[position];
        ELEMENT_SEGMENT: segment_read[element.bank][element.index] = read_bits[position];
        ELEMENT_RESET: begin
          segment_read[element.bank][element.index] = read_bits[position];
          if (read_bits[position] !== 1'b0) begin
            $display("ERROR: ring: bank %0d segment bit %0d joined from reset and reads %b", element.bank,
                     element.index, read_bits[position]);
            errors++;
          end
        end
        ELEMENT_WRITTEN: begin
          $display("ERROR: ring: position %0d of %0d reads a bit written in the same pass", position, length);
          errors++;
        end
        default: ;
      endcase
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
