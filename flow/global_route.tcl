# Global routing and antenna repair
source [file join [file dirname [info script]] helpers.tcl]

open_stage 4_3_cts_repair 1

# Layers and capacity
# The clock trunks keep to their own layers, and every layer gives up a
# share of its tracks for the detailed router's vias and pin access.
set_routing_layers -signal $route_layer_low-$route_layer_high -clock $clock_trunk_low-$clock_trunk_high
set trunks [rule_clock_trunks]
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routes
# Any gcell edge over the capacity left after the planned reserve stops
# the stage. The router lists each such edge in its congestion report.
set congestion_file [report_file 5_1_congestion.rpt]
file delete $congestion_file
utl::redirectStringBegin
set failed [catch {global_route -congestion_report_file $congestion_file -allow_congestion -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "global routing failed: $message"
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)\s*$} $log -> total]} {
  error "global routing gave no congestion table"
}
set edges 0
set overflow 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  set text [read $stream]
  close $stream
  set edges [regexp -all {violation type:} $text]
  foreach {line tracks} [regexp -all -inline -line {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
  if {[regexp -all {comment:} $text] != $edges} {
    error "$congestion_file: unread entries"
  }
}
if {$overflow != $total} {
  error "the congestion report sums to $overflow tracks, the router's table to $total"
}
set lines [list "global route: $trunks clock trunks on $clock_trunk_low to $clock_trunk_high" \
  "global route: $overflow tracks over the planned capacity on $edges gcell edges"]
if {$overflow > 0} {
  write_summary 5_1_global_route $lines
  save_stage 5_1_global_route_congested
  error "global routing left $overflow tracks over the planned capacity on $edges gcell edges"
}

# Antennas
# The diodes stand at the gates that they guard, so the fences are lifted
# while they are placed, as for the tree.
set lifted [lift_fences]
set before [check_antennas -report_file [report_file 5_1_antennas_before.rpt]]
set cells [master_counts]
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set diodes [expr {[master_count [master_counts] $antenna_diode] - [master_count $cells $antenna_diode]}]
set joined [lay_fences $lifted]
connect_supplies
check_placement -verbose
set after [check_antennas -report_file [report_file 5_1_antennas.rpt]]
lappend lines "antennas: $before nets before repair, $diodes diodes, $after nets after; $joined cells joined the channel fences"
if {$after > 0} {
  puts "the detailed router cures the antennas that the diodes left"
}

# Figures on the global routes
estimate_parasitics -global_routing
lappend lines {*}[clock_figures]
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 5_1_global_route]
write_summary 5_1_global_route $lines

save_stage 5_1_global_route
