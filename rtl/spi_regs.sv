// ============================================================================
// spi_regs.sv  SPI slave and register file
// ============================================================================

module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_chip_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // SPI pins
  input  logic        spi_clk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Resets
  output logic        line_reset,
  output logic [1:0]  port_reset,

  // Transmit extension
  output logic [8:0]  tx_lcp0,
  output logic [8:0]  tx_lcs0,
  output logic [6:0]  tx_beta0,
  output logic [8:0]  tx_lcp1,
  output logic [8:0]  tx_lcs1,
  output logic [6:0]  tx_beta1,

  // Receive alignment
  output logic [12:0] rx_start0,
  output logic [12:0] rx_start1,

  // Resampler coefficients
  output logic [6:0]  coef_index,
  output logic        coef_wr_en,
  output logic [15:0] coef_wr_data,
  input  logic [15:0] coef_rd_data,

  // Training
  output logic        train_start,
  output logic        train_stop,
  output logic        train_port,
  output logic        train_lms_enable,
  output logic [2:0]  train_k,
  output logic [3:0]  train_mu,
  output logic [7:0]  train_avg_symbols,
  output logic [15:0] train_passes,
  output logic [15:0] train_thresh,
  input  logic [31:0] train_error,
  input  logic [15:0] train_pass_count,
  input  logic        train_busy,
  input  logic        train_done,

  // Working taps and tap sets
  output logic [3:0]  tap_index,
  output logic        tap_wr_en,
  output logic [15:0] tap_wr_data,
  input  logic [15:0] tap_rd_data,
  output logic        tap_cmd_valid,
  output logic [3:0]  tap_cmd_set,
  output logic        tap_cmd_save,
  output logic        tap_cmd_load,
  output logic [1:0]  tap_cmd_eq_load,
  output logic        ref_restart,

  // Memory test
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [10:0] mbist_fail,
  input  logic [15:0] mbist_diag,

  // Status events
  input  logic        line_ready,
  input  logic [1:0]  tx_underrun,
  input  logic [1:0]  rx_overflow
);

  logic        reg_wr_en;
  logic        reg_rd_en;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  spi_slave u_slave (
    .spi_clk    (spi_clk),
    .spi_csn    (spi_csn),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_chip_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk        (clk),
    .rst_core_n (rst_n),
    .reg_wr_en  (reg_wr_en),
    .reg_rd_en  (reg_rd_en),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  reg_file u_reg_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .wr_en             (reg_wr_en),
    .rd_en             (reg_rd_en),
    .addr              (reg_addr),
    .wdata             (reg_wdata),
    .rd_data           (reg_rdata),
    .line_reset        (line_reset),
    .port_reset        (port_reset),
    .tx_lcp0           (tx_lcp0),
    .tx_lcs0           (tx_lcs0),
    .tx_beta0          (tx_beta0),
    .tx_lcp1           (tx_lcp1),
    .tx_lcs1           (tx_lcs1),
    .tx_beta1          (tx_beta1),
    .rx_start0         (rx_start0),
    .rx_start1         (rx_start1),
    .coef_index        (coef_index),
    .coef_wr_en        (coef_wr_en),
    .coef_wr_data      (coef_wr_data),
    .coef_rd_data      (coef_rd_data),
    .train_start       (train_start),
    .train_stop        (train_stop),
    .train_port        (train_port),
    .train_lms_enable  (train_lms_enable),
    .train_k           (train_k),
    .train_mu          (train_mu),
    .train_avg_symbols (train_avg_symbols),
    .train_passes      (train_passes),
    .train_thresh      (train_thresh),
    .train_error       (train_error),
    .train_pass_count  (train_pass_count),
    .train_busy        (train_busy),
    .train_done        (train_done),
    .tap_index         (tap_index),
    .tap_wr_en         (tap_wr_en),
    .tap_wr_data       (tap_wr_data),
    .tap_rd_data       (tap_rd_data),
    .tap_cmd_valid     (tap_cmd_valid),
    .tap_cmd_set       (tap_cmd_set),
    .tap_cmd_save      (tap_cmd_save),
    .tap_cmd_load      (tap_cmd_load),
    .tap_cmd_eq_load   (tap_cmd_eq_load),
    .ref_restart       (ref_restart),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_diag        (mbist_diag),
    .line_ready        (line_ready),
    .tx_underrun       (tx_underrun),
    .rx_overflow       (rx_overflow)
  );

endmodule
