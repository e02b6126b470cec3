# Scan ports, 45% of the period of their chain's clock outside
# Chains 0 to 7 shift on clk and chain 8 on ring_clk.

set scan_clock [at_mean_arrival clk]
set scan_budget [expr {0.45 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$scan_clock -max $scan_budget $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max $scan_budget $scan_outputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs

# Chain 8 takes the ring port budget.
set_input_delay {*}$ring_clock -max $ring_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]
