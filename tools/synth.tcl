# Flat synthesis of alwar_scc at the slow corner
# Arguments: output folder, LANES, SDC file, then the RTL files.

lassign $argv out lanes sdc
set rtl [lrange $argv 3 end]
if {$out eq "" || $lanes eq "" || $sdc eq "" || ![llength $rtl]} {
  error "usage: gatesyn synth.tcl OUT LANES SDC RTL..."
}
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $::env(SYNTH_SRAM)

# Libraries
# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# Cells
# Every flip-flop gets a cell whose scan twin the layout can swap in, so the
# scan cells themselves stay out, as do latches, tri-state drivers, delay
# cells and the cells that only the layout places.
set_dont_use {
  sg13g2_sdf* sg13g2_dl?q_1 sg13g2_dl?r_1 sg13g2_dl?rq_1 sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
}

# Settings
# Registers keep their names and polarity and are neither joined nor
# dropped for being constant, so the RTL check can pair them one to one.
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top alwar_scc -parameter LANES=$lanes $rtl
read_sdc -read_dir /opt/signoff $sdc

# Margin
# We build for a late cell derate 5% over the constraints' own, for the
# time that placement and the clock tree take from the estimate.
set_timing_derate -late -cell_delay 1.10

# Build
synthesize -stages $out/stages

# Results
# The reports time the netlist under the constraints' own derate.
set_timing_derate -late -cell_delay 1.05
write_netlist $out/alwar_scc.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
report_self_check > $out/self_check.txt

# Cell counts
# Logic cells leave out buffers and ties, which the layout rebuilds.
set cells [get_cells *]
set buffers [get_cells * -filter "is_buffer == true"]
set ties [get_cells * -filter "ref_name =~ sg13g2_tie*"]
set macros [get_cells * -filter "is_memory == true"]
set counts [open $out/counts.txt w]
puts $counts "cells [llength $cells]"
puts $counts "macros [llength $macros]"
puts $counts "buffers [llength $buffers]"
puts $counts "ties [llength $ties]"
puts $counts "logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
close $counts
