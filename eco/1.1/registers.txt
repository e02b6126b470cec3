# Registers of release 1.1 whose inputs the layout patch takes from the
# synthesis of the patched RTL, by their names in the RTL ('*' is the only
# wildcard). Every other register keeps its cone from release 1.0.

# The TAP's data register gains four bits and the NCOTRIM capture
changed u_tap_controller.dr_shift[*]
added u_tap_controller.dr_shift[*]

# TAP half of the readback
added u_tap_controller.trim_*
added u_tap_controller.u_acknowledge_sync.*

# Snapshot beside the trim registers
added u_trim_readback.*
