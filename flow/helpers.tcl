# Shared layout procedures

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# Procedures and options of the place-and-route tool's own
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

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

# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, so the constraints are read with ::clock_tree_built set,
# once the wires are estimated that at_mean_arrival times by.
proc open_stage {name {clock_tree 0}} {
  load_views
  read_db [layout_file $name odb]
  if {$clock_tree} {
    source [file join $::env(FLOW_HOME) $::wire_rc_script]
    trunk_wire_rc
    rule_clock_trunks
    estimate_parasitics -placement
    read_tree_constraints
  } else {
    read_constraints $::env(LAYOUT_SDC)
  }
  source [file join $::env(FLOW_HOME) $::wire_rc_script]
  if {$clock_tree} {
    trunk_wire_rc
  }
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::route_layer_low-$::route_layer_high
  }
}

# The clock wire of the estimates: the trunk rule's twice the width on
# Metal3 to Metal5 halves the resistance of a default wire on those
# layers, and the wider wire's area capacitance is about what the doubled
# spacing takes off its coupling, so the capacitance stays.
proc trunk_wire_rc {} {
  set layer_rc {}
  set stream [open [file join $::env(FLOW_HOME) $::wire_rc_script]]
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)} [read $stream]] {
    dict set layer_rc $layer [list $resistance $capacitance]
  }
  close $stream
  set low [lsearch $::signal_layers $::clock_trunk_low]
  set high [lsearch $::signal_layers $::clock_trunk_high]
  set layers [lrange $::signal_layers $low $high]
  foreach layer $layers {
    if {![dict exists $layer_rc $layer]} {
      error "no wire resistance for $layer"
    }
  }
  set resistance [expr {[tcl::mathop::+ {*}[lmap layer $layers {lindex [dict get $layer_rc $layer] 0}]] / [llength $layers] / 2}]
  set capacitance [expr {[tcl::mathop::+ {*}[lmap layer $layers {lindex [dict get $layer_rc $layer] 1}]] / [llength $layers]}]
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  set ::trunk_rc [list $resistance $capacitance]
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

# North pins at an even pitch in the pin order, placed so that clk stands
# as near as it can to clock_x
proc place_north_pins {names clock_x} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [dbu $::north_pin_pitch]
  set clock_index [lsearch -exact $names clk]
  if {$clock_index < 0} {
    error "clk is not among the north pins"
  }
  set span [expr {([llength $names] - 1) * $pitch}]
  set start [expr {$clock_x - $clock_index * $pitch}]
  set start [expr {min(max($start, [$core xMin]), [$core xMax] - $span)}]
  set track [dbu $::track_pitch_x]
  set start [expr {round(double($start) / $track) * $track}]
  set top [um [[$block getDieArea] yMax]]
  set index 0
  foreach name $names {
    set x [um [expr {$start + $index * $pitch}]]
    place_pin -pin_name $name -layer $::pin_layer(north) -location [list $x [expr {$top - $::pin_length / 2}]] \
      -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
    incr index
  }
  return [um [expr {$start + $clock_index * $pitch}]]
}

# Signal pin shapes of a LEF abstract, in database units: name to layer and box
proc lef_pin_boxes {file} {
  set stream [open $file]
  set boxes {}
  set pin ""
  set layer ""
  set shapes {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {[regexp {^PIN (\S+)$} $line -> name]} {
      set pin [string map {\\ {}} $name]
      set shapes {}
      set supply 0
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^USE (POWER|GROUND) ;$} $line]} {
      set supply 1
    } elseif {[regexp {^LAYER (\w+) ;$} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      lappend shapes [list $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    } elseif {[regexp {^END (\S+)$} $line -> name] && [string map {\\ {}} $name] eq $pin} {
      if {!$supply} {
        if {[llength $shapes] != 1} {
          close $stream
          error "$file:$number: pin $pin has [llength $shapes] shapes, not one"
        }
        dict set boxes $pin [lindex $shapes 0]
      }
      set pin ""
    }
  }
  close $stream
  if {[dict size $boxes] == 0} {
    error "$file holds no signal pins"
  }
  return $boxes
}

