# Timing-driven global placement from the stitched first placement
source [file join [file dirname [info script]] helpers.tcl]

open_stage 3_2_scan_stitch

# Channel mouths thinned where a release asks for it, so that their rails,
# which have no vias up there, feed fewer cells. The blockages go after the
# placement, since the legalizer refuses fixed cells under them.
set mouth_blockages {}
if {$mouth_density > 0} {
  foreach box [channel_mouth_boxes] {
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setMaxDensity [expr {100.0 * $mouth_density}]
    lappend mouth_blockages $blockage
  }
}

# The placer sizes and buffers as it weighs nets by timing, and keeps those
# repairs: the netlist from synthesis leaves long and wide nets unbuffered
global_placement -incremental -timing_driven -density $place_density
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}

# Scan enable tree
# The placer draws each tree buffer towards the few pins of the net that
# drives it, far from its cluster, so we put every buffer back at the centre
# of its loads, from the leaves up, and the root of a channel's own tree
# back at the channel's west end.
set block [ord::get_db_block]
set west [column_west]
set levels {}
foreach inst [$block getInsts] {
  if {[regexp "^${scan_buffer_prefix}(\\d+)_\\d+\$" [$inst getName] -> level]} {
    dict lappend levels $level $inst
  }
}
if {[dict size $levels] == 0} {
  error "no scan enable tree"
}
foreach level [lsort -integer [dict keys $levels]] {
  foreach buffer [dict get $levels $level] {
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach output [$buffer getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [inst_center [$iterm getInst]] x y
          incr sum_x $x
          incr sum_y $y
          incr loads
        }
      }
    }
    set master [$buffer getMaster]
    set x [expr {$sum_x / $loads}]
    set group [$buffer getGroup]
    if {$group eq "NULL"} {
      set x [expr {min($x, $west - [$master getWidth])}]
    } elseif {[[net_driver [[signal_input $buffer] getNet]] getGroup] ne $group} {
      set x [expr {[[lindex [[$group getRegion] getBoundaries] 0] xMin] + [$master getWidth]}]
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$sum_y / $loads - [$master getHeight] / 2}]
  }
}

# The port's buffer goes halfway to the root, so that the port and the
# buffer each drive half of that wire.
set buffer [$block findInst "${scan_buffer_prefix}port"]
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set root [lindex [dict get $levels [lindex [lsort -integer [dict keys $levels]] end]] 0]
lassign [inst_center $root] root_x root_y
set master [$buffer getMaster]
set x [expr {min((([$pin_box xMin] + [$pin_box xMax]) / 2 + $root_x) / 2, $west - [$master getWidth])}]
set y [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 + $root_y) / 2}]
$buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]

save_stage 3_3_place_global
