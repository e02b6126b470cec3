# Release 1.1 on the release 1.0 database before fill: the functional patch,
# its cells placed beside their neighbours, clock and scan connections, and
# incremental routing of the nets it touches
source [file join [file dirname [info script]] helpers.tcl]
source [file join [file dirname [info script]] eco_apply.tcl]

open_stage 7_0_start 1
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_layer_low-$route_layer_high -clock $clock_trunk_low-$clock_trunk_high
rule_clock_trunks
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The released cells, their places and placement states
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
}
set clocks [registers_by_clock]

global_route -start_incremental
set patch [apply_eco_patch $env(ECO_PATCH_DATA)]
set added [dict get $patch added]
set lines [list "patch: [llength $added] cells from the new synthesis, [llength [dict get $patch rewired]] registers rewired, [llength [dict get $patch swept]] gates swept"]
set report [open [report_file 7_1_eco_changes.rpt] w]
foreach entry [dict get $patch swept] {
  puts $report [format "removed  %-50s %s" {*}$entry]
}

# Neighbours on signal nets, placed or not
proc signal_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  return $neighbours
}

# Sides of the change
# Cells that feed a TAP register belong to the TAP side, the rest to the
# snapshot beside the trim registers. Each side is placed from its own
# neighbours, so that the mux and the snapshot stay by the trims and the
# capture logic by the TAP, and the bus runs between them.
proc feeds_tap {inst depth} {
  if {$depth > 12} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[string match "u_tap_controller.*" [$next getName]]} {
        return 1
      }
      if {![is_register_inst $next] && [string match "$::eco_prefix*" [$next getName]] && [feeds_tap $next [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set side {}
foreach inst $added {
  set name [$inst getName]
  if {[is_register_inst $inst]} {
    dict set side $name [expr {[string match "u_tap_controller.*" $name] ? "tap" : "trim"}]
  } else {
    dict set side $name [expr {[feeds_tap $inst 0] ? "tap" : "trim"}]
  }
}

# TAP's west edge: its registers' least x
set tap_west ""
foreach inst [$block getInsts] {
  if {[string match "u_tap_controller.*" [$inst getName]] && [dict exists $released [$inst getName]]} {
    set x [lindex [inst_center $inst] 0]
    set tap_west [expr {$tap_west eq "" ? $x : min($tap_west, $x)}]
  }
}
if {$tap_west eq ""} {
  error "no TAP register is placed"
}

# Places
# A new cell starts at the mean of its placed neighbours of its own side
# and the released cells; rounds of averaging settle the ones that only
# new cells reach. Cells of the TAP side stay west of the TAP's registers.
set place {}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [signal_neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $released $other_name]} {
        if {[[$other getMaster] isBlock]} {
          continue
        }
        lassign [inst_center $other] x y
      } elseif {[dict exists $place $other_name] && [dict get $side $other_name] eq [dict get $side $name]} {
        lassign [dict get $place $other_name] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      set x [expr {round($sum_x / $count)}]
      if {[dict get $side $name] eq "tap"} {
        set x [expr {min($x, $tap_west)}]
      }
      dict set place $name [list $x [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $place [$inst getName]]} {
    error "[$inst getName] has no placed neighbour to start from"
  }
}

proc put_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

foreach inst $added {
  put_at $inst {*}[dict get $place [$inst getName]]
}

# Tree connections
# A new clock, reset or scan-enable load hangs on a new cell of the same
# kind as the released leaf's driver (a buffer, or an inverter where the
# leaf is inverted), fed from the nearest net above the leaf that still has
# room under the fanout limit. Leaves of one parent take up to eight loads.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc tree_parent {leaf} {
  set driver [net_driver $leaf]
  if {$driver eq "" || ![is_repeater $driver]} {
    return ""
  }
  return [list $driver [input_net_of $driver]]
}

# The root of a tree above a net, with the repeaters and the inverters
# between them
proc tree_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      return [list $net $depth $inversions]
    }
    if {[is_inverter_inst $driver]} {
      incr inversions
    }
    set net [input_net_of $driver]
  }
  error "no root above [$net getName]"
}

