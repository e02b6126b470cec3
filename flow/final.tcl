# Final layout and its figures
source [file join [file dirname [info script]] helpers.tcl]

open_stage 5_4_fill 1

# Spare and version cells still dont_touch, as the first placement left them
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  if {([string match spare_* [$inst getName]] || [string match *.u_version_bit.u_* [$inst getName]])
      && ![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  error "[llength $loose] spare or version cells lost dont_touch, such as [lindex $loose 0]"
}

# Final views
# The database and the DEF are written before extraction, which drops the
# router's patches. Sign-off reads the DEF.
write_db [layout_file final odb]
write_def [layout_file final def]
write_verilog [layout_file final v]

# Figures
set lines [routed_figures 6_final]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ni $fill_cells} {
    incr cells
    set area [expr {$area + [master_area $master]}]
  }
}
lappend lines [format "cells without fill: %d, %.0f um2" $cells $area]
extract_routed 6_final
lappend lines {*}[clock_figures]
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 6_final]
write_summary 6_final $lines
