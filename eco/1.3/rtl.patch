--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/synchronizer.sv",
     "rtl/reset_synchronizer.sv",
     "rtl/clock_gate.sv",
+    "rtl/version_bit.sv",
     "rtl/config_ring.sv",
     "rtl/tap_controller.sv",
     "rtl/memory_bist.sv",
diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -44,8 +44,9 @@
   localparam logic [3:0]  MBIST        = 4'b1000;
   localparam logic [3:0]  NCOTRIM      = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
-  // Release 1.2 raises the version field to 3
-  localparam logic [31:0] IDCODE_VALUE = 32'h3A5C0001;
+  // Release 1.3 raises the version field to 4 and draws it in metal
+  localparam logic [3:0]  VERSION      = 4'h4;
+  localparam logic [27:0] IDCODE_PART  = 28'hA5C0001;
 
   tap_state_t  state;
   tap_state_t  next_state;
@@ -53,6 +54,7 @@
   logic [3:0]  instruction;
   logic [35:0] dr_shift;
   logic        select_idcode;
+  logic [3:0]  version;
   logic        select_mbist;
   logic        select_ncotrim;
   logic        done_sync;
@@ -116,6 +118,15 @@
   assign select_mbist   = instruction == MBIST;
   assign select_ncotrim = instruction == NCOTRIM;
 
+  // Version field
+  // The capture reads each bit from its pair of tie cells, not from a
+  // constant, so that the field can change in metal alone.
+  for (genvar b = 0; b < 4; b++) begin : g_version
+    version_bit #(.VALUE(VERSION[b])) u_version_bit (
+      .value (version[b])
+    );
+  end
+
   // BIST result
   // fail is held by the BIST controller while done is high, so the
   // synchronized done qualifies the capture of the fail bits.
@@ -154,7 +165,7 @@
   always_ff @(posedge tck) begin
     if (state == CAPTURE_DR) begin
       if (select_idcode) begin
-        dr_shift <= {4'd0, IDCODE_VALUE};
+        dr_shift <= {4'd0, version, IDCODE_PART};
       end else if (select_mbist) begin
         dr_shift <= {21'd0, mbist_capture};
       end else if (select_ncotrim) begin
diff -ruN a/rtl/version_bit.sv b/rtl/version_bit.sv
--- a/rtl/version_bit.sv
+++ b/rtl/version_bit.sv
@@ -0,0 +1,24 @@
+// One bit of the IDCODE's version field, drawn in metal: a tie-high and a
+// tie-low cell stand side by side, and one metal connection picks the bit.
+// Both cells stay through synthesis and layout, so that a metal-only change
+// can move the bit to the other one.
+module version_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  (* dont_touch = "true" *) sg13g2_tiehi u_high (
+    .L_HI (high)
+  );
+
+  (* dont_touch = "true" *) sg13g2_tielo u_low (
+    .L_LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
