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
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

# West pins spread along the SRAM column, so that each channel's bits stand
# level with its SRAM, and north pins along the core
lassign [macro_column] column_bottom column_top
dict for {edge names} $edge_pins {
  set count [llength $names]
  set layer $pin_layer($edge)
  switch $edge {
    west {
      set first [um $column_top]
      set step [expr {-[um [expr {$column_top - $column_bottom}]] / $count}]
      set pitch $track_pitch_y
    }
    north {
      set first [um [$core xMin]]
      set step [expr {[um [$core dx]] / $count}]
      set pitch $track_pitch_x
    }
    default {
      error "no pins are planned on the $edge edge"
    }
  }
  set index 0
  foreach name $names {
    set along [expr {round(($first + ($index + 0.5) * $step) / $pitch) * $pitch}]
    if {$edge eq "west"} {
      set location [list [expr {$pin_length / 2}] $along]
      set size [list $pin_length $pin_width]
    } else {
      set location [list $along [expr {[um [[$block getDieArea] yMax]] - $pin_length / 2}]]
      set size [list $pin_width $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "%d pins on the %s edge, %.2f um apart" $count $edge [expr {abs($step)}]]
}

save_stage 2_2_pins
