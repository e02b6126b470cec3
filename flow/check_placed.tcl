# Checks of the placed design
source [file join [file dirname [info script]] helpers.tcl]

set failures {}
set passes 0

proc verdict {name problems} {
  global failures passes
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr passes
    return
  }
  puts "FAIL $name"
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
  if {[llength $problems] > 10} {
    puts "     and [expr {[llength $problems] - 10}] more"
  }
  lappend failures $name
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a x1 y1 x2 y2} {
  return [expr {[$a xMin] < $x2 && [$a xMax] > $x1 && [$a yMin] < $y2 && [$a yMax] > $y1}]
}

# Cell area of a DEF
proc def_component_area {file} {
  set stream [open $file]
  set area 0.0
  set inside 0
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        close $stream
        error "$file: no view of $master_name"
      }
      set area [expr {$area + [master_area $master]}]
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    error "$file: no components"
  }
  return $area
}

proc def_die_area {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x1 y1 x2 y2]} {
    error "$file: no DIEAREA"
  }
  return [list $x1 $y1 $x2 $y2]
}

foreach name {CHECK_DEF CHECK_FLOORPLAN_DEF LAYOUT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name must name a readable file"
  }
}
read_physical_views
read_def $::env(CHECK_DEF)
read_timing_views
read_constraints $::env(LAYOUT_SDC)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Utilization at the floorplan
set problems {}
set floorplan_area [def_component_area $::env(CHECK_FLOORPLAN_DEF)]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$floorplan_area / $core_area}]
puts [format "     floorplan utilization %.2f%%, core %.2f x %.2f um" [expr {100 * $utilization}] \
  [um [$core dx]] [um [$core dy]]]
# A later release keeps the released outline, so its utilization is what
# its netlist gives, and the die must be the released one instead
if {$outline_from_lef ne ""} {
  set stream [open $outline_from_lef]
  set found [regexp {\n\s*SIZE ([\d.]+) BY ([\d.]+) ;} [read $stream] -> released_width released_height]
  close $stream
  if {!$found} {
    lappend problems "$outline_from_lef gives no SIZE"
  } elseif {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [dbu $released_width]
            || [$die yMax] != [dbu $released_height]} {
    lappend problems [format "die %.2f x %.2f um, released %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
      $released_width $released_height]
  }
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend problems [format "utilization %.4f, planned %.2f within %.3f" $utilization $target_utilization $utilization_tolerance]
}
if {[def_die_area $::env(CHECK_FLOORPLAN_DEF)] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  lappend problems "the die differs from the floorplan's"
}
set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "     die %.2f x %.2f um, %.0f um2, height over width %.4f" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] $aspect]
if {abs($aspect - $aspect_ratio) > 0.001} {
  lappend problems [format "die height over width %.4f, planned %.2f" $aspect $aspect_ratio]
}
verdict [expr {$outline_from_lef eq "" ? "utilization at the floorplan" : "outline as released"}] $problems

# Spares beside the planned utilization, which counts none
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    incr spares
  }
}
if {$spares > 0} {
  puts [format "     with %d spare cells of %.0f um2, %.2f%% at the floorplan" $spares $spare_area \
    [expr {100 * ($floorplan_area + $spare_area) / $core_area}]]
}

# SRAM column
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] yMax]]
  }
}
set macros [lsort -integer -decreasing -index 1 $macros]
if {[llength $macros] != 12} {
  lappend problems "[llength $macros] macros, planned 12"
}
set halo [dbu $macro_halo]
set previous ""
set row 0
foreach entry $macros {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set name [$inst getName]
  if {![regexp {g_channel\\?\[(\d+)\\?\]} $name -> channel] || $channel != $row} {
    lappend problems "row $row from the north holds $name"
  }
  set planned [expr {$row % 2 == 0 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $planned} {
    lappend problems "$name is [$inst getOrient], planned $planned"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$core xMax] - [$box xMax] >= [dbu $track_pitch_x] || [$box xMax] > [$core xMax]} {
    lappend problems "$name ends at x [um [$box xMax]], not at the core's east edge"
  }
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name lies outside the core or off the grid at [box_text $box]"
  }
  if {$previous ne ""} {
    set space [expr {[$previous yMin] - [$box yMax]}]
    set wanted [dbu [expr {$row % 2 == 1 ? $channel_height : $back_gap}]]
    if {$space != $wanted} {
      lappend problems [format "%.3f um above %s, planned %.3f" [um $space] $name [um $wanted]]
    }
    if {[$previous xMin] != [$box xMin]} {
      lappend problems "$name is out of line with the column"
    }
  }
  set previous $box
  incr row
}
verdict "SRAM column" $problems

