// ============================================================================
// tdfe_core.sv  Core units, memories and wiring
// ============================================================================

module tdfe_core
  import tdfe_pkg::*;
(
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

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic line_clk;
  logic spi_clk;
  logic dsp_domain_clk;
  logic dsp_strobe;
  logic rst_core_n;
  logic rst_dsp_n;
  logic rst_line_n;

  clk_rst u_clk_rst (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .afe_rx_clk  (afe_rx_clk),
    .spi_sck     (spi_sck),
    .test_mode   (test_mode),
    .line_clk    (line_clk),
    .spi_clk     (spi_clk),
    .dsp_clk     (dsp_domain_clk),
    .dsp_clk_out (dsp_clk),
    .afe_tx_clk  (afe_tx_clk),
    .dsp_strobe  (dsp_strobe),
    .rst_core_n  (rst_core_n),
    .rst_dsp_n   (rst_dsp_n),
    .rst_line_n  (rst_line_n)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic        line_reset;
  logic [1:0]  port_reset;
  logic [8:0]  tx_lcp [2];
  logic [8:0]  tx_lcs [2];
  logic [6:0]  tx_beta [2];
  logic [12:0] rx_start [2];
  logic [6:0]  coef_index;
  logic        coef_wr_en;
  logic [15:0] coef_wr_data;
  logic [15:0] coef_rd_data;
  logic        train_start;
  logic        train_stop;
  logic        train_port;
  logic        train_lms_enable;
  logic [2:0]  train_k;
  logic [3:0]  train_mu;
  logic [7:0]  train_avg_symbols;
  logic [15:0] train_passes;
  logic [15:0] train_thresh;
  logic [31:0] train_error;
  logic [15:0] train_pass_count;
  logic        train_busy;
  logic        train_done;
  logic [3:0]  tap_index;
  logic        tap_wr_en;
  logic [15:0] tap_wr_data;
  logic [15:0] tap_rd_data;
  logic        tap_cmd_valid;
  logic [3:0]  tap_cmd_set;
  logic        tap_cmd_save;
  logic        tap_cmd_load;
  logic [1:0]  tap_cmd_eq_load;
  logic        ref_restart;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [10:0] mbist_fail;
  logic [15:0] mbist_diag;
  logic        line_ready;
  logic [1:0]  tx_underrun;
  logic [1:0]  afe_rx_overflow;
  logic [1:0]  dsp_rx_overflow;

  spi_regs u_spi_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .rst_chip_n        (rst_n),
    .test_mode         (test_mode),
    .spi_clk           (spi_clk),
    .spi_csn           (spi_csn),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .line_reset        (line_reset),
    .port_reset        (port_reset),
    .tx_lcp0           (tx_lcp[0]),
    .tx_lcs0           (tx_lcs[0]),
    .tx_beta0          (tx_beta[0]),
    .tx_lcp1           (tx_lcp[1]),
    .tx_lcs1           (tx_lcs[1]),
    .tx_beta1          (tx_beta[1]),
    .rx_start0         (rx_start[0]),
    .rx_start1         (rx_start[1]),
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
    .rx_overflow       (afe_rx_overflow | dsp_rx_overflow)
  );

  // ---------------------------------------------------------------------------
  // Soft resets
  // ---------------------------------------------------------------------------
  // MBIST holds both ports and training in reset, and its release is the
  // datapath reset that follows the test.
  logic       bist_hold;
  logic [1:0] port_clear;
  logic       train_clear;
  logic [1:0] align_clear;

  assign port_clear  = port_reset | {2{bist_hold}};
  assign train_clear = port_clear[train_port];
  assign align_clear = port_clear | {2{!line_ready}};

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_wdata;
  logic       bist_cmp;
  logic       bist_expect;
  logic       bist_clear;
  logic [10:0] bist_fail;

  mbist_ctrl u_mbist (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .start       (mbist_start),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .diag        (mbist_diag)
  );

  // ---------------------------------------------------------------------------
  // Resampler coefficients
  // ---------------------------------------------------------------------------
  logic [4:0]  interp_coef_addr [2];
  logic [31:0] interp_coef_data [2];
  logic [3:0]  decim_coef_addr [2];
  logic [31:0] decim_coef_data [2];

  coef_bank u_coef_bank (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .wr_en        (coef_wr_en),
    .wr_index     (coef_index),
    .wr_data      (coef_wr_data),
    .rd_index     (coef_index),
    .rd_data      (coef_rd_data),
    .interp0_addr (interp_coef_addr[0]),
    .interp0_data (interp_coef_data[0]),
    .interp1_addr (interp_coef_addr[1]),
    .interp1_data (interp_coef_data[1]),
    .decim0_addr  (decim_coef_addr[0]),
    .decim0_data  (decim_coef_data[0]),
    .decim1_addr  (decim_coef_addr[1]),
    .decim1_data  (decim_coef_data[1])
  );

  // ---------------------------------------------------------------------------
  // AFE interface
  // ---------------------------------------------------------------------------
  logic        afe_rx_valid [2];
  logic [15:0] afe_rx_sample [2];
  logic        afe_rx_ready [2];
  logic        afe_tx_valid [2];
  logic [15:0] afe_tx_sample [2];
  logic        afe_tx_ready [2];

  afe_if u_afe_if (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .line_clk    (line_clk),
    .line_rst_n  (rst_line_n),
    .scan_en     (scan_en),
    .afe_rx_data (afe_rx_data),
    .afe_rx_sel  (afe_rx_sel),
    .afe_tx_data (afe_tx_data),
    .afe_tx_sel  (afe_tx_sel),
    .line_reset  (line_reset),
    .port_reset  (port_clear),
    .line_ready  (line_ready),
    .rx_overflow (afe_rx_overflow),
    .rx0_valid   (afe_rx_valid[0]),
    .rx0_data    (afe_rx_sample[0]),
    .rx0_ready   (afe_rx_ready[0]),
    .rx1_valid   (afe_rx_valid[1]),
    .rx1_data    (afe_rx_sample[1]),
    .rx1_ready   (afe_rx_ready[1]),
    .tx0_valid   (afe_tx_valid[0]),
    .tx0_data    (afe_tx_sample[0]),
    .tx0_ready   (afe_tx_ready[0]),
    .tx1_valid   (afe_tx_valid[1]),
    .tx1_data    (afe_tx_sample[1]),
    .tx1_ready   (afe_tx_ready[1])
  );

  // ---------------------------------------------------------------------------
  // DSP interface
  // ---------------------------------------------------------------------------
  logic [1:0]  dsp_wr_valid;
  logic [15:0] dsp_wr_data;
  logic [1:0]  dsp_wr_ready;
  logic        ref_valid;
  logic [15:0] ref_data;
  logic        ref_ready;
  logic        eq_valid [2];
  logic [15:0] eq_data [2];
  logic        eq_keep [2];
  logic [15:0] dsp_rx_functional;

  dsp_if u_dsp_if (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .dsp_clk      (dsp_domain_clk),
    .rst_dsp_n    (rst_dsp_n),
    .strobe       (dsp_strobe),
    .dsp_tx_data  (dsp_tx_data),
    .dsp_tx_valid (dsp_tx_valid),
    .dsp_tx_tag   (dsp_tx_tag),
    .dsp_tx_ready (dsp_tx_ready),
    .dsp_rx_data  (dsp_rx_functional),
    .dsp_rx_valid (dsp_rx_valid),
    .dsp_rx_port  (dsp_rx_port),
    .port_clear   (port_clear),
    .train_port   (train_port),
    .line_ready   (line_ready),
    .tx_valid     (dsp_wr_valid),
    .tx_data      (dsp_wr_data),
    .tx_ready     (dsp_wr_ready),
    .ref_valid    (ref_valid),
    .ref_data     (ref_data),
    .ref_ready    (ref_ready),
    .rx0_valid    (eq_valid[0]),
    .rx0_data     (eq_data[0]),
    .rx0_keep     (eq_keep[0]),
    .rx1_valid    (eq_valid[1]),
    .rx1_data     (eq_data[1]),
    .rx1_keep     (eq_keep[1]),
    .rx_overflow  (dsp_rx_overflow)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------
  // The tie cells stand for the ends of the scan chains and are replaced
  // when the chains are stitched.
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    logic chain_end;

    tie_low u_tie (
      .y (chain_end)
    );

    scan_out_mux u_mux (
      .data      (dsp_rx_functional[i]),
      .scan      (chain_end),
      .test_mode (test_mode),
      .y         (dsp_rx_data[i])
    );
  end

  assign dsp_rx_data[15:8] = dsp_rx_functional[15:8];

  // ---------------------------------------------------------------------------
  // Port datapaths
  // ---------------------------------------------------------------------------
  logic        ext_valid [2];
  logic [15:0] ext_data [2];
  logic        ext_ready [2];
  logic        dec_valid [2];
  logic [15:0] dec_data [2];
  logic        align_valid [2];
  logic [15:0] align_data [2];
  logic        align_keep [2];
  logic [11:0] align_index [2];
  logic        align_first [2];
  logic        eq_tap_wr_en [2];
  logic [3:0]  eq_tap_wr_index [2];
  logic [15:0] eq_tap_wr_data [2];
  logic        eq_tap_commit [2];
  logic [2:0]  txbuf_en [2];
  logic        txbuf_we [2];
  logic [8:0]  txbuf_addr [2];
  logic [63:0] txbuf_wdata [2];
  logic [63:0] txbuf_rdata [2][3];

  // Port 0
  tx_ext u_tx_ext0 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .clear      (port_clear[0]),
    .lcp        (tx_lcp[0]),
    .lcs        (tx_lcs[0]),
    .beta       (tx_beta[0]),
    .wr_valid   (dsp_wr_valid[0]),
    .wr_data    (dsp_wr_data),
    .wr_ready   (dsp_wr_ready[0]),
    .out_valid  (ext_valid[0]),
    .out_data   (ext_data[0]),
    .out_ready  (ext_ready[0]),
    .underrun   (tx_underrun[0]),
    .mem_en     (txbuf_en[0]),
    .mem_we     (txbuf_we[0]),
    .mem_addr   (txbuf_addr[0]),
    .mem_wdata  (txbuf_wdata[0]),
    .mem_rdata0 (txbuf_rdata[0][0]),
    .mem_rdata1 (txbuf_rdata[0][1]),
    .mem_rdata2 (txbuf_rdata[0][2])
  );

  interp u_interp0 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (port_clear[0]),
    .in_valid  (ext_valid[0]),
    .in_data   (ext_data[0]),
    .in_ready  (ext_ready[0]),
    .out_valid (afe_tx_valid[0]),
    .out_data  (afe_tx_sample[0]),
    .out_ready (afe_tx_ready[0]),
    .coef_addr (interp_coef_addr[0]),
    .coef_data (interp_coef_data[0])
  );

  decim u_decim0 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (port_clear[0]),
    .in_valid  (afe_rx_valid[0]),
    .in_data   (afe_rx_sample[0]),
    .in_ready  (afe_rx_ready[0]),
    .out_valid (dec_valid[0]),
    .out_data  (dec_data[0]),
    .coef_addr (decim_coef_addr[0]),
    .coef_data (decim_coef_data[0])
  );

  rx_align u_rx_align0 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (align_clear[0]),
    .in_valid  (dec_valid[0]),
    .in_data   (dec_data[0]),
    .rx_start  (rx_start[0]),
    .out_valid (align_valid[0]),
    .out_data  (align_data[0]),
    .out_keep  (align_keep[0]),
    .out_index (align_index[0]),
    .out_first (align_first[0])
  );

  rx_eq u_rx_eq0 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .clear        (port_clear[0]),
    .in_valid     (align_valid[0]),
    .in_data      (align_data[0]),
    .in_keep      (align_keep[0]),
    .in_index     (align_index[0]),
    .in_first     (align_first[0]),
    .out_valid    (eq_valid[0]),
    .out_data     (eq_data[0]),
    .out_keep     (eq_keep[0]),
    .out_first    (),
    .tap_wr_en    (eq_tap_wr_en[0]),
    .tap_wr_index (eq_tap_wr_index[0]),
    .tap_wr_data  (eq_tap_wr_data[0]),
    .tap_commit   (eq_tap_commit[0])
  );

  // Port 1
  tx_ext u_tx_ext1 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .clear      (port_clear[1]),
    .lcp        (tx_lcp[1]),
    .lcs        (tx_lcs[1]),
    .beta       (tx_beta[1]),
    .wr_valid   (dsp_wr_valid[1]),
    .wr_data    (dsp_wr_data),
    .wr_ready   (dsp_wr_ready[1]),
    .out_valid  (ext_valid[1]),
    .out_data   (ext_data[1]),
    .out_ready  (ext_ready[1]),
    .underrun   (tx_underrun[1]),
    .mem_en     (txbuf_en[1]),
    .mem_we     (txbuf_we[1]),
    .mem_addr   (txbuf_addr[1]),
    .mem_wdata  (txbuf_wdata[1]),
    .mem_rdata0 (txbuf_rdata[1][0]),
    .mem_rdata1 (txbuf_rdata[1][1]),
    .mem_rdata2 (txbuf_rdata[1][2])
  );

  interp u_interp1 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (port_clear[1]),
    .in_valid  (ext_valid[1]),
    .in_data   (ext_data[1]),
    .in_ready  (ext_ready[1]),
    .out_valid (afe_tx_valid[1]),
    .out_data  (afe_tx_sample[1]),
    .out_ready (afe_tx_ready[1]),
    .coef_addr (interp_coef_addr[1]),
    .coef_data (interp_coef_data[1])
  );

  decim u_decim1 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (port_clear[1]),
    .in_valid  (afe_rx_valid[1]),
    .in_data   (afe_rx_sample[1]),
    .in_ready  (afe_rx_ready[1]),
    .out_valid (dec_valid[1]),
    .out_data  (dec_data[1]),
    .coef_addr (decim_coef_addr[1]),
    .coef_data (decim_coef_data[1])
  );

  rx_align u_rx_align1 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (align_clear[1]),
    .in_valid  (dec_valid[1]),
    .in_data   (dec_data[1]),
    .rx_start  (rx_start[1]),
    .out_valid (align_valid[1]),
    .out_data  (align_data[1]),
    .out_keep  (align_keep[1]),
    .out_index (align_index[1]),
    .out_first (align_first[1])
  );

  rx_eq u_rx_eq1 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .clear        (port_clear[1]),
    .in_valid     (align_valid[1]),
    .in_data      (align_data[1]),
    .in_keep      (align_keep[1]),
    .in_index     (align_index[1]),
    .in_first     (align_first[1]),
    .out_valid    (eq_valid[1]),
    .out_data     (eq_data[1]),
    .out_keep     (eq_keep[1]),
    .out_first    (),
    .tap_wr_en    (eq_tap_wr_en[1]),
    .tap_wr_index (eq_tap_wr_index[1]),
    .tap_wr_data  (eq_tap_wr_data[1]),
    .tap_commit   (eq_tap_commit[1])
  );

  // ---------------------------------------------------------------------------
  // Transmit symbol buffers
  // ---------------------------------------------------------------------------
  sram_512x64 u_txbuf0_0 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (txbuf_en[0][0]),
    .mem_we      (txbuf_we[0]),
    .mem_addr    (txbuf_addr[0]),
    .mem_wdata   (txbuf_wdata[0]),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (txbuf_rdata[0][0]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_512x64 u_txbuf0_1 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (txbuf_en[0][1]),
    .mem_we      (txbuf_we[0]),
    .mem_addr    (txbuf_addr[0]),
    .mem_wdata   (txbuf_wdata[0]),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (txbuf_rdata[0][1]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  sram_512x64 u_txbuf0_2 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (txbuf_en[0][2]),
    .mem_we      (txbuf_we[0]),
    .mem_addr    (txbuf_addr[0]),
    .mem_wdata   (txbuf_wdata[0]),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (txbuf_rdata[0][2]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  sram_512x64 u_txbuf1_0 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (txbuf_en[1][0]),
    .mem_we      (txbuf_we[1]),
    .mem_addr    (txbuf_addr[1]),
    .mem_wdata   (txbuf_wdata[1]),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (txbuf_rdata[1][0]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  sram_512x64 u_txbuf1_1 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (txbuf_en[1][1]),
    .mem_we      (txbuf_we[1]),
    .mem_addr    (txbuf_addr[1]),
    .mem_wdata   (txbuf_wdata[1]),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (txbuf_rdata[1][1]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  sram_512x64 u_txbuf1_2 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (txbuf_en[1][2]),
    .mem_we      (txbuf_we[1]),
    .mem_addr    (txbuf_addr[1]),
    .mem_wdata   (txbuf_wdata[1]),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (txbuf_rdata[1][2]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  // ---------------------------------------------------------------------------
  // Training
  // ---------------------------------------------------------------------------
  logic [1:0]  train_tap_wr_en;
  logic [3:0]  train_tap_wr_index;
  logic [15:0] train_tap_wr_data;
  logic [1:0]  train_tap_commit;
  logic [1:0]  avg_en;
  logic        avg_we;
  logic [8:0]  avg_addr;
  logic [63:0] avg_wdata;
  logic [63:0] avg_rdata [2];
  logic [1:0]  ref_en;
  logic        ref_we;
  logic [8:0]  ref_addr;
  logic [63:0] ref_wdata;
  logic [63:0] ref_wmask;
  logic [63:0] ref_rdata [2];
  logic        tapstore_en;
  logic        tapstore_we;
  logic [5:0]  tapstore_addr;
  logic [63:0] tapstore_wdata;
  logic [63:0] tapstore_rdata;

  train u_train (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .clear             (train_clear),
    .store_clear       (bist_hold),
    .rx0_valid         (align_valid[0]),
    .rx0_data          (align_data[0]),
    .rx0_keep          (align_keep[0]),
    .rx0_index         (align_index[0]),
    .rx0_first         (align_first[0]),
    .rx1_valid         (align_valid[1]),
    .rx1_data          (align_data[1]),
    .rx1_keep          (align_keep[1]),
    .rx1_index         (align_index[1]),
    .rx1_first         (align_first[1]),
    .ref_valid         (ref_valid),
    .ref_data          (ref_data),
    .ref_ready         (ref_ready),
    .cfg_port          (train_port),
    .cfg_lms_enable    (train_lms_enable),
    .cfg_k             (train_k),
    .cfg_mu            (train_mu),
    .cfg_avg_symbols   (train_avg_symbols),
    .cfg_passes        (train_passes),
    .cfg_thresh        (train_thresh),
    .cmd_start         (train_start),
    .cmd_stop          (train_stop),
    .cmd_tap_save      (tap_cmd_valid && tap_cmd_save),
    .cmd_tap_load      (tap_cmd_valid && tap_cmd_load),
    .cmd_tap_apply0    (tap_cmd_valid && tap_cmd_eq_load[0]),
    .cmd_tap_apply1    (tap_cmd_valid && tap_cmd_eq_load[1]),
    .cmd_set           (tap_cmd_set),
    .cmd_ref_restart   (ref_restart),
    .tap_index         (tap_index),
    .tap_data_we       (tap_wr_en),
    .tap_data_wdata    (tap_wr_data),
    .tap_data_rdata    (tap_rd_data),
    .status_busy       (train_busy),
    .status_done       (train_done),
    .status_pass_count (train_pass_count),
    .status_error      (train_error),
    .eq_tap_wr_en      (train_tap_wr_en),
    .eq_tap_wr_index   (train_tap_wr_index),
    .eq_tap_wr_data    (train_tap_wr_data),
    .eq_tap_commit     (train_tap_commit),
    .avg_mem_en        (avg_en),
    .avg_mem_we        (avg_we),
    .avg_mem_addr      (avg_addr),
    .avg_mem_wdata     (avg_wdata),
    .avg0_mem_rdata    (avg_rdata[0]),
    .avg1_mem_rdata    (avg_rdata[1]),
    .ref_mem_en        (ref_en),
    .ref_mem_we        (ref_we),
    .ref_mem_addr      (ref_addr),
    .ref_mem_wdata     (ref_wdata),
    .ref_mem_wmask     (ref_wmask),
    .ref0_mem_rdata    (ref_rdata[0]),
    .ref1_mem_rdata    (ref_rdata[1]),
    .tap_mem_en        (tapstore_en),
    .tap_mem_we        (tapstore_we),
    .tap_mem_addr      (tapstore_addr),
    .tap_mem_wdata     (tapstore_wdata),
    .tap_mem_rdata     (tapstore_rdata)
  );

  for (genvar p = 0; p < 2; p++) begin : g_eq_taps
    assign eq_tap_wr_en[p]    = train_tap_wr_en[p];
    assign eq_tap_wr_index[p] = train_tap_wr_index;
    assign eq_tap_wr_data[p]  = train_tap_wr_data;
    assign eq_tap_commit[p]   = train_tap_commit[p];
  end

  // ---------------------------------------------------------------------------
  // Training stores
  // ---------------------------------------------------------------------------
  sram_512x64 u_avg_0 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (avg_en[0]),
    .mem_we      (avg_we),
    .mem_addr    (avg_addr),
    .mem_wdata   (avg_wdata),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (avg_rdata[0]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  sram_512x64 u_avg_1 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (avg_en[1]),
    .mem_we      (avg_we),
    .mem_addr    (avg_addr),
    .mem_wdata   (avg_wdata),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (avg_rdata[1]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  sram_512x64 u_ref_0 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (ref_en[0]),
    .mem_we      (ref_we),
    .mem_addr    (ref_addr),
    .mem_wdata   (ref_wdata),
    .mem_wmask   (ref_wmask),
    .mem_rdata   (ref_rdata[0]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  sram_512x64 u_ref_1 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (ref_en[1]),
    .mem_we      (ref_we),
    .mem_addr    (ref_addr),
    .mem_wdata   (ref_wdata),
    .mem_wmask   (ref_wmask),
    .mem_rdata   (ref_rdata[1]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  sram_64x64 u_tapstore (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_en      (tapstore_en),
    .mem_we      (tapstore_we),
    .mem_addr    (tapstore_addr),
    .mem_wdata   (tapstore_wdata),
    .mem_wmask   ({64{1'b1}}),
    .mem_rdata   (tapstore_rdata),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

endmodule
