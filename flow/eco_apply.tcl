# Functional patch from flow/eco_cones.py, applied to the open design
# The patch names registers by their synthesis names. Gates and nets of the
# patch take a prefix, since the new synthesis numbers them afresh and its
# numbers meet names of the old design.

set eco_prefix eco11_

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "the patch names $name, which the design does not hold"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_pin_net {inst pin} {
  set iterm [eco_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "$::eco_prefix[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port's net as the logic sees it: behind the port's buffers
proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm [odb_name $name]]
  if {$bterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm $name]
  }
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "the patch reads the port $name, which has no net"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]
        || [is_inverter_inst [[lindex $loads 0] getInst]]} {
      return $net
    }
    set output ""
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      return $net
    }
    set net $output
  }
  return $net
}

proc is_inverter_inst {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  set full "$::eco_prefix[string map {[ _ ] _ . _ $ _} $name]"
  set net [$block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $full]
  }
  return $net
}

# Resolve a reference of the patch to a net, or to a request that the
# caller settles (tie values and tree leaves)
proc eco_reference_net {reference} {
  set kind [lindex $reference 0]
  switch -- $kind {
    new {
      return [eco_new_net [lindex $reference 1]]
    }
    port {
      return [eco_port_net [lindex $reference 1]]
    }
    register - macro {
      return [eco_pin_net [eco_find_inst [lindex $reference 1]] [lindex $reference 2]]
    }
    anchor {
      return [eco_pin_net [eco_find_inst [lindex $reference 1]] [lindex $reference 2]]
    }
    anchors {
      return [eco_pin_net [eco_find_inst [lindex $reference 2]] [lindex $reference 1]]
    }
    default {
      error "cannot resolve the patch reference '$reference'"
    }
  }
}

# Logic of the patch. Returns a dict of the cells added, the registers
# rewired, the gates swept and the pins left for the caller: ties and tree
# leaves, as {inst pin reference}.
proc apply_eco_patch {data_file} {
  uplevel #0 [list source $data_file]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  set later {}

  # New registers under their synthesis names
  foreach entry $::eco_added_registers {
    lassign $entry name master outputs
    if {[$block findInst [odb_name $name]] ne "NULL"} {
      error "the new register $name is already in the design"
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "no cell $master for $name"
    }
    set inst [odb::dbInst_create $block $cell [odb_name $name]]
    foreach {pin net} $outputs {
      [eco_iterm $inst $pin] connect [eco_new_net $net]
    }
    lappend added $inst
  }

  # Gates of the cones
  foreach entry $::eco_gates {
    lassign $entry name master out_pin out_net inputs
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "no cell $master for $name"
    }
    set inst [odb::dbInst_create $block $cell "$::eco_prefix[string map {[ _ ] _ . _ $ _} $name]"]
    [eco_iterm $inst $out_pin] connect [eco_new_net $out_net]
    foreach {pin reference} $inputs {
      if {[lindex $reference 0] eq "tie"} {
        lappend later [list $inst $pin $reference]
      } else {
        [eco_iterm $inst $pin] connect [eco_reference_net $reference]
      }
    }
    lappend added $inst
  }

  # Register inputs: the changed registers' data pins leave their old
  # cones, whose gates are swept once nothing reads them
  set freed {}
  set rewired {}
  foreach entry $::eco_pins {
    lassign $entry name pin reference
    set inst [eco_find_inst $name]
    set iterm [eco_iterm $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend freed [$iterm getNet]
      $iterm disconnect
      dict set rewired $name 1
    }
    set kind [lindex $reference 0]
    if {$kind in {tie anchors} || ($kind eq "anchor" && $pin in {CLK RESET_B})} {
      lappend later [list $inst $pin $reference]
    } else {
      $iterm connect [eco_reference_net $reference]
    }
  }
  set swept [eco_sweep $freed]

  foreach name $::eco_removed_registers {
    error "the patch removes the register $name, which this stage does not handle"
  }
  return [dict create added $added rewired [dict keys $rewired] swept $swept later $later]
}

# Gates whose outputs nothing reads any more, back from the freed nets.
# Registers, macros and ports stop the sweep.
proc eco_sweep {nets} {
  set swept {}
  set pending $nets
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [is_register_inst $driver] || [$driver isDoNotTouch]} {
      continue
    }
    set outputs_read 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs_read
      }
    }
    if {$outputs_read > 0} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  return $swept
}

proc is_register_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
