diff -ruN pristine/design.json src/design.json
--- pristine/design.json	2026-12-25 09:13:07.170334522 +0000
+++ src/design.json	2026-12-25 09:13:39.830818047 +0000
@@ -17,6 +17,7 @@
     "rtl/reference_buffer.sv",
     "rtl/lms_lane.sv",
     "rtl/frame_output.sv",
+    "rtl/trim_readback.sv",
     "rtl/alwar_scc.sv"
   ],
   "inc": [],
diff -ruN pristine/rtl/alwar_scc.sv src/rtl/alwar_scc.sv
--- pristine/rtl/alwar_scc.sv	2026-12-25 09:13:07.167395080 +0000
+++ src/rtl/alwar_scc.sv	2026-12-25 09:13:41.626394821 +0000
@@ -79,17 +79,29 @@
   logic        bist_compare;
   logic        bist_clear_fail;
   logic [11:0] bist_fail;
+  logic        trim_request;
+  logic [2:0]  trim_tone_select;
+  logic        trim_acknowledge;
+  logic [31:0] trim_snapshot;
+  logic [2:0]  trim_snapshot_tone;
+  logic        trim_good;
 
   tap_controller u_tap_controller (
-    .tck        (tck),
-    .trst_n     (trst_n),
-    .tms        (tms),
-    .tdi        (tdi),
-    .tdo        (tdo),
-    .tdo_en     (tdo_en),
-    .bist_start (bist_start),
-    .bist_done  (bist_done),
-    .bist_fail  (bist_result)
+    .tck                (tck),
+    .trst_n             (trst_n),
+    .tms                (tms),
+    .tdi                (tdi),
+    .tdo                (tdo),
+    .tdo_en             (tdo_en),
+    .bist_start         (bist_start),
+    .bist_done          (bist_done),
+    .bist_fail          (bist_result),
+    .trim_request       (trim_request),
+    .trim_tone_select   (trim_tone_select),
+    .trim_acknowledge   (trim_acknowledge),
+    .trim_snapshot      (trim_snapshot),
+    .trim_snapshot_tone (trim_snapshot_tone),
+    .trim_good          (trim_good)
   );
 
   memory_bist u_memory_bist (
@@ -342,6 +354,19 @@
     .trim      (trim)
   );
 
+  // Trim readback, clk half
+  trim_readback u_trim_readback (
+    .clk           (clk),
+    .rst_n         (datapath_rst_n),
+    .trim          (trim),
+    .request       (trim_request),
+    .tone_select   (trim_tone_select),
+    .acknowledge   (trim_acknowledge),
+    .snapshot      (trim_snapshot),
+    .snapshot_tone (trim_snapshot_tone),
+    .good          (trim_good)
+  );
+
   // Output register
   frame_output #(
     .LANES (LANES)
