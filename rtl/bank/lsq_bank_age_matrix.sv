// ============================================================================
// lsq_bank_age_matrix.sv - triangular age matrix of one queue
// ============================================================================

module lsq_bank_age_matrix #(
  parameter int DEPTH = 32
) (
  input  logic                         clk,
  input  logic                         insert,
  input  logic [DEPTH-1:0]             insert_slot,
  input  logic [DEPTH-1:0]             older_than_new,
  output logic [DEPTH-1:0][DEPTH-1:0]  older
);

  // Only the pairs below the diagonal are stored. Bit (a, b) with a < b is
  // set when entry b is older than entry a, and the mirrored pair reads as
  // its inverse.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    for (genvar column = 0; column < DEPTH; column++) begin : g_column
      if (column > row) begin : g_stored
        logic column_older;

        always_ff @(posedge clk) begin
          if (insert && insert_slot[row]) begin
            column_older <= older_than_new[column];
          end else if (insert && insert_slot[column]) begin
            column_older <= ~older_than_new[row];
          end
        end

        assign older[row][column] = column_older;
        assign older[column][row] = ~column_older;
      end else if (column == row) begin : g_diagonal
        assign older[row][column] = 1'b0;
      end
    end
  end

endmodule
