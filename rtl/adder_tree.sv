// ============================================================================
// adder_tree.sv  Balanced signed adder tree
// ============================================================================

module adder_tree #(
  parameter int COUNT     = 4,
  parameter int IN_WIDTH  = 32,
  parameter int OUT_WIDTH = 34
) (
  input  logic signed [COUNT-1:0][IN_WIDTH-1:0] operands,
  output logic signed [OUT_WIDTH-1:0]           sum
);

  localparam int LEAVES = 2 ** $clog2(COUNT);

  // Node k adds nodes 2k and 2k+1, so the leaves sit at LEAVES and above.
  logic signed [OUT_WIDTH-1:0] node [1:2*LEAVES-1];

  always_comb begin
    for (int k = LEAVES; k < 2 * LEAVES; k++) begin
      node[k] = '0;
    end

    for (int i = 0; i < COUNT; i++) begin
      node[LEAVES+i] = OUT_WIDTH'(signed'(operands[i]));
    end

    for (int k = LEAVES - 1; k >= 1; k--) begin
      node[k] = node[2*k] + node[2*k+1];
    end
  end

  assign sum = node[1];

endmodule