diff -ruN pristine/rtl/tap_controller.sv src/rtl/tap_controller.sv
--- pristine/rtl/tap_controller.sv	2026-12-25 09:13:07.168167428 +0000
+++ src/rtl/tap_controller.sv	2026-12-25 09:17:36.457203148 +0000
@@ -1,6 +1,7 @@
-// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST data
-// register. Capture and shift act on the rising tck edge; the instruction,
-// the BIST start flag, tdo and tdo_en change on the falling edge.
+// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST and NCOTRIM
+// data registers. Capture and shift act on the rising tck edge; the
+// instruction, the BIST start flag, the trim request, tdo and tdo_en change on
+// the falling edge.
 // trst_n clears the controller directly, without a synchronizer.
 module tap_controller (
   input  logic        tck,
@@ -11,7 +12,13 @@
   output logic        tdo_en,
   output logic        bist_start,
   input  logic        bist_done,
-  input  logic [11:0] bist_fail
+  input  logic [11:0] bist_fail,
+  output logic        trim_request,
+  output logic [2:0]  trim_tone_select,
+  input  logic        trim_acknowledge,
+  input  logic [31:0] trim_snapshot,
+  input  logic [2:0]  trim_snapshot_tone,
+  input  logic        trim_good
 );
 
   typedef enum logic [3:0] {
@@ -35,18 +42,25 @@
 
   localparam logic [3:0]  IDCODE       = 4'b0001;
   localparam logic [3:0]  MBIST        = 4'b1000;
+  localparam logic [3:0]  NCOTRIM      = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5C0001;
 
   tap_state_t  state;
   tap_state_t  next_state;
   logic [3:0]  ir_shift;
   logic [3:0]  instruction;
-  logic [31:0] dr_shift;
+  logic [35:0] dr_shift;
   logic        select_idcode;
   logic        select_mbist;
+  logic        select_ncotrim;
   logic        done_sync;
   logic [14:0] mbist_capture;
+  logic        trim_word_flag;
+  logic        acknowledge_sync;
+  logic        trim_in_flight;
+  logic        trim_accept;
+  logic [35:0] trim_capture;
 
   // State register
   always_comb begin
@@ -97,8 +111,9 @@
     end
   end
 
-  assign select_idcode = instruction == IDCODE;
-  assign select_mbist  = instruction == MBIST;
+  assign select_idcode  = instruction == IDCODE;
+  assign select_mbist   = instruction == MBIST;
+  assign select_ncotrim = instruction == NCOTRIM;
 
   // BIST result
   // fail is held by the BIST controller while done is high, so the
@@ -112,25 +127,49 @@
 
   assign mbist_capture = done_sync ? {bist_fail, |bist_fail, 2'b10} : 15'd0;
 
+  // Trim word
+  // The snapshot, its tone and good come from clk and hold still while no
+  // request is in flight, so we capture them only then.
+  synchronizer #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
+    .clk   (tck),
+    .rst_n (trst_n),
+    .d     (trim_acknowledge),
+    .q     (acknowledge_sync)
+  );
+
+  assign trim_in_flight = trim_request != acknowledge_sync;
+
+  always_comb begin
+    if (trim_word_flag && !trim_in_flight && trim_good) begin
+      trim_capture = {trim_snapshot, 1'b1, trim_snapshot_tone};
+    end else begin
+      trim_capture = 36'd0;
+    end
+  end
+
   // Data registers
-  // IDCODE, MBIST and BYPASS share one shift register; TDI enters at the top
-  // bit of the selected length.
+  // IDCODE, MBIST, NCOTRIM and BYPASS share one shift register; TDI enters at
+  // the top bit of the selected length.
   always_ff @(posedge tck) begin
     if (state == CAPTURE_DR) begin
       if (select_idcode) begin
-        dr_shift <= IDCODE_VALUE;
+        dr_shift <= {4'd0, IDCODE_VALUE};
       end else if (select_mbist) begin
-        dr_shift <= {17'd0, mbist_capture};
+        dr_shift <= {21'd0, mbist_capture};
+      end else if (select_ncotrim) begin
+        dr_shift <= trim_capture;
       end else begin
-        dr_shift <= 32'd0;
+        dr_shift <= 36'd0;
       end
     end else if (state == SHIFT_DR) begin
       if (select_idcode) begin
-        dr_shift <= {tdi, dr_shift[31:1]};
+        dr_shift <= {4'd0, tdi, dr_shift[31:1]};
       end else if (select_mbist) begin
-        dr_shift <= {17'd0, tdi, dr_shift[14:1]};
+        dr_shift <= {21'd0, tdi, dr_shift[14:1]};
+      end else if (select_ncotrim) begin
+        dr_shift <= {tdi, dr_shift[35:1]};
       end else begin
-        dr_shift <= {31'd0, tdi};
+        dr_shift <= {35'd0, tdi};
       end
     end
   end
@@ -148,6 +187,27 @@
     end
   end
 
+  // Trim readback request
+  assign trim_accept = state == UPDATE_DR && select_ncotrim && !trim_in_flight;
+
+  // The tone select has no reset, since the clk side may be sampling it when
+  // trst_n arrives.
+  always_ff @(negedge tck) begin
+    if (trim_accept) begin
+      trim_tone_select <= dr_shift[2:0];
+    end
+  end
+
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      trim_request <= 1'b0;
+      trim_word_flag <= 1'b0;
+    end else if (trim_accept) begin
+      trim_request <= !trim_request;
+      trim_word_flag <= 1'b1;
+    end
+  end
+
   // Test data out
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
diff -ruN pristine/rtl/trim_readback.sv src/rtl/trim_readback.sv
--- pristine/rtl/trim_readback.sv	1970-01-01 00:00:00.000000000 +0000
+++ src/rtl/trim_readback.sv	2026-12-25 09:17:36.457621232 +0000
@@ -0,0 +1,68 @@
+// Trim readback, clk half: copies the trim of the tone that the TAP names
+// into a snapshot register and answers with an acknowledge toggle. The
+// request toggle crosses in through two stages, and the snapshot loads at the
+// edge where it differs from the request seen. good marks a snapshot whose
+// acknowledge came after the datapath reset had released the trims.
+module trim_readback (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic [255:0] trim,
+  input  logic         request,
+  input  logic [2:0]   tone_select,
+  output logic         acknowledge,
+  output logic [31:0]  snapshot,
+  output logic [2:0]   snapshot_tone,
+  output logic         good
+);
+
+  logic request_sync;
+  logic seen;
+  logic clean;
+
+  // Request
+  // We give the request path and the acknowledge no reset, so neither rst_n
+  // nor trst_n can start, drop or repeat a request or change the snapshot
+  // under a capture.
+  synchronizer #(.WIDTH(1), .STAGES(2)) u_request_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (request),
+    .q     (request_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    seen <= request_sync;
+  end
+
+  // Snapshot
+  always_ff @(posedge clk) begin
+    if (request_sync != seen) begin
+      snapshot <= trim[32*tone_select +: 32];
+      snapshot_tone <= tone_select;
+    end
+  end
+
+  // Reset marker
+  // We clear clean on the same reset tree as the trims, so a snapshot taken
+  // while they clear is marked not valid. A synchronous clear would sample
+  // the asserting reset, which is a crossing of its own.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clean <= 1'b0;
+    end else begin
+      clean <= 1'b1;
+    end
+  end
+
+  // Acknowledge
+  always_ff @(posedge clk) begin
+    acknowledge <= seen;
+  end
+
+  always_ff @(posedge clk) begin
+    if (seen != acknowledge) begin
+      good <= clean;
+    end
+  end
+
+endmodule
