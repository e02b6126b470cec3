diff -ruN a/model/alwar_model.py b/model/alwar_model.py
--- a/model/alwar_model.py
+++ b/model/alwar_model.py
@@ -14,7 +14,9 @@
 FRAME_CYCLES = 24
 LATENCY = 31
 CLEAR_CYCLES = 260
-SAMPLE_EDGE = 14
+# Phase sample of slot k in cycle G + SAMPLE_EDGE + T + k, after the last loop
+# step of the frame before (edge G + 11 + T) has reached the increments
+SAMPLE_EDGE = 12
 LOOP_EDGE = 36
 CLEAN_EDGES = 2
 
@@ -232,12 +234,12 @@
     def _sample_references(self, edge):
         if not self.timer_running:
             return
-        k = edge - self.period_start - SAMPLE_EDGE
+        k = edge - self.period_start - SAMPLE_EDGE - self.slots
         if 0 <= k < self.slots:
             bank = self.banks[self.write_bank]
             t = bank.tones[k]
             # Carried forward to the next grid point, so a tone's phase does not depend on its slot
-            ahead = FRAME_CYCLES - SAMPLE_EDGE - k
+            ahead = FRAME_CYCLES - SAMPLE_EDGE - self.slots - k
             bank.refs[k] = reference((self.phase[t] + ahead * self.increment[t]) & MASK32)
 
     # Frame timer and reference buffer
