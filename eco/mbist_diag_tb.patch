diff -ru a/tb/ovada_tdfe_tb.sv b/tb/ovada_tdfe_tb.sv
--- a/tb/ovada_tdfe_tb.sv
+++ b/tb/ovada_tdfe_tb.sv
@@ -855,10 +855,15 @@
     $finish;
   endtask
 
+  // +then names a second test that runs after the first in the same
+  // simulation, which keeps the number of runs down.
+  string test_list [$];
+  string then_name;
+
   initial begin
-    watchdog_ns = 3000.0 * US;
-    wait (test_name != "");
-    if (test_name == "dft") watchdog_ns = 5000.0 * US;
+    wait (test_list.size() != 0);
+    watchdog_ns = 0.0;
+    foreach (test_list[i]) watchdog_ns += (test_list[i] == "dft") ? 5000.0 * US : 3000.0 * US;
     #(watchdog_ns);
     report_error($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_ns / US));
     finish_run();
@@ -927,23 +932,31 @@
     bench_ready = 1'b1;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
+    test_list.push_back(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      test_list.push_back(then_name);
+      test_name = {test_name, " then ", then_name};
+    end
     load_cases();
     $display("RUN test=%s core_period_ns=%0.3f", test_name, core_period_ns);
-    case (test_name)
-      "regs":              test_regs();
-      "tx_path":           test_tx_path();
-      "rx_path":           test_rx_path();
-      "train":             test_train();
-      "mbist":             test_mbist();
-      "reset_line":        test_reset_line();
-      "reset_port":        test_reset_port();
-      "reset_spi":         test_reset_spi();
-      "dsp_greedy":        test_dsp_greedy();
-      "overlap_fullscale": test_overlap_fullscale();
-      "workload":          test_workload();
-      "dft":               test_dft();
-      default:             report_error($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_list[i]) begin
+      case (test_list[i])
+        "regs":              test_regs();
+        "tx_path":           test_tx_path();
+        "rx_path":           test_rx_path();
+        "train":             test_train();
+        "mbist":             test_mbist();
+        "mbist_diag":        test_mbist_diag();
+        "reset_line":        test_reset_line();
+        "reset_port":        test_reset_port();
+        "reset_spi":         test_reset_spi();
+        "dsp_greedy":        test_dsp_greedy();
+        "overlap_fullscale": test_overlap_fullscale();
+        "workload":          test_workload();
+        "dft":               test_dft();
+        default:             report_error($sformatf("unknown test %s", test_list[i]));
+      endcase
+    end
     finish_run();
   end
 
diff -ru a/tb/ovada_tdfe_tests.svh b/tb/ovada_tdfe_tests.svh
--- a/tb/ovada_tdfe_tests.svh
+++ b/tb/ovada_tdfe_tests.svh
@@ -37,12 +37,12 @@
   localparam int RW_SECOND  [RW_COUNT] = '{'h0002, 'h0055, 'h0155, 'h002A, 'h00AA, 'h0055, 'h0015, 'h0AAA, 'h0555, 'h002A,
                                            'h0100, 'h0005, 'h0005, 'h0055, 'hAAAA, 'h5555, 'h0005};
 
-  localparam int RO_COUNT = 5;
-  localparam int RO_ADDRESS [RO_COUNT] = '{'h00, 'h16, 'h17, 'h18, 'h21};
-  localparam int RO_RESET   [RO_COUNT] = '{'h7DFE, 0, 0, 0, 0};
+  localparam int RO_COUNT = 6;
+  localparam int RO_ADDRESS [RO_COUNT] = '{'h00, 'h16, 'h17, 'h18, 'h21, 'h22};
+  localparam int RO_RESET   [RO_COUNT] = '{'h7DFE, 0, 0, 0, 0, 0};
 
-  localparam int UNUSED_COUNT = 12;
-  localparam int UNUSED_ADDRESS [UNUSED_COUNT] = '{'h0D, 'h0E, 'h0F, 'h1D, 'h1E, 'h1F, 'h22, 'h23, 'h30, 'h41, 'h5A, 'h7F};
+  localparam int UNUSED_COUNT = 11;
+  localparam int UNUSED_ADDRESS [UNUSED_COUNT] = '{'h0D, 'h0E, 'h0F, 'h1D, 'h1E, 'h1F, 'h23, 'h30, 'h41, 'h5A, 'h7F};
 
   task automatic expect_no_overflow(input string label);
     spi_expect_masked(REG_STATUS, STATUS_OVERFLOW, 0, label);
