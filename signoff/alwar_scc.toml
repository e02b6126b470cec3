# Sign-off configuration of ALWAR-SCC; the limits are the specification's
include = "signoff/alwar_scc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/alwar_scc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
