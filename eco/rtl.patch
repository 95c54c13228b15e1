diff -ru a/rtl/txsec_rf_128x64.sv b/rtl/txsec_rf_128x64.sv
--- a/rtl/txsec_rf_128x64.sv
+++ b/rtl/txsec_rf_128x64.sv
@@ -14,22 +14,28 @@
   // CLOCK GATES
   // The macro's Liberty charges every clock edge, enabled or not, so each
   // clock pin is gated by its port's enable. The macro skips a write and holds
-  // its read data while the enable is low, so gating changes nothing. The
-  // enables stay on the macro too, because scan_en opens the gates in shift.
+  // its read data while the enable is low, so gating changes nothing. Both
+  // gates stay closed while scan_en is high, so a shift never clocks the macro
+  // and its contents survive a shift between two captures.
   logic write_gclk;
   logic read_gclk;
+  logic write_enable;
+  logic read_enable;
+
+  assign write_enable = we & ~scan_en;
+  assign read_enable = re & ~scan_en;
 
   txsec_clock_gate u_gate_write (
     .clk_i     (wclk),
-    .en_i      (we),
-    .scan_en_i (scan_en),
+    .en_i      (write_enable),
+    .scan_en_i (1'b0),
     .gclk_o    (write_gclk)
   );
 
   txsec_clock_gate u_gate_read (
     .clk_i     (rclk),
-    .en_i      (re),
-    .scan_en_i (scan_en),
+    .en_i      (read_enable),
+    .scan_en_i (1'b0),
     .gclk_o    (read_gclk)
   );
 
diff -ru a/rtl/txsec_rf_64x64.sv b/rtl/txsec_rf_64x64.sv
--- a/rtl/txsec_rf_64x64.sv
+++ b/rtl/txsec_rf_64x64.sv
@@ -14,22 +14,28 @@
   // CLOCK GATES
   // The macro's Liberty charges every clock edge, enabled or not, so each
   // clock pin is gated by its port's enable. The macro skips a write and holds
-  // its read data while the enable is low, so gating changes nothing. The
-  // enables stay on the macro too, because scan_en opens the gates in shift.
+  // its read data while the enable is low, so gating changes nothing. Both
+  // gates stay closed while scan_en is high, so a shift never clocks the macro
+  // and its contents survive a shift between two captures.
   logic write_gclk;
   logic read_gclk;
+  logic write_enable;
+  logic read_enable;
+
+  assign write_enable = we & ~scan_en;
+  assign read_enable = re & ~scan_en;
 
   txsec_clock_gate u_gate_write (
     .clk_i     (wclk),
-    .en_i      (we),
-    .scan_en_i (scan_en),
+    .en_i      (write_enable),
+    .scan_en_i (1'b0),
     .gclk_o    (write_gclk)
   );
 
   txsec_clock_gate u_gate_read (
     .clk_i     (rclk),
-    .en_i      (re),
-    .scan_en_i (scan_en),
+    .en_i      (read_enable),
+    .scan_en_i (1'b0),
     .gclk_o    (read_gclk)
   );
 
diff -ru a/rtl/txsec_rk_bank.sv b/rtl/txsec_rk_bank.sv
--- a/rtl/txsec_rk_bank.sv
+++ b/rtl/txsec_rk_bank.sv
@@ -12,13 +12,17 @@
   // CLOCK GATE
   // The SRAM's Liberty charges every clock edge, so its clock is gated by ce.
   // A cycle with ce low neither writes nor changes rd_out, so gating changes
-  // nothing. ce stays on the SRAM too, because scan_en opens the gate in shift.
+  // nothing. The gate stays closed while scan_en is high, so a shift never
+  // clocks the SRAM and its contents survive a shift between two captures.
   logic gclk;
+  logic gate_enable;
+
+  assign gate_enable = ce & ~scan_en;
 
   txsec_clock_gate u_gate (
     .clk_i     (clk),
-    .en_i      (ce),
-    .scan_en_i (scan_en),
+    .en_i      (gate_enable),
+    .scan_en_i (1'b0),
     .gclk_o    (gclk)
   );
 
