diff -ruN a/tests/gate/scan_shift_tb.sv b/tests/gate/scan_shift_tb.sv
--- a/tests/gate/scan_shift_tb.sv	2026-12-25 10:37:23.542591991 +0000
+++ b/tests/gate/scan_shift_tb.sv	2026-12-25 10:37:27.059925626 +0000
@@ -16,6 +16,7 @@
   localparam int MAX_SHIFTS = 8192;
 
   `include "alwar_scc_dut.svh"
+  `include "tap_tasks.svh"
 
   // Chains, as the netlist tracer found them
   int chain_count;
@@ -143,6 +144,8 @@
   // Sequence
   initial begin
     int seed;
+    logic [3:0] ir_captured;
+    logic [63:0] dr_captured;
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
 
@@ -194,6 +197,12 @@
     in_valid = 1'b0;
     repeat (FRAME_DRAIN_CYCLES) @(negedge clk);
 
+    // Release 1.1: the TAP is not scanned and NCOTRIM's tone select has no reset, so the scan test
+    // loads it through the TAP first; a capture into the snapshot then reads a known tone.
+    tap_ir_scan(IR_NCOTRIM, ir_captured);
+    tap_dr_scan(36, 64'd0, dr_captured);
+    repeat (16) @(negedge clk);
+
     // First load
     test_mode = 1'b1;
     scan_en = 1'b1;
diff -ruN a/tests/gate/tap_tasks.svh b/tests/gate/tap_tasks.svh
--- a/tests/gate/tap_tasks.svh	2026-12-25 09:18:15.056713725 +0000
+++ b/tests/gate/tap_tasks.svh	2026-12-25 10:37:27.059757671 +0000
@@ -3,7 +3,9 @@
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_0001;
+  localparam logic [3:0] IR_NCOTRIM = 4'b1001;
+  // Release 1.1 raises the IDCODE's version field to 2
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5C_0001;
 
   // One tck period: tms and tdi change on the falling edge, and tdo, which the design moves on the
   // falling edge, is read at the next rising edge.
