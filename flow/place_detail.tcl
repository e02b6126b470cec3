# Legal placement
source [file join [file dirname [info script]] helpers.tcl]

open_stage 3_3_place_global
set block [ord::get_db_block]

# Repair
# The placer's own buffering leaves the long wires between the SRAM wrappers
# and the lanes with slews near 2 ns, so we repair the design rules first
# and then the late paths, still under ideal clocks.
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose

# Supply connections
connect_supplies
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  error "[llength $missing] supply pins are unconnected, such as [lindex $missing 0]"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Placed utilization
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open [report_file 3_4_place_detail.rpt] w]
set line [format "placed utilization %.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $line
puts $summary $line

# SRAM channel density
set channels [sram_channels]
for {set pair 0} {$pair < 6} {incr pair} {
  set upper [[dict get $channels [expr {2 * $pair}]] getBBox]
  set lower [[dict get $channels [expr {2 * $pair + 1}]] getBBox]
  set x1 [$upper xMin]
  set x2 [$upper xMax]
  set y1 [$lower yMax]
  set y2 [$upper yMin]
  set area 0.0
  set wrapper_cells 0
  set wrapper_inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_center $inst] x y
    set inside [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
    if {$inside} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    if {[regexp {^g_channel\\?\[(\d+)\\?\]\.u_weight_memory\.} [$inst getName] -> channel] \
        && $channel / 2 == $pair} {
      incr wrapper_cells
      incr wrapper_inside $inside
    }
  }
  set usable [expr {[um [expr {$x2 - $x1}]] * ([um [expr {$y2 - $y1}]] - 2 * $macro_halo)}]
  set line [format "channel of SRAMs %d and %d: density %.1f%%, %d of %d wrapper registers inside" \
    [expr {2 * $pair}] [expr {2 * $pair + 1}] [expr {100 * $area / $usable}] $wrapper_inside $wrapper_cells]
  puts $line
  puts $summary $line
}
close $summary

save_stage 3_4_place_detail
