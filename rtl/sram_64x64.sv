// ============================================================================
// sram_64x64.sv  64x64 SRAM with read capture and BIST collar
// ============================================================================

module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // Functional port
  input  logic        mem_en,
  input  logic        mem_we,
  input  logic [5:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  input  logic [63:0] mem_wmask,
  output logic [63:0] mem_rdata,

  // BIST port
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] macro_dout;
  logic [63:0] rdata_reg;
  logic        in_range;
  logic        in_range_d1;
  logic        in_range_d2;
  logic        mismatch;
  logic        cmp_reg;
  logic        expect_reg;
  logic        fail_reg;

  // The shared BIST bus walks 512 addresses, so accesses above 63 are
  // suppressed here and their compares are masked two cycles later.
  assign in_range = (bist_addr[8:6] == 3'd0);

  // Macro
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_en & ~bist_hold),
    .A_WEN       (mem_we),
    .A_REN       (~mem_we),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (mem_wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & in_range),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr[5:0]),
    .A_BIST_DIN  ({64{bist_wdata}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture
  always_ff @(posedge clk) begin
    rdata_reg <= macro_dout;
  end

  assign mem_rdata = rdata_reg;

  // Range pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range_d1 <= 1'b0;
      in_range_d2 <= 1'b0;
    end else begin
      in_range_d1 <= in_range;
      in_range_d2 <= in_range_d1;
    end
  end

  // Compare strobe and expected value are registered beside the memory,
  // because the BIST bus spans the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_reg    <= 1'b0;
      expect_reg <= 1'b0;
    end else begin
      cmp_reg    <= bist_cmp;
      expect_reg <= bist_expect;
    end
  end

  // Compare and sticky fail
  assign mismatch = |(rdata_reg ^ {64{expect_reg}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_reg <= 1'b0;
    end else if (bist_clear) begin
      fail_reg <= 1'b0;
    end else if (cmp_reg && in_range_d2 && mismatch) begin
      fail_reg <= 1'b1;
    end
  end

  assign bist_fail = fail_reg;

endmodule
