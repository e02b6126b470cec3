r30: the phase sample after the loop step, release 1.4 and ALWAR-SCC-SP 1.0
===========================================================================

Release 1.4 and the derivative sampled the NCO phase of slot ``k`` in cycle
``G + 14 + k`` and carried it ``10 - k`` increments forward. Frame n's step
in slot ``k`` loads the trim at edge ``b + 36 + k`` (``b`` its capture edge,
``G = b + 24``), so the increment changes from cycle ``G + 13 + k``, and a
slot ``k' <= k - 2`` of frame n+2 was sampled before it: a tone that the map
moved two or more slots down, or named in a lower second slot, got frame
n's step only in frame n+3. The patches in ``eco/sample/`` sample slot
``k`` in cycle ``G + 12 + T + k``, where the last step's increment is in
place, and carry it ``12 - T - k`` increments. This record covers the
vectors, the bench runs and the layouts up to the recorded sign-offs of run
r31, all in the main build, which started empty, from the working trees
that commits 7463d08 to fb42b6c hold. The hand-off scripts read the
constraints of the release handed off (commits 4267d59 and 89cb8fc).

Model and vectors
-----------------

Under the mended model every existing vector of both copies is byte for
byte as before (``make_cases.py --check``): none of them moves a stepping
tone two slots down, and where the increment does not change between the
two sample cycles the projected phase is the same. A model whose
projection is one increment long fails the same check on
``hold_reset.vec`` and ``hold_ring_reset.vec``.

The new case ``tone_move`` (two lanes) has map 1,4,6,2 with slots 0 to 2
held, and image B, with slots 0 and 3 swapped, loads in frame n's period::

    tone_move: frame n at 4144 steps tone 2 in slot 3 at 4183 (trim -193655 -> 209946);
      frame n + 2 at 4192 is the first under map 2,4,6,1
    tone_move: without frame n's step the outputs first differ at edge 4223, frame n + 2;
      with slot k sampled in cycle G + 14 + k, 37 of 121 output frames differ, the first at edge 4223

kp is 16: with kp 11 to 14 the trim swings by about 10**8 and the
cancellation fails, and at 18 the step no longer shows in the outputs. As a
run of its own, ``tone_move`` made the bench's thirteenth run, which the
first sign-off of release 1.4 failed ("bench/runs: 13 runs (at most 12)"),
so the ``hold`` run replays it as its sixth scenario (commit f3e8a6b).

Bench runs
----------

=============================================  ==========  ======================================
Copy and run                                   Verdict     First failure
=============================================  ==========  ======================================
1.4, ``tone_move`` at 6.1538 ns                PASS
1.4, ``tonemap workload grid loop resets``     PASS
1.4, ``hold`` with six scenarios               PASS
SP, ``tone_move`` and those five, 7.2727 ns    PASS
1.4 without ``rtl.patch``, ``tone_move``       FAIL, 37    edge 4223, channel 0 expected i fff8
                                                           q 02c9, got i 0002 q 02a4
1.4 without ``rtl.patch``, ``hold``            FAIL        scenario tone_move, 37 checks failed;
                                                           the five hold scenarios 0
SP without ``rtl.patch``, ``tone_move``        FAIL, 37    edge 4223
LANES 3, 1.4, ``tone_move`` (slot 5 to 0)      PASS
LANES 3, ``tonemap workload``                  PASS
LANES 3 without ``rtl.patch``, ``tone_move``   FAIL, 20    edge 4223
=============================================  ==========  ======================================

``make sample-bench-fails`` (in CI) gave "BENCH FAIL, as it must, first miss
at edge 4223 (37 checks failed in test tone_move)" for both copies, and
``make sample-lanes3`` gave BENCH PASS for ``tone_move``, ``tonemap`` and
``workload`` with three lanes and "the old schedule first misses frame n +
2's output at edge 4223". ``make r14-bench`` passed release 1.4's bench on
the mended RTL. The 162.5 MHz locked runs take the mended RTL as well.

Release 1.4's layout
--------------------

