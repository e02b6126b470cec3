# Signal pins in the order of the pin-order file
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]

# Every signal port listed once
set order [read_pin_order $pin_order_file]
set listed {}
foreach {edge name} $order {
  if {[dict exists $listed $name]} {
    error "$name is listed twice in the pin order"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "$name in the pin order is no port"
  }
  dict set listed $name $edge
  dict lappend edge_pins $edge $name
}
if {[lsort [dict keys $edge_pins]] ne {north west}} {
  error "pins are planned on the west and north edges only"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

# West pins spread along the SRAM column, so that each channel's bits stand
# level with its SRAM
lassign [macro_column] column_bottom column_top
set names [dict get $edge_pins west]
set count [llength $names]
set first [um $column_top]
set step [expr {-[um [expr {$column_top - $column_bottom}]] / $count}]
set index 0
foreach name $names {
  set along [expr {round(($first + ($index + 0.5) * $step) / $track_pitch_y) * $track_pitch_y}]
  place_pin -pin_name $name -layer $pin_layer(west) -location [list [expr {$pin_length / 2}] $along] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}
puts [format "%d pins on the west edge, %.2f um apart" $count [expr {abs($step)}]]

# North pins in one group, with clk at the middle of the core for now. The
# first placement moves the group to the clock's sinks. A later release
# takes every pin where a released abstract has it, and then nothing moves.
if {$pins_from_lef eq ""} {
  place_north_pins [dict get $edge_pins north] [expr {([$core xMin] + [$core xMax]) / 2}]
} else {
  lassign [dict get [lef_pin_boxes $pins_from_lef] clk] - clock_x1 - clock_x2
  place_north_pins [dict get $edge_pins north] [expr {($clock_x1 + $clock_x2) / 2}]
  set moved [pins_against_lef $pins_from_lef]
  if {[llength $moved] > 0} {
    error "[llength $moved] pins differ from $pins_from_lef:\n[join [lrange $moved 0 9] \n]"
  }
  puts "every pin where $pins_from_lef has it"
}

save_stage 2_2_pins
