diff -ruN a/rtl/abe_clock_gate.sv b/rtl/abe_clock_gate.sv
--- a/rtl/abe_clock_gate.sv
+++ b/rtl/abe_clock_gate.sv
@@ -1,16 +1,19 @@
-// Latch-based clock gate with test enable, built on the kit's gate cell.
+// Latch-based clock gate that scan enable holds open, built on the kit's gate cell.
 module abe_clock_gate (
   input  logic clk,
   input  logic enable,
   input  logic scan_en,
-  input  logic test_mode,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic test_mode,  // no longer read, kept so that no instance changes
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic clk_gated
 );
 
-  // Gates stay open during shift and in test mode so that scan reaches every register behind them.
+  // Gates stay open during shift so that scan reaches every register behind
+  // them. In capture a gated register loads only when its enable is high.
   logic test_enable;
 
-  assign test_enable = scan_en | test_mode;
+  assign test_enable = scan_en;
 
   sg13g2_slgcp_1 u_gate (
     .GCLK (clk_gated),
