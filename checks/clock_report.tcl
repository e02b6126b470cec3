# Clock figures of a layout: utilization, skew, insertion delay and the SRAMs' early clock
source [file join [file dirname [file normalize [info script]]] .. flow helpers.tcl]

set lead_corner slow

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SRAM lead window
# Each release names its window. We read it before the long run, so that an
# unset floor or a bound that is no number stops the report at once; an
# empty ceiling leaves the window open above.
proc lead_bound {name open} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock_report: $name is not set"
    exit 1
  }
  set value [string trim $::env($name)]
  if {$value eq "" && $open} {
    return ""
  }
  if {![regexp {^-?([0-9]+(\.[0-9]*)?|\.[0-9]+)$} $value]} {
    puts "FAIL clock_report: $name is '$::env($name)', not a lead in ns"
    exit 1
  }
  return [format %g [scan $value %f]]
}

set lead_min [lead_bound CLOCK_LEAD_MIN 0]
set lead_max [lead_bound CLOCK_LEAD_MAX 1]
if {$lead_max ne "" && $lead_max < $lead_min} {
  puts "FAIL clock_report: the lead window $lead_min to $lead_max ns is empty"
  exit 1
}
if {$lead_max eq ""} {
  set window "at least $lead_min ns"
} else {
  set window "$lead_min to $lead_max ns"
}

# A release may also hold the widest lead at the fast corner, where the
# read capture's hold binds, instead of trusting the slow corner's ceiling
# alone; unset or empty leaves the fast corner unjudged
set lead_fast_max ""
if {[info exists ::env(CLOCK_LEAD_FAST_MAX)]} {
  set lead_fast_max [lead_bound CLOCK_LEAD_FAST_MAX 1]
}

set def_file [environment CLOCK_DEF ""]
set sdc_file [environment CLOCK_SDC constraints/func.sdc]
set work [environment CLOCK_WORK [file dirname [file normalize $def_file]]]
if {$def_file eq "" || ![file readable $def_file]} {
  puts "FAIL clock_report: no readable DEF in CLOCK_DEF"
  exit 1
}

# Design and constraints
load_views
read_def $def_file
read_constraints $sdc_file
set_cmd_units -time ns
set block [ord::get_db_block]

# Parasitics
# A routed layout is extracted with the kit's rules; a placed one gets the
# placement estimate, which sees the unbuilt clock as one long net.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  file mkdir $work
  set spef [file join $work clock_report.spef]
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    puts "FAIL clock_report: extraction wrote no parasitics"
    exit 1
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} else {
  source [file join $::env(FLOW_HOME) $wire_rc_script]
  estimate_parasitics -placement
  set parasitics "estimated from placement, no routing"
}
set_propagated_clock [all_clocks]

# Utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
puts "Clock report of $def_file, $sdc_file, parasitics $parasitics"
puts [format "utilization %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Arrivals
# report_arrival is the one per-corner view of a single pin's arrival; its
# rise line reads "(clk ^) r MIN:MAX f ...".
proc late_rise_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  set latest ""
  foreach {match value} [regexp -all -inline {\^\) r [-\d.]+:([-\d.]+)} $text] {
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# Latency block of a clock's first edge pair, whose min column stands left
# of its max column
proc clock_latency {clock corner} {
  utl::redirectStringBegin
  report_clock_latency -clocks $clock -scenes $corner -digits 3
  set text [utl::redirectStringEnd]
  set figures {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\s*)[-\d.]+\s+network latency (\S+)} $line -> indent pin]} {
      dict set figures [expr {[string length $indent] < 8 ? "earliest_pin" : "latest_pin"}] $pin
    } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} {
      dict set figures low $low
      dict set figures high $high
    } elseif {[regexp {^\s+([-\d.]+) skew$} $line -> skew]} {
      dict set figures skew $skew
      break
    }
  }
  return $figures
}

# report_clock_skew with -clocks fails in this OpenSTA, so we take all
# clocks at once and split the text by clock.
proc clock_skews {corner check} {
  utl::redirectStringBegin
  report_clock_skew -$check -scenes $corner -digits 3
  set text [utl::redirectStringEnd]
  set skews {}
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp "^\\s*(\[-\\d.\]+) $check skew" $line -> value]} {
      dict set skews $clock $value
    }
  }
  return $skews
}