@@ -819,6 +819,246 @@
   endtask
 
   // ===========================================================================
+  // mbist_diag
+  // ===========================================================================
+  localparam bit [6:0] MBIST_DIAG_ADDRESS = 7'h22;
+  localparam realtime  MBIST_HOST_WAIT_NS = 50.0 * US;
+
+  function automatic string diag_text(int value);
+    if (value == 0) return "0000 (no failure)";
+    return $sformatf("%04h (memory %0d, element %0d, address %0d)", value, value >> 12, (value >> 9) & 7,
+                     value & 'h1FF);
+  endfunction
+
+  task automatic clear_memory_faults();
+    for (int m = 0; m < MEMORIES; m++) begin
+      fault_on[m] = 1'b0;
+      cell_on[m]  = 1'b0;
+    end
+  endtask
+
+  task automatic stick_cell(input int memory, input int address, input int bit_index, input bit value,
+                            input int element);
+    cell_on[memory]      = 1'b1;
+    cell_address[memory] = address;
+    cell_bit[memory]     = bit_index;
+    cell_value[memory]   = value;
+    cell_element[memory] = element;
+  endtask
+
+  task automatic expect_diag(input int expected, input string label);
+    int value;
+    spi_read(MBIST_DIAG_ADDRESS, value);
+    if (value != expected)
+      report_error($sformatf("mbist_diag: %s: MBIST_DIAG reads %s, expected %s", label, diag_text(value),
+                             diag_text(expected)));
+  endtask
+
+  task automatic expect_mbist_fail(input int expected, input string label);
+    int value;
+    spi_read(REG_MBIST_FAIL, value);
+    if (value != expected)
+      report_error($sformatf("mbist_diag: %s: MBIST_FAIL reads %03h, expected %03h", label, value, expected));
+  endtask
+
+  // Polls STATUS from start_ns on until mbist_done is set and mbist_busy is
+  // clear. The run must end within the host's 50 us wait after the start.
+  task automatic wait_mbist_done(input realtime start_ns, input string label, output int status, output bit ended);
+    ended = 1'b0;
+    do begin
+      spi_read(REG_STATUS, status);
+      if ((status & (STATUS_MBIST_BUSY | STATUS_MBIST_DONE)) == STATUS_MBIST_DONE) ended = 1'b1;
+    end while (!ended && $realtime - start_ns < 2.0 * MBIST_HOST_WAIT_NS);
+    if (!ended)
+      report_error($sformatf("mbist_diag: %s: STATUS %04h, MBIST not done %0.1f us after the start", label, status,
+                             ($realtime - start_ns) / US));
+    else if ($realtime - start_ns > MBIST_HOST_WAIT_NS)
+      report_error($sformatf("mbist_diag: %s: MBIST done only %0.1f us after the start", label,
+                             ($realtime - start_ns) / US));
+  endtask
+
+  // Result registers after a run against the faults set in the models
+  task automatic check_mbist_result(input int status, input string label);
+    int want_fail;
+    int want_diag;
+    int errors;
+    errors = error_count;
+    expect_mbist(want_fail, want_diag);
+    expect_diag(want_diag, label);
+    expect_mbist_fail(want_fail, label);
+    if (((status & STATUS_MBIST_FAIL) != 0) != (want_fail != 0))
+      report_error($sformatf("mbist_diag: %s: STATUS.mbist_fail is %0d with MBIST_FAIL expected at %03h", label,
+                             (status & STATUS_MBIST_FAIL) != 0, want_fail));
+    if (error_count == errors)
+      report_note($sformatf("mbist_diag: %s: MBIST_DIAG %s, MBIST_FAIL %03h", label, diag_text(want_diag), want_fail));
+  endtask
+
+  task automatic diag_run(input string label);
+    int status;
+    bit ended;
+    realtime start_ns;
+    spi_write(REG_MBIST_CTRL, 1);
+    start_ns = $realtime;
+    wait_mbist_done(start_ns, label, status, ended);
+    if (ended) check_mbist_result(status, label);
+    spi_write(REG_STATUS, STATUS_MBIST_DONE);
+  endtask
+
+  // A chip reset whose first SPI access reads MBIST_DIAG, with its first
+  // spi_sck edge 55 ns after rst_n rises
+  task automatic diag_chip_reset(input string label);
+    chip_reset(200.0);
+    wait_ns(30.0);
+    expect_diag(0, {"first access after the chip reset ", label});
+    expect_mbist_fail(0, {"after the chip reset ", label});
+    spi_expect_masked(REG_STATUS, STATUS_MBIST_BUSY | STATUS_MBIST_DONE | STATUS_MBIST_FAIL, 0,
+                      {"mbist_diag: STATUS after the chip reset ", label});
+  endtask
+
+  // Single stuck cells: mid addresses in every element, the first and last
+  // reads of the elements, and a cell that no read sees (element -1)
+  localparam int CELL_CASES = 21;
+  localparam int CELL_MEMORY  [CELL_CASES] = '{  2,   6,   9,   0,   4,  10,  10,   5,   1,   3,   7,
+                                                 6,   8,   2,   9,   5,   3,  10,  10,  10,   4};
+  localparam int CELL_ADDRESS [CELL_CASES] = '{300, 137, 222, 401, 256,  29,  37,   0, 511,   0, 511,
+                                               511,   0, 511,   0,   0, 511,   0,  63,  63, 100};
+  localparam int CELL_BIT     [CELL_CASES] = '{ 17,  40,  63,   0,  31,   9,  54,   3,  62,  12,  25,
+                                                 1,  44,  58,  36,  20,   7,  11,   2,  48,   5};
+  localparam int CELL_VALUE   [CELL_CASES] = '{  1,   0,   1,   0,   1,   0,   0,   1,   1,   0,   0,
+                                                 1,   1,   0,   0,   1,   1,   1,   0,   1,   0};
+  localparam int CELL_ARMED   [CELL_CASES] = '{  0,   0,   3,   3,   5,   0,   3,   0,   0,   2,   0,
+                                                 3,   3,   4,   3,   5,   5,   3,   3,   5,   5};
+  localparam int CELL_AIM     [CELL_CASES] = '{  1,   2,   3,   4,   5,   2,   4,   1,   1,   2,   2,
+                                                 3,   3,   4,   4,   5,   5,   3,   4,   5,  -1};
+
+  // Several stuck cells in one run: reads failing in the same cycle, and a
+  // higher memory number failing one or two cycles first
+  localparam int ORDER_CASES = 5;
+  localparam int ORDER_CELLS = 11;
+  localparam int ORDER_CASE    [ORDER_CELLS] = '{  0,   0,   1,   1,   1,   2,   2,   3,   3,   4,   4};
+  localparam int ORDER_MEMORY  [ORDER_CELLS] = '{  4,   8,  10,   9,   6,   7,   3,   9,   1,  10,   0};
+  localparam int ORDER_ADDRESS [ORDER_CELLS] = '{100, 100,  63,  63,  63, 200, 201,   0, 511,  50,  51};
+  localparam int ORDER_BIT     [ORDER_CELLS] = '{  8,  60,  33,   0,  19,  14,  14,  27,  27,  41,  41};
+  localparam int ORDER_VALUE   [ORDER_CELLS] = '{  1,   1,   1,   1,   1,   1,   1,   1,   0,   0,   0};
+  localparam int ORDER_ARMED   [ORDER_CELLS] = '{  3,   3,   5,   5,   5,   5,   5,   3,   4,   0,   0};
+
+  localparam int    ORDER_AIM   [ORDER_CASES] = '{'h4664, 'h6A3F, 'h7AC8, 'h9600, 'hA432};
+  localparam string ORDER_LABEL [ORDER_CASES] = '{"memories 4 and 8 in the same read",
+                                                  "memories 6, 9 and 10 in the same read",
+                                                  "memory 7 one cycle before memory 3",
+                                                  "memory 9 ending element 3 before memory 1 starting element 4",
+                                                  "memory 10 one read before memory 0"};
+
+  // The register value that a case aims at is checked against the bench's
+  // own expectation first, so that no case passes by aiming wrong.
+  task automatic check_aim(input int aim, input string label);
+    int want_fail;
+    int want_diag;
+    expect_mbist(want_fail, want_diag);
+    if (want_diag != aim)
+      report_error($sformatf("mbist_diag: %s: bench expects %s, the case aims at %s", label, diag_text(want_diag),
+                             diag_text(aim)));
+  endtask
+
+  task automatic test_mbist_diag();
+    int errors;
+    int status;
+    int aim;
+    bit ended;
+    string label;
+    realtime start_ns;
+
+    // Quiet bench, as another test may have run before
+    for (int source = 0; source < 3; source++) drop_dsp_queue(source);
+    for (int port = 0; port < 2; port++) rx_mode[port] = RX_ZERO;
+    dsp_junk = 1'b0;
+    clear_memory_faults();
+
+    errors = error_count;
+    diag_chip_reset("at the start");
+    wait_ns(2.0 * US);
+    for (int m = 0; m < MEMORIES; m++)
+      if (memory_models[m] != 1)
+        report_error($sformatf("mbist_diag: %0d models with hooks found for memory %s, expected 1", memory_models[m],
+                               MEMORY_NAME[m]));
+    if (error_count != errors) return;
+
+    diag_run("no fault");
+
+    // Single cells
+    for (int c = 0; c < CELL_CASES; c++) begin
+      label = $sformatf("memory %0d address %0d bit %0d stuck at %0d from element %0d", CELL_MEMORY[c],
+                        CELL_ADDRESS[c], CELL_BIT[c], CELL_VALUE[c], CELL_ARMED[c]);
+      clear_memory_faults();
+      stick_cell(CELL_MEMORY[c], CELL_ADDRESS[c], CELL_BIT[c], CELL_VALUE[c][0], CELL_ARMED[c]);
+      aim = (CELL_AIM[c] < 0) ? 0 : (CELL_MEMORY[c] << 12) | (CELL_AIM[c] << 9) | CELL_ADDRESS[c];
+      check_aim(aim, label);
+      diag_run(label);
+    end
+
+    // Order between memories
+    for (int c = 0; c < ORDER_CASES; c++) begin
+      clear_memory_faults();
+      for (int i = 0; i < ORDER_CELLS; i++)
+        if (ORDER_CASE[i] == c)
+          stick_cell(ORDER_MEMORY[i], ORDER_ADDRESS[i], ORDER_BIT[i], ORDER_VALUE[i][0], ORDER_ARMED[i]);
+      check_aim(ORDER_AIM[c], ORDER_LABEL[c]);
+      diag_run(ORDER_LABEL[c]);
+    end
+
+    // A cell ending element 1 before a read lane failing at the start of element 2
+    clear_memory_faults();
+    stick_cell(2, 511, 5, 1'b1, 0);
+    fault_on[5]    = 1'b1;
+    fault_lane[5]  = 22;
+    fault_value[5] = 1'b0;
+    check_aim('h23FF, "cell of memory 2 before read lane of memory 5");
+    diag_run("cell of memory 2 before read lane of memory 5");
+
+    // A start clears the register, and a start during the run clears nothing
+    clear_memory_faults();
+    stick_cell(8, 511, 52, 1'b1, 5);
+    spi_write(REG_MBIST_CTRL, 1);
+    start_ns = $realtime;
+    expect_diag(0, "first read after a start");
+    expect_mbist_fail(0, "first read after a start");
+    wait_mbist_done(start_ns, "cleared by the start", status, ended);
+    if (ended) check_mbist_result(status, "cleared by the start");
+    spi_write(REG_STATUS, STATUS_MBIST_DONE);
+
+    clear_memory_faults();
+    stick_cell(0, 4, 30, 1'b1, 0);
+    spi_write(REG_MBIST_CTRL, 1);
+    start_ns = $realtime;
+    wait_ns(10.0 * US);
+    expect_diag('h0204, "during the run");
+    spi_write(REG_MBIST_CTRL, 1);
+    expect_diag('h0204, "after a start during the run");
+    expect_mbist_fail('h001, "after a start during the run");
+    wait_mbist_done(start_ns, "start during the run", status, ended);
+    if (ended) check_mbist_result(status, "start during the run");
+    spi_write(REG_STATUS, STATUS_MBIST_DONE);
+
+    clear_memory_faults();
+    diag_run("clean run after a failing one");
+
+    // rst_n during a run, then the same fault in a full run
+    stick_cell(3, 2, 45, 1'b1, 0);
+    spi_write(REG_MBIST_CTRL, 1);
+    wait_ns(10.0 * US);
+    expect_diag('h3202, "before rst_n");
+    diag_chip_reset("during MBIST");
+    wait_ns(2.0 * US);
+    diag_run("full run after the reset");
+
+    // rst_n after a failing run
+    diag_chip_reset("after a failing run");
+    clear_memory_faults();
+    if (error_count == errors)
+      report_note("mbist_diag: every first failure was reported with its memory, element and address");
+  endtask
+
+  // ===========================================================================
   // reset_line
   // ===========================================================================
   task automatic test_reset_line();
diff -ru a/tb/tdfe_sram_models.sv b/tb/tdfe_sram_models.sv
--- a/tb/tdfe_sram_models.sv
+++ b/tb/tdfe_sram_models.sv
@@ -9,8 +9,9 @@
 // ============================================================================
 // Write with bit mask, registered read and write-through, and the BIST port
 // taking over every input while A_BIST_EN is 1. A bench can count the
-// functional accesses and hold one read data lane at a fixed value through
-// tdfe_tb_pkg, which the model finds by its own instance path.
+// functional accesses, hold one read data lane at a fixed value and stick
+// one cell during MBIST through tdfe_tb_pkg, which the model finds by its
+// own instance path.
 module tdfe_sram_array #(
   parameter int ADDR_WIDTH = 9
 ) (
@@ -34,9 +35,12 @@
 
   import tdfe_tb_pkg::*;
 
-  logic [63:0] words [2**ADDR_WIDTH];
+  localparam int WORDS = 2**ADDR_WIDTH;
+
+  logic [63:0] words [WORDS];
   logic [63:0] read_reg;
   int          index = -1;
+  longint      bist_operations = 0;
 
   wire                  clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
   wire                  enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
@@ -52,14 +56,28 @@
     if (index >= 0) memory_models[index]++;
   end
 
+  // Stuck cell
+  // The March C- element comes from the BIST operations counted since
+  // A_BIST_EN rose, because the model cannot see the controller.
+  function automatic logic [63:0] cell_read(logic [63:0] word);
+    logic [63:0] result;
+    result = word;
+    if (index >= 0 && cell_on[index] && A_BIST_EN === 1'b1 && int'(address) == cell_address[index] &&
+        march_element(bist_operations, WORDS) >= cell_element[index])
+      result[cell_bit[index]] = cell_value[index];
+    return result;
+  endfunction
+
   // Array
   always @(posedge clock) begin
     if (enable && write) begin
       words[address] <= merged;
-      if (read) read_reg <= merged;
+      if (read) read_reg <= cell_read(merged);
     end else if (enable && read) begin
-      read_reg <= words[address];
+      read_reg <= cell_read(words[address]);
     end
+    if (A_BIST_EN !== 1'b1) bist_operations = 0;
+    else if (enable && (write || read)) bist_operations++;
   end
 
   // Access counts
diff -ru a/tb/tdfe_tb_pkg.sv b/tb/tdfe_tb_pkg.sv
--- a/tb/tdfe_tb_pkg.sv
+++ b/tb/tdfe_tb_pkg.sv
@@ -578,15 +578,25 @@
   localparam string MEMORY_NAME [MEMORIES] = '{"u_txbuf0_0", "u_txbuf0_1", "u_txbuf0_2",
                                                "u_txbuf1_0", "u_txbuf1_1", "u_txbuf1_2",
                                                "u_avg_0", "u_avg_1", "u_ref_0", "u_ref_1", "u_tapstore"};
+  localparam int MEMORY_WORDS [MEMORIES] = '{512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 64};
 
   int      memory_models [MEMORIES] = '{default: 0};
   bit      memory_count_on          = 1'b0;
   longint  memory_reads  [MEMORIES] = '{default: 0};
   longint  memory_writes [MEMORIES] = '{default: 0};
+
+  // Read lane stuck at every address
   bit      fault_on      [MEMORIES] = '{default: 1'b0};
   int      fault_lane    [MEMORIES] = '{default: 0};
   bit      fault_value   [MEMORIES] = '{default: 1'b0};
 
+  // One stuck cell, acting during MBIST from element cell_element on
+  bit      cell_on       [MEMORIES] = '{default: 1'b0};
+  int      cell_address  [MEMORIES] = '{default: 0};
+  int      cell_bit      [MEMORIES] = '{default: 0};
+  bit      cell_value    [MEMORIES] = '{default: 1'b0};
+  int      cell_element  [MEMORIES] = '{default: 0};
+
   function automatic int find_text(string path, string text);
     for (int i = 0; i + text.len() <= path.len(); i++)
       if (path.substr(i, i + text.len() - 1) == text) return i;
@@ -600,6 +610,83 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // March C-
+  // ---------------------------------------------------------------------------
+  // Elements in run order. The bus walks 512 addresses, and the tap store
+  // takes part only at its own 64.
+  localparam int MARCH_ELEMENTS  = 6;
+  localparam int MARCH_BUS_WORDS = 512;
+
+  localparam int MARCH_OPERATIONS [MARCH_ELEMENTS] = '{1, 2, 2, 2, 2, 1};
+  localparam bit MARCH_DOWN       [MARCH_ELEMENTS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
+  localparam int MARCH_EXPECT     [MARCH_ELEMENTS] = '{-1, 0, 1, 0, 1, 0};
+
+  // Element of a memory's next BIST operation, from the operations it has
+  // made since A_BIST_EN rose
+  function automatic int march_element(longint operations, int words);
+    longint boundary;
+    boundary = 0;
+    for (int element = 0; element < MARCH_ELEMENTS; element++) begin
+      boundary += longint'(MARCH_OPERATIONS[element] * words);
+      if (operations < boundary) return element;
+    end
+    return MARCH_ELEMENTS;
+  endfunction
+
+  // Bus cycle of the read of an address, counted from the first operation
+  function automatic int march_read_cycle(int element, int address);
+    int cycle;
+    cycle = 0;
+    for (int previous = 0; previous < element; previous++)
+      cycle += MARCH_OPERATIONS[previous] * MARCH_BUS_WORDS;
+    return cycle + MARCH_OPERATIONS[element] * (MARCH_DOWN[element] ? MARCH_BUS_WORDS - 1 - address : address);
+  endfunction
+
+  // First element from first_element on whose reads expect the complement
+  // of a stuck value, or -1 when no read can see it
+  function automatic int march_fail_element(int first_element, bit value);
+    for (int element = (first_element < 1) ? 1 : first_element; element < MARCH_ELEMENTS; element++)
+      if (MARCH_EXPECT[element] == int'(!value)) return element;
+    return -1;
+  endfunction
+
+  // MBIST_FAIL and MBIST_DIAG that the faults now set in the models must give.
+  // The earliest failing read is reported, the lowest memory number among
+  // reads of the same cycle.
+  function automatic void expect_mbist(output int fail, output int diag);
+    int element;
+    int address;
+    int cycle;
+    int first_cycle;
+    fail = 0;
+    diag = 0;
+    first_cycle = -1;
+    for (int m = 0; m < MEMORIES; m++) begin
+      if (fault_on[m]) begin
+        element = march_fail_element(1, fault_value[m]);
+        address = MARCH_DOWN[element] ? MEMORY_WORDS[m] - 1 : 0;
+        cycle   = march_read_cycle(element, address);
+        fail |= 1 << m;
+        if (first_cycle < 0 || cycle < first_cycle) begin
+          first_cycle = cycle;
+          diag = (m << 12) | (element << 9) | address;
+        end
+      end
+      if (cell_on[m]) begin
+        element = march_fail_element(cell_element[m], cell_value[m]);
+        if (element >= 0) begin
+          cycle = march_read_cycle(element, cell_address[m]);
+          fail |= 1 << m;
+          if (first_cycle < 0 || cycle < first_cycle) begin
+            first_cycle = cycle;
+            diag = (m << 12) | (element << 9) | cell_address[m];
+          end
+        end
+      end
+    end
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Start values
   // ---------------------------------------------------------------------------
   function automatic void reset_records();
