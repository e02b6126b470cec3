# Layout settings of ALWAR-SCC-SP, the derivative with single-port weight
# SRAMs, after flow/settings_1v2.tcl and flow/settings_1v3.tcl

# Single-port weight SRAM
# Its clock pins are A_CLK and A_BIST_CLK; its supply pins run upright on
# Metal4 as the two-port macro's do, so the Metal5 stripes of the SRAM grid
# cross them unchanged.
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
set corner_libs(slow) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set sram_clock_pins {A_CLK A_BIST_CLK}

# Outline and pins
# The derivative's outline is its own, 1.6 to 1, set at 53% by its first
# netlist, and it keeps that outline and the pins where its released
# abstract has them, whatever a later netlist's area.
set outline_from_lef [file join [file dirname $flow_dir] views sp alwar_scc.lef]
set pins_from_lef $outline_from_lef

# Channel fences
# Each fence keeps the area that a pair's wrappers had beside the two-port
# SRAMs (707.83 by 80 um): beside the narrower SRAMs it reaches 287 um west
# of their keep-out, and the channel mouth's density cap and rail vias, the
# spare corridor and the bank sites stand at its west end.
set fence_area 56626.0

# Rail ends at the SRAM column
# A TopMetal1 pair ends at the column's keep-out, so that every rail that
# ends there has a via within 13 um of its end: release 1.4's worst rail was
# such an end without a via for 26 um.
set tm1_at_column 1

# Spare clusters at the core's edges
# The SRAM column takes all but 45 um of the core's height, so the samples
# beyond the reach lie in the corners east of the column's ends, where an
# empty row has no place for a cluster's 26.4 um strip at the sample
# itself; the point moves inside by more than half the strip.
set spare_core_inset 15.0

# SRAM taps
# Each tap drives its pair's four clock pins over its trunk, hangs below the
# root net, and stands two rows from the other taps within 50 um along the
# rows, as in release 1.4. The lead window at 7.2727 ns is 0.68 to 3.2 ns at
# the slow corner: the floor is the single-port macro's input hold (A_DIN
# and A_ADDR) met by the lead itself against the wrapper flops'
# clock-to-output, the ceiling the read capture's hold at the fast corner.
# The taps aim a little over the floor, and each climbs from the deepest
# level until it reaches the aim, at most to the net below the root. The
# stages' bar stands under the floor, since their extraction reads the
# leads up to 0.08 ns lower than the clock report, which holds the final
# layout to the window.
set sram_clock_drivers 0
set sram_tap_top_level 2
set sram_tap_skew 0.05
set sram_tap_rows_apart 2
set sram_clock_lead_aim 0.72
set sram_clock_lead 0.64

# Version pairs beside their readers, as in release 1.4
set version_pairs_to_readers 1

# Hold repair margin
# With the flow's 0.1 ns, 557 delay and buffer cells stood on macro input
# nets, and without their delay every input still kept 0.053 ns at the fast
# corner: they served the margin alone. The flow's extraction read hold
# within 3 ps of the sign-off's on this layout, so half the margin is
# enough; a trial with 0.05 ns had 1,357 hold cells instead of 2,987, 0.52
# mW less power, and 0.076 ns of hold at the sign-off.
set hold_margin 0.05

# Power recovery
# The setup and design repairs left 553 scan flops and about 1,900 gates a
# size up, and the routed design of run r26 kept 0.509 ns of setup at the
# sign-off. Cells on paths with slack are sized down behind the setup
# repair and again on the routed wires, where the recovery keeps 0.05 ns of
# setup on the flow's extraction, since without a margin it ran 3 ps short
# and was taken back whole. Trials (run r27): behind the setup repair alone
# 1,686 cells changed size and the power check read 86.100 mW; with the
# routed recovery 1,718 more, 85.639 mW, and 0.060 ns of setup on the
# flow's extraction.
set recover_power 100
set recover_power_margin 0.05
