# SRAM column along the east edge
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_2_pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set channels [sram_channels]
if {[dict size $channels] != 12} {
  error "expected the SRAMs of twelve channels, found [dict size $channels]"
}

# Six pairs from north to south. The SRAM's pins lie on its south edge, so
# the upper SRAM of a pair stays R0 and the lower one is mirrored (MX), and
# both face the channel between them.
set master [[dict get $channels 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [dbu $channel_height]
set gap [dbu $back_gap]
set halo [dbu $macro_halo]
set x [snap_down [expr {[$core xMax] - $macro_width}] [$core xMin] [dbu $track_pitch_x]]
lassign [macro_column] bottom top
set macro_report [open [report_file 2_3_macros.rpt] w]
for {set pair 0} {$pair < 6} {incr pair} {
  set upper [expr {$top - $macro_height}]
  set lower [expr {$upper - $channel - $macro_height}]
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] y [list $upper $lower] orientation {R0 MX} {
    set inst [dict get $channels $index]
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set line [format "channel %2d  %-40s %-2s  x %8.3f  y %8.3f" $index [$inst getName] $orientation [um $x] [um $y]]
    puts $line
    puts $macro_report $line
  }
  set top [expr {$lower - $gap}]

  # Backs of neighbouring pairs
  if {$pair < 5} {
    create_blockage -region [list [um [expr {$x - $halo}]] [um $top] [um [$core xMax]] [um $lower]]
  }
}

# Keep-out round each SRAM
dict for {index inst} $channels {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The wrappers go into the channel of their pair, next to the SRAM pins
# that they drive and sample. The fence is exclusive, since the placer
# ignores an inclusive one. Where a release gives the fences their area,
# each reaches west of its SRAMs until it holds that area.
set extension [fence_extension]
for {set pair 0} {$pair < 6} {incr pair} {
  set upper [[dict get $channels [expr {2 * $pair}]] getBBox]
  set lower [[dict get $channels [expr {2 * $pair + 1}]] getBBox]
  set region [odb::dbRegion_create $block "channel_$pair"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$upper xMin] - $halo - $extension}] [expr {[$lower yMax] + $halo}] \
    [$upper xMax] [expr {[$upper yMin] - $halo}]
  set group($pair) [odb::dbGroup_create $region "channel_${pair}_wrappers"]
}
set members 0
set pair_of {}
set pending {}
dict for {index inst} $channels {
  dict set pair_of [$inst getName] [expr {$index / 2}]
  lappend pending $inst
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]
      && [regexp {^g_channel\\?\[(\d+)\\?\]\.u_weight_memory\.} [$inst getName] -> index]} {
    $group([expr {$index / 2}]) addInst $inst
    dict set pair_of [$inst getName] [expr {$index / 2}]
    lappend pending $inst
    incr members
  }
}

# Synthesis flattens the wrappers, so their gates keep no wrapper name. A
# gate joins a fence once all its loads stand in that fence, which takes in
# the load enables, the clear muxes and the fanout buffers that serve only
# that pair. Left outside, they would stand at the channel's west end, and
# the registers' wires would run the length of the channel to them and
# back.
proc load_pair {gate pair_of} {
  set inputs 0
  foreach iterm [$gate getITerms] {
    incr inputs [$iterm isInputSignal]
  }
  if {$inputs == 0} {
    return ""
  }
  set pair ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return ""
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[$load getInst] getName]
      if {![dict exists $pair_of $name] || ($pair ne "" && [dict get $pair_of $name] != $pair)} {
        return ""
      }
      set pair [dict get $pair_of $name]
    }
  }
  return $pair
}

set registers [registers_by_clock]
set gates 0
for {set next 0} {$next < [llength $pending]} {incr next} {
  foreach input [[lindex $pending $next] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || [dict exists $pair_of [$driver getName]] || [[$driver getMaster] isBlock]
        || [dict exists $registers [$driver getName]]} {
      continue
    }
    set pair [load_pair $driver $pair_of]
    if {$pair ne ""} {
      $group($pair) addInst $driver
      dict set pair_of [$driver getName] $pair
      lappend pending $driver
      incr gates
    }
  }
}
puts "$members wrapper registers and $gates wrapper gates fenced into the SRAM channels"

# Legal SRAM positions
set boxes {}
dict for {index inst} $channels {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "SRAM of channel $index leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "SRAM of channel $index is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      error "SRAMs of channels $index and $name overlap"
    }
  }
  lappend boxes [list $index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [macro_column] bottom top
set line [format "column x %.3f to %.3f, y %.3f to %.3f, halo %.1f um" [um $x] [um [expr {$x + $macro_width}]] \
  [um $bottom] [um $top] $macro_halo]
puts $line
puts $macro_report $line
if {$extension > 0} {
  set fence [lindex [[$block findRegion channel_0] getBoundaries] 0]
  set line [format "fences x %.3f to %.3f, %.2f um west of the keep-out, %.0f um2 each" [um [$fence xMin]] \
    [um [$fence xMax]] [um $extension] [expr {[um [$fence dx]] * [um [$fence dy]]}]]
  puts $line
  puts $macro_report $line
}
close $macro_report

save_stage 2_3_macros
