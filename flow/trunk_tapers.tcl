# Trunk nets that the router narrowed away from their pins

# Default-width pieces of a net's wire, each as {layer x1 y1 x2 y2}. The
# router writes a path without its rule where it tapers to the default
# width; a path with the rule carries it from its start.
proc tapered_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set layer ""
  set taper 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set taper 1
      set last ""
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set taper 0
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne "" && $taper} {
        lassign $last x1 y1
        lappend pieces [list $layer [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
      set last [list $x $y]
    }
  }
  return $pieces
}

# Trunks with a default-width piece longer than the stub and farther than
# the access reach from every pin of the net, as the trunk check judges them
proc tapered_trunks {names} {
  set block [ord::get_db_block]
  set reach [dbu $::clock_trunk_access_reach]
  set stub [dbu $::clock_trunk_stub]
  set found {}
  foreach name $names {
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach piece [tapered_pieces $net] {
      lassign $piece layer x1 y1 x2 y2
      if {($x2 - $x1) + ($y2 - $y1) <= $stub} {
        continue
      }
      set nearest ""
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        set gap [expr {max(max(0, max($px1 - $x2, $x1 - $px2)), max(0, max($py1 - $y2, $y1 - $py2)))}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest eq "" || $nearest > $reach} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
