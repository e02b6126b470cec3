# Layout settings of release 1.3.1, after flow/settings_1v3.tcl

# Version field
set metal_start_version 4
set metal_version 5

# Loop hold by slot
# Registers that the hold logic reads, by their RTL names. Frame copy p's
# hold bit of tone slot k is bit 41 p + 35 + k of the reference buffer's
# frame copies (map slots 4 and 5, which name no tone with two lanes).
set hold_rotation {
  slot0 {g_lane\[0\].u_lms_lane.rot_slot\[0\]}
  slot1 {g_lane\[0\].u_lms_lane.rot_slot\[1\]}
  parity {g_lane\[0\].u_lms_lane.rot_parity}
  valid {g_lane\[0\].u_lms_lane.rot_valid}
  last {g_lane\[0\].u_lms_lane.rot_last}
}
set hold_image {u_reference_buffer.frame_config\[%d\]}
set hold_image_bits {
  0 {35 36 37 38}
  1 {76 77 78 79}
}
set hold_step_register {u_frequency_loop.sum_valid}

# Clusters of the hold: one selects frame copy 0's bit by slot, one frame
# copy 1's, and one picks by parity and gates the step's valid with it
set hold_clusters {
  copy0 55
  copy1 54
  step 72
}
