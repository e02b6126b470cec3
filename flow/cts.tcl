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
# Plain buffers of drive 4 and up build the tree, and the strongest one is
# its root; inverters would flip the sense of the gated branches, and the
# weaker buffers' slew would not reach across a channel.
set tree_buffers {}
foreach cell [get_lib_cells -quiet */*] {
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
# The trunks will carry twice the width on Metal3 to Metal5, so the builder
# gets their resistance, half that of a default wire on those layers, and
# the same capacitance per micron: the wider wire's area capacitance is
# about what the doubled spacing takes off its coupling.
set layer_rc {}
set stream [open [file join $::env(FLOW_HOME) $wire_rc_script]]
foreach {line layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)} [read $stream]] {
  dict set layer_rc $layer [list $resistance $capacitance]
}
close $stream
set trunk_layers {}
foreach layer [lrange $signal_layers [lsearch $signal_layers $clock_trunk_low] [lsearch $signal_layers $clock_trunk_high]] {
  if {![dict exists $layer_rc $layer]} {
    error "no wire resistance for $layer"
  }
  lappend trunk_layers $layer
}
set trunk_resistance [expr {[tcl::mathop::+ {*}[lmap layer $trunk_layers {lindex [dict get $layer_rc $layer] 0}]] / [llength $trunk_layers] / 2}]
set trunk_capacitance [expr {[tcl::mathop::+ {*}[lmap layer $trunk_layers {lindex [dict get $layer_rc $layer] 1}]] / [llength $trunk_layers]}]
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance

# Trees
set lifted [lift_fences]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none \
  -buf_list [dict keys $tree_buffers] -root_buf $root_buffer {*}$tree_builder_options
report_cts -out_file [report_file 4_1_cts_tree.rpt]

# Propagated clocks from here on, or every arrival reads zero
estimate_parasitics -placement
read_tree_constraints
set lines [list [format "tree buffers %s, root %s; trunk wire %.3g kohm/um, %.3g pF/um" \
  [dict keys $tree_buffers] $root_buffer $trunk_resistance $trunk_capacitance]]
lappend lines {*}[lmap line [clock_figures] {string cat "before the SRAM taps: " $line}]

# SRAM clock taps
# Each macro's clock comes from a driver at its clock pins, and the two
# drivers of a pair from one tap. Every pair's tap hangs at one planned
# level of the tree, counted from the root along the branch of the wrapper
# register nearest the pair: the deepest level at which every SRAM leads
# its wrapper registers by the aim at the slow corner. The tap stands
# beside the pin of the tapped net nearest the pair, so that the net gains
# a short stub only, and the long way to the pair is a trunk of its own.
proc tree_ancestors {net} {
  set nets {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [clock_tree_cell_output $driver] eq ""} {
      return $nets
    }
    set net [[signal_input $driver] getNet]
    lappend nets $net
  }
}

proc net_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
}

proc nearest_pin {net x y} {
  set best ""
  set distance 0
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] pin_x pin_y
    set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $d < $distance} {
      set best [list $pin_x $pin_y]
      set distance $d
    }
  }
  return $best
}

# Buffer inserted before some load pins, renamed plainly, since the names
# that insert_buffer makes carry a number
proc clock_buffer {pins x y name net_name} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $::sram_clock_buffer -load_pins $pins \
    -location [list [um $x] [um $y]] -buffer_name ${name}_ -net_name ${net_name}_]]
  $inst rename $name
  [[$inst findITerm X] getNet] rename $net_name
  return $inst
}

proc sram_driver_place {sram} {
  set sum_x 0
  set sum_y 0
  foreach name $::sram_clock_pins {
    set box [[$sram findITerm $name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $::sram_clock_pins]
  set pin_y [expr {$sum_y / $count}]
  set box [$sram getBBox]
  set offset [dbu [expr {$::macro_halo + 2.0}]]
  set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $offset : [$box yMax] + $offset}]
  return [list [expr {$sum_x / $count}] $y]
}

set taps {}
set branches {}
set tap_inputs {}
for {set pair 0} {$pair < [dict size $channels] / 2} {incr pair} {
  set pair_channels [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set places [lmap channel $pair_channels {sram_driver_place [dict get $channels $channel]}]
  set pair_x [expr {([lindex $places 0 0] + [lindex $places 1 0]) / 2}]
  set pair_y [expr {([lindex $places 0 1] + [lindex $places 1 1]) / 2}]

  set nearest ""
  set distance 0
  foreach channel $pair_channels {
    foreach pin [wrapper_clock_pins $channel] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [inst_center [$iterm getInst]] x y
      set d [expr {abs($x - $pair_x) + abs($y - $pair_y)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $iterm
        set distance $d
      }
    }
  }
  set branch [lreverse [tree_ancestors [$nearest getNet]]]
  dict set branches $pair $branch

  set drivers {}
  foreach channel $pair_channels place $places {
    set sram [dict get $channels $channel]
    foreach name $sram_clock_pins {
      [$sram findITerm $name] connect [lindex $branch 0]
    }
    lappend drivers [clock_buffer [lmap name $sram_clock_pins {sram_pin $sram $name}] {*}$place \
      sram_clock_driver_$channel sram_clock_$channel]
  }
  set tap [clock_buffer [lmap driver $drivers {sta::db_to_sta_pin [signal_input $driver]}] \
    {*}[nearest_pin [lindex $branch 0] $pair_x $pair_y] sram_clock_tap_$pair sram_clock_trunk_$pair]
  dict set tap_inputs $pair [list $tap [signal_input $tap] $pair_x $pair_y]
}

proc hang_taps {level} {
  global branches tap_inputs fanout_limit
  dict for {pair entry} $tap_inputs {
    lassign $entry tap input pair_x pair_y
    set net [lindex [dict get $branches $pair] $level]
    if {[$input getNet] ne $net} {
      $input disconnect
      if {[net_loads $net] >= $fanout_limit} {
        return 0
      }
      $input connect $net
    }
    lassign [nearest_pin $net $pair_x $pair_y] x y
    $tap setLocation [expr {$x - [[$tap getMaster] getWidth] / 2}] [expr {$y - [[$tap getMaster] getHeight] / 2}]
  }
  return 1
}

set depth [tcl::mathfunc::min {*}[lmap branch [dict values $branches] {llength $branch}]]
set planned ""
for {set level [expr {$depth - 1}]} {$level >= 0} {incr level -1} {
  if {![hang_taps $level]} {
    continue
  }
  estimate_parasitics -placement
  set leads {}
  dict for {channel sram} $channels {
    lappend leads [sram_clock_lead $channel $sram slow]
  }
  puts [format "SRAM taps at tree level %d: leads %.3f to %.3f ns" $level \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  if {[tcl::mathfunc::min {*}$leads] >= $sram_clock_lead_aim} {
    set planned $level
    break
  }
}
if {$planned eq ""} {
  error "no level of the tree gives every SRAM a lead of $sram_clock_lead_aim ns"
}
dict for {pair entry} $tap_inputs {
  dict set taps $pair [[[lindex $entry 1] getNet] getName]
}
lappend lines "SRAM taps at tree level $planned from the root"

# Legal places
set joined [lay_fences $lifted]
puts "$joined tree cells joined the fences of the SRAM channels"
detailed_placement
check_placement -verbose

# Trunk rule
set trunks [rule_clock_trunks]

# Constraints behind the tree
estimate_parasitics -placement
read_tree_constraints

# Tree figures
# The taps load the tapped nets, so the registers' skew is measured again
# and must stay within the builder's limit.
set after_taps [clock_figures]
lappend lines {*}$after_taps
if {![regexp {slow insertion \S+ to \S+ ns, mean \S+, skew (\S+);} [lindex $after_taps 0] -> skew]} {
  error "no skew in [lindex $after_taps 0]"
}
if {$skew > $clock_max_skew} {
  error "the clk registers' skew is $skew ns with the SRAM taps, over $clock_max_skew ns"
}
lappend lines "$trunks trunk nets with the rule $clock_trunk_rule on $clock_trunk_low to $clock_trunk_high"
dict for {pair net} $taps {
  lappend lines "SRAMs [expr {2 * $pair}] and [expr {2 * $pair + 1}]: tap on $net"
}
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 4_1_cts]
write_summary 4_1_cts $lines

save_stage 4_1_cts
