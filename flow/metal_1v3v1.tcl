# Metal-only change of release 1.3.1 on a copy of release 1.3's routed database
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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
}

proc move_pin {iterm net} {
  lappend ::lines [format "connection: %s from %s to %s" [pin_name $iterm] [net_name [$iterm getNet]] [$net getName]]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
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
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc is_inverter_cell {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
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
# Each bit's capture logic reads one cell of its pair and moves to the
# other where the new version differs.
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
set version_pins {}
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
  dict set version_pins $bit [list [lindex [concat $on_high $on_low] 0] $high_net $low_net $value]
}
if {$version != $metal_start_version} {
  error "the layout carries version $version, not $metal_start_version"
}
dict for {bit entry} $version_pins {
  lassign $entry reader high_net low_net value
  set want [expr {($metal_version >> $bit) & 1}]
  if {$want != $value} {
    move_pin $reader [expr {$want ? $high_net : $low_net}]
  }
}
lappend lines "version: $version to $metal_version"

# Registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    dict lappend registers [regsub {\$.*$} [$inst getName] ""] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "no single register $name"
  }
  set inst [dict get $::registers $name]
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    error "[$inst getName] drives no net"
  }
  return $inst
}

# Copies of a net through buffers and inverters, each with its polarity.
# A copy behind a hold delay cell is left out: it comes late.
proc net_copies {net {polarity 1}} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst] || [string match *dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set next [[output_iterm $inst] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[net_copies $next [expr {[is_inverter_cell $inst] ? !$polarity : $polarity}]]
    }
  }
  return $found
}

# The cell behind a net through buffers and inverters, and whether the net
# carries its output as it is
proc net_origin {net} {
  set polarity 1
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      return [list $driver $polarity]
    }
    if {[is_inverter_cell $driver]} {
      set polarity [expr {!$polarity}]
    }
    set net [[signal_input $driver] getNet]
  }
  error "[$net getName] has no origin within 32 repeaters"
}

proc read_register {net name} {
  lassign [net_origin $net] origin polarity
  set register [register $name]
  if {$origin ne $register || !$polarity} {
    error "[$net getName] is not a copy of [$register getName]"
  }
}

