Release 2.1 RTL: TRAIN_CTRL.port held while training runs, STATUS.train_ctrl_held
(bit 10, W1C), the REVISION register at 0x23 (reads 0x0201), and train_done set
by a stop that ends training, as the interface specification gives it.

diff -u a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -83,12 +83,15 @@
   logic        access_tap;
   logic        write_train_ctrl;
   logic        write_tap_cmd;
+  logic        port_change;
+  logic        revision_hit;
 
   logic [2:0]  ctrl_reg;
   logic [1:0]  underrun_reg;
   logic [1:0]  overflow_reg;
   logic        train_done_reg;
   logic        mbist_done_reg;
+  logic        train_ctrl_held_reg;
   logic [8:0]  lcp0_reg;
   logic [8:0]  lcs0_reg;
   logic [6:0]  beta0_reg;
@@ -118,6 +121,7 @@
   assign access_tap       = (wr_en || rd_en) && (addr == REG_TAP_DATA);
   assign write_train_ctrl = wr_en && (addr == REG_TRAIN_CTRL);
   assign write_tap_cmd    = wr_en && (addr == REG_TAP_CMD);
+  assign revision_hit     = (addr == REG_REVISION);
 
   // ---------------------------------------------------------------------------
   // Read-write registers
@@ -137,7 +141,10 @@
         REG_TX_BETA0: beta0_reg <= wdata[6:0];
         REG_TX_BETA1: beta1_reg <= wdata[6:0];
         REG_TRAIN_CTRL: begin
-          train_port_reg <= wdata[4];
+          // port keeps its value while training runs
+          if (!train_busy) begin
+            train_port_reg <= wdata[4];
+          end
           lms_enable_reg <= wdata[8];
         end
         REG_TRAIN_K:  k_reg     <= wdata[2:0];
@@ -295,8 +302,23 @@
     end
   end
 
+  // A TRAIN_CTRL write without stop that would change port while training
+  // runs is held off and flagged. It sits on the free clock, so that a spare
+  // flop can take it in metal.
+  assign port_change = write_train_ctrl && !wdata[1] && train_busy && (wdata[4] != train_port_reg);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      train_ctrl_held_reg <= 1'b0;
+    end else if (port_change) begin
+      train_ctrl_held_reg <= 1'b1;
+    end else if (write_status && wdata[10]) begin
+      train_ctrl_held_reg <= 1'b0;
+    end
+  end
+
   assign status_value = {1'b0, |mbist_fail, mbist_done_reg, mbist_busy,
-                         2'b00, train_done_reg, train_busy,
+                         1'b0, train_ctrl_held_reg, train_done_reg, train_busy,
                          3'b000, overflow_reg, underrun_reg, line_ready};
 
   // ---------------------------------------------------------------------------
@@ -349,7 +371,8 @@
     if (!rst_n) begin
       rd_data_reg <= 16'd0;
     end else begin
-      rd_data_reg <= read_value;
+      // REVISION is decoded once and ORed into its two set bits
+      rd_data_reg <= read_value | (revision_hit ? REVISION : 16'd0);
     end
   end
 
diff -u a/rtl/tdfe_pkg.sv b/rtl/tdfe_pkg.sv
--- a/rtl/tdfe_pkg.sv
+++ b/rtl/tdfe_pkg.sv
@@ -42,7 +42,11 @@
   localparam logic [6:0] REG_MBIST_CTRL        = 7'h20;
   localparam logic [6:0] REG_MBIST_FAIL        = 7'h21;
   localparam logic [6:0] REG_MBIST_DIAG        = 7'h22;
+  localparam logic [6:0] REG_REVISION          = 7'h23;
 
   localparam logic [15:0] CHIP_ID = 16'h7DFE;
 
+  // Release 2, metal revision 1
+  localparam logic [15:0] REVISION = 16'h0201;
+
 endpackage
diff -u a/rtl/train.sv b/rtl/train.sv
--- a/rtl/train.sv
+++ b/rtl/train.sv
@@ -170,6 +170,8 @@
       status_done <= 1'b0;
       if (clear || cmd_stop) begin
         state <= S_IDLE;
+        // A stop that ends a run sets train_done, a training reset does not
+        status_done <= !clear && state != S_IDLE;
       end else begin
         case (state)
           S_IDLE: begin
