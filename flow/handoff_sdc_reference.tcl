# The release's own constraints of one mode, resolved on the hand-off netlist
# The read-back compares the clocks and case analysis of a standalone file
# with this one, so a file written from another release's constraints fails.
source [file join [file dirname [info script]] settings.tcl]

foreach name {REFERENCE_SDC REFERENCE_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name must name a readable file"
  }
}

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
foreach lib $::corner_libs(slow) {
  read_liberty $lib
}
read_verilog $::env(REFERENCE_NETLIST)
link_design alwar_scc
read_sdc $::env(REFERENCE_SDC)
write_sdc -no_timestamp -digits 6 $::env(REFERENCE_OUT)
