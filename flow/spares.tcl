# Spare gate clusters, spare flop banks and the version cells, fixed before
# global placement. Sourced by the first placement when a release plans
# spares; writes the spare table.

# Standard-cell area
# The core less the SRAMs and their halos, where the rows hold cells
proc keep_outs {} {
  set boxes {}
  dict for {channel sram} [sram_channels] {
    set box [$sram getBBox]
    set halo [dbu $::macro_halo]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Sample points of the standard-cell area, on a square grid
proc cell_area_samples {step} {
  set core [[ord::get_db_block] getCoreArea]
  set keep_outs [keep_outs]
  set samples {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {![in_boxes $x $y $keep_outs]} {
        lappend samples [list $x $y]
      }
    }
  }
  return $samples
}

# Farthest sample from its nearest point, as {distance x y}
proc farthest_sample {samples points} {
  set worst {0 0 0}
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach point $points {
      lassign $point px py
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

# A point between two SRAMs moves to the middle of their channel, away from
# the wrapper registers and wires at the macros' pins
proc channel_middle {x y keep_outs} {
  set below ""
  set above ""
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x < $x1 || $x > $x2} {
      continue
    }
    if {$y2 <= $y && ($below eq "" || $y2 > $below)} {
      set below $y2
    }
    if {$y1 >= $y && ($above eq "" || $y1 < $above)} {
      set above $y1
    }
  }
  if {$below eq "" || $above eq ""} {
    return $y
  }
  return [expr {($below + $above) / 2}]
}

# A point just west of the SRAM column moves further west: the wires
# between the lanes and the channels run north there and into the channel
# mouths, and a fixed cluster in their way overflowed the global routes.
# Where the channel fences reach west of the SRAMs, the mouths and so the
# corridor stand west of the fences.
proc edge_clearance {x y keep_outs} {
  set west ""
  foreach box $keep_outs {
    lassign $box x1
    if {$west eq "" || $x1 < $west} {
      set west $x1
    }
  }
  set west [expr {$west - [fence_extension]}]
  set clearance [dbu $::spare_edge_clearance]
  if {$x < $west && $x > $west - $clearance} {
    return [expr {$west - $clearance}]
  }
  return $x
}

# Grid points at no more than the pitch over the core, less those on an
# SRAM; then, while a sample of the cell area lies beyond the reach, a
# point at the farthest one, kept the inset from the core's edges where a
# release sets one, so that a cluster's strip fits in the rows there. A
# kind that stays out of the SRAM column takes one line of points along its
# west edge instead of the grid.
proc spare_points {pitch reach samples {west_only 0}} {
  set core [[ord::get_db_block] getCoreArea]
  set columns [expr {$west_only ? 1 : int(ceil(double([$core dx]) / $pitch))}]
  set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $lines}]
  set keep_outs [keep_outs]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
      if {$west_only} {
        lappend points [list [west_of_column [$core xMax] $keep_outs] $y]
      } elseif {![in_boxes $x $y $keep_outs]} {
        lappend points [list [edge_clearance $x $y $keep_outs] $y]
      }
    }
  }
  set points [lsort -unique $points]
  set grid [llength $points]
  while {1} {
    lassign [farthest_sample $samples $points] distance x y
    if {$distance <= $reach} {
      break
    }
    if {$west_only} {
      set point [list [west_of_column $x $keep_outs] $y]
    } else {
      set point [list [edge_clearance $x $y $keep_outs] [channel_middle $x $y $keep_outs]]
    }
    if {$::spare_core_inset > 0} {
      lassign $point point_x point_y
      set inset [dbu $::spare_core_inset]
      set point [list [expr {min(max($point_x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
        [expr {min(max($point_y, [$core yMin] + $inset), [$core yMax] - $inset)}]]
    }
    if {[lindex [farthest_sample [list [list $x $y]] [list $point]] 0] > $reach} {
      error [format "no point within %.0f um of the cell area at (%.1f, %.1f) um" [um $reach] [um $x] [um $y]]
    }
    lappend points $point
  }
  return [list $points $grid]
}

# The west edge of the SRAM column, or of the channel fences where they
# reach further, less the clearance, for a point that lies east of it
proc west_of_column {x keep_outs} {
  set west [lindex [lsort -integer [lmap box $keep_outs {lindex $box 0}]] 0]
  set limit [expr {$west - [fence_extension] - [dbu $::spare_edge_clearance]}]
  return [expr {min($x, $limit)}]
}

# Rows of the core with every fixed cell and SRAM keep-out taken, and the
# channel fences too where asked
proc free_rows {{outside_fences 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [box_rows [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set taken {}
  foreach box [keep_outs] {
    lappend taken $box
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Where the channel fences reach west of the SRAMs, their west ends stand
  # in the open cell area, and no strip may cross one: a fence takes only
  # cells that lie wholly inside it. The edge takes the sites that it cuts,
  # and a strip that must stay out of the fences finds them taken whole.
  if {$outside_fences || [fence_extension] > 0} {
    set site [dict get [lindex $rows 0] site]
    set origin [dict get [lindex $rows 0] origin]
    foreach fence [channel_fences] {
      lassign $fence group x1 y1 x2 y2
      set west [snap_down $x1 $origin $site]
      set east [expr {$outside_fences ? $x2 : ($west == $x1 ? $west : $west + $site)}]
      lappend taken [list $west $y1 $east $y2]
    }
  }
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set y1 [dict get $row y]
    set y2 [expr {$y1 + [dict get $row height]}]
    foreach box $taken {
      lassign $box x1 by1 x2 by2
      if {$by1 < $y2 && $by2 > $y1} {
        dict lappend row taken [list $x1 $x2]
      }
    }
    lset rows $index $row
  }
  return $rows
}

# A strip of cells side by side in one row, left to right, fixed
proc fix_strip {rows_name cells want_x want_y what} {
  upvar $rows_name rows
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [nearest_spot rows $width $want_x $want_y $what] index x
  set row [lindex $rows $index]
  foreach inst $cells {
    $inst setOrient [[dict get $row row] getOrient]
    $inst setLocation $x [dict get $row y]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  return [dict get $row y]
}

proc new_cell {master name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the design"
  }
  return [odb::dbInst_create $block $cell $name]
}

# A net takes a name of its own: a netlist reader refuses a net and a cell
# of one name
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "the name $name is taken"
  }
  return [odb::dbNet_create $block $name]
}

proc tie_pins {net pins} {
  foreach pin $pins {
    lassign [split $pin /] inst_name mterm
    set inst [[ord::get_db_block] findInst $inst_name]
    [$inst findITerm $mterm] connect $net
  }
}

# A channel's fence, if the point lies in one
proc fence_at {x y} {
  foreach fence [channel_fences] {
    lassign $fence group x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $group
    }
  }
  return ""
}

# The datapath reset after its synchronizer's bypass multiplexer
proc datapath_reset_net {source} {
  set register [[ord::get_db_block] findInst $source]
  if {$register eq "NULL"} {
    error "no reset synchronizer stage $source"
  }
  set stage_net [[$register findITerm Q] getNet]
  foreach iterm [$stage_net getITerms] {
    if {[$iterm isInputSignal] && ![is_scan_master [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm X] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "$source drives no bypass multiplexer"
}

proc table_line {kind group inst} {
  lassign [$inst getLocation] x y
  set orient [string map {R0 N MX FS MY FN R180 S} [$inst getOrient]]
  return [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s" $kind $group [$inst getName] [[$inst getMaster] getName] \
    [um $x] [um $y] $orient]
}

# Clusters and banks
proc place_spares {} {
  set block [ord::get_db_block]
  set samples [cell_area_samples [dbu $::spare_sample_step]]
  set rows [free_rows]
  set table {}
  set lines {}

  # Gate clusters
  # Each tie drives at most the Liberty's fanout of 8 inputs, so a cluster's
  # 17 inputs take two tie-lo cells and a tie-hi.
  lassign [spare_points [dbu $::spare_cluster_pitch] [dbu $::spare_cluster_reach] $samples] points grid
  lassign [farthest_sample $samples $points] reach reach_x reach_y
  set index 0
  foreach point $points {
    lassign $point x y
    set prefix "spare_cluster_$index"
    set cells {}
    foreach {role master} $::spare_cluster_cells {
      lappend cells [new_cell $master ${prefix}_$role]
    }
    foreach {tie master pin} $::spare_cluster_ties {
      lappend cells [new_cell $master ${prefix}_$tie]
    }
    fix_strip rows $cells $x $y $prefix
    set group [fence_at $x $y]
    if {[fence_extension] > 0} {
      set group [fence_at {*}[inst_center [lindex $cells 0]]]
    }
    foreach {tie master pin} $::spare_cluster_ties {
      set net [new_net ${prefix}_${tie}_net]
      [[$block findInst ${prefix}_$tie] findITerm $pin] connect $net
      tie_pins $net [lmap load [dict get $::spare_cluster_loads $tie] {string cat ${prefix}_ $load}]
    }
    foreach inst $cells {
      if {$group ne ""} {
        $group addInst $inst
      }
      $inst setDoNotTouch 1
      lappend table [table_line cluster $index $inst]
    }
    incr index
  }
  set clusters $index

  # Reach of the placed clusters, from each sample to the nearest cell of a
  # cluster
  set boxes {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set box ""
    foreach inst [$block getInsts] {
      if {[string match "spare_cluster_${cluster}_*" [$inst getName]]} {
        set cell [$inst getBBox]
        if {$box eq ""} {
          set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
          lassign $box x1 y1 x2 y2
          set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
            [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
        }
      }
    }
    lappend boxes $box
  }
  set placed_reach 0
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set dx [expr {max(0, max($x1 - $x, $x - $x2))}]
      set dy [expr {max(0, max($y1 - $y, $y - $y2))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set placed_reach [expr {max($placed_reach, $nearest)}]
  }
  if {[um $placed_reach] > $::spare_cluster_reach} {
    error [format "a sample of the cell area lies %.1f um from the nearest placed cluster" [um $placed_reach]]
  }
  lappend lines [format "gate clusters: %d, %d on a grid of at most %.1f um and %d where the grid left a sample\
    beyond %.0f um; every sample of the cell area within %.1f um of a cluster's point (farthest at (%.1f, %.1f) um)\
    and within %.1f um of a placed cluster's cells" $clusters $grid $::spare_cluster_pitch [expr {$clusters - $grid}] \
    $::spare_cluster_reach [um $reach] [um $reach_x] [um $reach_y] [um $placed_reach]]

  # Flop banks
  # A bank's flops take their clock from a gate of their own, whose enable
  # sits on the bank's tie-lo or on scan_en beside its test input; their
  # resets hang on the datapath reset and their test inputs come with the
  # scan stitch.
  if {$::spare_bank_enable ni {tie scan_enable}} {
    error "spare_bank_enable is $::spare_bank_enable, not tie or scan_enable"
  }
  set reset_net [datapath_reset_net [lindex $::reset_tree_sources 0]]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_net [[$block findBTerm scan_en] getNet]
  if {$scan_net eq "NULL"} {
    set scan_net [new_net scan_en]
    [$block findBTerm scan_en] connect $scan_net
  }
  lassign [spare_points [dbu $::spare_bank_pitch] [dbu $::spare_bank_reach] $samples 1] sites bank_grid
  lassign [farthest_sample $samples $sites] bank_reach bank_x bank_y
  set bank 0
  set row_height [dict get [lindex $rows 0] height]
  foreach site $sites {
    lassign $site x y
    for {set copy 0} {$copy < $::spare_banks_per_site} {incr copy} {
      set prefix "spare_bank_$bank"
      set gate [new_cell $::clock_gate_master ${prefix}_gate]
      set flops {}
      for {set flop 0} {$flop < $::spare_bank_flops} {incr flop} {
        lappend flops [new_cell $::spare_bank_flop ${prefix}_flop_$flop]
      }
      set low_a [new_cell sg13g2_tielo ${prefix}_tielo_a]
      set low_b [new_cell sg13g2_tielo ${prefix}_tielo_b]
      set half [expr {$::spare_bank_flops / 2}]
      set strips [list [concat [lrange $flops 0 [expr {$half - 1}]] [list $gate $low_a]] \
        [concat [lrange $flops $half end] [list $low_b]]]
      set strip_index 0
      foreach strip $strips {
        set want_y [expr {$y + (2 * $copy + $strip_index) * $row_height}]
        fix_strip rows $strip $x $want_y $prefix
        incr strip_index
      }

      set gclk [new_net ${prefix}_clock]
      [$gate findITerm GCLK] connect $gclk
      [$gate findITerm CLK] connect $clock_net
      [$gate findITerm SCE] connect $scan_net
      set net_a [new_net ${prefix}_tielo_a_net]
      [$low_a findITerm L_LO] connect $net_a
      if {$::spare_bank_enable eq "scan_enable"} {
        [$gate findITerm GATE] connect $scan_net
      } else {
        [$gate findITerm GATE] connect $net_a
      }
      set net_b [new_net ${prefix}_tielo_b_net]
      [$low_b findITerm L_LO] connect $net_b
      set count 0
      foreach flop $flops {
        [$flop findITerm CLK] connect $gclk
        [$flop findITerm RESET_B] connect $reset_net
        [$flop findITerm D] connect [expr {$count < $half ? $net_a : $net_b}]
        incr count
      }

      set group [fence_at $x $y]
      foreach inst [concat [list $gate] $flops [list $low_a $low_b]] {
        if {$group ne ""} {
          $group addInst $inst
        }
        $inst setDoNotTouch 1
        lappend table [table_line bank $bank $inst]
      }
      incr bank
    }
  }
  lappend lines [format "flop banks: %d of %d flops, %d to a site at %d sites (%d at most %.1f um apart along the SRAM column's west edge),\
    every sample of the cell area within %.1f um of a site (farthest at (%.1f, %.1f) um)" $bank $::spare_bank_flops \
    $::spare_banks_per_site [llength $sites] $bank_grid $::spare_bank_pitch [um $bank_reach] [um $bank_x] [um $bank_y]]
  return [list $table $lines]
}

# Version cells
# Each pair of the IDCODE's version field stands side by side, with the
# capture register of its bit fixed beside it, where the first placement
# put that register; the capture logic between them then stays close.
# Where the channel fences reach west of the SRAMs into the cell area, the
# units' moves can leave a capture register in one, and the strip then
# takes the nearest place outside the fences.
proc place_version_cells {} {
  set block [ord::get_db_block]
  set rows [free_rows [expr {[fence_extension] > 0}]]
  set table {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set high [$block findInst [format $::version_cell_name $bit u_high]]
    set low [$block findInst [format $::version_cell_name $bit u_low]]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "no tie pair for version bit $bit"
    }
    set capture ""
    foreach inst [$block getInsts] {
      if {[string match [format $::version_capture_pattern [expr {28 + $bit}]] [$inst getName]]} {
        set capture $inst
      }
    }
    if {$capture eq ""} {
      error "no IDCODE capture register for version bit $bit"
    }
    lassign [inst_center $capture] x y
    fix_strip rows [list $high $low $capture] $x $y "version bit $bit"
    foreach inst [list $high $low] {
      $inst setDoNotTouch 1
      lappend table [table_line version $bit $inst]
    }
  }
  return $table
}

proc write_spare_table {table lines} {
  set file [open [report_file spares.tsv] w]
  puts $file "# kind\tgroup\tcell\tmaster\tx_um\ty_um\torient"
  foreach line $table {
    puts $file $line
  }
  close $file

  # Area against the standard cells of the netlist, each scan flop counted
  # as the plain flop that synthesis wrote
  set block [ord::get_db_block]
  set plain {}
  foreach {plain_name scan_name} $::scan_twins {
    dict set plain $scan_name [[ord::get_db] findMaster $plain_name]
  }
  set spare_area 0
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
      continue
    }
    if {[dict exists $plain [$master getName]]} {
      set master [dict get $plain [$master getName]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set square [expr {double([dbu 1]) * [dbu 1]}]
  set macro_area 0
  dict for {channel sram} [sram_channels] {
    set macro_area [expr {$macro_area + double([[$sram getMaster] getWidth]) * [[$sram getMaster] getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  lappend lines [format "spare area %.0f um2, %.2f%% of the netlist's %.0f um2 of standard cells" \
    [expr {$spare_area / $square}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $square}]]
  lappend lines [format "utilization with the spares %.2f%%, without them %.2f%% (cells and SRAMs over the core)" \
    [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach line $lines {
    puts $line
  }
  if {100.0 * $spare_area / $cell_area > $::spare_area_share} {
    error "spares take more than $::spare_area_share% of the standard-cell area"
  }
  return $lines
}
