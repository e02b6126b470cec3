# Scan shift mode, with clk slowed to the shift rate

set clk_period 40.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Scan shift
# scan_en and test_mode high: flip-flops shift, reset synchronizers are
# bypassed and clock gates are open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
foreach part {frame_io ring tap scan crossings} {
  source [file join $constraints $part.sdc]
}
