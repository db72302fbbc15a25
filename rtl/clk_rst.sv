// ============================================================================
// clk_rst.sv  Test clock muxes, DSP clock divider, reset synchronizers
// ============================================================================

module clk_rst (
  input  logic clk_core,
  input  logic rst_n,
  input  logic afe_rx_clk,
  input  logic spi_sck,
  input  logic test_mode,

  output logic line_clk,
  output logic spi_clk,
  output logic dsp_clk,
  output logic dsp_clk_out,
  output logic afe_tx_clk,
  output logic dsp_strobe,

  output logic rst_core_n,
  output logic rst_dsp_n,
  output logic rst_line_n
);

  logic [1:0] phase_reg;
  logic       divider_reg;
  logic       strobe_reg;
  logic       divided_clk;
  logic       core_sync_n;
  logic       dsp_sync_n;
  logic       line_sync_n;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  sync_2ff u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  // In test mode rst_n drives every domain's reset directly, so that scan
  // controls it. The bypass is a kit mux, so the mode's case analysis stops
  // rst_n at its select.
  reset_mux u_core_rst_mux (
    .functional_n (core_sync_n),
    .test_n       (rst_n),
    .test_mode    (test_mode),
    .reset_n      (rst_core_n)
  );

  // ---------------------------------------------------------------------------
  // DSP clock divider
  // ---------------------------------------------------------------------------
  // divider_reg is high in phase 0, so dsp_clk rises with the core edge that
  // starts phase 0. strobe_reg is high in phase 1, and core registers enabled
  // by it sample the DSP-domain registers one core cycle after they launched.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_reg   <= 2'd0;
      divider_reg <= 1'b0;
      strobe_reg  <= 1'b0;
    end else begin
      phase_reg   <= (phase_reg == 2'd2) ? 2'd0 : phase_reg + 2'd1;
      divider_reg <= (phase_reg == 2'd2);
      strobe_reg  <= (phase_reg == 2'd0);
    end
  end

  assign dsp_strobe = strobe_reg;

  clock_buf u_dsp_clk_buf (
    .a (divider_reg),
    .y (divided_clk)
  );

  assign dsp_clk_out = divided_clk;

  // ---------------------------------------------------------------------------
  // Test clock muxes
  // ---------------------------------------------------------------------------
  clock_mux u_dsp_clk_mux (
    .clk0    (divided_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (dsp_clk)
  );

  clock_mux u_line_clk_mux (
    .clk0    (afe_rx_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (line_clk)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sck),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // ---------------------------------------------------------------------------
  // Line clock forwarding
  // ---------------------------------------------------------------------------
  clock_buf u_afe_tx_clk_buf (
    .a (line_clk),
    .y (afe_tx_clk)
  );

  // ---------------------------------------------------------------------------
  // DSP and line resets
  // ---------------------------------------------------------------------------
  sync_2ff u_dsp_rst_sync (
    .clk   (dsp_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (dsp_sync_n)
  );

  reset_mux u_dsp_rst_mux (
    .functional_n (dsp_sync_n),
    .test_n       (rst_n),
    .test_mode    (test_mode),
    .reset_n      (rst_dsp_n)
  );

  sync_2ff u_line_rst_sync (
    .clk   (line_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (line_sync_n)
  );

  reset_mux u_line_rst_mux (
    .functional_n (line_sync_n),
    .test_n       (rst_n),
    .test_mode    (test_mode),
    .reset_n      (rst_line_n)
  );

endmodule
