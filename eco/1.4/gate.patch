diff -ruN a/tests/gate/bist_tb.sv b/tests/gate/bist_tb.sv
--- a/tests/gate/bist_tb.sv
+++ b/tests/gate/bist_tb.sv
@@ -3,7 +3,8 @@
 // Memory BIST through the TAP: a run must pass on every macro, or with +sram_fault=N fail on macro N alone
 module bist_tb;
 
-  localparam real PERIOD_NS = 7.2727;
+  // Release 1.4 runs clk at 162.5 MHz; TCK stays at 20 MHz, 8.125 clk periods
+  localparam real PERIOD_NS = 6.1538;
   localparam real RING_PERIOD_NS = 40.0;
   localparam real TCK_PERIOD_NS = 50.0;
   localparam int RST_CYCLES = 8;
diff -ruN a/tests/gate/reset_x_tb.sv b/tests/gate/reset_x_tb.sv
--- a/tests/gate/reset_x_tb.sv
+++ b/tests/gate/reset_x_tb.sv
@@ -3,7 +3,8 @@
 // Resets from an unknown start, each alone at its minimum length: the outputs each one governs must be known
 module reset_x_tb;
 
-  localparam real PERIOD_NS = 7.2727;
+  // Release 1.4 runs clk at 162.5 MHz; TCK stays at 20 MHz, 8.125 clk periods
+  localparam real PERIOD_NS = 6.1538;
   localparam real RING_PERIOD_NS = 40.0;
   localparam real TCK_PERIOD_NS = 50.0;
   localparam int SETTLE_CYCLES = 20;
