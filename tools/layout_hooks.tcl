# laypnr's own commands and options, which the layout scripts reach through
# these procedures and variables

# The tree builder otherwise spends skew on timing
set ::tree_builder_options [list -max_skew $::clock_max_skew]

# Repairs keep cells where the placement put them
set ::repair_timing_options {-skip_cell_moves}

# Trunk nets keep to the trunk layers
proc trunk_routing_layers {nets} {
  set_net_routing -layers $::clock_trunk_low-$::clock_trunk_high $nets
}

# Opens, dangling wires and pins without wire on the routed signal nets
proc wiring_faults {} {
  return [check_wiring]
}
