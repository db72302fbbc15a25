diff -ru a/rtl/mbist_ctrl.sv b/rtl/mbist_ctrl.sv
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -23,7 +23,8 @@
   // Status
   output logic        busy,
   output logic        done,
-  output logic [10:0] fail
+  output logic [10:0] fail,
+  output logic [15:0] diag
 );
 
   typedef enum logic [2:0] {
@@ -61,6 +62,20 @@
   logic        expect_d1;
   logic        done_reg;
 
+  logic [2:0]  bus_element_reg;
+  logic [8:0]  read_addr_d2;
+  logic [8:0]  read_addr_d3;
+  logic [8:0]  read_addr_d4;
+  logic [2:0]  read_element_d2;
+  logic [2:0]  read_element_d3;
+  logic [2:0]  read_element_d4;
+  logic        any_fail;
+  logic [3:0]  first_memory;
+  logic        diag_valid_reg;
+  logic [3:0]  diag_memory_reg;
+  logic [2:0]  diag_element_reg;
+  logic [8:0]  diag_addr_reg;
+
   // ---------------------------------------------------------------------------
   // March C- element decode
   // ---------------------------------------------------------------------------
@@ -185,6 +200,63 @@
   end
 
   // ---------------------------------------------------------------------------
+  // First failure capture
+  // ---------------------------------------------------------------------------
+  // A sticky flag rises four cycles after the address counter issued the
+  // failing read (bus register, macro read, read-data and compare registers,
+  // flag), so the element and address follow the bus through that many stages.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bus_element_reg <= 3'd0;
+      read_addr_d2    <= 9'd0;
+      read_addr_d3    <= 9'd0;
+      read_addr_d4    <= 9'd0;
+      read_element_d2 <= 3'd0;
+      read_element_d3 <= 3'd0;
+      read_element_d4 <= 3'd0;
+    end else begin
+      bus_element_reg <= element_reg;
+      read_addr_d2    <= bus_addr_reg;
+      read_addr_d3    <= read_addr_d2;
+      read_addr_d4    <= read_addr_d3;
+      read_element_d2 <= bus_element_reg;
+      read_element_d3 <= read_element_d2;
+      read_element_d4 <= read_element_d3;
+    end
+  end
+
+  // Lowest memory number wins when several flags rise in one cycle
+  assign any_fail = |bist_fail;
+
+  always_comb begin
+    first_memory = 4'd0;
+    for (int m = 10; m >= 0; m--) begin
+      if (bist_fail[m]) begin
+        first_memory = 4'(m);
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      diag_valid_reg   <= 1'b0;
+      diag_memory_reg  <= 4'd0;
+      diag_element_reg <= 3'd0;
+      diag_addr_reg    <= 9'd0;
+    end else if (clear_reg) begin
+      diag_valid_reg   <= 1'b0;
+      diag_memory_reg  <= 4'd0;
+      diag_element_reg <= 3'd0;
+      diag_addr_reg    <= 9'd0;
+    end else if (any_fail && !diag_valid_reg) begin
+      diag_valid_reg   <= 1'b1;
+      diag_memory_reg  <= first_memory;
+      diag_element_reg <= read_element_d4;
+      diag_addr_reg    <= read_addr_d4;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Outputs
   // ---------------------------------------------------------------------------
   assign bist_hold   = hold_reg;
@@ -200,5 +272,6 @@
   assign busy        = hold_reg;
   assign done        = done_reg;
   assign fail        = bist_fail;
+  assign diag        = {diag_memory_reg, diag_element_reg, diag_addr_reg};
 
 endmodule
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -69,6 +69,7 @@
   input  logic        mbist_busy,
   input  logic        mbist_done,
   input  logic [10:0] mbist_fail,
+  input  logic [15:0] mbist_diag,
 
   // Status events
   input  logic        line_ready,
@@ -254,6 +255,7 @@
       REG_TAP_INDEX:         read_value = {12'd0, tap_index_reg};
       REG_TAP_DATA:          read_value = tap_rd_data;
       REG_MBIST_FAIL:        read_value = {5'd0, mbist_fail};
+      REG_MBIST_DIAG:        read_value = mbist_diag;
       default:               read_value = 16'd0;
     endcase
   end
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -68,6 +68,7 @@
   input  logic        mbist_busy,
   input  logic        mbist_done,
   input  logic [10:0] mbist_fail,
+  input  logic [15:0] mbist_diag,
 
   // Status events
   input  logic        line_ready,
@@ -146,6 +147,7 @@
     .mbist_busy        (mbist_busy),
     .mbist_done        (mbist_done),
     .mbist_fail        (mbist_fail),
+    .mbist_diag        (mbist_diag),
     .line_ready        (line_ready),
     .tx_underrun       (tx_underrun),
     .rx_overflow       (rx_overflow)
diff -ru a/rtl/tdfe_core.sv b/rtl/tdfe_core.sv
--- a/rtl/tdfe_core.sv
+++ b/rtl/tdfe_core.sv
@@ -97,6 +97,7 @@
   logic        mbist_busy;
   logic        mbist_done;
   logic [10:0] mbist_fail;
+  logic [15:0] mbist_diag;
   logic        line_ready;
   logic [1:0]  tx_underrun;
   logic [1:0]  afe_rx_overflow;
@@ -152,6 +153,7 @@
     .mbist_busy        (mbist_busy),
     .mbist_done        (mbist_done),
     .mbist_fail        (mbist_fail),
+    .mbist_diag        (mbist_diag),
     .line_ready        (line_ready),
     .tx_underrun       (tx_underrun),
     .rx_overflow       (afe_rx_overflow | dsp_rx_overflow)
@@ -202,7 +204,8 @@
     .bist_fail   (bist_fail),
     .busy        (mbist_busy),
     .done        (mbist_done),
-    .fail        (mbist_fail)
+    .fail        (mbist_fail),
+    .diag        (mbist_diag)
   );
 
   // ---------------------------------------------------------------------------
diff -ru a/rtl/tdfe_pkg.sv b/rtl/tdfe_pkg.sv
--- a/rtl/tdfe_pkg.sv
+++ b/rtl/tdfe_pkg.sv
@@ -41,6 +41,7 @@
   localparam logic [6:0] REG_REF_CTRL          = 7'h1C;
   localparam logic [6:0] REG_MBIST_CTRL        = 7'h20;
   localparam logic [6:0] REG_MBIST_FAIL        = 7'h21;
+  localparam logic [6:0] REG_MBIST_DIAG        = 7'h22;
 
   localparam logic [15:0] CHIP_ID = 16'h7DFE;
 
