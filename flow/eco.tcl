# Repairs on the routed database, with extracted wires
source [file join [file dirname [info script]] helpers.tcl]

open_stage 5_2_detail_route 1
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_low-$route_layer_high -clock $clock_trunk_low-$clock_trunk_high
rule_clock_trunks
extract_routed 5_3_eco_before
set lines [lmap line [report_stage_timing 5_3_eco_before] {string cat "before: " $line}]
lappend lines "before: [design_rule_misses]"

# The netlist and the places before the repairs
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
}

# Repairs
# The flow's constraints time the shift paths and both SRAM port sets at
# the functional clock, which covers what the three sign-off modes time.
# Hold is repaired to the flow's margin at the fast corner, where the
# routed wires left some paths short of it. The tree's cells and nets are
# held as they are.
global_route -start_incremental
set tree {}
set tree_nets {}
foreach port $clock_ports {
  set network [clock_network [clock_port_net $port]]
  foreach inst [dict get $network cells] {
    lappend tree [sta::db_to_sta_inst $inst]
  }
  foreach net [concat [dict get $network trunks] [dict get $network leaves]] {
    lappend tree_nets [$net getName]
  }
}
set tree_nets [get_nets $tree_nets]
set_dont_touch $tree
set_dont_touch $tree_nets
set lifted [lift_fences]
set earlier [instance_names]
repair_design
repair_timing -setup -skip_last_gasp {*}$repair_timing_options
# Power recovery on the extracted wires, which show the slack that the
# placement's estimate held back
if {$recover_power > 0} {
  set sized [instance_masters]
  repair_timing -recover_power $recover_power -setup_margin $recover_power_margin {*}$repair_timing_options
  set recovered [changed_masters $sized [instance_masters]]
}
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
unset_dont_touch $tree
unset_dont_touch $tree_nets
hold_spares 1
set joined [lay_fences $lifted]
set gathered [gather_new_cells $earlier]
detailed_placement
check_placement -verbose

# Changes, and the wires of every net that they touch
set report [open [report_file 5_3_eco_changes.rpt] w]
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {![dict exists $cells $name]} {
    puts $report [format "added    %-40s %-22s at (%.2f %.2f)" $name $master [um $x] [um $y]]
    incr added
  } else {
    lassign [dict get $cells $name] old_master old_x old_y
    if {$old_master ne $master} {
      puts $report [format "resized  %-40s %s to %s" $name $old_master $master]
      incr resized
    } elseif {$old_x != $x || $old_y != $y} {
      puts $report [format "moved    %-40s by (%.2f %.2f)" $name [um [expr {$x - $old_x}]] [um [expr {$y - $old_y}]]]
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set removed 0
dict for {name entry} $cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $report [format "removed  %-40s %s" $name [lindex $entry 0]]
    incr removed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]]
      ne [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]])} {
    dict set touched [$net getName] 1
  }
}
# Trunks that the router narrowed to the default width away from their
# pins are routed again with the rest, where a release asks for it
set tapered {}
if {$clock_trunk_taper_reroute} {
  source [file join [file dirname [info script]] trunk_tapers.tcl]
  set tapered [tapered_trunks [clock_trunks]]
  foreach name $tapered {
    dict set touched $name 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
if {$added + $resized + $moved + $removed == 0} {
  puts $report "no change"
}
close $report
lappend lines "changes: $added cells added, $resized resized, $moved moved, $removed removed; $joined joined and $gathered brought into the channel fences"
if {$recover_power > 0} {
  lappend lines "power recovery at $recover_power% of the paths with slack: [llength $recovered] cells of another size"
}
if {$clock_trunk_taper_reroute} {
  lappend lines "tapered trunks routed again: [llength $tapered] ([join $tapered {, }])"
}

# Incremental routing of the touched nets
global_route -end_incremental
connect_supplies
set violations [file normalize [report_file 5_3_eco_route_drc.rpt]]
detailed_route -bottom_routing_layer $route_layer_low -top_routing_layer $route_layer_high \
  -output_drc $violations -verbose 1
lappend lines "rerouted: $rewired nets" {*}[routed_figures 5_3_eco]

save_stage 5_3_eco

# Figures on extracted wires
extract_routed 5_3_eco
lappend lines "after: [design_rule_misses]"
lappend lines {*}[clock_figures]
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 5_3_eco]
write_summary 5_3_eco $lines
check_port_buffers
