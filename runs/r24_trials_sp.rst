r24: ALWAR-SCC-SP 1.0's placed trial and routed trials
======================================================

The first runs of the derivative: release 1.3.1's copy with the patches of
``eco/sp/``, synthesized at 7.2727 ns and laid out on its own outline with
scan flops, clock gates, the derates and 0.2182 ns of setup uncertainty,
first through placement, then routed and timed by partial sign-offs
(``--only slack,electrical,clocks,sdc,constrained,exceptions`` and ``--only
power,ir``) and checked for current density. The runs used a build folder
of their own (``make BUILD=... sp-synth sp-layout sp-placed-classes
sp-layout-check sp-gds``) from the working tree that commits e9c9d69 and
f44aef5 hold; the main build at commit 46c8519 rebuilt the last routed
layout byte for byte (final DEF md5 9b9a7277). They are the reason for each
setting in ``flow/settings_sp.tcl``.

Synthesis
---------

51,618 cells (7,337 registers, 2,103 buffers, 10 ties, 12 macros), 778,085
um2 of standard cells and 593,862 um2 of macros; release 1.3.1's netlist has
51,298 cells and 780,975 um2. The wrappers have 96 registers fewer (one
address register for two), and 77 clock gates as before. A first form of
the wrapper, which gave the write-back's address priority over the read's,
gave 50,908 cells; the placed trial was run on both.

Floorplan
---------

::

    design area (cells and macros, no spares)   1,371,947 um2 = 53.02% of the core
    core                                        1256.16 x 2060.10 um (2,617 sites, 545 rows)
    die                                         1346.40 x 2154.24 um = 2,900,469 um2
    SRAM column                                 x 884.64 to 1301.28, y 67.73 to 2083.09 um
                                                2015.36 um high, 44.74 um of the core spare
    fences                                      x 593.08 to 1301.28 um, 80 um high, 56,656 um2
                                                (drawn as before: 421.64 x 80 = 33,731 um2)
    spares                                      18,307 um2, 2.35% of the cells; 53.72% with them
    placed utilization                          60.11%; routed 62.6%

The floorplan script and the placed-design check both read 53.02%, and
53.72% with the spares beside it (design review, D2).

Fences, mouths and spares
-------------------------

Each fence is 34.2 to 34.7% dense as a whole, and 55.7 to 57.8% between
its macros, where 334 to 340 of its 340 wrapper registers stand: the
registers sit at the macro pins and their gates beside them, so the 287 um
west of the macros holds almost nothing and leaves routing room where the
channel opens. The mouth (the first 160 um of each fence, held to 45% at
global placement, its rails without vias but in the middle column) is
empty (design review, D1).

128 gate clusters (102 on the 141.4 um grid and 26 added), every sample of
the cell area within 99.3 um of a cluster; ten banks of eight flops at five
sites on x = 513 um, 80 um west of the fences, every sample within 808.9 um
of a site (rule 850 um; the farthest at a channel's east end, (1295.1,
1555.4) um). The first placement found samples in the corners east of the
column's ends that no cluster could reach: the rows there end at the core's
edge, so a cluster's 26.4 um strip found no place at the sample. The
points now stand 15 um inside the core's edges (``spare_core_inset``).

Setup by path class after placement
-----------------------------------

Slow corner, ideal clocks (``make sp-placed-classes``):

::

    after global placement       213 endpoints within 0.6 ns, none failing
      trim_to_increment +0.194   u_frequency_loop.trim[129] -> u_nco_bank.inc[4][31]
      nco_cordic        +0.261
      other             +0.265   u_frame_sequencer.base_inc[97] -> u_nco_bank.inc[3][31]
      token             +0.291
      lane              +0.298
      frame_input       +0.440
      sram_read, sram_write, lane_to_wrapper, sample_hold, bist: not within 0.6 ns
    after the placement's repair  97 endpoints within 0.6 ns, worst +0.487 ns (nco_cordic)

No class fails at 7.2727 ns, so no class needed a change at its cause.
Hold with ideal clocks reads -0.524 ns at the fast corner, at the SRAMs'
inputs (``A_DIN`` of SRAM 2) before the taps give the macros their lead;
it is met once the tree and the repairs stand.

SRAM clock and the lead window
------------------------------

