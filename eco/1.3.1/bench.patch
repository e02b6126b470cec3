diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=bist",
       "+test=bist_fault +sram_fault=5",
       "+test=reset_cross",
-      "+test=readback"
+      "+test=readback",
+      "+test=hold"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/alwar_scc_tb.sv b/tb/alwar_scc_tb.sv
--- a/tb/alwar_scc_tb.sv
+++ b/tb/alwar_scc_tb.sv
@@ -134,6 +134,7 @@
   real    tck_origin_ns;
   int     ring_reset_cycles;
   bit     clocks_running;
+  int     clocks_stopped;
   longint watchdog_edge;
 
   longint edge_now;
@@ -146,7 +147,9 @@
   event   cycle_checked;
 
   int     failures;
+  int     failures_before;
   longint unsigned random_state;
+  longint unsigned random_start;
 
   // Stimulus plans and observations
   frame_t       frames[longint];
@@ -205,9 +208,9 @@
   // Failure reporting
   function automatic void fail(string message);
     failures++;
-    if (failures <= MAX_REPORTED)
+    if (failures - failures_before <= MAX_REPORTED)
       $display("FAIL %s: %s", test_name, message);
-    else if (failures == MAX_REPORTED + 1)
+    else if (failures - failures_before == MAX_REPORTED + 1)
       $display("FAIL %s: further failures are counted but not shown", test_name);
   endfunction
 
@@ -364,11 +367,11 @@
       #(t - $realtime);
   endtask
 
-  task automatic set_timing();
+  task automatic set_timing(input real start_ns = 0.0);
     ring_period_ns = real'($rtoi(80.0 / period_ns + 0.5)) / 2.0 * period_ns;
     tck_period_ns = real'($rtoi(400.0 / period_ns + 0.5)) / 8.0 * period_ns;
     ring_reset_cycles = $rtoi($ceil(4.0 * ring_period_ns / period_ns - 0.001));
-    clk_origin_ns = 2.0 * period_ns;
+    clk_origin_ns = start_ns + 2.0 * period_ns;
     ring_origin_ns = clk_origin_ns + 3.125 * period_ns;
     tck_origin_ns = clk_origin_ns + 2.03125 * period_ns;
   endtask
@@ -380,19 +383,23 @@
     return 1'b0;
   endfunction
 
-  // clk, with the frame pins driven and the outputs checked on the falling edge
+  // clk, with the frame pins driven and the outputs checked on the falling edge. Edges count from 0 again after
+  // the clocks stop and restart.
   initial begin : clock_main
     clk = 1'b0;
-    wait (clocks_running);
-    for (longint e = 0; ; e++) begin
-      wait_until_ns(clk_edge_ns(e) - period_ns / 2.0);
-      clk = 1'b0;
-      if (e > 0)
-        check_cycle(e - 1);
-      drive_cycle(e);
-      wait_until_ns(clk_edge_ns(e));
-      edge_now = e;
-      clk = 1'b1;
+    forever begin
+      wait (clocks_running);
+      for (longint e = 0; clocks_running; e++) begin
+        wait_until_ns(clk_edge_ns(e) - period_ns / 2.0);
+        clk = 1'b0;
+        if (e > 0)
+          check_cycle(e - 1);
+        drive_cycle(e);
+        wait_until_ns(clk_edge_ns(e));
+        edge_now = e;
+        clk = 1'b1;
+      end
+      clocks_stopped++;
     end
   end
 
@@ -476,24 +483,27 @@
   initial begin : ring_main
     logic [63:0] noise;
     ring_clk = 1'b0;
