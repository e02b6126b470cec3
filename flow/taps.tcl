# Rows around the SRAMs
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_4_scan_swap

# The kit has no well-tap or end-cap cells, so this step only takes the rows
# out from under the SRAMs and their keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "[llength [[ord::get_db_block] getRows]] rows after the cut"

save_stage 2_5_taps
