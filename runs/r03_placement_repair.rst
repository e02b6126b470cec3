r03: repair before legalizing, and the weight clear
===================================================

With the constraints fixed, the placed design (commit 346bd72) missed setup
by 2.41 ns on one path and by up to 0.86 ns on the lanes::

    u_frame_sequencer.clear_en  ->  g_channel[3].u_weight_memory.write_data[23]/D   -2.41
    g_lane[1].u_lms_lane.token[4][12]  ->  g_lane[1].u_lms_lane.weight[27]/D       -0.86

The first was one sequencer register driving the clear select of all twelve
wrappers down the 2.2 mm SRAM column. Each wrapper now registers the clear
first (commit 15baa8c), which moves the clear one cycle later and leaves the
first accepted frame at ``e0 + 260``.

The second was an AND-OR gate of the lane's read multiplexer driving a long
wire with a 2.15 ns slew: the placer's own buffering had left it. The
detailed-placement step now runs ``repair_design`` and ``repair_timing
-setup`` under ideal clocks before legalizing (commit cf27762).

======================================  ==========  ==========
Worst setup, slow corner                 before      after
======================================  ==========  ==========
lane read multiplexer                    -0.86 ns    met
SRAM read capture                        -0.39 ns    -0.40 ns
``scan_en`` to the scan enables          -2.08 ns    -1.47 ns
======================================  ==========  ==========

The SRAM read path and the scan enable tree were left for r04.
