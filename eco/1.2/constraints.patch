diff -ruN a/constraints/flow.sdc b/constraints/flow.sdc
--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -16,10 +16,12 @@
 # it by case analysis, so the layout holds it low too.
 set_case_analysis 0 [get_ports test_mode]
 
-# scan_en changes only in shift mode, where clk runs at 40 ns and the shift
-# mode's own constraints give it the scan port budget. Against the
-# functional clock here it counts from the pin, so that its setup does not
-# steer the placement while its hold still gets repaired.
+# scan_en changes only between shifts, with clk at 40 ns. Every sign-off
+# mode holds it by case analysis, so none times that change, at the flops'
+# scan enables or at the clock gates' test inputs; the tester keeps half a
+# shift period around it. Against the functional clock here it counts from
+# the pin, so that its setup does not steer the placement while its hold
+# still gets repaired.
 set test_controls [get_ports scan_en]
 set_input_delay {*}$scan_clock -max 0.0 $test_controls
 set_input_delay {*}$scan_clock -min 0.0 $test_controls
