// ============================================================================
// lsq_pkg.sv - Freight-LSQ sizes and field positions
// ============================================================================

package lsq_pkg;

  // Sizes
  localparam int SQ_DEPTH     = 24;
  localparam int LQ_DEPTH     = 32;
  localparam int WINDOW       = (SQ_DEPTH < LQ_DEPTH) ? SQ_DEPTH : LQ_DEPTH;
  localparam int SQ_INDEX     = $clog2(SQ_DEPTH);
  localparam int LQ_INDEX     = $clog2(LQ_DEPTH);
  localparam int COUNT_WIDTH  = 6;
  localparam int REQ_CREDITS  = 4;
  localparam int RSP_CREDITS  = 4;
  localparam int RETURN_SLOTS = 2;
  localparam int WAIT_DEPTH   = 4;
  localparam int RECENT_DEPTH = 8;
  localparam int SAFE_LAG     = 5;
  localparam int BANK_HOLD    = 32;
  localparam int BANKS        = 4;

  // Fabric operation, 144 bits
  localparam int OP_WIDTH     = 144;
  localparam int OP_SEQ       = 128;
  localparam int OP_OPID      = 120;
  localparam int OP_EPOCH     = 118;
  localparam int OP_STORE     = 117;
  localparam int OP_ADDR      = 72;
  localparam int OP_MASK      = 64;
  localparam int OP_DATA      = 0;

  // Bank operation, 138 bits: {seq, opid, is_store, tag, mask, data}
  localparam int BOP_WIDTH    = 138;
  localparam int BOP_SEQ      = 122;
  localparam int BOP_OPID     = 114;
  localparam int BOP_STORE    = 113;
  localparam int BOP_TAG      = 72;
  localparam int BOP_MASK     = 64;
  localparam int BOP_DATA     = 0;
  localparam int TAG_WIDTH    = 41;

  // Result, 96 bits: {seq, opid, mask, data}
  localparam int RSP_WIDTH    = 96;

  // Squash and report
  localparam int SQUASH_WIDTH = 24;
  localparam int REPORT_WIDTH = 32;

  // Cache link
  localparam int REQ_WIDTH    = 120;
  localparam int CRSP_WIDTH   = 69;

  // Scan chains
  localparam int BANK_CHAINS  = 3;
  localparam int TOP_CHAINS   = 3;
  localparam int CHAINS       = TOP_CHAINS + BANKS * BANK_CHAINS;

endpackage
