diff -ruN a/rtl/alwar_scc.sv b/rtl/alwar_scc.sv
--- a/rtl/alwar_scc.sv
+++ b/rtl/alwar_scc.sv
@@ -214,7 +214,9 @@
   logic [19:0]  product_ref;
   logic [19:0]  gradient_ref;
 
-  nco_bank u_nco_bank (
+  nco_bank #(
+    .LANES (LANES)
+  ) u_nco_bank (
     .clk          (clk),
     .rst_n        (datapath_rst_n),
     .scan_en      (scan_en),
diff -ruN a/rtl/frame_sequencer.sv b/rtl/frame_sequencer.sv
--- a/rtl/frame_sequencer.sv
+++ b/rtl/frame_sequencer.sv
@@ -49,7 +49,9 @@
   localparam int T = 2 * LANES;
   localparam int C = CHANNELS / LANES;
   localparam int PERIOD = SLOTS;
-  localparam int SAMPLE_START = 14;
+  // The frame before steps the loop at edges G + 12 to G + 11 + T, so its
+  // last step has reached the increments in cycle G + 12 + T
+  localparam int SAMPLE_START = 12 + T;
   localparam int IN_FLIGHT = 48;
 
   logic       clear_done;
@@ -196,7 +198,7 @@
     end
   end
 
-  // Phase sample requests in cycle G + 14 + k
+  // Phase sample requests in cycle G + 12 + T + k
   logic       sample_window;
   logic [2:0] sample_offset;
 
diff -ruN a/rtl/nco_bank.sv b/rtl/nco_bank.sv
--- a/rtl/nco_bank.sv
+++ b/rtl/nco_bank.sv
@@ -5,7 +5,9 @@
 // the slot and bank tags, and the reference leaves eight cycles after it.
 // The accumulators and the phase sample take their clocks from gates, and
 // the increments from a gate that opens only where one of them changes.
-module nco_bank (
+module nco_bank #(
+  parameter int LANES = 2
+) (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
@@ -24,6 +26,7 @@
 );
 
   localparam int TONES = 8;
+  localparam int T = 2 * LANES;
 
   logic [31:0] phi [TONES];
   logic [31:0] inc [TONES];
@@ -93,10 +96,11 @@
   end
 
   // Phase sample
-  // Slot k is sampled in cycle 14 + k of the period, so we carry its phase
-  // 10 - k increments forward to the next grid point. A tone then has the
-  // same reference phase in every slot, and the weights it learned in one
-  // slot still hold when the map moves it.
+  // Slot k is sampled in cycle 12 + T + k of the period, after the last loop
+  // step of the frame before has reached the increments, so we carry its
+  // phase 12 - T - k increments forward to the next grid point. A tone then
+  // has the same reference phase in every slot, and the weights it learned
+  // in one slot still hold when the map moves it.
   logic [31:0] sample_phi;
   logic [31:0] sample_inc;
   logic [3:0]  cycles_ahead;
@@ -107,7 +111,7 @@
 
   assign sample_phi = phi[sample_tone];
   assign sample_inc = inc[sample_tone];
-  assign cycles_ahead = 4'd10 - {1'b0, sample_slot};
+  assign cycles_ahead = 4'(12 - T) - {1'b0, sample_slot};
   assign projected_phase = sample_phi + sample_inc * 32'(cycles_ahead);
 
   always_ff @(posedge clk or negedge rst_n) begin
