// ============================================================================
// tdfe_sram_models.sv  SRAM macro models with access counts and faults
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Array
// ============================================================================
// Write with bit mask, registered read and write-through, and the BIST port
// taking over every input while A_BIST_EN is 1. A bench can count the
// functional accesses, hold one read data lane at a fixed value and stick
// one cell during MBIST through tdfe_tb_pkg, which the model finds by its
// own instance path.
module tdfe_sram_array #(
  parameter int ADDR_WIDTH = 9
) (
  input  wire                  A_CLK,
  input  wire                  A_MEN,
  input  wire                  A_WEN,
  input  wire                  A_REN,
  input  wire [ADDR_WIDTH-1:0] A_ADDR,
  input  wire [63:0]           A_DIN,
  input  wire [63:0]           A_BM,
  output wire [63:0]           A_DOUT,
  input  wire                  A_BIST_CLK,
  input  wire                  A_BIST_EN,
  input  wire                  A_BIST_MEN,
  input  wire                  A_BIST_WEN,
  input  wire                  A_BIST_REN,
  input  wire [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [63:0]           A_BIST_DIN,
  input  wire [63:0]           A_BIST_BM
);

  import tdfe_tb_pkg::*;

  localparam int WORDS = 2**ADDR_WIDTH;

  logic [63:0] words [WORDS];
  logic [63:0] read_reg;
  int          index = -1;
  longint      bist_operations = 0;

  wire                  clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                  enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                  write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                  read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0]           data   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0]           mask   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire [63:0]           merged = (words[address] & ~mask) | (data & mask);

  initial begin
    index = memory_index($sformatf("%m"));
    if (index >= 0) memory_models[index]++;
  end

  // Stuck cell
  // The March C- element comes from the BIST operations counted since
  // A_BIST_EN rose, because the model cannot see the controller.
  function automatic logic [63:0] cell_read(logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (index >= 0 && cell_on[index] && A_BIST_EN === 1'b1 && int'(address) == cell_address[index] &&
        march_element(bist_operations, WORDS) >= cell_element[index])
      result[cell_bit[index]] = cell_value[index];
    return result;
  endfunction

  // Array
  always @(posedge clock) begin
    if (enable && write) begin
      words[address] <= merged;
      if (read) read_reg <= cell_read(merged);
    end else if (enable && read) begin
      read_reg <= cell_read(words[address]);
    end
    if (A_BIST_EN !== 1'b1) bist_operations = 0;
    else if (enable && (write || read)) bist_operations++;
  end

  // Access counts
  always @(posedge A_CLK) begin
    if (memory_count_on && index >= 0 && !A_BIST_EN && A_MEN) begin
      if (A_WEN) memory_writes[index]++;
      else if (A_REN) memory_reads[index]++;
    end
  end

  // Read fault
  assign A_DOUT = (index >= 0 && fault_on[index])
                ? ((read_reg & ~(64'd1 << fault_lane[index])) | (64'(fault_value[index]) << fault_lane[index]))
                : read_reg;

endmodule

// ============================================================================
// Macros
// ============================================================================
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  tdfe_sram_array #(.ADDR_WIDTH(9)) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_DOUT      (A_DOUT),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  tdfe_sram_array #(.ADDR_WIDTH(6)) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_DOUT      (A_DOUT),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