# SRAMs and their wrapper registers
proc clock_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne $clock_gate_master} {
    dict set registers [[sta::sta_to_db_inst $cell] getName] $cell
  }
}
set memories {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
  set name [[sta::sta_to_db_inst $cell] getName]
  set prefix [string range $name 0 [string last . $name]]
  set wrapper_pins {}
  dict for {register register_cell} $registers {
    if {$register ne $name && [string first $prefix $register] == 0} {
      lappend wrapper_pins {*}[clock_pins $register_cell]
    }
  }
  set macro_pins [clock_pins $cell]
  if {[llength $macro_pins] == 0 || [llength $wrapper_pins] == 0} {
    puts "FAIL clock_report: $name has [llength $macro_pins] clock pins and [llength $wrapper_pins] wrapper register clock pins"
    exit 1
  }
  lappend memories [list $name $macro_pins $wrapper_pins]
}
if {[llength $memories] == 0} {
  puts "FAIL clock_report: no $sram_master in the layout"
  exit 1
}
set memories [lsort -dictionary -index 0 $memories]

# Figures by corner
set short {}
set long {}
set long_fast {}
foreach corner {slow fast} {
  puts "\ncorner $corner, rising edges, ns"
  set setup [clock_skews $corner setup]
  set hold [clock_skews $corner hold]
  puts [format "  %-10s %9s %9s %9s %11s %11s  %s" clock earliest latest spread "setup skew" "hold skew" "latest sink"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set figures [clock_latency $clock $corner]
    if {![dict exists $figures low]} {
      puts "FAIL clock_report: no latency of $name at $corner"
      exit 1
    }
    set skews {}
    foreach check [list $setup $hold] {
      if {[dict exists $check $name]} {
        lappend skews [format %.3f [dict get $check $name]]
      } else {
        lappend skews "-"
      }
    }
    puts [format "  %-10s %9.3f %9.3f %9.3f %11s %11s  %s" $name [dict get $figures low] [dict get $figures high] \
      [dict get $figures skew] {*}$skews [dict get $figures latest_pin]]
  }

  # Registers alone, without the SRAMs that are clocked early on purpose
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach cell [all_registers -rise_clock $name -edge_triggered -cells] {
      if {[get_property $cell ref_name] in [list $sram_master $clock_gate_master]} {
        continue
      }
      foreach pin [clock_pins $cell] {
        set arrival [late_rise_arrival $pin $corner]
        if {[string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
      }
    }
    if {[llength $arrivals] == 0} {
      puts "FAIL clock_report: no register arrivals of $name at $corner"
      exit 1
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "  registers of %-8s insertion %.3f to %.3f ns, mean %.3f, skew %.3f, %d clock pins" $name $low $high \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}] [llength $arrivals]]
  }

  puts [format "  SRAM clock against its wrapper registers, late arrivals, window %s at %s" $window $lead_corner]
  puts "  (lead: the earliest register less the latest macro pin, which the floor judges; widest: the latest"
  puts "  register less the earliest macro pin, which the ceiling judges, since the read capture sees it)"
  puts [format "  %-44s %9s %9s %9s %9s" macro macro registers lead widest]
  foreach memory $memories {
    lassign $memory name clock_pins wrapper_pins
    set macro_latest ""
    set macro_earliest ""
    foreach pin $clock_pins {
      set arrival [late_rise_arrival $pin $corner]
      if {$arrival eq ""} {
        puts "FAIL clock_report: no rising arrival at [get_full_name $pin] at $corner"
        exit 1
      }
      if {$macro_latest eq "" || $arrival > $macro_latest} {
        set macro_latest $arrival
      }
      if {$macro_earliest eq "" || $arrival < $macro_earliest} {
        set macro_earliest $arrival
      }
    }
    set registers_earliest ""
    set registers_latest ""
    foreach pin $wrapper_pins {
      set arrival [late_rise_arrival $pin $corner]
      if {$arrival ne "" && ($registers_earliest eq "" || $arrival < $registers_earliest)} {
        set registers_earliest $arrival
      }
      if {$arrival ne "" && ($registers_latest eq "" || $arrival > $registers_latest)} {
        set registers_latest $arrival
      }
    }
    set lead [expr {$registers_earliest - $macro_latest}]
    set widest [expr {$registers_latest - $macro_earliest}]
    set verdict ""
    if {$corner eq $lead_corner} {
      if {$lead < $lead_min} {
        set verdict " short"
        lappend short $name
      } elseif {$lead_max ne "" && $widest > $lead_max} {
        set verdict " long"
        lappend long $name
      } else {
        set verdict " inside"
      }
    } elseif {$lead_fast_max ne ""} {
      if {$widest > $lead_fast_max} {
        set verdict " long"
        lappend long_fast $name
      } else {
        set verdict " inside"
      }
    }
    puts [format "  %-44s %9.3f %9.3f %9.3f %9.3f%s" [string map {\\ {}} $name] $macro_latest $registers_earliest $lead \
      $widest $verdict]
  }
}

