# Outline from the netlist's area
source [file join [file dirname [info script]] helpers.tcl]

open_stage 1_setup
set block [ord::get_db_block]

# Core at the target utilization
set design_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [master_area $master]}]
  if {[$master isBlock]} {
    set macro_height [um [$master getHeight]]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_area [expr {$design_area / $target_utilization}]
set sites [expr {round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set rows [expr {round($sites * $site_width * $aspect_ratio / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {$design_area / ($core_width * $core_height)}]

# Margins on the track grids
set margin_x [expr {ceil($die_margin / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {ceil($die_margin / $track_pitch_y) * $track_pitch_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Room for the SRAM column
set column_height [expr {12 * $macro_height + 6 * $channel_height + 5 * $back_gap}]
if {$column_height > $core_height} {
  error [format "the SRAM column (%.2f um) is taller than the core (%.2f um)" $column_height $core_height]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts [format "Design area %.0f um2 at %.2f%% utilization" $design_area [expr {100 * $utilization}]]
puts [format "Core %.2f x %.2f um (%d sites, %d rows), die %.2f x %.2f um" \
  $core_width $core_height $sites $rows $die_width $die_height]
puts [format "SRAM column %.2f um high, %.2f um spare" $column_height [expr {$core_height - $column_height}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error "utilization [format %.4f $utilization] misses $target_utilization"
}

save_stage 2_1_floorplan
