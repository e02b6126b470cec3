# Trial on the release's database before fill: free sites beside the trim
# registers and the TAP, and an incremental global route of a stand-in for
# the 36-bit bus between them. Nothing is saved.
source [file join [file dirname [info script]] helpers.tcl]

open_stage 7_0_start 1
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_layer_low-$route_layer_high -clock $clock_trunk_low-$clock_trunk_high
rule_clock_trunks
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Boxes around a group of registers, 20 um wider on each side
proc register_box {pattern} {
  set box ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set b [$inst getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$b xMin])}] [expr {min($y1, [$b yMin])}] [expr {max($x2, [$b xMax])}] [expr {max($y2, [$b yMax])}]]
    }
  }
  if {$box eq ""} {
    error "no register matches $pattern"
  }
  lassign $box x1 y1 x2 y2
  set margin [dbu 20]
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc overlap {a1 a2 b1 b2} {
  return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

# Free row area in a box: row area less the cells that stand on it
proc free_area {box} {
  lassign $box x1 y1 x2 y2
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set b [$row getBBox]
    set rows [expr {$rows + double([overlap $x1 $x2 [$b xMin] [$b xMax]]) * [overlap $y1 $y2 [$b yMin] [$b yMax]]}]
  }
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set b [$inst getBBox]
    set used [expr {$used + double([overlap $x1 $x2 [$b xMin] [$b xMax]]) * [overlap $y1 $y2 [$b yMin] [$b yMax]]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {$rows / $unit / $unit}] [expr {($rows - $used) / $unit / $unit}]]
}

set lines {}
set site [[lindex [$block getRows] 0] getSite]
set site_area [expr {[um [$site getWidth]] * [um [$site getHeight]]}]
foreach {label pattern} {"trim registers" "u_frequency_loop.trim*" "TAP registers" "u_tap_controller.*"} {
  set box [register_box $pattern]
  lassign [free_area $box] rows free
  lassign $box x1 y1 x2 y2
  lappend lines [format "free sites beside the %s, box (%.0f %.0f) to (%.0f %.0f): %.0f of %.0f um2 of rows free (%.1f%%), %d sites" \
    $label [um $x1] [um $y1] [um $x2] [um $y2] $free $rows [expr {100.0 * $free / $rows}] [expr {int($free / $site_area)}]]
  dict set boxes $label $box
}

# Stand-in bus
# 36 buffers beside the trim registers drive 36 beside the TAP's west
# edge, placed by the legalizer with every released cell held.
proc box_centre {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
lassign [box_centre [dict get $boxes "trim registers"]] trim_x trim_y
lassign [dict get $boxes "TAP registers"] tap_x1 tap_y1 tap_x2 tap_y2
set tap_x [expr {$tap_x1 + [dbu 20]}]
set tap_y [expr {($tap_y1 + $tap_y2) / 2}]
set released [lmap inst [$block getInsts] {list $inst [$inst getPlacementStatus]}]
foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
}
global_route -start_incremental
set master [$db findMaster sg13g2_buf_2]
for {set bit 0} {$bit < 36} {incr bit} {
  set from [odb::dbInst_create $block $master trial_from_$bit]
  set to [odb::dbInst_create $block $master trial_to_$bit]
  $from setLocation $trim_x [expr {$trim_y + $bit * [dbu 3.78]}]
  $to setLocation $tap_x [expr {$tap_y + ($bit - 18) * [dbu 3.78]}]
  $from setPlacementStatus PLACED
  $to setPlacementStatus PLACED
  set net [odb::dbNet_create $block trial_bus_$bit]
  [$from findITerm X] connect $net
  [$to findITerm A] connect $net
}
detailed_placement
connect_supplies
set congestion_file [report_file 7_0_trial_congestion.rpt]
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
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
set length 0
for {set bit 0} {$bit < 36} {incr bit} {
  set net [$block findNet trial_bus_$bit]
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    error "the stand-in net trial_bus_$bit got no global route"
  }
}
lappend lines [format "stand-in bus: 36 nets from (%.0f %.0f) to (%.0f %.0f), routed globally with %d tracks over the planned capacity on %d gcell edges" \
  [um $trim_x] [um $trim_y] [um $tap_x] [um $tap_y] $overflow $edges]
write_summary 7_0_trial $lines
if {$overflow > 0} {
  error "the stand-in bus overflows $overflow tracks"
}
