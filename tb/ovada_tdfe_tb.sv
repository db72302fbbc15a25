// ============================================================================
// ovada_tdfe_tb.sv  Self-checking chip testbench
// ============================================================================

`timescale 1ns/1ps

module ovada_tdfe_tb;

  import tdfe_pkg::*;
  import tdfe_tb_pkg::*;

  `include "tests/cases/cases.svh"

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================
  // The line clock runs at 22.644 ns, the 1 ps grid value just below
  // 1 / 44.16 MHz, so that rates measured over a period meet 44.16 MS/s.
  localparam realtime LINE_HALF_NS = 11.322;
  localparam realtime SCK_HALF_NS  = 25.0;
  localparam realtime DSP_DRIVE_NS = 2.0;
  localparam realtime US           = 1000.0;

  realtime     core_period_ns;
  bit          core_clock_hold;
  string       test_name;

  // Monitors and drivers wait for the bench state to be set at time 0,
  // because a simulator may start from random values.
  bit          bench_ready = 1'b0;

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
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      report_note("no +period_ns given, core clock at 8.511 ns");
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0) clk_core = 1'b1;
      #(core_period_ns / 2.0) clk_core = 1'b0;
      if (core_clock_hold) wait (!core_clock_hold);
    end
  end

  bit line_clock_run;

  initial begin
    afe_rx_clk = 1'b0;
    forever begin
      wait (line_clock_run);
      #(LINE_HALF_NS) afe_rx_clk = 1'b1;
      #(LINE_HALF_NS) afe_rx_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Pseudo-random source
  // ===========================================================================
  // A bench-owned generator keeps every run repeatable whatever the simulator
  // does to its own seed.
  localparam int SEED_RX0    = 0;
  localparam int SEED_RX1    = 1;
  localparam int SEED_DSP    = 2;
  localparam int SEED_SYMBOL = 3;
  localparam int SEED_BENCH  = 4;

  bit [31:0] seeds [5];

  function automatic int next_random(int source);
    bit [31:0] state;
    state = seeds[source];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    seeds[source] = state;
    return int'(state);
  endfunction

  function automatic int random_range(int source, int low, int high);
    bit [31:0] value;
    value = 32'(next_random(source));
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // ===========================================================================
  // AFE receive driver
  // ===========================================================================
  localparam int RX_ZERO     = 0;
  localparam int RX_RANDOM   = 1;
  localparam int RX_FILE     = 2;
  localparam int RX_TRAIN    = 3;

  int          rx_mode      [2];
  int          rx_amplitude [2];
  int          rx_file_start[2];
  logic [13:0] rx_file      [2][32768];
  int          rx_file_count[2];
  bit          rx_sel_next;
  int          rx_next_sample;

  function automatic int rx_generate(int port, int pair);
    int index;
    case (rx_mode[port])
      RX_RANDOM: return random_range(port ? SEED_RX1 : SEED_RX0, -rx_amplitude[port], rx_amplitude[port] - 1);
      RX_FILE, RX_TRAIN: begin
        index = pair - rx_file_start[port];
        if (rx_mode[port] == RX_TRAIN)
          while (index >= rx_file_count[port]) index -= LINE_PERIOD_SAMPLES;
        if (index < 0) return 0;
        if (index >= rx_file_count[port])
          return random_range(port ? SEED_RX1 : SEED_RX0, -rx_amplitude[port], rx_amplitude[port] - 1);
        return int'($signed(rx_file[port][index]));
      end
      default: return 0;
    endcase
  endfunction

  task automatic drive_line_input();
    int sample0;
    int sample1;
    if (!rx_sel_next) begin
      sample0 = rx_generate(0, afe_in_count);
      sample1 = rx_generate(1, afe_in_count);
      record_afe_in(from_afe(sample0), from_afe(sample1), $realtime);
      afe_rx_data = 14'(sample0);
      rx_next_sample = sample1;
      afe_rx_sel = 1'b0;
    end else begin
      afe_rx_data = 14'(rx_next_sample);
      afe_rx_sel = 1'b1;
    end
    rx_sel_next = ~rx_sel_next;
  endtask

  always @(negedge afe_rx_clk) if (bench_ready) drive_line_input();

  // ===========================================================================
  // AFE transmit monitor
  // ===========================================================================
  // Outputs launched at a rising edge are taken at the following falling
  // edge, which gives the value that the AFE captures at the next rise.
  bit tx_silent   [2];
  bit tx_sel_armed;
  bit line_reset_written;
  bit tx_sel_last;
  int tx_sel_errors;
  int tx_silent_errors;

  task automatic monitor_line_output();
    int port;
    int sample;
    port = int'(afe_tx_sel);
    sample = int'($signed(afe_tx_data));
    record_afe_out(port, sample, $realtime);
    // The port order is checked from the first port 1 slot after a reset on,
    // and not in test mode, where the line side runs on clk_core.
    if (tx_sel_armed && rst_n && !line_reset_written && !test_mode && afe_tx_sel == tx_sel_last) begin
      tx_sel_errors++;
      if (tx_sel_errors <= REPORT_LIMIT) report_error($sformatf("afe_tx_sel stays at %0d for two line cycles", port));
    end
    tx_sel_last = afe_tx_sel;
    tx_sel_armed = rst_n && !line_reset_written && !test_mode && (tx_sel_armed || afe_tx_sel);
    if (!rst_n && sample != 0) begin
      tx_silent_errors++;
      if (tx_silent_errors <= REPORT_LIMIT)
        report_error($sformatf("port %0d sends %0d on the line while rst_n is low", port, sample));
    end
    if (tx_silent[port] && sample != 0) begin
      violation_time.push_back($realtime);
      violation_text.push_back($sformatf("port %0d sends %0d on the line while its transmit path is in reset", port, sample));
    end
  endtask

  always @(negedge afe_tx_clk) if (bench_ready) monitor_line_output();

  // ===========================================================================
  // DSP receive monitor and transmit driver
  // ===========================================================================
  localparam int SOURCE_REF = 2;

  logic [1:0]  ready_sampled;
  int          ready_high    [2];
  logic [1:0]  ready_history [8];
  int          dsp_queue     [3][RECORD_SIZE];
  int          queue_head    [3];
  int          queue_tail    [3];
  bit          dsp_enable    [3];
  int          dsp_sent      [3];
  int          dsp_latency;
  bit          dsp_junk;
  logic [1:0]  dsp_junk_tag;
  int          dsp_turn;
  int          train_port;
  bit          ready_low     [2];
  bit          rx_quiet      [2];
  int          ready_errors;
  int          rx_quiet_errors;
  realtime     violation_time [$];
  string       violation_text [$];
  realtime     dsp_send_time [$];

  // The DSP side is read at the falling edge of dsp_clk, which gives the
  // values that the DSP captures at the next rising edge, and driven 2 ns
  // after the rising edge.
  task automatic monitor_dsp();
    ready_sampled = dsp_tx_ready;
    for (int port = 0; port < 2; port++) if (dsp_tx_ready[port] === 1'b1) ready_high[port]++;
    for (int port = 0; port < 2; port++) begin
      if (!rst_n && dsp_tx_ready[port] === 1'b1) begin
        ready_errors++;
        if (ready_errors <= REPORT_LIMIT) report_error($sformatf("dsp_tx_ready[%0d] is high while rst_n is low", port));
      end
      if (fill_armed[port]) begin
        if (dsp_tx_ready[port] === 1'b1) begin
          fill_seen_high[port] = 1'b1;
        end else if (fill_seen_high[port] && fill_fall_edge[port] < 0) begin
          fill_fall_edge[port]  = dsp_edge;
          fill_fall_taken[port] = fill_taken[port];
        end
      end
      if (ready_low[port] && dsp_tx_ready[port] === 1'b1) begin
        violation_time.push_back($realtime);
        violation_text.push_back($sformatf("dsp_tx_ready[%0d] is high while port %0d is in reset", port, port));
      end
    end
    if (dsp_rx_valid === 1'b1) begin
      record_dsp_out(int'(dsp_rx_port), int'($signed(dsp_rx_data)), $realtime);
      if (!rst_n) begin
        rx_quiet_errors++;
        if (rx_quiet_errors <= REPORT_LIMIT)
          report_error($sformatf("port %0d delivers a receive sample while rst_n is low", dsp_rx_port));
      end
      if (rx_quiet[dsp_rx_port]) begin
        violation_time.push_back($realtime);
        violation_text.push_back($sformatf("port %0d delivers a receive sample while it is in reset", dsp_rx_port));
      end
    end
  endtask

  always @(negedge dsp_clk) if (bench_ready) monitor_dsp();

  // Ring fill from empty, counted in dsp_clk edges: the edge that takes the
  // sample leaving fewer than READY_MARGIN free, and the first edge that
  // launches ready low
  int          dsp_edge;
  bit          fill_armed          [2];
  bit          fill_seen_high      [2];
  int          fill_taken          [2];
  int          fill_threshold_edge [2];
  int          fill_fall_edge      [2];
  int          fill_fall_taken     [2];

  task automatic arm_fill(input int port);
    fill_armed[port]          = 1'b1;
    fill_seen_high[port]      = 1'b0;
    fill_taken[port]          = 0;
    fill_threshold_edge[port] = -1;
    fill_fall_edge[port]      = -1;
    fill_fall_taken[port]     = -1;
  endtask

  always @(posedge dsp_clk) begin
    if (bench_ready) begin
      dsp_edge++;
      for (int port = 0; port < 2; port++) begin
        if (fill_armed[port] && dsp_tx_valid === 1'b1 && dsp_tx_tag == 2'(port)) begin
          fill_taken[port]++;
          if (fill_taken[port] == RING_SAMPLES - READY_MARGIN + 1) fill_threshold_edge[port] = dsp_edge;
        end
      end
    end
  end

  function automatic int queue_size(int source);
    return queue_tail[source] - queue_head[source];
  endfunction

  function automatic void queue_push(int source, int value);
    if (queue_tail[source] >= RECORD_SIZE) begin
      report_error($sformatf("DSP queue %0d is full", source));
      return;
    end
    dsp_queue[source][queue_tail[source]] = value;
    queue_tail[source]++;
  endfunction

  function automatic bit source_allowed(int source);
    int port;
    port = (source == SOURCE_REF) ? train_port : source;
    return dsp_enable[source] && queue_size(source) != 0 && ready_history[dsp_latency][port] === 1'b1;
  endfunction

  initial begin
    int chosen;
    int value;
    dsp_tx_valid = 1'b0;
    dsp_tx_data  = 16'h0000;
    dsp_tx_tag   = 2'b00;
    foreach (ready_history[i]) ready_history[i] = 2'b00;
    wait (bench_ready);
    forever begin
      @(posedge dsp_clk);
      for (int i = 7; i > 0; i--) ready_history[i] = ready_history[i - 1];
      ready_history[0] = ready_sampled;
      #(DSP_DRIVE_NS);

      chosen = -1;
      for (int step = 0; step < 3 && chosen < 0; step++) begin
        if (source_allowed((dsp_turn + step) % 3)) chosen = (dsp_turn + step) % 3;
      end
      if (chosen >= 0) begin
        dsp_tx_valid = 1'b1;
        dsp_tx_tag   = 2'(chosen);
        value = dsp_queue[chosen][queue_head[chosen]];
        queue_head[chosen]++;
        dsp_tx_data  = 16'(value);
        dsp_sent[chosen]++;
        if (chosen != SOURCE_REF) dsp_send_time.push_back($realtime);
        dsp_turn = (chosen + 1) % 3;
      end else if (dsp_junk && next_random(SEED_DSP) % 4 == 0) begin
        dsp_tx_valid = 1'b1;
        dsp_tx_tag   = dsp_junk_tag;
        dsp_tx_data  = 16'(next_random(SEED_DSP));
      end else begin
        dsp_tx_valid = 1'b0;
        dsp_tx_tag   = 2'(next_random(SEED_DSP));
        dsp_tx_data  = 16'(next_random(SEED_DSP));
      end
    end
  end

  // ===========================================================================
  // SPI master
  // ===========================================================================
  int      spi_miso_errors;
  realtime spi_last_edge_ns;

  // spi_miso must be 0 between frames and while rst_n is low. The first 20 ns
  // after spi_csn rises or rst_n falls are left out for the output delay, and
  // so is test mode, in which scan shifts the SPI flops.
  realtime spi_csn_rise_ns;
  realtime rst_fall_ns;
  int      spi_idle_errors;

  always @(posedge spi_csn) spi_csn_rise_ns = $realtime;
  always @(negedge rst_n) rst_fall_ns = $realtime;

  task automatic monitor_spi_idle();
    bit idle;
    idle = (spi_csn === 1'b1 && $realtime - spi_csn_rise_ns >= 20.0) || (rst_n === 1'b0 && $realtime - rst_fall_ns >= 20.0);
    if (test_mode !== 1'b0) idle = 1'b0;
    if (idle && spi_miso !== 1'b0) begin
      spi_idle_errors++;
      if (spi_idle_errors <= REPORT_LIMIT)
        report_error($sformatf("spi_miso is %b outside a frame (spi_csn %b, rst_n %b)", spi_miso, spi_csn, rst_n));
    end
  endtask

  always @(negedge clk_core) if (bench_ready) monitor_spi_idle();

  task automatic spi_frame(input bit write, input bit [6:0] address, input bit [15:0] data,
                           output bit [15:0] read_data, input int bits = 32);
    bit [31:0] frame;
    bit [31:0] received;
    int        unknown_bits;
    frame = {write, address, 8'h00, data};
    received = '0;
    unknown_bits = 0;
    spi_csn = 1'b0;
    for (int position = 0; position < bits; position++) begin
      spi_mosi = frame[31 - position];
      #(SCK_HALF_NS);
      received[31 - position] = (spi_miso === 1'b1);
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) unknown_bits++;
      spi_sck = 1'b1;
      spi_last_edge_ns = $realtime;
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SCK_HALF_NS);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SCK_HALF_NS);
    read_data = received[15:0];
    if (unknown_bits != 0)
      report_error($sformatf("spi_miso is unknown in %0d bits of a frame to address %02h", unknown_bits, address));
    if (received[31:16] != 16'h0000 || (write && received[15:0] != 16'h0000)) begin
      spi_miso_errors++;
      if (spi_miso_errors <= REPORT_LIMIT)
        report_error($sformatf("spi_miso carries %08h outside the read data of a frame to address %02h", received, address));
    end
  endtask

  task automatic spi_write(input bit [6:0] address, input int data);
    bit [15:0] unused;
    if (address == REG_CTRL && data[0]) line_reset_written = 1'b1;
    spi_frame(1'b1, address, 16'(data), unused);
    if (address == REG_CTRL && !data[0]) line_reset_written = 1'b0;
  endtask

  task automatic spi_read(input bit [6:0] address, output int data);
    bit [15:0] value;
    spi_frame(1'b0, address, 16'h0000, value);
    data = int'(value);
  endtask

  task automatic spi_expect(input bit [6:0] address, input int expected, input string label);
    int value;
    spi_read(address, value);
    if (value != (expected & 'hFFFF))
      report_error($sformatf("%s: register %02h reads %04h, expected %04h", label, address, value, expected & 'hFFFF));
  endtask

  task automatic spi_expect_masked(input bit [6:0] address, input int mask, input int expected, input string label);
    int value;
    spi_read(address, value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", label, address, value,
                             expected & mask, mask));
  endtask

  task automatic wait_status(input int mask, input int value, input realtime timeout_ns, input string label,
                             output realtime seen_ns);
    int status;
    realtime limit;
    limit = $realtime + timeout_ns;
    seen_ns = 0.0;
    forever begin
      spi_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        seen_ns = $realtime;
        return;
      end
      if ($realtime > limit) begin
        report_error($sformatf("%s: STATUS stays at %04h, waited for %04h under mask %04h", label, status, value, mask));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Generated cases
  // ===========================================================================
  logic [15:0] case_coef        [72];
  logic [15:0] case_tx_symbols0 [CASE_TX_SYMBOLS * SYM_LEN];
  logic [15:0] case_tx_symbols1 [CASE_TX_SYMBOLS * SYM_LEN];
  logic [15:0] case_tx_ext0     [CASE_TX_EXT_LEN0];
  logic [15:0] case_tx_ext1     [CASE_TX_EXT_LEN1];
  logic [13:0] case_tx_afe0     [CASE_TX_AFE_LEN0];
  logic [13:0] case_tx_afe1     [CASE_TX_AFE_LEN1];
  logic [15:0] case_tx_gap_ext1 [CASE_TX_GAP_EXT_LEN];
  logic [13:0] case_tx_gap_afe1 [CASE_TX_GAP_AFE_LEN];
  logic [13:0] case_rx_afe0     [CASE_RX_AFE_LEN];
  logic [13:0] case_rx_afe1     [CASE_RX_AFE_LEN];
  logic [15:0] case_rx_eq0      [CASE_RX_DECIM_LEN];
  logic [15:0] case_rx_eq1      [CASE_RX_DECIM_LEN];
  logic [15:0] case_rx_taps0    [CASE_EQ_TAPS];
  logic [15:0] case_rx_taps1    [CASE_EQ_TAPS];
  logic [15:0] case_rx_kept0    [CASE_RX_KEPT_LEN0];
  logic [15:0] case_rx_kept1    [CASE_RX_KEPT_LEN1];
  logic [13:0] case_train_afe   [CASE_TRAIN_AFE_LEN];
  logic [15:0] case_train_ref   [SYM_LEN];
  logic [15:0] case_train_avg   [CASE_TRAIN_AVG_SYMBOLS * SYM_LEN];
  logic [23:0] case_train_taps  [CASE_TRAIN_PASSES * CASE_EQ_TAPS];
  logic [31:0] case_train_error [CASE_TRAIN_PASSES];

  // Writes a coefficient set over SPI and keeps the checkers' copy. Receive
  // windows are checked from 2 us after the last write on.
  realtime coefficients_done_ns;

  task automatic write_coefficients(input bit shipped);
    int value;
    spi_write(REG_COEF_INDEX, 0);
    for (int index = 0; index < INTERP_COEFS + DECIM_COEFS; index++) begin
      if (shipped) value = int'($signed(case_coef[index]));
      else value = ((index < INTERP_COEFS ? index : index - INTERP_COEFS) % 8 == 0) ? 'h7FFF : 0;
      spi_write(REG_COEF_DATA, value);
      if (index < INTERP_COEFS) interp_coef[index] = value;
      else decim_coef[index - INTERP_COEFS] = value;
    end
    coefficients_done_ns = $realtime + 2.0 * US;
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic wait_ns(input realtime duration);
    #(duration);
  endtask

  // The core clock runs for a few cycles with rst_n high and spi_csn low
  // before both are switched. In a two-state run an asynchronous clear that
  // is active from time 0 never sees an edge, so the reset synchronizers and
  // the SPI frame clear would otherwise keep their random start values.
  task automatic chip_reset(input realtime hold_ns);
    rst_n = 1'b1;
    #(50.0);
    spi_csn = 1'b1;
    rst_n   = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
  endtask

  task automatic set_identity_taps(input int port);
    for (int i = 0; i < MAX_TAPS; i++) begin
      taps_before[port][i] = (i == 0) ? 'h4000 : 0;
      taps_after[port][i]  = (i == 0) ? 'h4000 : 0;
    end
    taps_switch_ns[port] = 1.0e12;
  endtask

  task automatic set_extension(input int port, input int lcp, input int lcs, input int beta);
    spi_write(port ? REG_TX_LCP1 : REG_TX_LCP0, lcp);
    spi_write(port ? REG_TX_LCS1 : REG_TX_LCS0, lcs);
    spi_write(port ? REG_TX_BETA1 : REG_TX_BETA0, beta);
  endtask

  // Appends a symbol to the port's model record and to the DSP queue.
  localparam int SYMBOL_RANDOM     = 0;
  localparam int SYMBOL_FULL_SCALE = 1;

  function automatic int queue_symbol(int port, int kind);
    int number;
    int value;
    number = tx_symbol_count[port] / SYM_LEN;
    for (int i = 0; i < SYM_LEN; i++) begin
      if (kind == SYMBOL_FULL_SCALE) value = (next_random(SEED_SYMBOL) & 1) ? 32767 : -32768;
      else value = random_range(SEED_SYMBOL, -24000, 23999);
      if (kind == SYMBOL_FULL_SCALE && (next_random(SEED_SYMBOL) & 3) == 0) value = random_range(SEED_SYMBOL, -32768, 32767);
      record_symbol_sample(port, value);
      queue_push(port, value);
    end
    return number;
  endfunction

  function automatic int queue_case_symbol(int port, int symbol);
    int number;
    int value;
    number = tx_symbol_count[port] / SYM_LEN;
    for (int i = 0; i < SYM_LEN; i++) begin
      value = int'($signed(port ? case_tx_symbols1[symbol * SYM_LEN + i] : case_tx_symbols0[symbol * SYM_LEN + i]));
      record_symbol_sample(port, value);
      queue_push(port, value);
    end
    return number;
  endfunction

  // Overwrites samples of a queued symbol in both copies.
  task automatic plant_symbol(input int port, input int number, input int first, input int count, input int value);
    int queued_base;
    queued_base = queue_tail[port] - (tx_symbol_count[port] - number * SYM_LEN);
    for (int i = first; i < first + count; i++) begin
      tx_symbols[port][number * SYM_LEN + i] = value;
      if (queued_base + i >= queue_head[port]) dsp_queue[port][queued_base + i] = value;
    end
  endtask

  // Reports the violations seen up to a time and forgets the later ones,
  // which fall after the reset is known to have ended.
  task automatic flush_violations(input realtime until_ns);
    int reported;
    reported = 0;
    foreach (violation_time[i]) begin
      if (violation_time[i] <= until_ns) begin
        reported++;
        if (reported <= REPORT_LIMIT) report_error($sformatf("%s (at %0.1f ns)", violation_text[i], violation_time[i]));
      end
    end
    if (reported > REPORT_LIMIT) report_error($sformatf("%0d reset violations in all", reported));
    violation_time.delete();
    violation_text.delete();
  endtask

  task automatic set_reset_flags(input int port_mask, input bit value);
    for (int port = 0; port < 2; port++) begin
      if (port_mask[port]) begin
        ready_low[port] = value;
        tx_silent[port] = value;
        rx_quiet[port]  = value;
      end
    end
  endtask

  task automatic drop_dsp_queue(input int source);
    queue_head[source] = 0;
    queue_tail[source] = 0;
  endtask

  task automatic start_random_rx(input int amplitude);
    for (int port = 0; port < 2; port++) begin
      rx_mode[port] = RX_RANDOM;
      rx_amplitude[port] = amplitude;
    end
  endtask

  // Time of the first sample of the latest receive window of a port.
  function automatic realtime last_window_start(int port);
    int index;
    index = dsp_out_count[port] - 1;
    if (index < 0) return -1.0;
    while (index > 0 && dsp_out_time[port][index] - dsp_out_time[port][index - 1] < WINDOW_GAP_NS) index--;
    return dsp_out_time[port][index];
  endfunction

  task automatic wait_mid_window(input int port, input realtime into_ns);
    realtime start;
    forever begin
      start = last_window_start(port);
      if (start > 0.0 && $realtime - start >= into_ns && $realtime - start < into_ns + 100.0 * US &&
          $realtime - dsp_out_time[port][dsp_out_count[port] - 1] < WINDOW_GAP_NS)
        return;
      #(1.0 * US);
    end
  endtask

  task automatic check_tx_plan(input int port, input int plan[$], input int lcp, input int lcs, input int beta,
                               input int first_index, input int last_index, input int limit, input string label,
                               output int compared_count);
    int offset;
    int compared;
    int mismatches;
    build_tx_expect(port, plan, lcp, lcs, beta);
    mismatches = check_tx(port, first_index, last_index, limit, label, 0, offset, compared);
    compared_count = compared;
    if (mismatches == 0 && compared < limit && limit < tx_expect_count && offset + compared < last_index)
      report_error($sformatf("%s: port %0d compared only %0d of %0d line samples", label, port, compared, limit));
  endtask

  // Compares a captured port stream with a generated line stream.
  task automatic check_tx_case(input int port, input bit gap, input int first_index, input int limit,
                               input string label);
    int offset;
    int compared;
    int mismatches;
    int length;
    tx_expect_count = 0;
    length = gap ? CASE_TX_GAP_AFE_LEN : (port ? CASE_TX_AFE_LEN1 : CASE_TX_AFE_LEN0);
    for (int m = 0; m < length; m++) begin
      if (gap) tx_expect[tx_expect_count++] = int'($signed(case_tx_gap_afe1[m]));
      else if (port) tx_expect[tx_expect_count++] = int'($signed(case_tx_afe1[m]));
      else tx_expect[tx_expect_count++] = int'($signed(case_tx_afe0[m]));
    end
    mismatches = check_tx(port, first_index, RECORD_SIZE, limit, label, 0, offset, compared);
    if (mismatches == 0 && compared < limit && limit <= length)
      report_error($sformatf("%s: port %0d compared only %0d of %0d line samples", label, port, compared, limit));
  endtask

  // ===========================================================================
  // Reference arithmetic against the generated cases
  // ===========================================================================
  task automatic check_model_tx();
    int plan [$];
    int errors;
    errors = error_count;
    for (int i = 0; i < INTERP_COEFS; i++) interp_coef[i] = int'($signed(case_coef[i]));
    for (int port = 0; port < 2; port++) begin
      tx_symbol_count[port] = 0;
      for (int i = 0; i < CASE_TX_SYMBOLS * SYM_LEN; i++)
        record_symbol_sample(port, int'($signed(port ? case_tx_symbols1[i] : case_tx_symbols0[i])));
      plan = {0, 1, 2, -1};
      if (port) build_tx_expect(port, plan, CASE_TX_LCP1, CASE_TX_LCS1, CASE_TX_BETA1);
      else build_tx_expect(port, plan, CASE_TX_LCP0, CASE_TX_LCS0, CASE_TX_BETA0);
      for (int m = 0; m < (port ? CASE_TX_EXT_LEN1 : CASE_TX_EXT_LEN0); m++) begin
        if (tx_extension[m] != int'($signed(port ? case_tx_ext1[m] : case_tx_ext0[m]))) begin
          report_error($sformatf("bench model: port %0d extension sample %0d is %0d, generated case %0d", port, m,
                                 tx_extension[m], int'($signed(port ? case_tx_ext1[m] : case_tx_ext0[m]))));
          break;
        end
      end
      for (int m = 0; m < (port ? CASE_TX_AFE_LEN1 : CASE_TX_AFE_LEN0); m++) begin
        if (tx_expect[m] != int'($signed(port ? case_tx_afe1[m] : case_tx_afe0[m]))) begin
          report_error($sformatf("bench model: port %0d line sample %0d is %0d, generated case %0d", port, m,
                                 tx_expect[m], int'($signed(port ? case_tx_afe1[m] : case_tx_afe0[m]))));
          break;
        end
      end
    end
    plan = {0, 1, -1, 2, -1};
    build_tx_expect(1, plan, CASE_TX_LCP1, CASE_TX_LCS1, CASE_TX_BETA1);
    for (int m = 0; m < CASE_TX_GAP_EXT_LEN; m++) begin
      if (tx_extension[m] != int'($signed(case_tx_gap_ext1[m]))) begin
        report_error($sformatf("bench model: gap case extension sample %0d is %0d, generated case %0d", m, tx_extension[m],
                               int'($signed(case_tx_gap_ext1[m]))));
        break;
      end
    end
    for (int m = 0; m < CASE_TX_GAP_AFE_LEN; m++) begin
      if (tx_expect[m] != int'($signed(case_tx_gap_afe1[m]))) begin
        report_error($sformatf("bench model: gap case line sample %0d is %0d, generated case %0d", m, tx_expect[m],
                               int'($signed(case_tx_gap_afe1[m]))));
        break;
      end
    end
    for (int port = 0; port < 2; port++) tx_symbol_count[port] = 0;
    if (error_count == errors) report_note("bench model matches the generated transmit cases");
  endtask

  task automatic check_model_rx();
    int errors;
    int want;
    int kept;
    int rx_start;
    int index;
    errors = error_count;
    for (int i = 0; i < DECIM_COEFS; i++) decim_coef[i] = int'($signed(case_coef[INTERP_COEFS + i]));
    for (int port = 0; port < 2; port++) begin
      for (int k = 0; k < CASE_RX_AFE_LEN; k++)
        afe_in[port][k] = from_afe(int'($signed(port ? case_rx_afe1[k] : case_rx_afe0[k])));
      afe_in_count = CASE_RX_AFE_LEN;
      for (int i = 0; i < MAX_TAPS; i++) begin
        taps_before[port][i] = (i == 0) ? 'h4000 : 0;
        taps_after[port][i]  = (i < EQ_TAPS) ? int'($signed(port ? case_rx_taps1[i] : case_rx_taps0[i])) : 0;
      end
      rx_start = port ? CASE_RX_START1 : CASE_RX_START0;
      kept = 0;
      for (int n = 0; n < CASE_RX_DECIM_LEN; n++) begin
        index = modulo(n - rx_start, PERIOD_LEN);
        want = eq_model(port, 0, 0, n, 0, n >= rx_start);
        if (want != int'($signed(port ? case_rx_eq1[n] : case_rx_eq0[n]))) begin
          report_error($sformatf("bench model: port %0d equalizer output %0d is %0d, generated case %0d", port, n,
                                 want, int'($signed(port ? case_rx_eq1[n] : case_rx_eq0[n]))));
          break;
        end
        if (index < SYM_LEN) begin
          if (want != int'($signed(port ? case_rx_kept1[kept] : case_rx_kept0[kept]))) begin
            report_error($sformatf("bench model: port %0d kept sample %0d differs from the generated case", port, kept));
            break;
          end
          kept++;
        end
      end
      if (kept != (port ? CASE_RX_KEPT_LEN1 : CASE_RX_KEPT_LEN0))
        report_error($sformatf("bench model: port %0d keeps %0d samples, generated case %0d", port, kept,
                               port ? CASE_RX_KEPT_LEN1 : CASE_RX_KEPT_LEN0));
      afe_in_count = 0;
    end
    if (error_count == errors) report_note("bench model matches the generated receive cases");
  endtask

  task automatic check_model_train();
    int errors;
    errors = error_count;
    ref_count = 0;
    for (int n = 0; n < SYM_LEN; n++) ref_samples[ref_count++] = int'($signed(case_train_ref[n]));
    for (int i = 0; i < SYM_LEN; i++)
      average_store[i] = int'($signed(case_train_avg[(CASE_TRAIN_AVG_SYMBOLS - 1) * SYM_LEN + i]));
    reset_working_taps();
    for (int pass = 0; pass < CASE_TRAIN_PASSES; pass++) begin
      lms_pass(CASE_TRAIN_MU);
      if (pass_error != longint'(case_train_error[pass]))
        report_error($sformatf("bench model: pass %0d error %0d, generated case %0d", pass + 1, pass_error,
                               case_train_error[pass]));
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (working_taps[i] != int'($signed(case_train_taps[pass * CASE_EQ_TAPS + i]))) begin
          report_error($sformatf("bench model: pass %0d tap %0d is %06h, generated case %06h", pass + 1, i,
                                 24'(working_taps[i]), case_train_taps[pass * CASE_EQ_TAPS + i]));
          break;
        end
      end
    end
    ref_count = 0;
    if (error_count == errors) report_note("bench model matches the generated training cases");
  endtask

  task automatic load_cases();
    $readmemh("tests/cases/coef.hex", case_coef);
    $readmemh("tests/cases/tx_symbols0.hex", case_tx_symbols0);
    $readmemh("tests/cases/tx_symbols1.hex", case_tx_symbols1);
    $readmemh("tests/cases/tx_ext0.hex", case_tx_ext0);
    $readmemh("tests/cases/tx_ext1.hex", case_tx_ext1);
    $readmemh("tests/cases/tx_afe0.hex", case_tx_afe0);
    $readmemh("tests/cases/tx_afe1.hex", case_tx_afe1);
    $readmemh("tests/cases/tx_gap_ext1.hex", case_tx_gap_ext1);
    $readmemh("tests/cases/tx_gap_afe1.hex", case_tx_gap_afe1);
    $readmemh("tests/cases/rx_afe0.hex", case_rx_afe0);
    $readmemh("tests/cases/rx_afe1.hex", case_rx_afe1);
    $readmemh("tests/cases/rx_eq0.hex", case_rx_eq0);
    $readmemh("tests/cases/rx_eq1.hex", case_rx_eq1);
    $readmemh("tests/cases/rx_taps0.hex", case_rx_taps0);
    $readmemh("tests/cases/rx_taps1.hex", case_rx_taps1);
    $readmemh("tests/cases/rx_kept0.hex", case_rx_kept0);
    $readmemh("tests/cases/rx_kept1.hex", case_rx_kept1);
    $readmemh("tests/cases/train_afe.hex", case_train_afe);
    $readmemh("tests/cases/train_ref.hex", case_train_ref);
    $readmemh("tests/cases/train_avg.hex", case_train_avg);
    $readmemh("tests/cases/train_taps.hex", case_train_taps);
    $readmemh("tests/cases/train_error.hex", case_train_error);
  endtask

  `include "tb/ovada_tdfe_tests.svh"

  // ===========================================================================
  // Run control
  // ===========================================================================
  realtime watchdog_ns;

  task automatic finish_run();
    if (ready_errors > REPORT_LIMIT) report_error($sformatf("%0d cycles with dsp_tx_ready high in reset", ready_errors));
    if (tx_silent_errors > REPORT_LIMIT) report_error($sformatf("%0d line samples not 0 in reset", tx_silent_errors));
    if (rx_quiet_errors > REPORT_LIMIT) report_error($sformatf("%0d receive samples delivered in reset", rx_quiet_errors));
    if (spi_idle_errors > REPORT_LIMIT) report_error($sformatf("%0d core cycles with spi_miso not 0 outside a frame", spi_idle_errors));
    report_note($sformatf("DSP sent %0d, %0d and %0d reference samples; dsp_tx_ready high in %0d and %0d DSP cycles; line samples seen %0d and %0d",
                          dsp_sent[0], dsp_sent[1], dsp_sent[SOURCE_REF], ready_high[0], ready_high[1],
                          afe_out_count[0], afe_out_count[1]));
    $display("SUMMARY test=%s errors=%0d sim_us=%0.1f", test_name, error_count, $realtime / US);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // +then names a second test that runs after the first in the same
  // simulation, which keeps the number of runs down.
  string test_list [$];
  string then_name;

  initial begin
    wait (test_list.size() != 0);
    watchdog_ns = 0.0;
    foreach (test_list[i]) watchdog_ns += (test_list[i] == "dft") ? 5000.0 * US : 3000.0 * US;
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_ns / US));
    finish_run();
  end

  initial begin
    rst_n        = 1'b0;
    spi_sck      = 1'b0;
    spi_csn      = 1'b0;
    spi_mosi     = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    afe_rx_data  = 14'h0000;
    afe_rx_sel   = 1'b1;
    rx_sel_next  = 1'b0;
    line_clock_run = 1'b1;
    tx_sel_armed = 1'b0;
    line_reset_written = 1'b0;
    tx_sel_last  = 1'b0;
    tx_sel_errors = 0;
    tx_silent_errors = 0;
    ready_errors = 0;
    rx_quiet_errors = 0;
    spi_miso_errors = 0;
    spi_idle_errors = 0;
    spi_last_edge_ns = 0.0;
    spi_csn_rise_ns = 0.0;
    rst_fall_ns  = 0.0;
    core_clock_hold = 1'b0;
    dsp_edge     = 0;
    dsp_junk     = 1'b0;
    dsp_junk_tag = 2'b11;
    dsp_turn     = 0;
    feed_symbols = 1'b0;
    feed_kind    = 0;
    rx_next_sample = 0;
    coefficients_done_ns = 0.0;
    for (int port = 0; port < 2; port++) begin
      rx_mode[port] = RX_ZERO;
      rx_amplitude[port] = 0;
      rx_file_start[port] = 0;
      ready_low[port] = 1'b0;
      tx_silent[port] = 1'b0;
      rx_quiet[port] = 1'b0;
      ready_high[port] = 0;
      fill_armed[port] = 1'b0;
    end
    for (int source = 0; source < 3; source++) begin
      dsp_sent[source] = 0;
      queue_head[source] = 0;
      queue_tail[source] = 0;
    end
    rx_file_count = '{0, 0};
    ready_sampled = 2'b00;
    reset_records();
    seeds        = '{32'h1234_5678, 32'h9abc_def1, 32'h0f1e_2d3c, 32'h5eed_0001, 32'h2468_ace0};
    dsp_latency  = 0;
    train_port   = 0;
    for (int source = 0; source < 3; source++) dsp_enable[source] = 1'b1;
    for (int port = 0; port < 2; port++) set_identity_taps(port);
    for (int i = 0; i < INTERP_COEFS; i++) interp_coef[i] = (i % 8 == 0) ? 'h7FFF : 0;
    for (int i = 0; i < DECIM_COEFS; i++) decim_coef[i] = (i % 8 == 0) ? 'h7FFF : 0;

    // Outputs are judged once rst_n has been low for 50 ns.
    #(50.0);
    bench_ready = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    test_list.push_back(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      test_list.push_back(then_name);
      test_name = {test_name, " then ", then_name};
    end
    load_cases();
    $display("RUN test=%s core_period_ns=%0.3f", test_name, core_period_ns);
    foreach (test_list[i]) begin
      case (test_list[i])
        "regs":              test_regs();
        "tx_path":           test_tx_path();
        "rx_path":           test_rx_path();
        "train":             test_train();
        "mbist":             test_mbist();
        "mbist_diag":        test_mbist_diag();
        "reset_line":        test_reset_line();
        "reset_port":        test_reset_port();
        "reset_spi":         test_reset_spi();
        "dsp_greedy":        test_dsp_greedy();
        "overlap_fullscale": test_overlap_fullscale();
        "workload":          test_workload();
        "dft":               test_dft();
        default:             report_error($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    finish_run();
  end

endmodule
