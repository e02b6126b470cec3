diff -ruN a/constraints/bist.sdc b/constraints/bist.sdc
--- a/constraints/bist.sdc
+++ b/constraints/bist.sdc
@@ -10,6 +10,11 @@
 set_case_analysis 0 [get_ports test_mode]
 # BIST_EN high on every SRAM, which then runs on its BIST pins.
 set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]
+# Spare banks at rest
+# A bank gate's enable and test input both read scan_en, which is low in
+# this mode, so the bank flops take no clock edge and hold the 0 that the
+# datapath reset gave them; the scan inputs behind them see that constant.
+set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]
 
 source /opt/signoff/sdc.tcl
 foreach part {frame_io ring tap scan crossings} {
diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -11,6 +11,11 @@
 set_case_analysis 0 [get_ports test_mode]
 # BIST_EN low on every SRAM, which then runs on its functional pins.
 set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]
+# Spare banks at rest
+# A bank gate's enable and test input both read scan_en, which is low in
+# this mode, so the bank flops take no clock edge and hold the 0 that the
+# datapath reset gave them; the scan inputs behind them see that constant.
+set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]
 
 source /opt/signoff/sdc.tcl
 foreach part {frame_io ring tap scan crossings} {
