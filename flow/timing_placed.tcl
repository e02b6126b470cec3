# Timing of the placed design
source [file join [file dirname [info script]] helpers.tcl]

open_stage 3_4_place_detail
estimate_parasitics -placement

# Constraint gaps
check_constraint_gaps

# Paths under ideal clocks
set paths [report_file 3_5_timing.rpt]
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $paths
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $paths
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $paths

# Timing summary
set summary [report_file 3_5_timing_summary.rpt]
report_checks -scenes slow -path_delay max -format summary > $summary
report_checks -scenes fast -path_delay min -format summary >> $summary
utl::redirectStringBegin
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
set totals [utl::redirectStringEnd]
set stream [open $summary a]
puts -nonewline $stream $totals
close $stream
set stream [open $summary]
puts [read $stream]
close $stream
