# Scan paths through the spare flop banks in one mode, on the sign-off's
# parasitics: every untimed endpoint is a scan input behind a bank flop,
# and in the shift mode, with each bank gate's enable taken off its tie,
# the paths into and out of the banks meet setup and hold
source [file join [file dirname [file normalize [info script]]] .. flow helpers.tcl]

foreach name {BANK_DEF BANK_SDC BANK_SPEF_SLOW BANK_SPEF_FAST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL bank_timing: $name must name a readable file"
    exit 1
  }
}
set mode [file rootname [file tail $::env(BANK_SDC)]]
load_views
read_def $::env(BANK_DEF)
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
read_spef -corner slow $::env(BANK_SPEF_SLOW)
read_spef -corner fast $::env(BANK_SPEF_FAST)
set_propagated_clock [all_clocks]
if {[info exists ::env(BANK_HOLD_MARGIN)]} {
  set_clock_uncertainty -hold $::env(BANK_HOLD_MARGIN) [all_clocks]
}
set block [ord::get_db_block]

set gates {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_bank_\d+_gate$} [$inst getName]]} {
    lappend gates $inst
  } elseif {[regexp {^spare_bank_\d+_flop_\d+$} [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $gates] == 0 || [llength $flops] == 0} {
  puts "FAIL bank_timing: no spare banks"
  exit 1
}

# Scan inputs behind the banks: the chain successors of bank flops,
# through buffers and delay cells
set behind {}
foreach flop $flops {
  set pending [list [[$flop findITerm Q] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set behind [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
}

# Untimed endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::redirectStringEnd]
set untimed {}
set inside 0
foreach line [split $text \n] {
  if {[regexp {unconstrained endpoints} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend untimed $pin
  } elseif {$inside && [string trim $line] ne ""} {
    set inside 0
  }
}
set others {}
foreach pin $untimed {
  if {![dict exists $behind [string map {\\ {}} $pin]] && ![regexp {^spare_bank_\d+_flop_\d+/} $pin]} {
    lappend others $pin
  }
}
puts [format "bank_timing %s: %d untimed endpoints, %d of them inputs of the %d bank flops or scan inputs behind them" \
  $mode [llength $untimed] [expr {[llength $untimed] - [llength $others]}] [llength $flops]]
if {[llength $others] > 0} {
  puts "FAIL bank_timing $mode: untimed endpoints that no bank flop explains: [lrange $others 0 9]"
  exit 1
}
if {$mode ne "shift"} {
  puts "PASS bank_timing $mode"
  exit 0
}

# Shift paths through the banks
# The timer takes a gate whose enable is a tie-low for constant 0 even where
# its test input is held at 1, so the enables leave their ties here.
foreach gate $gates {
  [$gate findITerm GATE] disconnect
}
set into {}
set from {}
foreach flop $flops {
  lappend into [get_pins [$flop getName]/SCD]
  lappend from [get_pins [$flop getName]/CLK]
}
set failures 0
foreach {corner side label} {slow max setup slow min hold fast max setup fast min hold} {
  foreach {way pins} [list into $into from $from] {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 {*}[expr {$way eq "into" ? [list -to $pins] : [list -from $pins]}]]
    if {[llength $paths] == 0} {
      puts "FAIL bank_timing shift: no $label paths $way the bank flops at the $corner corner"
      exit 1
    }
    set worst ""
    set endpoint ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "bank_timing shift: %s %s %d paths %s the bank flops, worst %.3f ns at %s" \
      $corner $label [llength $paths] $way $worst $endpoint]
    if {$worst < 0} {
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "FAIL bank_timing shift: $failures path groups through the banks miss"
  exit 1
}
puts "PASS bank_timing shift"
