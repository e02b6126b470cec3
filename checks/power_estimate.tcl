# Power estimate of a layout from the workload's activity over the frames, fast corner
source [file join [file dirname [file normalize [info script]]] .. flow helpers.tcl]

set started [clock seconds]
set corner fast
set least_annotated 0.90
set total_tolerance 0.001
set clock_tolerance 0.001

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL power_estimate: $message"
  exit 1
}

set def_file [environment ESTIMATE_DEF ""]
set layout_name [environment ESTIMATE_NAME $def_file]
set saif_file [environment ESTIMATE_SAIF ""]
set run_log [environment ESTIMATE_RUN_LOG ""]
set sdc_file [environment ESTIMATE_SDC constraints/func.sdc]
set scope [environment ESTIMATE_SCOPE alwar_scc_tb/dut]
set from_ns [environment ESTIMATE_FROM_NS 17000]
set parasitics [environment ESTIMATE_PARASITICS placement]
set work [environment ESTIMATE_WORK [file dirname [file normalize $saif_file]]]
set report [environment ESTIMATE_REPORT [file join $work estimate.txt]]
set times_file [environment ESTIMATE_TIMES ""]
foreach {name file} [list ESTIMATE_DEF $def_file ESTIMATE_SAIF $saif_file ESTIMATE_RUN_LOG $run_log \
    ESTIMATE_SDC $sdc_file] {
  if {$file eq "" || ![file readable $file]} {
    fail "no readable file in $name ('$file')"
  }
}
if {![string is double -strict $from_ns]} {
  fail "ESTIMATE_FROM_NS is no number: '$from_ns'"
}
file mkdir $work

# Window of the dump
set stream [open $run_log]
set log_text [read $stream]
close $stream
if {![regexp -line {^frames_dump: window ([\d.]+) to ([\d.]+) ns$} $log_text -> opened_ns end_ns]} {
  fail "$run_log gives no frames_dump window"
}
if {abs($opened_ns - $from_ns) > 0.001} {
  fail "the dump opened at $opened_ns ns, not at $from_ns ns"
}
if {$end_ns <= $opened_ns} {
  fail "the window $opened_ns to $end_ns ns is empty"
}

