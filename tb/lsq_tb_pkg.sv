// ============================================================================
// lsq_tb_pkg.sv - testbench sizes, formats and memory helpers
// ============================================================================

`timescale 1ns/1ps

package lsq_tb_pkg;

  // ==========================================================================
  // Sizes from the interface
  // ==========================================================================

  localparam int WINDOW       = 24;
  localparam int REQ_CREDITS  = 4;
  localparam int RSP_CREDITS  = 4;
  localparam int SAFE_LAG     = 5;
  localparam int BANKS        = 4;
  localparam int CHAINS       = 15;

  // ==========================================================================
  // Ring positions
  // ==========================================================================

  localparam int TOP_BITS     = 16;
  localparam int SEGMENT_BITS = 4;
  localparam int CFG_HALF     = 0;
  localparam int CFG_CLAMP2   = 1;
  localparam int CFG_CLAMP3   = 2;
  localparam int CFG_HOLD0    = 3;
  localparam int CFG_RESERVED = 7;
  localparam int ST_DRAINED   = 8;
  localparam int ST_MODE_HALF = 9;
  localparam int ST_WALK_DONE = 10;
  localparam int ST_BANK_RST  = 11;
  localparam int ST_SQUASH    = 15;

  // half_mode, both clamps and the east holds are set by a core reset
  localparam logic [7:0] CFG_RESET = 8'b0110_0111;

  // ==========================================================================
  // Generators
  // ==========================================================================

  localparam int GEN_NONE      = 0;
  localparam int GEN_WORKLOAD  = 1;
  localparam int GEN_LOADS     = 2;
  localparam int GEN_RANDOM    = 3;

  localparam int ORDER_IN      = 0;
  localparam int ORDER_RANDOM  = 1;
  localparam int ORDER_REVERSE = 2;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit older(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return (distance != 16'd0) && !distance[15];
  endfunction

  function automatic logic [63:0] byte_mask(input logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++)
      bits[i*8 +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic logic [63:0] merge(input logic [63:0] old_word, input logic [63:0] new_word,
                                        input logic [7:0] mask);
    logic [63:0] bits;
    bits = byte_mask(mask);
    return (old_word & ~bits) | (new_word & bits);
  endfunction

  // The cache's content before any write. The model computes the same word.
  function automatic logic [63:0] initial_word(input logic [41:0] word_address);
    logic [63:0] product;
    product = ({22'd0, word_address} + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    return product;
  endfunction

endpackage
