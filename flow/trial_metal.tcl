# Metal-only change on a copy of release 1.3's routed database: the version
# from 4 to the trial's, and one register bit with its next-state gate moved
# onto a bank flop and a cluster gate nearby. No cell is added, removed,
# moved or resized; only connections and their wires change.
source [file join [file dirname [info script]] helpers.tcl]

open_stage 7_0_start 1
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_low-$route_layer_high -clock $clock_trunk_low-$clock_trunk_high
rule_clock_trunks
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The released cells, their places and the pins of every net
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set lines {}

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The spare and version cells and the scan-enable tree stay dont_touch but
# while their pins move
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    lappend held $object
    $object setDoNotTouch 0
  }
}

# Version
# Each bit's capture logic reads one cell of its pair; where the trial's
# value differs, it moves to the other cell beside it.
proc tie_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_net"]
    $iterm connect $net
  }
  return $net
}
set version 0
set version_moves 0
for {set bit 0} {$bit < 4} {incr bit} {
  set high_net [tie_net [find [format $version_cell_name $bit u_high]] L_HI]
  set low_net [tie_net [find [format $version_cell_name $bit u_low]] L_LO]
  set on_high [lmap iterm [$high_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set on_low [lmap iterm [$low_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $on_high] + [llength $on_low] != 1} {
    error "version bit $bit's pair has [llength $on_high] readers on the tie-high and [llength $on_low] on the tie-low"
  }
  set value [expr {[llength $on_high] == 1}]
  incr version [expr {$value << $bit}]
  set want [expr {($trial_version >> $bit) & 1}]
  if {$want == $value} {
    continue
  }
  set reader [lindex [concat $on_high $on_low] 0]
  move_pin $reader [expr {$want ? $high_net : $low_net}]
  incr version_moves
  lappend lines [format "version: bit %d's capture logic %s moved from the %s to the %s" $bit \
    [[$reader getInst] getName] [expr {$want ? "tie-low" : "tie-high"}] [expr {$want ? "tie-high" : "tie-low"}]]
}
lappend lines "version: $version to $trial_version, $version_moves connections moved"
if {$version == $trial_version} {
  error "the layout already carries version $trial_version"
}

# The moved bit
# A scan flop on the datapath reset, as the bank flops are, whose next state
# is one gate of a cluster's kinds that only it reads, whose inputs leave
# room under the fanout limit, and which stands near a bank and a cluster,
# is taken: the nearest such one.
set kinds {
  sg13g2_inv_1 inv sg13g2_buf_1 buf sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_a21oi_1 aoi21
  sg13g2_o21ai_1 oai21 sg13g2_xor2_1 xor2 sg13g2_mux2_1 mux2
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# The cell that clocks a register: the clk port's tree, or a clock gate
# behind it. A register behind a gate is taken only where the gate's test
# input is scan_en's, as a bank gate's is, so the bank gate can share its
# enable.
proc clock_source {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 ? "free" : ""}]
    }
    if {[is_clock_gate $driver]} {
      set test [driver_inst [[$driver findITerm SCE] getNet]]
      if {$test eq "" || ![string match "${::scan_buffer_prefix}*" [$test getName]]} {
        return ""
      }
      return $driver
    }
    set net [[signal_input $driver] getNet]
  }
  return ""
}

set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_bank_(\d+)_flop_(\d+)$} [$inst getName] -> bank flop] && $bank == $trial_bank} {
    dict lappend banks $bank $inst
  }
}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_cluster_(\d+)_([a-z0-9]+)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}

