Release 3.0 bench: REVISION reads 0x0300, and three tests that run after existing ones in the same
simulation. tap_hold writes taps and tap set commands while the training port is in soft reset and
taps while MBIST runs. lms_steps checks reference loads that end inside a word and TRAIN_MU writes
while LMS runs. done_edges reads STATUS in every core cycle across the end of MBIST and of averaging.

diff -u a/tb/ovada_tdfe_tb.sv b/tb/ovada_tdfe_tb.sv
--- a/tb/ovada_tdfe_tb.sv
+++ b/tb/ovada_tdfe_tb.sv
@@ -954,6 +954,9 @@
         "overlap_fullscale": test_overlap_fullscale();
         "workload":          test_workload();
         "dft":               test_dft();
+        "tap_hold":          test_tap_hold();
+        "lms_steps":         test_lms_steps();
+        "done_edges":        test_done_edges();
         default:             report_error($sformatf("unknown test %s", test_list[i]));
       endcase
     end
diff -u a/tb/ovada_tdfe_tests.svh b/tb/ovada_tdfe_tests.svh
--- a/tb/ovada_tdfe_tests.svh
+++ b/tb/ovada_tdfe_tests.svh
@@ -41,7 +41,7 @@
 
   // REVISION is addressed by number, as tdfe_pkg names it only from release 2.1 on.
   localparam bit [6:0] REVISION_ADDRESS = 7'h23;
-  localparam int       REVISION_VALUE   = 'h0201;
+  localparam int       REVISION_VALUE   = 'h0300;
 
   localparam int RO_COUNT = 7;
   localparam int RO_ADDRESS [RO_COUNT] = '{'h00, 'h16, 'h17, 'h18, 'h21, 'h22, 'h23};
@@ -1764,3 +1764,614 @@
 
     mismatches = check_rx(1, coefficients_done_ns, $realtime, "workload", 0);
   endtask
