# Standalone constraints of one sign-off mode, from the routed layout
# The port budgets count from the registers' mean clock arrival, which the
# mode's SDC works out on the layout. Written back, they name the register
# nearest that mean as the reference pin, so the file needs nothing else.
source [file join [file dirname [info script]] helpers.tcl]

set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set figures $::env(HANDOFF_FIGURES)
set constraints [file join [file dirname $::env(LAYOUT_SDC)] $mode.sdc]
foreach input [list [layout_file final def] $spef $constraints] {
  if {![file readable $input]} {
    error "cannot read $input"
  }
}

# Routed layout at the slow corner
read_physical_views
foreach lib $::corner_libs(slow) {
  read_liberty $lib
}
read_def [layout_file final def]

# The release's own constraints, as sign-off reads them
# The SPEF is read again after the constraints, since a load set after the
# first arrival query is timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
read_spef $spef

# Figures for the read-back
set stream [open $figures w]
puts $stream "clocks [llength [all_clocks]]"
puts $stream [format "setup_slack %.6f" [worst_slack -max]]
puts $stream [format "hold_slack %.6f" [worst_slack -min]]
close $stream

# Written constraints, under a line naming their origin
set written $sdc.written
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set text [read $stream]
close $stream
set stream [open $sdc w]
puts $stream "# Written by flow/handoff_sdc.tcl from the routed layout; $mode mode, port budgets from the slow corner's clock arrival"
puts -nonewline $stream $text
close $stream
file delete $written
