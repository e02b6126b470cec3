diff -ruN a/constraints/bist.sdc b/constraints/bist.sdc
--- a/constraints/bist.sdc
+++ b/constraints/bist.sdc
@@ -13,8 +13,12 @@
 # Spare banks at rest
 # A bank gate's enable and test input both read scan_en, which is low in
 # this mode, so the bank flops take no clock edge and hold the 0 that the
-# datapath reset gave them; the scan inputs behind them see that constant.
-set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]
+# datapath reset gave them; the scan inputs behind them see that constant.
+# Bank 6's gate now opens with the reference buffer's enable, so bank 6
+# leaves the list.
+foreach bank {0 1 2 3 4 5 7} {
+  set_case_analysis 0 [get_pins spare_bank_${bank}_flop_*/Q]
+}
 
 source /opt/signoff/sdc.tcl
 foreach part {frame_io ring tap scan crossings} {
diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -14,8 +14,12 @@
 # Spare banks at rest
 # A bank gate's enable and test input both read scan_en, which is low in
 # this mode, so the bank flops take no clock edge and hold the 0 that the
-# datapath reset gave them; the scan inputs behind them see that constant.
-set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]
+# datapath reset gave them; the scan inputs behind them see that constant.
+# Bank 6's gate now opens with the reference buffer's enable, so bank 6
+# leaves the list.
+foreach bank {0 1 2 3 4 5 7} {
+  set_case_analysis 0 [get_pins spare_bank_${bank}_flop_*/Q]
+}
 
 source /opt/signoff/sdc.tcl
 foreach part {frame_io ring tap scan crossings} {
