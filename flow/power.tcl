# Supply grid and supply pins
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_5_taps
set block [ord::get_db_block]
connect_supplies

# TopMetal1 straps
# The first pair stands the offset inside the core. A release can move the
# pairs so that one ends at the SRAM column's keep-out, the first pair
# still at least the offset inside the core: the rails beside the SRAMs end
# there, and each then has a via near its end.
proc tm1_strap_offset {} {
  if {!$::tm1_at_column} {
    return $::tm1_offset
  }
  set core [[ord::get_db_block] getCoreArea]
  set keep_out [um [expr {[column_west] + [fence_extension] - [$core xMin]}]]
  set offset [expr {$keep_out - 1.5 * $::tm1_width - $::tm1_spacing}]
  return [expr {$offset - floor(($offset - $::tm1_offset) / $::tm1_pitch) * $::tm1_pitch}]
}

# Ring, rails and straps over the core
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset [tm1_strap_offset] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM Metal5 stripes. The SRAM grid keeps less room round each SRAM than
# the rows' keep-out, or the rails beside an SRAM lose their vias up.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE -halo $sram_grid_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_m5_width -spacing $macro_m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Channel mouths
# Every wire between a pair's wrappers and the lanes leaves the channel at
# its west end, and the via stacks from the straps down to the rails take
# a share of each row's tracks there. The stacks at the mouths go; those
# rails draw their current from the straps on either side. A later release
# keeps the one column of stacks nearest each mouth's middle, which halves
# the rails' stretch without vias.
set channels [sram_channels]
set mouth_boxes {}
for {set pair 0} {$pair < 6} {incr pair} {
  set upper [[dict get $channels [expr {2 * $pair}]] getBBox]
  set lower [[dict get $channels [expr {2 * $pair + 1}]] getBBox]
  set x1 [expr {[$upper xMin] - [dbu $macro_halo] - [fence_extension]}]
  lappend mouth_boxes [list $x1 [$lower yMax] [expr {$x1 + [dbu $channel_mouth]}] [$upper yMin]]
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getTopLayer] getName] eq "TopMetal2"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach mouth $mouth_boxes {
        lassign $mouth x1 y1 x2 y2
        if {$mouth_middle_vias && abs($x - ($x1 + $x2) / 2) < [dbu $tm1_pitch] / 2} {
          continue
        }
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "$removed supply vias taken out of the channel mouths"

# Six TopMetal2 pins a rail, two on each of the north, east and south edges.
# East pins carry a TopMetal2 strap out to the edge. North and south ones
# would cross the other rail's ring on TopMetal2, so a TopMetal1 strap runs
# under the ring to the edge and a via array lifts it into the pin.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut_layer [$tech findLayer TopVia2]
set depth [dbu $supply_pin_depth]
set enclosure [dbu $supply_via_enclosure]

proc nearest_straps {net layer vertical targets} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [$box getTechLayer] ne $layer} {
        continue
      }
      lappend straps $box
    }
  }
  set chosen {}
  foreach target $targets {
    set best ""
    foreach box $straps {
      set center [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($center - $target)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    lappend chosen $best
  }
  return $chosen
}

proc pin_via {block width height} {
  global tm1 tm2 cut_layer enclosure
  set cut [$cut_layer getWidth]
  set space [$cut_layer getSpacing]
  set columns [expr {($width - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
  set name supply_pin_via_${columns}x${rows}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $tm1
  $params setCutLayer $cut_layer
  $params setTopLayer $tm2
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
  set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

set pin_report [open [report_file 2_6_supply_pins.rpt] w]
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set swire [odb::dbSWire_create $net ROUTED]
  set pins {}

  set thirds_x [list [expr {[$core xMin] + [$core dx] / 3}] [expr {[$core xMin] + 2 * [$core dx] / 3}]]
  foreach strap [nearest_straps $net $tm1 1 $thirds_x] {
    set x1 [$strap xMin]
    set x2 [$strap xMax]
    odb::dbSBox_create $swire $tm1 $x1 [$strap yMax] $x2 [$die yMax] STRIPE
    odb::dbSBox_create $swire $tm1 $x1 [$die yMin] $x2 [$strap yMin] STRIPE
    lappend pins north $x1 [expr {[$die yMax] - $depth}] $x2 [$die yMax]
    lappend pins south $x1 [$die yMin] $x2 [expr {[$die yMin] + $depth}]
  }
  set thirds_y [list [expr {[$core yMin] + [$core dy] / 3}] [expr {[$core yMin] + 2 * [$core dy] / 3}]]
  foreach strap [nearest_straps $net $tm2 0 $thirds_y] {
    lappend pins east [$strap xMax] [$strap yMin] [$die xMax] [$strap yMax]
  }

  foreach {edge x1 y1 x2 y2} $pins {
    odb::dbSBox_create $swire $tm2 $x1 $y1 $x2 $y2 STRIPE
    if {$edge ne "east"} {
      set via [pin_via $block [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    set line [format "%s %-5s TopMetal2 (%.2f %.2f) (%.2f %.2f)" $net_name $edge [um $x1] [um $y1] [um $x2] [um $y2]]
    puts $line
    puts $pin_report $line
  }
}
close $pin_report

# Wide TopMetal2 lines side by side (TM2.bR), rings, straps and pins alike
set wide {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && min([$box dx], [$box dy]) > [dbu $wide_tm2_width]} {
        lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set too_close 0
foreach first $wide {
  lassign $first ax1 ay1 ax2 ay2
  foreach second $wide {
    lassign $second bx1 by1 bx2 by2
    set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    if {($run_x > [dbu $wide_tm2_run] && $gap_y >= 0 && $gap_y < [dbu $wide_tm2_space])
        || ($run_y > [dbu $wide_tm2_run] && $gap_x >= 0 && $gap_x < [dbu $wide_tm2_space])} {
      incr too_close
    }
  }
}
if {$too_close > 0} {
  error "[expr {$too_close / 2}] pairs of wide TopMetal2 lines stand closer than $wide_tm2_space um"
}

# Supply connectivity
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  error "[llength $missing] supply pins are unconnected, such as [lindex $missing 0]"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# Grid figures
set grid_report [open [report_file 2_6_power.rpt] w]
foreach line [list \
  [format "ring        TopMetal1/TopMetal2 width %.2f spacing %.2f core offset %.2f" $ring_width $ring_spacing $ring_offset] \
  [format "rails       Metal1 width %.2f along the rows" $followpin_width] \
  [format "straps      TopMetal1 vertical width %.2f spacing %.2f pitch %.2f, rail vias %d columns at most" \
    $tm1_width $tm1_spacing $tm1_pitch $rail_via_columns] \
  {*}[expr {$tm1_at_column ? [list [format "straps      TopMetal1 offset %.2f, a pair ending at the SRAM column's keep-out" \
    [tm1_strap_offset]]] : {}}] \
  [format "mouths      no rail vias in the first %.0f um of each SRAM channel, %d taken out" $channel_mouth $removed] \
  [format "straps      TopMetal2 horizontal width %.2f spacing %.2f pitch %.2f" $tm2_width $tm2_spacing $tm2_pitch] \
  [format "SRAM grid   Metal5 horizontal width %.2f spacing %.2f pitch %.2f" $macro_m5_width $macro_m5_spacing $macro_m5_pitch]] {
  puts $line
  puts $grid_report $line
}
close $grid_report

save_stage 2_6_power
