# Wrapper registers fixed at the SRAM pins
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_6_power
set block [ord::get_db_block]
set registers [registers_by_clock]
set channels [sram_channels]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc channel_rows {region} {
  set fence [lindex [$region getBoundaries] 0]
  return [box_rows [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
}


# Cells that belong at the pins
# The read-capture register is the flop whose D an A_DOUT pin drives. The
# pins' drivers are registers, or a gate whose whole net goes to the SRAM
# (the enables, which test_mode masks); tie cells stay with the placer.
proc pin_cells {sram registers} {
  set capture {}
  set drivers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set center [pin_center $iterm]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"
            && [dict exists $registers [$inst getName]]} {
          dict lappend capture $inst $center
        }
      }
      continue
    }
    set driver ""
    set outside 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other getInst] ne $sram} {
        incr outside
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    if {[dict exists $registers [$driver getName]]
        || ($outside == 0 && [llength [signal_inputs $driver]] > 0)} {
      dict lappend drivers $driver $center
    }
  }
  return [list $capture $drivers]
}

# Gates that feed a register's D and nothing else, such as its load enable
# and clear mux, which also take its Q back. They stand next to the
# register, so that this loop stays at the pin.
proc input_cone {register registers} {
  set cone {}
  set inputs [list [$register findITerm D]]
  for {set level 0} {$level < 3 && [llength $inputs] > 0} {incr level} {
    set next {}
    foreach input $inputs {
      set net [$input getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock]
          || [dict exists $registers [$driver getName]] || [llength [signal_inputs $driver]] == 0} {
        continue
      }
      lappend cone $driver
      set next [concat $next [signal_inputs $driver]]
    }
    set inputs $next
  }
  return $cone
}

proc mean_center {centers} {
  set sum_x 0
  set sum_y 0
  foreach center $centers {
    lassign $center x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $centers]}] [expr {$sum_y / [llength $centers]}]]
}

# Placement by channel
# The capture registers go first, into the row next to their pins; the
# drivers and then their input gates take the nearest spots that are left.
set report [open [report_file 2_7_pin_registers.rpt] w]
set moved {}
for {set pair 0} {$pair < 6} {incr pair} {
  set group [$block findGroup "channel_${pair}_wrappers"]
  if {$group eq "NULL"} {
    error "the fence of channel $pair is missing"
  }
  set rows [channel_rows [$group getRegion]]
  if {[llength $rows] == 0} {
    error "channel $pair has no rows"
  }
  set order {}
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign [pin_cells [dict get $channels $index] $registers] capture drivers
    if {[dict size $capture] != 32} {
      error "the SRAM of channel $index has [dict size $capture] read-capture registers, not 32"
    }
    dict for {inst centers} $capture {
      lappend order [list 0 $index $inst $centers]
    }
    dict for {inst centers} $drivers {
      lappend order [list 1 $index $inst $centers]
    }
  }
  set order [lsort -integer -index 0 $order]
  for {set next 0} {$next < [llength $order]} {incr next} {
    lassign [lindex $order $next] kind index inst centers
    if {[$inst getGroup] ne $group} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $group addInst $inst
    }
    lassign [mean_center $centers] x y
    set distance [fix_beside rows $inst $x $y]
    dict lappend moved $index [list $kind $distance]
    if {$kind < 2 && [dict exists $registers [$inst getName]]} {
      foreach gate [input_cone $inst $registers] {
        lappend order [list 2 $index $gate [list [inst_center $inst]]]
      }
    }
  }
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set counts {0 0 0}
    set worst {0 0 0}
    foreach entry [dict get $moved $index] {
      lassign $entry kind distance
      lset counts $kind [expr {[lindex $counts $kind] + 1}]
      lset worst $kind [expr {max([lindex $worst $kind], $distance)}]
    }
    set line [format "channel %2d: %3d capture registers within %5.1f um of their pins, %3d pin drivers within %5.1f um, %3d input gates within %5.1f um of their registers" \
      $index [lindex $counts 0] [um [lindex $worst 0]] [lindex $counts 1] [um [lindex $worst 1]] \
      [lindex $counts 2] [um [lindex $worst 2]]]
    puts $line
    puts $report $line
  }
}

# Frame registers at the west pins
# Each register that a west pin loads, or that drives a west pin, stands in
# a band along the west edge level with its pin, so that the 2.9 and 3.3 ns
# port budgets are spent on the parent's side and not on a wire across the
# core.
set core [$block getCoreArea]
set rows [box_rows [$core xMin] [$core yMin] [expr {[$core xMin] + [dbu $west_band_width]}] [$core yMax]]
set frame {}
foreach {edge name} [read_pin_order $pin_order_file] {
  if {$edge ne "west"} {
    continue
  }
  set bterm [$block findBTerm $name]
  set pin_y [expr {([[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin] \
    + [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMax]) / 2}]
  set found 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $registers [$inst getName]]} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D")
        || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend frame [list $pin_y $inst $name]
      incr found
    }
  }
  if {!$found && $name ne "in_valid"} {
    error "no register at the west pin $name"
  }
}
set worst 0
foreach entry [lsort -integer -decreasing -index 0 $frame] {
  lassign $entry pin_y inst name
  set want_x [expr {[$core xMin] + [[$inst getMaster] getWidth] / 2}]
  set cost [fix_beside rows $inst $want_x $pin_y]
  set worst [expr {max($worst, $cost)}]
}
set line [format "frame registers: %d at the west pins, the farthest %.1f um from its place" \
  [llength $frame] [um $worst]]
puts $line
puts $report $line
close $report

save_stage 2_7_pin_registers
