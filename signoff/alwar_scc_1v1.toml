# Sign-off configuration of ALWAR-SCC release 1.1, the NCOTRIM readback as
# an ECO on the release 1.0 layout; the limits are the specification's
include = "signoff/alwar_scc.limits.toml"
name = "alwar_scc_1v1"

# The patched copy of the sources that make builds from eco/
design = "build/1.1/design.json"

# The layout to judge; the trial before layout work gives the patched
# release netlist here (make eco-equiv-trial)
[vars]
eco_def = "build/1.1/layout/final.def"

[files]
synth = "build/1.1/synth/alwar_scc.v"
def = "$eco_def"
gds = "build/1.1/layout/final.gds"

# Hand-off views of release 1.1, in a folder of their own
[[rebuilt]]
committed = "views/1.1/alwar_scc_*.lib"
built = "build/1.1/views/alwar_scc_*.lib"

[[rebuilt]]
committed = "views/1.1/alwar_scc.lef"
built = "build/1.1/views/alwar_scc.lef"

# What the ECO keeps from the release 1.0 database before fill: ports, pin
# shapes and order, outline, and every cell's place. The patch removes the
# gates of the old capture cones of the TAP's data register, which nothing
# reads once its bits take the new cones; they are listed below.
[frozen]
start = "build/1.1/layout/7_0_start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO: the TAP's data register takes new capture cones, and the old cones' gates go"
# frozen cells: begin (written by flow/eco_frozen.py from the patch stage's change list)
except = [
  "_048853_",  # sg13g2_inv_1, old capture cone
  "_052693_",  # sg13g2_inv_1, old capture cone
  "_052697_",  # sg13g2_inv_1, old capture cone
  "_052709_",  # sg13g2_nor2_1, old capture cone
  "_052710_",  # sg13g2_inv_1, old capture cone
  "_052711_",  # sg13g2_buf_2, old capture cone
  "_052718_",  # sg13g2_nand2_1, old capture cone
  "_052748_",  # sg13g2_or4_2, old capture cone
  "_052749_",  # sg13g2_inv_2, old capture cone
  "_052750_",  # sg13g2_inv_2, old capture cone
  "_052751_",  # sg13g2_a22oi_1, old capture cone
  "_052754_",  # sg13g2_nor2_2, old capture cone
  "_052755_",  # sg13g2_inv_2, old capture cone
  "_052756_",  # sg13g2_a22oi_1, old capture cone
  "_052757_",  # sg13g2_o21ai_1, old capture cone
  "_052758_",  # sg13g2_and3_2, old capture cone
  "_052759_",  # sg13g2_nand3_1, old capture cone
  "_052760_",  # sg13g2_a21oi_1, old capture cone
  "_052761_",  # sg13g2_nand2_1, old capture cone
  "_052762_",  # sg13g2_o21ai_1, old capture cone
  "_052763_",  # sg13g2_nor4_2, old capture cone
  "_052764_",  # sg13g2_nor4_2, old capture cone
  "_052765_",  # sg13g2_nor4_2, old capture cone
  "_052766_",  # sg13g2_nand3_1, old capture cone
  "_052767_",  # sg13g2_nand3_1, old capture cone
  "_052768_",  # sg13g2_a221oi_1, old capture cone
  "_052769_",  # sg13g2_a21o_1, old capture cone
  "_052770_",  # sg13g2_nand2_1, old capture cone
  "_052771_",  # sg13g2_nand2b_1, old capture cone
  "_052772_",  # sg13g2_inv_2, old capture cone
  "_052773_",  # sg13g2_inv_2, old capture cone
  "_052776_",  # sg13g2_a22oi_1, old capture cone
  "_052777_",  # sg13g2_o21ai_1, old capture cone
  "_052778_",  # sg13g2_nand2_1, old capture cone
  "_052779_",  # sg13g2_a22oi_1, old capture cone
  "_052780_",  # sg13g2_o21ai_1, old capture cone
  "_052781_",  # sg13g2_nand2_1, old capture cone
  "_052782_",  # sg13g2_a22oi_1, old capture cone
  "_052783_",  # sg13g2_o21ai_1, old capture cone
  "_052784_",  # sg13g2_a22oi_1, old capture cone
  "_052785_",  # sg13g2_nand2_1, old capture cone
  "_052786_",  # sg13g2_o21ai_1, old capture cone
  "_052787_",  # sg13g2_a22oi_1, old capture cone
  "_052788_",  # sg13g2_nand2_1, old capture cone
  "_052789_",  # sg13g2_o21ai_1, old capture cone
  "_052790_",  # sg13g2_a22oi_1, old capture cone
  "_052791_",  # sg13g2_nand2_1, old capture cone
  "_052792_",  # sg13g2_o21ai_1, old capture cone
  "_052793_",  # sg13g2_a22oi_1, old capture cone
  "_052794_",  # sg13g2_a22oi_1, old capture cone
  "_052795_",  # sg13g2_nand2_1, old capture cone
  "_052796_",  # sg13g2_o21ai_1, old capture cone
  "_052797_",  # sg13g2_a22oi_1, old capture cone
  "_052798_",  # sg13g2_nand2_1, old capture cone
  "_052799_",  # sg13g2_o21ai_1, old capture cone
  "_052800_",  # sg13g2_nand2_1, old capture cone
  "_052801_",  # sg13g2_a22oi_1, old capture cone
  "_052802_",  # sg13g2_o21ai_1, old capture cone
  "_052803_",  # sg13g2_a22oi_1, old capture cone
  "_052804_",  # sg13g2_o21ai_1, old capture cone
  "_052805_",  # sg13g2_a22oi_1, old capture cone
  "_052806_",  # sg13g2_nand2b_1, old capture cone
  "_052807_",  # sg13g2_nand4_1, old capture cone
  "_052808_",  # sg13g2_a21oi_1, old capture cone
  "_052809_",  # sg13g2_a21o_1, old capture cone
  "_052810_",  # sg13g2_nor2_2, old capture cone
  "_052811_",  # sg13g2_nor2b_1, old capture cone
  "_052812_",  # sg13g2_a21o_1, old capture cone
  "_052813_",  # sg13g2_nand2_1, old capture cone
  "_052814_",  # sg13g2_o21ai_1, old capture cone
  "_052815_",  # sg13g2_o21ai_1, old capture cone
  "_052816_",  # sg13g2_nand2_1, old capture cone
  "_052817_",  # sg13g2_o21ai_1, old capture cone
  "_052818_",  # sg13g2_o21ai_1, old capture cone
  "_052819_",  # sg13g2_nand2_1, old capture cone
  "_052820_",  # sg13g2_o21ai_1, old capture cone
  "_052821_",  # sg13g2_o21ai_1, old capture cone
  "_052822_",  # sg13g2_o21ai_1, old capture cone
  "_052823_",  # sg13g2_nand2_1, old capture cone
  "_052824_",  # sg13g2_o21ai_1, old capture cone
  "_052825_",  # sg13g2_o21ai_1, old capture cone
  "_052826_",  # sg13g2_nand2_1, old capture cone
  "_052827_",  # sg13g2_o21ai_1, old capture cone
  "_052828_",  # sg13g2_o21ai_1, old capture cone
  "_056169_",  # sg13g2_a22oi_1, old capture cone
  "_056170_",  # sg13g2_inv_1, old capture cone
  "_061459_",  # sg13g2_a22oi_1, old capture cone
  "_061460_",  # sg13g2_inv_1, old capture cone
  "_061461_",  # sg13g2_nand3_1, old capture cone
  "_061462_",  # sg13g2_nand2_1, old capture cone
  "_061463_",  # sg13g2_o21ai_1, old capture cone
  "_061464_",  # sg13g2_o21ai_1, old capture cone
  "_061465_",  # sg13g2_a22oi_1, old capture cone
  "_061466_",  # sg13g2_nor2b_1, old capture cone
  "_061467_",  # sg13g2_a21o_1, old capture cone
  "_061468_",  # sg13g2_nor2b_1, old capture cone
  "_061469_",  # sg13g2_nand3_1, old capture cone
  "_061470_",  # sg13g2_o21ai_1, old capture cone
  "_061472_",  # sg13g2_nor3_1, old capture cone
  "_061473_",  # sg13g2_a22oi_1, old capture cone
  "_061474_",  # sg13g2_inv_1, old capture cone
  "_061529_",  # sg13g2_nand2_1, old capture cone
  "_061734_",  # sg13g2_nand2_1, old capture cone
  "_067168_",  # sg13g2_o21ai_1, old capture cone
  "_067169_",  # sg13g2_a21o_1, old capture cone
  "_067170_",  # sg13g2_o21ai_1, old capture cone
  "_067171_",  # sg13g2_o21ai_1, old capture cone
  "_067172_",  # sg13g2_nor2_1, old capture cone
  "_067173_",  # sg13g2_a21o_1, old capture cone
  "hold21612",  # sg13g2_buf_1, old capture cone
  "hold21616",  # sg13g2_buf_1, old capture cone
  "hold22186",  # sg13g2_buf_1, old capture cone
  "rebuffer17964",  # sg13g2_inv_1, old capture cone
  "rebuffer18083",  # sg13g2_inv_1, old capture cone
  "rebuffer18084",  # sg13g2_inv_2, old capture cone
  "rebuffer18085",  # sg13g2_inv_1, old capture cone
  "rebuffer18086",  # sg13g2_inv_1, old capture cone
  "rebuffer18087",  # sg13g2_inv_1, old capture cone
  "rebuffer4329",  # sg13g2_inv_1, old capture cone
  "rebuffer4878",  # sg13g2_inv_1, old capture cone
  "rebuffer4879",  # sg13g2_inv_2, old capture cone
  "rebuffer4990",  # sg13g2_buf_2, old capture cone
  "rebuffer8175",  # sg13g2_inv_1, old capture cone
]
# frozen cells: end

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["build/1.1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/1.1/src/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["build/1.1/src/constraints/bist.sdc"]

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

# ECO budget: no released cell moves or changes size, and the change adds
# under 1,000 cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 200
