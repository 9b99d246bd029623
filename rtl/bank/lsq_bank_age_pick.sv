// ============================================================================
// lsq_bank_age_pick.sv - one-level oldest or youngest select
// ============================================================================

module lsq_bank_age_pick #(
  parameter int DEPTH    = 32,
  parameter bit YOUNGEST = 1'b0
) (
  input  logic [DEPTH-1:0]             request,
  input  logic [DEPTH-1:0][DEPTH-1:0]  older,
  output logic [DEPTH-1:0]             grant
);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [DEPTH-1:0] blocking;

    for (genvar other = 0; other < DEPTH; other++) begin : g_other
      if (YOUNGEST) begin : g_younger
        assign blocking[other] = older[other][entry];
      end else begin : g_older
        assign blocking[other] = older[entry][other];
      end
    end

    assign grant[entry] = request[entry] & ~|(request & blocking);
  end

endmodule
