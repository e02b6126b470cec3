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

# Trees
set lifted [lift_fences]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file [report_file 4_1_cts_tree.rpt]

# SRAM clock taps
# Each macro's clock comes from a driver at its clock pins, and the two
# drivers of a pair from one tap on the tree above the wrapper register
# nearest the pair's clock pins. The tap climbs that register's branch one
# level at a time, passing nets that already drive the fanout limit, until
# both macros lead their wrapper registers by the aim at the slow corner.
# It stands beside the pin of the tapped net nearest the pair, so that the
# net gains a short stub only, and the long way to the pair is a trunk of
# its own.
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
  set levels [tree_ancestors [$nearest getNet]]
  set level [lsearch -exact [lmap net $levels {expr {[net_loads $net] < $fanout_limit}}] 1]
  if {$level < 0} {
    error "SRAM pair $pair: no tree net above its wrapper registers has room for a tap"
  }

  set first [lindex $levels $level]
  set drivers {}
  foreach channel $pair_channels place $places {
    set sram [dict get $channels $channel]
    foreach name $sram_clock_pins {
      [$sram findITerm $name] connect $first
    }
    lappend drivers [clock_buffer [lmap name $sram_clock_pins {sram_pin $sram $name}] {*}$place \
      sram_clock_driver_$channel sram_clock_$channel]
  }
  set tap [clock_buffer [lmap driver $drivers {sta::db_to_sta_pin [signal_input $driver]}] \
    {*}[nearest_pin $first $pair_x $pair_y] sram_clock_tap_$pair sram_clock_trunk_$pair]
  set input [signal_input $tap]
  while {1} {
    estimate_parasitics -placement
    set leads [lmap channel $pair_channels {sram_clock_lead $channel [dict get $channels $channel] slow}]
    set lead [tcl::mathfunc::min {*}$leads]
    puts [format "SRAMs %d and %d: tap on %s, leads by %.3f ns" {*}$pair_channels [[$input getNet] getName] $lead]
    incr level
    while {$level < [llength $levels] && [net_loads [lindex $levels $level]] >= $fanout_limit} {
      incr level
    }
    if {$lead >= $sram_clock_lead_aim || $level == [llength $levels]} {
      break
    }
    set net [lindex $levels $level]
    lassign [nearest_pin $net $pair_x $pair_y] x y
    $input disconnect
    $input connect $net
    $tap setLocation [expr {$x - [[$tap getMaster] getWidth] / 2}] [expr {$y - [[$tap getMaster] getHeight] / 2}]
  }
  dict set taps $pair [[$input getNet] getName]
}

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
set lines [clock_figures]
lappend lines "$trunks trunk nets with the rule $clock_trunk_rule on $clock_trunk_low to $clock_trunk_high"
dict for {pair net} $taps {
  lappend lines "SRAMs [expr {2 * $pair}] and [expr {2 * $pair + 1}]: tap on $net"
}
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 4_1_cts]
write_summary 4_1_cts $lines

save_stage 4_1_cts
