# Scan chains by location, and the scan enable tree
source [file join [file dirname [info script]] helpers.tcl]

open_stage 3_1_place_first
set block [ord::get_db_block]
set db [ord::get_db]
hold_spares 0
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

# Chain order
# Flops outside the SRAM channels follow the serpentine strips. The fenced
# wrapper flops come after them, channel by channel from the north, each
# channel eastward along its upper half and back along its lower one, so
# that no chain crosses an SRAM.
proc chain_order {items} {
  set free {}
  set fenced {}
  foreach item $items {
    set group [[lindex $item 0] getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      lappend free $item
    } else {
      dict lappend fenced $group $item
    }
  }
  set order [strip_order $free]
  set channels {}
  dict for {group members} $fenced {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend channels [list [$box yMax] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
  }
  foreach channel [lsort -integer -decreasing -index 0 $channels] {
    lassign $channel top middle members
    set keyed {}
    foreach item $members {
      lassign $item inst x y
      if {$y >= $middle} {
        lappend keyed [list 0 $x $inst]
      } else {
        lappend keyed [list 1 [expr {-$x}] $inst]
      }
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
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
  set order [chain_order [dict get $flops $clock]]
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
    set buffer [odb::dbInst_create $block [$db findMaster $scan_output_buffer] "scan_out_buffer_$chain"]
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
# Leaf buffers drive clusters of nearby flops and each level above drives
# clusters of the one below, until one buffer is left, which the port
# drives through a buffer halfway. A cluster comes from halving its sinks
# across the longer side of their spread, and its buffer stands at its
# centre. Each SRAM channel grows a tree of its own within its fence, so
# that the legalizer keeps the buffers by their flops, and the root of that
# tree stands at the channel's west end, where the tree outside, which
# stays west of the SRAM column, reaches it. The tree's cells and nets are
# marked dont_touch, so that the repairs leave it as it is built.
proc location_clusters {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set parts [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * ($parts / 2) / $parts)}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  return [concat [location_clusters [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [location_clusters [lrange $sorted $first end] $size]]
}

# Each node is a load pin, its place and its fence. Returns the tree's
# cells and nets, the buffer count of each level, and the top node.
proc location_tree {nodes buffers fanouts buffer_prefix net_prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set column_west [column_west]
  set tree {}
  set level 0
  set level_counts {}
  while {[llength $nodes] > 1} {
    set master [$db findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
    set size [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    set partitions {}
    foreach node $nodes {
      dict lappend partitions [lindex $node 3] $node
    }
    set next {}
    set index 0
    dict for {fence members} $partitions {
      if {[llength $members] == 1 && [dict size $partitions] > 1} {
        lappend next [lreplace [lindex $members 0] 3 3 NULL]
        continue
      }
      set clusters [location_clusters $members $size]
      foreach cluster $clusters {
        set buffer [odb::dbInst_create $block $master "${buffer_prefix}${level}_$index"]
        set net [odb::dbNet_create $block "${net_prefix}_${level}_$index"]
        set sum_x 0
        set sum_y 0
        foreach node $cluster {
          lassign $node iterm x y
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        if {$fence eq "NULL"} {
          set x [expr {min($x, $column_west - [$master getWidth])}]
        } else {
          $fence addInst $buffer
          if {[llength $clusters] == 1} {
            set x [expr {[[lindex [[$fence getRegion] getBoundaries] 0] xMin] + [$master getWidth]}]
          }
        }
        place_near $buffer $x $y
        lappend tree $buffer $net
        lappend next [list [signal_input $buffer] $x $y $fence]
        incr index
      }
    }
    lappend level_counts $index
    set nodes $next
    incr level
  }
  return [list $tree $level_counts [lindex $nodes 0]]
}

# Loads of a net behind the buffers that synthesis put on it. The buffers
# go, and their loads stay unconnected for a tree to take.
proc loads_behind_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {![$master isBlock] && $cell ne "" && [get_property $cell is_inverter]} {
      error "[$inst getName] inverts [$net getName]"
    }
    if {![$master isBlock] && $cell ne "" && [get_property $cell is_buffer]} {
      set output [output_net $inst X]
      $iterm disconnect
      lappend loads {*}[loads_behind_buffers $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      $iterm disconnect
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_nodes {iterms} {
  set nodes {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [inst_center $inst] x y
    lappend nodes [list $iterm $x $y [$inst getGroup]]
  }
  return $nodes
}

set nodes {}
dict for {chain entry} $chains {
  foreach inst [lindex $entry 1] {
    lassign [inst_center $inst] x y
    lappend nodes [list [$inst findITerm SCE] $x $y [$inst getGroup]]
  }
}

# Clock gates whose test input the RTL ties to scan_en join the enable
# tree, and so do the spare bank gates' enables where a release puts them
# on scan_en
set gate_pins {}
set scan_net [[$block findBTerm scan_en] getNet]
if {$scan_net ne "NULL"} {
  foreach iterm [loads_behind_buffers $scan_net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set bank_enable [expr {$spare_bank_enable eq "scan_enable" && $pin eq "GATE"
      && [regexp {^spare_bank_\d+_gate$} [$inst getName]]}]
    if {![is_clock_gate $inst] || ($pin ne "SCE" && !$bank_enable)} {
      error "scan_en reaches [$inst getName]/$pin, not a clock gate's test input"
    }
    lappend gate_pins $iterm
  }
  lappend nodes {*}[tree_nodes $gate_pins]
}

lassign [location_tree $nodes $scan_enable_buffers $scan_enable_fanouts $scan_buffer_prefix scan_enable] \
  tree level_counts top_node
set nodes [list $top_node]
set column_west [column_west]

set port [$block findBTerm scan_en]
set net [$port getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block scan_en]
  $port connect $net
}
set buffer [odb::dbInst_create $block [$db findMaster [lindex $scan_enable_buffers end]] "${scan_buffer_prefix}port"]
[signal_input $buffer] connect $net
set root_net [odb::dbNet_create $block scan_enable_root]
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $root_net
  }
}
[lindex $nodes 0 0] connect $root_net
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
lassign [lindex $nodes 0] root root_x root_y
set x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 + $root_x) / 2}]
set y [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 + $root_y) / 2}]
place_near $buffer [expr {min($x, $column_west - [[$buffer getMaster] getWidth])}] $y
lappend tree $buffer $root_net
foreach object [concat $tree [list $net]] {
  $object setDoNotTouch 1
}
lappend level_counts 1
set buffer_count [tcl::mathop::+ {*}$level_counts]
set tree_line "scan enable tree: $buffer_count buffers in [llength $level_counts] levels ([join $level_counts {, }] from the leaves up)"
if {[llength $gate_pins] > 0} {
  set enables [llength [lsearch -all [lmap iterm $gate_pins {[$iterm getMTerm] getName}] GATE]]
  append tree_line ", [expr {[llength $gate_pins] - $enables}] of its loads clock gates"
  if {$enables > 0} {
    append tree_line " and $enables the enables of spare bank gates"
  }
}
puts $tree_line

# Datapath reset trees
# The repairs would string the reset's thousands of loads on a chain of
# buffers, so a later release plans a tree from each named synchronizer's
# output, as for the scan enable, and the repairs leave it.
set reset_lines {}
foreach source $reset_tree_sources {
  set register [$block findInst $source]
  if {$register eq "NULL"} {
    error "no reset synchronizer stage $source"
  }
  set stage_net [output_net $register Q]
  set bypass ""
  foreach iterm [$stage_net getITerms] {
    if {[$iterm isInputSignal] && ![is_scan_master [[[$iterm getInst] getMaster] getName]]} {
      if {$bypass ne ""} {
        error "$source drives more than its bypass multiplexer"
      }
      set bypass [$iterm getInst]
    }
  }
  if {$bypass eq ""} {
    error "$source drives no bypass multiplexer"
  }
  set reset_net [output_net $bypass X]
  set loads [loads_behind_buffers $reset_net]
  set prefix "${reset_buffer_prefix}[llength $reset_lines]_"
  lassign [location_tree [tree_nodes $loads] $reset_tree_buffers $reset_tree_fanouts $prefix \
    "reset_tree_[llength $reset_lines]"] reset_tree reset_counts reset_top
  [lindex $reset_top 0] connect $reset_net
  foreach object [concat $reset_tree [list $reset_net]] {
    $object setDoNotTouch 1
  }
  set line "reset tree of $source: [llength $loads] loads, [tcl::mathop::+ {*}$reset_counts] buffers in\
    [llength $reset_counts] levels ([join $reset_counts {, }] from the leaves up), driven by [[$bypass getMaster] getName]"
  puts $line
  lappend reset_lines $line
}

# Isolated loads
# Each register named by a pattern drives the cells of the named cone, back
# from the registers that the cone's pattern names, through a buffer of its
# own, so that this cone's pins leave the register's other path.
set isolation_lines {}
foreach {drivers cone_ends} $isolated_loads {
  set cone {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match $cone_ends [$inst getName]] && [is_scan_master [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm D] getNet]
    }
  }
  if {[llength $pending] == 0} {
    error "no register matches $cone_ends"
  }
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "" || [is_scan_master [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
      continue
    }
    dict set cone [$driver getName] 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set count 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $drivers [$inst getName]] || ![is_scan_master [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst Q]
    set branch {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
        lappend branch $iterm
      }
    }
    if {[llength $branch] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $isolation_buffer] "isolation_buffer_$count"]
    set branch_net [odb::dbNet_create $block "isolated_[$net getName]"]
    foreach iterm $branch {
      $iterm disconnect
      $iterm connect $branch_net
    }
    [signal_input $buffer] connect $net
    [$buffer findITerm X] connect $branch_net
    lassign [inst_center $inst] x y
    place_near $buffer $x $y
    $buffer setDoNotTouch 1
    incr count
    incr moved [llength $branch]
  }
  if {$count == 0} {
    error "no register of $drivers drives the cone of $cone_ends"
  }
  set line "isolated loads: $count registers of $drivers drive $moved pins of the cone of $cone_ends through buffers"
  puts $line
  lappend isolation_lines $line
}

hold_spares 1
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
puts $chain_report $tree_line
foreach line [concat $reset_lines $isolation_lines] {
  puts $chain_report $line
}
close $chain_report

save_stage 3_2_scan_stitch
