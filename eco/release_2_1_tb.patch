Release 2.1 bench: REVISION at 0x23, TRAIN_CTRL.port held while training runs and STATUS.train_ctrl_held
(bit 10), in the regs, train, mbist, reset_line and reset_port runs, and a short training of port 1 in the train run.

diff -u a/tb/ovada_tdfe_tests.svh b/tb/ovada_tdfe_tests.svh
--- a/tb/ovada_tdfe_tests.svh
+++ b/tb/ovada_tdfe_tests.svh
@@ -11,12 +11,14 @@
   localparam int STATUS_OVERFLOW     = 'h0018;
   localparam int STATUS_TRAIN_BUSY   = 'h0100;
   localparam int STATUS_TRAIN_DONE   = 'h0200;
+  localparam int STATUS_TRAIN_HELD   = 'h0400;
   localparam int STATUS_MBIST_BUSY   = 'h1000;
   localparam int STATUS_MBIST_DONE   = 'h2000;
   localparam int STATUS_MBIST_FAIL   = 'h4000;
 
   localparam int TRAIN_START         = 'h0001;
   localparam int TRAIN_STOP          = 'h0002;
+  localparam int TRAIN_PORT          = 'h0010;
   localparam int TRAIN_LMS           = 'h0100;
 
   localparam int TAP_SAVE            = 'h0010;
@@ -37,17 +39,51 @@
   localparam int RW_SECOND  [RW_COUNT] = '{'h0002, 'h0055, 'h0155, 'h002A, 'h00AA, 'h0055, 'h0015, 'h0AAA, 'h0555, 'h002A,
                                            'h0100, 'h0005, 'h0005, 'h0055, 'hAAAA, 'h5555, 'h0005};
 
-  localparam int RO_COUNT = 6;
-  localparam int RO_ADDRESS [RO_COUNT] = '{'h00, 'h16, 'h17, 'h18, 'h21, 'h22};
-  localparam int RO_RESET   [RO_COUNT] = '{'h7DFE, 0, 0, 0, 0, 0};
+  // REVISION is addressed by number, as tdfe_pkg names it only from release 2.1 on.
+  localparam bit [6:0] REVISION_ADDRESS = 7'h23;
+  localparam int       REVISION_VALUE   = 'h0201;
+
+  localparam int RO_COUNT = 7;
+  localparam int RO_ADDRESS [RO_COUNT] = '{'h00, 'h16, 'h17, 'h18, 'h21, 'h22, 'h23};
+  localparam int RO_RESET   [RO_COUNT] = '{'h7DFE, 0, 0, 0, 0, 0, REVISION_VALUE};
 
   localparam int UNUSED_COUNT = 11;
-  localparam int UNUSED_ADDRESS [UNUSED_COUNT] = '{'h0D, 'h0E, 'h0F, 'h1D, 'h1E, 'h1F, 'h23, 'h30, 'h41, 'h5A, 'h7F};
+  localparam int UNUSED_ADDRESS [UNUSED_COUNT] = '{'h0D, 'h0E, 'h0F, 'h1D, 'h1E, 'h1F, 'h24, 'h30, 'h41, 'h5A, 'h7F};
 
   task automatic expect_no_overflow(input string label);
     spi_expect_masked(REG_STATUS, STATUS_OVERFLOW, 0, label);
   endtask
 
+  task automatic expect_revision(input string label);
+    spi_expect(REVISION_ADDRESS, REVISION_VALUE, {"REVISION ", label});
+  endtask
+
+  task automatic expect_train_held(input bit held, input string label);
+    spi_expect_masked(REG_STATUS, STATUS_TRAIN_HELD, held ? STATUS_TRAIN_HELD : 0, {"train_ctrl_held ", label});
+  endtask
+
+  // Sets STATUS.train_ctrl_held by a port change while training on a port
+  // runs, then stops the training and clears train_done.
+  task automatic set_train_held(input int port, input string label);
+    spi_write(REG_TRAIN_CTRL, TRAIN_START | (port << 4));
+    spi_write(REG_TRAIN_CTRL, (1 - port) << 4);
+    spi_expect(REG_TRAIN_CTRL, port << 4, {"TRAIN_CTRL after a port change in training ", label});
+    spi_write(REG_TRAIN_CTRL, TRAIN_STOP | (port << 4));
+    spi_write(REG_STATUS, STATUS_TRAIN_DONE);
+    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY | STATUS_TRAIN_DONE | STATUS_TRAIN_HELD, STATUS_TRAIN_HELD,
+                      {"STATUS after a port change in training ", label});
+  endtask
+
+  // Stops the line clock and then the core clock after a rising edge, so
+  // that a whole SPI frame can wait in the core's request synchronizer.
+  task automatic freeze_clocks();
+    line_clock_run = 1'b0;
+    @(posedge clk_core);
+    core_clock_hold = 1'b1;
+    @(negedge clk_core);
+    wait_ns(4.0 * LINE_HALF_NS);
+  endtask
+
   task automatic write_working_taps(input int values [MAX_TAPS]);
     spi_write(REG_TAP_INDEX, 0);
     for (int i = 0; i < EQ_TAPS; i++) spi_write(REG_TAP_DATA, values[i]);
