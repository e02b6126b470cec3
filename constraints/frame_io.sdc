# Frame interface on clk

set frame_clock [at_mean_arrival clk]
set frame_inputs [get_ports in_*]
set frame_outputs [get_ports out_*]

set_input_delay {*}$frame_clock -max 2.9 $frame_inputs
set_input_delay {*}$frame_clock -min 0.0 $frame_inputs
set_output_delay {*}$frame_clock -max 3.3 $frame_outputs
set_output_delay {*}$frame_clock -min 0.0 $frame_outputs