# Signals read
# Each is a register's output as it is, or the step's valid (rot_valid and
# rot_last), which the step register reads today. The hold bits are found
# by name, the others from the registers and the step register.
set step_register [register $hold_step_register]
set step_data [$step_register findITerm D]
lassign [net_origin [$step_data getNet]] valid_gate valid_polarity
set valid_master [expr {$valid_gate eq "" ? "" : [[$valid_gate getMaster] getName]}]
if {[string match sg13g2_nand2_* $valid_master]} {
  set valid_polarity [expr {!$valid_polarity}]
} elseif {![string match sg13g2_and2_* $valid_master]} {
  error "$hold_step_register's D is not behind a NAND2 or AND2 but [net_name [$step_data getNet]] ($valid_master)"
}
if {!$valid_polarity} {
  error "$hold_step_register's D reads the inverse of [$valid_gate getName]"
}
set gate_inputs [lmap iterm [$valid_gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
foreach name [list [dict get $hold_rotation valid] [dict get $hold_rotation last]] {
  if {[llength [lmap net $gate_inputs {expr {[catch {read_register $net $name}] ? [continue] : $net}}]] != 1} {
    error "[$valid_gate getName] does not read $name on one input"
  }
}
set valid_net [[output_iterm $valid_gate] getNet]
dict set sources valid_last [list [net_copies $valid_net [string match sg13g2_and2_* $valid_master]] \
  [list [register [dict get $hold_rotation valid]] [register [dict get $hold_rotation last]]]]

foreach symbol {slot0 slot1 parity} {
  set register [register [dict get $hold_rotation $symbol]]
  dict set sources $symbol [list [net_copies [[$register findITerm Q] getNet]] [list $register]]
}
dict for {copy bits} $hold_image_bits {
  set slot 0
  foreach bit $bits {
    set name [format $hold_image $bit]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    read_register $net $name
    dict set sources image/$copy/$slot [list [net_copies $net] [list [register $name]]]
    incr slot
  }
}

# Wiring
# Each spare pin, then what it reads: a signal above, a cluster gate's
# output, or a cluster's tie-high. Copy 0's cluster gives the inverse of
# its selected bit, copy 1's the bit, and the step cluster gives
# valid & !(parity ? bit1 : bit0) to the step register. Each cluster's
# buffer repeats the slot bit whose readers lie nearest: copy 1's slot0,
# copy 0's slot1.
set wiring {
  copy1.buf/A slot0
  copy0.buf/A slot1
  step.buf/A parity

  copy0.mux2/A0 image/0/0
  copy0.mux2/A1 image/0/1
  copy0.mux2/S copy1.buf
  copy0.inv/A image/0/2
  copy0.nand2/A image/0/3
  copy0.nand2/B copy1.buf
  copy0.oai21/A1 copy1.buf
  copy0.oai21/A2 copy0.inv
  copy0.oai21/B1 copy0.nand2
  copy0.xor2/A copy0.mux2
  copy0.xor2/B copy0.tiehi
  copy0.nor2/A copy0.buf
  copy0.nor2/B copy0.xor2
  copy0.aoi21/A1 copy0.buf
  copy0.aoi21/A2 copy0.oai21
  copy0.aoi21/B1 copy0.nor2

  copy1.mux2/A0 image/1/0
  copy1.mux2/A1 image/1/1
  copy1.mux2/S copy1.buf
  copy1.inv/A image/1/2
  copy1.nand2/A image/1/3
  copy1.nand2/B copy1.buf
  copy1.oai21/A1 copy1.buf
  copy1.oai21/A2 copy1.inv
  copy1.oai21/B1 copy1.nand2
  copy1.xor2/A copy1.oai21
  copy1.xor2/B copy1.tiehi
  copy1.nor2/A copy0.buf
  copy1.nor2/B copy1.mux2
  copy1.aoi21/A1 copy0.buf
  copy1.aoi21/A2 copy1.xor2
  copy1.aoi21/B1 copy1.nor2

  step.oai21/A1 step.buf
  step.oai21/A2 copy0.aoi21
  step.oai21/B1 valid_last
  step.aoi21/A1 step.buf
  step.aoi21/A2 copy1.aoi21
  step.aoi21/B1 step.oai21
}
set step_source step.aoi21

proc spare {role gate} {
  return [find spare_cluster_[dict get $::hold_clusters $role]_$gate]
}

proc spare_pin {pin} {
  if {![regexp {^(\w+)\.(\w+)/(\w+)$} $pin -> role gate name]} {
    error "cannot read the pin $pin"
  }
  set iterm [[spare $role $gate] findITerm $name]
  if {$iterm eq "NULL"} {
    error "no pin $pin"
  }
  return $iterm
}

# A spare input must still be on its cluster's own tie
proc on_own_tie {iterm role} {
  set driver [net_driver [$iterm getNet]]
  return [expr {$driver ne "" && [string match "spare_cluster_[dict get $::hold_clusters $role]_tie*" [$driver getName]]}]
}

# Distance from a cell to a net's nearest wire or pin
proc wire_distance {net inst} {
  lassign [inst_center $inst] x y
  set best ""
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set distance [expr {max([$shape xMin] - $x, $x - [$shape xMax], 0) + max([$shape yMin] - $y, $y - [$shape yMax], 0)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set readers {}
set outputs [dict create $step_source [spare {*}[split $step_source .]]]
foreach {pin symbol} $wiring {
  set iterm [spare_pin $pin]
  if {![$iterm isInputSignal]} {
    error "$pin is not an input"
  }
  regexp {^(\w+)\.} $pin -> role
  if {![on_own_tie $iterm $role]} {
    error "$pin is on [net_name [$iterm getNet]], not on its cluster's tie"
  }
  if {[dict exists $sources $symbol]} {
    dict lappend readers $symbol $iterm
  } elseif {[regexp {^(\w+)\.(\w+)$} $symbol -> role gate] && ![string match tie* $gate]} {
    dict set outputs $symbol [spare $role $gate]
  } elseif {![regexp {^(\w+)\.tiehi$} $symbol]} {
    error "cannot read the source $symbol"
  }
}

# Each gate that drives must have every input in the wiring, and each
# signal read must be
dict for {symbol gate} $outputs {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact [dict keys $wiring] "$symbol/[[$iterm getMTerm] getName]"] < 0} {
      error "$symbol/[[$iterm getMTerm] getName] is not in the wiring"
    }
  }
}
foreach symbol [dict keys $sources] {
  if {![dict exists $readers $symbol]} {
    error "no spare pin reads $symbol"
  }
}

# The copy of each signal that is nearest to its new readers, in the right
# polarity and with room for them under the fanout limit
set chosen {}
dict for {symbol entry} $sources {
  lassign $entry copies origin
  set taken [dict get $readers $symbol]
  set best ""
  foreach copy $copies {
    lassign $copy net polarity
    if {!$polarity || [load_count $net] + [llength $taken] > $fanout_limit} {
      continue
    }
    set distance 0
    foreach iterm $taken {
      incr distance [wire_distance $net [$iterm getInst]]
    }
    if {$best eq "" || $distance < [lindex $best 1]
        || ($distance == [lindex $best 1] && [string compare [$net getName] [[lindex $best 0] getName]] < 0)} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "no copy of $symbol has room for [llength $taken] more loads"
  }
  lassign $best net distance
  dict set chosen $symbol $net
  lappend lines [format "read: %s as %s (%s), %d to %d loads, %.1f um from its new loads" $symbol [$net getName] \
    [join [lmap register $origin {$register getName}] " and "] [load_count $net] [expr {[load_count $net] + [llength $taken]}] \
    [um $distance]]
}

# The spare outputs must be open
dict for {symbol gate} $outputs {
  set output [output_iterm $gate]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "$symbol ([$gate getName]) drives [$net getName] already"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$gate getName]_net"]
    move_pin $output $net
  }
  dict set chosen $symbol $net
}

