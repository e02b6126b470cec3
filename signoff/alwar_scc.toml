# Sign-off configuration of ALWAR-SCC; the limits are the specification's
include = "signoff/alwar_scc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/alwar_scc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Hand-off views, built from the routed layout ahead of the run
[[rebuilt]]
committed = "views/alwar_scc_*.lib"
built = "build/views/alwar_scc_*.lib"

[[rebuilt]]
committed = "views/alwar_scc.lef"
built = "build/views/alwar_scc.lef"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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
# current is highest, fed at the six TopMetal2 pins of each rail (north,
# south, east), none on the west edge
[power]
mode = "func"
corner = "fast_1p32V_m40C"
# supply sources: begin (written by checks/supply_sources.py from the final DEF)
sources.VDD = [
  ["TopMetal2", 555.12, 2515.04],   # north
  ["TopMetal2", 1055.12, 2515.04],  # north
  ["TopMetal2", 555.12, 4.0],       # south
  ["TopMetal2", 1055.12, 4.0],      # south
  ["TopMetal2", 1566.84, 895.36],   # east
  ["TopMetal2", 1566.84, 1695.36],  # east
]
sources.VSS = [
  ["TopMetal2", 545.12, 2515.04],   # north
  ["TopMetal2", 1045.12, 2515.04],  # north
  ["TopMetal2", 545.12, 4.0],       # south
  ["TopMetal2", 1045.12, 4.0],      # south
  ["TopMetal2", 1558.84, 875.36],   # east
  ["TopMetal2", 1558.84, 1675.36],  # east
]
# supply sources: end