set best ""
foreach register [$block getInsts] {
  set name [$register getName]
  if {![string match sg13g2_sdfrbpq_* [[$register getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set reset_driver [driver_inst [[$register findITerm RESET_B] getNet]]
  if {$reset_driver eq "" || ![string match "${reset_buffer_prefix}*" [$reset_driver getName]]} {
    continue
  }
  set gate [driver_inst [[$register findITerm D] getNet]]
  if {$gate eq "" || ![dict exists $kinds [[$gate getMaster] getName]]} {
    continue
  }
  if {[load_count [[output_iterm $gate] getNet]] != 1} {
    continue
  }
  set roomy 1
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [load_count $net] >= $fanout_limit || [llength [$net getBTerms]] > 0
          || [driver_inst $net] eq "" || [string match *tie* [[[driver_inst $net] getMaster] getName]]} {
        set roomy 0
      }
    }
  }
  set source [clock_source $register]
  if {!$roomy || $source eq ""} {
    continue
  }
  if {$source ne "free" && [load_count [[$source findITerm GATE] getNet]] >= $fanout_limit} {
    continue
  }
  set functional 0
  foreach iterm [[[$register findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      incr functional
    }
  }
  if {$functional == 0 || $functional >= $fanout_limit} {
    continue
  }
  lassign [inst_center $register] rx ry
  dict for {bank flops} $banks {
    set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 0]
    lassign [inst_center $flop] fx fy
    set to_bank [expr {abs($rx - $fx) + abs($ry - $fy)}]
    if {$to_bank > [dbu $trial_reach]} {
      continue
    }
    set role [dict get $kinds [[$gate getMaster] getName]]
    dict for {cluster members} $clusters {
      lassign [inst_center [dict get $members $role]] cx cy
      set cost [expr {$to_bank + abs($cx - $fx) + abs($cy - $fy) + abs($cx - $rx) + abs($cy - $ry)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $register $gate $bank $flop $cluster $role $source]
      }
    }
  }
}
if {$best eq ""} {
  error "no register lies within $trial_reach um of bank $trial_bank"
}
lassign $best cost register gate bank flop cluster role source
set spare [dict get $clusters $cluster $role]
set bank_gate [find spare_bank_${bank}_gate]
if {$source eq "free"} {
  set enable_net [[output_iterm [dict get $clusters $cluster tiehi]] getNet]
} else {
  set enable_net [[$source findITerm GATE] getNet]
}
lappend lines [format "moved bit: %s with its next-state gate %s (%s) onto %s and %s; bank %d's gate enabled from %s" \
  [$register getName] [$gate getName] [[$gate getMaster] getName] [$flop getName] [$spare getName] $bank \
  [expr {$source eq "free" ? "the cluster's tie-hi" : "the enable of [$source getName]"}]]

# Spare gate inputs from the old gate's input nets, pin for pin
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    move_pin [$spare findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
  }
}
set spare_output [output_iterm $spare]
set next_net [$spare_output getNet]
if {$next_net eq "NULL"} {
  set next_net [odb::dbNet_create $block "[$spare getName]_net"]
  $spare_output connect $next_net
}
move_pin [$flop findITerm D] $next_net

# The bank's gate opens where the register's clock runs; its enable leaves
# its scan-enable leaf, whose load falls by one, and its clock pin stays on
# its leaf
set gate_enable [$bank_gate findITerm GATE]
set leaf_net [$gate_enable getNet]
set leaf_driver [driver_inst $leaf_net]
if {$leaf_driver eq "" || ![string match "${scan_buffer_prefix}*" [$leaf_driver getName]]} {
  error "[$bank_gate getName]/GATE is not on the scan-enable tree"
}
move_pin $gate_enable $enable_net
lappend lines [format "bank %d's gate enable: from the scan-enable leaf %s (%s, now %d loads) to %s" $bank \
  [$leaf_net getName] [$leaf_driver getName] [load_count $leaf_net] [$enable_net getName]]

# The register's readers move to the bank flop; the register itself stays
# on its chain
set flop_q [[$flop findITerm Q] getNet]
set moved 0
foreach iterm [[[$register findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    move_pin $iterm $flop_q
    incr moved
  }
}
lappend lines "moved bit: $moved readers now on [$flop getName]/Q"
foreach net [list $next_net $flop_q $enable_net] {
  if {[load_count $net] > $fanout_limit} {
    error "[$net getName] now drives [load_count $net] pins, over the fanout limit"
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# Nothing but connections changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    error "a cell was added: $name"
  }
  if {[dict get $released $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "$name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $released]} {
  error "a cell was removed"
}

# Routing of the touched nets
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set violations [file normalize [report_file 8_1_route_drc.rpt]]
detailed_route -bottom_routing_layer $route_layer_low -top_routing_layer $route_layer_high \
  -output_drc $violations -verbose 1
lappend lines "nets rerouted: [llength $touched] ([join [lsort [lmap net $touched {$net getName}]] {, }])"

set stream [open [report_file 8_1_rerouted.txt] w]
foreach net $touched {
  puts $stream [$net getName]
}
close $stream
lappend lines {*}[routed_figures 8_1_metal]

write_db [layout_file final odb]
write_def [layout_file final def]
write_verilog [layout_file final v]

# Slack of the moved bit at both corners, on extracted wires
extract_routed 8_1_metal
foreach corner {slow fast} {
  foreach {side pin} [list max [$flop getName]/D min [$flop getName]/D] {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
      error "no path to $pin"
    }
    lappend lines [format "moved bit: %s %s slack into %s %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      $pin [get_property $path slack]]
  }
  foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -from [$flop getName]/CLK -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
      error "no path from [$flop getName]"
    }
    lappend lines [format "moved bit: %s %s slack from %s %.3f ns" $corner $label [$flop getName] [get_property $path slack]]
  }

  # The bank gate's enable is a new unbuffered wire into a clock-gating
  # check, and the register's gate takes a load on its own
  set enable_pins [list [$bank_gate getName]/GATE]
  if {$source ne "free"} {
    lappend enable_pins [$source getName]/GATE
  }
  foreach pin $enable_pins {
    foreach {side label} {max setup min hold} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
      if {$path eq ""} {
        error "no path to $pin"
      }
      lappend lines [format "moved bit: %s %s slack into %s %.3f ns" $corner $label $pin [get_property $path slack]]
    }
  }
}
lappend lines {*}[report_stage_timing 8_1_metal]
write_summary 8_1_metal $lines
