# Clocks, margins, drivers and loads, shared by every mode

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# Margins
# The setup uncertainty is 3% of the period, written to 0.1 ps.
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_clock_uncertainty -setup [format %.4f [expr {0.03 * $period}]] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]
