diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -44,8 +44,8 @@
   localparam logic [3:0]  MBIST        = 4'b1000;
   localparam logic [3:0]  NCOTRIM      = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
-  // Release 1.3 raises the version field to 4 and draws it in metal
-  localparam logic [3:0]  VERSION      = 4'h4;
+  // The metal-only trial on release 1.3 raises the version field to 15, which no release uses
+  localparam logic [3:0]  VERSION      = 4'hF;
   localparam logic [27:0] IDCODE_PART  = 28'hA5C0001;
 
   tap_state_t  state;
