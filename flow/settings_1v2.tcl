# Layout settings of release 1.2, after flow/settings.tcl

# Outline and pins stay where release 1.1's abstract has them
set outline_from_lef [file join [file dirname $flow_dir] views 1.1 alwar_scc.lef]
set pins_from_lef $outline_from_lef

# With the pins in place from the start, the first placement left the ring
# and the TAP near the middle, below the north quarter where their pins are
# and where the placed-design check wants them. They move there as a whole,
# as the lanes and the middle units do, and the sequencer, which reads most
# of the ring's update stage, with them, where release 1.0 had it.
set north_units {ring sequencer tap_bist}

# Datapath reset tree from the synchronizer's last stage
set reset_tree_sources {u_reset_sync.stage\[1\]$_DFF_PN0_}

# The trim readback's multiplexer reads the trim registers through buffers
# of their own, off the registers' path into the NCO increments
set isolated_loads {u_frequency_loop.*trim* u_trim_readback.snapshot*}
