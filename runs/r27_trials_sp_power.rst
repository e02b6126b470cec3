r27: ALWAR-SCC-SP 1.0's power-recovery trials
=============================================

Run r26 signed the derivative off OPEN on its power goal: 86.715 mW over
the frames at the fast corner against release 1.3.1's 86.10 mW. The
sign-off's power check reads the single-port macros' accesses lower than
their energy (specification, *Power of the weight SRAMs*), but it reads
them 2.96 mW above the two-port macros' figure, and the goal is judged on
that count. These trials look for the rest of the gap in the logic.

Cause
-----

The sign-off's table of cells (``power/instances.tsv`` of run r26) showed
553 scan flops of drive 2 where the synthesized netlist has none (291 after
the first placement, 372 after the placement's repair, 553 after the repair
behind the clock tree), and about 1,900 gates of drive 2 to 8, while the
routed design kept 0.509 ns of setup at the sign-off. The setup and design
repairs size cells up on the placement's estimate of the wires, which reads
setup about 0.5 ns lower than the sign-off on this layout (worst -0.020 ns
after the repair behind the tree in r26), and the flow never gave the spare
slack back.

Probe on r26's database
-----------------------

On r26's database after the repair behind the tree, with the placement's
estimate of the wires and the sign-off's activity over the frames set on
every pin, sizing down every cell on a path with setup slack changed 2,606
cells (2,475 down, 131 up) and moved the router's power estimate from
80.184 to 79.428 mW (0.756 mW less); setup at the slow corner on the
estimate went from -0.019 to +0.148 ns. This is an estimate on other wires
than the sign-off's, taken to judge the idea before a run.

Trials
------

Each trial rebuilt the derivative's layout in the main build from the
working tree (about four minutes on four threads) and ran the sign-off's
power check alone (``--only power``, its own output folder).

::

    trial                                   resized   setup, flow    cells    power check
    r26 (no recovery)                       --        +0.390 ns      62,657   86.715 mW
    1: behind the setup repair              1,686     +0.200 ns      62,873   86.100 mW
    2: and on the routed wires, no margin   1,686+0   +0.200 ns      62,873   (as 1)
    3: and on the routed wires, 0.05 ns     1,686+1,718  +0.060 ns   62,872   85.639 mW

Trial 1 read 86.10032 mW, 0.0003 mW over the goal: the repair behind the
tree left 7 ends at up to -0.130 ns on the estimate, and the routed stage
added 752 hold cells instead of r26's 536. In trial 2 the recovery on the
routed wires went to -0.003 ns and was taken back whole, so nothing
changed. Trial 3 keeps 0.05 ns of setup on the flow's extraction in the
routed recovery: 1,718 more cells changed size, 751 cells were added by the
hold repair, 3 moved, 3,731 nets were routed again with no router marker,
no antenna violation and no wiring fault; setup +0.060 ns at the slow
corner and hold +0.080 ns fast and +0.220 ns slow on the flow's extraction;
1,005,038 um2 of cells (r26: 1,012,306). The power check read 85.639 mW:
internal 56.30, switching 29.31, clock 13.28, sequential 36.91,
combinational 28.04, macros 7.41 mW; 8,306.0 nJ over the window.

Trial 3's settings went into ``flow/settings_sp.tcl`` (commits c5f1836 for
the flow's settings, off by default, and 6c000dc for the derivative); the
layout of the main build has final DEF md5 659455ab, signed off in run r28.
