// ============================================================================
// lsq_top_pkg.sv - top-level operation format and age compare
// ============================================================================

package lsq_top_pkg;

  // --------------------------------------------------------------------------
  // Top operation, 139 bits: {seq, opid, is_store, addr[44:3], mask, data}
  // --------------------------------------------------------------------------
  localparam int TOP_WIDTH    = 139;
  localparam int TOP_SEQ      = 123;
  localparam int TOP_OPID     = 115;
  localparam int TOP_STORE    = 114;
  localparam int TOP_ADDR     = 72;
  localparam int TOP_MASK     = 64;
  localparam int WORD_WIDTH   = 42;

  // Arbitration key: {seq, is_store, addr[4:3]}
  localparam int KEY_WIDTH    = 19;

  function automatic logic [KEY_WIDTH-1:0] key_of(input logic [TOP_WIDTH-1:0] op);
    return {op[TOP_SEQ +: 16], op[TOP_STORE], op[TOP_ADDR +: 2]};
  endfunction

  // --------------------------------------------------------------------------
  // Top stages
  // --------------------------------------------------------------------------
  localparam int QUEUE_DEPTH  = 4;
  localparam int FLUSH_GUARD  = 3;
  localparam int DRAIN_SETTLE = 3;
  localparam int PRED_WIDTH   = 11;

  // Return entries of each bank, the offer register and its spares. Two more
  // entries than RETURN_SLOTS let the credit go back on arrival.
  localparam int RETURN_SPARES  = 3;
  localparam int RETURN_ENTRIES = RETURN_SPARES + 1;

  // Every live sequence number lies within 2**14 of the head, so a distance
  // of exactly 2**15 never occurs and the sign of a - b orders a and b.
  function automatic logic seq_older(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] distance;
    distance = {1'b0, a} - {1'b0, b};
    return distance[15];
  endfunction

  function automatic logic seq_at_or_after(input logic [15:0] a, input logic [15:0] b);
    return ~seq_older(a, b);
  endfunction

endpackage
