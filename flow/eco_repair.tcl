# Timing repair of the release 1.1 patch with new cells alone
source [file join [file dirname [info script]] helpers.tcl]

open_stage 7_1_eco_patch 1
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_low-$route_layer_high -clock $clock_trunk_low-$clock_trunk_high
rule_clock_trunks
read_spef [layout_file 7_1_eco_patch_extracted spef]
set lines [lmap line [report_stage_timing 7_2_eco_before] {string cat "before: " $line}]
lappend lines "before: [design_rule_misses]"

# Cells of the patch, and the released cells, which the repairs may
# neither resize, move nor remove
set stream [open [report_file 7_1_eco_added.txt]]
set patch_cells {}
foreach name [split [string trim [read $stream]] "\n"] {
  dict set patch_cells $name 1
}
close $stream
set released {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $patch_cells $name]} {
    dict set released $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    lappend held [sta::db_to_sta_inst $inst]
  }
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
}

# Repairs
# Only buffers and the patch's own cells can change. The clock trees are
# held as in the release's repair stage.
global_route -start_incremental
set tree_nets {}
foreach port $clock_ports {
  set network [clock_network [clock_port_net $port]]
  foreach net [concat [dict get $network trunks] [dict get $network leaves]] {
    lappend tree_nets [$net getName]
  }
}
set tree_nets [get_nets $tree_nets]
set_dont_touch $held
set_dont_touch $tree_nets
set lifted [lift_fences]
repair_design
repair_timing -setup -skip_last_gasp {*}$repair_timing_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
unset_dont_touch $tree_nets
unset_dont_touch $held
set joined [lay_fences $lifted]

# Legal places for the new cells alone, the released ones held FIRM
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus [lindex [dict get $released $name] 3]
  }
}
check_placement -verbose

set report [open [report_file 7_2_eco_changes.rpt] w]
set changed {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] master old_x old_y
    if {[[$inst getMaster] getName] ne $master} {
      lappend changed "$name resized"
    } elseif {$old_x != $x || $old_y != $y} {
      lappend changed "$name moved"
    }
  } elseif {![dict exists $patch_cells $name]} {
    puts $report [format "added    %-50s %-18s at (%.2f %.2f)" $name [[$inst getMaster] getName] [um $x] [um $y]]
    incr added
  }
}
set removed 0
dict for {name entry} $released {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}
dict for {name one} $patch_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $report "removed  $name"
    incr removed
  }
}
close $report
if {[llength $changed] > 0} {
  error "the repairs changed [llength $changed] released cells, such as [lrange $changed 0 4]"
}
lappend lines "changes: $added buffers added, $removed patch cells removed, no released cell changed; $joined joined the channel fences"

# Incremental routing of the touched nets
set rewired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]]
      ne [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]])} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rewired
  }
}
global_route -end_incremental
connect_supplies
set violations [file normalize [report_file 7_2_eco_route_drc.rpt]]
detailed_route -bottom_routing_layer $route_layer_low -top_routing_layer $route_layer_high \
  -output_drc $violations -verbose 1
lappend lines "rerouted: $rewired nets" {*}[routed_figures 7_2_eco_repair]

save_stage 7_2_eco_repair
save_stage 5_3_eco

extract_routed 5_3_eco
lappend lines "after: [design_rule_misses]"
lappend lines {*}[clock_figures]
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 7_2_eco_repair]
write_summary 7_2_eco_repair $lines
check_port_buffers
