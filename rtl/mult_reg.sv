// ============================================================================
// mult_reg.sv  Signed multiplier registered at both ends
// ============================================================================

module mult_reg #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                                clk,
  input  logic                                enable,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  logic signed [A_WIDTH-1:0] a_reg;
  logic signed [B_WIDTH-1:0] b_reg;

  // Operand registers
  always_ff @(posedge clk) begin
    if (enable) begin
      a_reg <= a;
      b_reg <= b;
    end
  end

  // Product register
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= a_reg * b_reg;
    end
  end

endmodule
