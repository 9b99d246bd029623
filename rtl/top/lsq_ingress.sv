// ============================================================================
// lsq_ingress.sv - operation port register and epoch check
// ============================================================================

module lsq_ingress
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Fabric port
  input  logic                 op_valid,
  input  logic                 op_ready,
  input  logic [OP_WIDTH-1:0]  op_data,

  // Squash state
  input  logic                 squash_pending,
  input  logic [15:0]          squash_seq,
  input  logic [1:0]           epoch,
  input  logic [15:0]          recorded_seq,
  input  logic                 flush_valid,
  input  logic [15:0]          flush_seq,

  // Cycle 1
  output logic                 ingress_valid,
  output logic                 lookup_valid,
  output logic [7:0]           lookup_opid,

  // Cycle 2
  output logic                 stage_busy,
  output logic                 stage_valid,
  output logic [TOP_WIDTH-1:0] stage_op
);

  logic [OP_WIDTH-1:0] ingress_op;
  logic [15:0]         ingress_seq;
  logic [1:0]          ingress_epoch;
  logic                ingress_store;
  logic                drop_pending;
  logic                drop_stale;
  logic                stage_flushed;

  // --------------------------------------------------------------------------
  // Ingress register (cycle 0)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= op_valid & op_ready;
    end
  end

  always_ff @(posedge clk) begin
    ingress_op <= op_data;
  end

  // --------------------------------------------------------------------------
  // Epoch check and lookup (cycle 1)
  // --------------------------------------------------------------------------
  assign ingress_seq   = ingress_op[OP_SEQ +: 16];
  assign ingress_epoch = ingress_op[OP_EPOCH +: 2];
  assign ingress_store = ingress_op[OP_STORE];

  assign drop_pending = squash_pending & seq_at_or_after(ingress_seq, squash_seq);
  assign drop_stale   = (ingress_epoch != epoch) & seq_at_or_after(ingress_seq, recorded_seq);

  assign lookup_valid = ingress_valid & ~ingress_store;
  assign lookup_opid  = ingress_op[OP_OPID +: 8];

  // --------------------------------------------------------------------------
  // Stage register (cycle 2)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_busy <= 1'b0;
    end else begin
      stage_busy <= ingress_valid & ~drop_pending & ~drop_stale;
    end
  end

  always_ff @(posedge clk) begin
    stage_op <= {ingress_seq,
                 ingress_op[OP_OPID +: 8],
                 ingress_store,
                 ingress_op[OP_ADDR + 3 +: WORD_WIDTH],
                 ingress_op[OP_MASK +: 8],
                 ingress_op[OP_DATA +: 64]};
  end

  // Flush kill
  assign stage_flushed = flush_valid & seq_at_or_after(stage_op[TOP_SEQ +: 16], flush_seq);
  assign stage_valid   = stage_busy & ~stage_flushed;

endmodule