proc net_centre {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [inst_center $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

# Loads hang in even groups of up to eight, each on a new cell of the
# master of the leaf's own driver, fed from the nearest trunk of the same
# tree, depth and polarity as the leaf driver's own that has room under the
# fanout limit, so that the new leaves see the insertion of the old ones.
set tree_cells {}
proc attach_to_tree {leaf iterms label {same_depth 1}} {
  set block [ord::get_db_block]
  set driver [net_driver $leaf]
  if {$driver eq "" || ![is_repeater $driver]} {
    if {[net_loads $leaf] + [llength $iterms] > $::fanout_limit} {
      error "$label: [$leaf getName] has no repeater above it and no room for [llength $iterms] loads"
    }
    foreach iterm $iterms {
      $iterm connect $leaf
    }
    return 0
  }
  set master [$driver getMaster]
  set feed [input_net_of $driver]
  lassign [tree_root $feed] root depth inversions
  set network [clock_network $root]
  set trunks {}
  foreach net [concat [list $root] [dict get $network trunks]] {
    lassign [tree_root $net] top net_depth net_inversions
    if {$net_inversions == $inversions && (!$same_depth || $net_depth == $depth)} {
      lappend trunks $net
    }
  }
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [inst_center [$iterm getInst]] 1]}]]
  set groups [expr {([llength $sorted] + $::fanout_limit - 1) / $::fanout_limit}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  set created 0
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lmap entry [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $entry 0}]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [inst_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best ""
    foreach trunk $trunks {
      if {[net_loads $trunk] >= $::fanout_limit} {
        continue
      }
      lassign [net_centre $trunk] tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $trunk
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "$label: no trunk of [$root getName] [expr {$same_depth ? "at depth $depth " : ""}]has room for a new leaf"
    }
    set number [llength $::tree_cells]
    set cell [odb::dbInst_create $block $master "${::eco_prefix}leaf_$number"]
    set net [odb::dbNet_create $block "${::eco_prefix}leaf_net_$number"]
    # The scan enable tree is held dont_touch; its new leaves are too.
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    [signal_input $cell] connect $best
    $best setDoNotTouch $held
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $group {
      $iterm connect $net
    }
    $cell setDoNotTouch $held
    $net setDoNotTouch $held

    # A clock leaf stands beside the trunk's own load nearest to its sinks,
    # so that the trunk's new branch is short and the leaf net, at the
    # default rule, carries the way to the sinks. A long new branch of a
    # trunk left the router a Metal2 jog far from any pin.
    if {$same_depth} {
      set near ""
      foreach load [$best getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $cell} {
          continue
        }
        lassign [inst_center [$load getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$near eq "" || $distance < $near_distance} {
          set near [list $lx $ly]
          set near_distance $distance
        }
      }
      if {$near ne ""} {
        lassign $near x y
      }
    }
    put_at $cell $x $y
    lappend ::tree_cells $cell
    lappend ::tree_lines [format "%s: %s on %s feeds %d loads, %.0f um from the trunk's driver, placed at (%.0f %.0f)" \
      $label [$cell getName] [$best getName] [llength $group] [um $best_distance] [um $x] [um $y]]
    incr created
  }
  return $created
}
set tree_lines {}

# Scan twins of the new clk registers
# A new register whose clock anchor is a scan flop is made anew as its
# scan twin, as the scan step did for the released ones. From here on the
# patch's cells go by name, since the swap replaces some of them.
set added [lmap inst $added {$inst getName}]
set later [lmap entry [dict get $patch later] {
  lassign $entry inst pin reference
  list [$inst getName] $pin $reference
}]
set scan_new {}
foreach entry $later {
  lassign $entry name pin reference
  if {$pin ne "CLK" || ![is_scan_master [[[eco_find_inst [lindex $reference 1]] getMaster] getName]]} {
    continue
  }
  set inst [eco_find_inst $name]
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    error "$name is a $plain, which has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set db_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $db_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  lappend scan_new $scan
}
set added [lmap name $added {$block findInst $name}]

