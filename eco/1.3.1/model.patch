diff -ruN a/model/alwar_model.py b/model/alwar_model.py
--- a/model/alwar_model.py
+++ b/model/alwar_model.py
@@ -339,9 +339,18 @@
 
         if updates and config.loop:
             for k in range(self.slots):
+                if self._held(config, k):
+                    continue
                 step = (tones[k], loop_sums[k], config.kp, config.ki)
                 self.pending_steps.setdefault(edge + LOOP_EDGE + k, []).append(step)
 
+    def _held(self, config, slot):
+        """Loop hold of a tone slot: bits 38:35 of the image, map slots 4 and 5, with two lanes only."""
+        if self.lanes != 2:
+            return False
+        hold = config.tone_map[4] | config.tone_map[5] << 3
+        return (hold >> slot) & 1 == 1
+
     @staticmethod
     def _leak(value, leak):
         return value >> leak if leak else 0
