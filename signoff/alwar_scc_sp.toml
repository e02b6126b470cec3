# Sign-off configuration of ALWAR-SCC-SP 1.0: release 1.3.1's function with
# twelve single-port weight SRAMs, synthesized and laid out anew on the
# derivative's own outline; the limits are the specification's, and the
# derivative's power and die area its own goals below
include = "signoff/alwar_scc_sp.limits.toml"
name = "alwar_scc_sp"

# Release 1.3.1's copy with the patches of eco/sp
design = "build/sp/design.json"

[files]
synth = "build/sp/synth/alwar_scc.v"
def = "build/sp/layout/final.def"
gds = "build/sp/layout/final.gds"

# Hand-off views of the derivative, in a folder of their own
[[rebuilt]]
committed = "views/sp/alwar_scc_*.lib"
built = "build/sp/views/alwar_scc_*.lib"

[[rebuilt]]
committed = "views/sp/alwar_scc.lef"
built = "build/sp/views/alwar_scc.lef"

[[coverage.exclude]]
module = "weight_memory"
text = ["end else if (wr_en) begin"]
reason = "the clock gate opens only with these loads, so the else arm needs scan_en high"

[[coverage.exclude]]
module = "frequency_loop"
text = ["if (rot_valid && rot_last) begin", "if (sum_valid) begin", "end else if (step_valid) begin", "end else if (trim_load) begin"]
reason = "the clock gate opens only with this load, so the else arm needs scan_en high"

[[coverage.exclude]]
module = "frame_sequencer"
text = ["end else if (since_capture != 6'(IN_FLIGHT)) begin", "if (period_start) begin", "end else if (sel_valid) begin"]
reason = "the clock gate opens only with this load, so the else arm needs scan_en high"

[[coverage.exclude]]
module = "reference_buffer"
text = ["if (period_start) begin", "end else if (ref_valid) begin"]
reason = "the clock gate opens only with this load, so the else arm needs scan_en high"

[[coverage.exclude]]
module = "lms_lane"
text = ["if (slot_valid[SUM_STAGE]) begin", "if (slot_valid[SUM_STAGE] && sum_last) begin", "if (write_update) begin"]
reason = "the clock gate opens only with this load, so the else arm needs scan_en high"

[[coverage.exclude]]
module = "nco_bank"
text = ["end else if (run) begin", "if (sample_valid) begin"]
reason = "the clock gate opens only with this load, so the else arm needs scan_en high"

[[coverage.exclude]]
module = "memory_bist"
text = ["if (state == RESULT && run_allowed) begin"]
reason = "the clock gate opens only in RESULT, so the else arm needs rst_n to fall in that one cycle"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/sp/src/tb/sram_1p_256x32_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["build/sp/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/sp/src/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["build/sp/src/constraints/bist.sdc"]

# Scan is stitched in the layout, so the RTL has the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request", "u_memory_bist.done", "u_tap_controller.bist_start"]
reason = "the ring's update request flag (ring_clk to clk), BIST done (clk to tck) and the BIST run request (tck to clk) each enter a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.trim_request", "u_trim_readback.acknowledge"]
reason = "the trim request toggle (tck to clk) and its acknowledge (clk to tck) each enter a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap_controller.trim_tone_select"]
to = ["u_trim_readback.snapshot", "u_trim_readback.snapshot_tone"]
reason = "the tone select loads only while no request is in flight, and the snapshot takes it at the edge where the synchronized request differs from the request seen"

[[crossing]]
scheme = "qualified"
from = ["u_trim_readback.snapshot", "u_trim_readback.snapshot_tone", "u_trim_readback.good"]
to = ["u_tap_controller.dr_shift"]
reason = "the snapshot, its tone and good change only while a request is in flight, and the capture takes them only when the synchronized acknowledge equals the request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the datapath's two-stage reset synchronizer; the BIST controller synchronizes both edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "synchronized in assertion and release on the clk side, so the update stage and its strobe path clear at one edge"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.shift_stage"]
to = ["u_config_ring.cfg"]
reason = "the shift stage is held still by the ring protocol while the update stage copies it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_memory_bist.fail"]
to = ["u_tap_controller.dr_shift"]
reason = "fail is held while done is high, and the capture takes it only while the synchronized done is high"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP directly from TRST; it is released with TMS high, where the controller stays in Test-Logic-Reset for the first edges"

# Power of the workload run at the fast corner (1.32 V), where the supply
# current is highest, over the frames, from release 1.3.1's 17,000 ns
[power]
mode = "func"
corner = "fast_1p32V_m40C"
from_ns = 17000
# supply sources: begin (written by checks/supply_sources.py from the final DEF)
sources.VDD = [
  ["TopMetal2", 476.64, 2150.24],   # north
  ["TopMetal2", 876.64, 2150.24],   # north
  ["TopMetal2", 476.64, 4.0],       # south
  ["TopMetal2", 876.64, 4.0],       # south
  ["TopMetal2", 1338.84, 695.36],   # east
  ["TopMetal2", 1338.84, 1395.36],  # east
]
sources.VSS = [
  ["TopMetal2", 466.64, 2150.24],   # north
  ["TopMetal2", 866.64, 2150.24],   # north
  ["TopMetal2", 466.64, 4.0],       # south
  ["TopMetal2", 866.64, 4.0],       # south
  ["TopMetal2", 1330.84, 775.36],   # east
  ["TopMetal2", 1330.84, 1375.36],  # east
]
# supply sources: end

# Power over the frames: at most release 1.3.1's 86.10 mW
[[goal]]
figure = "power_mw"
max = 86.10

# The outline that 53% starting utilization gives the frozen netlist of
# the derivative: 1346.40 x 2154.24 um, 2,900,469 um2, held within 1%
[[goal]]
figure = "die_area_um2"
min = 2871465
max = 2929473
