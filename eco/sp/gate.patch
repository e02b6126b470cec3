diff -ruN a/tests/gate/scan_chains.py b/tests/gate/scan_chains.py
--- a/tests/gate/scan_chains.py
+++ b/tests/gate/scan_chains.py
@@ -9,8 +9,8 @@
 BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
 INVERTER = re.compile(r"sg13g2_inv_\d+$")
 CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
-MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
-OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
+MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
+OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
 CHAIN_CLOCKS = ("clk", "ring_clk")
 
 TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