# Pins that differ from a LEF abstract's shapes, one line each
proc pins_against_lef {file} {
  set boxes [lef_pin_boxes $file]
  set block [ord::get_db_block]
  set lines {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $boxes $name]} {
      lappend lines "$name: not in the abstract"
      continue
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$placed ne [list [dict get $boxes $name]]} {
      lappend lines [format "%s: placed %s, abstract %s" $name $placed [dict get $boxes $name]]
    }
    dict unset boxes $name
  }
  foreach name [dict keys $boxes] {
    lappend lines "$name: in the abstract, not a port"
  }
  return $lines
}

# Centre of a clock's sinks: register clock pins and SRAM clock pins
proc clock_sink_center {port} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [dict get [clock_network [clock_port_net $port]] sinks] {
    lassign [inst_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "$port has no sinks"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# Units of the placement
# Registers keep their unit's name through synthesis and gates do not, so a
# gate takes the unit that most of its neighbours on small nets have.
proc cell_units {} {
  set block [ord::get_db_block]
  set unit {}
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set found ""
    foreach {label pattern} $::unit_patterns {
      if {[regexp $pattern $name]} {
        set found $label
        break
      }
    }
    if {$found ne ""} {
      dict set unit $name $found
    } else {
      dict set open $name 1
    }
  }
  set neighbours {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[llength $members] < 2 || [llength $members] > $::unit_net_limit} {
      continue
    }
    foreach member $members {
      if {[dict exists $open $member]} {
        dict lappend neighbours $member {*}$members
      }
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set found {}
    dict for {name members} $neighbours {
      set votes {}
      foreach member $members {
        if {$member ne $name && [dict exists $unit $member]} {
          dict incr votes [dict get $unit $member]
        }
      }
      if {[dict size $votes] > 0} {
        dict set found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    set unit [dict merge $unit $found]
  }
  return $unit
}

# Row span of a group of SRAM channels, lowest to highest
proc channel_span {first last} {
  set channels [sram_channels]
  set low ""
  set high ""
  for {set index $first} {$index <= $last} {incr index} {
    set box [[dict get $channels $index] getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  return [list $low $high]
}

# Planned height of each guided unit's centre: a lane level with its
# channels, the NCO and CORDIC, reference buffer and frequency loop at the
# middle of the column
proc unit_targets {units} {
  set lanes [llength [lsearch -all -inline -glob [lsort -unique [dict values $units]] lane_*]]
  if {$lanes == 0 || 12 % $lanes != 0} {
    error "$lanes lanes found"
  }
  set per_lane [expr {12 / $lanes}]
  set targets {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [channel_span [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]] low high
    dict set targets lane_$lane [expr {($low + $high) / 2}]
  }
  lassign [macro_column] bottom top
  foreach label $::mid_units {
    dict set targets $label [expr {($bottom + $top) / 2}]
  }
  set core [[ord::get_db_block] getCoreArea]
  foreach label $::north_units {
    dict set targets $label [expr {[$core yMax] - [$core dy] / 8}]
  }
  return $targets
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

# West edge of the SRAM keep-outs, or of the channel fences where a release
# takes them further west
proc column_west {} {
  set west [[[ord::get_db_block] getCoreArea] xMax]
  dict for {index sram} [sram_channels] {
    set west [expr {min($west, [[$sram getBBox] xMin] - [dbu $::macro_halo])}]
  }
  return [expr {$west - [fence_extension]}]
}

# Reach of each channel fence west of its SRAMs' keep-out, in database
# units: none unless a release gives the fences their area, and then what
# that area takes, in whole sites
proc fence_extension {} {
  if {$::fence_area <= 0} {
    return 0
  }
  set master [[ord::get_db] findMaster $::sram_master]
  set height [expr {$::channel_height - 2 * $::macro_halo}]
  set width [expr {$::fence_area / $height - [um [$master getWidth]] - $::macro_halo}]
  return [expr {max(0, int(ceil($width / $::track_pitch_x)) * [dbu $::track_pitch_x])}]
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

# A port meets logic when its net reaches a cell other than a repeater, or
# an output port is driven by one other than a repeater
proc port_meets_logic {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && (![is_repeater $inst]
        || ([$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]))} {
      return 1
    }
  }
  return 0
}

proc check_port_buffers {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$bterm getName] ni $::clock_ports && [port_meets_logic $bterm]} {
      lappend bare [$bterm getName]
    }
  }
  if {[llength $bare] > 0} {
    error "[llength $bare] ports meet logic with no buffer between, such as [lrange $bare 0 4]"
  }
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

# Clock network
# A sink is a register's or an SRAM's clock pin. Trunk nets drive at least
# one cell of the tree (a buffer, an inverter or a clock gate), leaf nets
# only sinks; both are traced from a clock port through the tree cells.
proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_gate_master}]
}