# Moves
foreach {pin symbol} $wiring {
  if {[regexp {^(\w+)\.tiehi$} $symbol -> role]} {
    set net [[output_iterm [spare $role tiehi]] getNet]
  } else {
    set net [dict get $chosen $symbol]
  }
  move_pin [spare_pin $pin] $net
}
set step_output [dict get $chosen $step_source]
move_pin $step_data $step_output

# Spares taken into use, for the routed spare check
set stream [open [report_file 8_1_used_spares.txt] w]
foreach name [lsort [lmap gate [dict values $outputs] {$gate getName}]] {
  puts $stream $name
}
close $stream

# The hold logic as now connected, against its equation over every value
# of the signals read
proc gate_value {net values_name} {
  upvar $values_name values
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set gate [net_driver $net]
  if {$gate eq ""} {
    error "$name has no driver"
  }
  set in {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      dict set in [[$iterm getMTerm] getName] [gate_value [$iterm getNet] values]
    }
  }
  set master [[$gate getMaster] getName]
  switch -glob $master {
    sg13g2_tiehi { set value 1 }
    sg13g2_tielo { set value 0 }
    sg13g2_inv_* { set value [expr {![dict get $in A]}] }
    sg13g2_buf_* { set value [dict get $in A] }
    sg13g2_nand2_* { set value [expr {!([dict get $in A] && [dict get $in B])}] }
    sg13g2_nor2_* { set value [expr {!([dict get $in A] || [dict get $in B])}] }
    sg13g2_a21oi_* { set value [expr {!(([dict get $in A1] && [dict get $in A2]) || [dict get $in B1])}] }
    sg13g2_o21ai_* { set value [expr {!(([dict get $in A1] || [dict get $in A2]) && [dict get $in B1])}] }
    sg13g2_xor2_* { set value [expr {[dict get $in A] ^ [dict get $in B]}] }
    sg13g2_mux2_* { set value [expr {[dict get $in S] ? [dict get $in A1] : [dict get $in A0]}] }
    default { error "[$gate getName] ($master) is not a gate of the hold" }
  }
  dict set values $name $value
  return $value
}
set symbols [lsort [dict keys $sources]]
set cases [expr {1 << [llength $symbols]}]
for {set case 0} {$case < $cases} {incr case} {
  set values {}
  set given {}
  set index 0
  foreach symbol $symbols {
    set value [expr {($case >> $index) & 1}]
    dict set values [[dict get $chosen $symbol] getName] $value
    dict set given $symbol $value
    incr index
  }
  set slot [expr {2 * [dict get $given slot1] + [dict get $given slot0]}]
  set hold [dict get $given image/[dict get $given parity]/$slot]
  set want [expr {[dict get $given valid_last] && !$hold}]
  if {[gate_value $step_output values] != $want} {
    error "the hold logic gives [expr {!$want}] where it must give $want: $given"
  }
}
lappend lines "hold logic: equal to valid & !hold over all $cases values of the [llength $symbols] signals read"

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
    if {[load_count $net] > $fanout_limit} {
      error "[$net getName] now drives [load_count $net] pins, over the fanout limit"
    }
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set touched [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched]
global_route -end_incremental
set violations [file normalize [report_file 8_1_route_drc.rpt]]
detailed_route -bottom_routing_layer $route_layer_low -top_routing_layer $route_layer_high \
  -output_drc $violations -verbose 1
