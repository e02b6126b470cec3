# Trim registers against the readback multiplexer: no pin of the
# multiplexer's cone hangs on a trim register's output but through a
# buffer, and the worst setup path from the trims into the NCO increments
source [file join [file dirname [file normalize [info script]]] .. flow helpers.tcl]

foreach name {TRIM_DEF TRIM_SDC TRIM_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL trim_path: $name must name a readable file"
    exit 1
  }
}
load_views
read_def $::env(TRIM_DEF)
read_constraints $::env(TRIM_SDC)
read_spef -corner slow $::env(TRIM_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc register_names {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"
        && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
      lappend found $inst
    }
  }
  return $found
}

set trims [register_names {u_frequency_loop.*trim*}]
set snapshots [register_names {u_trim_readback.snapshot*}]
set increments [register_names {u_nco_bank.inc*}]
foreach {label list} [list trim $trims snapshot $snapshots increment $increments] {
  if {[llength $list] == 0} {
    puts "FAIL trim_path: no $label registers"
    exit 1
  }
}

# The multiplexer's cone: back from the snapshot's data pins through logic,
# to the registers and to the buffers that stand between it and the trims
set cone {}
set pending [lmap inst $snapshots {[$inst findITerm D] getNet}]
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [net_driver $net]
  if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
    continue
  }
  dict set cone [$driver getName] 1
  if {[string match isolation_buffer_* [$driver getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}

set direct 0
set buffered 0
foreach inst $trims {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $cone [[$iterm getInst] getName]]} {
      continue
    }
    if {[string match isolation_buffer_* [[$iterm getInst] getName]]} {
      incr buffered
    } else {
      incr direct
    }
  }
}
puts [format "trim registers %d: %d multiplexer pins on their outputs, %d buffers to the multiplexer" \
  [llength $trims] $direct $buffered]

# The timer's names carry no escapes, so its pins are taken by cell
proc timer_pins {insts pin} {
  set names [lmap inst $insts {string map {\\ {}} [$inst getName]}]
  set pins {}
  foreach cell [get_cells -hierarchical [lmap name $names {regsub -all {[][]} $name ?}]] {
    if {[get_full_name $cell] in $names} {
      foreach object [get_pins -of_objects $cell] {
        if {[get_property $object lib_pin_name] eq $pin} {
          lappend pins $object
        }
      }
    }
  }
  return $pins
}
set from [timer_pins $trims CLK]
set to [timer_pins $increments D]
if {[llength $from] != [llength $trims] || [llength $to] != [llength $increments]} {
  puts "FAIL trim_path: the timer finds [llength $from] trim clock pins and [llength $to] increment data pins"
  exit 1
}
set path [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes slow -group_path_count 1] 0]
if {$path eq ""} {
  puts "FAIL trim_path: no path from the trims to the increments"
  exit 1
}
puts [format "worst trim to increment setup path at slow: %.3f ns, %s to %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -from $from -to $to -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
if {$direct > 0} {
  puts "FAIL trim_path: $direct pins of the readback multiplexer load the trim registers' outputs"
  exit 1
}
puts "PASS trim_path: the readback multiplexer reads every trim register through a buffer"