proc clock_tree_cell_output {inst} {
  if {[[$inst getMaster] isBlock] || (![is_clock_gate $inst] && ![is_repeater $inst])} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_network {net} {
  set network [dict create trunks {} leaves {} cells {} sinks {}]
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set kind leaves
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set next [clock_tree_cell_output [$iterm getInst]]
      if {$next eq ""} {
        dict lappend network sinks $iterm
      } else {
        set kind trunks
        dict lappend network cells [$iterm getInst]
        lappend pending $next
      }
    }
    dict lappend network $kind $net
  }
  return $network
}

proc clock_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  return [$bterm getNet]
}

proc clock_trunks {} {
  set trunks {}
  foreach port $::clock_ports {
    foreach net [dict get [clock_network [clock_port_net $port]] trunks] {
      lappend trunks [$net getName]
    }
  }

  # A tap that drives its SRAMs' clock pins itself drives a leaf by the
  # network's count, but its long net is a trunk
  foreach net [[ord::get_db_block] getNets] {
    if {[string match sram_clock_trunk_* [$net getName]] && [lsearch -exact $trunks [$net getName]] < 0} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# Clock pins of one channel's wrapper registers, for the timer; a clock
# gate's own clock pin is no register's
proc wrapper_clock_pins {channel} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]
        || ![regexp {^g_channel\\?\[(\d+)\\?\]\.u_weight_memory\.} [$inst getName] -> index]
        || $index != $channel} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $clock]
    }
  }
  if {[llength $pins] == 0} {
    error "channel $channel has no wrapper registers"
  }
  return $pins
}

# SRAM clock lead: the earliest of the wrapper registers' clock arrivals
# less the latest of the macro's clock pins
proc sram_pin {sram name} {
  return [get_pins [list "[$sram getName]/$name"]]
}

proc sram_clock_lead {channel sram corner} {
  set wrapper [wrapper_clock_pins $channel]
  set earliest [tcl::mathfunc::min {*}[lmap pin $wrapper {clock_arrival $pin $corner}]]
  set latest [tcl::mathfunc::max {*}[lmap name $::sram_clock_pins {clock_arrival [sram_pin $sram $name] $corner}]]
  return [expr {$earliest - $latest}]
}

proc sram_lead_lines {} {
  set lines {}
  foreach channel [lsort -integer [dict keys [sram_channels]]] {
    set sram [dict get [sram_channels] $channel]
    set slow [sram_clock_lead $channel $sram slow]
    set fast [sram_clock_lead $channel $sram fast]
    lappend lines [format "SRAM %d leads its wrapper registers by %.3f ns slow, %.3f ns fast" $channel $slow $fast]
    if {$slow < $::sram_clock_lead} {
      lappend ::short_leads $channel
    }
  }
  return $lines
}

# Figures of each tree: sinks, cells, and the registers' insertion delay
# and skew at both corners; then each clock gate's registers
proc arrival_range {iterms corner} {
  set times [lmap iterm $iterms {clock_arrival [sta::db_to_sta_pin $iterm] $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

proc clock_figures {} {
  set lines {}
  foreach port $::clock_ports {
    set network [clock_network [clock_port_net $port]]
    set registers {}
    set macros 0
    foreach iterm [dict get $network sinks] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      } else {
        lappend registers $iterm
      }
    }
    set buffers 0
    set gates {}
    foreach inst [dict get $network cells] {
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      } else {
        incr buffers
      }
    }
    set line [format "%s: %d register and %d SRAM clock pins, %d buffers and inverters, %d trunk and %d leaf nets" \
      $port [llength $registers] $macros $buffers [llength [dict get $network trunks]] [llength [dict get $network leaves]]]
    foreach corner {slow fast} {
      lassign [arrival_range $registers $corner] first mean last
      append line [format "; %s insertion %.3f to %.3f ns, mean %.3f, skew %.3f" $corner $first $last $mean [expr {$last - $first}]]
    }
    lappend lines $line
    foreach gate $gates {
      set gated [dict get [clock_network [[$gate findITerm GCLK] getNet]] sinks]
      set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
      lassign [arrival_range $gated slow] first mean last
      lappend lines [format "  gate %s: clock at %.3f ns, %d registers at %.3f to %.3f ns, slow" \
        [$gate getName] [clock_arrival $clock_pin slow] [llength $gated] $first $last]
    }
  }
  return $lines
}

