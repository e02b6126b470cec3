# ALWAR-SCC-SP, the derivative of ALWAR-SCC with twelve single-port weight
# SRAMs (RM_IHPSG13_1P_256x32_c2_bm_bist): one flat level on IHP SG13G2,
# the same ports, clocks, modes and bars as ALWAR-SCC, and its own outline
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the 32,000-instance estimate
cells = 64000

[limits]
# 2% per rail at 1.25 times the peak workload's power. Static drop is linear
# in current, so the peak workload as simulated may drop 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks by mode: 137.5 MHz main clock, 25 MHz ring clock, 20 MHz TCK, and
# scan shift at 25 MHz. Setup uncertainty is 3% of each period, hold 50 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets by interface
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["out_*"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "ring_out", "ring_rst_n"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en", "trst_n"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 25

# Throughput and latency, from the sustained workload run
[[goal]]
figure = "bench_frame_interval_cycles"
max = 24

[[goal]]
figure = "bench_latency_cycles"
max = 36

[[goal]]
figure = "bench_tones_per_channel"
min = 4

# Outline: the 1.6:1 rectangle that 53% starting utilization gives the
# derivative's netlist with twelve single-port macros (0.594 mm2 of macros
# against 1.155 mm2), about 2.94 mm2 on the estimate of 0.80 mm2 of cells.
# ALWAR-SCC's die is 3.97 mm2.
[[goal]]
figure = "die_area_um2"
min = 2850000
max = 3100000