# Keep-outs and blockages
set problems {}
set keep_outs {}
foreach entry $macros {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || [$halo_box xMin] < $halo || [$halo_box yMin] < $halo \
      || [$halo_box xMax] < $halo || [$halo_box yMax] < $halo} {
    lappend problems "[$inst getName] has no keep-out of $macro_halo um"
  }
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
for {set index 1} {$index + 1 < [llength $macros]} {incr index 2} {
  set above [[lindex $macros $index 0] getBBox]
  set below [[lindex $macros [expr {$index + 1}] 0] getBBox]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage x1 y1 x2 y2
    if {$x1 <= [$above xMin] && $x2 >= [$above xMax] && $y1 <= [$below yMax] && $y2 >= [$above yMin]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems [format "no placement blockage over the gap at y %.3f" [um [$below yMax]]]
  }
}
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  foreach keep_out $keep_outs {
    if {[overlaps $box {*}$keep_out]} {
      lappend problems "row [$row_object getName] enters a keep-out at [box_text $box]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area [concat $keep_outs $blockages] {
    if {[overlaps $box {*}$area]} {
      lappend problems "[$inst getName] stands in a keep-out at [box_text $box]"
    }
  }
}
verdict "keep-outs and blockages" $problems

# Channel fences
# Where a release gives the fences their area, each pair's fence reaches
# that far west of its SRAMs' keep-out and holds the pair's wrappers
if {$fence_area > 0} {
  set problems {}
  set extension [fence_extension]
  for {set pair 0} {$pair < 6 && [llength $macros] == 12} {incr pair} {
    set upper [[lindex $macros [expr {2 * $pair}] 0] getBBox]
    set lower [[lindex $macros [expr {2 * $pair + 1}] 0] getBBox]
    set group [$block findGroup "channel_${pair}_wrappers"]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      lappend problems "pair $pair has no fence"
      continue
    }
    set boxes [[$group getRegion] getBoundaries]
    set planned [list [expr {[$upper xMin] - $halo - $extension}] [expr {[$lower yMax] + $halo}] \
      [$upper xMax] [expr {[$upper yMin] - $halo}]]
    set drawn [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {$drawn ne [list $planned]} {
      lappend problems "the fence of pair $pair is [join [lmap box $boxes {box_text $box}] {, }], planned\
        [format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value $planned {um $value}]]"
      continue
    }
    if {[[$group getRegion] getRegionType] ne "EXCLUSIVE"} {
      lappend problems "the fence of pair $pair is not exclusive"
    }
    lassign $planned x1 y1 x2 y2
    set area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    set cells 0.0
    foreach inst [$group getInsts] {
      set cells [expr {$cells + [master_area [$inst getMaster]]}]
    }
    puts [format "     fence of pair %d: %.0f um2, %.1f um west of the keep-out, density %.1f%%" $pair $area \
      [um $extension] [expr {100 * $cells / $area}]]

    # The wrappers stay at the SRAM pins, so the average hides the part
    # between the SRAMs; every placed cell counts there, fenced or not
    set west [expr {[$upper xMin] - $halo}]
    set parts [list "between the SRAMs" [list $west $y1 $x2 $y2] "west of them" [list $x1 $y1 $west $y2]]
    set densities {}
    foreach {name part} $parts {
      lassign $part px1 py1 px2 py2
      set used 0.0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $px1 && $x < $px2 && $y >= $py1 && $y < $py2} {
          set used [expr {$used + [master_area [$inst getMaster]]}]
        }
      }
      lappend densities $name [expr {100 * $used / ([um [expr {$px2 - $px1}]] * [um [expr {$py2 - $py1}]])}]
    }
    puts [format "       %s %.1f%%, %s %.1f%%" {*}$densities]
    if {$area < $fence_area} {
      lappend problems [format "the fence of pair %d holds %.0f um2, planned %.0f" $pair $area $fence_area]
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [regexp {^g_channel\\?\[(\d+)\\?\]\.u_weight_memory\.} [$inst getName] -> channel]
          && $channel / 2 == $pair && [$inst getGroup] ne $group} {
        lappend problems "[$inst getName] is outside the fence of pair $pair"
      }
    }
  }
  verdict "channel fences" $problems
}

