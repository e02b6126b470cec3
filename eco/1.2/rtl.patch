diff -ruN a/rtl/alwar_scc.sv b/rtl/alwar_scc.sv
--- a/rtl/alwar_scc.sv
+++ b/rtl/alwar_scc.sv
@@ -1,6 +1,7 @@
 // ALWAR-SCC top level: twelve-channel spur canceller with its configuration
 // ring, test access port and memory BIST. Scan chains are stitched in the
-// layout, so scan_out is tied low here and scan_en and scan_in stay unread.
+// layout, so scan_out is tied low here and scan_in stays unread. scan_en
+// opens the units' clock gates while the chains shift.
 module alwar_scc
   import alwar_scc_pkg::*;
 #(
@@ -78,6 +79,7 @@
   logic        bist_data;
   logic        bist_compare;
   logic        bist_clear_fail;
+  logic        bist_busy;
   logic [11:0] bist_fail;
   logic        trim_request;
   logic [2:0]  trim_tone_select;
@@ -108,6 +110,7 @@
     .clk             (clk),
     .rst_n_raw       (rst_n),
     .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .start_request   (bist_start),
     .bist_request    (bist_request),
     .datapath_idle   (datapath_idle),
@@ -119,6 +122,7 @@
     .bist_data       (bist_data),
     .bist_compare    (bist_compare),
     .bist_clear_fail (bist_clear_fail),
+    .bist_busy       (bist_busy),
     .bist_fail       (bist_fail),
     .done            (bist_done),
     .fail            (bist_result)
@@ -147,12 +151,14 @@
   logic [1:0]          frame_cancel;
   logic                clear_en;
   logic [7:0]          clear_addr;
+  logic                clear_busy;
 
   frame_sequencer #(
     .LANES (LANES)
   ) u_frame_sequencer (
     .clk            (clk),
     .rst_n          (datapath_rst_n),
+    .scan_en        (scan_en),
     .in_valid       (in_valid),
     .capture        (capture),
     .cfg_base       (cfg[CONFIG_BITS-1:FRAME_CONFIG_BITS]),
@@ -177,7 +183,8 @@
     .bist_active    (bist_active),
     .datapath_idle  (datapath_idle),
     .clear_en       (clear_en),
-    .clear_addr     (clear_addr)
+    .clear_addr     (clear_addr),
+    .clear_busy     (clear_busy)
   );
 
   // Input register