lappend lines "nets rerouted: [llength $touched]"

# Layers of each rerouted net; a metal-only change keeps off the top
# metals
set stream [open [report_file 8_1_rerouted.txt] w]
foreach net $touched {
  puts $stream [$net getName]
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "[$net getName] has a via that is not the technology's"
        }
        set ends [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set ends [list [[$shape getTechLayer] getName]]
      }
      foreach layer $ends {
        if {$layer ni $signal_layers} {
          error "[$net getName] has wire on $layer"
        }
        dict set layers $layer 1
      }
    }
  }
  set layers [lsort -command {apply {{a b} {expr {[lsearch $::signal_layers $a] - [lsearch $::signal_layers $b]}}}} [dict keys $layers]]
  lappend lines [format "rerouted: %s, %d loads, on %s" [$net getName] [load_count $net] \
    [expr {[llength $layers] > 0 ? [join $layers " "] : "no wire"}]]
}
close $stream
lappend lines {*}[routed_figures 8_1_metal]

write_db [layout_file final odb]
write_def [layout_file final def]
write_verilog [layout_file final v]

# Slack of the new paths at both corners, on extracted wires: into the step
# register, and from each register read through the spare pin that reads it
extract_routed 8_1_metal
set step_pin [sta::db_to_sta_pin $step_data]
foreach corner {slow fast} {
  foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -to $step_pin -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
      error "no path to [pin_name $step_data]"
    }
    lappend lines [format "%s %s: %.3f ns into %s" $label $corner [get_property $path slack] [pin_name $step_data]]
  }
  dict for {symbol entry} $sources {
    lassign $entry copies origin
    set through [sta::db_to_sta_pin [lindex [dict get $readers $symbol] 0]]
    foreach register $origin {
      set clock [sta::db_to_sta_pin [$register findITerm CLK]]
      foreach {side label} {max setup min hold} {
        set path [lindex [find_timing_paths -from $clock -through $through -to $step_pin -path_delay $side -corner $corner] 0]
        if {$path eq ""} {
          error "no path from [$register getName] through [pin_name [lindex [dict get $readers $symbol] 0]]"
        }
        lappend lines [format "%s %s: %.3f ns from %s through %s" $label $corner [get_property $path slack] \
          [$register getName] [pin_name [lindex [dict get $readers $symbol] 0]]]
      }
    }
  }
}
lappend lines {*}[report_stage_timing 8_1_metal]
write_summary 8_1_metal $lines
