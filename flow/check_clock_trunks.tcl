# Check of the clock trunks on the routed layout
source [file join [file dirname [info script]] helpers.tcl]

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  error "CHECK_DEF must name a readable file"
}
read_physical_views
read_def $::env(CHECK_DEF)
read_timing_views
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures {}
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  puts "FAIL $name"
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
  if {[llength $problems] > 10} {
    puts "     and [expr {[llength $problems] - 10}] more"
  }
  lappend failures $name
}

# Trunk layers, from the technology's order
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set low [lsearch $routing_layers $clock_trunk_low]
set high [lsearch $routing_layers $clock_trunk_high]
if {$low < 0 || $high < $low} {
  error "no trunk layers $clock_trunk_low to $clock_trunk_high in the technology"
}
set trunk_layers [lrange $routing_layers $low $high]

# Trunk rule
set problems {}
set rule [$block findNonDefaultRule $clock_trunk_rule]
if {$rule eq "NULL"} {
  lappend problems "the layout has no rule $clock_trunk_rule"
} else {
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      lappend problems "$clock_trunk_rule says nothing of $name"
      continue
    }
    if {[$layer_rule getWidth] < 2 * [$layer getWidth]} {
      lappend problems "$clock_trunk_rule is [um [$layer_rule getWidth]] um wide on $name, under twice [um [$layer getWidth]]"
    }
    if {[$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      lappend problems "$clock_trunk_rule keeps [um [$layer_rule getSpacing]] um on $name, under twice [um [$layer getSpacing]]"
    }
  }
}
verdict "trunk rule" $problems

# Trunk nets
set trunks [clock_trunks]
set problems {}
if {[llength $trunks] == 0} {
  lappend problems "no clock net drives a tree cell"
}
verdict "trunk nets found ([llength $trunks])" $problems

# Wires of the trunks, read from the DEF
# Every trunk carries the rule, and its wire lies on the trunk layers. Only
# the way into a pin may use a lower layer or the default width, and it
# has to stay near that pin.
proc net_statements {file names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set statements {}
  set stream [open $file]
  set inside 0
  set current ""
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
    }
    if {$current ne ""} {
      dict append statements $current " $line"
    }
  }
  close $stream
  if {!$inside} {
    error "$file has no NETS section"
  }
  return $statements
}

# Pieces of a net's wire: {kind layer taper box via}, a kind of wire, patch
# or via, boxes in database units
proc wire_pieces {statement} {
  set words [regexp -all -inline {\S+} $statement]
  set start [lsearch -exact $words ROUTED]
  if {$start < 0} {
    return {}
  }
  set pieces {}
  set index $start
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word in {ROUTED NEW}} {
      set layer [lindex $words [incr index]]
      set taper 0
      set last ""
      set x ""
      set y ""
    } elseif {$word in {; +}} {
      break
    } elseif {$word eq "TAPER"} {
      set taper 1
    } elseif {$word in {TAPERRULE STYLE MASK}} {
      set taper [expr {$taper || $word eq "TAPERRULE"}]
      incr index
    } elseif {$word eq "VIRTUAL"} {
    } elseif {$word eq "("} {
      set close [lsearch -start $index -exact $words ")"]
      lassign [lrange $words [expr {$index + 1}] [expr {$close - 1}]] x_word y_word
      if {$x_word ne "*"} {
        set x $x_word
      }
      if {$y_word ne "*"} {
        set y $y_word
      }
      if {![string is integer -strict $x] || ![string is integer -strict $y]} {
        error "cannot read a point of '[string range $statement 0 80]'"
      }
      if {$last ne ""} {
        lassign $last x1 y1
        lappend pieces [list wire $layer $taper [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] \
          [expr {max($x1, $x)}] [expr {max($y1, $y)}]] ""]
      }
      set last [list $x $y]
      set index $close
    } elseif {$word eq "RECT"} {
      lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
      lappend pieces [list patch $layer $taper [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]] ""]
      set index [expr {$index + 6}]
    } elseif {[regexp {^[A-Za-z]\w*$} $word] && $x ne ""} {
      lappend pieces [list via $layer 0 [list $x $y $x $y] $word]
    } else {
      error "cannot read '$word' in the wire of '[string range $statement 0 80]'"
    }
    incr index
  }
  return $pieces
}

proc via_layers {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    error "no via $name in the technology or the DEF"
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {max($dx, $dy)}]
}

set statements [net_statements $::env(CHECK_DEF) $trunks]
set reach [dbu $clock_trunk_access_reach]
set stub [dbu $clock_trunk_stub]
set rule_problems {}
set layer_problems {}
set access_problems {}
set trunk_wire 0
foreach name $trunks {
  if {![dict exists $statements $name]} {
    lappend rule_problems "$name is not in the DEF's nets"
    continue
  }
  set statement [dict get $statements $name]
  if {![regexp {\+ NONDEFAULTRULE (\S+)} $statement -> net_rule] || $net_rule ne $clock_trunk_rule} {
    lappend rule_problems "$name is routed without the rule $clock_trunk_rule"
  }
  set pieces [wire_pieces $statement]
  if {[llength $pieces] == 0} {
    lappend layer_problems "$name has no wire"
    continue
  }
  set pins [pin_boxes [$block findNet $name]]
  foreach piece $pieces {
    lassign $piece kind layer taper box via
    lassign $box x1 y1 x2 y2
    set layers [expr {$kind eq "via" ? [via_layers $via] : [list $layer]}]
    set above [lmap one $layers {expr {[lsearch $routing_layers $one] > $high ? $one : [continue]}}]
    if {[llength $above] > 0} {
      lappend layer_problems [format "%s has a %s on %s at (%.2f %.2f)" $name $kind $above [um $x1] [um $y1]]
      continue
    }
    # Default-width patches at the vias, and stubs shorter than a via,
    # are no wire of their own.
    set below [lmap one $layers {expr {[lsearch $routing_layers $one] < $low ? $one : [continue]}}]
    set length [expr {($x2 - $x1) + ($y2 - $y1)}]
    if {[llength $below] == 0} {
      if {$kind eq "wire" && !$taper} {
        incr trunk_wire $length
      }
      if {$kind ne "wire" || !$taper || $length <= $stub} {
        continue
      }
    }
    set nearest ""
    foreach pin $pins {
      set d [gap $box $pin]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      set what [expr {$kind eq "via" ? "via $via" : $taper ? "default-width $kind on $layer" : "$kind on $layer"}]
      lappend access_problems [format "%s has a %s at (%.2f %.2f), %.2f um from its nearest pin" \
        $name $what [um $x1] [um $y1] [um [expr {$nearest eq "" ? 0 : $nearest}]]]
    }
  }
}
verdict "every trunk carries $clock_trunk_rule" $rule_problems
verdict "no trunk wire off $clock_trunk_low to $clock_trunk_high" $layer_problems
verdict "lower layers and default width only within $clock_trunk_access_reach um of a pin" $access_problems
puts [format "trunk wire on %s to %s: %.0f um" $clock_trunk_low $clock_trunk_high [um $trunk_wire]]

puts "check_clock_trunks: [expr {[llength $failures] == 0 ? "pass" : "[llength $failures] failed"}]"
if {[llength $failures] > 0} {
  exit 1
}
