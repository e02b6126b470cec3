# SRAM column along the east edge
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_2_pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set channels [sram_channels]
if {[dict size $channels] != 12} {
  error "expected the SRAMs of twelve channels, found [dict size $channels]"
}

# Six pairs from north to south. The SRAM's pins lie on its south edge, so
# the upper SRAM of a pair stays R0 and the lower one is mirrored (MX), and
# both face the channel between them.
set master [[dict get $channels 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [dbu $channel_height]
set gap [dbu $back_gap]
set halo [dbu $macro_halo]
set x [snap_down [expr {[$core xMax] - $macro_width}] [$core xMin] [dbu $track_pitch_x]]
lassign [macro_column] bottom top
set macro_report [open [report_file 2_3_macros.rpt] w]
for {set pair 0} {$pair < 6} {incr pair} {
  set upper [expr {$top - $macro_height}]
  set lower [expr {$upper - $channel - $macro_height}]
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] y [list $upper $lower] orientation {R0 MX} {
    set inst [dict get $channels $index]
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set line [format "channel %2d  %-40s %-2s  x %8.3f  y %8.3f" $index [$inst getName] $orientation [um $x] [um $y]]
    puts $line
    puts $macro_report $line
  }
  set top [expr {$lower - $gap}]

  # Backs of neighbouring pairs
  if {$pair < 5} {
    create_blockage -region [list [um [expr {$x - $halo}]] [um $top] [um [$core xMax]] [um $lower]]
  }
}

# Keep-out round each SRAM
dict for {index inst} $channels {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The wrappers' registers go into the channel of their pair, next to the
# SRAM pins that they drive and sample. The fence is exclusive, since the
# placer ignores an inclusive one; the wrappers' gates stay outside.
for {set pair 0} {$pair < 6} {incr pair} {
  set upper [[dict get $channels [expr {2 * $pair}]] getBBox]
  set lower [[dict get $channels [expr {2 * $pair + 1}]] getBBox]
  set region [odb::dbRegion_create $block "channel_$pair"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$upper xMin] - $halo}] [expr {[$lower yMax] + $halo}] \
    [$upper xMax] [expr {[$upper yMin] - $halo}]
  set group($pair) [odb::dbGroup_create $region "channel_${pair}_wrappers"]
}
set members 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]
      && [regexp {^g_channel\\?\[(\d+)\\?\]\.u_weight_memory\.} [$inst getName] -> index]} {
    $group([expr {$index / 2}]) addInst $inst
    incr members
  }
}
puts "$members wrapper registers fenced into the SRAM channels"

# Legal SRAM positions
set boxes {}
dict for {index inst} $channels {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "SRAM of channel $index leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "SRAM of channel $index is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      error "SRAMs of channels $index and $name overlap"
    }
  }
  lappend boxes [list $index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [macro_column] bottom top
set line [format "column x %.3f to %.3f, y %.3f to %.3f, halo %.1f um" [um $x] [um [expr {$x + $macro_width}]] \
  [um $bottom] [um $top] $macro_halo]
puts $line
puts $macro_report $line
close $macro_report

save_stage 2_3_macros