+
+  // ===========================================================================
+  // Steps of tap_hold, lms_steps and done_edges
+  // ===========================================================================
+  // These tests may run second in a simulation, so they start from a quiet
+  // bench and compare only streams recorded after their own chip reset.
+  task automatic quiet_bench();
+    core_clock_hold = 1'b0;
+    line_clock_run  = 1'b1;
+    feed_symbols    = 1'b0;
+    dsp_junk        = 1'b0;
+    dsp_junk_tag    = 2'b11;
+    dsp_latency     = 0;
+    train_port      = 0;
+    ref_count       = 0;
+    for (int source = 0; source < 3; source++) drop_dsp_queue(source);
+    for (int port = 0; port < 2; port++) begin
+      rx_mode[port] = RX_ZERO;
+      set_identity_taps(port);
+    end
+    set_reset_flags(3, 1'b0);
+    for (int i = 0; i < INTERP_COEFS; i++) interp_coef[i] = (i % 8 == 0) ? 'h7FFF : 0;
+    for (int i = 0; i < DECIM_COEFS; i++) decim_coef[i] = (i % 8 == 0) ? 'h7FFF : 0;
+  endtask
+
+  task automatic random_taps(output int values [MAX_TAPS], input int limit);
+    for (int i = 0; i < MAX_TAPS; i++) values[i] = (i < EQ_TAPS) ? random_range(SEED_BENCH, -limit, limit) : 0;
+  endtask
+
+  task automatic wait_samples(input int port, input realtime from_ns, input int count, input string label);
+    int seen;
+    realtime limit;
+    limit = $realtime + 300.0 * US;
+    forever begin
+      seen = 0;
+      for (int i = dsp_out_count[port] - 1; i >= 0 && dsp_out_time[port][i] > from_ns; i--) seen++;
+      if (seen >= count) return;
+      if ($realtime > limit) begin
+        report_error($sformatf("%s: port %0d delivered %0d samples after %0.1f ns, waited for %0d", label, port, seen,
+                               from_ns, count));
+        return;
+      end
+      wait_ns(1.0 * US);
+    end
+  endtask
+
+  // First window of port 0 that starts after a time, once it holds count
+  // samples
+  task automatic wait_window(input realtime from_ns, input int count, input string label, output int window);
+    realtime limit;
+    window = -1;
+    limit = $realtime + 600.0 * US;
+    while (window < 0 || window + count > dsp_out_count[0]) begin
+      wait_ns(1.0 * US);
+      if (window < 0)
+        for (int i = dsp_out_count[0] - 1; i >= 0 && dsp_out_time[0][i] > from_ns; i--)
+          if (i == 0 || dsp_out_time[0][i] - dsp_out_time[0][i - 1] > WINDOW_GAP_NS) window = i;
+      if ($realtime > limit) begin
+        report_error($sformatf("%s: no window of port 0 with %0d samples after %0.1f ns", label, count, from_ns));
+        window = -1;
+        return;
+      end
+    end
+  endtask
+
+  // ===========================================================================
+  // tap_hold
+  // ===========================================================================
+  task automatic test_tap_hold();
+    int first  [MAX_TAPS];
+    int second [MAX_TAPS];
+    int third  [MAX_TAPS];
+    int fourth [MAX_TAPS];
+    int mismatches;
+    realtime start_ns;
+    realtime release0_ns;
+    realtime reset1_ns;
+    realtime release1_ns;
+    realtime mbist_ns;
+    realtime done_ns;
+
+    quiet_bench();
+    chip_reset(200.0);
+    start_ns = $realtime;
+    start_random_rx(2000);
+    random_taps(first, 8000);
+    random_taps(second, 8000);
+    random_taps(third, 8000);
+    random_taps(fourth, 8000);
+    wait_ns(2.0 * US);
+    write_working_taps(first);
+    spi_write(REG_TAP_CMD, TAP_SAVE | 4);
+
+    // Soft reset of port 0, the training port after rst_n
+    spi_write(REG_CTRL, 'h0002);
+    write_working_taps(second);
+    spi_expect(REG_TAP_INDEX, EQ_TAPS, "tap_hold: TAP_INDEX after tap writes in the port 0 reset");
+    expect_working_taps(second, "tap_hold: tap writes in the port 0 reset");
+    spi_write(REG_TAP_CMD, TAP_SAVE | 9);
+    spi_write(REG_TAP_CMD, TAP_LOAD | 4);
+    expect_working_taps(first, "tap_hold: set 4 loaded in the port 0 reset");
+    spi_write(REG_TAP_CMD, TAP_APPLY0);
+    spi_write(REG_CTRL, 'h0000);
+    release0_ns = $realtime;
+
+    // Soft reset of port 1 as the training port
+    spi_write(REG_TRAIN_CTRL, TRAIN_PORT);
+    spi_write(REG_CTRL, 'h0004);
+    reset1_ns = $realtime;
+    write_working_taps(third);
+    expect_working_taps(third, "tap_hold: tap writes in the port 1 reset");
+    spi_write(REG_TAP_CMD, TAP_SAVE | 10);
+    spi_write(REG_TAP_CMD, TAP_LOAD | 4);
+    spi_write(REG_TAP_CMD, TAP_APPLY1);
+    spi_write(REG_CTRL, 'h0000);
+    release1_ns = $realtime;
+
+    // Sets saved in the resets
+    spi_write(REG_TAP_CMD, TAP_LOAD | 9);
+    expect_working_taps(second, "tap_hold: set 9 saved in the port 0 reset");
+    spi_write(REG_TAP_CMD, TAP_LOAD | 10);
+    expect_working_taps(third, "tap_hold: set 10 saved in the port 1 reset");
+
+    // MBIST once both first bodies have begun: tap writes taken, apply ignored
+    wait_samples(0, release0_ns, 200, "tap_hold");
+    wait_samples(1, release1_ns, 200, "tap_hold");
+    spi_write(REG_MBIST_CTRL, 1);
+    mbist_ns = $realtime;
+    write_working_taps(fourth);
+    spi_write(REG_TAP_CMD, TAP_APPLY0);
+    spi_expect_masked(REG_STATUS, STATUS_MBIST_BUSY, STATUS_MBIST_BUSY, "tap_hold: mbist_busy after the tap writes");
+    wait_status(STATUS_MBIST_BUSY | STATUS_MBIST_DONE, STATUS_MBIST_DONE, 100.0 * US, "tap_hold: MBIST end", done_ns);
+    spi_write(REG_STATUS, STATUS_MBIST_DONE);
+    expect_working_taps(fourth, "tap_hold: tap writes during MBIST");
+    wait_samples(0, done_ns, 200, "tap_hold");
+    expect_no_overflow("tap_hold");
+
+    // Equalizer outputs from sample 0 of the first body after each reset
+    for (int port = 0; port < 2; port++) begin
+      taps_after[port] = first;
+      taps_switch_ns[port] = port ? release1_ns : release0_ns;
+    end
+    mismatches = check_rx(1, start_ns, reset1_ns, "tap_hold: port 1 before its reset", 0);
+    mismatches = check_rx(0, release0_ns, mbist_ns, "tap_hold: port 0 after an apply in its reset", 0);
+    mismatches = check_rx(1, release1_ns, mbist_ns, "tap_hold: port 1 after an apply in its reset", 0);
+    mismatches = check_rx(0, done_ns, $realtime, "tap_hold: port 0 after MBIST", 0);
+  endtask
+
+  // ===========================================================================
+  // lms_steps
+  // ===========================================================================
+  // One training of port 0 serves the reference and step-size checks. Each
+  // TAP_CMD save in LMS waits for the end of a step, so a saved set holds the
+  // taps at a step boundary whose number the model finds by search. A load
+  // of the starting taps between the two checks gives the second one a known
+  // state whatever the first one finds.
+  localparam int LMS_RX_START     = 1350;
+  localparam int REF_LOADED       = 1024;
+  localparam int REF_PARTIAL [3]  = '{11, 6, 1};
+  localparam int MU_WRITES        = 6;
+  localparam int SEARCH_STEPS     = 200;
+  localparam int MODEL_CANDIDATES = 16;
+  localparam int START_SET        = 15;
+
+  int reference_base [SYM_LEN];
+  int reference_tail [SYM_LEN];
+  int saved_taps     [16][MAX_TAPS];
+  int model_taps     [MAX_TAPS];
+  int switch_taps    [MAX_TAPS];
+  int candidate_taps [MODEL_CANDIDATES][MAX_TAPS];
+  int candidate_step [MODEL_CANDIDATES];
+  int candidate_count;
+  int next_taps      [MODEL_CANDIDATES][MAX_TAPS];
+  int next_step      [MODEL_CANDIDATES];
+  int next_count;
+  bit candidate_overflow;
+
+  // LMS step n on model_taps (section 8.8)
+  function automatic void model_step(int n, int mu);
+    int operand [EQ_TAPS];
+    longint sum;
+    int y;
+    int direction;
+    if (n >= REF_LOADED) return;
+    sum = 0;
+    for (int i = 0; i < EQ_TAPS; i++) begin
+      operand[i] = average_store[modulo(n - i, SYM_LEN)];
+      sum += longint'(model_taps[i] >>> 8) * operand[i];
+    end
+    y = saturate((sum + (1 << 13)) >>> 14, 16);
+    direction = sign_of(ref_samples[n] - y);
+    if (direction != 0)
+      for (int i = 0; i < EQ_TAPS; i++)
+        model_taps[i] = saturate(longint'(model_taps[i]) + direction * (operand[i] >>> mu), 24);
+  endfunction
+
+  function automatic bit model_matches(int set);
+    for (int i = 0; i < EQ_TAPS; i++)
+      if (((model_taps[i] >>> 8) & 'hFFFF) != saved_taps[set][i]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void add_next(int step);
+    bit same;
+    for (int c = 0; c < next_count; c++) begin
+      same = (next_step[c] == step);
+      for (int i = 0; i < EQ_TAPS; i++) if (next_taps[c][i] != model_taps[i]) same = 1'b0;
+      if (same) return;
+    end
+    if (next_count >= MODEL_CANDIDATES) begin
+      candidate_overflow = 1'b1;
+      return;
+    end
+    for (int i = 0; i < MAX_TAPS; i++) next_taps[next_count][i] = model_taps[i];
+    next_step[next_count] = step;
+    next_count++;
+  endfunction
+
+  function automatic void take_next();
+    candidate_count = next_count;
+    for (int c = 0; c < next_count; c++) begin
+      for (int i = 0; i < MAX_TAPS; i++) candidate_taps[c][i] = next_taps[c][i];
+      candidate_step[c] = next_step[c];
+    end
+    next_count = 0;
+  endfunction
+
+  function automatic void load_model(int values [MAX_TAPS]);
+    for (int i = 0; i < MAX_TAPS; i++) model_taps[i] = (i < EQ_TAPS) ? values[i] * 256 : 0;
+  endfunction
+
+  // Taps loaded at any step from first to last, then saved, with one m
+  function automatic void search_loaded(int values [MAX_TAPS], int first, int last, int set, int mu);
+    next_count = 0;
+    candidate_overflow = 1'b0;
+    for (int start = first; start <= last && start < REF_LOADED; start++) begin
+      load_model(values);
+      for (int step = start; step <= start + SEARCH_STEPS && step <= REF_LOADED; step++) begin
+        if (model_matches(set)) add_next(step);
+        model_step(step, mu);
+      end
+    end
+    take_next();
+  endfunction
+
+  // Taps saved after m changes from mu_old to mu_new at any step boundary
+  // after a candidate state
+  function automatic void search_switch(int set, int mu_old, int mu_new);
+    next_count = 0;
+    candidate_overflow = 1'b0;
+    for (int c = 0; c < candidate_count; c++) begin
+      for (int i = 0; i < MAX_TAPS; i++) switch_taps[i] = candidate_taps[c][i];
+      for (int change = candidate_step[c]; change <= candidate_step[c] + SEARCH_STEPS && change <= REF_LOADED; change++) begin
+        for (int i = 0; i < MAX_TAPS; i++) model_taps[i] = switch_taps[i];
+        for (int step = change; step <= change + SEARCH_STEPS && step <= REF_LOADED; step++) begin
+          if (model_matches(set)) add_next(step);
+          model_step(step, mu_new);
+        end
+        for (int i = 0; i < MAX_TAPS; i++) model_taps[i] = switch_taps[i];
+        model_step(change, mu_old);
+        for (int i = 0; i < MAX_TAPS; i++) switch_taps[i] = model_taps[i];
+      end
+    end
+    take_next();
+  endfunction
+
+  function automatic string step_list();
+    string text;
+    text = "";
+    for (int c = 0; c < candidate_count; c++) text = {text, (c == 0) ? "" : ", ", $sformatf("%0d", candidate_step[c])};
+    return text;
+  endfunction
+
+  // Restarts the reference address and sends samples 0 to count - 1, those
+  // of a last partial word from the tail values.
+  task automatic send_reference(input int count);
+    int value;
+    spi_write(REG_REF_CTRL, 1);
+    for (int n = 0; n < count; n++) begin
+      value = (n >= count - count % 4) ? reference_tail[n] : reference_base[n];
+      queue_push(SOURCE_REF, value);
+    end
+    for (int step = 0; step < 100 && queue_size(SOURCE_REF) != 0; step++) wait_ns(1.0 * US);
+    if (queue_size(SOURCE_REF) != 0)
+      report_error($sformatf("lms_steps: %0d reference samples still queued", queue_size(SOURCE_REF)));
+    wait_ns(1.0 * US);
+  endtask
+
+  task automatic read_saved_set(input int set);
+    spi_write(REG_TAP_CMD, TAP_LOAD | set);
+    spi_write(REG_TAP_INDEX, 0);
+    for (int i = 0; i < EQ_TAPS; i++) spi_read(REG_TAP_DATA, saved_taps[set][i]);
+  endtask
+
+  task automatic test_lms_steps();
+    int start [MAX_TAPS];
+    int mu [MU_WRITES + 1];
+    realtime mu_ns [MU_WRITES + 1];
+    realtime start_ns;
+    int window;
+    int status;
+
+    quiet_bench();
+    chip_reset(200.0);
+    start_random_rx(7000);
+    wait_ns(2.0 * US);
+    spi_write(REG_RX_START0, LMS_RX_START);
+
+    // Reference in whole words, then loads that end 3, 2 and 1 samples into
+    // a word. Their last samples are full scale of the other sign than the
+    // whole words left there, which flips the error sign of those steps.
+    for (int n = 0; n < SYM_LEN; n++) begin
+      reference_base[n] = random_range(SEED_BENCH, -32768, 32767);
+      reference_tail[n] = reference_base[n];
+    end
+    foreach (REF_PARTIAL[load]) begin
+      for (int n = REF_PARTIAL[load] - REF_PARTIAL[load] % 4; n < REF_PARTIAL[load]; n++) begin
+        reference_base[n] = n[0] ? -32768 : 32767;
+        reference_tail[n] = n[0] ? 32767 : -32768;
+      end
+    end
+    send_reference(REF_LOADED);
+    foreach (REF_PARTIAL[load]) send_reference(REF_PARTIAL[load]);
+    for (int n = 0; n < REF_LOADED; n++) begin
+      ref_samples[n] = reference_base[n];
+      foreach (REF_PARTIAL[load])
+        if (n < REF_PARTIAL[load] && n >= REF_PARTIAL[load] - REF_PARTIAL[load] % 4) ref_samples[n] = reference_tail[n];
+    end
+
+    // Start from taps that set 15 also holds
+    random_taps(start, 8000);
+    write_working_taps(start);
+    spi_write(REG_TAP_CMD, TAP_SAVE | START_SET);
+    mu[0] = 3;
+    spi_write(REG_TRAIN_MU, mu[0]);
+    spi_write(REG_TRAIN_PASSES, 0);
+    spi_write(REG_TRAIN_CTRL, TRAIN_START | TRAIN_LMS);
+    start_ns = $realtime;
+    wait_window(start_ns, SYM_LEN, "lms_steps", window);
+    if (window < 0) return;
+
+    // Saves in LMS
+    spi_write(REG_TAP_CMD, TAP_SAVE | 0);
+    spi_write(REG_TAP_CMD, TAP_LOAD | START_SET);
+    spi_write(REG_TAP_CMD, TAP_SAVE | 1);
+    for (int write = 1; write <= MU_WRITES; write++) begin
+      mu[write] = mu[write - 1] + random_range(SEED_BENCH, 1, 3);
+      if (mu[write] > 6) mu[write] -= 5;
+      spi_write(REG_TRAIN_MU, mu[write]);
+      mu_ns[write] = $realtime;
+      spi_write(REG_TAP_CMD, TAP_SAVE | (1 + write));
+    end
+    spi_write(REG_TRAIN_CTRL, TRAIN_STOP);
+    spi_read(REG_STATUS, status);
+    if ((status & (STATUS_TRAIN_BUSY | STATUS_TRAIN_DONE)) != STATUS_TRAIN_DONE)
+      report_error($sformatf("lms_steps: STATUS reads %04h after the stop, train_done expected alone", status));
+    spi_write(REG_STATUS, STATUS_TRAIN_DONE);
+    for (int set = 0; set <= MU_WRITES + 1; set++) read_saved_set(set);
+    expect_no_overflow("lms_steps");
+    average_body(0, window, 0, 0);
+    report_note($sformatf("lms_steps: averaged window from %0.1f ns, training started at %0.1f ns",
+                          dsp_out_time[0][window], start_ns));
+
+    // Reference loads ending inside a word (section 11.3)
+    search_loaded(start, 0, 0, 0, mu[0]);
+    if (candidate_count == 0)
+      report_error("ref_words: taps saved in LMS match no step of the model whose reference holds the samples of the loads that end inside a word (section 11.3)");
+    else if (candidate_step[0] < REF_PARTIAL[0])
+      report_error($sformatf("ref_words: taps saved at step %0d, before step %0d that the partial words reach",
+                             candidate_step[0], REF_PARTIAL[0]));
+    else
+      report_note($sformatf("ref_words: taps saved at step %s follow the samples of the loads that end inside a word",
+                            step_list()));
+
+    // Model state after the load of set 15
+    if (candidate_count > 0) search_loaded(start, candidate_step[0], candidate_step[0] + 4 * SEARCH_STEPS, 1, mu[0]);
+    else search_loaded(start, 0, REF_LOADED - 1, 1, mu[0]);
+    if (candidate_count == 0 || candidate_overflow) begin
+      report_error($sformatf("mu_step: taps saved after the load of set %0d match %0d steps of the model", START_SET,
+                             candidate_overflow ? MODEL_CANDIDATES + 1 : 0));
+      return;
+    end
+
+    // TRAIN_MU writes (sections 8.8 and 11.1)
+    for (int write = 1; write <= MU_WRITES; write++) begin
+      search_switch(1 + write, mu[write - 1], mu[write]);
+      if (candidate_count == 0) begin
+        report_error($sformatf("mu_step: taps saved after TRAIN_MU write %0d (%0d to %0d at %0.1f ns) match no change of m at a step boundary",
+                               write, mu[write - 1], mu[write], mu_ns[write]));
+        return;
+      end
+      if (candidate_overflow) begin
+        report_error($sformatf("mu_step: taps saved after TRAIN_MU write %0d match more than %0d model states", write,
+                               MODEL_CANDIDATES));
+        return;
+      end
+    end
+    if (candidate_step[0] > REF_LOADED - SEARCH_STEPS)
+      report_error($sformatf("mu_step: LMS reached step %0d, too near the end of the loaded reference", candidate_step[0]));
+    else
+      report_note($sformatf("mu_step: %0d TRAIN_MU writes in LMS each changed m at a step boundary, last save at step %s",
+                            MU_WRITES, step_list()));
+  endtask
+
+  // ===========================================================================
+  // done_edges
+  // ===========================================================================
+  // A read whose address arrives with the core clock held is fetched in a
+  // known core cycle once the clock runs again. Held reads that follow each
+  // other are one fetch time apart, so each end is read again with the reads
+  // offset by one cycle until every cycle is covered. The end of averaging is
+  // reached with the line clock held short of the body's last input pair,
+  // which the line then delivers with the core clock held. Each training
+  // takes a symbol period, and +average_sweeps=N reads only N of the
+  // offsets.
+  localparam int MBIST_CYCLES = 5129;
+  localparam int FETCH_LIMIT  = 12;
+  localparam int EDGE_BEFORE  = 10;
+  localparam int EDGE_AFTER   = 30;
+  localparam int PAIR_MARGIN  = 4;
+  localparam int EDGE_READS   = 80;
+
+  int fetch_cycles;
+
+  task automatic hold_clocks();
+    if (core_clock_hold) return;
+    line_clock_run = 1'b0;
+    @(posedge clk_core);
+    core_clock_hold = 1'b1;
+    @(negedge clk_core);
+    wait_ns(4.0 * LINE_HALF_NS);
+  endtask
+
+  task automatic run_clocks();
+    core_clock_hold = 1'b0;
+    line_clock_run  = 1'b1;
+  endtask
+
+  task automatic core_step(input int cycles);
+    if (cycles <= 0) return;
+    core_clock_hold = 1'b0;
+    repeat (cycles) @(posedge clk_core);
+    core_clock_hold = 1'b1;
+    @(negedge clk_core);
+  endtask
+
+  // The line clock process passes its run test as a cycle starts, so the
+  // stop is written 1 ns into the last cycle.
+  task automatic line_step(input int cycles);
+    if (cycles <= 0) return;
+    line_clock_run = 1'b1;
+    repeat (cycles - 1) @(negedge afe_rx_clk);
+    wait_ns(1.0);
+    line_clock_run = 1'b0;
+    @(negedge afe_rx_clk);
+  endtask
+
+  task automatic spi_read_held(input bit [6:0] address, input int cycles, output int data);
+    fork
+      spi_read(address, data);
+      begin
+        repeat (8) @(posedge spi_sck);
+        core_step(cycles);
+      end
+    join
+  endtask
+
+  // The read that falls short is fetched late, so a plain read follows it.
+  task automatic measure_fetch();
+    int value;
+    hold_clocks();
+    fetch_cycles = 0;
+    for (int cycles = FETCH_LIMIT; cycles >= 1; cycles--) begin
+      spi_read_held(REG_ID, cycles, value);
+      if (value != 'h7DFE) break;
+      fetch_cycles = cycles;
+    end
+    run_clocks();
+    wait_ns(1.0 * US);
+    spi_read(REG_ID, value);
+    spi_expect(REG_ID, 'h7DFE, "done_edges: ID after the fetch measurement");
+    if (fetch_cycles == 0) report_error($sformatf("done_edges: no read fetched within %0d core cycles", FETCH_LIMIT));
+    else report_note($sformatf("done_edges: a read is fetched %0d core cycles after edge 8", fetch_cycles));
+  endtask
+
+  task automatic check_edge_read(input int status, input int busy, input int done, input int cycle, input string label,
+                                 inout int first_idle, inout int busy_reads);
+    if (status == 0) report_error($sformatf("%s: STATUS read in core cycle %0d was not fetched", label, cycle));
+    else if ((status & busy) != 0) busy_reads++;
+    else begin
+      if (first_idle < 0 || cycle < first_idle) first_idle = cycle;
+      if ((status & done) == 0)
+        report_error($sformatf("%s: STATUS read in core cycle %0d reads %04h, busy has fallen and done is not set",
+                               label, cycle, status));
+    end
+  endtask
+
+  // Cycles count from the release of the held start frame.
+  task automatic sweep_mbist(input int offset, inout int first_idle);
+    int status;
+    int cycle;
+    int busy_reads;
+    int reads;
+    realtime seen;
+    hold_clocks();
+    spi_write(REG_MBIST_CTRL, 1);
+    cycle = MBIST_CYCLES - EDGE_BEFORE - fetch_cycles + offset;
+    core_step(cycle);
+    busy_reads = 0;
+    reads = 0;
+    while (cycle + fetch_cycles <= MBIST_CYCLES + EDGE_AFTER) begin
+      spi_read_held(REG_STATUS, fetch_cycles, status);
+      cycle += fetch_cycles;
+      reads++;
+      check_edge_read(status, STATUS_MBIST_BUSY, STATUS_MBIST_DONE, cycle, "done_edges: MBIST end", first_idle, busy_reads);
+    end
+    run_clocks();
+    if (busy_reads == 0 || busy_reads == reads)
+      report_error($sformatf("done_edges: MBIST end: %0d of %0d reads busy, the reads miss the end", busy_reads, reads));
+    wait_status(STATUS_MBIST_BUSY | STATUS_MBIST_DONE, STATUS_MBIST_DONE, 20.0 * US, "done_edges: MBIST end", seen);
+    spi_write(REG_STATUS, STATUS_MBIST_DONE);
+  endtask
+
+  // One training without LMS. Cycles count from the release of the core
+  // clock after the last input pairs.
+  task automatic sweep_average(input int offset, inout int first_idle);
+    int status;
+    int cycle;
+    int busy_reads;
+    int reads;
+    int window;
+    int final_pair;
+    int idle;
+    realtime start_ns;
+    realtime seen;
+
+    spi_write(REG_TRAIN_CTRL, TRAIN_START);
+    start_ns = $realtime;
+    wait_window(start_ns, 3000, "done_edges", window);
+    if (window < 0) return;
+
+    // Input pair of body sample 4095
+    if (check_rx(0, dsp_out_time[0][window], $realtime, "done_edges: averaged window", 0) != 0) return;
+    final_pair = rx_first_anchor + floor_div(5 * (rx_first_phase + SYM_LEN - 1), 4) - floor_div(5 * rx_first_phase, 4);
+
+    // Line held a few pairs short, core held once it has taken the rest
+    forever begin
+      @(negedge afe_rx_clk);
+      wait_ns(1.0);
+      if (afe_in_count >= final_pair - PAIR_MARGIN && !rx_sel_next) break;
+    end
+    line_clock_run = 1'b0;
+    wait_ns(4.0 * LINE_HALF_NS + 2.0 * US);
+    @(posedge clk_core);
+    core_clock_hold = 1'b1;
+    @(negedge clk_core);
+    spi_read_held(REG_STATUS, fetch_cycles, status);
+    if ((status & STATUS_TRAIN_BUSY) == 0) begin
+      report_error($sformatf("done_edges: STATUS reads %04h with the last %0d input pairs of the averaged body held back",
+                             status, PAIR_MARGIN + 1));
+      run_clocks();
+      return;
+    end
+    line_step(2 * (PAIR_MARGIN + 4));
+
+    // Reads up to a few after the first one that finds training ended
+    cycle = offset;
+    core_step(offset);
+    idle = -1;
+    busy_reads = 0;
+    reads = 0;
+    while (reads < EDGE_READS && (idle < 0 || cycle < idle + 4 * fetch_cycles)) begin
+      spi_read_held(REG_STATUS, fetch_cycles, status);
+      cycle += fetch_cycles;
+      reads++;
+      check_edge_read(status, STATUS_TRAIN_BUSY, STATUS_TRAIN_DONE, cycle, "done_edges: end of averaging", idle, busy_reads);
+    end
+    run_clocks();
+    if (busy_reads == 0 || idle < 0)
+      report_error($sformatf("done_edges: end of averaging: %0d of %0d reads busy, the reads miss the end", busy_reads, reads));
+    if (idle >= 0 && (first_idle < 0 || idle < first_idle)) first_idle = idle;
+    wait_status(STATUS_TRAIN_BUSY | STATUS_TRAIN_DONE, STATUS_TRAIN_DONE, 20.0 * US, "done_edges: training end", seen);
+    spi_write(REG_STATUS, STATUS_TRAIN_DONE);
+  endtask
+
+  task automatic test_done_edges();
+    int average_sweeps;
+    int first_idle;
+
+    quiet_bench();
+    chip_reset(200.0);
+    start_random_rx(4000);
+    wait_ns(2.0 * US);
+    measure_fetch();
+    if (fetch_cycles == 0) return;
+    if (!$value$plusargs("average_sweeps=%d", average_sweeps)) average_sweeps = fetch_cycles;
+
+    // MBIST end (integration notes, section 9.2)
+    first_idle = -1;
+    for (int offset = 0; offset < fetch_cycles; offset++) sweep_mbist(offset, first_idle);
+    report_note($sformatf("done_edges: MBIST end read in every core cycle from %0d to %0d, mbist_busy reads 0 from cycle %0d",
+                          MBIST_CYCLES - EDGE_BEFORE, MBIST_CYCLES + EDGE_AFTER, first_idle));
+
+    // End of averaging (interface specification, sections 11.1 and 14), on
+    // the first bodies after MBIST
+    first_idle = -1;
+    for (int sweep = 0; sweep < average_sweeps; sweep++) sweep_average(sweep % fetch_cycles, first_idle);
+    report_note($sformatf("done_edges: end of averaging read in %0d of every %0d core cycles, train_busy reads 0 from cycle %0d",
+                          (average_sweeps < fetch_cycles) ? average_sweeps : fetch_cycles, fetch_cycles, first_idle));
+    expect_no_overflow("done_edges");
+  endtask
