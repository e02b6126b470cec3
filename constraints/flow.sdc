# Synthesis and layout: the functional clocks with scan_en free
# Leaving scan_en untied times the shift paths, so the layout repairs their
# hold too; the sign-off modes then tie it by case analysis.

set clk_period 7.2727
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

source /opt/signoff/sdc.tcl
foreach part {frame_io ring tap scan crossings} {
  source [file join $constraints $part.sdc]
}

# Test controls
# test_mode only changes between test phases, and every sign-off mode holds
# it by case analysis, so the layout holds it low too.
set_case_analysis 0 [get_ports test_mode]

# scan_en changes only in shift mode, where clk runs at 40 ns and the shift
# mode's own constraints give it the scan port budget. Against the
# functional clock here it counts from the pin, so that its setup does not
# steer the placement while its hold still gets repaired.
set test_controls [get_ports scan_en]
set_input_delay {*}$scan_clock -max 0.0 $test_controls
set_input_delay {*}$scan_clock -min 0.0 $test_controls
set_max_delay $crossing_bound -ignore_clock_latency -from $test_controls -to [get_clocks ring_clk]
set_false_path -hold -from $test_controls -to [get_clocks ring_clk]
