# Configuration ring on ring_clk, 45% of its period outside

set ring_clock [at_mean_arrival ring_clk]
set ring_budget [expr {0.45 * [get_property [get_clocks ring_clk] period]}]
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_rst_n}]
set ring_outputs [get_ports ring_out]

set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs
