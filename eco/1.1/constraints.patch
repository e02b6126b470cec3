diff -ruN a/constraints/crossings.sdc b/constraints/crossings.sdc
--- a/constraints/crossings.sdc	2026-12-25 09:18:28.680253032 +0000
+++ b/constraints/crossings.sdc	2026-12-25 09:18:28.837623954 +0000
@@ -16,12 +16,15 @@
 set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
 set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]
 
-# The BIST run request enters a two-stage synchronizer on clk.
+# The BIST run request and the trim request enter two-stage synchronizers on
+# clk. The trim tone select is held while a request is in flight and loads
+# at the edge where the synchronized request differs from the request seen.
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
 
-# done enters a two-stage synchronizer on tck, and fail is held while done
-# is high, so the synchronized done qualifies its capture.
+# done and the trim acknowledge enter two-stage synchronizers on tck. fail
+# is held while done is high, and the trim word while no request is in
+# flight, so the synchronized done and acknowledge qualify their captures.
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
 
