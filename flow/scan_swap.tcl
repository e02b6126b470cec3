# Scan flops in place of the clk and ring_clk flops
source [file join [file dirname [info script]] helpers.tcl]

open_stage 2_3_macros
set block [ord::get_db_block]
set db [ord::get_db]
set clocks [registers_by_clock]
set scan_clocks [lsort -unique $scan_chain_clocks]

# Flops to swap. A falling-edge flop on a scan clock, or one reached by two
# clocks, would need a lockup latch, so it stops the step.
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $clocks $name]} {
    continue
  }
  set clock [dict get $clocks $name]
  if {[llength $clock] != 1} {
    error "register $name is reached by the clocks $clock"
  }
  if {$clock ni $scan_clocks} {
    if {[regsub {/fall$} $clock "" edge] && $edge in $scan_clocks} {
      error "register $name takes the falling edge of $edge"
    }
    incr kept
    continue
  }
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    error "register $name of $clock is a $plain, which has no scan twin"
  }
  lappend swaps $inst [dict get $scan_twins $plain]
}

# The database swaps only masters with the same pins, so each flop is made
# anew under its own name with the scan twin and its nets
set area_before 0.0
set area_after 0.0
set swapped {}
foreach {inst twin} $swaps {
  set name [$inst getName]
  set master [$db findMaster $twin]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  set area_before [expr {$area_before + [master_area [$inst getMaster]]}]
  set area_after [expr {$area_after + [master_area $master]}]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  dict incr swapped [dict get $clocks $name]
}

dict for {clock count} $swapped {
  puts "$count flops of $clock swapped to scan flops"
}
puts "$kept registers of other clocks kept"
puts [format "Flop area %.0f um2 before the swap, %.0f um2 after" $area_before $area_after]

save_stage 2_4_scan_swap
