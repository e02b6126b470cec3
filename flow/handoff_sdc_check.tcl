# Read-back of a standalone constraints file on the hand-off netlist
# Only the kit's views, the netlist, the SPEF and the file itself are read,
# as a team without our flow would read them.
source [file join [file dirname [info script]] settings.tcl]

foreach name {CHECK_SDC CHECK_NETLIST CHECK_SPEF CHECK_FIGURES CHECK_REFERENCE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name must name a readable file"
  }
}
set sdc $::env(CHECK_SDC)

set failures {}
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  puts "FAIL $name"
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
  if {[llength $problems] > 10} {
    puts "     and [expr {[llength $problems] - 10}] more"
  }
  lappend failures $name
}

# Messages of one step: an error ends the check, and each warning is a problem
proc quiet_step {label script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$label failed: $message"
  }
  return [regexp -all -inline -line {^(?:\[WARNING|Warning).*$} $log]
}

# Lines that reach outside the file
set problems {}
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string match */opt/signoff* $line]} {
    lappend problems "line $number names /opt/signoff: [string trim $line]"
  } elseif {[regexp {^\s*(source|read_sdc)\M} $line]} {
    lappend problems "line $number reads another file: [string trim $line]"
  }
}
close $stream
if {$number == 0} {
  lappend problems "the file is empty"
}
verdict "nothing read from outside the file" $problems
if {[llength $failures] > 0} {
  exit 1
}

# Netlist, views and constraints
read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
foreach lib $::corner_libs(slow) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design alwar_scc

verdict "constraints read without a warning" [quiet_step "read_sdc $sdc" {read_sdc $sdc}]
verdict "parasitics read without a warning" [quiet_step "read_spef" {read_spef $::env(CHECK_SPEF)}]

# Figures against the session that wrote the file
set stream [open $::env(CHECK_FIGURES)]
set original {}
while {[gets $stream line] >= 0} {
  if {![regexp {^(\w+) (-?[\d.]+)$} $line -> name value]} {
    close $stream
    error "$::env(CHECK_FIGURES): cannot read '$line'"
  }
  dict set original $name $value
}
close $stream
set standalone [dict create clocks [llength [all_clocks]] setup_slack [worst_slack -max] hold_slack [worst_slack -min]]

set problems {}
dict for {name value} $standalone {
  if {![dict exists $original $name]} {
    lappend problems "no $name in $::env(CHECK_FIGURES)"
    continue
  }
  set before [dict get $original $name]
  set limit [expr {$name eq "clocks" ? 0 : 0.001}]
  if {abs($value - $before) > $limit} {
    set digits [expr {$name eq "clocks" ? 0 : 6}]
    lappend problems [format "%s: %.*f here, %.*f where written" $name $digits $value $digits $before]
  }
}
verdict "clocks and slow-corner slack as written (to 1 ps)" $problems
foreach figures [list $standalone $original] label {here "where written"} {
  puts [format "%s: clocks %d, setup slack %.4f ns, hold slack %.4f ns" $label \
    [dict get $figures clocks] [dict get $figures setup_slack] [dict get $figures hold_slack]]
}

# Clocks and case analysis against the release's own constraints
# CHECK_REFERENCE holds those constraints resolved on the same netlist. A
# line of either kind that we cannot read ends the check.
proc constraint_terms {path} {
  set terms {}
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*create_clock\M} $line]} {
      if {![regexp {\s-name\s+(\S+)} $line -> name] || ![regexp {\s-period\s+([\d.]+)} $line -> period]} {
        close $stream
        error "$path line $number: cannot read '$line'"
      }
      lappend terms [format "clock %s period %.4f" $name $period]
    } elseif {[regexp {^\s*set_case_analysis\M} $line]} {
      if {![regexp {^\s*set_case_analysis\s+(\S+)\s+(.+)$} $line -> value objects]} {
        close $stream
        error "$path line $number: cannot read '$line'"
      }
      set pattern {\[get_(pins|ports)\s+(\{[^\}]*\}|[^\s\[\]]+)\]}
      set rest [regsub -all $pattern $objects {}]
      if {![regexp {^[\s\[\]]*(list)?[\s\[\]]*$} $rest] || ![regexp $pattern $objects]} {
        close $stream
        error "$path line $number: cannot read '$line'"
      }
      foreach {match kind names} [regexp -all -inline $pattern $objects] {
        foreach object [string trim $names "{}"] {
          lappend terms "case $value on [string range $kind 0 end-1] $object"
        }
      }
    }
  }
  close $stream
  return [lsort -unique $terms]
}

set reference [constraint_terms $::env(CHECK_REFERENCE)]
set written [constraint_terms $sdc]
set problems {}
if {[llength [lsearch -all -inline $reference "clock *"]] == 0} {
  lappend problems "no clock in the release's constraints $::env(CHECK_REFERENCE)"
}
foreach term $reference {
  if {[lsearch -exact $written $term] < 0} {
    lappend problems "missing: $term"
  }
}
foreach term $written {
  if {[lsearch -exact $reference $term] < 0} {
    lappend problems "not in the release's constraints: $term"
  }
}
verdict "clocks and case analysis as in the release's constraints" $problems
puts [format "release's constraints: %d clocks, %d pins and ports held by case analysis" \
  [llength [lsearch -all -inline $reference "clock *"]] [llength [lsearch -all -inline $reference "case *"]]]

puts "check_handoff_sdc: [expr {[llength $failures] == 0 ? "pass" : "[llength $failures] failed"}]"
if {[llength $failures] > 0} {
  exit 1
}