# Clock gates: registers behind each, the load and slew of its output,
# and the arrival at its output by corner
proc net_load {net} {
  utl::redirectStringBegin
  report_net -digits 4 [get_full_name $net]
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance: [-\d.]+-([-\d.]+)} $text -> load]} {
    puts "FAIL clock_report: no load of [get_full_name $net]: $text"
    exit 1
  }
  return $load
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
puts [format "\nclock gates (%s): %d" $clock_gate_master [llength $gates]]
puts [format "  %-58s %9s %7s %9s %9s %9s %9s" gate registers buffers "load pF" "slew ns" "slow ns" "fast ns"]
set worst_slew 0.0
set gated 0
set banks 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [string map {\\ {}} [$inst getName]]
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    puts "FAIL clock_report: $name drives nothing"
    exit 1
  }
  set network [clock_network [$output getNet]]
  set pin [get_pins $name/GCLK]
  set slew [get_property $pin slew_max]

  # A spare bank's gate is shut in this mode: its enable is the bank's
  # tie-low, or scan_en's tree with scan_en held low, so the timer holds its
  # output at 0 and it has no arrival
  set enable [net_driver [[$inst findITerm GATE] getNet]]
  if {[sta::pin_sim_logic_value $pin] eq "0" && [string match spare_bank_* $name] && $enable ne ""
      && ([[$enable getMaster] getName] eq "sg13g2_tielo" || [string match "${scan_buffer_prefix}*" [$enable getName]])} {
    incr banks
    puts [format "  %-58s %9d %7d %9.4f %9s   shut: enable on %s" $name [llength [dict get $network sinks]] \
      [llength [dict get $network cells]] [net_load [get_nets -of_objects $pin]] - [$enable getName]]
    continue
  }
  set arrivals {}
  foreach corner {slow fast} {
    set arrival [late_rise_arrival $pin $corner]
    if {$arrival eq ""} {
      puts "FAIL clock_report: no rising arrival at $name/GCLK at $corner"
      exit 1
    }
    lappend arrivals $arrival
  }
  set count [llength [dict get $network sinks]]
  incr gated $count
  set worst_slew [expr {max($worst_slew, $slew)}]
  puts [format "  %-58s %9d %7d %9.4f %9.3f %9.3f %9.3f" $name $count [llength [dict get $network cells]] \
    [net_load [get_nets -of_objects $pin]] $slew {*}$arrivals]
}
puts [format "  %d register clock pins behind %d gates; worst gate output slew %.3f ns; %d spare bank gates shut" \
  $gated [expr {[llength $gates] - $banks}] $worst_slew $banks]

set outside 0
if {[llength $short] > 0} {
  puts [format "\nFAIL clock_report: %d of %d SRAMs are clocked less than %s ns before their wrapper registers at %s" \
    [llength $short] [llength $memories] $lead_min $lead_corner]
  set outside 1
}
if {[llength $long] > 0} {
  puts [format "\nFAIL clock_report: %d of %d SRAMs are clocked more than %s ns before their wrapper registers at %s" \
    [llength $long] [llength $memories] $lead_max $lead_corner]
  set outside 1
}
if {[llength $long_fast] > 0} {
  puts [format "\nFAIL clock_report: %d of %d SRAMs are clocked more than %s ns before their wrapper registers at fast" \
    [llength $long_fast] [llength $memories] $lead_fast_max]
  set outside 1
}
if {$outside} {
  exit 1
}
puts [format "\nPASS clock_report: every SRAM is clocked %s before its wrapper registers at %s" $window $lead_corner]
if {$lead_fast_max ne ""} {
  puts [format "PASS clock_report: no SRAM is clocked more than %s ns before its wrapper registers at fast" $lead_fast_max]
}
