# SRAM clock taps on the built tree
source [file join [file dirname [info script]] helpers.tcl]

open_stage 4_1_cts 1
set block [ord::get_db_block]
set channels [sram_channels]
set clock_net [[$block findBTerm clk] getNet]
set before_taps [clock_figures]
set lines [lmap line $before_taps {string cat "before the SRAM taps: " $line}]
set lifted [lift_fences]

# SRAM clock taps
# Each macro's clock comes from a driver at its clock pins, and the two
# drivers of a pair from one tap. The tap hangs at a level of the tree,
# counted from the root along the branch of the wrapper register nearest
# the pair: the deepest level at which both SRAMs lead their wrapper
# registers by the aim at the slow corner. The tap stands
# beside the pin of the tapped net nearest the pair, so that the net gains
# a short stub only, and the long way to the pair is a trunk of its own.
# Nets of the tree above a clock pin, from the leaf up; a tap takes none
# below a clock gate, which would gate the SRAM's clock
proc tree_ancestors {net} {
  set nets {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [clock_tree_cell_output $driver] eq ""} {
      return $nets
    }
    if {[is_clock_gate $driver]} {
      set nets {}
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[signal_input $driver] getNet]
    }
    lappend nets $net
  }
}

proc net_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
}

proc nearest_pin {net x y} {
  set best ""
  set distance 0
  foreach iterm [$net getITerms] {
    if {[string match sram_clock_tap_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [inst_center [$iterm getInst]] pin_x pin_y
    set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $d < $distance} {
      set best [list $pin_x $pin_y]
      set distance $d
    }
  }
  return $best
}

# Buffer inserted before some load pins, renamed plainly, since the names
# that insert_buffer makes carry a number
proc clock_buffer {cell pins x y name net_name} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [um $x] [um $y]] -buffer_name ${name}_ -net_name ${net_name}_]]
  $inst rename $name
  [[$inst findITerm X] getNet] rename $net_name
  return $inst
}

proc sram_driver_place {sram} {
  set sum_x 0
  set sum_y 0
  foreach name $::sram_clock_pins {
    set box [[$sram findITerm $name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $::sram_clock_pins]
  set pin_y [expr {$sum_y / $count}]
  set box [$sram getBBox]
  set offset [dbu [expr {$::macro_halo + 2.0}]]
  set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $offset : [$box yMax] + $offset}]
  return [list [expr {$sum_x / $count}] $y]
}

set taps {}
set branches {}
set tap_inputs {}
for {set pair 0} {$pair < [dict size $channels] / 2} {incr pair} {
  set pair_channels [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set places [lmap channel $pair_channels {sram_driver_place [dict get $channels $channel]}]
  set pair_x [expr {([lindex $places 0 0] + [lindex $places 1 0]) / 2}]
  set pair_y [expr {([lindex $places 0 1] + [lindex $places 1 1]) / 2}]

  set nearest ""
  set distance 0
  foreach channel $pair_channels {
    foreach pin [wrapper_clock_pins $channel] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [inst_center [$iterm getInst]] x y
      set d [expr {abs($x - $pair_x) + abs($y - $pair_y)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $iterm
        set distance $d
      }
    }
  }
  set branch [lreverse [tree_ancestors [$nearest getNet]]]
  dict set branches $pair $branch

  # A release without the drivers lets the tap drive both macros' clock
  # pins over its trunk, a buffer stage less between the tree and the SRAMs
  set loads {}
  foreach channel $pair_channels place $places {
    set sram [dict get $channels $channel]
    foreach name $sram_clock_pins {
      [$sram findITerm $name] connect [lindex $branch 0]
    }
    set pins [lmap name $sram_clock_pins {sram_pin $sram $name}]
    if {$sram_clock_drivers} {
      set driver [clock_buffer $sram_clock_buffer $pins {*}$place sram_clock_driver_$channel sram_clock_$channel]
      lappend loads [sta::db_to_sta_pin [signal_input $driver]]
    } else {
      lappend loads {*}$pins
    }
  }
  set tap [clock_buffer $sram_tap_buffer $loads {*}[nearest_pin [lindex $branch 0] $pair_x $pair_y] \
    sram_clock_tap_$pair sram_clock_trunk_$pair]
  dict set tap_inputs $pair [list $tap [signal_input $tap] $pair_x $pair_y]
}

proc hang_tap {pair level} {
  global branches tap_inputs fanout_limit
  lassign [dict get $tap_inputs $pair] tap input pair_x pair_y
  set net [lindex [dict get $branches $pair] $level]
  if {[$input getNet] eq $net} {
    return 1
  }
  $input disconnect
  if {[net_loads $net] >= $fanout_limit} {
    return 0
  }
  lassign [nearest_pin $net $pair_x $pair_y] x y
  $input connect $net
  tap_place $tap $x $y
  return 1
}

# Taps apart
# Taps of neighbouring pairs on one net stand at the same pin, and the
# legalizer then sets them side by side on one supply rail, whose current
# adds up. A release can keep each tap some rows away from the others
# within a reach along the rows, so that no two share a rail there.
proc tap_crowded {tap x y step reach} {
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $tap || ![string match sram_clock_tap_* [$other getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) < $reach && abs($other_y - $y) < $step} {
      return 1
    }
  }
  return 0
}

