# Spacing of wide TopMetal2 lines (the kit's rule TM2.bR) in a DEF
source [file join [file dirname [file normalize [info script]]] .. flow helpers.tcl]

set shown 10

if {![info exists ::env(TM2_DEF)] || ![file readable $::env(TM2_DEF)]} {
  puts "FAIL tm2_spacing: no readable DEF in TM2_DEF"
  exit 1
}
read_physical_views
read_def $::env(TM2_DEF)

set block [ord::get_db_block]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set wide [dbu $wide_tm2_width]
set run [dbu $wide_tm2_run]
set space [dbu $wide_tm2_space]

proc shape_text {shape} {
  lassign $shape net kind x1 y1 x2 y2
  return [format "%s %s (%.2f %.2f) (%.2f %.2f)" $net $kind [um $x1] [um $y1] [um $x2] [um $y2]]
}

# Supply wires, via pads and pins
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $tm2} {
          lappend shapes [list [$net getName] [string tolower [$box getWireShapeType]] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach pad [$via getBoxes] {
        if {[$pad getTechLayer] eq $tm2} {
          lappend shapes [list [$net getName] "via [$via getName]" \
            [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $tm2} {
        lappend shapes [list [[$bterm getNet] getName] "pin [$bterm getName]" \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $shapes] == 0} {
  puts "FAIL tm2_spacing: $::env(TM2_DEF) has no TopMetal2 shape"
  exit 1
}

# Pairs side by side
# Shapes are sorted by their west edge, so once a shape starts beyond the
# report window east of the current one, no later shape comes closer.
set window [expr {4 * $space}]
set shapes [lsort -integer -index 2 $shapes]
set count [llength $shapes]
set pairs {}
set shorts {}
for {set first 0} {$first < $count} {incr first} {
  set a [lindex $shapes $first]
  lassign $a net_a kind_a ax1 ay1 ax2 ay2
  set width_a [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    set b [lindex $shapes $second]
    lassign $b net_b kind_b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 + $window} {
      break
    }
    set width_b [expr {min($bx2 - $bx1, $by2 - $by1)}]
    set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$run_x >= 0 && $run_y >= 0} {
      if {$net_a ne $net_b} {
        lappend shorts [list $a $b]
      }
      continue
    }
    if {max($width_a, $width_b) <= $wide} {
      continue
    }
    if {$run_x > $run} {
      set gap [expr {-$run_y}]
      set parallel $run_x
    } elseif {$run_y > $run} {
      set gap [expr {-$run_x}]
      set parallel $run_y
    } else {
      continue
    }
    if {$gap < $window} {
      lappend pairs [list $gap $parallel $a $b]
    }
  }
}

# Report
set pairs [lsort -integer -index 0 $pairs]
set misses 0
foreach pair $pairs {
  if {[lindex $pair 0] < $space} {
    incr misses
  }
}
puts [format "TopMetal2 shapes: %d; lines over %.1f um wide beside another for more than %.1f um, within %.1f um: %d" \
  $count $wide_tm2_width $wide_tm2_run [um $window] [llength $pairs]]
puts "closest pairs"
foreach pair [lrange $pairs 0 [expr {$shown - 1}]] {
  lassign $pair gap parallel a b
  puts [format "  %6.2f um apart over %7.2f um: %s | %s" [um $gap] [um $parallel] [shape_text $a] [shape_text $b]]
}
foreach short [lrange $shorts 0 [expr {$shown - 1}]] {
  puts "  touching across nets: [shape_text [lindex $short 0]] | [shape_text [lindex $short 1]]"
}
if {$misses > 0 || [llength $shorts] > 0} {
  puts [format "FAIL tm2_spacing: %d pairs closer than %.1f um, %d touching across nets" \
    $misses $wide_tm2_space [llength $shorts]]
  exit 1
}
puts "PASS tm2_spacing"
