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
# The outline is the die, 1.6 to 1 with its long edge west, and the core
# stands inside it at the margins. The die width steps by whole 2.4 um, on
# which both the sites and the height at 1.6 times the width fall on the
# manufacturing grid.
set margin_x [expr {ceil($die_margin / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {ceil($die_margin / $track_pitch_y) * $track_pitch_y}]
set core_area [expr {$design_area / $target_utilization}]
set a $aspect_ratio
set b [expr {-2 * ($aspect_ratio * $margin_x + $margin_y)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set ideal_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set width_step 2.4
set widths [list [expr {int(floor($ideal_width / $width_step))}] [expr {int(ceil($ideal_width / $width_step))}]]
# A later release keeps the released outline, whatever its netlist's area
if {$outline_from_lef ne ""} {
  set stream [open $outline_from_lef]
  set found [regexp {\n\s*SIZE ([\d.]+) BY ([\d.]+) ;} [read $stream] -> released_width released_height]
  close $stream
  if {!$found} {
    error "$outline_from_lef gives no SIZE"
  }
  set widths [list [expr {round($released_width / $width_step)}]]
}
set best ""
foreach steps $widths {
  set die_width [expr {$steps * $width_step}]
  set die_height [expr {$aspect_ratio * $die_width}]
  set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width + 1e-6))}]
  set rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height + 1e-6))}]
  set utilization [expr {$design_area / ($sites * $site_width * $rows * $row_height)}]
  if {$best eq "" || abs($utilization - $target_utilization) < abs([lindex $best 0] - $target_utilization)} {
    set best [list $utilization $die_width $die_height $sites $rows]
  }
}
lassign $best utilization die_width die_height sites rows
if {$outline_from_lef ne "" && (abs($die_width - $released_width) > 1e-6 || abs($die_height - $released_height) > 1e-6)} {
  error [format "the outline %.2f x %.2f um is not the released %.2f x %.2f um" $die_width $die_height \
    $released_width $released_height]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
# Rows start on the row grid from the die's origin, where the floorplan
# would otherwise move them, losing a row.
set core_x [expr {round(($die_width - $core_width) / 2 / $track_pitch_x) * $track_pitch_x}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
if {$core_y < $margin_y - 1e-6 || $die_height - $core_y - $core_height < $margin_y - 1e-6} {
  error [format "the core's %d rows leave less than %.2f um above or below" $rows $margin_y]
}

# Room for the SRAM column
set column_height [expr {12 * $macro_height + 6 * $channel_height + 5 * $back_gap}]
if {$column_height > $core_height} {
  error [format "the SRAM column (%.2f um) is taller than the core (%.2f um)" $column_height $core_height]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set lines {}
lappend lines [format "Design area %.0f um2 at %.2f%% utilization" $design_area [expr {100 * $utilization}]]
lappend lines [format "Core %.2f x %.2f um (%d sites, %d rows), die %.2f x %.2f um, %.0f um2, height over width %.4f" \
  $core_width $core_height $sites $rows $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {$die_height / $die_width}]]
lappend lines [format "SRAM column %.2f um high, %.2f um spare" $column_height [expr {$core_height - $column_height}]]
write_summary 2_1_floorplan $lines
if {$outline_from_lef eq "" && abs($utilization - $target_utilization) > $utilization_tolerance} {
  error "utilization [format %.4f $utilization] misses $target_utilization"
}

save_stage 2_1_floorplan
