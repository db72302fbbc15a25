// ============================================================================
// ovada_tdfe.sv  Chip top: pad ring and core
// ============================================================================

module ovada_tdfe (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         spi_sck,
  input  wire         spi_csn,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         afe_rx_clk,
  input  wire [13:0]  afe_rx_data,
  input  wire         afe_rx_sel,
  output wire         afe_tx_clk,
  output wire [13:0]  afe_tx_data,
  output wire         afe_tx_sel,
  output wire         dsp_clk,
  input  wire [15:0]  dsp_tx_data,
  input  wire         dsp_tx_valid,
  input  wire [1:0]   dsp_tx_tag,
  output wire [1:0]   dsp_tx_ready,
  output wire [15:0]  dsp_rx_data,
  output wire         dsp_rx_valid,
  output wire         dsp_rx_port
);

  logic        core_clk_core;
  logic        core_rst_n;
  logic        core_spi_sck;
  logic        core_spi_csn;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_afe_rx_clk;
  logic [13:0] core_afe_rx_data;
  logic        core_afe_rx_sel;
  logic        core_afe_tx_clk;
  logic [13:0] core_afe_tx_data;
  logic        core_afe_tx_sel;
  logic        core_dsp_clk;
  logic [15:0] core_dsp_tx_data;
  logic        core_dsp_tx_valid;
  logic [1:0]  core_dsp_tx_tag;
  logic [1:0]  core_dsp_tx_ready;
  logic [15:0] core_dsp_rx_data;
  logic        core_dsp_rx_valid;
  logic        core_dsp_rx_port;

  // ---------------------------------------------------------------------------
  // North: core clock, SPI, test, DSP receive
  // ---------------------------------------------------------------------------
  sg13g2_IOPadIn      u_pad_clk_core  (.pad(clk_core),  .p2c(core_clk_core));
  sg13g2_IOPadIn      u_pad_spi_sck   (.pad(spi_sck),   .p2c(core_spi_sck));
  sg13g2_IOPadIn      u_pad_spi_csn   (.pad(spi_csn),   .p2c(core_spi_csn));
  sg13g2_IOPadIn      u_pad_spi_mosi  (.pad(spi_mosi),  .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso  (.pad(spi_miso),  .c2p(core_spi_miso));
  sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn      u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));

  for (genvar i = 0; i < 16; i++) begin : g_dsp_rx_data
    sg13g2_IOPadOut16mA u_pad (.pad(dsp_rx_data[i]), .c2p(core_dsp_rx_data[i]));
  end

  sg13g2_IOPadOut16mA u_pad_dsp_rx_valid (.pad(dsp_rx_valid), .c2p(core_dsp_rx_valid));
  sg13g2_IOPadOut16mA u_pad_dsp_rx_port  (.pad(dsp_rx_port),  .c2p(core_dsp_rx_port));

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();

  // ---------------------------------------------------------------------------
  // East: DSP clock and DSP transmit
  // ---------------------------------------------------------------------------
  sg13g2_IOPadOut16mA u_pad_dsp_clk (.pad(dsp_clk), .c2p(core_dsp_clk));

  for (genvar i = 0; i < 16; i++) begin : g_dsp_tx_data
    sg13g2_IOPadIn u_pad (.pad(dsp_tx_data[i]), .p2c(core_dsp_tx_data[i]));
  end

  sg13g2_IOPadIn u_pad_dsp_tx_valid (.pad(dsp_tx_valid), .p2c(core_dsp_tx_valid));

  for (genvar i = 0; i < 2; i++) begin : g_dsp_tx_tag
    sg13g2_IOPadIn u_pad (.pad(dsp_tx_tag[i]), .p2c(core_dsp_tx_tag[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_dsp_tx_ready
    sg13g2_IOPadOut16mA u_pad (.pad(dsp_tx_ready[i]), .c2p(core_dsp_tx_ready[i]));
  end

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // ---------------------------------------------------------------------------
  // West: AFE receive and reset
  // ---------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_afe_rx_clk (.pad(afe_rx_clk), .p2c(core_afe_rx_clk));

  for (genvar i = 0; i < 14; i++) begin : g_afe_rx_data
    sg13g2_IOPadIn u_pad (.pad(afe_rx_data[i]), .p2c(core_afe_rx_data[i]));
  end

  sg13g2_IOPadIn u_pad_afe_rx_sel (.pad(afe_rx_sel), .p2c(core_afe_rx_sel));
  sg13g2_IOPadIn u_pad_rst_n      (.pad(rst_n),      .p2c(core_rst_n));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  // ---------------------------------------------------------------------------
  // South: AFE transmit
  // ---------------------------------------------------------------------------
  sg13g2_IOPadOut16mA u_pad_afe_tx_clk (.pad(afe_tx_clk), .c2p(core_afe_tx_clk));

  for (genvar i = 0; i < 14; i++) begin : g_afe_tx_data
    sg13g2_IOPadOut16mA u_pad (.pad(afe_tx_data[i]), .c2p(core_afe_tx_data[i]));
  end

  sg13g2_IOPadOut16mA u_pad_afe_tx_sel (.pad(afe_tx_sel), .c2p(core_afe_tx_sel));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------
  tdfe_core u_core (
    .clk_core     (core_clk_core),
    .rst_n        (core_rst_n),
    .spi_sck      (core_spi_sck),
    .spi_csn      (core_spi_csn),
    .spi_mosi     (core_spi_mosi),
    .spi_miso     (core_spi_miso),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .afe_rx_clk   (core_afe_rx_clk),
    .afe_rx_data  (core_afe_rx_data),
    .afe_rx_sel   (core_afe_rx_sel),
    .afe_tx_clk   (core_afe_tx_clk),
    .afe_tx_data  (core_afe_tx_data),
    .afe_tx_sel   (core_afe_tx_sel),
    .dsp_clk      (core_dsp_clk),
    .dsp_tx_data  (core_dsp_tx_data),
    .dsp_tx_valid (core_dsp_tx_valid),
    .dsp_tx_tag   (core_dsp_tx_tag),
    .dsp_tx_ready (core_dsp_tx_ready),
    .dsp_rx_data  (core_dsp_rx_data),
    .dsp_rx_valid (core_dsp_rx_valid),
    .dsp_rx_port  (core_dsp_rx_port)
  );

endmodule