# The clock and reset pins of the new registers and the ties
set tie_groups {}
set tree_groups {}
foreach entry $later {
  lassign $entry name pin reference
  set iterm [eco_iterm [$block findInst $name] $pin]
  if {[lindex $reference 0] eq "tie"} {
    dict lappend tie_groups [lindex $reference 1] $iterm
  } elseif {[lindex $reference 0] eq "anchors"} {
    # A reset pin joins the nearest leaf of its reset with room for one
    # more load, so that no buffer above it gains a load. Where every leaf
    # is full, it hangs on a new leaf cell beside the nearest one.
    lassign [inst_center [$iterm getInst]] x y
    set best ""
    set nearest ""
    foreach candidate [lrange $reference 2 end] {
      set net [eco_pin_net [eco_find_inst $candidate] $pin]
      lassign [inst_center [eco_find_inst $candidate]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      if {[net_loads $net] >= $fanout_limit} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm connect $best
      lappend lines [format "reset: %s/%s joins %s, %.1f um away" $name $pin [$best getName] [um $best_distance]]
    } elseif {$nearest ne ""} {
      dict lappend tree_groups [$nearest getName] $iterm
      lappend lines [format "reset: %s/%s hangs on a new leaf beside %s" $name $pin [$nearest getName]]
    } else {
      error "$name/$pin: its reset has no leaf"
    }
  } else {
    set leaf [eco_reference_net $reference]
    dict lappend tree_groups [$leaf getName] $iterm
  }
}
set leaves 0
# Clock leaves keep to the depth of the released ones; the leaves of a
# reset may stand at any depth.
dict for {leaf_name iterms} $tree_groups {
  set clock_pins [expr {[[[lindex $iterms 0] getMTerm] getName] eq "CLK"}]
  incr leaves [attach_to_tree [$block findNet $leaf_name] $iterms "loads of $leaf_name" $clock_pins]
}
set ties 0
dict for {value iterms} $tie_groups {
  set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  for {set first 0} {$first < [llength $iterms]} {incr first $fanout_limit} {
    set group [lrange $iterms $first [expr {$first + $fanout_limit - 1}]]
    set tie [odb::dbInst_create $block $master "${eco_prefix}tie_$ties"]
    set net [odb::dbNet_create $block "${eco_prefix}tie_net_$ties"]
    [$tie findITerm $pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [inst_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    put_at $tie [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend tree_cells $tie
    incr ties
  }
}
lappend lines "tree connections: $leaves new leaf cells, $ties tie cells" {*}$tree_lines

# Scan chain
# The new scan flops join the chain of the released scan flop nearest to
# them, between it and its successor, in nearest-neighbour order, so that
# none of them ends a chain.
if {[llength $scan_new] > 0} {
  set sum_x 0
  set sum_y 0
  foreach inst $scan_new {
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $scan_new]}]
  set centre_y [expr {$sum_y / [llength $scan_new]}]
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] || ![is_scan_master [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict get $clocks [$inst getName]] ne "clk"} {
      continue
    }
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      continue
    }
    set successors [lmap iterm [[$q getNet] getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
    if {[llength $successors] != 1} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_successor [lindex $successors 0]
    }
  }
  if {$best eq ""} {
    error "no released clk scan flop with one successor was found"
  }
  set order {}
  set remaining $scan_new
  set current $best
  while {[llength $remaining] > 0} {
    lassign [inst_center $current] cx cy
    set nearest ""
    foreach inst $remaining {
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    set current $nearest
  }
  set net [[$best findITerm Q] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [eco_pin_net $inst Q]
  }
  $best_successor disconnect
  $best_successor connect $net
  set enable [[[$best findITerm SCE] getNet] getName]
  set enable_pins [lmap inst $order {$inst findITerm SCE}]
  incr leaves [attach_to_tree [$block findNet $enable] $enable_pins "scan enable" 0]
  lappend lines "scan: [llength $order] flops join the chain at [$best getName], ahead of [[$best_successor getInst] getName]"
}

connect_supplies

# Legal places for the new cells alone
# Every released cell is held FIRM while the legalizer runs and gets its
# own state back afterwards; a released cell that moved stops the stage.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $released [$inst getName]] ? [continue] : $inst}}]
set wanted {}
foreach inst $new_cells {
  dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus [lindex [dict get $released $name] 3]
  }
}
check_placement -verbose
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
      lappend moved "$name resized"
    } elseif {[list $x $y] ne [$inst getLocation]} {
      lappend moved "$name moved"
    }
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] released cells changed, such as [lrange $moved 0 4]"
}
set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $wanted [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set displacement [expr {max($displacement, [um [expr {abs($x - $x0) + abs($y - $y0)}]])}]
  puts $report [format "added    %-50s %-18s at (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $report
set stream [open [report_file 7_1_eco_added.txt] w]
foreach inst $new_cells {
  puts $stream [$inst getName]
}
close $stream
set removed [expr {[dict size $released] - ([llength [$block getInsts]] - [llength $new_cells])}]
lappend lines [format "cells: %d added, %d removed, none of the released cells moved or resized; largest legalizing move %.1f um" \
  [llength $new_cells] $removed $displacement]

# Routing of the touched nets
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]]
      ne [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]])} {
    dict set touched [$net getName] 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set congestion_file [report_file 7_1_congestion.rpt]
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
set edges 0
set overflow 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  set text [read $stream]
  close $stream
  set edges [regexp -all {violation type:} $text]
  foreach {line tracks} [regexp -all -inline -line {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
  if {[regexp -all {comment:} $text] != $edges} {
    error "$congestion_file: unread entries"
  }
}
lappend lines "global route: [dict size $touched] nets touched ($rewired had wires); $overflow tracks over the planned capacity on $edges gcell edges"
if {$overflow > 0} {
  write_summary 7_1_eco_patch $lines
  save_stage 7_1_eco_patch_congested
  error "the patch's routes left $overflow tracks over the planned capacity on $edges gcell edges"
}

set violations [file normalize [report_file 7_1_eco_route_drc.rpt]]
detailed_route -bottom_routing_layer $route_layer_low -top_routing_layer $route_layer_high \
  -output_drc $violations -verbose 1
lappend lines {*}[routed_figures 7_1_eco_patch]
save_stage 7_1_eco_patch

# Chain report of the patched design, as the scan run reads it
# A link may pass hold buffers and inverter pairs, so the trace follows
# repeaters.
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 16 && [llength $pending] > 0} {incr depth} {
    set next_nets {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set pending $next_nets
  }
  return $found
}

set chain_report [open [report_file 7_1_scan_chains.rpt] w]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $chain forks after [llength $members] flops"
    }
    lappend members [lindex $next 0]
    set net [[lindex $next 0] findITerm Q]
    set net [$net getNet]
  }
  if {[llength $members] == 0} {
    error "chain $chain has no flop"
  }
  set line [format "chain %d  %-8s %5d flops  first %s  last %s" $chain [lindex $scan_chain_clocks $chain] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $line
  puts $chain_report $line
  lappend lines $line
}
close $chain_report

extract_routed 7_1_eco_patch
lappend lines {*}[clock_figures]
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 7_1_eco_patch]
write_summary 7_1_eco_patch $lines
check_port_buffers
