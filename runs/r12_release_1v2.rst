r12: release 1.2, clock gating on a new layout of release 1.1
==============================================================

Release 1.2 takes back power by clock gating: release 1.1's design with 74
more clock gates at the units' enables, synthesized anew and laid out on
release 1.0's floorplan with release 1.1's outline and pins. ``make
r12-signoff SIGNOFF_ARGS=--record`` ran in the working checkout at commit
0babb58 on a release 1.2 layout built from an empty layout folder, on eight
cores, in 35 minutes 22 seconds: the whole sign-off of ``alwar_scc_1v2``
with ``--record``, the project's own checks and the hand-off. The release
run r13 repeats it from a clean checkout.

Attempts at the power goal
--------------------------

The goal is power over the frames (17,000 ns to the end of the workload
run, func mode, fast corner) of at most 89.4 mW, 85% of release 1.1's
105.20 mW (run r11). Each attempt but the first was laid out in full and
measured by the sign-off's ``power`` alone on its own configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 9 11 46

   * - Attempt
     - Gates
     - Power, mW
     - Outcome
   * - synthesis's own gating on release 1.1's RTL
     - 21
     - not laid out
     - 122 bits gated and 1,302 refused as late or untimed, since its
       estimate misses the clock on the ``ring_rst_n`` paths; the gates
       come from the RTL instead
   * - RTL gates per tone and per slot, a first draft
     - 79
     - 88.08
     - met the goal, but a gate per element of an unpacked array renamed
       registers, which the mutant prover's front end and the paired proof
       against release 1.1 could not take; not kept
   * - second patch, every name kept, one gate per array
     - 53
     - 90.87
     - missed by 1.5 mW: partial sums, integrals and trims under one gate
       each, the wrappers' BIST pins on the free clock
   * - third patch: the wrappers' BIST group, a gate per tone for the
       trims, the NCO increments and the lanes' configuration copy gated
       where a load would change them
     - 78
     - 84.78
     - met the goal; the review then found G2 (design review)
   * - the third patch with G2 fixed: release 1.2
     - 77
     - 85.36
     - met the goal; this run
   * - (the estimate from run r11's per-instance power, before layout)
     - 77
     - 82.40
     - ``make gating-savings``: 3,811 newly gated registers save 22.80 mW
       if each draws what release 1.0's gated registers drew

Gates counts include release 1.0's three. The estimate before layout was
2.96 mW low: it takes every newly gated register at 1.70 uW, where the
sets that load in most edges keep more.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 209 s
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS alwar_scc_1v2: 31 passed; not applicable: levels, faults, record

``record`` is the one that this run wrote (``runs/signoff.csv``); the release
run checks it. The views that the run compared are those committed in
``views/1.2/``, built from a layout of the same commit's sources before the
run; the layout built again from an empty folder gave the same views byte
for byte.

Figures
-------

==============================================  ===========================================
Figure                                          r12
==============================================  ===========================================
power over the frames, fast corner              85.36 mW (goal 89.4; release 1.1 105.20)
static drop at that power, fast corner          0.355% (4.69 mV)
setup, slow corner, every mode                  +0.829 ns (lane 0, reference to product)
hold, fast corner, every mode                   +0.111 ns
recovery, slow; removal, fast (flow, func)      +4.831 ns; +0.473 ns
clock slew at register pins (sign-off)          62 ps
clk registers' skew, sign-off                   0.227 ns (0.29 in releases 1.0 and 1.1)
clk insertion, slow (clock report)              1.698 to 1.937 ns, mean 1.830
SRAM clock lead, slow                           0.483 to 0.559 ns
synthesized cells                               51,607 (77 gates, 7,433 registers)
placed cells                                    65,553
starting utilization in the released outline    53.61%
global-route overflow                           none
DRC and LVS                                     clean
coverage, lines and branches                    98.0% and 91.7% (excluded arms listed)
mutants caught, all and control                 93.3% and 95.0%
==============================================  ===========================================

Frozen against release 1.1's final DEF: ports, pins, pin order and outline
pass (4 of 4). Every cell is new, which the table counts as 16,810 added,
14,527 removed, 34,581 resized and 46,810 moved against release 1.1; none of
these is bound for a new layout. The LEF abstract in ``views/1.2/`` has
release 1.1's pin shapes, which the placed-design check also compares.

Layout
------

- Outline and pins from release 1.1's abstract (die 1574.40 by 2519.04 um,
  every pin as released); no stage moves a pin. The ring, the sequencer
  and the TAP move to the north quarter after the first placement, as the
  lanes and the middle units move to theirs.
- Scan: nine chains stitched by location, 884 flops on chains 0 to 6, 885 on
  chain 7, 300 on chain 8 (``ring_clk``). The scan enable tree has 1,097
  buffers in seven levels, and 74 of its loads are the new gates' test
  inputs.
- Datapath reset: a planned tree of 316 buffers in five levels (269, 33,
  10, 3, 1) over 2,146 loads, driven by the synchronizer's bypass
  multiplexer and held from the repairs. Recovery at the slow corner went
  from +0.818 ns on release 1.0's 30-buffer chain to +4.831 ns; removal at
  the fast corner from +0.352 ns to +0.473 ns.
