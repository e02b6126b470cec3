# First global placement, for the scan chains and the north pins
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_7_pin_registers
set block [ord::get_db_block]

# Spare clusters and banks, fixed before the placement
set spares [expr {$spare_cluster_pitch > 0}]
if {$spares} {
  source [file join [file dirname [info script]] spares.tcl]
  lassign [place_spares] spare_table spare_lines
}

# Timing is left out here, since the scan chains and the enable tree change
# the netlist next
global_placement -density $place_density

# Units to their planned heights
# The placer packs the ring, the NCO and the frequency loop into the north
# and leaves the lanes below them, away from their channels. Each guided
# unit moves as a whole to its planned height, and the timing-driven
# placement after the scan stitch starts from there.
set units [cell_units]
set targets [unit_targets $units]
set members {}
dict for {name label} $units {
  if {[dict exists $targets $label]} {
    dict lappend members $label [$block findInst $name]
  }
}
set core [$block getCoreArea]
set lines {}
dict for {label target} $targets {
  set cells [dict get $members $label]
  set sum 0
  foreach inst $cells {
    incr sum [lindex [inst_center $inst] 1]
  }
  set shift [expr {$target - $sum / [llength $cells]}]
  foreach inst $cells {
    if {[$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set y [expr {min(max($y + $shift, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
  }
  lappend lines [format "%s: %d cells moved %+.0f um to a centre at y %.0f um" $label [llength $cells] \
    [um $shift] [um $target]]
}

# Version cells beside their capture registers, and the spare table
if {$spares} {
  lappend spare_table {*}[place_version_cells]
  lappend lines {*}[write_spare_table $spare_table $spare_lines]
}

# North pins
# The clk tree starts at its pin, so the north group moves to put clk at the
# point of the edge nearest the centre of its sinks. The placements that
# follow pull the ring and TAP logic after their pins.
set order [read_pin_order $pin_order_file]
set north {}
foreach {edge name} $order {
  if {$edge eq "north"} {
    lappend north $name
  }
}
lassign [clock_sink_center clk] sink_x sink_y sinks
if {$pins_from_lef eq ""} {
  set clock_x [place_north_pins $north $sink_x]
} else {
  set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  lappend lines "pins kept where [file tail $pins_from_lef] has them"
}
lappend lines [format "clk: %d sinks centred at (%.1f, %.1f) um, pin at x %.2f um" \
  $sinks [um $sink_x] [um $sink_y] $clock_x]
write_summary 3_1_place_first $lines

save_stage 3_1_place_first
