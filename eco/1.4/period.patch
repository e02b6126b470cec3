diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -25,8 +25,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 7.2727,
-      "target_ns": 7.2727
+      "period_ns": 6.1538,
+      "target_ns": 6.1538
     },
     {
       "port": "ring_clk",
