# Timing-driven global placement from the stitched first placement
source [file join [file dirname [info script]] helpers.tcl]

open_stage 3_2_scan_stitch

# The placer sizes and buffers as it weighs nets by timing, and keeps those
# repairs: the netlist from synthesis leaves long and wide nets unbuffered
global_placement -incremental -timing_driven -density $place_density

save_stage 3_3_place_global
