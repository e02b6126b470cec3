# Layout settings of release 1.3, after flow/settings_1v2.tcl

# Spare gate clusters
# A square grid whose half diagonal is 100 um puts every point of the cell
# area within 100 um of a cluster; the grid is spread evenly over the core.
set spare_cluster_pitch [expr {100.0 * sqrt(2.0)}]

# Spare flop banks
# Two banks of eight flops make a site, which holds one 16-bit register.
# The sites stand in a line along the SRAM column's west edge: a bank in a
# channel took the room of the wrapper logic there, which then overflowed
# the global routes. Every point of the cell area, the channels' east ends
# too, lies within 850 um of a site, and the spares stay under 3% of the
# standard cells.
set spare_bank_reach 850.0
set spare_bank_pitch 750.0

# A bank gate's enable and test input both read scan_en, so the gate opens
# in shift alone, as with its enable on a tie; the timer then follows the
# open gate, which it does not for a gate whose enable is a constant 0. The
# scan stitch takes the enables as loads of the scan-enable tree.
set spare_bank_enable scan_enable

# Version field
# The tie pairs of the IDCODE's version bits, beside the capture register
# of each bit
set version_cell_name {u_tap_controller.g_version\[%d\].u_version_bit.%s}
set version_capture_pattern {u_tap_controller.dr_shift\\\[%d\\\]*}

# Channel mouths
# Release 1.2's worst Metal1 rail fed the dense logic at a mouth, where the
# rails have no vias up for 200 um. The mouths are held to 45% density at
# global placement, and keep their middle column of rail vias, so that no
# rail runs more than 100 um without a via.
set mouth_density 0.45
set mouth_middle_vias 1

# SRAM taps
# Each tap's level is judged on legal places: the legalizer's moves of the
# taps and the SRAMs' drivers took a leaf's estimate 60 ps later in one
# layout, past the taps' skew bar.
set sram_tap_legalize 1

# Tapered trunks
# The router narrowed a trunk to the default width at a jog beside the
# supply straps, 180 um from any pin, which the trunk check refuses; the
# repairs after routing route such trunks again.
set clock_trunk_taper_reroute 1

# Global routing reserve
# The rail via stacks of the strap at x = 805 um take a third of the upright
# tracks in the corridor west of the SRAM column, where the channels' read
# data run north to the lanes; with the spares in place the global routes
# went one or two tracks over there. The upright layers keep back less.
set global_route_adjustment {Metal2 0.2 Metal3 0.3 Metal4 0.1 Metal5 0.2}

# Metal-only trial: the version it draws, which no release uses; the bank
# that takes a register, which the trial's constraints leave out of the
# banks at rest; and the most distance along x and y from the register to it
set trial_version 15
set trial_bank 6
set trial_reach 200.0
