# Hand-off views of the final layout for one corner
# A session holds one corner only, since with several loaded the fast view
# takes the slow clock-to-output and hides hold misses at the top.
source [file join [file dirname [info script]] helpers.tcl]

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_physical_views
read_db [layout_file final odb]
foreach lib $::corner_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name alwar_scc_$corner $out/alwar_scc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/alwar_scc.lef
}