# Activity over the window
# The simulator's SAIF counts time from zero whatever the $dumpvars time:
# its DURATION is the end of the run, and every bit's T0 holds the time
# before the window. We write a copy with the origin at the window's start.
# It also counts one toggle for each bit that is high when the dump opens;
# one toggle in the window is too few to change the power, so it stays.
set saif_units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
set window_file [file join $work window.saif]
set clock_path [concat [split $scope /] NET]
set source [open $saif_file]
set target [open $window_file w]
set timescale_ns ""
set duration ""
set offset ""
set path {}
set bits 0
set clock_toggles ""
while {[gets $source line] >= 0} {
  if {[regexp {^(\s*\((\S+) \(T0 )(\d+)(\) .*\(TC (\d+)\)\))$} $line -> head name t0 tail toggles]} {
    if {$offset eq ""} {
      fail "$saif_file: a net before its DURATION"
    }
    set moved [expr {$t0 - $offset}]
    if {$moved < 0} {
      fail "$saif_file: the T0 of $name is shorter than the time before the window"
    }
    if {$name eq "clk" && $path eq $clock_path} {
      set clock_toggles $toggles
    }
    puts $target "$head$moved$tail"
    incr bits
    continue
  }
  if {[regexp {^\s*\(INSTANCE (\S+)$} $line -> name]} {
    lappend path $name
  } elseif {[regexp {^\s*\(NET$} $line]} {
    lappend path NET
  } elseif {[regexp {^\s*\)$} $line]} {
    set path [lrange $path 0 end-1]
  } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)$} $line -> count unit]} {
    if {![dict exists $saif_units $unit]} {
      fail "$saif_file: unknown time unit $unit"
    }
    set timescale_ns [expr {$count * [dict get $saif_units $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    if {$timescale_ns eq ""} {
      fail "$saif_file: DURATION before TIMESCALE"
    }
    set end_units [expr {round($end_ns / $timescale_ns)}]
    if {abs($duration - $end_units) > 1} {
      fail "$saif_file ends at [expr {$duration * $timescale_ns}] ns, the run at $end_ns ns"
    }
    set offset [expr {round($opened_ns / $timescale_ns)}]
    set line "(DURATION [expr {$duration - $offset}])"
  }
  puts $target $line
}
close $source
close $target
if {$duration eq "" || $bits == 0} {
  fail "$saif_file has no DURATION or no nets"
}
set window_ns [expr {($duration - $offset) * $timescale_ns}]

# Design, views and parasitics
read_physical_views
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
if {[string match *.spef $parasitics]} {
  if {![file readable $parasitics]} {
    fail "no readable SPEF $parasitics"
  }
  read_spef $parasitics
  set parasitics_line "from $parasitics"
} elseif {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 estimate
  extract_parasitics -ext_model_file [file join $env(FLOW_HOME) $extraction_rules]
  set spef [file join $work extracted.spef]
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    fail "extraction wrote no parasitics"
  }
  read_spef $spef
  set parasitics_line "extracted from the routed wires"
} elseif {$parasitics eq "placement"} {
  source [file join $env(FLOW_HOME) $wire_rc_script]
  trunk_wire_rc
  estimate_parasitics -placement
  set parasitics_line "estimated from placement"
} else {
  fail "ESTIMATE_PARASITICS is '$parasitics', not placement, extracted or a SPEF file"
}

# Constraints
# Port budgets do not change the power, so the constraints are read without
# the mean clock arrival; the clocks propagate, which gives the clock pins
# their real slew.
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Activity and its coverage
# The timer gives the clock pins ahead of any clock gate their clock's
# activity rather than the SAIF's, so we count those pins as covered.
utl::redirectStringBegin
set failed [catch {read_saif -scope $scope $window_file} message]
set saif_log [utl::redirectStringEnd]
puts -nonewline $saif_log
if {$failed} {
  fail "read_saif: $message"
}
if {![regexp {Annotated (\d+) pin activities} $saif_log -> saif_count]} {
  fail "read_saif gave no count of annotated pins"
}
set origins {}
set uncovered {}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {saif clock} && [llength $uncovered] < 5} {
      lappend uncovered [get_full_name $pin]
    }
  }
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
if {$pins == 0} {
  fail "the layout has no connected signal pins"
}
set covered 0
foreach origin {saif clock} {
  if {[dict exists $origins $origin]} {
    incr covered [dict get $origins $origin]
  }
}
set covered_share [expr {double($covered) / $pins}]
if {$covered_share < $least_annotated} {
  fail [format "the SAIF annotated %d of %d pins (%.1f%%), fewer than %.0f%%; not annotated: %s" $covered $pins \
    [expr {100.0 * $covered_share}] [expr {100.0 * $least_annotated}] [join $uncovered {, }]]
}

# Clock toggles over the window
# The clk port of the SAIF toggles twice a period over the window, or the
# window is not the one the SAIF was taken over. We allow 0.1%, since a
# dump from time zero opens a few edges before the bench starts the clock.
set period [get_property [get_clocks clk] period]
set expected [expr {2.0 * $window_ns / $period}]
if {$clock_toggles eq "" || abs($clock_toggles - $expected) > $clock_tolerance * $expected} {
  fail [format "clk toggles %s times in the SAIF, %.1f expected over the window" \
    [expr {$clock_toggles eq "" ? "no" : $clock_toggles}] $expected]
}

