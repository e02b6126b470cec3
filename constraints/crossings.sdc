# Clock domain crossings and asynchronous resets
# Each crossing is bounded to one clk period, after the port budget where it
# starts at a port, with the clock latencies left out. Its hold check goes,
# since the clocks on either side have no fixed phase.

set crossing_bound [get_property [get_clocks clk] period]

# The update request flag enters a two-stage synchronizer on clk, and the
# shift stage stays still while the update stage copies it. One clk period
# keeps the load within four clk edges of the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ring_rst_n enters its own synchronizer on the clk side, and in test mode it
# clears the update stage directly.
set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]

# The BIST run request enters a two-stage synchronizer on clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# done enters a two-stage synchronizer on tck, and fail is held while done
# is high, so the synchronized done qualifies its capture.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# rst_n is asynchronous to every clock. It clears the datapath's reset
# synchronizer directly, enters the BIST controller's synchronizer, and in
# test mode bypasses both.
# It has no budget of its own; a zero delay against clk gives the
# synchronizer's first stage an arrival, and the bound rules its paths.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP directly on both tck edges, so its budget of half a
# tck period cannot be timed against the falling edge.
set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
