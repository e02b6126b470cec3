# Shared layout procedures

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# Views and steps
proc read_physical_views {} {
  set_thread_count $::threads
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
}

proc read_timing_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_views {} {
  read_physical_views
  read_timing_views
}

proc layout_file {name extension} {
  return [file join $::env(LAYOUT_DIR) $name.$extension]
}

# A warning while the constraints are read means that some name matched
# nothing or a command was dropped, so we stop there rather than time less.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning).*$} $log]
  if {[llength $warnings] > 0} {
    error "$sdc: [llength $warnings] warnings, for names that match nothing or commands dropped"
  }
}

# Untimed endpoints, unclocked registers, loops and stray generated clocks
# stop the flow. Ports without a delay are only listed, since an asynchronous
# input may be bounded by set_max_delay alone.
proc check_constraint_gaps {} {
  check_setup -verbose -no_input_delay -no_output_delay
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set gaps [utl::redirectStringEnd]
  puts -nonewline $gaps
  if {[regexp -line {^(\[WARNING|Warning)} $gaps]} {
    error "the constraints leave endpoints or clock pins untimed"
  }
}

proc open_stage {name} {
  load_views
  read_db [layout_file $name odb]
  read_constraints $::env(LAYOUT_SDC)
  source [file join $::env(FLOW_HOME) $::wire_rc_script]
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::route_layer_low-$::route_layer_high
  }
}

proc save_stage {name} {
  write_db [layout_file $name odb]
  write_def [layout_file $name def]
  write_verilog [layout_file $name v]
}

proc report_file {name} {
  set folder [file join $::env(LAYOUT_DIR) reports]
  file mkdir $folder
  return [file join $folder $name]
}

# Unit conversions
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_down {value origin pitch} {
  return [expr {$origin + int(floor(double($value - $origin) / $pitch)) * $pitch}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Supply connections
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

proc unconnected_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $missing
}

# Pin order: lines of "EDGE NAME" or "EDGE BUS[FIRST:LAST]", in order
# along the edge (west from north to south, north from west to east)
proc read_pin_order {file} {
  set order {}
  set stream [open $file]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || [lindex $line 0] ni {west north east south}} {
      close $stream
      error "$file:$number: cannot read '$line'"
    }
    lassign $line edge pins
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pins -> bus first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {1} {incr bit $step} {
        lappend order $edge "$bus\[$bit\]"
        if {$bit == $last} {
          break
        }
      }
    } else {
      lappend order $edge $pins
    }
  }
  close $stream
  return $order
}

# SRAMs by channel
proc sram_channels {} {
  set channels {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
      error "SRAM [$inst getName] names no channel"
    }
    dict set channels $channel $inst
  }
  return $channels
}

# SRAM column span
proc macro_column {} {
  set core [[ord::get_db_block] getCoreArea]
  set height [[[ord::get_db] findMaster $::sram_master] getHeight]
  set column [expr {12 * $height + 6 * [dbu $::channel_height] + 5 * [dbu $::back_gap]}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set top [snap_down [expr {([$core yMin] + [$core yMax] + $column) / 2}] 0 $grid]
  return [list [expr {$top - $column}] $top]
}

# West edge of the SRAM keep-outs
proc column_west {} {
  set west [[[ord::get_db_block] getCoreArea] xMax]
  dict for {index sram} [sram_channels] {
    set west [expr {min($west, [[$sram getBBox] xMin] - [dbu $::macro_halo])}]
  }
  return $west
}

# Registers by clock
proc registers_by_clock {} {
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -rise_clock $name -edge_triggered -cells] {
      dict lappend clocks [[sta::sta_to_db_inst $cell] getName] $name
    }
    foreach cell [all_registers -fall_clock $name -edge_triggered -cells] {
      dict lappend clocks [[sta::sta_to_db_inst $cell] getName] "$name/fall"
    }
  }
  return $clocks
}

proc is_scan_master {name} {
  foreach {plain scan} $::scan_twins {
    if {$name eq $scan} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# First signal input of a cell
proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Cell that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Net driver through repeaters
proc net_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list inst $inst]
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return {none {}}
    }
    set net $next
  }
  return {none {}}
}

# The first stage of a synchronizer takes its data from a port, a constant or
# a register of another clock. A chain must not end there, since the scan
# output would then carry the crossing.
proc is_first_sync_stage {inst clocks} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 1
  }
  lassign [net_source [$data getNet]] kind source
  if {$kind ne "inst"} {
    return 1
  }
  set signal_inputs 0
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      incr signal_inputs
    }
  }
  if {$signal_inputs == 0} {
    return 1
  }
  set name [$inst getName]
  set source_name [$source getName]
  if {[dict exists $clocks $source_name]} {
    return [expr {[dict get $clocks $source_name] ne [dict get $clocks $name]}]
  }
  return 0
}

# Serpentine strip order
proc strip_order {items} {
  set keyed {}
  set strip [dbu $::scan_strip_width]
  foreach item $items {
    lassign $item object x y
    set column [expr {$x / $strip}]
    set height [expr {$column % 2 == 0 ? -$y : $y}]
    lappend keyed [list $column $height $x $object]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach entry $sorted {
    lappend order [lindex $entry 3]
  }
  return $order
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