# Pin order
set problems {}
set order [read_pin_order $pin_order_file]
set listed {}
foreach {edge name} $order {
  dict set listed $name $edge
}
set along {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $listed $name]} {
    lappend problems "$name is not in the pin order"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend problems "$name has no single pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    lappend problems "$name is on $layer"
  }
  set edge [dict get $listed $name]
  switch $edge {
    west {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
      dict lappend along west [list $name [expr {-([$box yMin] + [$box yMax])}]]
    }
    north {
      set on_edge [expr {[$box yMax] == [$die yMax]}]
      dict lappend along north [list $name [expr {[$box xMin] + [$box xMax]}]]
    }
    east {
      set on_edge [expr {[$box xMax] == [$die xMax]}]
      dict lappend along east [list $name [expr {-([$box yMin] + [$box yMax])}]]
    }
    south {
      set on_edge [expr {[$box yMin] == [$die yMin]}]
      dict lappend along south [list $name [expr {[$box xMin] + [$box xMax]}]]
    }
  }
  if {!$on_edge} {
    lappend problems "$name is not on the $edge edge: [box_text $box]"
  }
  dict unset listed $name
}
dict for {name edge} $listed {
  lappend problems "$name of the pin order has no port"
}
dict for {edge entries} $along {
  set placed {}
  foreach entry [lsort -integer -index 1 $entries] {
    lappend placed [lindex $entry 0]
  }
  set planned {}
  foreach {planned_edge name} $order {
    if {$planned_edge eq $edge && [lsearch -exact $placed $name] >= 0} {
      lappend planned $name
    }
  }
  for {set index 0} {$index < [llength $planned]} {incr index} {
    if {[lindex $placed $index] ne [lindex $planned $index]} {
      lappend problems "$edge edge: [lindex $placed $index] stands where [lindex $planned $index] belongs"
      break
    }
  }
}
verdict "pins in order" $problems

# Clock pin at its sinks
set problems {}
set bterm [$block findBTerm clk]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
lassign [clock_sink_center clk] sink_x sink_y sinks
set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sink_x)}]
puts [format "     clk pin %.1f um from the centre of its %d sinks along the north edge" [um $offset] $sinks]
if {$pins_from_lef ne ""} {
  verdict "pins as released" [pins_against_lef $pins_from_lef]
} else {
  if {$offset > [dbu $clock_pin_reach]} {
    lappend problems [format "clk stands %.1f um from its sinks' centre, more than %.1f" [um $offset] $clock_pin_reach]
  }
  verdict "clock pin" $problems
}

# Frame registers at the west pins
set problems {}
set registers [registers_by_clock]
set count 0
set worst 0
foreach {edge name} $order {
  if {$edge ne "west"} {
    continue
  }
  set bterm [$block findBTerm $name]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $registers [$inst getName]]
        || !(([$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D")
             || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]))} {
      continue
    }
    incr count
    lassign [inst_center $inst] x y
    set worst [expr {max($worst, abs($y - $pin_y))}]
    if {[[$inst getBBox] xMax] > [$core xMin] + [dbu $west_band_width] || abs($y - $pin_y) > [dbu $frame_register_reach]} {
      lappend problems [format "%s of %s stands at (%.1f %.1f), away from its pin" [$inst getName] $name [um $x] [um $y]]
    }
  }
}
puts [format "     %d frame registers in the west band, the farthest %.1f um from its pin's height" $count [um $worst]]
if {$count < 700} {
  lappend problems "only $count registers at the west pins"
}
verdict "frame registers" $problems

