# Layout settings of alwar_scc

set flow_dir [file dirname [file normalize [info script]]]

# Kit views
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The flow's technology and cell LEFs are the ones that sign-off reads the
# layout with; the kit's own technology LEF names its top via rules apart.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
set corner_libs(slow) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set wire_rc_script platforms/ihp-sg13g2/setRC.tcl
set site_name CoreSite
set threads 4

# Outline, height over width
set target_utilization 0.53
set utilization_tolerance 0.005
set aspect_ratio 1.6
set die_margin 45.12

# Routing tracks
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_layer_low Metal2
set route_layer_high Metal5

# Signal pins
set pin_order_file $flow_dir/pin_order.txt
set pin_layer(west) Metal3
set pin_layer(north) Metal2
set pin_length 1.0
set pin_width 0.2
set north_pin_pitch 10.0

# Frame registers along the west edge
set west_band_width 40.0
set frame_register_reach 20.0

# The clk pin stands within this of its sinks' centre along the north edge
set clock_pin_reach 30.0

# SRAM column
set channel_height 90.0
set back_gap 10.0
set macro_halo 5.0

# Power grid
set ring_width 10.0
set ring_spacing 6.0
set ring_offset 4.0
set followpin_width 0.44
set tm1_width 6.0
set tm1_spacing 4.0
set tm1_pitch 50.0
set tm1_offset 50.0
set rail_via_columns 4
set channel_mouth 160.0
set tm2_width 10.0
set tm2_spacing 10.0
set tm2_pitch 100.0
set tm2_offset 30.0
set macro_m5_width 4.0
set macro_m5_spacing 6.0
set macro_m5_pitch 20.0
set macro_m5_offset 4.0
set sram_grid_halo 2.0
set supply_pin_depth 8.0
set supply_via_enclosure 0.5
set wide_tm2_width 5.0
set wide_tm2_run 50.0
set wide_tm2_space 5.0

# Scan twins, chains and enable tree
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_clocks {clk clk clk clk clk clk clk clk ring_clk}
set scan_strip_width 40.0
set scan_output_buffer sg13g2_buf_2

# Fanout and cell of each enable tree level from the leaves, the last
# repeated. The kit's Liberty limits every output to a fanout of 8, and the
# upper levels drive four, which keeps their long wires quick.
set scan_enable_fanouts {8 8 4}
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_buffer_prefix scan_enable_buffer_

# Placement density
set place_density 0.60

# Units, by the names that their registers keep
set unit_patterns {
  interface {^u_frame_(input|output)\.}
  lane_0 {^g_lane\\?\[0\\?\]\.}
  lane_1 {^g_lane\\?\[1\\?\]\.}
  lane_2 {^g_lane\\?\[2\\?\]\.}
  nco_cordic {^u_nco_bank\.}
  reference_buffer {^u_reference_buffer\.}
  frequency_loop {^u_(frequency_loop|trim_readback)\.}
  wrappers {^g_channel\\?\[\d+\\?\]\.u_weight_memory\.}
  sequencer {^u_frame_sequencer\.}
  ring {^u_config_ring\.}
  tap_bist {^u_(tap_controller|memory_bist)\.}
}
set unit_net_limit 16
set mid_units {nco_cordic reference_buffer frequency_loop}

# Clock trees
# The Liberty's fanout limit of 8 holds for the clock pins too, so leaf
# clusters are eight sinks at most.
set fanout_limit 8
set clock_ports {clk ring_clk tck}
set clock_gate_master sg13g2_slgcp_1
# Tree buffers: plain buffers of at most this drive resistance (kohm)
set clock_buffer_resistance 1.6
set clock_cluster_size $fanout_limit
set clock_max_skew 0.15

# Options of the place-and-route tool's own, set by its hook script
set tree_builder_options {}
set repair_timing_options {}
set clock_trunk_rule clock_trunk
set clock_trunk_low Metal3
set clock_trunk_high Metal5

# Trunk check: the way into a pin may leave the trunk rule within this
# reach, and default-width stubs up to this length stand at vias.
set clock_trunk_access_reach 5.0
set clock_trunk_stub 1.0
set clock_trunk_taper_reroute 0

