// ============================================================================
// coef_bank.sv  Resampler coefficient registers and read ports
// ============================================================================

module coef_bank
  import tdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register file access
  input  logic        wr_en,
  input  logic [6:0]  wr_index,
  input  logic [15:0] wr_data,
  input  logic [6:0]  rd_index,
  output logic [15:0] rd_data,

  // Interpolator ports (pair index phase*4 + t/2)
  input  logic [4:0]  interp0_addr,
  output logic [31:0] interp0_data,
  input  logic [4:0]  interp1_addr,
  output logic [31:0] interp1_data,

  // Decimator ports (pair index phase*4 + t/2)
  input  logic [3:0]  decim0_addr,
  output logic [31:0] decim0_data,
  input  logic [3:0]  decim1_addr,
  output logic [31:0] decim1_data
);

  localparam int INTERP_COEFS = 5 * RESAMP_TAPS;
  localparam int DECIM_COEFS  = 4 * RESAMP_TAPS;
  localparam int COEFS        = INTERP_COEFS + DECIM_COEFS;

  logic [15:0] coef [COEFS];
  logic [31:0] interp0_data_reg;
  logic [31:0] interp1_data_reg;
  logic [31:0] decim0_data_reg;
  logic [31:0] decim1_data_reg;

  // ---------------------------------------------------------------------------
  // Coefficient registers
  // ---------------------------------------------------------------------------
  // Each coefficient has its own clock gate, so the registers need no hold
  // multiplexer. Tap 0 of every phase resets to 0x7FFF (pass-through).
  for (genvar i = 0; i < COEFS; i++) begin : g_coef
    logic        coef_clk;
    logic [15:0] value_reg;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_en && (wr_index == 7'(i))),
      .test_enable (scan_en),
      .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_reg <= (i % RESAMP_TAPS == 0) ? 16'h7FFF : 16'h0000;
      end else begin
        value_reg <= wr_data;
      end
    end

    assign coef[i] = value_reg;
  end

  // ---------------------------------------------------------------------------
  // Register file read
  // ---------------------------------------------------------------------------
  assign rd_data = (rd_index < 7'(COEFS)) ? coef[rd_index] : 16'h0000;

  // ---------------------------------------------------------------------------
  // Tap pair read ports
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] interp_pair(input logic [4:0] pair);
    logic [31:0] value;
    value = 32'h0;
    for (int p = 0; p < INTERP_COEFS / 2; p++) begin
      if (pair == 5'(p)) begin
        value = {coef[2 * p + 1], coef[2 * p]};
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] decim_pair(input logic [3:0] pair);
    logic [31:0] value;
    value = 32'h0;
    for (int p = 0; p < DECIM_COEFS / 2; p++) begin
      if (pair == 4'(p)) begin
        value = {coef[INTERP_COEFS + 2 * p + 1], coef[INTERP_COEFS + 2 * p]};
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp0_data_reg <= 32'h0;
      interp1_data_reg <= 32'h0;
      decim0_data_reg  <= 32'h0;
      decim1_data_reg  <= 32'h0;
    end else begin
      interp0_data_reg <= interp_pair(interp0_addr);
      interp1_data_reg <= interp_pair(interp1_addr);
      decim0_data_reg  <= decim_pair(decim0_addr);
      decim1_data_reg  <= decim_pair(decim1_addr);
    end
  end

  assign interp0_data = interp0_data_reg;
  assign interp1_data = interp1_data_reg;
  assign decim0_data  = decim0_data_reg;
  assign decim1_data  = decim1_data_reg;

endmodule
