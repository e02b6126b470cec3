# Netlist, views and constraints
source [file join [file dirname [info script]] helpers.tcl]

load_views
read_verilog $::env(LAYOUT_NETLIST)
link_design alwar_scc
read_constraints $::env(LAYOUT_SDC)

# Gaps in the constraints
check_constraint_gaps

# Netlist size
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
puts [format "Netlist: %d cells of %.0f um2, %d macros of %.0f um2" $cells $cell_area $macros $macro_area]
if {$macros != 12} {
  error "expected twelve SRAMs, found $macros macros"
}

save_stage 1_setup