@@ -259,6 +295,7 @@
     spi_write(REG_STATUS, STATUS_MBIST_DONE);
     spi_expect_masked(REG_STATUS, STATUS_MBIST_DONE, 0, "mbist_done after writing 1");
     spi_expect(REG_ID, 'h7DFE, "ID after MBIST");
+    expect_revision("after MBIST in regs");
   endtask
 
   // ===========================================================================
@@ -433,8 +470,14 @@
     int trained [MAX_TAPS];
     int pattern [MAX_TAPS];
     int mismatches;
+    int other_port;
+    realtime period_ns;
+    bit lms_written;
+    bit port_written;
 
     check_model_train();
+    other_port = 1 - CASE_TRAIN_PORT;
+    period_ns = LINE_PERIOD_SAMPLES * 4.0 * LINE_HALF_NS;
 
     line_clock_run = 1'b0;
     rx_mode[CASE_TRAIN_PORT] = RX_TRAIN;
@@ -495,14 +538,17 @@
       report_error($sformatf("train: %0d reference samples still queued after 300 us", queue_size(SOURCE_REF)));
     wait_ns(1.0 * US);
 
-    // Start in the middle of a window, so that the next windows are averaged
+    // Start in the middle of a window, so that the next windows are averaged.
+    // lms_enable comes later, with a write during the first averaged body.
     wait_mid_window(CASE_TRAIN_PORT, 40.0 * US);
-    spi_write(REG_TRAIN_CTRL, TRAIN_START | TRAIN_LMS | (CASE_TRAIN_PORT << 4));
+    spi_write(REG_TRAIN_CTRL, TRAIN_START | (CASE_TRAIN_PORT << 4));
     start_ns = $realtime;
     spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY, STATUS_TRAIN_BUSY, "train_busy after the start");
 
     // Averaged windows as the equalizer passes them with its reset taps
     found = 0;
+    lms_written = 1'b0;
+    port_written = 1'b0;
     while (found < TRAIN_AVERAGED) begin
       wait_ns(5.0 * US);
       found = 0;
@@ -514,13 +560,44 @@
           found++;
         end
       end