-    wait (clocks_running);
-    for (longint k = 0; ; k++) begin
-      wait_until_ns(ring_edge_ns(k) - ring_period_ns / 2.0);
-      ring_clk = 1'b0;
-      ring_out_seen[k] = ring_out;
-      if (ring_plan.exists(k)) begin
-        ring_shift = ring_plan[k].shift;
-        ring_update = ring_plan[k].update;
-        ring_in = ring_plan[k].data;
-      end else begin
-        noise = next_random();
-        ring_shift = 1'b0;
-        ring_update = 1'b0;
-        ring_in = noise[0];
-      end
-      wait_until_ns(ring_edge_ns(k));
-      ring_edge_now = k;
-      ring_clk = 1'b1;
+    forever begin
+      wait (clocks_running);
+      for (longint k = 0; clocks_running; k++) begin
+        wait_until_ns(ring_edge_ns(k) - ring_period_ns / 2.0);
+        ring_clk = 1'b0;
+        ring_out_seen[k] = ring_out;
+        if (ring_plan.exists(k)) begin
+          ring_shift = ring_plan[k].shift;
+          ring_update = ring_plan[k].update;
+          ring_in = ring_plan[k].data;
+        end else begin
+          noise = next_random();
+          ring_shift = 1'b0;
+          ring_update = 1'b0;
+          ring_in = noise[0];
+        end
+        wait_until_ns(ring_edge_ns(k));
+        ring_edge_now = k;
+        ring_clk = 1'b1;
+      end
+      clocks_stopped++;
     end
   end
 
@@ -534,25 +544,31 @@
   // tck and the TAP model
   initial begin : tck_main
     tck = 1'b0;
