# Scan chains by location, and the scan enable tree
source [file join [file dirname [info script]] helpers.tcl]

open_stage 3_1_place_first
set block [ord::get_db_block]
set db [ord::get_db]
set clocks [registers_by_clock]

# Scan flops of each chain clock
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_scan_master [[$inst getMaster] getName]] || ![dict exists $clocks $name]} {
    continue
  }
  lassign [inst_center $inst] x y
  dict lappend flops [dict get $clocks $name] [list $inst $x $y]
}

# Chains of one clock share its flops in serpentine order, in runs of equal
# length. A run that would end on a synchronizer's first stage ends on its
# last other flop instead.
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set indexes [lsearch -all $scan_chain_clocks $clock]
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set order [strip_order [dict get $flops $clock]]
  set total [llength $order]
  set parts [llength $indexes]
  set part 0
  foreach chain $indexes {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    set members [lrange $order $first $last]
    for {set end [expr {[llength $members] - 1}]} {$end >= 0} {incr end -1} {
      if {![is_first_sync_stage [lindex $members $end] $clocks]} {
        break
      }
    }
    if {$end < 0} {
      error "chain $chain has no flop that may end it"
    }
    set tail [lindex $members $end]
    set members [concat [lreplace $members $end $end] [list $tail]]
    dict set chains $chain [list $clock $members]
    incr part
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer_inst {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Chain stitching
set freed {}
dict for {chain entry} $chains {
  lassign $entry clock members
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [is_buffer_inst [$driver getInst]]} {
    set input [signal_input [$driver getInst]]
    if {[$input getNet] ne "NULL"} {
      lappend freed [$input getNet]
    }
    $input disconnect
    $input connect $net
  } else {
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $port connect $port_net
    lappend freed $out_net
    set buffer [odb::dbInst_create $block [$db findMaster $scan_leaf_buffer] "scan_out_buffer_$chain"]
    [signal_input $buffer] connect $net
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $port_net
      }
    }
    lassign [inst_center [lindex $members end]] x y
    place_near $buffer $x $y
  }
}

# Unused scan output ties
foreach net [lsort -unique $freed] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal] && [signal_input [$iterm getInst]] eq ""} {
      set tie [$iterm getInst]
    }
  }
  if {$loads == 0 && $tie ne ""} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Scan enable tree
set sinks {}
dict for {chain entry} $chains {
  foreach inst [lindex $entry 1] {
    lassign [inst_center $inst] x y
    lappend sinks [list [$inst findITerm SCE] $x $y]
  }
}
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
  set master [$db findMaster [expr {$level == 0 ? $scan_leaf_buffer : $scan_trunk_buffer}]]
  set ordered [strip_order $sinks]
  set positions {}
  foreach sink $sinks {
    dict set positions [lindex $sink 0] [lrange $sink 1 2]
  }
  set next {}
  for {set start 0} {$start < [llength $ordered]} {incr start $scan_fanout} {
    set group [lrange $ordered $start [expr {$start + $scan_fanout - 1}]]
    set name "${scan_buffer_prefix}${level}_[expr {$start / $scan_fanout}]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_enable_${level}_[expr {$start / $scan_fanout}]"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [dict get $positions $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    place_near $buffer $x $y
    lappend next [list [signal_input $buffer] $x $y]
    incr buffers
  }
  set sinks $next
  incr level
}
set port [$block findBTerm scan_en]
set net [$port getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block scan_en]
  $port connect $net
}
foreach sink $sinks {
  [lindex $sink 0] connect $net
}
puts "scan_en drives $buffers buffers in $level levels"

connect_supplies

# Chain report
set chain_report [open [report_file 3_2_scan_chains.rpt] w]
dict for {chain entry} $chains {
  lassign $entry clock members
  set line [format "chain %d  %-8s %5d flops  first %s  last %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $line
  puts $chain_report $line
}
close $chain_report

save_stage 3_2_scan_stitch