+
+      // lms_enable with the same port in the first body
+      if (!lms_written && dsp_out_count[CASE_TRAIN_PORT] > 0 &&
+          last_window_start(CASE_TRAIN_PORT) > start_ns) begin
+        spi_write(REG_TRAIN_CTRL, TRAIN_LMS | (CASE_TRAIN_PORT << 4));
+        spi_expect(REG_TRAIN_CTRL, TRAIN_LMS | (CASE_TRAIN_PORT << 4), "train: TRAIN_CTRL after lms_enable in averaging");
+        expect_train_held(1'b0, "after a write of the same port in averaging");
+        lms_written = 1'b1;
+      end
+
+      // Port change in the second body, which must still average the training port
+      if (!port_written && found == 1) begin
+        spi_write(REG_TRAIN_CTRL, TRAIN_LMS | (other_port << 4));
+        spi_expect(REG_TRAIN_CTRL, TRAIN_LMS | (CASE_TRAIN_PORT << 4), "train: TRAIN_CTRL after a port change in averaging");
+        spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY | STATUS_TRAIN_DONE | STATUS_TRAIN_HELD,
+                          STATUS_TRAIN_BUSY | STATUS_TRAIN_HELD, "train: STATUS after a port change in averaging");
+        spi_write(REG_STATUS, 'hFFFF & ~(STATUS_TRAIN_HELD | STATUS_OVERFLOW));
+        expect_train_held(1'b1, "after writing 1 to other STATUS bits");
+        spi_write(REG_STATUS, STATUS_TRAIN_HELD);
+        expect_train_held(1'b0, "after writing 1");
+        port_written = 1'b1;
+      end
+
       if ($realtime - start_ns > 800.0 * US) begin
         report_error("train: averaged windows not received");
         return;
       end
     end
+    if (!lms_written || !port_written)
+      report_error("train: the TRAIN_CTRL writes in averaging were not made");
     for (int q = 0; q < TRAIN_AVERAGED; q++) average_body(CASE_TRAIN_PORT, window_start[q], q, CASE_TRAIN_K);
 
+    // Port change in LMS, with a start that training ignores
+    spi_write(REG_TRAIN_CTRL, TRAIN_START | TRAIN_LMS | (other_port << 4));
+    spi_expect(REG_TRAIN_CTRL, TRAIN_LMS | (CASE_TRAIN_PORT << 4), "train: TRAIN_CTRL after a port change in LMS");
+    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY | STATUS_TRAIN_DONE | STATUS_TRAIN_HELD,
+                      STATUS_TRAIN_BUSY | STATUS_TRAIN_HELD, "train: STATUS after a port change in LMS");
+
     // Expected passes, and a threshold that ends training a pass early
     reset_working_taps();
     for (int pass = 0; pass < TRAIN_PASSES_RUN; pass++) begin
@@ -565,6 +642,89 @@
     // Windows seen by the DSP through the reset taps
     mismatches = check_rx(CASE_TRAIN_PORT, 0.0, reset_ns, "train before the soft reset", 1);
     mismatches = check_rx(CASE_TRAIN_PORT, release_ns, $realtime, "train", 1);
+
+    // A stop carrying the other port ends training and holds port
+    spi_write(REG_STATUS, STATUS_TRAIN_HELD | STATUS_TRAIN_DONE);
+    expect_train_held(1'b0, "after writing 1 at the training end");
+    spi_write(REG_TRAIN_CTRL, TRAIN_START | (CASE_TRAIN_PORT << 4));
+    spi_write(REG_TRAIN_CTRL, TRAIN_STOP | TRAIN_LMS | (other_port << 4));
+    spi_expect(REG_TRAIN_CTRL, TRAIN_LMS | (CASE_TRAIN_PORT << 4), "train: TRAIN_CTRL after a stop with the other port");
+    spi_read(REG_STATUS, value);
+    if ((value & (STATUS_TRAIN_BUSY | STATUS_TRAIN_HELD)) != 0)
+      report_error($sformatf("train: STATUS reads %04h after a stop with the other port, train_busy and train_ctrl_held expected at 0",
+                             value));
+    if (!(value & STATUS_TRAIN_DONE))
+      report_error($sformatf("train: STATUS reads %04h after a stop, train_done expected at 1 (section 11.1)", value));
+    spi_write(REG_STATUS, STATUS_TRAIN_DONE);
+
+    // Port write three core cycles after a stop, the earliest that the SPI
+    // path allows. Both frames wait in the request synchronizer with the
+    // clocks held; after three core edges the stop has reached its access
+    // cycle, and a frame sent sooner would replace its address and data.
+    spi_write(REG_TRAIN_CTRL, TRAIN_START | (CASE_TRAIN_PORT << 4));
+    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY, STATUS_TRAIN_BUSY, "train: train_busy before the timed stop");
+    freeze_clocks();
+    spi_write(REG_TRAIN_CTRL, TRAIN_STOP | (CASE_TRAIN_PORT << 4));
+    core_clock_hold = 1'b0;
+    repeat (3) @(posedge clk_core);
+    core_clock_hold = 1'b1;
+    @(negedge clk_core);
+    spi_write(REG_TRAIN_CTRL, other_port << 4);
+    core_clock_hold = 1'b0;
+    line_clock_run = 1'b1;
+    spi_expect(REG_TRAIN_CTRL, other_port << 4, "train: TRAIN_CTRL after a port write three cycles after a stop");
+    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY | STATUS_TRAIN_HELD, 0,
+                      "train: STATUS after a port write three cycles after a stop");
+
+    // Short training of the other port: one averaged body and one pass, whose
+    // results depend on that port's stream and sample index. The model takes
+    // the body from the window that the port delivers through its reset taps.
+    spi_write(REG_STATUS, STATUS_TRAIN_DONE);
+    spi_write(REG_TRAIN_AVG_SYMBOLS, 1);
+    spi_write(REG_TRAIN_PASSES, 1);
+    reset_working_taps();
+    for (int i = 0; i < MAX_TAPS; i++) pattern[i] = working_taps[i] >>> 8;
+    write_working_taps(pattern);
+
+    // Start at least 5 us ahead of the next body, which is then the one averaged
+    while (last_window_start(other_port) < 0.0 ||
+           last_window_start(other_port) + period_ns - $realtime < 5.0 * US)
+      wait_ns(1.0 * US);
+    spi_write(REG_TRAIN_CTRL, TRAIN_START | TRAIN_LMS | (other_port << 4));
+    start_ns = $realtime;
+    wait_status(STATUS_TRAIN_DONE, STATUS_TRAIN_DONE, 1000.0 * US, $sformatf("training end on port %0d", other_port), seen);
+
+    // Expected pass from the first window after the start
+    found = 0;
+    for (int i = 0; i < dsp_out_count[other_port] && found == 0; i++) begin
+      if (dsp_out_time[other_port][i] > start_ns &&
+          (i == 0 || dsp_out_time[other_port][i] - dsp_out_time[other_port][i - 1] > WINDOW_GAP_NS) &&
+          i + SYM_LEN <= dsp_out_count[other_port]) begin
+        window_start[0] = i;
+        found = 1;
+      end
+    end
+    if (found == 0) begin
+      report_error($sformatf("train: no whole window of port %0d after its training start", other_port));
+      return;
+    end
+    average_body(other_port, window_start[0], 0, CASE_TRAIN_K);
+    reset_working_taps();
+    lms_pass(CASE_TRAIN_MU);
+    report_note($sformatf("train: port %0d pass error %0d, training ran %0.1f us", other_port, pass_error,
+                          (seen - start_ns) / US));
+
+    // Results of the other port
+    spi_expect(REG_TRAIN_PASS_COUNT, 1, $sformatf("TRAIN_PASS_COUNT after training port %0d", other_port));
+    spi_read(REG_TRAIN_ERROR_LO, value);
+    spi_read(REG_TRAIN_ERROR_HI, value_high);
+    if (((value_high << 16) | value) != int'(pass_error))
+      report_error($sformatf("train: TRAIN_ERROR reads %0d after training port %0d, expected %0d",
+                             (value_high << 16) | value, other_port, pass_error));
+    for (int i = 0; i < MAX_TAPS; i++) trained[i] = (i < EQ_TAPS) ? (working_taps[i] >>> 8) : 0;
+    expect_working_taps(trained, $sformatf("taps trained on port %0d", other_port));
+    spi_write(REG_STATUS, STATUS_TRAIN_DONE);
+    expect_no_overflow("train on the other port");
   endtask
 
   // ===========================================================================
@@ -580,6 +740,7 @@
     realtime last_busy_ns;
     realtime done_ns;
     realtime frame_ns;
+    realtime step_ns;
 
     chip_reset(200.0);
     start_random_rx(4000);
@@ -590,11 +751,15 @@
     end
     write_coefficients(1);
 
-    // Training runs when MBIST starts and must be stopped by it
+    // Training runs when MBIST starts and must be stopped by it. A port
+    // change while it runs sets train_ctrl_held, which MBIST must keep.
     spi_write(REG_TRAIN_AVG_SYMBOLS, 255);
     spi_write(REG_TRAIN_CTRL, TRAIN_START);
-    wait_ns(260.0 * US);
-    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY, STATUS_TRAIN_BUSY, "train_busy before MBIST");
+    step_ns = $realtime;
+    spi_write(REG_TRAIN_CTRL, TRAIN_PORT);
+    wait_ns(260.0 * US - ($realtime - step_ns));
+    spi_expect_masked(REG_STATUS, STATUS_TRAIN_BUSY | STATUS_TRAIN_HELD, STATUS_TRAIN_BUSY | STATUS_TRAIN_HELD,
+                      "train_busy and train_ctrl_held before MBIST");
 
     // Start in traffic
     drop_dsp_queue(0);
@@ -620,7 +785,10 @@
     report_note($sformatf("mbist: ran %0.1f us", (done_ns - mbist_ns) / US));
     if (status & STATUS_MBIST_FAIL) report_error("mbist: STATUS.mbist_fail is set");
     if (status & STATUS_TRAIN_BUSY) report_error("mbist: training still busy after MBIST");
+    if (!(status & STATUS_TRAIN_HELD)) report_error("mbist: train_ctrl_held lost by MBIST");
     spi_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL");
+    spi_expect(REG_TRAIN_CTRL, 0, "TRAIN_CTRL after MBIST");
+    expect_revision("after MBIST");
 
     // Traffic again, the DSP starting a new symbol at sample 0
     for (int port = 0; port < 2; port++) begin
@@ -639,6 +807,12 @@
       mismatches = check_rx(port, coefficients_done_ns, mbist_ns, "mbist before", 0);
       mismatches = check_rx(port, done_ns, $realtime, "mbist after", 0);
     end
+
+    // rst_n clears train_ctrl_held
+    chip_reset(200.0);
+    wait_ns(1.0 * US);
+    expect_train_held(1'b0, "after rst_n");
+    expect_revision("after rst_n");
   endtask
 
   // ===========================================================================
@@ -1071,6 +1245,7 @@
     realtime release_ns;
     realtime release_edge_ns;
     realtime ready_ns;
+    realtime step_ns;
 
     chip_reset(200.0);
     start_random_rx(6000);
@@ -1078,7 +1253,9 @@
     for (int port = 0; port < 2; port++)
       for (int s = 0; s < 3; s++) unused = queue_symbol(port, SYMBOL_RANDOM);
     write_coefficients(1);
-    wait_ns(210.0 * US);
+    step_ns = $realtime;
+    set_train_held(0, "before the line reset");
+    wait_ns(210.0 * US - ($realtime - step_ns));
 
     // Quiet input ahead of the reset clears the decimator history
     for (int port = 0; port < 2; port++) rx_mode[port] = RX_ZERO;
@@ -1097,7 +1274,10 @@
     release_edge_ns = spi_last_edge_ns;
     flush_violations(release_ns);
     wait_status(STATUS_LINE_READY, STATUS_LINE_READY, 50.0 * US, "line_ready after line reset", ready_ns);
-    wait_ns(250.0 * US);
+    step_ns = $realtime;
+    expect_train_held(1'b1, "after the line reset");
+    expect_revision("after the line reset");
+    wait_ns(250.0 * US - ($realtime - step_ns));
     expect_no_overflow("reset_line");
 
     // Transmit streams before and after
@@ -1137,6 +1317,7 @@
     realtime release_ns;
     realtime assert1_ns;
     realtime release1_ns;
+    realtime step_ns;
     int fill_start_edge;
 
     chip_reset(200.0);
@@ -1146,7 +1327,9 @@
     unused = queue_symbol(0, SYMBOL_RANDOM);
     for (int s = 0; s < 4; s++) unused = queue_symbol(1, SYMBOL_RANDOM);
     write_coefficients(1);
-    wait_ns(220.0 * US);
+    step_ns = $realtime;
+    set_train_held(0, "before the port resets");
+    wait_ns(220.0 * US - ($realtime - step_ns));
 
     // Port 0 reset while port 1 runs
     spi_write(REG_CTRL, 'h0002);
@@ -1162,7 +1345,10 @@
     arm_fill(0);
     fill_start_edge = dsp_edge;
     for (int s = 0; s < 4; s++) unused = queue_symbol(0, SYMBOL_RANDOM);
-    wait_ns(455.0 * US);
+    step_ns = $realtime;
+    expect_train_held(1'b1, "after the port 0 reset");
+    expect_revision("after the port 0 reset");
+    wait_ns(455.0 * US - ($realtime - step_ns));
     expect_no_overflow("reset_port");
     expect_ring_fill(0, "reset_port ring fill after the port 0 reset");
     check_fill_time(0, fill_start_edge);
@@ -1182,7 +1368,12 @@
     fill_start_edge = dsp_edge;
     first_after = queue_symbol(1, SYMBOL_RANDOM);
     unused = queue_symbol(1, SYMBOL_RANDOM);
-    wait_ns(325.0 * US);
+    step_ns = $realtime;
+    expect_train_held(1'b1, "after the port 1 reset");
+    expect_revision("after the port 1 reset");
+    spi_write(REG_STATUS, STATUS_TRAIN_HELD);
+    expect_train_held(1'b0, "after writing 1 in reset_port");
+    wait_ns(325.0 * US - ($realtime - step_ns));
     expect_no_overflow("reset_port port 1 reset");
     expect_ring_fill(1, "reset_port ring fill after the port 1 reset");
     check_fill_time(1, fill_start_edge);
