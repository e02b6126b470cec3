# Layout settings of release 1.4, the 162.5 MHz speed grade, after
# flow/settings_1v2.tcl and flow/settings_1v3.tcl

# SRAM taps
# At 6.1538 ns each SRAM's lead over its wrapper registers must lie inside
# the window that the specification derives: at least 0.84 ns, where the
# macro's slow-corner input hold is met by the lead itself, and at most
# 3.0 ns, below the read capture's hold at the fast corner. The root net
# takes no tap, and the level below it has room for few, so each tap
# drives its pair's clock pins itself, a buffer stage less, and aims a
# little over the floor for the drift from the estimate to the routed
# layout.
set sram_clock_drivers 0
set sram_clock_lead_aim 0.85
set sram_tap_top_level 2
# The stages' own bar stands a little under the floor: their extraction read
# the long trunk of a tap one level further down 0.1 ns slower than the
# clock report's (a lead of 0.820 against 0.924 ns in one routed layout),
# and the clock report holds the final layout to the window.
set sram_clock_lead 0.80
# Five taps share the net below the root, and their stubs make one branch
# later; the taps may add 0.05 ns to the registers' skew, which the routed
# layout's timing then carries.
set sram_tap_skew 0.05
# Five taps on one net stood at two of its pins, side by side on one
# Metal1 rail, which then carried 82% of the current density bar at 1.25
# times the power; two rows apart, no two share a rail.
set sram_tap_rows_apart 2

# Version pairs
# The gate that reads version bit 3 also reads the trim snapshot, and the
# placer took it 83 um from its pair, which the routed spare check refuses
# (15 um). Once the repairs have placed it, each pair moves beside its
# reader.
set version_pairs_to_readers 1

# Routed wires at the sign-off's corners
# On the nominal wires the routed setup repair left a lane's weight path at
# +0.016 ns, whose weak gates drive 0.1 pF of wire, and sign-off, with 12%
# more capacitance at the slow corner, read it at -0.274 ns. The release's
# routed stages read the wires as sign-off does.
set routed_corner_capacitance {slow 1.12 fast 0.88}
