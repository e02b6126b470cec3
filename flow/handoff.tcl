# Timing view and LEF abstract of the routed layout for one corner
# A session holds one corner only, since with several loaded the fast view
# takes the slow clock-to-output and hides hold misses at the top.
source [file join [file dirname [info script]] helpers.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set lib_view $::env(HANDOFF_LIB)
set lef_view $::env(HANDOFF_LEF)
set work [file join [file dirname $lib_view] work [file rootname [file tail $lib_view]]]
file delete -force $work
file mkdir $work

# Sign-off extracts the slow corner with 12% more capacitance than nominal
# and the fast one with 12% less, and so do we.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88

# File text
proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

# Extraction
# The timer takes the wires only from a SPEF, so the nominal extraction is
# written out and read back with the corner's capacitance unit.
proc extract_corner {corner spef} {
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) $::extraction_rules]
  write_spef $spef.nominal
  set text [read_text $spef.nominal]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::capacitance_scale($corner) PF" text] != 1} {
    error "$spef.nominal: no '*C_UNIT 1 PF' line to scale"
  }
  write_text $spef $text
  file delete $spef.nominal
}

# Constraints without driving cells
# The driving cell's delay would count into every arc of the view, and the
# parent times its own drivers, so we read copies of the release's
# constraints that leave set_driving_cell out.
proc undriven_constraints {source folder} {
  file mkdir $folder
  set dropped 0
  foreach sdc [glob [file join $source *.sdc]] {
    set kept {}
    foreach line [split [read_text $sdc] \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
        continue
      }
      if {[string match {*\\} $line]} {
        error "$sdc: a set_driving_cell line goes on to the next one"
      }
      incr dropped
    }
    write_text [file join $folder [file tail $sdc]] [join $kept \n]
  }
  if {$dropped == 0} {
    error "no set_driving_cell line in the constraints"
  }
}

# Generator line
# A writer may put its own stamp, with a version, on the first line. We put
# one that names this script in its place, so that two builds of a layout
# give the same file.
proc stamp_view {from to line} {
  set text [read_text $from]
  regsub {^(/\*[^\n]*\*/|#[^\n]*)\n} $text {} text
  foreach folder [list $::env(LAYOUT_DIR) [file dirname $to]] {
    if {[string first [file normalize $folder] $text] >= 0} {
      error "$from names the build folder $folder"
    }
  }
  write_text $to "$line\n$text"
  file delete $from
}

# Routed layout at this corner
read_physical_views
read_db [layout_file final odb]
foreach lib $::corner_libs($corner) {
  read_liberty $lib
}
set spef [file join $work alwar_scc_$corner.spef]
extract_corner $corner $spef
read_spef $spef

# Constraints
# The SPEF is read again after them, since a load set after the first
# arrival query is timed wrongly until then.
set ::clock_tree_built 1
undriven_constraints [file dirname $::env(LAYOUT_SDC)] [file join $work constraints]
read_constraints [file join $work constraints $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# Views
set origin "Written by flow/handoff.tcl from the routed layout"
write_timing_model -library_name alwar_scc_$corner $work/view.lib
stamp_view $work/view.lib $lib_view "/* $origin; $mode mode, $corner corner */"
if {$lef_view ne ""} {
  write_abstract_lef -bloat_occupied_layers $work/view.lef
  stamp_view $work/view.lef $lef_view "# $origin"
}
