diff -ruN a/tb/alwar_scc_tb.sv b/tb/alwar_scc_tb.sv
--- a/tb/alwar_scc_tb.sv
+++ b/tb/alwar_scc_tb.sv
@@ -2607,20 +2607,24 @@
     if (test_name == "hold_ring") begin
       $display("scenario %s at %0.3f ns, directed", test_name, $realtime);
       test_hold_ring();
+    end else if (test_name == "tone_move") begin
+      $display("scenario %s at %0.3f ns, vectors %s", test_name, $realtime, vector_path);
+      run_replay();
     end else begin
       $display("scenario %s at %0.3f ns, vectors %s", test_name, $realtime, vector_path);
       test_hold_replay();
     end
   endtask
 
-  // The five hold scenarios in one run, each from a fresh start of the clocks, the resets and the bench. Their
-  // failures add up, and each scenario shows up to MAX_REPORTED of its own. The scenarios read their files
-  // from the folder of the run's vector file, so that +vec can move them all.
+  // The five hold scenarios and the tone move after a loop step in one run, each from a fresh start of the
+  // clocks, the resets and the bench, since the bench may have twelve runs. Their failures add up, and each
+  // scenario shows up to MAX_REPORTED of its own. The scenarios read their files from the folder of the run's
+  // vector file, so that +vec can move them all.
   task automatic test_hold();
-    string names[5];
-    int    failed[5];
+    string names[6];
+    int    failed[6];
     string folder;
-    names = '{"hold_single", "hold_shared", "hold_reset", "hold_ring_reset", "hold_ring"};
+    names = '{"hold_single", "hold_shared", "hold_reset", "hold_ring_reset", "hold_ring", "tone_move"};
     folder = folder_of(vector_path);
     foreach (names[n]) begin
       if (n > 0)
@@ -2668,7 +2672,7 @@
              tck_period_ns);
 
     case (test_name)
-      "workload", "grid", "tonemap", "loop", "resets": run_replay();
+      "workload", "grid", "tonemap", "loop", "resets", "tone_move": run_replay();
       "ring": test_ring();
       "tap": test_tap();
       "bist": test_bist();
