diff -ruN a/constraints/bist.sdc b/constraints/bist.sdc
--- a/constraints/bist.sdc
+++ b/constraints/bist.sdc
@@ -1,6 +1,7 @@
 # Memory BIST mode
 
-set clk_period 7.2727
+# Release 1.4: the 162.5 MHz speed grade
+set clk_period 6.1538
 set constraints [file dirname [info script]]
 source [file join $constraints clocks.sdc]
 
diff -ruN a/constraints/clocks.sdc b/constraints/clocks.sdc
--- a/constraints/clocks.sdc
+++ b/constraints/clocks.sdc
@@ -5,10 +5,14 @@
 create_clock -name tck -period 50.0 [get_ports tck]
 
 # Margins
-# The setup uncertainty is 3% of the period, written to 0.1 ps.
+# The setup uncertainty is 3% of the period, written to 0.1 ps, and at
+# least the 0.2182 ns that it is at 137.5 MHz: the source's jitter does not
+# shrink with the period, so at 162.5 MHz the main clock keeps 0.2182 ns.
+set setup_uncertainty_floor 0.2182
 foreach clock [all_clocks] {
   set period [get_property $clock period]
-  set_clock_uncertainty -setup [format %.4f [expr {0.03 * $period}]] $clock
+  set setup_uncertainty [expr {max(0.03 * $period, $setup_uncertainty_floor)}]
+  set_clock_uncertainty -setup [format %.4f $setup_uncertainty] $clock
   set_clock_uncertainty -hold 0.05 $clock
 }
 
diff -ruN a/constraints/flow.sdc b/constraints/flow.sdc
--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -2,7 +2,8 @@
 # Leaving scan_en untied times the shift paths, so the layout repairs their
 # hold too; the sign-off modes then tie it by case analysis.
 
-set clk_period 7.2727
+# Release 1.4: the 162.5 MHz speed grade
+set clk_period 6.1538
 set constraints [file dirname [info script]]
 source [file join $constraints clocks.sdc]
 
diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,6 +1,7 @@
 # Functional mode
 
-set clk_period 7.2727
+# Release 1.4: the 162.5 MHz speed grade
+set clk_period 6.1538
 set constraints [file dirname [info script]]
 source [file join $constraints clocks.sdc]
 
