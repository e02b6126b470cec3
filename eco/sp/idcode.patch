diff -ruN a/tb/alwar_scc_tb.sv b/tb/alwar_scc_tb.sv
--- a/tb/alwar_scc_tb.sv
+++ b/tb/alwar_scc_tb.sv
@@ -16,8 +16,8 @@
   localparam int MBIST_BITS = 15;
   localparam logic [14:0] MBIST_PASS = 15'b000_0000_0000_0010;
   localparam int MAX_REPORTED = 40;
-  // Release 1.3.1 raises the version field to 5
-  localparam logic [31:0] IDCODE_VALUE = 32'h5A5C_0001;
+  // ALWAR-SCC-SP is a part of its own, 0xA5C1, at version 1
+  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_1001;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
diff -ruN a/tests/gate/tap_tasks.svh b/tests/gate/tap_tasks.svh
--- a/tests/gate/tap_tasks.svh
+++ b/tests/gate/tap_tasks.svh
@@ -4,8 +4,8 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
   localparam logic [3:0] IR_NCOTRIM = 4'b1001;
-  // Release 1.3.1 raises the IDCODE's version field to 5
-  localparam logic [31:0] IDCODE_VALUE = 32'h5A5C_0001;
+  // ALWAR-SCC-SP is a part of its own, 0xA5C1, at version 1
+  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_1001;
 
   // One tck period: tms and tdi change on the falling edge, and tdo, which the design moves on the
   // falling edge, is read at the next rising edge.
diff -ruN a/tests/unit/trim_readback_tb.sv b/tests/unit/trim_readback_tb.sv
--- a/tests/unit/trim_readback_tb.sv
+++ b/tests/unit/trim_readback_tb.sv
@@ -420,7 +420,7 @@
     ir_scan(4'b0001);
     dr_scan(40, 64'hA5, data_out, rises);
     idle(1);
-    if (data_out[31:0] !== 32'h5A5C0001 || data_out[39:32] !== 8'hA5)
+    if (data_out[31:0] !== 32'h1A5C1001 || data_out[39:32] !== 8'hA5)
       fail($sformatf("IDCODE scan of 40 bits read %h", data_out[39:0]));
     ir_scan(4'b1000);
     dr_scan(20, 64'h0, data_out, rises);
