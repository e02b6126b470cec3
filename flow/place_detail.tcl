# Legal placement
source [file join [file dirname [info script]] helpers.tcl]

open_stage 3_3_place_global
set block [ord::get_db_block]

# Repair
# The placer's own buffering leaves the long wires between the SRAM wrappers
# and the lanes with slews near 2 ns, so we repair the design rules first
# and then the late paths, still under ideal clocks.
estimate_parasitics -placement
repair_design
repair_timing -setup

# Cells in the SRAM channels
# The placer's and the repairs' cells stand along the wires that they drive,
# some inside a channel or over an SRAM's pin edge. The legalizer would push
# every cell that a channel's fence does not own out of the channel, far
# from its wire, so such a cell joins the fence that it stands in, or the one
# that lies nearest across the SRAM's keep-out.
set fences {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set keep_outs {}
set halo [dbu $macro_halo]
dict for {index sram} [sram_channels] {
  set box [$sram getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set west [column_west]
set joined 0
foreach inst [$block getInsts] {
  lassign [inst_center $inst] x y
  if {$x <= $west || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set location ""
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set exits [list \
        [list [expr {$y - $y1}] [expr {$x - $width / 2}] [expr {$y1 - $height}]] \
        [list [expr {$y2 - $y}] [expr {$x - $width / 2}] $y2] \
        [list [expr {$x - $x1}] [expr {$x1 - $width}] [expr {$y - $height / 2}]] \
        [list [expr {$x2 - $x}] $x2 [expr {$y - $height / 2}]]]
      set location [lrange [lindex [lsort -integer -index 0 $exits] 0] 1 2]
      lassign $location left bottom
      set x [expr {$left + $width / 2}]
      set y [expr {$bottom + $height / 2}]
      break
    }
  }
  foreach fence $fences {
    lassign $fence group x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      if {$location ne ""} {
        $inst setLocation {*}$location
      }
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "$joined placed and repair cells joined the fences of the SRAM channels"

detailed_placement
check_placement -verbose

# Version pairs beside their readers
# The pair of each version bit stands beside its capture register from the
# first placement on, but the gate that reads the pair may also read far
# registers, and the placer can pull it away. A release can move each pair
# next to that gate once the repairs have placed it; the spare table then
# takes the pairs' new places.
proc tie_readers {ties} {
  set readers {}
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          lappend readers [$load getInst]
        }
      }
    }
  }
  return $readers
}

proc pair_together {ties} {
  lassign $ties high low
  lassign [$high getLocation] high_x high_y
  lassign [$low getLocation] low_x low_y
  return [expr {$high_y == $low_y && abs($high_x - $low_x) <= [dbu 4.0]}]
}

# A free stretch of one row near the reader for both ties, as {x y orient}
# nearest the reader first, or an empty list. Only empty sites count, so
# that no other cell has to move.
proc pair_slot {ties reader reach} {
  set block [ord::get_db_block]
  lassign [inst_center $reader] reader_x reader_y
  set width 0
  foreach tie $ties {
    set width [expr {$width + [[$tie getMaster] getWidth]}]
  }
  set window [dbu [expr {$reach + 10.0}]]
  set taken {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $ties $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? [dbu $::macro_halo] : 0}]
    if {[$box xMax] + $halo > $reader_x - $window && [$box xMin] - $halo < $reader_x + $window
        && [$box yMax] + $halo > $reader_y - $window && [$box yMin] - $halo < $reader_y + $window} {
      lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {abs(($y + [$box dy] / 2) - $reader_y) > [dbu $reach]} {
      continue
    }
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set first [expr {max([$box xMin], $origin_x + (($reader_x - [dbu $reach] - $origin_x) / $site) * $site)}]
    for {set x $first} {$x + $width <= [$box xMax] && $x <= $reader_x + [dbu $reach]} {incr x $site} {
      set free 1
      foreach box_taken $taken {
        lassign $box_taken x1 y1 x2 y2
        if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + [$box dy] > $y1} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {hypot($x + $width / 2 - $reader_x, $y + [$box dy] / 2 - $reader_y)}]
      if {$distance > [dbu [expr {$reach - 1.0}]]} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y [$row getOrient]]
      }
    }
  }
  return [lrange $best 1 end]
}

