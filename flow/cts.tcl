# Clock trees and the SRAM clock taps
source [file join [file dirname [info script]] helpers.tcl]

open_stage 3_4_place_detail
set block [ord::get_db_block]
set channels [sram_channels]

# SRAM clock pins off the tree
# The tree builder balances every clock pin that it reaches and ignores
# latencies set on pins, so the macros' clock pins leave the clock net until
# the tree stands, and then hang on taps of their own.
set clock_net [[$block findBTerm clk] getNet]
dict for {channel sram} $channels {
  foreach name $sram_clock_pins {
    set iterm [$sram findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      error "[$sram getName]/$name is not on the clk net"
    }
    $iterm disconnect
  }
}

# Tree cells from the Liberty
# Plain buffers of drive 4 and up build the tree, judged by their drive at
# the slow corner, and the strongest one is its root; inverters would flip
# the sense of the gated branches, and the weaker buffers' slew would not
# reach across a channel.
set tree_buffers {}
set slow_library [file rootname [file tail [lindex $corner_libs(slow) 0]]]
foreach cell [get_lib_cells -quiet $slow_library/*] {
  set name [get_name $cell]
  if {![get_property $cell is_buffer] || [string match *dly* $name] || [dict exists $tree_buffers $name]} {
    continue
  }
  set output [lindex [get_lib_pins -of_objects $cell -filter "direction == output"] 0]
  set resistance [get_property $output drive_resistance]
  if {$resistance <= $clock_buffer_resistance} {
    dict set tree_buffers $name $resistance
  }
}
if {[dict size $tree_buffers] < 2} {
  error "the Liberty offers [dict size $tree_buffers] clock buffers"
}
set root_buffer [lindex [lsort -stride 2 -index 1 -real $tree_buffers] 0]

# Trunk wires as the builder sees them
trunk_wire_rc

# Trees
set lifted [lift_fences]
estimate_parasitics -placement
hold_spares 0
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none \
  -buf_list [dict keys $tree_buffers] -root_buf $root_buffer {*}$tree_builder_options
report_cts -out_file [report_file 4_1_cts_tree.rpt]
hold_spares 1

set lines [list [format "tree buffers %s, root %s; trunk wire %.3g kohm/um, %.3g pF/um" \
  [dict keys $tree_buffers] $root_buffer {*}$::trunk_rc]]

# Legal places
set joined [lay_fences $lifted]
puts "$joined tree cells joined the fences of the SRAM channels"
detailed_placement
check_placement -verbose
set trunks [rule_clock_trunks]

# Tree figures
estimate_parasitics -placement
read_tree_constraints
lappend lines {*}[clock_figures]
lappend lines "$trunks trunk nets with the rule $clock_trunk_rule on $clock_trunk_low to $clock_trunk_high"
lappend lines {*}[report_stage_timing 4_1_cts]
write_summary 4_1_cts $lines

save_stage 4_1_cts
