diff -ruN a/tb/alwar_scc_tb.sv b/tb/alwar_scc_tb.sv
--- a/tb/alwar_scc_tb.sv
+++ b/tb/alwar_scc_tb.sv
@@ -1526,8 +1526,11 @@
     real start_ns;
     real done_ns;
     real fall_ns;
+    real first_ns;
+    real drift_ns;
     int channel;
     int pad;
+    bit done_low;
 
     if (!$value$plusargs("sram_fault=%d", channel) || channel < 0 || channel >= CHANNELS) begin
       fail("bist_fault needs +sram_fault=N with N from 0 to 11");
@@ -1557,8 +1560,31 @@
       pad++;
       fall_ns = tck_rise_ns + (real'(pad + MBIST_BITS + 4) + 0.5) * tck_period_ns;
     end
-    if (pad == 8)
-      fail("bench found no tck cycle for the start whose done falls after the next rising tck edge");
+
+    // Eight tck periods span whole clk periods, so pads 0 to 7 give every phase of the falling edge. When none
+    // of them lets done fall after the sampling edge, no pad can, and we check the other side instead: done is
+    // already low at that edge, so the capture must read 15 zeros. The request comes one clk edge later if the
+    // first edge misses the start, so we pick a pad where even that later fall comes before the sampling edge.
+    done_low = pad == 8;
+    if (done_low) begin
+      first_ns = tck_rise_ns + (real'(MBIST_BITS + 4) + 0.5) * tck_period_ns;
+      drift_ns = clk_edge_ns(clk_edge_after(fall_ns)) - fall_ns - (clk_edge_ns(clk_edge_after(first_ns)) - first_ns);
+      if (drift_ns > 0.001 || drift_ns < -0.001)
+        fail($sformatf("bench found the falling edge in Update-DR moved by %0.3f ns in the clk period after 8 idle cycles, so pads 0 to 7 do not give every phase",
+                       drift_ns));
+      pad = 0;
+      fall_ns = first_ns;
+      while (pad < 8 && clk_edge_ns(clk_edge_after(fall_ns) + 4) >= fall_ns + tck_period_ns / 2.0) begin
+        pad++;
+        fall_ns = tck_rise_ns + (real'(pad + MBIST_BITS + 4) + 0.5) * tck_period_ns;
+      end
+      if (pad == 8)
+        fail("bench found no tck cycle for the start whose done falls before the next rising tck edge from a late request");
+      else
+        $display("NOTE no pad lets done fall after the tck edge that samples it; with %0d idle cycles done falls %0.3f ns before that edge, or %0.3f ns from a late request",
+                 pad, fall_ns + tck_period_ns / 2.0 - clk_edge_ns(clk_edge_after(fall_ns) + 3),
+                 fall_ns + tck_period_ns / 2.0 - clk_edge_ns(clk_edge_after(fall_ns) + 4));
+    end
     for (int n = 0; n < pad; n++)
       tap_idle();
     mbist_scan(1'b1, "start for the capture straight after it", value, 1'b1);
@@ -1569,7 +1595,10 @@
       fail($sformatf("bench expected the falling edge in Update-DR at %0.3f ns, it came at %0.3f ns", fall_ns,
                      start_ns + tck_period_ns / 2.0));
     mbist_scan(1'b0, "capture straight after a new start", value);
-    if (value !== wanted)
+    if (done_low && value !== '0)
+      fail($sformatf("capture two tck periods after a new start read %b, expected 15 zeros since done falls before the tck edge that samples it",
+                     value));
+    else if (!done_low && value !== wanted)
       fail($sformatf("capture two tck periods after a new start read %b, expected the old result %b", value,
                      wanted));
     bist_wait(start_ns, 1'b0, result, done_ns);