The window at 7.2727 ns (specification, *ALWAR-SCC-SP 1.0 (single-port
derivative)*): floor 0.68 ns from the single-port macro's slow-corner input
hold (worst ``A_DIN[31]`` of SRAM 11: 0.869 + 0.050 + 0.090 - 0.336 = 0.673
ns; the twelve macros need 0.623 to 0.671 ns), ceiling 3.2 ns from the read
capture's hold at the fast corner (1.728 ns fast, 3.81 ns slow by the fit
``fast = 0.464 L - 0.041``, less 0.6 ns for the fit). The first routed
trial aimed at 0.70 ns with a tap skew bar of 0.08 ns and gave leads of
0.710 to 0.919 ns with five pairs on the net below the root; the taps then
added 0.063 ns to the registers' skew. The layout that followed aims at
0.72 ns, with three pairs below the root and three a level lower and the
release 1.4 skew bar of 0.05 ns: leads 0.789 to 1.032 ns at the slow corner
(widest 0.873 to 1.097), 0.319 to 0.467 ns at the fast corner.

Routed layout
-------------

Global route without overflow, no router marker, antenna or wiring fault;
64,287 cells without fill (1,026,199 um2); hold repair added 1,517 cells at
the tree and 1,465 in the repairs after routing (2,987 named ``hold*``,
882 delay cells; 557 of them drive a macro input net, the fast corner's
input hold with the flow's 0.1 ns margin). The partial sign-off: setup
+0.498 ns at the slow corner (``u_frequency_loop.integral_operand[9]`` to
``trim[131]``), hold +0.107 ns at the fast corner (lane 0's weight delay)
and +0.339 ns at the slow corner, in every mode; clk skew 0.193 ns, its
earliest sinks lane 1's gradient registers (1.538 ns) and its latest
channel 2's read-capture registers and lane 0's tokens (1.749 ns), all on
ungated branches; the taps on the branches that feed the column add 0.04 ns
of it. 112,420 um of trunk on Metal3 to Metal5 on the double rule.

Power, drop and current density
-------------------------------

Over the frames at the fast corner (``--only power,ir``): 87.235 mW against
the goal of 86.10 mW, release 1.3.1's figure. By group against release
1.3.1: macros 7.41 mW (4.45), clock 13.29 (14.56), sequential 37.14
(37.19), combinational 29.40 (29.91); every group but the macros stands
below. The two macros' Liberty files give the same energy per read and per
write, and both releases do four reads and four writes per macro and frame,
so the figure was read further: the power check takes a macro clock edge's
energy as the product of its enables' separate probabilities, which counts
a two-port macro's accesses 4.9 times low and a single-port macro's 2.9
times low (``make sram-energy``; specification, *Power of the weight
SRAMs*). The layout cannot recover the 1.13 mW.

Static drop 0.39% (5.15 mV, bar 1.6%); worst Metal1 rail 61.4% of the
current-density bar (VDD at (572.74, 1787.94) um, among plain logic), worst
strap 42.9% (TopMetal2 at an east pin), worst via 22.7% (TopVia2 under a
south pin). Every rail end at the column has a via within 3.0 um (VDD) or
12.7 um (VSS).

Own checks on the routed layout
-------------------------------

Gate-level scan through the nine chains (eight of 882 or 883 flops, one of
300), the broken chain caught, the four reset orders, BIST with faults in
channels 0, 5 and 11; current density with four damaged copies failing;
TM2.bR with a moved strap failing; the clock report in the window 0.68 to
3.2 ns, its placed copy and four bad windows failing; the trim path; the
trunks with two damaged copies failing; the routed spares with five
damaged copies failing; the cluster room (63.7% at most, the placed copy
failing); the version swap, read as ``0x5A5C1001`` where ``0x1A5C1001`` is
expected; the proof of the placed netlist; the early sign-off.

Hold margin trial
-----------------

After run r25 (design review K1), a trial in a build folder of its own
with the hold repair's margin at 0.05 ns instead of the flow's 0.1 ns
(``hold_margin``), on the same netlist and settings otherwise: 1,357 cells
named ``hold*`` instead of 2,987, of which 326 drive a macro input net
instead of 557; a partial sign-off (``--only slack,power,electrical``)
read setup +0.509 ns, hold +0.076 ns at the fast corner and 86.715 mW over
the frames (87.235 mW in run r25), with the electrical checks passing.
``flow/settings_sp.tcl`` took the margin at commit e4c07b3, and the main
build rebuilt the trial's layout byte for byte (final DEF md5 a1f6aac8).