proc tap_place {tap x y} {
  set height [[$tap getMaster] getHeight]
  set x [expr {$x - [[$tap getMaster] getWidth] / 2}]
  set y [expr {$y - $height / 2}]
  if {$::sram_tap_rows_apart > 0} {
    set step [expr {$::sram_tap_rows_apart * $height}]
    set reach [dbu $::sram_tap_reach]
    set base $y
    for {set k 1} {[tap_crowded $tap $x $y $step $reach]} {incr k} {
      set y [expr {$base + (($k + 1) / 2) * ($k % 2 ? 1 : -1) * $step}]
    }
  }
  $tap setLocation $x $y
}

# Estimates of the tapped tree
# A tap stands on the pin that it taps and an SRAM's driver in the halo
# until the cells are legalized, and the legalizer's moves changed a leaf's
# estimate by 60 ps in one layout, which the taps' skew bar then caught
# after the climb had passed. A release that legalizes first judges each
# tap's level on legal places.
proc tap_estimate {} {
  if {$::sram_tap_legalize} {
    detailed_placement
  }
  estimate_parasitics -placement
}

# Each pair climbs from the deepest level until both its SRAMs lead by the
# aim, so that no tap hangs higher than its pair needs
dict for {pair branch} $branches {
  set planned ""
  for {set level [expr {[llength $branch] - 1}]} {$level >= $sram_tap_top_level} {incr level -1} {
    if {![hang_tap $pair $level]} {
      continue
    }
    tap_estimate
    set leads [lmap channel [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {sram_clock_lead $channel [dict get $channels $channel] slow}]
    puts [format "SRAMs %d and %d: level %d gives leads %.3f and %.3f ns" [expr {2 * $pair}] [expr {2 * $pair + 1}] \
      $level {*}$leads]
    if {[tcl::mathfunc::min {*}$leads] >= $sram_clock_lead_aim} {
      set planned $level
      break
    }
  }
  if {$planned eq ""} {
    error "no level of the tree gives SRAMs [expr {2 * $pair}] and [expr {2 * $pair + 1}] a lead of $sram_clock_lead_aim ns"
  }
  set input [lindex [dict get $tap_inputs $pair] 1]
  dict set taps $pair [[$input getNet] getName]
  dict set levels $pair $planned
  lappend lines [format "SRAMs %d and %d: tap at tree level %d from the root, on %s, leads %.3f and %.3f ns" \
    [expr {2 * $pair}] [expr {2 * $pair + 1}] $planned [[$input getNet] getName] {*}$leads]
  puts [lindex $lines end]
}

# Taps that add too much skew climb
# A tap slows every register below the tapped net. Where the taps add more
# than the bar, the tap above the latest register climbs a level, which
# spreads its load over more registers and takes it off the late branch,
# until the bar holds or that tap is at the highest level that a release
# allows.
proc register_arrivals {} {
  set registers {}
  foreach iterm [dict get [clock_network [clock_port_net clk]] sinks] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  set latest ""
  set first ""
  set last ""
  foreach iterm $registers {
    set arrival [clock_arrival [sta::db_to_sta_pin $iterm] slow]
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
    if {$last eq "" || $arrival > $last} {
      set last $arrival
      set latest $iterm
    }
  }
  return [list [expr {$last - $first}] $latest]
}

if {![regexp {slow insertion \S+ to \S+ ns, mean \S+, skew (\S+);} [lindex $before_taps 0] -> skew_untapped]} {
  error "no skew in [lindex $before_taps 0]"
}
set planned_levels $levels
for {set round 0} {$round < 2 * [dict size $taps]} {incr round} {
  tap_estimate
  lassign [register_arrivals] skew latest
  puts [format "taps: round %d, registers' skew %.3f ns (untapped %.3f), latest %s" $round $skew $skew_untapped \
    [[$latest getInst] getName]]
  if {$skew - $skew_untapped <= $sram_tap_skew} {
    break
  }
  set above [tree_ancestors [$latest getNet]]
  set climber ""
  foreach net $above {
    dict for {pair name} $taps {
      if {$climber eq "" && [$net getName] eq $name} {
        set climber $pair
      }
    }
  }
  if {$climber eq "" || [dict get $levels $climber] <= $sram_tap_top_level} {
    break
  }
  set level [expr {[dict get $levels $climber] - 1}]
  while {$level >= $sram_tap_top_level && ![hang_tap $climber $level]} {
    incr level -1
  }
  if {$level < $sram_tap_top_level} {
    hang_tap $climber [dict get $levels $climber]
    break
  }
  dict set levels $climber $level
  set name [[[lindex [dict get $tap_inputs $climber] 1] getNet] getName]
  dict set taps $climber $name
  lappend lines [format "SRAMs %d and %d: tap climbs to level %d, on %s, for %.3f ns of added skew" \
    [expr {2 * $climber}] [expr {2 * $climber + 1}] $level $name [expr {$skew - $skew_untapped}]]
  puts [lindex $lines end]
}

# Search where the climb fails
# Climbing can take a tap onto a net whose registers then run late. Where
# the taps still add more than the bar, each pair in turn takes the level,
# from the root down to the one it planned, that leaves the least skew,
# until a round changes nothing.
tap_estimate
lassign [register_arrivals] best_skew
if {$best_skew - $skew_untapped > $sram_tap_skew} {
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {pair planned} $planned_levels {
      set current [dict get $levels $pair]
      set best_level $current
      for {set level $sram_tap_top_level} {$level <= $planned} {incr level} {
        if {$level == $current || ![hang_tap $pair $level]} {
          continue
        }
        tap_estimate
        lassign [register_arrivals] skew
        if {$skew < $best_skew - 0.001} {
          set best_skew $skew
          set best_level $level
        }
      }
      hang_tap $pair $best_level
      if {$best_level != $current} {
        set changed 1
        dict set levels $pair $best_level
        set name [[[lindex [dict get $tap_inputs $pair] 1] getNet] getName]
        dict set taps $pair $name
        lappend lines [format "SRAMs %d and %d: tap moves to level %d, on %s, for %.3f ns of added skew" \
          [expr {2 * $pair}] [expr {2 * $pair + 1}] $best_level $name [expr {$best_skew - $skew_untapped}]]
        puts [lindex $lines end]
      }
    }
    if {!$changed || $best_skew - $skew_untapped <= $sram_tap_skew} {
      break
    }
  }
}

