# The functional patch on the released synthesis netlist, for the proof
# that the patch gives the changed RTL before any layout work
source [file join [file dirname [info script]] helpers.tcl]
source [file join [file dirname [info script]] eco_apply.tcl]

load_views
read_verilog $env(ECO_OLD_NETLIST)
link_design alwar_scc
set block [ord::get_db_block]
set db [ord::get_db]

set patch [apply_eco_patch $env(ECO_PATCH_DATA)]

# Clock and reset pins go on the net of their anchor register, and each
# tie value gets one cell
set ties {}
foreach entry [dict get $patch later] {
  lassign $entry inst pin reference
  set iterm [eco_iterm $inst $pin]
  if {[lindex $reference 0] eq "tie"} {
    set value [lindex $reference 1]
    if {![dict exists $ties $value]} {
      set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set tie [odb::dbInst_create $block $master "${eco_prefix}tie_$value"]
      set net [odb::dbNet_create $block "${eco_prefix}tie_net_$value"]
      [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
      dict set ties $value $net
    }
    $iterm connect [dict get $ties $value]
  } else {
    $iterm connect [eco_reference_net $reference]
  }
}

write_verilog $env(ECO_NETLIST_OUT)
write_def [file rootname $env(ECO_NETLIST_OUT)].def
puts "patch: [llength [dict get $patch added]] cells added, [llength [dict get $patch rewired]] registers rewired, [llength [dict get $patch swept]] gates swept, [dict size $ties] tie cells"