- The trims: 256 isolation buffers stand between the trim registers and
  the readback multiplexer. ``make trim-path`` finds no multiplexer pin on
  a trim register's output and gives the worst trim to increment path at
  +0.885 ns at slow (``u_frequency_loop.trim[33]`` to
  ``u_nco_bank.inc[1][31]``); on release 1.1, where it was the worst
  ``clk`` path (+0.716 ns by the sign-off), the same check fails with 256
  multiplexer pins on the trims.
- Clock trees: 77 gates carry 4,888 register clock pins, 6 to 396 each,
  with 1 to 61 buffers behind each gate; the gates' outputs have 0.081 to
  0.168 ns of slew at the slow corner, the registers' pins 62 ps by the
  sign-off. The SRAM taps took the registers' skew from 0.121 to 0.149 ns,
  within the 0.03 ns that they may add, with no tap climbing; on an earlier
  layout of the third patch they had added 0.041 ns, and the tap above the
  latest register climbed a level six times, to 0.028 ns added. Hold
  repair added 1,269 buffers and delay cells (1,274 in release 1.0).
- Worst paths: ``runs/r12_paths.rst`` (``make path-excerpts``).

Power by group
--------------

``make power-windows POWER_RELEASE=1.2`` ran release 1.2's configuration
over the whole run and over the frames, at the fast and the typical corner
(copies named ``alwar_scc_1v2_WINDOW_CORNER``; the frames copy equals the
configuration but for its name), and split each run by group. Over the
frames at the fast corner, against release 1.1 (run r11):

==========================  =========  ==========  ===========  ==========
Group                       1.1, mW    1.2, mW     1.2 count    change, mW
==========================  =========  ==========  ===========  ==========
registers behind gates      1.828      13.810      4,888        +11.982
registers not behind gates  52.413     23.085      2,545        -29.328
clock tree                  17.362     13.880      1,431        -3.482
clock gates                 0.009      0.334       77           +0.325
SRAMs                       4.446      4.446       12           0
other logic                 29.144     29.806                   +0.662
sum                         105.201    85.362                   -19.839
==========================  =========  ==========  ===========  ==========

Whole run at the fast corner 77.10 mW (release 1.1 97.91), frames at the
typical corner 69.99 mW (86.21), whole run at typical 63.22 mW (80.24); the
README gives every group. Drop over the whole run at fast 0.32% (4.25 mV).
Other logic grows by the enables' compares and the repair buffers of the
new trees.

Before routing, the project's estimate after the clock tree (``make
r12-estimate``: a netlist run of the workload in Verilator that dumps the
frames' activity, and OpenROAD's power at the fast corner on the placement's
wire estimate and the kit's Liberty) read 90.39 mW for
``4_3_cts_repair``: registers behind gates 14.07, not behind gates 23.56,
clock tree 15.48, gates 0.34, SRAMs 4.43, other logic 32.51. The same
estimate read release 1.0's tree 1.053 times its sign-off figure over the
frames (110.24 against 104.67 mW), which puts release 1.2 at about 85.8 mW,
under the goal before routing; the sign-off then gave 85.36 mW, the
estimate 1.059 times that. The estimate reads high by the sign-off's 0.88
scaling of the fast corner's capacitance and its platform Liberty, and by
the placement's wire estimate.

Own checks and hand-off
-----------------------

Every own check passed and every seen-to-fail case failed: the gate-level
scan run (nine chains traced and shifted, and the damaged copy caught), the
four reset orders from unknown values, BIST through the TAP with IDCODE
``0x3A5C0001`` and with faults in channels 0, 5 and 11, current density on
the frames' power at the fast corner (worst Metal1 rail 80.4% of the bar at
(1002.45, 1470.42) um, worst strap 43.5%, worst via 20.9%), TM2.bR, the
supply feed points, the power report, the clock report with the gate table
and the SRAM lead, the trim path and its failing case on release 1.1, the
proof of the RTL against release 1.1's (EQUIVALENT, 7,444 registers
paired, and its narrowed copy NOT-EQUIVALENT), the trunks and their damaged
copies, and the placed-design check against release 1.1's pins and outline.
The hand-off gathered the GDS, netlist, SPEF per corner, a standalone SDC
per mode read back, the LEF, the Liberty views and the power report in
``build/1.2/handoff/``.

The worst Metal1 rail reads higher than release 1.1's 67.3% over the frames
although the power is lower: the rail at y = 1470.42 um feeds a row where
gates, their buffers and the increment compare stand close. It stays under
the bar.

What failed on the way
----------------------

- The second patch missed the goal (90.87 mW), and a layout of the third
  failed the gate-level BIST run (review case G2); both are above.
- The first full layout of a gated netlist broke the SRAM taps' skew bar
  (0.035 ns added); the taps now climb where they must. A trial with the pins in place from
  the start left the ring and the TAP below the north quarter, which the
  placed-design check caught; they are now guided there.
- A first record run was stopped: a plain ``make`` of the power estimate on
  release 1.2's folder rebuilt its early stages with release 1.0's settings
  while the sign-off ran. The estimate now runs in the release's own
  recursive make, the layout was built again from an empty folder, and this
  run followed.
