r07: the 1.6 to 1 outline, a planned placement, grid and tree, and an ECO stage
================================================================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the design from an empty build
folder at commit f6139e0 (the later commits up to this record change only
documents, checks and the hand-off rule): synthesis, the layout of the
frozen RTL on the new outline, the hand-off views, the feed-point check,
the whole sign-off run in func, shift and bist at the slow, typical and
fast corners, and the project's own checks, in 32 minutes for the build and
the run on eight cores. The run ended::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        60 of 60 items passed, 223 s
    PASS  electrical   28 of 28 items passed, 222 s
    PASS  ir           2 of 2 items passed, 532 s
    PASS  drc          3 of 3 items passed, 1565 s
    PASS  lvs          10 of 10 items passed, 598 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS alwar_scc: 30 passed; not applicable: frozen, levels, faults, record

The own checks passed after it (``make signoff-own``, rerun once the
damaged trunk-rule copy had named a net that the new tree does not have,
commit 9a7b731). The
worst paths and each exception's endpoints are in ``r07_paths.rst``.

Before and after
----------------

r05 is the first routed layout, whose run r06 signed off; both columns are
whole sign-off runs unless a row names the project's own check.

===============================================  =============================  ============================================
Figure                                           r05 / r06                      r07
===============================================  =============================  ============================================
die, height over width                           1589.76 x 2491.02 um, 1.567    1574.40 x 2519.04 um, 1.600
die area                                         3,960,124 um2                  3,965,977 um2
core                                             1499.52 x 2400.30 um           1484.16 x 2426.76 um
utilization at the floorplan                     52.98%                         52.95%
``clk`` pin                                      x = 67.20 um, north-west       x = 556.80 um, 6.8 um from its sinks' centre
``clk`` register insertion, slow (clock report)  1.844 to 2.035 ns, mean 1.923  1.519 to 1.801 ns, mean 1.644
``clk`` register insertion, fast (clock report)  0.837 to 1.072 ns              0.719 to 0.970 ns
``clk`` skew, sign-off                           0.213 ns                       0.290 ns
SRAM lead, slow (clock report)                   0.793 to 0.949 ns              0.407 to 0.669 ns
global-route overflow                            328 tracks on 259 edges        none
hold, fast, before the ECO                       no ECO stage                   +0.03 ns (flow extraction)
setup, slow, every mode                          +0.637 ns                      +0.757 ns
hold, fast, every mode                           +0.062 ns                      +0.101 ns
power of the workload                            77.5 mW (typical)              97.4 mW (fast, 1.32 V)
static drop                                      0.39% (typical)                0.41%, 5.39 mV (fast)
worst Metal1 rail, share of the bar              89% (typical)                  66.9% (fast)
worst strap, worst via                           38%, 16% (typical)             50.7%, 23.2% (fast)
placed cells without fill                        59,721                         62,758
signal wire                                      3.52 m, 479,986 vias           3.91 m, 488,442 vias
clock slew at typical                            76 ps                          59 ps
DRC, LVS                                         clean                          clean
===============================================  =============================  ============================================

Outline
-------

The die of r04 to r06 was sized as a 1.6 to 1 core plus margins, 1.567 to 1.
``flow/floorplan.tcl`` now solves for a 1.6 to 1 die whose core, inside
margins of about 45 um, holds the frozen netlist (1,906,934 um2 of cells and
SRAMs) at 53%, and steps the width by 2.4 um so that sites and height fall
on the grid. The first try centred the core on the track grid at y = 46.20
um; the floorplan moved it to the next row and lost one (641 rows, 53.03%).
Centred on the row grid it starts at 45.36 um with all 642 rows. The
placed-design check holds the die ratio to 0.001 and the utilization to
half a point, and the locked goal on the die area passed.

Pins and feed points
--------------------

The north pins are one group at a 10 um pitch; after the first placement
the group moves so that ``clk`` stands nearest the centre of its 7,078
sinks, at x = 556.80 um. The insertion delay fell by 0.28 ns at the slow
corner (mean, clock report). ``checks/supply_sources.py`` writes the
sign-off configuration's feed points from the DEF's supply pins, and
``make signoff`` checks them before the run. It did its job once here: the
row-grid floorplan moved the east pins by 3.78 um, and the first build
stopped::

    VDD: (1566.84, 899.14) on TopMetal2 is no pin centre of the DEF (a stale point)
    FAIL supply sources: signoff/alwar_scc.toml does not match the DEF's pins (8 findings)

