// ============================================================================
// reset_xcheck_bad.sv  Chip ports with dsp_rx_valid from an unreset flop
// ============================================================================

module ovada_tdfe (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        afe_rx_clk,
  input  logic [13:0] afe_rx_data,
  input  logic        afe_rx_sel,
  output logic        afe_tx_clk,
  output logic [13:0] afe_tx_data,
  output logic        afe_tx_sel,
  output logic        dsp_clk,
  input  logic [15:0] dsp_tx_data,
  input  logic        dsp_tx_valid,
  input  logic [1:0]  dsp_tx_tag,
  output logic [1:0]  dsp_tx_ready,
  output logic [15:0] dsp_rx_data,
  output logic        dsp_rx_valid,
  output logic        dsp_rx_port
);

  logic valid_reg;
  logic sel_reg;

  // No reset on the valid flop, which holds its power-up X
  always_ff @(posedge clk_core) begin
    valid_reg <= valid_reg ^ dsp_tx_valid;
  end

  always_ff @(posedge afe_rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_reg <= 1'b0;
    end else begin
      sel_reg <= ~sel_reg;
    end
  end

  assign spi_miso     = 1'b0;
  assign afe_tx_clk   = afe_rx_clk;
  assign afe_tx_data  = '0;
  assign afe_tx_sel   = sel_reg;
  assign dsp_clk      = clk_core;
  assign dsp_tx_ready = '0;
  assign dsp_rx_data  = '0;
  assign dsp_rx_valid = valid_reg;
  assign dsp_rx_port  = 1'b0;

endmodule
