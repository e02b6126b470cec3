diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -44,8 +44,8 @@
   localparam logic [3:0]  MBIST        = 4'b1000;
   localparam logic [3:0]  NCOTRIM      = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
-  // Release 1.3.1 raises the version field to 5, in metal alone
-  localparam logic [3:0]  VERSION      = 4'h5;
+  // Release 1.4, the 162.5 MHz speed grade, raises the version field to 6
+  localparam logic [3:0]  VERSION      = 4'h6;
   localparam logic [27:0] IDCODE_PART  = 28'hA5C0001;
 
   tap_state_t  state;