# Legal places
set joined [lay_fences $lifted]
puts "$joined tap cells joined the fences of the SRAM channels"
detailed_placement
check_placement -verbose
set trunks [rule_clock_trunks]
estimate_parasitics -placement
read_tree_constraints

# Tree figures
# The taps load the tapped nets and slow the registers below them, so the
# registers' skew is measured again, and what the taps add must stay small.
set after_taps [clock_figures]
lappend lines {*}$after_taps
set skews {}
foreach line [list [lindex $before_taps 0] [lindex $after_taps 0]] {
  if {![regexp {slow insertion \S+ to \S+ ns, mean \S+, skew (\S+);} $line -> skew]} {
    error "no skew in $line"
  }
  lappend skews $skew
}
lassign $skews skew_before skew_after
lappend lines [format "the SRAM taps take the clk registers' skew from %.3f to %.3f ns at the slow corner" $skew_before $skew_after]
lappend lines "$trunks trunk nets with the rule $clock_trunk_rule on $clock_trunk_low to $clock_trunk_high"
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 4_2_sram_taps]
write_summary 4_2_sram_taps $lines
if {$skew_after - $skew_before > $sram_tap_skew} {
  error [format "the SRAM taps add %.3f ns to the clk registers' skew, over %.3f ns" \
    [expr {$skew_after - $skew_before}] $sram_tap_skew]
}

save_stage 4_2_sram_taps