# Groups
# A register is gated when its clock pin is reached from a clock gate's
# output through buffers and inverters alone.
set tree {}
set gated {}
foreach port $clock_ports {
  set network [clock_network [clock_port_net $port]]
  foreach inst [dict get $network cells] {
    if {[is_clock_gate $inst]} {
      foreach iterm [dict get [clock_network [[$inst findITerm GCLK] getNet]] sinks] {
        dict set gated [[$iterm getInst] getName] 1
      }
    } else {
      dict set tree [$inst getName] 1
    }
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set group_names {gated_registers free_registers clock_tree clock_gates srams other_logic}
set group_labels {
  gated_registers "registers behind a clock gate"
  free_registers "registers not behind a clock gate"
  clock_tree "clock tree buffers and inverters"
  clock_gates "clock gates"
  srams "SRAMs"
  other_logic "other logic"
}
foreach group $group_names {
  dict set cells $group 0
  dict set sums $group {0.0 0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  if {[[$db_inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  } elseif {[[$db_inst getMaster] isBlock]} {
    set group srams
  } elseif {[is_clock_gate $db_inst]} {
    set group clock_gates
  } elseif {[dict exists $tree $name]} {
    set group clock_tree
  } elseif {[dict exists $registers $name]} {
    set group [expr {[dict exists $gated $name] ? "gated_registers" : "free_registers"}]
  } else {
    set group other_logic
  }
  dict incr cells $group
  dict set sums $group [lmap sum [dict get $sums $group] part [sta::instance_power $inst $scene] {expr {$sum + $part}}]
}

# Total against the groups
utl::redirectStringBegin
report_power -digits 6
set power_text [utl::redirectStringEnd]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  fail "report_power gave no total: $power_text"
}
set group_total [tcl::mathop::+ {*}[lmap group $group_names {lindex [dict get $sums $group] 3}]]
if {$total <= 0.0 || abs($group_total - $total) > $total_tolerance * $total} {
  fail [format "the groups add up to %.4f mW, the total is %.4f mW" [expr {$group_total * 1e3}] [expr {$total * 1e3}]]
}

# Report
set lines {}
lappend lines "Power estimate of $layout_name"
lappend lines "corner $corner: [join $corner_libs($corner) {, }]"
lappend lines "constraints $sdc_file, clocks propagated; parasitics $parasitics_line"
lappend lines [format "activity %s, scope %s, window %.3f to %.3f ns (%.3f ns)" $saif_file $scope $opened_ns $end_ns \
  $window_ns]
lappend lines [format "clk toggles %d in the SAIF, %.1f expected at %.4f ns" $clock_toggles $expected $period]
lappend lines [format "read_saif annotated %d pins; of the %d connected signal pins %d (%.1f%%, %.0f%% at least) have" \
  $saif_count $pins $covered [expr {100.0 * $covered_share}] [expr {100.0 * $least_annotated}]]
lappend lines "  their activity from the SAIF or their clock: [join [lmap {origin count} $origins {format {%s %d} $origin $count}] {, }]"
if {[llength $uncovered] > 0} {
  lappend lines "  not from either, the first: [join $uncovered {, }]"
}
lappend lines [format "total %.2f mW: internal %.2f, switching %.2f, leakage %.3f" [expr {$total * 1e3}] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
lappend lines ""
lappend lines [format "%-36s %7s %10s %10s %10s %10s %6s" group cells "internal" "switching" "leakage" "total mW" share]
foreach group $group_names {
  lassign [dict get $sums $group] group_internal group_switching group_leakage group_power
  lappend lines [format "%-36s %7d %10.3f %10.3f %10.4f %10.3f %5.1f%%" [dict get $group_labels $group] \
    [dict get $cells $group] [expr {$group_internal * 1e3}] [expr {$group_switching * 1e3}] \
    [expr {$group_leakage * 1e3}] [expr {$group_power * 1e3}] [expr {100.0 * $group_power / $total}]]
}
lappend lines ""
if {$times_file ne "" && [file readable $times_file]} {
  set stream [open $times_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    lappend lines "time of $line"
  }
  close $stream
}
lappend lines "time of power [expr {[clock seconds] - $started}] s"
lappend lines "PASS power_estimate"
file mkdir [file dirname $report]
set stream [open $report w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
