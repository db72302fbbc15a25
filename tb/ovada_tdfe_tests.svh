// ============================================================================
// ovada_tdfe_tests.svh  Test sequences of the chip testbench
// ============================================================================

  // ===========================================================================
  // Shared sequences
  // ===========================================================================
  localparam int STATUS_LINE_READY   = 'h0001;
  localparam int STATUS_UNDERRUN0    = 'h0002;
  localparam int STATUS_UNDERRUN1    = 'h0004;
  localparam int STATUS_OVERFLOW     = 'h0018;
  localparam int STATUS_TRAIN_BUSY   = 'h0100;
  localparam int STATUS_TRAIN_DONE   = 'h0200;
  localparam int STATUS_MBIST_BUSY   = 'h1000;
  localparam int STATUS_MBIST_DONE   = 'h2000;
  localparam int STATUS_MBIST_FAIL   = 'h4000;

  localparam int TRAIN_START         = 'h0001;
  localparam int TRAIN_STOP          = 'h0002;
  localparam int TRAIN_LMS           = 'h0100;

  localparam int TAP_SAVE            = 'h0010;
  localparam int TAP_LOAD            = 'h0020;
  localparam int TAP_APPLY0          = 'h0100;
  localparam int TAP_APPLY1          = 'h0200;

  // Read and write patterns of every read-write register
  localparam int RW_COUNT = 17;
  localparam int RW_ADDRESS [RW_COUNT] = '{'h01, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08, 'h09, 'h0A, 'h0B,
                                           'h10, 'h11, 'h12, 'h13, 'h14, 'h15, 'h19};
  localparam int RW_RESET   [RW_COUNT] = '{0, 320, 0, 0, 320, 0, 0, 320, 320, 0,
                                           0, 0, 8, 1, 1, 0, 0};
  localparam int RW_MASK    [RW_COUNT] = '{'h0007, 'h01FF, 'h01FF, 'h007F, 'h01FF, 'h01FF, 'h007F, 'h1FFF, 'h1FFF, 'h007F,
                                           'h0110, 'h0007, 'h000F, 'h00FF, 'hFFFF, 'hFFFF, 'h000F};
  localparam int RW_FIRST   [RW_COUNT] = '{'hFFF5, 'hFFFF, 'hFEAA, 'hFF7F, 'hFE55, 'hFFFF, 'hFF40, 'hF13F, 'hE0AA, 'hFF47,
                                           'hFEF0, 'hFFF6, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFB};
  localparam int RW_SECOND  [RW_COUNT] = '{'h0002, 'h0055, 'h0155, 'h002A, 'h00AA, 'h0055, 'h0015, 'h0AAA, 'h0555, 'h002A,
                                           'h0100, 'h0005, 'h0005, 'h0055, 'hAAAA, 'h5555, 'h0005};

  localparam int RO_COUNT = 6;
  localparam int RO_ADDRESS [RO_COUNT] = '{'h00, 'h16, 'h17, 'h18, 'h21, 'h22};
  localparam int RO_RESET   [RO_COUNT] = '{'h7DFE, 0, 0, 0, 0, 0};

  localparam int UNUSED_COUNT = 11;
  localparam int UNUSED_ADDRESS [UNUSED_COUNT] = '{'h0D, 'h0E, 'h0F, 'h1D, 'h1E, 'h1F, 'h23, 'h30, 'h41, 'h5A, 'h7F};

  task automatic expect_no_overflow(input string label);
    spi_expect_masked(REG_STATUS, STATUS_OVERFLOW, 0, label);
  endtask

  task automatic write_working_taps(input int values [MAX_TAPS]);
    spi_write(REG_TAP_INDEX, 0);
    for (int i = 0; i < EQ_TAPS; i++) spi_write(REG_TAP_DATA, values[i]);
  endtask

  task automatic expect_working_taps(input int values [MAX_TAPS], input string label);
    int value;
    spi_write(REG_TAP_INDEX, 0);
    for (int i = 0; i < EQ_TAPS; i++) begin
      spi_read(REG_TAP_DATA, value);
      if (value != (values[i] & 'hFFFF))
        report_error($sformatf("%s: working tap %0d reads %04h, expected %04h", label, i, value, values[i] & 'hFFFF));
    end
  endtask

  // Continues the transmit check after a reset that flushed the line FIFO:
  // the stream must resume somewhere after the last sample seen before it.
  task automatic check_tx_resume(input int port, input int first_index, input int expect_from, input string label);
    int seen_first;
    int resume;
    int matched;
    int mismatches;
    int compared;
    seen_first = -1;
    for (int k = first_index; k < afe_out_count[port]; k++) begin
      if (afe_out[port][k] != 0) begin
        seen_first = k;
        break;
      end
    end
    resume = -1;
    if (seen_first >= 0) begin
      for (int m = expect_from; m < expect_from + 4000 && m + 32 < tx_expect_count && resume < 0; m++) begin
        matched = 1;
        for (int j = 0; j < 32 && matched; j++)
          if (seen_first + j >= afe_out_count[port] || afe_out[port][seen_first + j] != tx_expect[m + j]) matched = 0;
        if (matched) resume = m;
      end
    end
    if (resume < 0) begin
      report_error($sformatf("%s: port %0d line stream after %0.1f ns does not continue the expected stream", label, port,
                             (first_index < afe_out_count[port]) ? afe_out_time[port][first_index] : 0.0));
      return;
    end
    report_note($sformatf("%s: port %0d resumes at expected sample %0d, %0d samples after the last one before the reset",
                          label, port, resume, resume - expect_from));
    mismatches = 0;
    compared = 0;
    for (int j = 0; resume + j < tx_expect_count && seen_first + j < afe_out_count[port]; j++) begin
      compared++;
      if (afe_out[port][seen_first + j] != tx_expect[resume + j]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          report_error($sformatf("%s: port %0d line sample at %0.1f ns after the reset: expected %0d, got %0d", label, port,
                                 afe_out_time[port][seen_first + j], tx_expect[resume + j], afe_out[port][seen_first + j]));
      end
    end
    if (mismatches > REPORT_LIMIT)
      report_error($sformatf("%s: port %0d %0d of %0d line samples differ after the reset", label, port, mismatches, compared));
  endtask

  // Keeps at least two symbols queued on both ports.
  bit feed_symbols;
  int feed_kind;

  task automatic symbol_feeder();
    int unused;
    while (feed_symbols) begin
      for (int port = 0; port < 2; port++)
        if (queue_size(port) < 2 * SYM_LEN) unused = queue_symbol(port, feed_kind);
      #(5.0 * US);
    end
  endtask

  // Fills the plan with every symbol recorded for a port, from a first one.
  function automatic void plan_all(int port, int first_symbol, ref int plan[$]);
    plan.delete();
    for (int s = first_symbol; s < tx_symbol_count[port] / SYM_LEN; s++) plan.push_back(s);
  endfunction

  // ===========================================================================
  // regs
  // ===========================================================================
  // Edges from the one that takes the sample leaving fewer than READY_MARGIN
  // free samples to the one that launches dsp_tx_ready low
  localparam int READY_FALL_EDGES = 2;

  // The DSP fills an empty ring at full rate. The first symbol can only start
  // at the boundary 250 us after the reset, so no sample is released while
  // the ring fills.
  task automatic check_ring_fill(input int port);
    int unused;
    realtime limit;
    unused = queue_symbol(port, SYMBOL_RANDOM);
    unused = queue_symbol(port, SYMBOL_RANDOM);
    limit = $realtime + 200.0 * US;
    while (fill_fall_edge[port] < 0 && $realtime < limit) wait_ns(1.0 * US);
    drop_dsp_queue(port);
    expect_ring_fill(port, "ring fill");
  endtask

  task automatic expect_ring_fill(input int port, input string label);
    fill_armed[port] = 1'b0;
    if (fill_fall_edge[port] < 0) begin
      report_error($sformatf("%s: dsp_tx_ready[%0d] stays high after %0d samples", label, port, fill_taken[port]));
      return;
    end
    report_note($sformatf("%s: port %0d took %0d samples when ready fell, sample %0d at edge %0d, ready low from edge %0d",
                          label, port, fill_fall_taken[port], RING_SAMPLES - READY_MARGIN + 1, fill_threshold_edge[port],
                          fill_fall_edge[port]));
    if (fill_threshold_edge[port] < 0 || fill_fall_edge[port] - fill_threshold_edge[port] != READY_FALL_EDGES)
      report_error($sformatf("%s: dsp_tx_ready[%0d] falls at edge %0d, expected %0d edges after sample %0d (edge %0d)",
                             label, port, fill_fall_edge[port], READY_FALL_EDGES, RING_SAMPLES - READY_MARGIN + 1,
                             fill_threshold_edge[port]));
  endtask

  // After a port reset the first symbol starts no earlier than the boundary
  // 250 us later, so a fill judged by expect_ring_fill must end before it.
  task automatic check_fill_time(input int port, input int release_edge);
    realtime fill_ns;
    fill_ns = (fill_threshold_edge[port] - release_edge) * 3.0 * core_period_ns;
    if (fill_threshold_edge[port] >= 0 && fill_ns > 250.0 * US)
      report_error($sformatf("port %0d ring fill ends %0.1f us after the reset, too late to judge the ready fall", port,
                             fill_ns / US));
  endtask

  task automatic test_regs();
    int expected;
    int data [72];
    int taps [MAX_TAPS];
    realtime seen;

    chip_reset(200.0);
    arm_fill(0);
    arm_fill(1);
    wait_ns(2.0 * US);

    // Ring fill of each port, the other one idle or in reset
    check_ring_fill(0);
    spi_write(REG_CTRL, 'h0002);
    check_ring_fill(1);
    spi_write(REG_CTRL, 'h0006);
    wait_ns(1.0 * US);
    spi_write(REG_CTRL, 'h0000);
    wait_ns(2.0 * US);

    // Identity and reset values
    for (int r = 0; r < RO_COUNT; r++) spi_expect(7'(RO_ADDRESS[r]), RO_RESET[r], "reset value");
    for (int r = 0; r < RW_COUNT; r++) spi_expect(7'(RW_ADDRESS[r]), RW_RESET[r], "reset value");
    spi_expect(REG_STATUS, STATUS_LINE_READY, "STATUS after reset");

    // Read-write registers
    for (int r = 0; r < RW_COUNT; r++) begin
      spi_write(7'(RW_ADDRESS[r]), RW_FIRST[r]);
      spi_expect(7'(RW_ADDRESS[r]), RW_FIRST[r] & RW_MASK[r], "read-back");
      spi_write(7'(RW_ADDRESS[r]), RW_SECOND[r]);
      spi_expect(7'(RW_ADDRESS[r]), RW_SECOND[r] & RW_MASK[r], "read-back");
      spi_write(7'(RW_ADDRESS[r]), RW_RESET[r]);
    end
    for (int r = 0; r < RW_COUNT; r++) spi_expect(7'(RW_ADDRESS[r]), RW_RESET[r], "restored value");

    // Read-only and unused addresses
    for (int r = 0; r < RO_COUNT; r++) begin
      spi_write(7'(RO_ADDRESS[r]), 'hFFFF);
      spi_expect(7'(RO_ADDRESS[r]), RO_RESET[r], "read-only after a write");
    end
    for (int r = 0; r < UNUSED_COUNT; r++) begin
      if (r % 3 == 0) spi_write(7'(UNUSED_ADDRESS[r]), 'hFFFF);
      spi_expect(7'(UNUSED_ADDRESS[r]), 0, "unused address");
    end

    // Coefficient reset values and index increment
    spi_write(REG_COEF_INDEX, 0);
    for (int index = 0; index < INTERP_COEFS + DECIM_COEFS; index++) begin
      expected = ((index < INTERP_COEFS ? index : index - INTERP_COEFS) % 8 == 0) ? 'h7FFF : 0;
      spi_expect(REG_COEF_DATA, expected, $sformatf("coefficient %0d reset value", index));
      if (index == 4) spi_expect(REG_COEF_INDEX, 5, "COEF_INDEX after five reads");
    end
    spi_write(REG_COEF_INDEX, 0);
    for (int index = 0; index < INTERP_COEFS + DECIM_COEFS; index++) begin
      data[index] = random_range(SEED_BENCH, 0, 'hFFFF);
      spi_write(REG_COEF_DATA, data[index]);
      if (index == 2) spi_expect(REG_COEF_INDEX, 3, "COEF_INDEX after three writes");
    end
    spi_write(REG_COEF_INDEX, 0);
    for (int index = 0; index < INTERP_COEFS + DECIM_COEFS; index++)
      spi_expect(REG_COEF_DATA, data[index], $sformatf("coefficient %0d", index));
    spi_write(REG_COEF_INDEX, 37);
    spi_expect(REG_COEF_DATA, data[37], "coefficient 37 by index");
    spi_expect(REG_COEF_INDEX, 38, "COEF_INDEX after one read");

    // Working taps and their index increment
    for (int i = 0; i < MAX_TAPS; i++) taps[i] = (i == 0) ? 'h4000 : 0;
    expect_working_taps(taps, "working taps after reset");
    for (int i = 0; i < MAX_TAPS; i++) taps[i] = random_range(SEED_BENCH, -32768, 32767);
    write_working_taps(taps);
    spi_expect(REG_TAP_INDEX, EQ_TAPS % 16, "TAP_INDEX after the tap writes");
    expect_working_taps(taps, "working taps");
    spi_write(REG_TAP_INDEX, 3);
    spi_expect(REG_TAP_DATA, taps[3] & 'hFFFF, "working tap 3 by index");
    spi_expect(REG_TAP_INDEX, 4, "TAP_INDEX after one read");

    // Write-one-to-clear on the MBIST done bit
    spi_write(REG_MBIST_CTRL, 1);
    wait_status(STATUS_MBIST_BUSY | STATUS_MBIST_DONE, STATUS_MBIST_DONE, 400.0 * US, "MBIST in regs", seen);
    spi_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL");
    spi_write(REG_STATUS, 'h0000);
    spi_expect_masked(REG_STATUS, STATUS_MBIST_DONE | STATUS_MBIST_FAIL, STATUS_MBIST_DONE, "mbist_done after writing 0");
    spi_write(REG_STATUS, STATUS_MBIST_DONE);
    spi_expect_masked(REG_STATUS, STATUS_MBIST_DONE, 0, "mbist_done after writing 1");
    spi_expect(REG_ID, 'h7DFE, "ID after MBIST");
  endtask

  // ===========================================================================
  // tx_path
  // ===========================================================================
  task automatic test_tx_path();
    int unused;
    realtime seen;
    realtime gap_seen;

    check_model_tx();
    chip_reset(200.0);
    set_extension(0, CASE_TX_LCP0, CASE_TX_LCS0, CASE_TX_BETA0);
    set_extension(1, CASE_TX_LCP1, CASE_TX_LCS1, CASE_TX_BETA1);
    start_random_rx(3000);
    dsp_junk = 1'b1;
    for (int s = 0; s < CASE_TX_SYMBOLS; s++) unused = queue_case_symbol(0, s);
    unused = queue_case_symbol(1, 0);
    unused = queue_case_symbol(1, 1);
    write_coefficients(1);

    // Port 1 misses one boundary, then finishes symbol 2 in the underrun period
    wait_status(STATUS_UNDERRUN1, STATUS_UNDERRUN1, 1200.0 * US, "port 1 underrun", gap_seen);
    unused = queue_case_symbol(1, 2);
    spi_expect_masked(REG_STATUS, STATUS_UNDERRUN0, 0, "port 0 underrun while its symbols last");
    spi_write(REG_STATUS, STATUS_UNDERRUN0);
    spi_expect_masked(REG_STATUS, STATUS_UNDERRUN1, STATUS_UNDERRUN1, "tx_underrun1 after writing 1 to bit 1");
    spi_write(REG_STATUS, STATUS_UNDERRUN1);
    spi_expect_masked(REG_STATUS, STATUS_UNDERRUN1, 0, "tx_underrun1 after writing 1");

    // Port 0 runs out after symbol 2
    wait_status(STATUS_UNDERRUN0, STATUS_UNDERRUN0, 600.0 * US, "port 0 underrun", seen);
    spi_expect_masked(REG_STATUS, STATUS_UNDERRUN1, 0, "tx_underrun1 while symbol 2 is sent");
    wait_ns(40.0 * US);
    expect_no_overflow("tx_path");

    check_tx_case(0, 0, 0, 3 * LINE_PERIOD_SAMPLES + 800, "tx_path case");
    check_tx_case(1, 1, 0, 3 * LINE_PERIOD_SAMPLES + 600, "tx_path gap case");
  endtask

  // ===========================================================================
  // rx_path
  // ===========================================================================
  // Stops of the core clock start 67 line pairs apart, so that the receive
  // FIFO write pointer moves on by 3 entries from one stop to the next. Four
  // stops fit into the gap between two bodies of one port.
  localparam int      CORE_STOPS       = 4;
  localparam realtime CORE_STOP_NS     = 200.0;
  localparam realtime CORE_STOP_PERIOD = 67.0 * 4.0 * LINE_HALF_NS;

  task automatic test_rx_path();
    int gap_port;
    bit stopped_in_gap [2];
    realtime gap_limit;
    realtime line_start;
    int anchor0;
    int phase0;
    int capture;
    int mismatches;

    check_model_rx();
    stopped_in_gap = '{1'b0, 1'b0};

    // The line clock starts once the taps are staged, so that both
    // equalizers hold them before their first tagged sample.
    line_clock_run = 1'b0;
    for (int port = 0; port < 2; port++) begin
      rx_mode[port] = RX_FILE;
      rx_amplitude[port] = 8192;
      rx_file_start[port] = 0;
      for (int k = 0; k < CASE_RX_AFE_LEN; k++) rx_file[port][rx_file_count[port]++] = port ? case_rx_afe1[k] : case_rx_afe0[k];
    end
    chip_reset(200.0);
    write_coefficients(1);
    spi_write(REG_RX_START0, CASE_RX_START0);
    spi_write(REG_RX_START1, CASE_RX_START1);
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < MAX_TAPS; i++) begin
        taps_before[port][i] = (i == 0) ? 'h4000 : 0;
        taps_after[port][i]  = (i < EQ_TAPS) ? int'($signed(port ? case_rx_taps1[i] : case_rx_taps0[i])) : 0;
      end
      write_working_taps(taps_after[port]);
      spi_write(REG_TAP_CMD, port ? TAP_APPLY1 : TAP_APPLY0);
    end
    wait_ns(1.0 * US);
    line_clock_run = 1'b1;
    line_start = $realtime;

    // Core clock stops while the line runs, so that the receive FIFO fills.
    // Each group falls between two bodies of one port, found by a pause of
    // 1 us in its samples.
    wait_ns(200.0 * US);
    for (int group = 0; group < 2; group++) begin
      gap_port = -1;
      gap_limit = $realtime + 300.0 * US;
      while (gap_port < 0 && $realtime < gap_limit) begin
        wait_ns(0.25 * US);
        for (int port = 0; port < 2; port++)
          if (!stopped_in_gap[port] && dsp_out_count[port] > 0 &&
              $realtime - dsp_out_time[port][dsp_out_count[port] - 1] > 1.0 * US)
            gap_port = port;
      end
      if (gap_port < 0) begin
        report_error("rx_path: no gap between bodies found for the core clock stops");
        break;
      end
      stopped_in_gap[gap_port] = 1'b1;
      report_note($sformatf("rx_path: %0d core clock stops of %0.0f ns from %0.1f ns, port %0d between bodies",
                            CORE_STOPS, CORE_STOP_NS, $realtime, gap_port));
      for (int stop = 0; stop < CORE_STOPS; stop++) begin
        core_clock_hold = 1'b1;
        wait_ns(CORE_STOP_NS);
        core_clock_hold = 1'b0;
        wait_ns(CORE_STOP_PERIOD - CORE_STOP_NS);
      end
    end
    wait_ns(line_start + 470.0 * US - $realtime);
    expect_no_overflow("rx_path");

    // Port 0 takes its case taps at its first window, port 1 after its
    // first, partial window.
    taps_switch_ns[0] = 0.0;
    taps_switch_ns[1] = 1.0e12;
    for (int i = 1; i < dsp_out_count[1]; i++) begin
      if (dsp_out_time[1][i] - dsp_out_time[1][i - 1] > WINDOW_GAP_NS) begin
        taps_switch_ns[1] = (dsp_out_time[1][i] + dsp_out_time[1][i - 1]) / 2.0;
        break;
      end
    end

    mismatches = check_rx(0, line_start, $realtime, "rx_path", 0);
    anchor0 = rx_first_anchor;
    phase0  = rx_first_phase;
    if (rx_windows > 0 && phase0 != CASE_RX_START0 % 4)
      report_error($sformatf("rx_path: port 0 window starts at decimator phase %0d, expected %0d", phase0, CASE_RX_START0 % 4));

    mismatches = check_rx(1, line_start, $realtime, "rx_path", 1);
    capture = rx_first_capture;
    if (rx_windows > 0) begin
      if (rx_first_phase != 0 || rx_first_anchor != capture)
        report_error($sformatf("rx_path: port 1 keeps from decimator output 0 on, but its first sample aligns at phase %0d, pair %0d (first pair taken %0d)",
                               rx_first_phase, rx_first_anchor, capture));
      if (anchor0 != capture + CASE_RX_START0 * 5 / 4)
        report_error($sformatf("rx_path: port 0 window starts at input pair %0d, expected %0d from RX_START0",
                               anchor0, capture + CASE_RX_START0 * 5 / 4));
      report_note($sformatf("rx_path: first pair taken by the decimators is %0d (driven at %0.1f ns, line clock started at %0.1f ns)",
                            capture, (capture >= 0) ? afe_in_time[capture] : 0.0, line_start));
    end
  endtask

  // ===========================================================================
  // train
  // ===========================================================================
  localparam int TRAIN_AVERAGED = 2;
  localparam int TRAIN_PASSES_RUN = 3;
  localparam int REF_CUT = 1500;

  task automatic test_train();
    realtime seen;
    realtime start_ns;
    realtime reset_ns;
    realtime release_ns;
    int window_start [TRAIN_AVERAGED];
    int found;
    int error_shifted [TRAIN_PASSES_RUN];
    int taps_pass [TRAIN_PASSES_RUN][MAX_TAPS];
    longint error_pass [TRAIN_PASSES_RUN];
    int thresh;
    int expected_passes;
    int value;
    int value_high;
    int trained [MAX_TAPS];
    int pattern [MAX_TAPS];
    int mismatches;

    check_model_train();

    line_clock_run = 1'b0;
    rx_mode[CASE_TRAIN_PORT] = RX_TRAIN;
    rx_file_start[CASE_TRAIN_PORT] = 0;
    for (int k = 0; k < CASE_TRAIN_AFE_LEN; k++) rx_file[CASE_TRAIN_PORT][rx_file_count[CASE_TRAIN_PORT]++] = case_train_afe[k];
    rx_mode[1 - CASE_TRAIN_PORT] = RX_RANDOM;
    rx_amplitude[1 - CASE_TRAIN_PORT] = 4000;
    train_port = CASE_TRAIN_PORT;

    chip_reset(200.0);
    write_coefficients(1);
    for (int i = 0; i < DECIM_COEFS; i++) decim_coef[i] = int'($signed(case_coef[INTERP_COEFS + i]));
    spi_write(CASE_TRAIN_PORT ? REG_RX_START1 : REG_RX_START0, CASE_TRAIN_RX_START);
    spi_write(REG_TRAIN_K, CASE_TRAIN_K);
    spi_write(REG_TRAIN_MU, CASE_TRAIN_MU);
    spi_write(REG_TRAIN_AVG_SYMBOLS, TRAIN_AVERAGED);
    spi_write(REG_TRAIN_PASSES, TRAIN_PASSES_RUN);
    spi_write(REG_TRAIN_THRESH, 0);

    // Reference load, cut by a soft reset of the training port
    spi_write(REG_REF_CTRL, 1);
    for (int n = 0; n < SYM_LEN; n++) queue_push(SOURCE_REF, int'($signed(case_train_ref[n])));
    line_clock_run = 1'b1;
    for (int step = 0; step < 300 && queue_head[SOURCE_REF] < REF_CUT; step++) wait_ns(1.0 * US);
    if (queue_head[SOURCE_REF] < REF_CUT)
      report_error($sformatf("train: only %0d reference samples sent after 300 us", queue_head[SOURCE_REF]));
    spi_write(REG_CTRL, 2 << CASE_TRAIN_PORT);
    reset_ns = $realtime;
    drop_dsp_queue(SOURCE_REF);
    wait_ns(3.0 * US);
    set_reset_flags(1 << CASE_TRAIN_PORT, 1'b1);

    // Reference samples sent against ready during the reset must be dropped
    dsp_junk_tag = 2'b10;
    dsp_junk = 1'b1;
    for (int step = 0; step < 8; step++) begin
      if (dsp_tx_ready[CASE_TRAIN_PORT] !== 1'b0)
        report_error($sformatf("train: dsp_tx_ready[%0d] is %b in the soft reset", CASE_TRAIN_PORT,
                               dsp_tx_ready[CASE_TRAIN_PORT]));
      wait_ns(1.0 * US);
    end
    dsp_junk = 1'b0;
    dsp_junk_tag = 2'b11;
    wait_ns(2.0 * US);
    set_reset_flags(1 << CASE_TRAIN_PORT, 1'b0);
    release_ns = $realtime;
    spi_write(REG_CTRL, 0);
    flush_violations(release_ns);

    // Whole reference again, relying on the address restart by the reset
    for (int n = 0; n < SYM_LEN; n++) begin
      ref_samples[ref_count++] = int'($signed(case_train_ref[n]));
      queue_push(SOURCE_REF, int'($signed(case_train_ref[n])));
    end
    wait_ns(1.0 * US);
    for (int step = 0; step < 300 && queue_size(SOURCE_REF) != 0; step++) wait_ns(1.0 * US);
    if (queue_size(SOURCE_REF) != 0)
      report_error($sformatf("train: %0d reference samples still queued after 300 us", queue_size(SOURCE_REF)));
    wait_ns(1.0 * US);

    // Start in the middle of a window, so that the next windows are averaged
    wait_mid_window(CASE_TRAIN_PORT, 40.0 * US);
    spi_write(REG_TRAIN_CTRL, TRAIN_START | TRAIN_LMS | (CASE_TRAIN_PORT << 4));
    start_ns = $realtime;
    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY, STATUS_TRAIN_BUSY, "train_busy after the start");

    // Averaged windows as the equalizer passes them with its reset taps
    found = 0;
    while (found < TRAIN_AVERAGED) begin
      wait_ns(5.0 * US);
      found = 0;
      for (int i = 0; i < dsp_out_count[CASE_TRAIN_PORT] && found < TRAIN_AVERAGED; i++) begin
        if (dsp_out_time[CASE_TRAIN_PORT][i] > start_ns &&
            (i == 0 || dsp_out_time[CASE_TRAIN_PORT][i] - dsp_out_time[CASE_TRAIN_PORT][i - 1] > WINDOW_GAP_NS) &&
            i + SYM_LEN <= dsp_out_count[CASE_TRAIN_PORT]) begin
          window_start[found] = i;
          found++;
        end
      end
      if ($realtime - start_ns > 800.0 * US) begin
        report_error("train: averaged windows not received");
        return;
      end
    end
    for (int q = 0; q < TRAIN_AVERAGED; q++) average_body(CASE_TRAIN_PORT, window_start[q], q, CASE_TRAIN_K);

    // Expected passes, and a threshold that ends training a pass early
    reset_working_taps();
    for (int pass = 0; pass < TRAIN_PASSES_RUN; pass++) begin
      lms_pass(CASE_TRAIN_MU);
      error_pass[pass] = pass_error;
      error_shifted[pass] = int'(pass_error >>> 12);
      for (int i = 0; i < MAX_TAPS; i++) taps_pass[pass][i] = working_taps[i];
    end
    thresh = error_shifted[TRAIN_PASSES_RUN - 2] + 1;
    expected_passes = TRAIN_PASSES_RUN;
    for (int pass = TRAIN_PASSES_RUN - 1; pass >= 0; pass--)
      if (error_shifted[pass] < thresh) expected_passes = pass + 1;
    spi_write(REG_TRAIN_THRESH, thresh);
    report_note($sformatf("train: pass errors %0d %0d %0d, TRAIN_THRESH %0d, training must end after pass %0d",
                          error_pass[0], error_pass[1], error_pass[2], thresh, expected_passes));

    wait_status(STATUS_TRAIN_DONE, STATUS_TRAIN_DONE, 1500.0 * US, "training end", seen);
    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY, 0, "train_busy after the end");
    spi_expect(REG_TRAIN_PASS_COUNT, expected_passes, "TRAIN_PASS_COUNT");
    spi_read(REG_TRAIN_ERROR_LO, value);
    spi_read(REG_TRAIN_ERROR_HI, value_high);
    if (((value_high << 16) | value) != int'(error_pass[expected_passes - 1]))
      report_error($sformatf("train: TRAIN_ERROR reads %0d, expected %0d", (value_high << 16) | value,
                             error_pass[expected_passes - 1]));
    for (int i = 0; i < MAX_TAPS; i++) trained[i] = (i < EQ_TAPS) ? (taps_pass[expected_passes - 1][i] >>> 8) : 0;
    expect_working_taps(trained, "trained taps");
    spi_write(REG_STATUS, STATUS_TRAIN_DONE);
    spi_expect_masked(REG_STATUS, STATUS_TRAIN_DONE, 0, "train_done after writing 1");

    // Tap store
    spi_write(REG_TAP_CMD, TAP_SAVE | 3);
    for (int i = 0; i < MAX_TAPS; i++) pattern[i] = random_range(SEED_BENCH, -20000, 20000);
    write_working_taps(pattern);
    spi_write(REG_TAP_CMD, TAP_SAVE | 12);
    expect_working_taps(pattern, "working taps after TAP_DATA writes");
    spi_write(REG_TAP_CMD, TAP_LOAD | 3);
    expect_working_taps(trained, "tap set 3 loaded");
    spi_write(REG_TAP_CMD, TAP_LOAD | 12);
    expect_working_taps(pattern, "tap set 12 loaded");
    expect_no_overflow("train");

    // Windows seen by the DSP through the reset taps
    mismatches = check_rx(CASE_TRAIN_PORT, 0.0, reset_ns, "train before the soft reset", 1);
    mismatches = check_rx(CASE_TRAIN_PORT, release_ns, $realtime, "train", 1);
  endtask

  // ===========================================================================
  // mbist
  // ===========================================================================
  task automatic test_mbist();
    int unused;
    int plan [$];
    int compared_count;
    int status;
    int mismatches;
    realtime mbist_ns;
    realtime last_busy_ns;
    realtime done_ns;
    realtime frame_ns;

    chip_reset(200.0);
    start_random_rx(4000);
    dsp_junk = 1'b1;
    for (int port = 0; port < 2; port++) begin
      unused = queue_symbol(port, SYMBOL_RANDOM);
      unused = queue_symbol(port, SYMBOL_RANDOM);
    end
    write_coefficients(1);

    // Training runs when MBIST starts and must be stopped by it
    spi_write(REG_TRAIN_AVG_SYMBOLS, 255);
    spi_write(REG_TRAIN_CTRL, TRAIN_START);
    wait_ns(260.0 * US);
    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY, STATUS_TRAIN_BUSY, "train_busy before MBIST");

    // Start in traffic
    drop_dsp_queue(0);
    drop_dsp_queue(1);
    spi_write(REG_MBIST_CTRL, 1);
    mbist_ns = $realtime;
    wait_ns(3.0 * US);
    set_reset_flags(3, 1'b1);
    last_busy_ns = $realtime;
    forever begin
      frame_ns = $realtime;
      spi_read(REG_STATUS, status);
      if (status & STATUS_MBIST_BUSY) last_busy_ns = frame_ns;
      if ((status & (STATUS_MBIST_BUSY | STATUS_MBIST_DONE)) == STATUS_MBIST_DONE) break;
      if ($realtime - mbist_ns > 500.0 * US) begin
        report_error($sformatf("mbist: STATUS %04h, MBIST not done after 500 us", status));
        break;
      end
    end
    done_ns = $realtime;
    set_reset_flags(3, 1'b0);
    flush_violations(last_busy_ns);
    report_note($sformatf("mbist: ran %0.1f us", (done_ns - mbist_ns) / US));
    if (status & STATUS_MBIST_FAIL) report_error("mbist: STATUS.mbist_fail is set");
    if (status & STATUS_TRAIN_BUSY) report_error("mbist: training still busy after MBIST");
    spi_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL");

    // Traffic again, the DSP starting a new symbol at sample 0
    for (int port = 0; port < 2; port++) begin
      unused = queue_symbol(port, SYMBOL_RANDOM);
      unused = queue_symbol(port, SYMBOL_RANDOM);
    end
    wait_ns(320.0 * US);
    expect_no_overflow("mbist");

    for (int port = 0; port < 2; port++) begin
      plan = {0};
      check_tx_plan(port, plan, 320, 0, 0, 0, line_index_at(port, mbist_ns), RECORD_SIZE, "mbist before", compared_count);
      plan = {2, 3};
      check_tx_plan(port, plan, 320, 0, 0, line_index_at(port, done_ns), RECORD_SIZE, 1500, "mbist after", compared_count);
      check_tx_silent(port, line_index_at(port, mbist_ns + 3.0 * US), line_index_at(port, last_busy_ns), "mbist");
      mismatches = check_rx(port, coefficients_done_ns, mbist_ns, "mbist before", 0);
      mismatches = check_rx(port, done_ns, $realtime, "mbist after", 0);
    end
  endtask

  // ===========================================================================
  // dft
  // ===========================================================================
  // The shift outlasts the longest stitched chain, about 1,150 flops.
  localparam int SCAN_CHAINS       = 8;
  localparam int SCAN_SHIFT_CYCLES = 2600;
  localparam int SCAN_MATCH_CYCLES = 256;
  localparam int SCAN_WORD         = 'h5A3C;
  localparam int MEMORY_MASK       = (1 << MEMORIES) - 1;
  localparam int CODE_RUNS         = 4;

  bit [SCAN_CHAINS-1:0] scan_in  [SCAN_SHIFT_CYCLES];
  bit [SCAN_CHAINS-1:0] scan_out [SCAN_SHIFT_CYCLES];

  // Shift with the line clock stopped. Every internal clock then comes from
  // clk_core, which afe_tx_clk shows. Before stitching the chain ends are tie
  // cells, the scan outputs stay at 0, and scan_en must open the clock gate
  // of every coefficient register, which then takes the write data of the
  // last SPI write frame. Once stitched, each chain must carry its scan input
  // to its scan output.
  task automatic check_scan_shift();
    int line_wrong;
    int coefficient_wrong;
    int value;
    int length;
    bit stitched;

    // The mode changes fall a quarter period after a falling edge, away from
    // the monitors that sample there.
    spi_write(REG_TRAIN_THRESH, SCAN_WORD);
    line_clock_run = 1'b0;
    wait_ns(100.0);
    @(negedge clk_core);
    wait_ns(core_period_ns / 4.0);
    test_mode = 1'b1;
    repeat (4) @(negedge clk_core);
    scan_en = 1'b1;

    // Shift
    line_wrong = 0;
    for (int cycle = 0; cycle < SCAN_SHIFT_CYCLES; cycle++) begin
      scan_in[cycle] = SCAN_CHAINS'(next_random(SEED_BENCH));
      afe_rx_data[SCAN_CHAINS-1:0] = scan_in[cycle];
      wait_ns(core_period_ns / 4.0);
      if (afe_tx_clk !== 1'b0) line_wrong++;
      @(posedge clk_core);
      wait_ns(core_period_ns / 4.0);
      if (afe_tx_clk !== 1'b1) line_wrong++;
      @(negedge clk_core);
      scan_out[cycle] = dsp_rx_data[SCAN_CHAINS-1:0];
    end

    // Back to functional mode
    scan_en = 1'b0;
    repeat (4) @(negedge clk_core);
    wait_ns(core_period_ns / 4.0);
    test_mode = 1'b0;
    afe_rx_data = 14'h0000;
    line_clock_run = 1'b1;

    if (line_wrong != 0)
      report_error($sformatf("dft: afe_tx_clk differs from clk_core in %0d of %0d samples in test mode", line_wrong,
                             2 * SCAN_SHIFT_CYCLES));
    stitched = 1'b0;
    foreach (scan_out[cycle]) if (scan_out[cycle] != '0) stitched = 1'b1;

    if (!stitched) begin
      coefficient_wrong = 0;
      spi_write(REG_COEF_INDEX, 0);
      for (int index = 0; index < INTERP_COEFS + DECIM_COEFS; index++) begin
        spi_read(REG_COEF_DATA, value);
        if (value != SCAN_WORD) begin
          coefficient_wrong++;
          if (coefficient_wrong <= REPORT_LIMIT)
            report_error($sformatf("dft: coefficient %0d reads %04h after scan shift, expected %04h from the write data",
                                   index, value, SCAN_WORD));
        end
      end
      if (coefficient_wrong > REPORT_LIMIT)
        report_error($sformatf("dft: %0d coefficients missed the scan clock", coefficient_wrong));
      report_note($sformatf("dft: scan outputs at 0 through %0d shift cycles, as from unstitched chain ends; %0d coefficient registers checked",
                            SCAN_SHIFT_CYCLES, INTERP_COEFS + DECIM_COEFS));
      return;
    end

    // Length of each stitched chain, from the delay of its scan input
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      length = -1;
      for (int lag = 0; lag < SCAN_SHIFT_CYCLES - SCAN_MATCH_CYCLES && length < 0; lag++) begin
        length = lag + 1;
        for (int cycle = lag; cycle < SCAN_SHIFT_CYCLES && length >= 0; cycle++)
          if (scan_out[cycle][c] != scan_in[cycle - lag][c]) length = -1;
      end
      if (length < 0)
        report_error($sformatf("dft: dsp_rx_data[%0d] does not repeat afe_rx_data[%0d] after any delay", c, c));
      else
        report_note($sformatf("dft: chain %0d carries its scan input through %0d flops", c, length));
    end
  endtask

  // One MBIST run with the faults set up in the memory models
  task automatic mbist_expect(input int expected, input string label);
    int status;
    int fail;
    realtime limit;
    spi_write(REG_MBIST_CTRL, 1);
    limit = $realtime + 200.0 * US;
    do begin
      spi_read(REG_STATUS, status);
    end while ((status & (STATUS_MBIST_BUSY | STATUS_MBIST_DONE)) != STATUS_MBIST_DONE && $realtime < limit);
    if ((status & (STATUS_MBIST_BUSY | STATUS_MBIST_DONE)) != STATUS_MBIST_DONE) begin
      report_error($sformatf("dft: %s: STATUS %04h, MBIST not done after 200 us", label, status));
      return;
    end
    spi_read(REG_MBIST_FAIL, fail);
    if (fail != expected)
      report_error($sformatf("dft: %s: MBIST_FAIL reads %03h, expected %03h", label, fail, expected));
    if (((status & STATUS_MBIST_FAIL) != 0) != (expected != 0))
      report_error($sformatf("dft: %s: STATUS.mbist_fail is %0d with MBIST_FAIL expected at %03h", label,
                             (status & STATUS_MBIST_FAIL) != 0, expected));
    spi_write(REG_STATUS, STATUS_MBIST_DONE);
  endtask

  task automatic test_dft();
    int expected;
    int errors;

    chip_reset(200.0);
    wait_ns(2.0 * US);
    spi_expect(REG_ID, 'h7DFE, "ID before test mode");
    check_scan_shift();

    chip_reset(200.0);
    wait_ns(2.0 * US);
    spi_expect(REG_ID, 'h7DFE, "ID after test mode");
    spi_expect(REG_STATUS, STATUS_LINE_READY, "STATUS after test mode");

    // Every memory must have its hooks, or the faults below go nowhere.
    errors = error_count;
    for (int m = 0; m < MEMORIES; m++)
      if (memory_models[m] != 1)
        report_error($sformatf("dft: %0d models with hooks found for memory %s, expected 1", memory_models[m],
                               MEMORY_NAME[m]));
    if (error_count != errors) return;

    // A stuck read lane in every memory, one lane per run, alternating
    // stuck-at-0 and stuck-at-1
    errors = error_count;
    mbist_expect(0, "no fault");
    for (int lane = 0; lane < 64; lane++) begin
      for (int m = 0; m < MEMORIES; m++) begin
        fault_on[m]    = 1'b1;
        fault_lane[m]  = lane;
        fault_value[m] = lane[0];
      end
      mbist_expect(MEMORY_MASK, $sformatf("read lane %0d stuck at %0d in every memory", lane, lane[0]));
    end

    // Faults in the memories whose number plus one has bit k set, so that
    // every memory shows a distinct pattern of fail bits over the runs
    for (int k = 0; k < CODE_RUNS; k++) begin
      expected = 0;
      for (int m = 0; m < MEMORIES; m++) begin
        fault_on[m]    = ((m + 1) >> k) & 1;
        fault_lane[m]  = (7 * m + 13 * k) % 64;
        fault_value[m] = (m + k) % 2;
        if (fault_on[m]) expected |= 1 << m;
      end
      mbist_expect(expected, $sformatf("faults in memory set %03h", expected));
    end

    foreach (fault_on[m]) fault_on[m] = 1'b0;
    mbist_expect(0, "faults removed");
    if (error_count == errors)
      report_note($sformatf("dft: MBIST found every injected fault in %0d runs, and only those", 66 + CODE_RUNS));
  endtask

  // ===========================================================================
  // mbist_diag
  // ===========================================================================
  localparam bit [6:0] MBIST_DIAG_ADDRESS = 7'h22;
  localparam realtime  MBIST_HOST_WAIT_NS = 50.0 * US;

  function automatic string diag_text(int value);
    if (value == 0) return "0000 (no failure)";
    return $sformatf("%04h (memory %0d, element %0d, address %0d)", value, value >> 12, (value >> 9) & 7,
                     value & 'h1FF);
  endfunction

  task automatic clear_memory_faults();
    for (int m = 0; m < MEMORIES; m++) begin
      fault_on[m] = 1'b0;
      cell_on[m]  = 1'b0;
    end
  endtask

  task automatic stick_cell(input int memory, input int address, input int bit_index, input bit value,
                            input int element);
    cell_on[memory]      = 1'b1;
    cell_address[memory] = address;
    cell_bit[memory]     = bit_index;
    cell_value[memory]   = value;
    cell_element[memory] = element;
  endtask

  task automatic expect_diag(input int expected, input string label);
    int value;
    spi_read(MBIST_DIAG_ADDRESS, value);
    if (value != expected)
      report_error($sformatf("mbist_diag: %s: MBIST_DIAG reads %s, expected %s", label, diag_text(value),
                             diag_text(expected)));
  endtask

  task automatic expect_mbist_fail(input int expected, input string label);
    int value;
    spi_read(REG_MBIST_FAIL, value);
    if (value != expected)
      report_error($sformatf("mbist_diag: %s: MBIST_FAIL reads %03h, expected %03h", label, value, expected));
  endtask

  // Polls STATUS from start_ns on until mbist_done is set and mbist_busy is
  // clear. The run must end within the host's 50 us wait after the start.
  task automatic wait_mbist_done(input realtime start_ns, input string label, output int status, output bit ended);
    ended = 1'b0;
    do begin
      spi_read(REG_STATUS, status);
      if ((status & (STATUS_MBIST_BUSY | STATUS_MBIST_DONE)) == STATUS_MBIST_DONE) ended = 1'b1;
    end while (!ended && $realtime - start_ns < 2.0 * MBIST_HOST_WAIT_NS);
    if (!ended)
      report_error($sformatf("mbist_diag: %s: STATUS %04h, MBIST not done %0.1f us after the start", label, status,
                             ($realtime - start_ns) / US));
    else if ($realtime - start_ns > MBIST_HOST_WAIT_NS)
      report_error($sformatf("mbist_diag: %s: MBIST done only %0.1f us after the start", label,
                             ($realtime - start_ns) / US));
  endtask

  // Result registers after a run against the faults set in the models
  task automatic check_mbist_result(input int status, input string label);
    int want_fail;
    int want_diag;
    int errors;
    errors = error_count;
    expect_mbist(want_fail, want_diag);
    expect_diag(want_diag, label);
    expect_mbist_fail(want_fail, label);
    if (((status & STATUS_MBIST_FAIL) != 0) != (want_fail != 0))
      report_error($sformatf("mbist_diag: %s: STATUS.mbist_fail is %0d with MBIST_FAIL expected at %03h", label,
                             (status & STATUS_MBIST_FAIL) != 0, want_fail));
    if (error_count == errors)
      report_note($sformatf("mbist_diag: %s: MBIST_DIAG %s, MBIST_FAIL %03h", label, diag_text(want_diag), want_fail));
  endtask

  task automatic diag_run(input string label);
    int status;
    bit ended;
    realtime start_ns;
    spi_write(REG_MBIST_CTRL, 1);
    start_ns = $realtime;
    wait_mbist_done(start_ns, label, status, ended);
    if (ended) check_mbist_result(status, label);
    spi_write(REG_STATUS, STATUS_MBIST_DONE);
  endtask

  // A chip reset whose first SPI access reads MBIST_DIAG, with its first
  // spi_sck edge 55 ns after rst_n rises
  task automatic diag_chip_reset(input string label);
    chip_reset(200.0);
    wait_ns(30.0);
    expect_diag(0, {"first access after the chip reset ", label});
    expect_mbist_fail(0, {"after the chip reset ", label});
    spi_expect_masked(REG_STATUS, STATUS_MBIST_BUSY | STATUS_MBIST_DONE | STATUS_MBIST_FAIL, 0,
                      {"mbist_diag: STATUS after the chip reset ", label});
  endtask

  // Single stuck cells: mid addresses in every element, the first and last
  // reads of the elements, and a cell that no read sees (element -1)
  localparam int CELL_CASES = 21;
  localparam int CELL_MEMORY  [CELL_CASES] = '{  2,   6,   9,   0,   4,  10,  10,   5,   1,   3,   7,
                                                 6,   8,   2,   9,   5,   3,  10,  10,  10,   4};
  localparam int CELL_ADDRESS [CELL_CASES] = '{300, 137, 222, 401, 256,  29,  37,   0, 511,   0, 511,
                                               511,   0, 511,   0,   0, 511,   0,  63,  63, 100};
  localparam int CELL_BIT     [CELL_CASES] = '{ 17,  40,  63,   0,  31,   9,  54,   3,  62,  12,  25,
                                                 1,  44,  58,  36,  20,   7,  11,   2,  48,   5};
  localparam int CELL_VALUE   [CELL_CASES] = '{  1,   0,   1,   0,   1,   0,   0,   1,   1,   0,   0,
                                                 1,   1,   0,   0,   1,   1,   1,   0,   1,   0};
  localparam int CELL_ARMED   [CELL_CASES] = '{  0,   0,   3,   3,   5,   0,   3,   0,   0,   2,   0,
                                                 3,   3,   4,   3,   5,   5,   3,   3,   5,   5};
  localparam int CELL_AIM     [CELL_CASES] = '{  1,   2,   3,   4,   5,   2,   4,   1,   1,   2,   2,
                                                 3,   3,   4,   4,   5,   5,   3,   4,   5,  -1};

  // Several stuck cells in one run: reads failing in the same cycle, and a
  // higher memory number failing one or two cycles first
  localparam int ORDER_CASES = 5;
  localparam int ORDER_CELLS = 11;
  localparam int ORDER_CASE    [ORDER_CELLS] = '{  0,   0,   1,   1,   1,   2,   2,   3,   3,   4,   4};
  localparam int ORDER_MEMORY  [ORDER_CELLS] = '{  4,   8,  10,   9,   6,   7,   3,   9,   1,  10,   0};
  localparam int ORDER_ADDRESS [ORDER_CELLS] = '{100, 100,  63,  63,  63, 200, 201,   0, 511,  50,  51};
  localparam int ORDER_BIT     [ORDER_CELLS] = '{  8,  60,  33,   0,  19,  14,  14,  27,  27,  41,  41};
  localparam int ORDER_VALUE   [ORDER_CELLS] = '{  1,   1,   1,   1,   1,   1,   1,   1,   0,   0,   0};
  localparam int ORDER_ARMED   [ORDER_CELLS] = '{  3,   3,   5,   5,   5,   5,   5,   3,   4,   0,   0};

  localparam int    ORDER_AIM   [ORDER_CASES] = '{'h4664, 'h6A3F, 'h7AC8, 'h9600, 'hA432};
  localparam string ORDER_LABEL [ORDER_CASES] = '{"memories 4 and 8 in the same read",
                                                  "memories 6, 9 and 10 in the same read",
                                                  "memory 7 one cycle before memory 3",
                                                  "memory 9 ending element 3 before memory 1 starting element 4",
                                                  "memory 10 one read before memory 0"};

  // The register value that a case aims at is checked against the bench's
  // own expectation first, so that no case passes by aiming wrong.
  task automatic check_aim(input int aim, input string label);
    int want_fail;
    int want_diag;
    expect_mbist(want_fail, want_diag);
    if (want_diag != aim)
      report_error($sformatf("mbist_diag: %s: bench expects %s, the case aims at %s", label, diag_text(want_diag),
                             diag_text(aim)));
  endtask

  task automatic test_mbist_diag();
    int errors;
    int status;
    int aim;
    bit ended;
    string label;
    realtime start_ns;

    // Quiet bench, as another test may have run before
    for (int source = 0; source < 3; source++) drop_dsp_queue(source);
    for (int port = 0; port < 2; port++) rx_mode[port] = RX_ZERO;
    dsp_junk = 1'b0;
    clear_memory_faults();

    errors = error_count;
    diag_chip_reset("at the start");
    wait_ns(2.0 * US);
    for (int m = 0; m < MEMORIES; m++)
      if (memory_models[m] != 1)
        report_error($sformatf("mbist_diag: %0d models with hooks found for memory %s, expected 1", memory_models[m],
                               MEMORY_NAME[m]));
    if (error_count != errors) return;

    diag_run("no fault");

    // Single cells
    for (int c = 0; c < CELL_CASES; c++) begin
      label = $sformatf("memory %0d address %0d bit %0d stuck at %0d from element %0d", CELL_MEMORY[c],
                        CELL_ADDRESS[c], CELL_BIT[c], CELL_VALUE[c], CELL_ARMED[c]);
      clear_memory_faults();
      stick_cell(CELL_MEMORY[c], CELL_ADDRESS[c], CELL_BIT[c], CELL_VALUE[c][0], CELL_ARMED[c]);
      aim = (CELL_AIM[c] < 0) ? 0 : (CELL_MEMORY[c] << 12) | (CELL_AIM[c] << 9) | CELL_ADDRESS[c];
      check_aim(aim, label);
      diag_run(label);
    end

    // Order between memories
    for (int c = 0; c < ORDER_CASES; c++) begin
      clear_memory_faults();
      for (int i = 0; i < ORDER_CELLS; i++)
        if (ORDER_CASE[i] == c)
          stick_cell(ORDER_MEMORY[i], ORDER_ADDRESS[i], ORDER_BIT[i], ORDER_VALUE[i][0], ORDER_ARMED[i]);
      check_aim(ORDER_AIM[c], ORDER_LABEL[c]);
      diag_run(ORDER_LABEL[c]);
    end

    // A cell ending element 1 before a read lane failing at the start of element 2
    clear_memory_faults();
    stick_cell(2, 511, 5, 1'b1, 0);
    fault_on[5]    = 1'b1;
    fault_lane[5]  = 22;
    fault_value[5] = 1'b0;
    check_aim('h23FF, "cell of memory 2 before read lane of memory 5");
    diag_run("cell of memory 2 before read lane of memory 5");

    // A start clears the register, and a start during the run clears nothing
    clear_memory_faults();
    stick_cell(8, 511, 52, 1'b1, 5);
    spi_write(REG_MBIST_CTRL, 1);
    start_ns = $realtime;
    expect_diag(0, "first read after a start");
    expect_mbist_fail(0, "first read after a start");
    wait_mbist_done(start_ns, "cleared by the start", status, ended);
    if (ended) check_mbist_result(status, "cleared by the start");
    spi_write(REG_STATUS, STATUS_MBIST_DONE);

    clear_memory_faults();
    stick_cell(0, 4, 30, 1'b1, 0);
    spi_write(REG_MBIST_CTRL, 1);
    start_ns = $realtime;
    wait_ns(10.0 * US);
    expect_diag('h0204, "during the run");
    spi_write(REG_MBIST_CTRL, 1);
    expect_diag('h0204, "after a start during the run");
    expect_mbist_fail('h001, "after a start during the run");
    wait_mbist_done(start_ns, "start during the run", status, ended);
    if (ended) check_mbist_result(status, "start during the run");
    spi_write(REG_STATUS, STATUS_MBIST_DONE);

    clear_memory_faults();
    diag_run("clean run after a failing one");

    // rst_n during a run, then the same fault in a full run
    stick_cell(3, 2, 45, 1'b1, 0);
    spi_write(REG_MBIST_CTRL, 1);
    wait_ns(10.0 * US);
    expect_diag('h3202, "before rst_n");
    diag_chip_reset("during MBIST");
    wait_ns(2.0 * US);
    diag_run("full run after the reset");

    // rst_n after a failing run
    diag_chip_reset("after a failing run");
    clear_memory_faults();
    if (error_count == errors)
      report_note("mbist_diag: every first failure was reported with its memory, element and address");
  endtask

  // ===========================================================================
  // reset_line
  // ===========================================================================
  task automatic test_reset_line();
    int unused;
    int plan [$];
    int compared_count [2];
    int mismatches;
    int capture;
    realtime assert_ns;
    realtime release_ns;
    realtime release_edge_ns;
    realtime ready_ns;

    chip_reset(200.0);
    start_random_rx(6000);
    dsp_junk = 1'b1;
    for (int port = 0; port < 2; port++)
      for (int s = 0; s < 3; s++) unused = queue_symbol(port, SYMBOL_RANDOM);
    write_coefficients(1);
    wait_ns(210.0 * US);

    // Quiet input ahead of the reset clears the decimator history
    for (int port = 0; port < 2; port++) rx_mode[port] = RX_ZERO;
    wait_ns(4.0 * US);
    spi_write(REG_CTRL, 'h0001);
    assert_ns = $realtime;
    start_random_rx(6000);
    wait_ns(3.0 * US);
    set_reset_flags(3, 1'b1);
    spi_expect_masked(REG_STATUS, STATUS_LINE_READY, 0, "line_ready in line reset");
    spi_write(REG_RX_START0, 0);
    wait_ns(5.0 * US);
    set_reset_flags(3, 1'b0);
    release_ns = $realtime;
    spi_write(REG_CTRL, 'h0000);
    release_edge_ns = spi_last_edge_ns;
    flush_violations(release_ns);
    wait_status(STATUS_LINE_READY, STATUS_LINE_READY, 50.0 * US, "line_ready after line reset", ready_ns);
    wait_ns(250.0 * US);
    expect_no_overflow("reset_line");

    // Transmit streams before and after
    for (int port = 0; port < 2; port++) begin
      plan = {0, 1, 2};
      check_tx_plan(port, plan, 320, 0, 0, 0, line_index_at(port, assert_ns - 2.0 * US), RECORD_SIZE, "reset_line before",
                    compared_count[port]);
      check_tx_resume(port, line_index_at(port, release_ns), compared_count[port], "reset_line after");
    end

    // Receive streams; port 0 keeps from the first output after the reset
    for (int port = 0; port < 2; port++)
      mismatches = check_rx(port, coefficients_done_ns, assert_ns - 4.0 * US, "reset_line before", 0);
    mismatches = check_rx(0, release_ns, $realtime, "reset_line after", 1);
    capture = rx_first_capture;
    if (rx_windows > 0) begin
      report_note($sformatf("reset_line: first pair taken after the reset driven at %0.1f ns, last SPI edge of the release at %0.1f ns, line_ready seen at %0.1f ns",
                            afe_in_time[capture], release_edge_ns, ready_ns));
      if (afe_in_time[capture] > ready_ns)
        report_error("reset_line: the first pair taken after the reset was driven after line_ready was seen");
    end
    mismatches = check_rx(1, release_ns, $realtime, "reset_line after", 0);
  endtask

  // ===========================================================================
  // reset_port
  // ===========================================================================
  task automatic test_reset_port();
    int unused;
    int plan [$];
    int compared_count;
    int mismatches;
    int offset;
    int compared;
    int first_after;
    realtime assert_ns;
    realtime release_ns;
    realtime assert1_ns;
    realtime release1_ns;
    int fill_start_edge;

    chip_reset(200.0);
    start_random_rx(6000);
    dsp_junk = 1'b1;
    unused = queue_symbol(0, SYMBOL_RANDOM);
    unused = queue_symbol(0, SYMBOL_RANDOM);
    for (int s = 0; s < 4; s++) unused = queue_symbol(1, SYMBOL_RANDOM);
    write_coefficients(1);
    wait_ns(220.0 * US);

    // Port 0 reset while port 1 runs
    spi_write(REG_CTRL, 'h0002);
    assert_ns = $realtime;
    drop_dsp_queue(0);
    wait_ns(3.0 * US);
    set_reset_flags(1, 1'b1);
    wait_ns(20.0 * US);
    set_reset_flags(1, 1'b0);
    release_ns = $realtime;
    spi_write(REG_CTRL, 'h0000);
    flush_violations(release_ns);
    arm_fill(0);
    fill_start_edge = dsp_edge;
    for (int s = 0; s < 4; s++) unused = queue_symbol(0, SYMBOL_RANDOM);
    wait_ns(455.0 * US);
    expect_no_overflow("reset_port");
    expect_ring_fill(0, "reset_port ring fill after the port 0 reset");
    check_fill_time(0, fill_start_edge);

    // Port 1 reset while port 0 runs
    spi_write(REG_CTRL, 'h0004);
    assert1_ns = $realtime;
    drop_dsp_queue(1);
    wait_ns(3.0 * US);
    set_reset_flags(2, 1'b1);
    wait_ns(20.0 * US);
    set_reset_flags(2, 1'b0);
    release1_ns = $realtime;
    spi_write(REG_CTRL, 'h0000);
    flush_violations(release1_ns);
    arm_fill(1);
    fill_start_edge = dsp_edge;
    first_after = queue_symbol(1, SYMBOL_RANDOM);
    unused = queue_symbol(1, SYMBOL_RANDOM);
    wait_ns(325.0 * US);
    expect_no_overflow("reset_port port 1 reset");
    expect_ring_fill(1, "reset_port ring fill after the port 1 reset");
    check_fill_time(1, fill_start_edge);

    // Port 1 up to its reset
    plan = {0, 1, 2, 3};
    check_tx_plan(1, plan, 320, 0, 0, 0, line_index_at(1, assert1_ns), RECORD_SIZE, "reset_port port 1", compared_count);
    if (compared_count < LINE_PERIOD_SAMPLES + 3500)
      report_error($sformatf("reset_port: port 1 compared only %0d line samples before its reset", compared_count));
    mismatches = check_rx(1, coefficients_done_ns, assert1_ns, "reset_port port 1", 0);

    // Port 0 before and after its reset, and through the reset of port 1
    plan = {0, 1};
    check_tx_plan(0, plan, 320, 0, 0, 0, line_index_at(0, assert_ns), RECORD_SIZE, "reset_port before", compared_count);
    check_tx_silent(0, line_index_at(0, assert_ns + 3.0 * US), line_index_at(0, release_ns), "reset_port");
    plan = {2, 3};
    check_tx_plan(0, plan, 320, 0, 0, line_index_at(0, release_ns), RECORD_SIZE, 1500, "reset_port after", compared_count);
    plan = {2, 3, 4, 5};
    build_tx_expect(0, plan, 320, 0, 0);
    mismatches = check_tx(0, line_index_at(0, release_ns), afe_out_count[0], RECORD_SIZE, "reset_port port 0 through port 1 reset",
                          0, offset, compared);
    if (offset < 0 || offset + compared < line_index_at(0, release1_ns + 200.0 * US))
      report_error($sformatf("reset_port: port 0 compared only up to line sample %0d, short of the port 1 release", offset + compared));
    mismatches = check_rx(0, coefficients_done_ns, assert_ns, "reset_port before", 0);
    mismatches = check_rx(0, release_ns, $realtime, "reset_port after", 0);

    // Port 1 in and after its reset
    check_tx_silent(1, line_index_at(1, assert1_ns + 3.0 * US), line_index_at(1, release1_ns), "reset_port port 1");
    plan = {first_after, first_after + 1};
    check_tx_plan(1, plan, 320, 0, 0, line_index_at(1, release1_ns), RECORD_SIZE, 1500, "reset_port port 1 after",
                  compared_count);
    mismatches = check_rx(1, release1_ns, $realtime, "reset_port port 1 after", 0);
  endtask

  // ===========================================================================
  // reset_spi
  // ===========================================================================
  task automatic test_reset_spi();
    int unused;
    int plan [$];
    int compared_count;
    int mismatches;
    bit [15:0] ignored;
    realtime last_reset_ns;

    chip_reset(200.0);
    start_random_rx(5000);
    dsp_junk = 1'b1;
    for (int port = 0; port < 2; port++) unused = queue_symbol(port, SYMBOL_RANDOM);
    wait_ns(30.0 * US);

    // Frames cut short by spi_csn
    spi_frame(1'b1, REG_TRAIN_MU, 16'h0003, ignored, 20);
    spi_write(REG_TRAIN_THRESH, 'h1234);
    spi_expect(REG_TRAIN_THRESH, 'h1234, "first frame after an aborted write");
    spi_expect(REG_TRAIN_MU, 8, "register of the aborted write");
    spi_frame(1'b0, REG_ID, 16'h0000, ignored, 12);
    spi_expect(REG_ID, 'h7DFE, "first frame after an aborted read");

    // rst_n in the middle of a frame and of traffic
    fork
      spi_frame(1'b1, REG_TRAIN_PASSES, 16'h00A5, ignored);
      begin
        wait_ns(10.5 * 2.0 * SCK_HALF_NS);
        for (int port = 0; port < 2; port++) drop_dsp_queue(port);
        rst_n = 1'b0;
        wait_ns(300.0);
        if (dsp_tx_ready !== 2'b00) report_error($sformatf("reset_spi: dsp_tx_ready is %b while rst_n is low", dsp_tx_ready));
        if (afe_tx_data !== 14'h0000) report_error($sformatf("reset_spi: afe_tx_data is %h while rst_n is low", afe_tx_data));
        rst_n = 1'b1;
      end
    join
    spi_expect(REG_TRAIN_PASSES, 1, "register of the frame cut by rst_n");
    spi_write(REG_TRAIN_THRESH, 'h0F0F);
    spi_expect(REG_TRAIN_THRESH, 'h0F0F, "write after the frame cut by rst_n");

    // A frame in the first SPI cycle after rst_n
    wait_ns(20.0 * US);
    rst_n = 1'b0;
    wait_ns(200.0);
    rst_n = 1'b1;
    last_reset_ns = $realtime;
    wait_ns(1.0);
    spi_write(REG_TX_LCS1, 'h0040);
    spi_expect(REG_TX_LCS1, 'h0040, "first frame after rst_n");
    spi_expect(REG_TRAIN_THRESH, 0, "TRAIN_THRESH after rst_n");
    spi_expect(REG_TX_LCP0, 320, "TX_LCP0 after rst_n");
    spi_write(REG_TX_LCS1, 0);

    // Traffic after the reset
    for (int port = 0; port < 2; port++) unused = queue_symbol(port, SYMBOL_RANDOM);
    wait_ns(315.0 * US);
    expect_no_overflow("reset_spi");
    for (int port = 0; port < 2; port++) begin
      plan = {1};
      check_tx_plan(port, plan, 320, 0, 0, line_index_at(port, last_reset_ns), RECORD_SIZE, 1500, "reset_spi after rst_n",
                    compared_count);
      mismatches = check_rx(port, last_reset_ns, $realtime, "reset_spi after rst_n", 0);
    end
  endtask

  // ===========================================================================
  // dsp_greedy
  // ===========================================================================
  task automatic test_dsp_greedy();
    int unused;
    int plan [$];
    int compared_count;
    int mismatches;

    chip_reset(200.0);
    set_extension(0, 300, 52, 32);
    set_extension(1, 200, 152, 32);
    start_random_rx(4000);
    dsp_latency = 4;
    for (int port = 0; port < 2; port++)
      for (int s = 0; s < 5; s++) unused = queue_symbol(port, SYMBOL_RANDOM);
    write_coefficients(1);
    wait_ns(670.0 * US);
    expect_no_overflow("dsp_greedy");

    plan = {0, 1, 2, 3, 4};
    check_tx_plan(0, plan, 300, 52, 32, 0, RECORD_SIZE, 2 * LINE_PERIOD_SAMPLES + 1000, "dsp_greedy", compared_count);
    check_tx_plan(1, plan, 200, 152, 32, 0, RECORD_SIZE, 2 * LINE_PERIOD_SAMPLES + 1000, "dsp_greedy", compared_count);
    for (int port = 0; port < 2; port++) mismatches = check_rx(port, coefficients_done_ns, $realtime, "dsp_greedy", 0);
  endtask

  // ===========================================================================
  // overlap_fullscale
  // ===========================================================================
  task automatic test_overlap_fullscale();
    int unused;
    int plan [$];
    int compared_count;
    int lcp [2];
    int lcs [2];

    lcp = '{256, 320};
    lcs = '{128, 64};
    chip_reset(200.0);
    start_random_rx(4000);
    for (int port = 0; port < 2; port++) begin
      set_extension(port, lcp[port], lcs[port], 64);
      for (int s = 0; s < 3; s++) unused = queue_symbol(port, SYMBOL_FULL_SCALE);
      plant_symbol(port, 0, lcs[port] - 64, 64, port ? -32768 : 32767);
      plant_symbol(port, 1, SYM_LEN - lcp[port], 64, port ? 32767 : -32768);
      plant_symbol(port, 1, lcs[port] - 64, 64, port ? 30000 : -30000);
      plant_symbol(port, 2, SYM_LEN - lcp[port], 64, port ? -30000 : 30000);
    end
    write_coefficients(1);
    wait_ns(410.0 * US);
    expect_no_overflow("overlap_fullscale");

    plan = {0, 1, 2};
    for (int port = 0; port < 2; port++)
      check_tx_plan(port, plan, lcp[port], lcs[port], 64, 0, RECORD_SIZE, LINE_PERIOD_SAMPLES + 800, "overlap_fullscale",
                    compared_count);
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================
  localparam int WINDOW_CYCLES = 20000;
  localparam int REF_REWRITE   = 64;

  // Access counts at the start and the end of the power window
  longint  window_reads  [2][MEMORIES];
  longint  window_writes [2][MEMORIES];
  realtime window_end_ns;
  bit      window_closed;

  // Every memory must be read inside the window, and every one but three
  // must be written too. Training writes the two average stores only while
  // it averages, before LMS starts, so a window of nonstop LMS never writes
  // them. The reference is sent again only as far as its first memory. Each
  // LMS step takes one reference sample, and the reference store is read a
  // word of four samples at a time, so the steps follow from its reads.
  task automatic report_window(input realtime from_ns, input realtime to_ns);
    longint reads  [MEMORIES];
    longint writes [MEMORIES];
    longint steps;
    for (int m = 0; m < MEMORIES; m++) begin
      reads[m]  = window_reads[1][m] - window_reads[0][m];
      writes[m] = window_writes[1][m] - window_writes[0][m];
    end
    steps = 4 * (reads[8] + reads[9]);

    // Table
    report_note($sformatf("workload: memory cycles in the power window, %0.1f to %0.1f ns (%0d core cycles)",
                          from_ns, to_ns, WINDOW_CYCLES));
    $display("      %-12s %4s %8s %8s   %s", "memory", "bit", "reads", "writes", "read and written");
    for (int m = 0; m < MEMORIES; m++)
      $display("      %-12s %4d %8d %8d   %s", MEMORY_NAME[m], m, reads[m], writes[m],
               (reads[m] > 0 && writes[m] > 0) ? "yes" : "no");
    $display("      %-12s %4s %8d   %s", "LMS steps", "", steps, "4 per reference word read");

    // Checks
    for (int m = 0; m < MEMORIES; m++) begin
      if (memory_models[m] != 1)
        report_error($sformatf("workload: %0d models with hooks found for memory %s, expected 1", memory_models[m],
                               MEMORY_NAME[m]));
      else if (reads[m] == 0 || (writes[m] == 0 && !(m inside {6, 7, 9})))
        report_error($sformatf("workload: memory %s has %0d reads and %0d writes in the power window", MEMORY_NAME[m],
                               reads[m], writes[m]));
    end
    // A step takes at most 12 core cycles, so stepping without pause
    // completes at least this many.
    if (steps < WINDOW_CYCLES / 12)
      report_error($sformatf("workload: about %0d LMS steps in the power window, at least %0d expected", steps,
                             WINDOW_CYCLES / 12));
  endtask

  task automatic test_workload();
    int unused;
    int plan [$];
    int compared_count;
    int value;
    int last_count;
    int mismatches;
    int set_number;
    int increments;
    realtime increment_ns [3];
    realtime frame_ns;
    realtime start_ns;
    realtime window_ns;
    realtime measure_from;
    realtime measure_to;
    realtime power_from;
    int rx_count;
    int tx_count;
    int afe_count;
    int line_receive;
    real afe_rate;
    real dsp_rate;
    real dsp_tx_rate;
    real step_cycles;
    longint frame_reads  [MEMORIES];
    longint frame_writes [MEMORIES];

    chip_reset(200.0);
    memory_count_on = 1'b1;
    start_random_rx(8192);
    write_coefficients(1);
    set_extension(0, 256, 128, 64);
    set_extension(1, 288, 64, 32);
    spi_write(REG_TRAIN_K, 0);
    spi_write(REG_TRAIN_MU, 10);
    spi_write(REG_TRAIN_AVG_SYMBOLS, 1);
    spi_write(REG_TRAIN_PASSES, 0);
    spi_write(REG_TRAIN_THRESH, 0);

    // Reference load, then the transmit prefill
    spi_write(REG_REF_CTRL, 1);
    for (int n = 0; n < SYM_LEN; n++) begin
      value = random_range(SEED_BENCH, -32768, 32767);
      ref_samples[ref_count++] = value;
      queue_push(SOURCE_REF, value);
    end
    for (int step = 0; step < 300 && queue_size(SOURCE_REF) != 0; step++) wait_ns(1.0 * US);
    if (queue_size(SOURCE_REF) != 0) report_error("workload: reference not loaded after 300 us");
    feed_kind = SYMBOL_FULL_SCALE;
    feed_symbols = 1'b1;
    fork
      symbol_feeder();
    join_none

    // Tap store in use before the start
    spi_write(REG_TAP_CMD, TAP_SAVE | 1);
    spi_write(REG_TAP_CMD, TAP_LOAD | 1);
    spi_write(REG_TRAIN_CTRL, TRAIN_START | TRAIN_LMS);
    start_ns = $realtime;

    // LMS phase: the pass count is polled, tap sets are saved now and then
    increments = 0;
    last_count = 0;
    set_number = 2;
    window_closed = 1'b0;
    while (increments < 3 && $realtime - start_ns < 1400.0 * US) begin
      frame_ns = $realtime;
      frame_reads  = memory_reads;
      frame_writes = memory_writes;
      spi_read(REG_TRAIN_PASS_COUNT, value);
      if (value != last_count) begin
        if (value != last_count + 1)
          report_error($sformatf("workload: TRAIN_PASS_COUNT steps from %0d to %0d", last_count, value));
        increment_ns[increments] = frame_ns;
        if (increments == 0) begin
          window_reads[0]  = frame_reads;
          window_writes[0] = frame_writes;
          window_end_ns    = frame_ns + WINDOW_CYCLES * core_period_ns;
          fork
            begin
              wait_ns(window_end_ns - $realtime);
              window_reads[1]  = memory_reads;
              window_writes[1] = memory_writes;
              window_closed = 1'b1;
            end
          join_none
        end
        increments++;
        last_count = value;

        // The DSP sends the start of the reference again inside the window,
        // with the same values, so that LMS is not disturbed. Reaching the
        // second reference memory takes 2,048 samples, whose DSP bus slots
        // left two transmit buffers without writes in the window.
        if (increments == 1) begin
          spi_write(REG_REF_CTRL, 1);
          for (int n = 0; n < REF_REWRITE; n++) queue_push(SOURCE_REF, ref_samples[n]);
        end
      end
      if (value >= 1 && (int'(frame_ns / US) % 40) == 0) begin
        spi_write(REG_TAP_CMD, TAP_SAVE | TAP_LOAD | set_number);
        set_number = (set_number % 15) + 1;
      end
    end
    if (increments < 2) begin
      report_error($sformatf("workload: only %0d LMS passes ended in 1400 us", increments));
      feed_symbols = 1'b0;
      return;
    end
    spi_write(REG_TRAIN_CTRL, TRAIN_STOP);
    wait_ns(5.0 * US);
    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY | STATUS_OVERFLOW, 0, "workload after the stop");
    feed_symbols = 1'b0;

    // Power window inside the LMS phase
    power_from = increment_ns[0];
    $display("FIGURE power_start_ns %0.1f", power_from);
    $display("FIGURE power_end_ns %0.1f", window_end_ns);
    if (!window_closed) report_error("workload: the power window has not ended by the training stop");
    else report_window(power_from, window_end_ns);

    // One symbol period of 11,040 line cycles, started between two port 0
    // receive windows after the first pass
    measure_from = -1.0;
    for (int i = 1; i < dsp_out_count[0]; i++) begin
      if (dsp_out_time[0][i - 1] > increment_ns[0] && dsp_out_time[0][i] - dsp_out_time[0][i - 1] > WINDOW_GAP_NS) begin
        measure_from = (dsp_out_time[0][i] + dsp_out_time[0][i - 1]) / 2.0;
        break;
      end
    end
    window_ns = 2.0 * LINE_PERIOD_SAMPLES * 2.0 * LINE_HALF_NS;
    measure_to = measure_from + window_ns;
    if (measure_from < 0.0 || measure_to > $realtime) begin
      report_error("workload: no whole symbol period inside the LMS phase");
      return;
    end

    rx_count = 0;
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < dsp_out_count[port]; i++)
        if (dsp_out_time[port][i] >= measure_from && dsp_out_time[port][i] < measure_to) rx_count++;
    tx_count = 0;
    foreach (dsp_send_time[i])
      if (dsp_send_time[i] >= measure_from && dsp_send_time[i] < measure_to) tx_count++;

    // Line transmit samples count when they carry the expected stream
    afe_count = 0;
    for (int port = 0; port < 2; port++) begin
      plan_all(port, 0, plan);
      build_tx_expect(port, plan, port ? 288 : 256, port ? 64 : 128, port ? 32 : 64);
      begin
        int offset;
        int compared;
        mismatches = check_tx(port, 0, RECORD_SIZE, afe_out_count[port], "workload", 0, offset, compared);
        if (offset >= 0) begin
          for (int m = 0; m < compared; m++)
            if (afe_out_time[port][offset + m] >= measure_from && afe_out_time[port][offset + m] < measure_to &&
                afe_out[port][offset + m] == tx_expect[m])
              afe_count++;
        end
      end
    end
    line_receive = 0;
    for (int k = rx_pair_at(measure_from) + 1; k <= rx_pair_at(measure_to) && k < afe_in_count; k++)
      if (afe_in_time[k] < measure_to) line_receive += 2;

    afe_rate    = (afe_count < line_receive ? afe_count : line_receive) * 1000.0 / window_ns;
    dsp_rate    = rx_count * 1000.0 / window_ns;
    dsp_tx_rate = tx_count * 1000.0 / window_ns;
    step_cycles = (increment_ns[1] - increment_ns[0]) / SYM_LEN / core_period_ns;
    report_note($sformatf("workload: measured %0.1f to %0.1f ns: line transmit %0d, line receive %0d, DSP receive %0d, DSP transmit %0d (%0.3f MS/s)",
                          measure_from, measure_to, afe_count, line_receive, rx_count, tx_count, dsp_tx_rate));
    $display("FIGURE afe_msps %0.3f", afe_rate);
    $display("FIGURE dsp_msps %0.3f", dsp_rate);
    $display("FIGURE lms_step_cycles %0.2f", step_cycles);

    mismatches = check_rx(1, coefficients_done_ns, $realtime, "workload", 0);
  endtask
