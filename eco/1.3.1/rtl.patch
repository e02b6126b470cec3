diff -ruN a/rtl/alwar_scc.sv b/rtl/alwar_scc.sv
--- a/rtl/alwar_scc.sv
+++ b/rtl/alwar_scc.sv
@@ -277,6 +277,7 @@
   logic [LANES-1:0]  lane_rot_last;
   logic [5:0]        lane_rot_kp [LANES];
   logic [5:0]        lane_rot_ki [LANES];
+  logic [LANES-1:0]  lane_rot_hold;
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     lms_lane #(
@@ -316,7 +317,8 @@
       .rot_first     (lane_rot_first[l]),
       .rot_last      (lane_rot_last[l]),
       .rot_kp        (lane_rot_kp[l]),
-      .rot_ki        (lane_rot_ki[l])
+      .rot_ki        (lane_rot_ki[l]),
+      .rot_hold      (lane_rot_hold[l])
     );
   end
 
@@ -364,6 +366,7 @@
     .rot_tone  (lane_rot_tone[0]),
     .rot_first (lane_rot_first[0]),
     .rot_last  (lane_rot_last[0]),
+    .rot_hold  (lane_rot_hold[0]),
     .kp        (lane_rot_kp[0]),
     .ki        (lane_rot_ki[0]),
     .trim      (trim)
diff -ruN a/rtl/frequency_loop.sv b/rtl/frequency_loop.sv
--- a/rtl/frequency_loop.sv
+++ b/rtl/frequency_loop.sv
@@ -2,9 +2,10 @@
 // slots and runs a PI step on the slot's NCO tone when the last channel slot
 // has arrived. The step takes three edges, loop sum, shifted terms, then the
 // integral and trim registers, and a step reads the integral that the step
-// before it wrote, even on the same tone in the next cycle. Each register
-// group takes its clock from a gate that opens at the group's loads, and each
-// tone's trim from a gate of its own.
+// before it wrote, even on the same tone in the next cycle. A held slot forms
+// its loop sum but makes no step. Each register group takes its clock from a
+// gate that opens at the group's loads, and each tone's trim from a gate of
+// its own.
 module frequency_loop #(
   parameter int LANES = 2
 ) (
@@ -17,6 +18,7 @@
   input  logic [2:0]          rot_tone,
   input  logic                rot_first,
   input  logic                rot_last,
+  input  logic                rot_hold,
   input  logic [5:0]          kp,
   input  logic [5:0]          ki,
   output logic [255:0]        trim
@@ -78,6 +80,8 @@
   end
 
   // Loop sum, edge 34 + k
+  // A held slot leaves sum_valid low, so the step, integral and trim gates
+  // stay shut for it and the next step takes no forwarded integral.
   logic               sum_valid;
   logic signed [45:0] loop_sum;
   logic [2:0]         sum_tone;
@@ -88,7 +92,7 @@
     if (!rst_n) begin
       sum_valid <= 1'b0;
     end else begin
-      sum_valid <= rot_valid && rot_last;
+      sum_valid <= rot_valid && rot_last && !rot_hold;
     end
   end
 
diff -ruN a/rtl/lms_lane.sv b/rtl/lms_lane.sv
--- a/rtl/lms_lane.sv
+++ b/rtl/lms_lane.sv
@@ -54,7 +54,8 @@
   output logic                rot_first,
   output logic                rot_last,
   output logic [5:0]          rot_kp,
-  output logic [5:0]          rot_ki
+  output logic [5:0]          rot_ki,
+  output logic                rot_hold
 );
 
   // Stage i of the slot pipeline holds slot s in cycle s + i
@@ -471,4 +472,17 @@
   assign rot_kp = frame_config[rot_parity].kp;
   assign rot_ki = frame_config[rot_parity].ki;
 
+  // Loop hold of the slot
+  // With two lanes, map slots 4 and 5 name no tone, so bits 15:12 of the map
+  // carry the hold of tone slots 0 to 3. We select with the low two bits of
+  // the slot index alone, as the metal change does; the third is 0 here.
+  if (LANES == 2) begin : g_hold
+    logic [3:0] hold;
+
+    assign hold = frame_config[rot_parity].tone_map[15:12];
+    assign rot_hold = hold[rot_slot[1:0]];
+  end else begin : g_no_hold
+    assign rot_hold = 1'b0;
+  end
+
 endmodule
diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -44,8 +44,8 @@
   localparam logic [3:0]  MBIST        = 4'b1000;
   localparam logic [3:0]  NCOTRIM      = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
-  // Release 1.3 raises the version field to 4 and draws it in metal
-  localparam logic [3:0]  VERSION      = 4'h4;
+  // Release 1.3.1 raises the version field to 5, in metal alone
+  localparam logic [3:0]  VERSION      = 4'h5;
   localparam logic [27:0] IDCODE_PART  = 28'hA5C0001;
 
   tap_state_t  state;
