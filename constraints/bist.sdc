# Memory BIST mode

set clk_period 7.2727
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# BIST run
# scan_en and test_mode low, as in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# BIST_EN high on every SRAM, which then runs on its BIST pins.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]

source /opt/signoff/sdc.tcl
foreach part {frame_io ring tap scan crossings} {
  source [file join $constraints $part.sdc]
}
