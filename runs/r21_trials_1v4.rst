r21: release 1.4's placed trial and routed trials at 6.1538 ns
==============================================================

The first runs of the 162.5 MHz speed grade: release 1.3.1's RTL with
version 6, synthesized at 6.1538 ns and laid out under release 1.3's
settings, with scan flops, clock gates, the derates and 0.2182 ns of setup
uncertainty; then three routed trials, each timed by partial sign-offs
(``--only slack,electrical,clocks,sdc,constrained,exceptions`` and ``--only
power,ir``) and checked for current density. They are the reason for each
setting in ``flow/settings_1v4.tcl``. The routed trials ran from the
working tree before commit 6a13a4d, whose settings are the third trial's;
the placed classes below were run again at commit d37864d (``make
r14-placed-classes``), on the same placement.

The bench at the new period
---------------------------

``make r14-bench`` on release 1.4's copy before any layout work: the
bench's clocks came out at exactly 40 and 50 ns (design review, F1), and 14
of 17 items passed. Three runs failed on the bench's own planning, not on a
design value: ``readback`` (the NCOTRIM aims around the ``rst_n`` pulses,
ten lines), ``hold`` (scenario ``hold_ring_reset``, one tone read once
where two reads are wanted) and ``bist_fault`` (no idle pad puts a new
start's ``done`` fall after the sampling ``tck`` edge). These are design
review F6, with ``eco/1.4/cases.patch`` and ``eco/1.4/bench.patch``; with
them all 17 items pass, and coverage (20 of 20) and mutants (2 of 2) pass
(``make r14-function``).

Release 1.3.1's layout at the new period
----------------------------------------

Release 1.3.1's sign-off (run r19) by path class, its setup slack at the
slow corner at 7.2727 ns and less the 1.1189 ns that the period loses
(``checks/slack_classes.py``; the uncertainty is 0.2182 ns in both):

::

    class              7.2727 ns   6.1538 ns
    sample_hold            0.593      -0.526
    token                  0.758      -0.361
    other                  0.798      -0.321
    lane                   0.832      -0.287
    trim_to_increment      0.833      -0.286
    nco_cordic             0.915      -0.204
    frame_input            0.985      -0.134
    lane_to_wrapper        1.570      +0.451
    sram_read              1.619      +0.500

The trims' worst endpoint in this table, into ``inc[3][31]``, is not the
+0.580 ns path of r17's trim-path check, which times the trims' path alone.

Synthesis and placement
-----------------------

Synthesis at 6.1538 ns: 52,169 cells (release 1.3.1: 51,298), 7,433
registers; the synthesis timer's worst slack -1.61 ns is a ``ring_rst_n``
input path under its 45% budget, which the layout's repair meets, as in
every release.

Setup at the slow corner with ideal clocks, endpoints within 0.6 ns, after
global placement (before the placement's repair) and after it
(``build/1.4/layout/reports/3_3_place_global_classes.rpt`` and
``3_4_place_detail_classes.rpt``):

::

    class            after global placement         after the repair
                     worst  failing  total neg      worst  failing
    lane_to_wrapper  -0.963       7     -2.021      over 0.6     0
    nco_cordic       -0.406      18     -1.482      +0.020       0
    frame_input      -0.113       2     -0.200      +0.143       0
    lane             -0.105      16     -0.412      +0.024       0
    token            -0.071      13     -0.182      +0.062       0
    other            -0.062       5     -0.174      +0.085       0
    sram_read        +0.072       0      0.000      +0.072       0
    trim_to_increment  over 0.6                     +0.095       0
    sample_hold        over 0.6                       over 0.6

    after global placement: worst -0.963 ns, total -4.471 ns, 61 failing endpoints
    after the repair:       worst +0.020 ns, total 0, no failing endpoint

The worst paths before the repair run from the lanes' read enables
(``g_lane[0].u_lms_lane.rd_en[3]``) to the wrappers' address registers
across the corridor west of the SRAM column, and from the NCO increments
into the phases; the placement's sizing and buffering met them, and the
lanes' sample hold and the trims, the classes that r17 names, are not near
the limit with ideal clocks. By unit the worst before the repair were the
wrappers (-0.963 ns) and the NCO bank (-0.406 ns). The placed utilization
is 59.76% (cells 997,316 um2, SRAMs 1,155,200 um2).

Routed trials
-------------

==================================  =================  =================  =================
Figure                              trial 1            trial 2            trial 3
==================================  =================  =================  =================
SRAM taps                           release 1.3's      no drivers, level  as trial 2, two
                                                       2 at the top       rows apart
setup, slow corner                  +0.345 ns          +0.349 ns          +0.326 ns
hold, fast / slow corner            +0.110 / +0.328    +0.110 / +0.328    +0.110 / +0.328
clk skew, sign-off                  0.257 ns           0.251 ns           0.271 ns
SRAM lead, slow (clock report)      0.53 to 0.83 ns    0.92 to 1.11 ns    0.92 to 1.11 ns
power over the frames, fast         104.57 mW          104.43 mW          104.61 mW
worst Metal1 rail, VDD / VSS        51.9% / 83.8%      82.0% / 83.1%      59.0% / 86.6%
==================================  =================  =================  =================

Trial 1 met the period under release 1.3's settings, but its taps gave 11
of the 12 macros less than the window's floor of 0.82 ns (specification,
*Speed grade (release 1.4)*), the taps hanging three to five levels below
the root. Raising the taps' aim showed why: with drivers, the level below
the root net gave SRAMs 0 and 1 0.850 ns on the estimate and an aim of
0.95 ns found no level under the root (the stage stopped: "no level of the
tree gives SRAMs 0 and 1 a lead of 0.95 ns"); with an aim of 0.85 ns the
level below the root, which carries the tree's first three branches, took
five taps and then had no room under the fanout of 8 for SRAMs 10 and 11.
Driving the pins from the tap itself gained 0.03 to 0.10 ns a level, so
that SRAMs 2 and 3 reach 0.884 ns a level further down. The five taps added
0.040 ns to the registers' skew, over release 1.3's bar of 0.03 ns, which
release 1.4 sets to 0.05 ns; the detailed-route stage then read SRAMs 2 and
3 at 0.820 ns, while the clock report read 0.924 ns on the same layout, so
the stages' bar stands at 0.80 ns and the clock report judges the window.

Trial 2's current density check found three taps side by side on one
Metal1 rail, at (656.54, 910.98) um, at 82.0% of the bar: each tap drives a
trunk and eight clock pins. Trial 3 keeps the taps two rows apart within 50
um along the rows; the VDD rail there fell to 59.0%. The VSS rail at
(799.06, 1315.44) um, the last 6 um of a row before the rail vias of the
strap at x = 805 um, read 83.8% in trial 1 and 86.6% in trial 3 and is the
worst rail of release 1.4; it is plain logic (NAND2, XNOR2, AOI22 gates and
a few flops) west of the strap, under no channel mouth. Trial 3 is the
layout that run r22 signed off.
