# Setup and hold repair behind the clock tree
source [file join [file dirname [info script]] helpers.tcl]

open_stage 4_2_sram_taps 1
set block [ord::get_db_block]

# Port buffers
# Sign-off wants a buffer between each switching port and the logic, and
# the placement leaves many ports on registers and gates. Each such port
# gets one. The repairs below would otherwise move loads back onto a port
# net or size its buffers away, so every port net and the repeaters on it
# are held as they are.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[port_meets_logic $bterm]} {
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [list [$net getName]]] \
        -buffer_name port_buffer_ -net_name port_net_
    } else {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [list [$bterm getName]]] \
        -buffer_name port_buffer_ -net_name port_net_
    }
    lappend port_buffers [$bterm getName]
  }
}
set buffered [llength $port_buffers]
set port_nets {}
set port_repeaters {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  lappend port_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend port_repeaters [sta::db_to_sta_inst [$iterm getInst]]
    }
  }
}
set_dont_touch $port_repeaters
set_dont_touch [get_nets $port_nets]
estimate_parasitics -placement

# Repairs
# Setup is repaired at the slow corner and hold at both, each corner with
# its own views. Hold keeps a margin, which the SRAMs' inputs need on this
# kit to stay met at sign-off. The tree's cells and nets are held as they
# are, since the repairs would size its leaf buffers by the data paths and
# buffer its nets against slew.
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
set placed [master_counts]
repair_design
repair_timing -setup -skip_last_gasp {*}$repair_timing_options
# Power recovery: the setup and design repairs size cells up and never give
# the spare slack back, so cells on paths with slack may be sized down again
# before the hold repair
if {$recover_power > 0} {
  set sized [instance_masters]
  repair_timing -recover_power $recover_power {*}$repair_timing_options
  set recovered [changed_masters $sized [instance_masters]]
} else {
  set recovered {}
}
set repaired [master_counts]
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
set held [master_counts]
unset_dont_touch $tree
unset_dont_touch $tree_nets
hold_spares 1

# Legal places
set joined [lay_fences $lifted]
set gathered [gather_new_cells $earlier]
puts "$joined repair cells joined the fences of the SRAM channels, $gathered more were brought into them"
detailed_placement
check_placement -verbose
set trunks [rule_clock_trunks]

# Figures
estimate_parasitics -placement
set lines [list "port buffers: $buffered added; [llength $port_nets] port nets and [llength $port_repeaters] port repeaters held" "repair cells in the channel fences: $joined standing there, $gathered brought in"]
foreach {label before after} [list "setup and design repair" $placed $repaired "hold repair" $repaired $held] {
  set added [added_repeaters $before $after]
  lappend lines [format "%s: %+d buffers and delay cells (%s); delay cells %d before, %d after" \
    $label [tcl::mathop::+ 0 {*}[dict values $added]] $added [delay_cells $before] [delay_cells $after]]
}
if {$recover_power > 0} {
  lappend lines "power recovery at $recover_power% of the paths with slack: [llength $recovered] cells of another size"
}
lappend lines {*}[clock_figures]
lappend lines "$trunks trunk nets with the rule $clock_trunk_rule"
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 4_3_cts_repair]
write_summary 4_3_cts_repair $lines
check_port_buffers

save_stage 4_3_cts_repair