Placement from the data flow
----------------------------

The 781 frame registers are fixed by ``pin_registers.tcl`` in a 40 um band
on the west edge, level with their pins (the farthest 17.9 um from its
pin's height). After the first placement, ``place_first.tcl`` moves lane 0,
lane 1, the NCO and CORDIC, the reference buffer and the frequency loop as
wholes to their planned heights (lane 0 by +480 um in the first try), and
the timing-driven placement starts from there. The placed-design check
holds each unit's register centre to its span and fails a copy with lane
0's registers moved south. The picture ``doc/images/placement_units.png``
colours the placement of this run by unit (the colours are listed below the
table). Boxes are of every cell of the unit, gates taking the unit that
most of their neighbours on nets of up to 16 pins have, with the 5th to
95th percentile in brackets::

    Unit                   Cells   Flops  Bounding box x, um          Bounding box y, um          Centre x, y
    interface registers     4432    1101    54 to  674 (  54- 212)     127 to 2470 ( 285-2113)     108, 1078
    lane 0                 11325    1001    67 to 1413 ( 132- 715)     558 to 2455 (1345-2206)     374, 1808
    lane 1                 11220     967    88 to 1393 ( 134- 746)     229 to 1782 ( 293- 796)     453,  533
    NCO and CORDIC          6647     734    94 to  811 ( 158- 750)     270 to 2414 ( 327-1695)     389, 1280
    reference buffer        1731     394   142 to  762 ( 218- 717)     508 to 1684 ( 792-1431)     438, 1088
    frequency loop          6950     858   149 to  840 ( 362- 753)     380 to 2470 ( 584-1809)     575, 1169
    SRAM wrappers           7770    1320   354 to 1527 ( 792-1478)     130 to 2470 ( 301-2221)    1129, 1264
    frame sequencer         1857     302    90 to  819 ( 288- 721)    1049 to 2308 (1332-2228)     514, 1772
    ring                    2746     602   131 to 1190 ( 222- 723)    1287 to 2466 (1340-2308)     510, 2086
    TAP and BIST             447     100   647 to  812 ( 729- 806)    1499 to 2470 (1926-2289)     771, 2134

Colours: interface registers red, lane 0 blue, lane 1 cyan, NCO and CORDIC
orange, reference buffer purple, frequency loop green, SRAM wrappers brown,
frame sequencer pink, ring olive, TAP and BIST black, other cells grey.

The lanes stand level with their channel groups (channels 0 to 5 span
y = 1264 to 2376 um, 6 to 11 y = 142 to 1254 um), and the reference buffer
and frequency loop at mid-height. The NCO and CORDIC centre at mid-height,
but as two parts: the phase and increment registers stand above the
middle, between 1334 and 1784 um (median 1600 um), and the CORDIC's
pipeline below it; the specification's text now says so. The
frame sequencer sits in the north beside the ring, as the drawing shows.

Power grid and electromigration
-------------------------------

The weakest item of r05 was a Metal1 rail at (466, 1058) um under the
lanes, at 89% of the bar at the typical corner, about 98% at the fast
corner where the current is highest. A rail's current between two straps
grows with their distance, so the TopMetal1 pitch is halved to 50 um (6 um
straps 4 um apart), the first pair 50 um inside the core, which keeps the
west pins' Metal3 escape clear of straps. The rail vias have four cut
columns at most. Power, drop and current density are now taken at the fast
corner (``[power] corner``). At 1.25 times the workload's currents, against
0.35 of the LEF's DC limit (``make current-density``)::

    worst rail   VSS  66.9% of the bar, 0.2340 mA/um at (339.80, 922.32): Metal1 rail of the row at y=922.32
    worst strap  VSS  50.7% of the bar, 2.8413 mA/um at (1551.12, 1675.36): TopMetal2 strap at y=1675.36
    worst via    VDD  23.2% of the bar, 0.8135 mA/cut at (555.12, 2515.04): via between TopMetal1 and TopMetal2, 12 cuts

    layer          bar          worst VDD   share    worst at (um)
    Metal1       0.350 mA/um   0.2157 mA/um    61.6%   (554.26, 2022.30)    rail
    Via1-Via4    0.140 mA/cut  0.0189 mA/cut   13.5%   (805.12, 1629.18)    rail via, 4 cuts
    Metal4       0.700 mA/um   0.1340 mA/um    19.1%   (1502.88, 1671.44)   via pad
    Metal5       0.700 mA/um   0.1186 mA/um    16.9%   (1451.67, 904.79)    SRAM strap
    TopVia1      0.490 mA/cut  0.0551 mA/cut   11.3%   (1505.12, 1691.68)   24 cuts
    TopMetal1    5.250 mA/um   1.6271 mA/um    31.0%   (555.12, 2507.06)    strap to a north pin
    TopVia2      3.500 mA/cut  0.8135 mA/cut   23.2%   (555.12, 2515.04)    north pin via
    TopMetal2    5.600 mA/um   2.8050 mA/um    50.1%   (1561.54, 1695.36)   east pin strap

Static drop, feed currents and the drop maps (``make power-report``; the
maps are ``doc/images/drop_vdd_r07.png`` and ``drop_vss_r07.png``, 2.30 to
5.16 mV and 2.47 to 5.39 mV): the west interface band is the farthest from
every pin and drops the most, 0.39% at (128.64, 1538.46) um on VDD, well
under the 1.6% limit::

    Rail  Worst mV  Worst %  Mean mV  Worst pin
    VDD   5.16      0.391    3.97     FILLER_394_170/VDD at (128.64, 1538.46)
    VSS   5.39      0.408    4.20     _044796_/VSS at (318.72, 922.61)

    Rail  north        north        south        south        east y=895   east y=1695
    VDD   7.81 mA      6.90 mA      7.68 mA      6.90 mA      22.05 mA     22.44 mA
    VSS   7.57 mA      6.69 mA      7.53 mA      6.80 mA      22.46 mA     22.73 mA

The feed currents add up to 73.78 mA a rail, against 73.79 mA from the
solver's power. The supply via pads cover 0.43%, 0.27% and 4.11% of the
track length of Metal2, Metal3 and Metal4 in the core (0.63%, 0.39% and
0.63% outside the SRAMs, 0.51%, 0.32% and 0.51% in the west 150 um). Counted
by tracks rather than length, by our count from the via definitions, each
four-column stack (1.5 um of pad and 0.21 um of spacing on either side)
breaks four Metal2 and four Metal4 tracks at every rail, so the two stacks
of each 50 um strap pair take 8 of the 104 vertical tracks under the logic
(7.7%), against about 21% under r05's 10 um wide stacks at a 100 um
pitch.

Clock tree
----------

The tree is built of ``buf_4``, ``buf_8`` and ``buf_16`` (a ``buf_16``
root), the plain buffers of drive 4 and up at the slow corner; the builder
gets the trunk rule's wire resistance. The SRAM taps have a stage of their
own, ``4_2_sram_taps``, where the tree is reloaded and estimated as every
later stage sees it. Two faults were found there. The old climb had read
arrivals under ideal clocks, all zero, so every pair went up to the top of
its branch (hence r05's lead of 0.76 to 0.96 ns). And a tap placed at its
net's nearest pin had found its own old place, hundreds of microns away,
which added 0.2 ns of skew. Now each pair climbs from the deepest level
until both SRAMs lead by 0.45 ns::

    SRAMs 0 and 1: tap at tree level 4 from the root, on clknet_leaf_1_clk, leads 0.451 and 0.453 ns
    SRAMs 6 and 7: tap at tree level 2 from the root, on clknet_1_0__f_clk, leads 0.637 and 0.634 ns
    the SRAM taps take the clk registers' skew from 0.089 to 0.101 ns at the slow corner

The stage fails if the taps add more than 0.03 ns. The project's clock
report on the routed layout, before (r06) and after (r07), registers only::

    r06 slow  registers of clk  insertion 1.844 to 2.035 ns, mean 1.923, skew 0.191
    r06 fast  registers of clk  insertion 0.837 to 1.072 ns, mean 0.918, skew 0.235
    r07 slow  registers of clk  insertion 1.519 to 1.801 ns, mean 1.644, skew 0.282
    r07 fast  registers of clk  insertion 0.719 to 0.970 ns, mean 0.791, skew 0.251
    r07 slow  SRAM leads 0.407 (channel 5) to 0.669 ns (channels 8 and 9)

The insertion fell, but the routed skew did not: the builder balanced to
0.09 ns on estimated wires, and extraction reads 0.28 ns. The latest
registers are wrapper registers in the channels (the latest,
``g_channel[4].u_weight_memory.expect_stage[0]``, at 1.801 ns). This is left open; the next thing to try is to
balance on the routed tree, sizing the leaf buffers of the early branches
in the ECO stage.

Global routing
--------------

r05 left 328 tracks over the planned capacity, recorded then as none. The
congestion report of an exploratory run on the new floorplan with r05's
grid (the scripts of aa96a57 before its grid change) drawn over the
placement, ``doc/images/congestion_r07a.png``, shows the cause: the
overflowing gcells stand in two columns across the mouth of the middle
channel, under a TopMetal1 strap pair whose via stacks to the rails take
tracks in every row. The rail vias are now left out of the first 160 um of
each channel, whose rails draw from the straps on either side. With the new
tree and its hold buffers the middle channel's mouth still came 20 tracks
short at 80 um, so the channels are 90 um wide; one Metal4 track short
beside the column went with a reserve of 20% in place of 30% on Metal4 and
Metal5, which reach no cell pin. Global routing now fails on any edge over
the planned capacity, read from the router's congestion report and checked
against its table; r07 has none, and detailed routing ended with no
marker.

ECO stage
---------

``flow/eco.tcl`` runs between detailed routing and fill on the extracted
database. Each mode was timed before and after in a session of its own::

    before  func  setup slow +0.580 ns, hold fast +0.030 ns
    before  shift setup slow +14.470 ns, hold fast +0.030 ns
    before  bist  setup slow +0.580 ns, hold fast +0.030 ns
    changes: 1525 cells added, 99 resized, 0 moved, 0 removed; 238 joined and 4 brought into the channel fences
    rerouted: 167 nets
    after   func, shift, bist  hold fast +0.110 ns

The added cells are 1,380 ``buf_1``, 40 ``buf_2`` and 105 delay cells, all
hold buffers; the resized ones are delay cells made longer. Every change is
listed in ``reports/5_3_eco_changes.rpt``. The touched nets were routed
again with no router marker. Sign-off then read +0.101 ns of hold at the
fast corner.

On the way, the first whole run of the new layout failed ``electrical``
once: ``trst_n`` met a register with no buffer between. Before the tree it
had driven one repeater, so no port buffer was added, and the setup repair
moved the register back onto the port net. The repair after the tree now
holds every port net and its repeaters, and that stage and the ECO fail on
a port that meets logic.

Worst paths
-----------

From ``r07_paths.rst``:

- Setup, slow, func and bist (+0.757 ns): ``u_reset_sync.stage[1]`` to
  ``u_frame_output.out_q[176]``, 5.86 ns of data path over 33 points, the
  datapath's reset spread through a buffer tree from the synchronizer to the
  output register at the south-west end of the west band. No single step
  is over 0.36 ns, so it is the distance. Next: the synchronizer placed at
  the centre of its loads, or a buffer tree built by location as for
  ``scan_en``.
- Hold, fast, every mode (+0.101 ns): registers of one wrapper, such as
  ``g_channel[7].u_weight_memory.bist_address[0]`` to ``[1]``, Q to D
  through one hold buffer, with the capture clock 0.15 ns later than the
  launch clock. The ECO's margin of 0.1 ns is what limits it.
- Crossing (+4.887 ns against one ``clk`` period): ``rst_n`` to
  ``u_memory_bist.u_reset_sync.stage[0]``.
- The 12 path exceptions take 666 endpoints in func, 5,626 in shift (where
  the reset bypass lets ``rst_n`` reach 2,184 reset pins) and 666 in bist,
  6,958 in all, as in r06.

What failed and what was not run
--------------------------------

- Failed on the way and mended: the supply-sources check (stale points),
  ``electrical`` (``trst_n``), global routing by 20 and then by 1 track,
  the tap skew check (0.196 ns added, from the taps' own old places), and
  the damaged trunk-rule copy, which named a net of the old tree.
- The flow times with the kit's Liberty files, sign-off with the flow
  platform's; the flow read setup +0.58 ns where sign-off read +0.757 ns.
- The drop maps and the current density rest on the SRAM's Liberty power,
  a typical model of the macro, so they are estimates for the SRAM column.
- Not run: metal density fill and its check, [[fault]] entries.