The first layout went through under release 1.4's settings. Every pair's
tap climbed to level 3 (SRAMs 0 to 3 on ``clknet_2_1_0_clk``, 4 to 11 on
``clknet_2_0__f_clk``) at 0.856 to 0.943 ns on the estimate, and the taps
took the registers' skew from 0.113 to 0.121 ns. Its sign-off at commit
23f09f7 (without ``--record`` taking effect) failed the bench's run count
and one setup path::

    fail setup/func/slow_1p08V_125C: -0.27426 ns (at least 0),
      g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/Q to g_lane[0].u_lms_lane.weight[26]$_DFF_P_/D

The flow's routed timing had the same path at +0.016 ns. Its last three
gates (``sg13g2_inv_1``, ``sg13g2_a221oi_1``, ``sg13g2_nand2_2``) drive 98,
105 and 84 fF of wire, with slews up to 2.09 ns, and sign-off extracts the
slow corner with 1.12 times the nominal capacitance, which the flow's
extraction rules give. The routed stages of release 1.4 now read a copy of
the wires for each corner scaled as sign-off scales them
(``routed_corner_capacitance``, commit 89a8dc7). The routed repair then
started from -0.460 ns on that path and ended at +0.010 ns worst, with 1,550
cells added and 396 resized. Everything before the routed repair came out
as before.

The derivative's layout
-----------------------

The first layout stopped in the SRAM taps stage::

    SRAMs 8 and 9: level 4 gives leads 0.482 and 0.480 ns
    SRAMs 8 and 9: level 3 gives leads 0.660 and 0.656 ns
    Error: sram_taps.tcl, 221 no level of the tree gives SRAMs 8 and 9 a lead of 0.72 ns

SRAMs 0 to 7 had taken the four places that the fanout of 8 leaves on the
net below the root buffer. A second layout let the last pairs hang on the
root net and went through, but its sign-off stopped at once in the supply
sources check: 24 supply points no longer stood at pin centres. The
floorplan had set the die from the new netlist at 53% (1,365,131 um2 of
cells and macros against 1,371,947), 1344.00 x 2150.40 um instead of the
released 1346.40 x 2154.24 um, and the north pins had followed the new
clock sinks. The derivative now takes its outline and pins from its
released abstract (``outline_from_lef`` and ``pins_from_lef`` on
``views/sp/alwar_scc.lef``, commit fb42b6c): "every pin where
views/sp/alwar_scc.lef has it", 52.75% at the floorplan. In that outline
the taps reach the aim below the root net again (SRAMs 8 to 11 on the net
below the root buffer at 0.801 to 0.865 ns, SRAMs 0 to 7 a level lower at
0.748 to 0.825 ns), and the same layout came out byte for byte (final DEF
``02e06a3f``) with the root-net setting taken back. The taps take the
registers' skew from 0.092 to 0.098 ns. The abstract it writes has the
released size and pin shapes; its antenna figures are new.

=============================================  =====================  =====================
Layout (the flow's own reports)                Release 1.4            ALWAR-SCC-SP 1.0
=============================================  =====================  =====================
synthesized cells (registers)                  52,726 (7,433)         50,777 (7,337)
cells without fill                             71,673                 61,413
hold cells at the tree                         1,651                  829
routed repair                                  1,550 added, 396       341 added, 1,798
                                               resized                resized
clk skew, slow corner                          0.231 ns               0.156 ns
SRAM leads, slow corner                        0.975 to 1.082 ns      0.766 to 0.905 ns
SRAM leads, fast corner                        0.373 to 0.410 ns      0.324 to 0.378 ns
lead window                                    0.84 to 3.0 ns         0.68 to 3.2 ns
router markers, antennas, wiring faults        0, 0, 0                0, 0, 0
=============================================  =====================  =====================

The spare tables were regenerated from the new first placements (``make
r14-spare-table sp-spare-table``); in both only the version pairs stand at
new places, beside their readers.

Views and hand-off
------------------

With the constraints of the release handed off, the views of releases 1.0
to 1.3.1 come out byte for byte as committed; release 1.4's and the
derivative's are new with their layouts. A release 1.0 SDC written by
``flow/handoff_sdc.tcl`` and read back against release 1.0's constraints
passed, and its copies with clk at 6.1538 ns and without one case analysis
line (``g_channel[9].u_weight_memory.u_sram/B_BIST_EN``) failed "clocks and
case analysis as in the release's constraints" ("missing: clock clk period
7.2727", "not in the release's constraints: clock clk period 6.1538";
"missing: case 0 on pin ..."). Release 1.3's sign-off and hand-off are in
r31.
