# First global placement, for the scan chains
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_7_pin_registers

# Timing is left out here, since the scan chains and the enable tree change
# the netlist next
global_placement -density $place_density

save_stage 3_1_place_first
