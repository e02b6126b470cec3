# Timing of one routed stage in one sign-off mode, on its extracted wires
source [file join [file dirname [info script]] helpers.tcl]

set stage $::env(MODE_STAGE)
set mode $::env(MODE_NAME)
load_views
read_db [layout_file $stage odb]
read_routed_spef $stage
set ::clock_tree_built 1
read_constraints [file join [file dirname $::env(LAYOUT_SDC)] $mode.sdc]
set_propagated_clock [all_clocks]

set lines {}
foreach {corner side label} {slow max setup fast min hold} {
  lassign [corner_slack $corner $side] worst total count
  lappend lines [format "%s %s %s: worst %.3f ns, total %.3f ns over %d ends" $mode $label $corner $worst $total $count]
}
lappend lines {*}[reset_check_lines "$mode " [expr {$mode eq "shift" ? "recovery" : "recovery removal"}]]
lappend lines "$mode [design_rule_misses]"
write_summary ${stage}_$mode $lines
