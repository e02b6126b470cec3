# Functional mode

set clk_period 7.2727
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Test logic at rest
# scan_en and test_mode low: reset synchronizers, clock gates and SRAM
# enables work as in the field.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# BIST_EN low on every SRAM, which then runs on its functional pins.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]

source /opt/signoff/sdc.tcl
foreach part {frame_io ring tap scan crossings} {
  source [file join $constraints $part.sdc]
}