-    wait (clocks_running);
-    for (longint m = 0; ; m++) begin
-      wait_until_ns(tck_origin_ns + tck_hold_ns + real'(m) * tck_period_ns);
-      tck_rise_ns = $realtime;
-      tck_rises.push_back(tck_rise_ns);
-      tck = 1'b1;
-      wait_until_ns(tck_origin_ns + tck_hold_ns + (real'(m) + 0.5) * tck_period_ns);
-      tck_fall_ns = $realtime;
-      tck = 1'b0;
+    forever begin
+      wait (clocks_running);
+      for (longint m = 0; clocks_running; m++) begin
+        wait_until_ns(tck_origin_ns + tck_hold_ns + real'(m) * tck_period_ns);
+        tck_rise_ns = $realtime;
+        tck_rises.push_back(tck_rise_ns);
+        tck = 1'b1;
+        wait_until_ns(tck_origin_ns + tck_hold_ns + (real'(m) + 0.5) * tck_period_ns);
+        tck_fall_ns = $realtime;
+        tck = 1'b0;
+      end
+      clocks_stopped++;
     end
   end
 
   initial begin : tap_start
     tap_ready = 1'b0;
-    wait (clocks_running);
-    @(posedge tck);
-    @(negedge tck);
-    trst_n = 1'b1;
-    tap_ready = 1'b1;
+    forever begin
+      wait (clocks_running);
+      @(posedge tck);
+      @(negedge tck);
+      trst_n = 1'b1;
+      tap_ready = 1'b1;
+      wait (!clocks_running);
+    end
   end
 
   function automatic tap_state_t tap_next(tap_state_t state, logic mode);
@@ -1039,7 +1055,7 @@
       fail($sformatf("%s has no RST record", path));
     if (file_period_ps > 0 && (file_period_ps > 1010.0 * period_ns || file_period_ps < 990.0 * period_ns))
       $display("NOTE vector file assumes a %0d ps clk period, the run uses %0.4f ns", file_period_ps, period_ns);
-    if (failures > 0)
+    if (failures > failures_before)
       finish_bench();
   endtask
 
@@ -2128,44 +2144,395 @@
     join
   endtask
 
-  initial begin : main
-    string text;
-    longint unsigned seed;
+  // Loop hold (release 1.3.1): with two lanes, bit 35 + k of the image holds the loop step of tone slot k
+  localparam int HOLD_LOW = 35;
+  localparam int HOLD_SETTLED = 3 * FRAME_CYCLES + 40;
+  localparam int HOLD_LAST_OLD = FRAME_CYCLES + 36;
+
+  typedef struct packed {
+    longint     first;
+    longint     last;
+    logic [7:0] constant;
+    logic [7:0] read;
+  } hold_segment_t;
+
+  hold_segment_t hold_segments[$];
+  longint        hold_read_edges[$];
+  int            hold_read_tones[$];
+  logic [31:0]   hold_read_trims[$];
+
+  // Tones of the held slots and of the unheld ones
+  function automatic void hold_tones(image_t image, output logic [7:0] held, output logic [7:0] stepped);
+    held = '0;
+    stepped = '0;
+    for (int k = 0; k < TONE_SLOTS; k++)
+      if (image[HOLD_LOW + k])
+        held[image[23 + 3*k +: 3]] = 1'b1;
+      else
+        stepped[image[23 + 3*k +: 3]] = 1'b1;
+  endfunction
 
-    clocks_running = 1'b0;
-    failures = 0;
+  // A span in which one image decides which tones step. Under an updating image the tones whose every slot is
+  // held keep their trims, and we read those, the stepped tones that share a tone with a held slot or were
+  // held in the span before, or else the lowest stepped tone. Under any other image no tone steps, and we read
+  // the tones of the last updating image.
+  function automatic void add_hold_segment(longint first, longint last, image_t image, inout logic [7:0] held_before,
+                                           inout logic [7:0] mapped_before);
+    logic [7:0] held;
+    logic [7:0] stepped;
+    logic [7:0] read;
+    hold_segment_t segment;
+    hold_tones(image, held, stepped);
+    if (image[2:0] == 3'b111) begin
+      segment.constant = held & ~stepped;
+      read = stepped & (held | held_before);
+      if (read == '0)
+        read = stepped & (~stepped + 8'd1);
+      segment.read = segment.constant | read;
+      mapped_before = held | stepped;
+    end else begin
+      segment.constant = mapped_before;
+      segment.read = mapped_before;
+    end
+    segment.first = first;
+    segment.last = last;
+    held_before = segment.constant;
+    if (last - first > 4 * FRAME_CYCLES && segment.read != '0) begin
+      hold_segments.push_back(segment);
+      $display("hold: snapshot edges %0d to %0d, held tones %b, read tones %b", first, last, segment.constant,
+               segment.read);
+    end
+  endfunction
+
+  // Segments from the CFG, RST and RRST records. A load's image decides from three periods after its window,
+  // and the image before it up to the first step of the frame captured a period after the window. rst_n clears
+  // the trims, and the image in the update stage at its release decides from then on; ring_rst_n gives the
+  // zero image. A load inside an rst_n pulse is taken by the pulse.
+  task automatic plan_hold_segments();
+    longint     at[$];
+    longint     old_last[$];
+    longint     new_first[$];
+    image_t     images[$];
+    longint     order[$];
+    logic [7:0] held_before;
+    logic [7:0] mapped_before;
+
+    foreach (config_records[n]) begin
+      bit in_pulse;
+      in_pulse = 1'b0;
+      foreach (reset_windows[r])
+        if (config_records[n].first >= reset_windows[r].first && config_records[n].last < reset_windows[r].last)
+          in_pulse = 1'b1;
+      if (in_pulse)
+        continue;
+      at.push_back(config_records[n].first);
+      old_last.push_back(config_records[n].first + HOLD_LAST_OLD);
+      new_first.push_back(config_records[n].last + HOLD_SETTLED);
+      images.push_back(config_records[n].image);
+    end
+    foreach (reset_windows[r]) begin
+      image_t image;
+      longint latest;
+      image = '0;
+      latest = -1;
+      foreach (config_records[n])
+        if (config_records[n].first < reset_windows[r].last && config_records[n].first > latest) begin
+          image = config_records[n].image;
+          latest = config_records[n].first;
+        end
+      foreach (ring_reset_records[q])
+        if (ring_reset_records[q].first < reset_windows[r].last && ring_reset_records[q].first > latest) begin
+          image = '0;
+          latest = ring_reset_records[q].first;
+        end
+      at.push_back(reset_windows[r].first);
+      old_last.push_back(reset_windows[r].first - 3);
+      new_first.push_back(reset_windows[r].last + 4);
+      images.push_back(image);
+    end
+    foreach (ring_reset_records[q]) begin
+      at.push_back(ring_reset_records[q].first);
+      old_last.push_back(ring_reset_records[q].first);
+      new_first.push_back(ring_reset_records[q].last + HOLD_SETTLED);
+      images.push_back('0);
+    end
+
+    foreach (at[n])
+      order.push_back(n);
+    order.sort() with (at[item]);
+    held_before = '0;
+    mapped_before = '0;
+    foreach (order[m]) begin
+      longint last;
+      last = (m + 1 < order.size()) ? old_last[order[m + 1]] : end_edge - 4 * FRAME_CYCLES;
+      add_hold_segment(new_first[order[m]], last, images[order[m]], held_before, mapped_before);
+    end
+  endtask
+
+  // One NCOTRIM scan, checked against the T records where the vector file has them. The word it captures
+  // belongs to the request before it, and we keep it for the checks of the segments.
+  task automatic hold_scan(input int tone, input string what, output logic [35:0] word);
+    bit          pending;
+    int          asked;
+    longint      c;
+    logic [63:0] data_in;
+    logic [63:0] data_out;
+    pending = trim_requested;
+    asked = trim_tone;
+    c = trim_snapshot_edge;
+    if (trim_records > 0) begin
+      trim_scan(tone, what, word);
+    end else begin
+      data_in = next_random();
+      data_in[2:0] = 3'(tone);
+      tap_dr_scan(TRIM_BITS, data_in, data_out);
+      word = data_out[TRIM_BITS-1:0];
+      if (pending && word[3:0] !== {1'b1, 3'(asked)})
+        fail($sformatf("%s: captured %s, expected valid 1 and tone %0d", what, trim_word_text(word), asked));
+      trim_note_request(tone, tap_update_ns + tck_period_ns / 2.0, what);
+    end
+    if (pending && word[3:0] === {1'b1, 3'(asked)}) begin
+      hold_read_edges.push_back(c);
+      hold_read_tones.push_back(asked);
+      hold_read_trims.push_back(word[35:4]);
+    end
+  endtask
+
+  // Reads the tones of each segment in turn, with one cycle in Run-Test/Idle between scans
+  task automatic hold_reads();
+    logic [35:0] word;
+    wait (tap_ready);
+    tap_idle();
+    tap_ir_scan(IR_NCOTRIM, "NCOTRIM");
+    foreach (hold_segments[n]) begin
+      int tones[$];
+      int next;
+      for (int t = 0; t < NCO_TONES; t++)
+        if (hold_segments[n].read[t])
+          tones.push_back(t);
+      next = 0;
+      forever begin
+        longint c;
+        tap_idle();
+        c = trim_edge_of(tck_rise_ns + (real'(TRIM_BITS) + 4.5) * tck_period_ns);
+        if (c > hold_segments[n].last)
+          break;
+        if (c < hold_segments[n].first)
+          continue;
+        hold_scan(tones[next % tones.size()], $sformatf("tone %0d, snapshot near edge %0d", tones[next % tones.size()],
+                  c), word);
+        next++;
+      end
+    end
+    hold_scan(0, "capture of the last request", word);
+  endtask
+
+  // Per segment: every read of a held tone gives one trim, and a stepped tone reads another trim at the end
+  // than at the start. Where the vector file gives the trims, it must agree that the held tones keep theirs.
+  function automatic void check_hold_reads();
+    if (hold_segments.size() == 0)
+      fail("bench found no span in which to read the trims");
+    foreach (hold_segments[n]) begin
+      for (int t = 0; t < NCO_TONES; t++) begin
+        int          count;
+        logic [31:0] first_trim;
+        logic [31:0] last_trim;
+        longint      first_edge;
+        longint      last_edge;
+        if (!hold_segments[n].read[t])
+          continue;
+        count = 0;
+        foreach (hold_read_edges[r]) begin
+          if (hold_read_tones[r] != t || hold_read_edges[r] < hold_segments[n].first
+              || hold_read_edges[r] > hold_segments[n].last)
+            continue;
+          if (count == 0) begin
+            first_trim = hold_read_trims[r];
+            first_edge = hold_read_edges[r];
+          end else if (hold_segments[n].constant[t] && hold_read_trims[r] !== first_trim) begin
+            fail($sformatf("tone %0d is held from edge %0d to %0d, but read trim %0d at snapshot edge %0d and %0d at %0d",
+                           t, hold_segments[n].first, hold_segments[n].last, $signed(first_trim), first_edge,
+                           $signed(hold_read_trims[r]), hold_read_edges[r]));
+          end
+          last_trim = hold_read_trims[r];
+          last_edge = hold_read_edges[r];
+          count++;
+        end
+        if (count < 2) begin
+          fail($sformatf("bench read tone %0d only %0d times from edge %0d to %0d", t, count,
+                         hold_segments[n].first, hold_segments[n].last));
+          continue;
+        end
+        if (!hold_segments[n].constant[t] && last_trim === first_trim)
+          fail($sformatf("tone %0d steps from edge %0d to %0d, but read trim %0d at snapshot edges %0d and %0d",
+                         t, hold_segments[n].first, hold_segments[n].last, $signed(first_trim), first_edge, last_edge));
+        $display("hold: tone %0d %s from edge %0d to %0d, %0d reads, trim %0d at %0d and %0d at %0d", t,
+                 hold_segments[n].constant[t] ? "held" : "stepped", hold_segments[n].first, hold_segments[n].last,
+                 count, $signed(first_trim), first_edge, $signed(last_trim), last_edge);
+        if (trim_records > 0 && hold_segments[n].constant[t])
+          for (int m = 0; m < trim_edges[t].size(); m++)
+            if (trim_edges[t][m] > hold_segments[n].first && trim_edges[t][m] <= hold_segments[n].last
+                && trim_values[t][m] != trim_in_cycle(t, hold_segments[n].first))
+              fail($sformatf("vector file loads trim %0d into tone %0d at edge %0d, though its slots are held",
+                             $signed(trim_values[t][m]), t, trim_edges[t][m]));
+      end
+    end
+  endfunction
+
+  // Vector runs of the hold, with NCOTRIM reads of the tones that each image holds or steps
+  task automatic test_hold_replay();
+    start_replay();
+    if (trim_records == 0) begin
+      fail($sformatf("%s has no T records", vector_path));
+      finish_bench();
+    end
+    plan_hold_segments();
+    fork
+      wait_edge(end_edge);
+      hold_reads();
+    join
+    check_hold_reads();
+  endtask
+
+  // Image of the directed hold run: slots 0 to 3 on tones 0 to 3, with loop gains that keep the trims of random
+  // frames well inside 32 bits
+  function automatic image_t image_loop();
+    image_t image;
+    image = image_active();
+    image[16:11] = 6'd26;
+    image[22:17] = 6'd30;
+    return image;
+  endfunction
+
+  // Hold field through the ring: an image that holds slots 1 and 3 (and sets the unused bit 39) loads and
+  // shifts back out whole, tones 1 and 3 keep their trims while tones 0 and 2 step, and the next image
+  // releases them
+  task automatic test_hold_ring();
+    image_t plain;
+    image_t held;
+    longint k_held;
+    longint k_back;
+    longint k_clear;
+    longint held_edge;
+    longint clear_edge;
+    longint first;
+    longint last;
+    int     wrong;
+
+    start_directed();
+    plain = image_loop();
+    held = plain;
+    held[HOLD_LOW + 1] = 1'b1;
+    held[HOLD_LOW + 3] = 1'b1;
+    held[39] = 1'b1;
+
+    plan_image(10, plain);
+    plan_update(10 + IMAGE_BITS);
+    k_held = 10 + IMAGE_BITS + 200;
+    plan_image(k_held, held);
+    plan_update(k_held + IMAGE_BITS);
+    held_edge = update_first_edge(k_held + IMAGE_BITS);
+    // Shifting the same image in reads it back and leaves the shift stage as it was
+    k_back = k_held + IMAGE_BITS + 3;
+    plan_image(k_back, held);
+    k_clear = k_back + IMAGE_BITS + 200;
+    plan_image(k_clear, plain);
+    plan_update(k_clear + IMAGE_BITS);
+    clear_edge = update_first_edge(k_clear + IMAGE_BITS);
+
+    first = RST_CYCLES + CLEAR_CYCLES;
+    last = clear_edge + 3000;
+    plan_stream(first, int'((last - first) / FRAME_CYCLES) + 1, 6);
+    arm_watchdog(last + 3000);
+    hold_segments.push_back('{first: held_edge + HOLD_SETTLED, last: clear_edge + HOLD_LAST_OLD,
+                              constant: 8'b0000_1010, read: 8'b0000_1111});
+    hold_segments.push_back('{first: clear_edge + HOLD_SETTLED, last: last - 4 * FRAME_CYCLES,
+                              constant: 8'b0000_0000, read: 8'b0000_1010});
+
+    fork
+      wait_edge(last + LATENCY);
+      hold_reads();
+    join
+    check_ring_out(k_back, held, "read-back of the image that holds slots 1 and 3");
+    wrong = 0;
+    for (int n = HOLD_LOW; n < HOLD_LOW + 4; n++)
+      if (ring_out_seen[k_back + n] !== held[n])
+        wrong++;
+    $display("hold: ring read-back of bits 38:35 gave %b%b%b%b, written %b", ring_out_seen[k_back + 38],
+             ring_out_seen[k_back + 37], ring_out_seen[k_back + 36], ring_out_seen[k_back + 35], held[38:35]);
+    if (wrong > 0)
+      fail("hold field did not shift back out of the ring as written");
+    check_hold_reads();
+    tap_ir_scan(IR_IDCODE, "IDCODE after the hold");
+    tap_check_idcode("after the hold");
+  endtask
+
+  // Bench state and pins as at time 0: all three resets low, no plans, no records
+  task automatic clear_bench();
     edge_now = -1;
     sampled_edge = -1;
     ring_edge_now = -1;
     tck_rise_ns = 0.0;
     tck_fall_ns = 0.0;
     tck_hold_ns = 0.0;
-    trim_records = 0;
-    trim_requested = 1'b0;
-    trim_label = "";
-    trim_tone = 0;
-    trim_update_ns = 0.0;
-    trim_snapshot_edge = 0;
-    trim_requests = 0;
-    trim_straight_words = 0;
-    trim_straight_zeros = 0;
+    tck_rises.delete();
     watchdog_edge = 1000000;
+
+    frames.delete();
+    outputs.delete();
+    ring_plan.delete();
+    ring_out_seen.delete();
+    reset_windows.delete();
+    ring_reset_windows.delete();
+    quiet_windows.delete();
     monitor_from = 1000000000;
     held_value = '0;
     reset_seen = 1'b1;
+
     replaying = 1'b0;
+    expected.delete();
+    config_records.delete();
+    ring_reset_records.delete();
     file_lanes = 0;
     file_period_ps = 0;
+    check_first = -1;
+    check_last = -1;
     end_edge = 0;
+    end_given = 1'b0;
     window_first = 0;
     window_last = -1;
+    window_given = 1'b0;
     for (int k = 0; k < TONE_SLOTS; k++) begin
       spur_increment[k] = '0;
       spur_given[k] = 1'b0;
     end
+    file_figures.delete();
+    words.delete();
+    for (int t = 0; t < NCO_TONES; t++) begin
+      trim_edges[t].delete();
+      trim_values[t].delete();
+    end
+    trim_records = 0;
+
     tap_model = TEST_LOGIC_RESET;
+    tap_ready = 1'b0;
     tap_capture_ns = 0.0;
     tap_update_ns = 0.0;
+    trim_requested = 1'b0;
+    trim_label = "";
+    trim_tone = 0;
+    trim_update_ns = 0.0;
+    trim_snapshot_edge = 0;
+    trim_requests = 0;
+    trim_straight_words = 0;
+    trim_straight_zeros = 0;
+    reference_results.delete();
+    reference_present.delete();
+
+    hold_segments.delete();
+    hold_read_edges.delete();
+    hold_read_tones.delete();
+    hold_read_trims.delete();
 
     rst_n = 1'b0;
     in_valid = 1'b0;
@@ -2182,6 +2549,74 @@
     scan_en = 1'b0;
     test_mode = 1'b0;
     scan_in = '0;
+  endtask
+
+  // Stops the three clocks after their current cycle and puts the bench and the pins back as at time 0, with the
+  // same random sequence. The next test's start runs the clocks from edge 0 again.
+  task automatic restart_bench();
+    clocks_stopped = 0;
+    clocks_running = 1'b0;
+    wait (clocks_stopped == 3);
+    clear_bench();
+    random_state = random_start;
+    set_timing($realtime);
+  endtask
+
+  // Vector file of a run by name. The single-slot hold keeps the name of its case, hold.
+  function automatic string case_file(string name);
+    return {(name == "hold_single") ? "hold" : name, ".vec"};
+  endfunction
+
+  function automatic string folder_of(string path);
+    for (int n = path.len() - 1; n > 0; n--)
+      if (path.getc(n) == "/")
+        return path.substr(0, n - 1);
+    return ".";
+  endfunction
+
+  task automatic run_hold_scenario();
+    if (test_name == "hold_ring") begin
+      $display("scenario %s at %0.3f ns, directed", test_name, $realtime);
+      test_hold_ring();
+    end else begin
+      $display("scenario %s at %0.3f ns, vectors %s", test_name, $realtime, vector_path);
+      test_hold_replay();
+    end
+  endtask
+
+  // The five hold scenarios in one run, each from a fresh start of the clocks, the resets and the bench. Their
+  // failures add up, and each scenario shows up to MAX_REPORTED of its own. The scenarios read their files
+  // from the folder of the run's vector file, so that +vec can move them all.
+  task automatic test_hold();
+    string names[5];
+    int    failed[5];
+    string folder;
+    names = '{"hold_single", "hold_shared", "hold_reset", "hold_ring_reset", "hold_ring"};
+    folder = folder_of(vector_path);
+    foreach (names[n]) begin
+      if (n > 0)
+        restart_bench();
+      test_name = names[n];
+      vector_path = {folder, "/", case_file(test_name)};
+      failures_before = failures;
+      run_hold_scenario();
+      failed[n] = failures - failures_before;
+      $display("scenario %s ended after clk edge %0d, %0d checks failed", test_name, edge_now, failed[n]);
+    end
+    test_name = "hold";
+    failures_before = 0;
+    foreach (names[n])
+      $display("hold: scenario %s, %0d checks failed", names[n], failed[n]);
+  endtask
+
+  initial begin : main
+    string text;
+    longint unsigned seed;
+
+    clocks_running = 1'b0;
+    failures = 0;
+    failures_before = 0;
+    clear_bench();
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2190,10 +2625,11 @@
     else
       period_ns = 7.2727;
     if (!$value$plusargs("vec=%s", vector_path))
-      vector_path = {"tests/cases/", test_name, ".vec"};
+      vector_path = {"tests/cases/", case_file(test_name)};
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = scramble(seed);
+    random_start = random_state;
     if (period_ns < 1.0 || period_ns > 100.0) begin
       fail($sformatf("clk period %0.4f ns out of range", period_ns));
       finish_bench();
@@ -2210,6 +2646,8 @@
       "bist_fault": test_bist_fault();
       "reset_cross": test_reset_cross();
       "readback": test_readback();
+      "hold": test_hold();
+      "hold_single", "hold_shared", "hold_reset", "hold_ring_reset", "hold_ring": run_hold_scenario();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=bist_fault +sram_fault=5
 +test=reset_cross
 +test=readback
++test=hold
