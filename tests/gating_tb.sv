// ============================================================================
// gating_tb.sv  Transmit stream under line clock stalls
// ============================================================================

`timescale 1ns/1ps

module gating_tb;

  import tdfe_pkg::*;
  import tdfe_tb_pkg::*;

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================
  localparam realtime LINE_HALF_NS = 11.322;
  localparam realtime SCK_HALF_NS  = 25.0;
  localparam realtime DSP_DRIVE_NS = 2.0;
  localparam realtime US           = 1000.0;
  localparam realtime WATCHDOG_NS  = 1500.0 * US;

  realtime     core_period_ns;
  bit          bench_ready = 1'b0;
  bit          line_stall;

  logic        clk_core;
  logic        rst_n;
  logic        spi_sck;
  logic        spi_csn;
  logic        spi_mosi;
  wire         spi_miso;
  logic        test_mode;
  logic        scan_en;
  logic        afe_rx_clk;
  logic [13:0] afe_rx_data;
  logic        afe_rx_sel;
  wire         afe_tx_clk;
  wire  [13:0] afe_tx_data;
  wire         afe_tx_sel;
  wire         dsp_clk;
  logic [15:0] dsp_tx_data;
  logic        dsp_tx_valid;
  logic [1:0]  dsp_tx_tag;
  wire  [1:0]  dsp_tx_ready;
  wire  [15:0] dsp_rx_data;
  wire         dsp_rx_valid;
  wire         dsp_rx_port;

  ovada_tdfe dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .spi_sck      (spi_sck),
    .spi_csn      (spi_csn),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .afe_rx_clk   (afe_rx_clk),
    .afe_rx_data  (afe_rx_data),
    .afe_rx_sel   (afe_rx_sel),
    .afe_tx_clk   (afe_tx_clk),
    .afe_tx_data  (afe_tx_data),
    .afe_tx_sel   (afe_tx_sel),
    .dsp_clk      (dsp_clk),
    .dsp_tx_data  (dsp_tx_data),
    .dsp_tx_valid (dsp_tx_valid),
    .dsp_tx_tag   (dsp_tx_tag),
    .dsp_tx_ready (dsp_tx_ready),
    .dsp_rx_data  (dsp_rx_data),
    .dsp_rx_valid (dsp_rx_valid),
    .dsp_rx_port  (dsp_rx_port)
  );

  initial begin
    core_period_ns = 8.511;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0) clk_core = 1'b1;
      #(core_period_ns / 2.0) clk_core = 1'b0;
    end
  end

  // The line clock stays low for up to 60 ns in a quarter of its cycles.
  // With a steady line clock the interpolator's output queue never holds a
  // second result, so its spare entry would go untested.
  initial begin
    afe_rx_clk = 1'b0;
    forever begin
      #(LINE_HALF_NS) afe_rx_clk = 1'b1;
      #(LINE_HALF_NS) afe_rx_clk = 1'b0;
      if (line_stall) #(stall_ns());
    end
  end

  // ===========================================================================
  // Pseudo-random source
  // ===========================================================================
  bit [31:0] seed;

  function automatic int next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return int'(seed);
  endfunction

  function automatic int random_range(int low, int high);
    bit [31:0] value;
    value = 32'(next_random());
    return low + int'(value % 32'(high - low + 1));
  endfunction

  int stall_percent;
  int stall_max_ps;

  function automatic realtime stall_ns();
    if (random_range(0, 99) >= stall_percent) return 0.0;
    return real'(random_range(1, stall_max_ps)) / 1000.0;
  endfunction

  // ===========================================================================
  // AFE receive driver and transmit monitor
  // ===========================================================================
  always @(negedge afe_rx_clk) begin
    if (bench_ready) begin
      afe_rx_sel  = ~afe_rx_sel;
      afe_rx_data = 14'h0000;
    end
  end

  always @(negedge afe_tx_clk) begin
    if (bench_ready) record_afe_out(int'(afe_tx_sel), int'($signed(afe_tx_data)), $realtime);
  end

  // ===========================================================================
  // DSP transmit driver
  // ===========================================================================
  int         dsp_queue [2][$];
  logic [1:0] ready_sampled;
  int         dsp_turn;

  always @(negedge dsp_clk) ready_sampled = dsp_tx_ready;

  initial begin
    int chosen;
    dsp_tx_valid  = 1'b0;
    dsp_tx_data   = 16'h0000;
    dsp_tx_tag    = 2'b00;
    ready_sampled = 2'b00;
    dsp_turn      = 0;
    wait (bench_ready);
    forever begin
      @(posedge dsp_clk);
      #(DSP_DRIVE_NS);
      chosen = -1;
      for (int step = 0; step < 2 && chosen < 0; step++) begin
        if (dsp_queue[(dsp_turn + step) % 2].size() != 0 && ready_sampled[(dsp_turn + step) % 2] === 1'b1)
          chosen = (dsp_turn + step) % 2;
      end
      if (chosen >= 0) begin
        dsp_tx_valid = 1'b1;
        dsp_tx_tag   = 2'(chosen);
        dsp_tx_data  = 16'(dsp_queue[chosen].pop_front());
        dsp_turn     = 1 - chosen;
      end else begin
        dsp_tx_valid = 1'b0;
      end
    end
  end

  // Random symbol for the model and the DSP queue
  task automatic queue_symbol(input int port);
    int value;
    for (int i = 0; i < SYM_LEN; i++) begin
      value = random_range(-32768, 32767);
      record_symbol_sample(port, value);
      dsp_queue[port].push_back(value);
    end
  endtask

  // ===========================================================================
  // SPI master
  // ===========================================================================
  task automatic spi_write(input bit [6:0] address, input int data);
    bit [31:0] frame;
    frame = {1'b1, address, 8'h00, 16'(data)};
    spi_csn = 1'b0;
    for (int position = 0; position < 32; position++) begin
      spi_mosi = frame[31 - position];
      #(SCK_HALF_NS) spi_sck = 1'b1;
      #(SCK_HALF_NS) spi_sck = 1'b0;
    end
    #(SCK_HALF_NS) spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SCK_HALF_NS);
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================
  localparam int CHECKED_SAMPLES = 1500;

  logic [15:0] shipped_coef [72];

  task automatic finish_run();
    $display("SUMMARY test=line_stalls errors=%0d sim_us=%0.1f", error_count, $realtime / US);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    report_error("watchdog: run still going");
    finish_run();
  end

  initial begin
    int plan [$];
    int offset;
    int compared;
    int mismatches;
    int first_data;
    int port;

    rst_n       = 1'b0;
    spi_sck     = 1'b0;
    spi_csn     = 1'b0;
    spi_mosi    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    afe_rx_data = 14'h0000;
    afe_rx_sel  = 1'b1;
    line_stall  = 1'b0;
    reset_records();
    seed = 32'h5eed_0b0e;
    if ($value$plusargs("seed=%d", seed)) seed = seed * 32'h9e37_79b9 + 32'h1;
    stall_percent = 25;
    stall_max_ps  = 60000;
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("stall_max_ps=%d", stall_max_ps));
    port = 1;
    void'($value$plusargs("port=%d", port));
    $readmemh("tests/cases/coef.hex", shipped_coef);
    for (int i = 0; i < INTERP_COEFS; i++) interp_coef[i] = int'($signed(shipped_coef[i]));
    #(50.0);
    bench_ready = 1'b1;

    // Reset with the core clock already running
    rst_n = 1'b1;
    #(50.0);
    spi_csn = 1'b1;
    rst_n   = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(500.0);

    // The other port is held in reset, so that the tested port alone paces
    // the FIFO writes.
    spi_write(REG_CTRL, port ? 'h2 : 'h4);
    queue_symbol(port);
    queue_symbol(port);
    spi_write(REG_COEF_INDEX, 0);
    for (int i = 0; i < INTERP_COEFS; i++) spi_write(REG_COEF_DATA, interp_coef[i]);
    line_stall = 1'b1;

    wait (afe_out_count[port] > 0 && afe_out[port][afe_out_count[port] - 1] != 0);
    first_data = afe_out_count[port] - 1;
    wait (afe_out_count[port] > first_data + CHECKED_SAMPLES + 16);

    plan = {0, 1};
    build_tx_expect(port, plan, 320, 0, 0);
    mismatches = check_tx(port, 0, RECORD_SIZE, CHECKED_SAMPLES, "line stalls", 0, offset, compared);
    if (mismatches == 0 && compared < CHECKED_SAMPLES)
      report_error($sformatf("line stalls: port %0d compared only %0d line samples", port, compared));
    finish_run();
  end

endmodule