# SRAM clock taps
# Each macro hangs on a buffer of its own, and each pair on a tap of the
# tree far enough up that its macros are clocked this much before their
# wrapper registers at the slow corner; the specification asks for 0.35 ns
# at least.
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_buffer sg13g2_buf_8
set sram_clock_drivers 1
# A tap drives the long way from the tree to its pair's two drivers
set sram_tap_buffer sg13g2_buf_16
set sram_clock_lead 0.35
set sram_clock_lead_aim 0.45
set sram_tap_skew 0.03
set sram_tap_legalize 0
# Highest level of the tree that a tap may hang on, counted from the root
# net at level 1
set sram_tap_top_level 1
# Rows kept between taps within a reach along the rows (um); 0 leaves them
# where they tap
set sram_tap_rows_apart 0
set sram_tap_reach 50.0

# Repair behind the tree
set hold_margin 0.1
# Power recovery behind the setup repair: the share of the paths with
# setup slack whose cells may be sized down; 0 leaves the sizes as the
# setup repair left them
set recover_power 0
# and the setup slack that the recovery on the routed wires keeps (ns)
set recover_power_margin 0.0
# Capacitance of the routed wires at each corner against the nominal
# extraction, as corner and scale pairs; empty reads the nominal wires at
# both corners
set routed_corner_capacitance {}
set port_buffer sg13g2_buf_4

# Routing
# A share of every routing layer is kept back from the global router for
# the detailed router's vias and pin access, less on Metal4 and Metal5,
# which reach no cell pin.
set global_route_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.2 Metal5 0.2}
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set extraction_rules platforms/ihp-sg13g2/rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a later release
# The defaults keep release 1.0's layout: the outline follows the
# netlist's area, the north pins move to the clock's sinks after the first
# placement, the repairs buffer the datapath reset, and the load nets stay
# as synthesis wrote them.
set pins_from_lef ""
set north_units {}
set outline_from_lef ""
set reset_tree_sources {}
set reset_tree_fanouts {8 8 4}
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_buffer_prefix reset_tree_buffer_
set isolated_loads {}
set isolation_buffer sg13g2_buf_1

# Spare cells, none by default
# A release that plans them sets the cluster and bank pitches; the cells,
# their ties and the loads of each tie stay as below.
set spare_cluster_pitch 0
set spare_cluster_reach 100.0
set spare_cluster_cells {
  inv sg13g2_inv_1 buf sg13g2_buf_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1
}
set spare_cluster_ties {tielo_a sg13g2_tielo L_LO tielo_b sg13g2_tielo L_LO tiehi sg13g2_tiehi L_HI}
set spare_cluster_loads {
  tielo_a {inv/A buf/A nor2/A nor2/B oai21/A1 oai21/A2 oai21/B1}
  tielo_b {xor2/A xor2/B mux2/A0 mux2/A1 mux2/S}
  tiehi {nand2/A nand2/B aoi21/A1 aoi21/A2 aoi21/B1}
}
set spare_bank_pitch 0
set spare_bank_reach 0
set spare_bank_flops 8
set spare_bank_flop sg13g2_sdfrbpq_1
set spare_banks_per_site 2
set spare_bank_enable tie
set spare_sample_step 20.0
set spare_edge_clearance 80.0
set spare_core_inset 0
set spare_area_share 3.0
set version_cell_name {}
set version_capture_pattern {}
set version_pairs_to_readers 0
set version_reader_reach 10.0
set mouth_density 0
set mouth_middle_vias 0

# Channel fences and the straps at the SRAM column
# A pair's fence spans its SRAMs and the keep-out west of them. A release
# with narrower SRAMs gives each fence its area (um2), and the fence then
# reaches west of the SRAMs to hold it; the channel mouth, the spare
# corridor and the bank sites move with its west end. A release can also
# set the TopMetal1 straps so that a pair ends at the column's keep-out,
# where the rails beside the SRAMs end, so that each of those rails has a
# via near its end.
set fence_area 0
set tm1_at_column 0

if {[info exists ::env(LAYOUT_SETTINGS)]} {
  foreach release_settings $::env(LAYOUT_SETTINGS) {
    source $release_settings
  }
}