# Units at their planned heights, by their registers
set problems {}
set units {}
foreach inst [$block getInsts] {
  foreach {label pattern} $unit_patterns {
    if {[regexp $pattern [$inst getName]]} {
      dict set units [$inst getName] $label
      break
    }
  }
}
set targets [unit_targets $units]
set sums {}
dict for {name label} $units {
  lassign [inst_center [$block findInst $name]] x y
  dict lappend sums $label $y
}
lassign [macro_column] column_bottom column_top
set lanes [llength [lsearch -all -inline -glob [dict keys $targets] lane_*]]
set per_lane [expr {12 / $lanes}]
dict for {label heights} $sums {
  set centre [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  puts [format "     %-18s %6d registers, centre at y %7.1f um" $label [llength $heights] [um $centre]]
  if {[regexp {^lane_(\d+)$} $label -> lane]} {
    lassign [channel_span [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]] low high
  } elseif {$label in $mid_units} {
    set reach [expr {($column_top - $column_bottom) / 6}]
    set low [expr {[dict get $targets $label] - $reach}]
    set high [expr {[dict get $targets $label] + $reach}]
  } elseif {$label in {ring tap_bist}} {
    set low [expr {[$core yMax] - [$core dy] / 4}]
    set high [$core yMax]
  } else {
    continue
  }
  if {$centre < $low || $centre > $high} {
    lappend problems [format "%s centres at y %.1f um, planned %.1f to %.1f" $label [um $centre] [um $low] [um $high]]
  }
}
verdict "unit placement" $problems

# Chains are followed through buffers and inverters, which the placer's
# repairs may have put into them.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
        continue
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Scan chains
set problems {}
set clocks [registers_by_clock]
set scan_clocks [lsort -unique $scan_chain_clocks]
set chained {}
set lengths {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set clock [lindex $scan_chain_clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      lappend problems "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $flops] == 0} {
      set scan_outputs [lsort -unique [lmap entry $ports {
        expr {[string match scan_out* [lindex $entry 1]] ? [lindex $entry 1] : [continue]}
      }]]
      if {$scan_outputs ne [list "scan_out\[$chain\]"]} {
        lappend problems "chain $chain ends at [expr {$last eq "" ? "scan_in" : [$last getName]}], which drives the scan outputs {$scan_outputs}"
      }
      break
    }
    set inst [lindex $flops 0 1]
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      lappend problems "$name is in chains [dict get $chained $name] and $chain"
      break
    }
    dict set chained $name $chain
    if {![dict exists $clocks $name] || [dict get $clocks $name] ne $clock} {
      lappend problems "$name in chain $chain is not clocked by $clock alone"
    }
    set last $inst
    incr length
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      lappend problems "chain $chain stops at $name, whose Q is open"
      break
    }
    set net [$q getNet]
  }
  if {$last ne "" && [is_first_sync_stage $last $clocks]} {
    lappend problems "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  dict lappend lengths $clock $length
  puts "     chain $chain on $clock: $length flops"
}
dict for {clock counts} $lengths {
  set sorted [lsort -integer $counts]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    lappend problems "chains on $clock are unbalanced: $counts"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $clocks $name]} {
    continue
  }
  set scan [is_scan_master [[$inst getMaster] getName]]
  set clock [dict get $clocks $name]
  if {$clock in $scan_clocks && !$scan} {
    lappend problems "$name on $clock is no scan flop"
  } elseif {$clock ni $scan_clocks && $scan} {
    lappend problems "$name on $clock is a scan flop"
  } elseif {$scan && ![dict exists $chained $name]} {
    lappend problems "scan flop $name is in no chain"
  }
  if {$scan} {
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL" || [net_source [$enable getNet]] ne {port scan_en}} {
      lappend problems "the scan enable of $name does not come from scan_en"
    }
  }
}
verdict "scan chains" $problems

# Signal layers
set problems {}
foreach layer [list $route_layer_low $route_layer_high] {
  if {$layer ni $signal_layers} {
    lappend problems "the flow routes signals on $layer"
  }
}
set stream [open $::env(CHECK_DEF)]
set inside 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set inside 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$inside} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} $line] {
      if {$layer ni $signal_layers} {
        lappend problems "a signal wire on $layer: [string trim $line]"
      }
    }
  }
}
close $stream
verdict "signal layers" $problems

puts "check_placed: $passes passed, [llength $failures] failed"
if {[llength $failures] > 0} {
  exit 1
}
