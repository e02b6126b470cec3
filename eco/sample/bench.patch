diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,6 +71,7 @@
       "+test=workload",
       "+test=grid",
       "+test=tonemap",
+      "+test=tone_move",
       "+test=loop",
       "+test=resets",
       "+test=ring",
diff -ruN a/tb/alwar_scc_tb.sv b/tb/alwar_scc_tb.sv
--- a/tb/alwar_scc_tb.sv
+++ b/tb/alwar_scc_tb.sv
@@ -2668,7 +2668,7 @@
              tck_period_ns);
 
     case (test_name)
-      "workload", "grid", "tonemap", "loop", "resets": run_replay();
+      "workload", "grid", "tonemap", "loop", "resets", "tone_move": run_replay();
       "ring": test_ring();
       "tap": test_tap();
       "bist": test_bist();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,6 +1,7 @@
 +test=workload
 +test=grid
 +test=tonemap
++test=tone_move
 +test=loop
 +test=resets
 +test=ring
