// ============================================================================
// lsq_bank_count.sv - balanced population count
// ============================================================================

module lsq_bank_count #(
  parameter int WIDTH = 32,
  parameter int SUM   = 6
) (
  input  logic [WIDTH-1:0] bits,
  output logic [SUM-1:0]   count
);

  localparam int LEVELS = $clog2(WIDTH);

  // Pairwise adder tree, halved in place at every level
  always_comb begin
    logic [SUM-1:0] partial [WIDTH];
    int             inputs;

    for (int index = 0; index < WIDTH; index++) begin
      partial[index] = SUM'(bits[index]);
    end

    inputs = WIDTH;
    for (int level = 0; level < LEVELS; level++) begin
      for (int index = 0; index < (WIDTH + 1) / 2; index++) begin
        if (2 * index + 1 < inputs) begin
          partial[index] = partial[2*index] + partial[2*index+1];
        end else if (2 * index < inputs) begin
          partial[index] = partial[2*index];
        end
      end
      inputs = (inputs + 1) / 2;
    end

    count = partial[0];
  end

endmodule
