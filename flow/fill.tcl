# Filler cells
source [file join [file dirname [info script]] helpers.tcl]

open_stage 5_3_eco 1

# Fill
# Fill cells alone: the kit's decap cells break the Metal1 spacing rule
# (M1.b) beside the routed wires.
filler_placement $fill_cells
connect_supplies
check_placement -verbose
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  error "[llength $missing] supply pins are unconnected, such as [lindex $missing 0]"
}

# Figures
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fillers
  }
}
set lines [list "fill cells: $fillers"]
lappend lines {*}[routed_figures 5_4_fill]
write_summary 5_4_fill $lines

save_stage 5_4_fill
