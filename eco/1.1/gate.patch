diff -ruN a/tests/gate/tap_tasks.svh b/tests/gate/tap_tasks.svh
--- a/tests/gate/tap_tasks.svh	2026-12-25 09:18:15.056713725 +0000
+++ b/tests/gate/tap_tasks.svh	2026-12-25 09:18:16.617985516 +0000
@@ -3,7 +3,8 @@
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_0001;
+  // Release 1.1 raises the IDCODE's version field to 2
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5C_0001;
 
   // One tck period: tms and tdi change on the falling edge, and tdo, which the design moves on the
   // falling edge, is read at the next rising edge.