if {$version_pairs_to_readers} {
  set pairs {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set ties [lmap half {u_high u_low} {$block findInst [format $version_cell_name $bit $half]}]
    set readers [tie_readers $ties]
    if {[llength $readers] != 1} {
      error "version bit $bit has [llength $readers] readers, not one"
    }
    lassign [inst_center [lindex $readers 0]] x y
    foreach tie $ties {
      $tie setPlacementStatus PLACED
      $tie setLocation [expr {$x - [[$tie getMaster] getWidth]}] [expr {$y - [[$tie getMaster] getHeight] / 2}]
    }
    lappend pairs $bit $ties [lindex $readers 0]
  }
  detailed_placement
  check_placement -verbose

  # The legalizer may set the two ties of a pair in different rows, where
  # a metal-only change can no longer swap them locally. Such a pair moves
  # to the nearest empty stretch of one row within the reach of its reader,
  # so that no other cell moves.
  foreach {bit ties reader} $pairs {
    if {[pair_together $ties]} {
      continue
    }
    set slot [pair_slot $ties $reader $version_reader_reach]
    if {$slot eq ""} {
      error "version bit $bit: no empty stretch for the pair within $version_reader_reach um of its reader"
    }
    lassign $slot x y orient
    foreach tie $ties {
      $tie setOrient $orient
      $tie setLocation $x $y
      set x [expr {$x + [[$tie getMaster] getWidth]}]
    }
    if {![pair_together $ties]} {
      error "version bit $bit: the ties stand apart in their new row"
    }
    puts "version bit $bit: pair set side by side again in an empty stretch of a row"
  }
  check_placement -verbose

  set table_lines {}
  foreach {bit ties reader} $pairs {
    lassign [inst_center $reader] reader_x reader_y
    foreach tie $ties {
      $tie setPlacementStatus FIRM
      lassign [inst_center $tie] x y
      set distance [expr {hypot($x - $reader_x, $y - $reader_y) / [dbu 1]}]
      if {$distance > $version_reader_reach} {
        error [format "version bit %d: %s stands %.1f um from its reader %s" $bit [$tie getName] $distance \
          [$reader getName]]
      }
      lassign [$tie getLocation] left bottom
      set orient [string map {R0 N MX FS MY FN R180 S} [$tie getOrient]]
      lappend table_lines [format "version\t%d\t%s\t%s\t%.2f\t%.2f\t%s" $bit [$tie getName] \
        [[$tie getMaster] getName] [um $left] [um $bottom] $orient]
    }
    puts [format "version bit %d: pair moved beside its reader %s" $bit [$reader getName]]
  }

  # The spare table of the first placement, with the pairs' new places
  set table_file [report_file spares.tsv]
  set stream [open $table_file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set kept [lsearch -all -inline -not -regexp $lines {^version\t}]
  if {[llength $lines] - [llength $kept] != 8} {
    error "the spare table holds [expr {[llength $lines] - [llength $kept]}] version cells, not 8"
  }
  set stream [open $table_file w]
  puts $stream [join [concat $kept $table_lines] "\n"]
  close $stream
}

# Supply connections
connect_supplies
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  error "[llength $missing] supply pins are unconnected, such as [lindex $missing 0]"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Placed utilization
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open [report_file 3_4_place_detail.rpt] w]
set line [format "placed utilization %.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $line
puts $summary $line

# SRAM channel density
set channels [sram_channels]
for {set pair 0} {$pair < 6} {incr pair} {
  set upper [[dict get $channels [expr {2 * $pair}]] getBBox]
  set lower [[dict get $channels [expr {2 * $pair + 1}]] getBBox]
  set x1 [$upper xMin]
  set x2 [$upper xMax]
  set y1 [$lower yMax]
  set y2 [$upper yMin]
  set area 0.0
  set wrapper_cells 0
  set wrapper_inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_center $inst] x y
    set inside [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
    if {$inside} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    if {[regexp {^g_channel\\?\[(\d+)\\?\]\.u_weight_memory\.} [$inst getName] -> channel] \
        && $channel / 2 == $pair} {
      incr wrapper_cells
      incr wrapper_inside $inside
    }
  }
  set usable [expr {[um [expr {$x2 - $x1}]] * ([um [expr {$y2 - $y1}]] - 2 * $macro_halo)}]
  set line [format "channel of SRAMs %d and %d: density %.1f%%, %d of %d wrapper registers inside" \
    [expr {2 * $pair}] [expr {2 * $pair + 1}] [expr {100 * $area / $usable}] $wrapper_inside $wrapper_cells]
  puts $line
  puts $summary $line
}

# Fence density
# Where the fences reach west of the SRAMs, each fence's cells over its area
if {$fence_area > 0} {
  foreach fence [channel_fences] {
    lassign $fence group x1 y1 x2 y2
    set area 0.0
    set members 0
    foreach inst [$group getInsts] {
      set area [expr {$area + [master_area [$inst getMaster]]}]
      incr members
    }
    set line [format "fence %s: %d cells of %.0f um2 in %.0f um2, density %.1f%%, %.1f um west of the SRAMs' keep-out" \
      [$group getName] $members $area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}] \
      [expr {100 * $area / ([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]])}] [um [fence_extension]]]
    puts $line
    puts $summary $line
  }
}
close $summary

save_stage 3_4_place_detail