@@ -210,6 +217,7 @@
   nco_bank u_nco_bank (
     .clk          (clk),
     .rst_n        (datapath_rst_n),
+    .scan_en      (scan_en),
     .run          (nco_run),
     .base_inc     (base_inc),
     .trim         (trim),
@@ -229,6 +237,7 @@
   ) u_reference_buffer (
     .clk            (clk),
     .rst_n          (datapath_rst_n),
+    .scan_en        (scan_en),
     .config_in      (frame_config_t'(cfg[FRAME_CONFIG_BITS-1:0])),
     .period_start   (period_start),
     .load_bank      (load_bank),
@@ -275,6 +284,7 @@
     ) u_lms_lane (
       .clk           (clk),
       .rst_n         (datapath_rst_n),
+      .scan_en       (scan_en),
       .sel_valid     (sel_valid),
       .sel_channel   (sel_channel),
       .sel_tone_slot (sel_tone_slot),
@@ -286,6 +296,7 @@
       .frame_config  (frame_config),
       .frame_update  (frame_update),
       .frame_cancel  (frame_cancel),
+      .clear_busy    (clear_busy),
       .product_ref   (product_ref),
       .gradient_ref  (gradient_ref),
       .rd_en         (lane_rd_en[l]),
@@ -318,6 +329,7 @@
       .clk             (clk),
       .rst_n           (datapath_rst_n),
       .test_mode       (test_mode),
+      .scan_en         (scan_en),
       .rd_en           (lane_rd_en[LANE][SLOT]),
       .rd_addr         (lane_rd_addr[LANE]),
       .rd_data         (lane_rd_data[LANE][32*SLOT +: 32]),
@@ -333,6 +345,8 @@
       .bist_data       (bist_data),
       .bist_compare    (bist_compare),
       .bist_clear_fail (bist_clear_fail),
+      .bist_busy       (bist_busy),
+      .clear_busy      (clear_busy),
       .bist_fail       (bist_fail[c])
     );
   end
@@ -343,6 +357,7 @@
   ) u_frequency_loop (
     .clk       (clk),
     .rst_n     (datapath_rst_n),
+    .scan_en   (scan_en),
     .rot_valid (lane_rot_valid[0]),
     .rot       (rot),
     .rot_slot  (lane_rot_slot[0]),
@@ -374,6 +389,7 @@
     .clk         (clk),
     .rst_n       (datapath_rst_n),
     .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .err_valid   (lane_err_valid[0]),
     .err_channel (lane_err_channel[0]),
     .err_i       (err_i),
diff -ruN a/rtl/cordic.sv b/rtl/cordic.sv
--- a/rtl/cordic.sv
+++ b/rtl/cordic.sv
@@ -2,12 +2,14 @@
 // and sine of amplitude 511. We fold the phase into a quadrant and an angle of
 // -45 to +45 degrees, rotate the start vector (9930, 0) in twelve iterations,
 // two per stage, round the result and rotate it back into its quadrant. A
-// sample taken in cycle c leaves the output register in cycle c + 7.
+// sample taken in cycle c leaves the output register in cycle c + 7. The
+// angle of the first stage loads only with a sample, behind a clock gate.
 module cordic #(
   parameter int TAG_WIDTH = 4
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
   input  logic                 in_valid,
   input  logic [15:0]          in_phase,
   input  logic [TAG_WIDTH-1:0] in_tag,
@@ -163,12 +165,28 @@
   end
 
   // Data pipeline
+  logic input_clk;
+
+  clock_gate u_input_gate (
+    .clk       (clk),
+    .enable    (in_valid),
+    .test_mode (scan_en),
+    .gclk      (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
+    if (in_valid) begin
+      stage1_directions <= angle_start[15];
+      stage1_angle <= angle_after_1;
+    end
+  end
+
+  // The quadrant and tag of stage 1 stay with the later stages, whose arrays
+  // they share, so that each array has one clock.
   always_ff @(posedge clk) begin
     if (in_valid) begin
       quadrant[1] <= folded[15:14];
       tag[1] <= in_tag;
-      stage1_directions <= angle_start[15];
-      stage1_angle <= angle_after_1;
     end
 
     for (int s = 2; s < STAGES; s++) begin
diff -ruN a/rtl/frame_output.sv b/rtl/frame_output.sv
--- a/rtl/frame_output.sv
+++ b/rtl/frame_output.sv
@@ -1,6 +1,7 @@
 // Output register of all twelve channels. The errors of a lane's earlier
 // channels wait in staging registers, and the whole register loads at once
-// with the last channel, through a clock gate that opens once per frame.
+// with the last channel, through a clock gate that opens once per frame. The
+// staging registers have a gate of their own.
 module frame_output
   import alwar_scc_pkg::*;
 #(
@@ -10,6 +11,7 @@
   input  logic                clk,
   input  logic                rst_n,
   input  logic                test_mode,
+  input  logic                scan_en,
   input  logic                err_valid,
   input  logic [2:0]          err_channel,
   input  logic [LANES*16-1:0] err_i,
@@ -25,7 +27,16 @@
   logic        output_clk;
 
   // Staging of the earlier channels
-  always_ff @(posedge clk) begin
+  logic staging_clk;
+
+  clock_gate u_staging_gate (
+    .clk       (clk),
+    .enable    (err_valid && err_channel < 3'(C - 1)),
+    .test_mode (scan_en),
+    .gclk      (staging_clk)
+  );
+
+  always_ff @(posedge staging_clk) begin
     for (int j = 0; j < C - 1; j++) begin
       if (err_valid && err_channel == 3'(j)) begin
         for (int l = 0; l < LANES; l++) begin
diff -ruN a/rtl/frame_sequencer.sv b/rtl/frame_sequencer.sv
--- a/rtl/frame_sequencer.sv
+++ b/rtl/frame_sequencer.sv
@@ -3,6 +3,7 @@
 // 24-cycle spacing while no BIST run is pending. Every accepted frame starts a
 // timer period; the timer wraps every 24 cycles on its own, swaps the bank
 // roles there and asks the NCO bank for the references of the next grid point.
+// Each register group takes its clock from a gate that opens at its loads.
 module frame_sequencer
   import alwar_scc_pkg::*;
 #(
@@ -10,6 +11,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                scan_en,
 
   input  logic                in_valid,
   output logic                capture,
@@ -40,7 +42,8 @@
   output logic                datapath_idle,
 
   output logic                clear_en,
-  output logic [7:0]          clear_addr
+  output logic [7:0]          clear_addr,
+  output logic                clear_busy
 );
 
   localparam int T = 2 * LANES;
@@ -78,7 +81,16 @@
   assign capture_parity = !frame_parity;
 
   // Weight clear after reset
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic clear_clk;
+
+  clock_gate u_clear_gate (
+    .clk       (clk),
+    .enable    (!clear_done || !init_done),
+    .test_mode (scan_en),
+    .gclk      (clear_clk)
+  );
+
+  always_ff @(posedge clear_clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_en <= 1'b0;
       clear_addr <= '0;
@@ -99,8 +111,24 @@
     end
   end
 
+  // Clear outputs away from zero, for the wrappers' and lanes' clock gates.
+  // The address wraps to zero with the last word, so both rest at zero after
+  // the clear. The flag also holds from the reset to the clear's end, so
+  // that registers without a reset behind those gates load known values
+  // then, as they did on the free clock.
+  assign clear_busy = clear_en || clear_addr != '0 || !init_done;
+
   // Frame spacing and frames in flight
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic spacing_clk;
+
+  clock_gate u_spacing_gate (
+    .clk       (clk),
+    .enable    (capture || since_capture != 6'(IN_FLIGHT)),
+    .test_mode (scan_en),
+    .gclk      (spacing_clk)
+  );
+
+  always_ff @(posedge spacing_clk or negedge rst_n) begin
     if (!rst_n) begin
       since_capture <= 6'(IN_FLIGHT);
     end else if (capture) begin
@@ -119,7 +147,16 @@
   assign next_timer_active = !bist_active && (timer_active || capture);
   assign next_timer_count = period_start ? '0 : timer_count + 5'd1;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic timer_clk;
+
+  clock_gate u_timer_gate (
+    .clk       (clk),
+    .enable    (next_timer_active || timer_active),
+    .test_mode (scan_en),
+    .gclk      (timer_clk)
+  );
+
+  always_ff @(posedge timer_clk or negedge rst_n) begin
     if (!rst_n) begin
       timer_active <= 1'b0;
       timer_count <= '0;
@@ -134,7 +171,18 @@
   end
 
   // Active base increments and NCO start
-  always_ff @(posedge clk or negedge rst_n) begin
+  // A capture is also a period start, so this gate serves the frame flags
+  // below as well.
+  logic period_clk;
+
+  clock_gate u_period_gate (
+    .clk       (clk),
+    .enable    (period_start),
+    .test_mode (scan_en),
+    .gclk      (period_clk)
+  );
+
+  always_ff @(posedge period_clk or negedge rst_n) begin
     if (!rst_n) begin
       run <= 1'b0;
       base_inc <= '0;
@@ -157,7 +205,23 @@
                          && (next_timer_count >= 5'(SAMPLE_START))
                          && (next_timer_count < 5'(SAMPLE_START + T));
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The gate takes the window from the running count rather than the next
+  // one, which keeps in_valid off its enable. This covers every sample, since
+  // a period start never falls in the window.
+  logic sample_ahead;
+  logic sample_clk;
+
+  assign sample_ahead = (timer_count >= 5'(SAMPLE_START - 1))
+                        && (timer_count < 5'(SAMPLE_START + T - 1));
+
+  clock_gate u_sample_gate (
+    .clk       (clk),
+    .enable    (sample_ahead || sample_valid),
+    .test_mode (scan_en),
+    .gclk      (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk or negedge rst_n) begin
     if (!rst_n) begin
       sample_valid <= 1'b0;
       sample_slot <= '0;
@@ -176,7 +240,7 @@
   // Frame parity, update and cancel flags
   // A frame off the grid is output uncancelled: its references were built
   // for the grid point, and a late frame would get the spur up to doubled.
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge period_clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_parity <= 1'b0;
       frame_update <= '0;
@@ -192,7 +256,16 @@
   end
 
   // Slot counter: slot s is selected in cycle s and issues in cycle s + 1
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic select_clk;
+
+  clock_gate u_select_gate (
+    .clk       (clk),
+    .enable    (capture || sel_valid),
+    .test_mode (scan_en),
+    .gclk      (select_clk)
+  );
+
+  always_ff @(posedge select_clk or negedge rst_n) begin
     if (!rst_n) begin
       sel_valid <= 1'b0;
       sel_channel <= '0;
diff -ruN a/rtl/frequency_loop.sv b/rtl/frequency_loop.sv
--- a/rtl/frequency_loop.sv
+++ b/rtl/frequency_loop.sv
@@ -2,12 +2,15 @@
 // slots and runs a PI step on the slot's NCO tone when the last channel slot
 // has arrived. The step takes three edges, loop sum, shifted terms, then the
 // integral and trim registers, and a step reads the integral that the step
-// before it wrote, even on the same tone in the next cycle.
+// before it wrote, even on the same tone in the next cycle. Each register
+// group takes its clock from a gate that opens at the group's loads, and each
+// tone's trim from a gate of its own.
 module frequency_loop #(
   parameter int LANES = 2
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                scan_en,
   input  logic                rot_valid,
   input  logic [LANES*42-1:0] rot,
   input  logic [2:0]          rot_slot,
@@ -57,7 +60,16 @@
 
   assign slot_sum = (rot_first ? 46'sd0 : partial_selected) + lane_sum;
 
-  always_ff @(posedge clk) begin
+  logic partial_clk;
+
+  clock_gate u_partial_gate (
+    .clk       (clk),
+    .enable    (rot_valid && !rot_last),
+    .test_mode (scan_en),
+    .gclk      (partial_clk)
+  );
+
+  always_ff @(posedge partial_clk) begin
     for (int k = 0; k < T; k++) begin
       if (rot_valid && !rot_last && rot_slot == 3'(k)) begin
         partial[k] <= slot_sum;
@@ -80,7 +92,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic sum_clk;
+
+  clock_gate u_sum_gate (
+    .clk       (clk),
+    .enable    (rot_valid && rot_last),
+    .test_mode (scan_en),
+    .gclk      (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     if (rot_valid && rot_last) begin
       loop_sum <= slot_sum;
       sum_tone <= rot_tone;
@@ -122,7 +143,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic step_clk;
+
+  clock_gate u_step_gate (
+    .clk       (clk),
+    .enable    (sum_valid),
+    .test_mode (scan_en),
+    .gclk      (step_clk)
+  );
+
+  always_ff @(posedge step_clk) begin
     if (sum_valid) begin
       step_tone <= sum_tone;
       proportional <= sat32(loop_sum >>> sum_kp);
@@ -157,20 +187,52 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic integral_clk;
+
+  clock_gate u_integral_gate (
+    .clk       (clk),
+    .enable    (step_valid),
+    .test_mode (scan_en),
+    .gclk      (integral_clk)
+  );
+
+  always_ff @(posedge integral_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int t = 0; t < TONES; t++) begin
         integral[t] <= '0;
-        trim[32*t +: 32] <= '0;
       end
     end else if (step_valid) begin
       for (int t = 0; t < TONES; t++) begin
         if (step_tone == 3'(t)) begin
           integral[t] <= integral_next;
-          trim[32*t +: 32] <= trim_next;
         end
       end
     end
   end
+
+  // Each tone's trim has a gate of its own, since a frame steps only the
+  // tones of its map. The integral stays on one gate, as an array with one
+  // clock.
+  for (genvar t = 0; t < TONES; t++) begin : g_tone
+    logic trim_load;
+    logic trim_clk;
+
+    assign trim_load = step_valid && step_tone == 3'(t);
+
+    clock_gate u_trim_gate (
+      .clk       (clk),
+      .enable    (trim_load),
+      .test_mode (scan_en),
+      .gclk      (trim_clk)
+    );
+
+    always_ff @(posedge trim_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        trim[32*t +: 32] <= '0;
+      end else if (trim_load) begin
+        trim[32*t +: 32] <= trim_next;
+      end
+    end
+  end
 
 endmodule
diff -ruN a/rtl/lms_lane.sv b/rtl/lms_lane.sv
--- a/rtl/lms_lane.sv
+++ b/rtl/lms_lane.sv
@@ -4,6 +4,9 @@
 // error is known and every slot of the channel computes its gradient,
 // rotation and leaky weight update, which goes back to the word it was read
 // from. Slot s is selected in cycle s and issues its read in cycle s + 1.
+// The registers that load under an enable take their clocks from gates, and
+// so do the valid flags and the configuration copy, whose gates open only
+// where a load would change them.
 module lms_lane
   import alwar_scc_pkg::*;
 #(
@@ -13,6 +16,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                scan_en,
 
   input  logic                sel_valid,
   input  logic [2:0]          sel_channel,
@@ -27,6 +31,7 @@
   input  frame_config_t [1:0] frame_config,
   input  logic [1:0]          frame_update,
   input  logic [1:0]          frame_cancel,
+  input  logic                clear_busy,
   input  logic [19:0]         product_ref,
   input  logic [19:0]         gradient_ref,
 
@@ -94,12 +99,18 @@
 
   // We keep a local copy of the fields that steer the lane's adders, one cycle
   // behind the frame copies, so that no wire across the die sits in front of
-  // those adders. The first use is in cycle 6 of a frame.
+  // those adders. The first use is in cycle 6 of a frame. The frame copies
+  // change only at a capture, so the local copy's gate opens only where they
+  // differ from it, and from the reset to the end of the weight clear, since
+  // the copy has no reset.
   lane_config_t lane_config [2];
+  lane_config_t lane_config_next [2];
+  logic         config_load;
+  logic         config_clk;
 
-  always_ff @(posedge clk) begin
+  always_comb begin
     for (int p = 0; p < 2; p++) begin
-      lane_config[p] <= '{
+      lane_config_next[p] = '{
         cancel: frame_cancel[p],
         update: frame_update[p],
         loop:   frame_config[p].loop,
@@ -109,6 +120,22 @@
     end
   end
 
+  assign config_load = lane_config_next[0] != lane_config[0]
+                       || lane_config_next[1] != lane_config[1];
+
+  clock_gate u_config_gate (
+    .clk       (clk),
+    .enable    (config_load || clear_busy),
+    .test_mode (scan_en),
+    .gclk      (config_clk)
+  );
+
+  always_ff @(posedge config_clk) begin
+    for (int p = 0; p < 2; p++) begin
+      lane_config[p] <= lane_config_next[p];
+    end
+  end
+
   // Slot pipeline
   logic [WRITE_STAGE:1] slot_valid;
   slot_token_t          token [1:WRITE_STAGE];
@@ -123,11 +150,25 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // In a run of frames every stage stays valid, so the gate opens only where
+  // the shift would change a stage.
+  logic [WRITE_STAGE:1] slot_valid_next;
+  logic                 valid_clk;
+
+  assign slot_valid_next = {slot_valid[WRITE_STAGE-1:1], sel_valid};
+
+  clock_gate u_valid_gate (
+    .clk       (clk),
+    .enable    (slot_valid_next != slot_valid),
+    .test_mode (scan_en),
+    .gclk      (valid_clk)
+  );
+
+  always_ff @(posedge valid_clk or negedge rst_n) begin
     if (!rst_n) begin
       slot_valid <= '0;
     end else begin
-      slot_valid <= {slot_valid[WRITE_STAGE-1:1], sel_valid};
+      slot_valid <= slot_valid_next;
     end
   end
 
@@ -159,8 +200,16 @@
   // Channel samples, held by channel parity: the next channel's copy lands
   // before the tone sum of this one takes its sample
   logic [27:0] sample_hold [2];
+  logic        hold_clk;
 
-  always_ff @(posedge clk) begin
+  clock_gate u_hold_gate (
+    .clk       (clk),
+    .enable    (sel_valid && sel_tone_slot == '0),
+    .test_mode (scan_en),
+    .gclk      (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     for (int j = 0; j < C; j++) begin
       if (sel_valid && sel_tone_slot == '0 && sel_channel == 3'(j)) begin
         sample_hold[j % 2] <= {sample_i[14*j +: 14], sample_q[14*j +: 14]};
@@ -239,26 +288,50 @@
   assign error_scaled_i = sum_next_i[29:9];
   assign error_scaled_q = sum_next_q[29:9];
 
-  always_ff @(posedge clk) begin
+  logic sum_clk;
+  logic error_clk;
+
+  clock_gate u_sum_gate (
+    .clk       (clk),
+    .enable    (slot_valid[SUM_STAGE]),
+    .test_mode (scan_en),
+    .gclk      (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     if (slot_valid[SUM_STAGE]) begin
       tone_sum_i <= sum_next_i;
       tone_sum_q <= sum_next_q;
-      if (sum_last) begin
-        err_i <= sat16(32'(error_scaled_i));
-        err_q <= sat16(32'(error_scaled_q));
-      end
+    end
+  end
+
+  clock_gate u_error_gate (
+    .clk       (clk),
+    .enable    (slot_valid[SUM_STAGE] && sum_last),
+    .test_mode (scan_en),
+    .gclk      (error_clk)
+  );
+
+  always_ff @(posedge error_clk) begin
+    if (slot_valid[SUM_STAGE] && sum_last) begin
+      err_i <= sat16(32'(error_scaled_i));
+      err_q <= sat16(32'(error_scaled_q));
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       err_valid <= 1'b0;
-      err_channel <= '0;
     end else begin
       err_valid <= slot_valid[SUM_STAGE] && sum_last;
-      if (slot_valid[SUM_STAGE] && sum_last) begin
-        err_channel <= sum_token.channel;
-      end
+    end
+  end
+
+  always_ff @(posedge error_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_channel <= '0;
+    end else if (slot_valid[SUM_STAGE] && sum_last) begin
+      err_channel <= sum_token.channel;
     end
   end
 
@@ -373,7 +446,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic write_clk;
+
+  clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_update),
+    .test_mode (scan_en),
+    .gclk      (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     if (write_update) begin
       wr_addr <= write_token.address;
       wr_data <= {sat16(32'(updated_i)), sat16(32'(updated_q))};
diff -ruN a/rtl/memory_bist.sv b/rtl/memory_bist.sv
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        rst_n_raw,
   input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        start_request,
   output logic        bist_request,
   input  logic        datapath_idle,
@@ -18,6 +19,7 @@
   output logic        bist_data,
   output logic        bist_compare,
   output logic        bist_clear_fail,
+  output logic        bist_busy,
   input  logic [11:0] bist_fail,
   output logic        done,
   output logic [11:0] fail
@@ -132,6 +134,9 @@
   assign op_data       = pair && (second ? element[0] : !element[0]);
   assign op_descending = element == 3'd3 || element == 3'd4;
 
+  // The position has no reset, so it stays on the free clock: a gate whose
+  // enable read the position would never open on an unknown one in a
+  // four-state simulation.
   always_ff @(posedge clk) begin
     if (!issue) begin
       element <= 3'd0;
@@ -163,6 +168,15 @@
   // Every March read is checked against the expected value
   assign bist_compare = bist_read;
 
+  // Any wrapper input away from zero, for the wrappers' clock gates
+  assign bist_busy = bist_en
+                     || bist_read
+                     || bist_write
+                     || bist_addr != '0
+                     || bist_data
+                     || bist_compare
+                     || bist_clear_fail;
+
   // Result
   // The wrappers' fail flags trail the last read by four cycles, which DRAIN
   // and RESULT cover. fail is held until the next result so that it is stable
@@ -175,7 +189,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic result_clk;
+
+  clock_gate u_result_gate (
+    .clk       (clk),
+    .enable    (state == RESULT),
+    .test_mode (scan_en),
+    .gclk      (result_clk)
+  );
+
+  always_ff @(posedge result_clk) begin
     if (state == RESULT && run_allowed) begin
       fail <= bist_fail;
     end
diff -ruN a/rtl/nco_bank.sv b/rtl/nco_bank.sv
--- a/rtl/nco_bank.sv
+++ b/rtl/nco_bank.sv
@@ -3,9 +3,12 @@
 // every cycle while run is high; the phase of sample_tone, carried forward to
 // the next grid point, goes to the CORDIC one cycle after sample_valid with
 // the slot and bank tags, and the reference leaves eight cycles after it.
+// The accumulators and the phase sample take their clocks from gates, and
+// the increments from a gate that opens only where one of them changes.
 module nco_bank (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         run,
   input  logic [255:0] base_inc,
   input  logic [255:0] trim,
@@ -26,15 +29,64 @@
   logic [31:0] inc [TONES];
 
   // Phase accumulators
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic run_clk;
+
+  clock_gate u_run_gate (
+    .clk       (clk),
+    .enable    (run),
+    .test_mode (scan_en),
+    .gclk      (run_clk)
+  );
+
+  always_ff @(posedge run_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int t = 0; t < TONES; t++) begin
         phi[t] <= '0;
-        inc[t] <= '0;
       end
     end else if (run) begin
       for (int t = 0; t < TONES; t++) begin
         phi[t] <= phi[t] + inc[t];
+      end
+    end
+  end
+
+  // Increments
+  // An increment changes only after a loop step or a new base, so its gate
+  // opens where base + trim differs from inc. The adder takes most of the
+  // cycle, so we check the sum without its carry chain: base + trim equals
+  // inc exactly when the carry into each bit that inc implies is the carry
+  // out of the bit below, and bit 0 takes none.
+  function automatic logic sum_differs(input logic [31:0] a, input logic [31:0] b, input logic [31:0] sum);
+    logic [31:0] carry_in;
+    logic [30:0] carry_out;
+    carry_in = a ^ b ^ sum;
+    carry_out = (a[30:0] & b[30:0]) | ((a[30:0] ^ b[30:0]) & ~sum[30:0]);
+    return carry_in != {carry_out, 1'b0};
+  endfunction
+
+  logic [TONES-1:0] inc_stale;
+  logic             increment_clk;
+
+  always_comb begin
+    for (int t = 0; t < TONES; t++) begin
+      inc_stale[t] = sum_differs(base_inc[32*t +: 32], trim[32*t +: 32], inc[t]);
+    end
+  end
+
+  clock_gate u_increment_gate (
+    .clk       (clk),
+    .enable    (run && inc_stale != '0),
+    .test_mode (scan_en),
+    .gclk      (increment_clk)
+  );
+
+  always_ff @(posedge increment_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int t = 0; t < TONES; t++) begin
+        inc[t] <= '0;
+      end
+    end else if (run) begin
+      for (int t = 0; t < TONES; t++) begin
         inc[t] <= base_inc[32*t +: 32] + trim[32*t +: 32];
       end
     end
@@ -66,7 +118,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic sample_clk;
+
+  clock_gate u_sample_gate (
+    .clk       (clk),
+    .enable    (sample_valid),
+    .test_mode (scan_en),
+    .gclk      (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk) begin
     if (sample_valid) begin
       held_phase <= projected_phase[31:16];
       held_tag <= {sample_slot, sample_bank};
@@ -78,6 +139,7 @@
   ) u_cordic (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .in_valid  (held_valid),
     .in_phase  (held_phase),
     .in_tag    (held_tag),
diff -ruN a/rtl/reference_buffer.sv b/rtl/reference_buffer.sv
--- a/rtl/reference_buffer.sv
+++ b/rtl/reference_buffer.sv
@@ -3,7 +3,8 @@
 // references of the write bank slot by slot. A captured frame keeps a copy of
 // its read bank's configuration, two copies by frame parity, and the lanes
 // get each slot's tone and reference from here: once for the product and once
-// more for the gradient.
+// more for the gradient. The banks and the frame copies take their clocks
+// from gates that open at their loads.
 module reference_buffer
   import alwar_scc_pkg::*;
 #(
@@ -11,6 +12,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                scan_en,
 
   input  frame_config_t       config_in,
   input  logic                period_start,
@@ -48,7 +50,17 @@
   logic [1:0]  frame_bank;
 
   // Bank configuration and frame copies
-  always_ff @(posedge clk or negedge rst_n) begin
+  // A capture is also a period start, so one gate serves both.
+  logic config_clk;
+
+  clock_gate u_config_gate (
+    .clk       (clk),
+    .enable    (period_start),
+    .test_mode (scan_en),
+    .gclk      (config_clk)
+  );
+
+  always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       bank_config <= '0;
       frame_config <= '0;
@@ -65,7 +77,16 @@
   end
 
   // References from the NCO bank
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic ref_clk;
+
+  clock_gate u_ref_gate (
+    .clk       (clk),
+    .enable    (ref_valid),
+    .test_mode (scan_en),
+    .gclk      (ref_clk)
+  );
+
+  always_ff @(posedge ref_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int b = 0; b < 2; b++) begin
         for (int k = 0; k < T; k++) begin
diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -44,7 +44,8 @@
   localparam logic [3:0]  MBIST        = 4'b1000;
   localparam logic [3:0]  NCOTRIM      = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h2A5C0001;
+  // Release 1.2 raises the version field to 3
+  localparam logic [31:0] IDCODE_VALUE = 32'h3A5C0001;
 
   tap_state_t  state;
   tap_state_t  next_state;
diff -ruN a/rtl/weight_memory.sv b/rtl/weight_memory.sv
--- a/rtl/weight_memory.sv
+++ b/rtl/weight_memory.sv
@@ -1,11 +1,15 @@
 // Weight store of one channel: a two-port SRAM with its pins registered.
 // Port A reads, port B writes, and the BIST pins of each port take the same
 // roles. A read-capture register sits next to A_DOUT, and a three-stage
-// pipeline carries the expected BIST value to it for the compare.
+// pipeline carries the expected BIST value to it for the compare. The
+// address and data registers of each port take their clocks from gates that
+// open at their loads, and the BIST, compare and clear registers from a gate
+// that opens while any of them or their inputs is away from zero.
 module weight_memory (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        rd_en,
   input  logic [7:0]  rd_addr,
   output logic [31:0] rd_data,
@@ -21,6 +25,8 @@
   input  logic        bist_data,
   input  logic        bist_compare,
   input  logic        bist_clear_fail,
+  input  logic        bist_busy,
+  input  logic        clear_busy,
   output logic        bist_fail
 );
 
@@ -40,13 +46,43 @@
   logic [31:0] write_port_unused;
   logic        mismatch;
 
-  // Weight clear
-  // One sequencer register drives every wrapper down the SRAM column, which
-  // takes most of a cycle by itself, so each wrapper registers it first.
+  // BIST and clear gate
+  // These registers load their inputs in every cycle, and outside BIST and
+  // the weight clear all of those inputs are zero. Loading zeros into zeros
+  // changes nothing, so the gate opens only while an input or a register of
+  // the group is non-zero, and each pin and compare stage follows its input
+  // exactly as on the free clock, BIST_EN's quiet cycles included. The fail
+  // flag shares the gate, since it loads only on a clear or a compare. The
+  // controller and the sequencer each send one flag for their outputs, so
+  // only one gate of logic follows the long wires down the column.
   logic       clear_pending;
   logic [7:0] clear_address;
+  logic       bist_load;
+  logic       bist_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign bist_load = bist_busy
+                     || clear_busy
+                     || clear_pending
+                     || clear_address != '0
+                     || bist_enable
+                     || bist_read_enable
+                     || bist_write_enable
+                     || bist_address != '0
+                     || bist_write_data
+                     || compare_stage != '0
+                     || expect_stage != '0;
+
+  clock_gate u_bist_gate (
+    .clk       (clk),
+    .enable    (bist_load),
+    .test_mode (scan_en),
+    .gclk      (bist_clk)
+  );
+
+  // Weight clear
+  // One sequencer register drives every wrapper down the SRAM column, which
+  // takes most of a cycle by itself, so each wrapper registers it first.
+  always_ff @(posedge bist_clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_pending <= 1'b0;
     end else begin
@@ -54,7 +90,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge bist_clk) begin
     clear_address <= clear_addr;
   end
 
@@ -69,13 +105,30 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic read_clk;
+  logic write_clk;
+
+  clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (rd_en),
+    .test_mode (scan_en),
+    .gclk      (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     if (rd_en) begin
       read_address <= rd_addr;
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (clear_pending || wr_en),
+    .test_mode (scan_en),
+    .gclk      (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     if (clear_pending) begin
       write_address <= clear_address;
       write_data    <= 32'd0;
@@ -88,7 +141,7 @@
   // BIST pins
   // These follow the BIST controller's registers without a reset of their
   // own, so BIST_EN and the enables keep the controller's quiet cycles.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge bist_clk) begin
     bist_enable       <= bist_en;
     bist_read_enable  <= bist_read;
     bist_write_enable <= bist_write;
@@ -142,14 +195,14 @@
   end
 
   // BIST compare
-  always_ff @(posedge clk) begin
+  always_ff @(posedge bist_clk) begin
     compare_stage <= {compare_stage[1:0], bist_compare};
     expect_stage  <= {expect_stage[1:0], bist_data};
   end
 
   assign mismatch = compare_stage[2] && rd_data != {32{expect_stage[2]}};
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge bist_clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_fail <= 1'b0;
     end else if (bist_clear_fail) begin
