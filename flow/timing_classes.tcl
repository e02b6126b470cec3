# Setup slack of a placed or routed stage by path class and by unit, slow corner
source [file join [file dirname [info script]] helpers.tcl]

set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "3_4_place_detail"}]
set clock_tree [expr {[info exists ::env(CLASS_CLOCK_TREE)] ? $::env(CLASS_CLOCK_TREE) : 0}]
set window [expr {[info exists ::env(CLASS_WINDOW)] ? $::env(CLASS_WINDOW) : 0.6}]
set limit [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 20000}]

open_stage $stage $clock_tree
if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Path classes
# The first class whose start and end patterns both match takes a path.
# Names are matched without the escapes of their brackets.
set classes {
  sram_read          {u_sram/}                        {.}
  sram_write         {.}                              {u_sram/}
  trim_to_increment  {^u_frequency_loop\..*trim}      {^u_nco_bank\.inc}
  sample_hold        {.}                              {u_lms_lane\.sample_hold}
  token              {sel_channel|\.token}            {.}
  lane_to_wrapper    {^g_lane\[}                      {^g_channel\[}
  bist               {^u_memory_bist\.}               {.}
  bist               {.}                              {^u_memory_bist\.}
  frame_input        {^in_}                           {.}
  frame_output       {.}                              {^out_}
  input_port         {^[^/.]+$}                       {.}
  output_port        {.}                              {^[^/.]+$}
  nco_cordic         {^u_nco_bank\.}                  {^u_nco_bank\.}
  lane               {^g_lane\[}                      {^g_lane\[}
  other              {.}                              {.}
}

proc path_class {start end} {
  foreach {name start_pattern end_pattern} $::classes {
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      return $name
    }
  }
  return other
}

proc path_unit {end} {
  foreach {unit pattern} $::unit_patterns {
    if {[regexp -- $pattern $end]} {
      return $unit
    }
  }
  if {[regexp {^[^/.]+$} $end]} {
    return ports
  }
  return other
}

# Endpoints within the window
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
if {[llength $paths] >= $limit} {
  puts "FAIL timing_classes: $limit endpoints within $window ns, the report would be cut"
  exit 1
}
array set count {}
array set failing {}
array set worst {}
array set total {}
array set example {}
foreach path $paths {
  set slack [expr {[$path slack] * 1e9}]
  set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  foreach key [list "class [path_class $start $end]" "unit [path_unit $end]"] {
    if {![info exists count($key)]} {
      set count($key) 0
      set failing($key) 0
      set total($key) 0.0
      set worst($key) $slack
      set example($key) "$start -> $end"
    }
    incr count($key)
    if {$slack < 0} {
      incr failing($key)
      set total($key) [expr {$total($key) + $slack}]
    }
    if {$slack < $worst($key)} {
      set worst($key) $slack
      set example($key) "$start -> $end"
    }
  }
}

# Report
set report [report_file ${stage}_classes.rpt]
set stream [open $report w]
puts $stream [format "Setup at the slow corner of %s, %s clocks, endpoints with slack under %.2f ns: %d" \
  $stage [expr {$clock_tree ? "propagated" : "ideal"}] $window [llength $paths]]
foreach kind {class unit} {
  puts $stream ""
  puts $stream [format "%-20s %9s %9s %10s %9s  %s" $kind worst failing "total neg" within "worst path"]
  foreach key [lsort [array names count "$kind *"]] {
    puts $stream [format "%-20s %9.3f %9d %10.3f %9d  %s" [lindex $key 1] $worst($key) $failing($key) \
      $total($key) $count($key) $example($key)]
  }
}
puts $stream ""
set negative 0.0
set failing_all 0
foreach path $paths {
  set slack [expr {[$path slack] * 1e9}]
  if {$slack < 0} {
    set negative [expr {$negative + $slack}]
    incr failing_all
  }
}
set first [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
puts $stream "worst $first ns, total negative [format %.3f $negative] ns, failing endpoints $failing_all"
close $stream
set stream [open $report]
puts [read $stream]
close $stream
