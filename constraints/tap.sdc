# Test access port on tck, half its period outside

set tap_clock [at_mean_arrival tck]
set tap_budget [expr {0.5 * [get_property [get_clocks tck] period]}]
set tap_inputs [get_ports {tms tdi trst_n}]
set tap_outputs [get_ports {tdo tdo_en}]

set_input_delay {*}$tap_clock -max $tap_budget $tap_inputs
set_input_delay {*}$tap_clock -min 0.0 $tap_inputs

# tdo and tdo_en change on the falling edge, and the host samples them on the
# next one.
set_output_delay {*}$tap_clock -clock_fall -max $tap_budget $tap_outputs
set_output_delay {*}$tap_clock -clock_fall -min 0.0 $tap_outputs