# Trunk rule: twice the width and the spacing on the trunk layers, on which
# every trunk is kept. The leaf nets keep the default rule.
proc rule_clock_trunks {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $::clock_trunk_rule] eq "NULL"} {
    set layers $::clock_trunk_low:$::clock_trunk_high
    create_ndr -name $::clock_trunk_rule -width [list $layers *2] -spacing [list $layers *2]
  }
  set trunks [clock_trunks]
  foreach name $trunks {
    assign_ndr -ndr $::clock_trunk_rule -net $name
  }
  trunk_routing_layers [get_nets $trunks]
  return [llength $trunks]
}

# SRAM channel fences
# Behind an exclusive fence the tree builder puts no buffer by the wrapper
# registers, and it rebuilds the ties of the SRAM pins outside the channel,
# hundreds of microns from their pins. So the fences are lifted while the
# tree is built and repaired, and laid again afterwards with the wrapper's
# cells and every other cell that then stands in them; a repair cell that
# a repair took out of its channel stays where it went.
proc channel_fences {} {
  set fences {}
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] ne "NULL"} {
      foreach box [[$group getRegion] getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $fences
}

proc lift_fences {} {
  set lifted {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend lifted [list [$group getName] [$region getName] $boxes [lmap inst [$group getInsts] {$inst getName}]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $lifted
}

proc lay_fences {lifted} {
  set block [ord::get_db_block]
  foreach fence $lifted {
    lassign $fence group_name region_name boxes members
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach name $members {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      lassign [inst_center $inst] x y
      set inside 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set inside [expr {$inside || ($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2)}]
      }
      if {$inside || [regexp {^g_channel\\?\[\d+\\?\]\.u_weight_memory\.} $name]} {
        $group addInst $inst
      }
    }
  }
  set fences [channel_fences]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [inst_center $inst] x y
    foreach fence $fences {
      lassign $fence group x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# A repair puts a new cell on the nearest free sites, which for a cell
# between two SRAMs can lie across a macro, hundreds of microns from its
# net. Each new cell outside the fences whose nets centre in a fence, or in
# the keep-out beside it, moves there and joins the fence, and the
# legalizer finds it a place.
proc gather_new_cells {earlier} {
  set fences [channel_fences]
  set gathered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $earlier [$inst getName]] || [$inst getGroup] ne "NULL"
        || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set box [$other getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set master [$inst getMaster]
    set reach [dbu [expr {2 * $::macro_halo}]]
    foreach fence $fences {
      lassign $fence group x1 y1 x2 y2
      set x [expr {min(max($sum_x / $count, $x1 + [$master getWidth]), $x2 - [$master getWidth])}]
      set y [expr {min(max($sum_y / $count, $y1 + [$master getHeight]), $y2 - [$master getHeight])}]
      if {abs($x - $sum_x / $count) + abs($y - $sum_y / $count) <= $reach} {
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $group addInst $inst
        incr gathered
        break
      }
    }
  }
  return $gathered
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Arrival of a clock's rising edge at a pin at one corner, midway between
# early and late; behind an inverter the pin sees it fall.
proc clock_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\(\w+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no clock arrival at [get_full_name $pin]: $text"
}

# Slack of one side at one corner: the worst, the sum of the misses and
# their count
proc corner_slack {corner side} {
  set checks [expr {$side eq "max" ? "-max_delay -recovery" : "-min_delay -removal"}]
  utl::redirectStringBegin
  report_checks -path_delay $side -scenes $corner -format slack_only
  report_check_types -scenes $corner {*}$checks -violators -format end
  set text [utl::redirectStringEnd]
  set worst ""
  foreach {line group slack} [regexp -all -inline -line {^(\w[\w ]*?)\s+(-?[\d.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side slack at the $corner corner: $text"
  }
  set total 0.0
  set count 0
  foreach {line slack} [regexp -all -inline -line {(-?[\d.]+) \(VIOLATED\)$} $text] {
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

# Timing lines of a stage: setup at the slow corner, hold at both
# Recovery at the slow corner and removal at the fast one, with the worst
# endpoint of each. In the shift mode the resets come from their ports
# through the scan bypass, where only recovery is timed.
proc reset_check_lines {{prefix ""} {required {recovery removal}}} {
  set lines {}
  foreach {side corner label} {max slow recovery min fast removal} {
    set paths [find_timing_paths -path_group {**async_default**} -path_delay $side -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      if {$label in $required} {
        error "no $label check at the $corner corner"
      }
      lappend lines "$prefix$label $corner: no check in this mode"
      continue
    }
    set path [lindex $paths 0]
    lappend lines [format "%s%s %s: worst %.3f ns at %s" $prefix $label $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

proc report_stage_timing {stage} {
  set lines {}
  foreach {corner side label} {slow max setup fast min hold slow min hold} {
    lassign [corner_slack $corner $side] worst total count
    lappend lines [format "%s %s: worst %.3f ns, total %.3f ns over %d ends" $label $corner $worst $total $count]
  }
  set paths [report_file ${stage}_timing.rpt]
  report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $paths
  report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $paths
  report_checks -scenes slow -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $paths
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $paths
  return $lines
}

# Slew, capacitance and fanout misses at the slow corner
proc design_rule_misses {} {
  utl::redirectStringBegin
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set misses [regexp -all -line {\(VIOLATED\)$} $text]
  return "slew, capacitance and fanout misses at the slow corner: $misses"
}

proc write_summary {stage lines} {
  set stream [open [report_file ${stage}.rpt] w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
  if {[info exists ::short_leads] && [llength $::short_leads] > 0} {
    error "SRAMs [lsort -unique -integer $::short_leads] lead their wrapper registers by less than $::sram_clock_lead ns at the slow corner"
  }
}

# Instances by master
# Each instance's master, and the instances whose master differs between two
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_masters {before after} {
  set changed {}
  dict for {name master} $before {
    if {[dict exists $after $name] && [dict get $after $name] ne $master} {
      lappend changed $name
    }
  }
  return $changed
}

proc master_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

proc master_count {counts master} {
  return [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
}

proc delay_cells {counts} {
  set total 0
  dict for {master count} $counts {
    if {[string match *dlygate* $master]} {
      incr total $count
    }
  }
  return $total
}

# Buffers and delay cells added between two counts, by master
proc added_repeaters {before after} {
  set added {}
  dict for {master count} $after {
    set earlier [master_count $before $master]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$count != $earlier && $cell ne "" && [get_property $cell is_buffer]} {
      dict set added $master [expr {$count - $earlier}]
    }
  }
  return $added
}

# Routed design: router markers, antennas, opens and wire
proc routed_figures {stage} {
  utl::redirectStringBegin
  drt::check_drc -output_file [file normalize [report_file ${stage}_drc.rpt]]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp {check_drc: (\d+) violations} $log -> count]} {
    error "the router's checker gave no count: $log"
  }
  set antennas [check_antennas -report_file [report_file ${stage}_antennas.rpt]]
  set opens [wiring_faults]
  utl::redirectStringBegin
  report_wire_length -summary
  set wire [utl::redirectStringEnd]
  set stream [open [report_file ${stage}_wire.rpt] w]
  puts -nonewline $stream $wire
  close $stream
  set diodes [master_count [master_counts] $::antenna_diode]
  return [list "router markers: $count" "antenna violations: $antennas, $diodes diodes in the design" "wiring faults: $opens"]
}

# Extracted wires, and the port budgets measured on them again, as
# sign-off reads the constraints after extraction. The timer sees the
# extraction only once it is read back from a SPEF.
proc extract_routed {stage} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 routed
    set ::extraction_corner routed
  }
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) $::extraction_rules]
  write_spef [layout_file ${stage}_extracted spef]
  read_routed_spef $stage
  read_tree_constraints
}

# The extraction rules are nominal, and sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 at the fast one. A release that
# sets routed_corner_capacitance reads a copy of the wires for each corner
# with that scale; the others read the nominal wires at both.
proc read_routed_spef {stage} {
  set spef [layout_file ${stage}_extracted spef]
  if {[llength $::routed_corner_capacitance] == 0} {
    read_spef $spef
    return
  }
  set stream [open $spef]
  set text [read $stream]
  close $stream
  dict for {corner scale} $::routed_corner_capacitance {
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "$spef: no '*C_UNIT 1 PF' line to scale"
    }
    set corner_spef [layout_file ${stage}_extracted_$corner spef]
    set stream [open $corner_spef w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $corner_spef
  }
}

proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

# Rows inside a box, cut to it
proc box_rows {x1 y1 x2 y2} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set low [expr {max([$box xMin], $origin_x + int(ceil(double($x1 - $origin_x) / $site)) * $site)}]
    set high [expr {min([$box xMax], $origin_x + int(floor(double($x2 - $origin_x) / $site)) * $site)}]
    lappend rows [dict create row $row y $origin_y height [$box dy] low $low high $high \
      site $site origin $origin_x taken {}]
  }
  return $rows
}

# Nearest free spot of a row to the wanted centre, as a left edge, or
# nothing. A gap that fits the cell starts at the wanted place or ends at a
# neighbour, so those are the only candidates.
proc row_spot {row width want_x} {
  set site [dict get $row site]
  set origin [dict get $row origin]
  set first [expr {$origin + round(double($want_x - $width / 2 - $origin) / $site) * $site}]
  set candidates [list $first]
  foreach taken [dict get $row taken] {
    lassign $taken x1 x2
    lappend candidates [expr {$x1 - $width}] $x2
  }
  set best ""
  set best_cost 0
  foreach x $candidates {
    if {$x < [dict get $row low] || $x + $width > [dict get $row high]} {
      continue
    }
    set free 1
    foreach taken [dict get $row taken] {
      lassign $taken x1 x2
      if {$x < $x2 && $x + $width > $x1} {
        set free 0
        break
      }
    }
    set cost [expr {abs($x + $width / 2 - $want_x)}]
    if {$free && ($best eq "" || $cost < $best_cost)} {
      set best $x
      set best_cost $cost
    }
  }
  return $best
}

# Nearest free spot to the wanted centre over the rows, taken for a width,
# as the row's index and the left edge
proc nearest_spot {rows_name width want_x want_y what} {
  upvar $rows_name rows
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set x [row_spot $row $width $want_x]
    if {$x eq ""} {
      continue
    }
    set cost [expr {abs($x + $width / 2 - $want_x) + abs([dict get $row y] + [dict get $row height] / 2 - $want_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $x]
    }
  }
  if {$best eq ""} {
    error "no free row for $what"
  }
  lassign $best cost index x
  set row [lindex $rows $index]
  dict lappend row taken [list $x [expr {$x + $width}]]
  lset rows $index $row
  return [list $index $x $cost]
}

# Fixes a cell on the free spot nearest to the wanted centre
proc fix_beside {rows_name inst want_x want_y} {
  upvar $rows_name rows
  lassign [nearest_spot rows [[$inst getMaster] getWidth] $want_x $want_y [$inst getName]] index x cost
  set row [lindex $rows $index]
  $inst setOrient [[dict get $row row] getOrient]
  $inst setLocation $x [dict get $row y]
  $inst setPlacementStatus FIRM
  return $cost
}

# Spare cells stay dont_touch but for the steps that join their clock,
# reset and scan pins to the trees and chains
proc hold_spares {state} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $state
    }
  }
}

# Mouths of the SRAM channels: the first stretch of each channel's fence
# from the west, where every wire of a pair's wrappers leaves
proc channel_mouth_boxes {} {
  set channels [sram_channels]
  set boxes {}
  for {set pair 0} {$pair < 6} {incr pair} {
    set upper [[dict get $channels [expr {2 * $pair}]] getBBox]
    set lower [[dict get $channels [expr {2 * $pair + 1}]] getBBox]
    set x1 [expr {[$upper xMin] - [dbu $::macro_halo] - [fence_extension]}]
    lappend boxes [list $x1 [$lower yMax] [expr {$x1 + [dbu $::channel_mouth]}] [$upper yMin]]
  }
  return $boxes
}
