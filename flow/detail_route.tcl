# Detailed routing
source [file join [file dirname [info script]] helpers.tcl]

open_stage 5_1_global_route 1
set_routing_layers -signal $route_layer_low-$route_layer_high -clock $clock_trunk_low-$clock_trunk_high
rule_clock_trunks

# Routes
# Signals keep to Metal2 to Metal5 and reach the cells' pins on Metal1;
# TopMetal1 and TopMetal2 carry the grid alone. The router cures the
# antennas that the diodes left.
set violations [file normalize [report_file 5_2_route_drc.rpt]]
detailed_route -bottom_routing_layer $route_layer_low -top_routing_layer $route_layer_high \
  -output_drc $violations -verbose 1
set lines [routed_figures 5_2_detail_route]

save_stage 5_2_detail_route

# Figures on extracted wires
# The database is written first, since extraction drops the router's
# patches.
extract_routed 5_2_detail_route
lappend lines {*}[clock_figures]
lappend lines {*}[sram_lead_lines]
lappend lines {*}[report_stage_timing 5_2_detail_route]
write_summary 5_2_detail_route $lines
