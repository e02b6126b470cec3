r19: release 1.3.1, the loop hold in metal
==========================================

Release 1.3.1 is release 1.3's layout of run r17 with a per-slot hold of
the frequency loop and version 5, made by moving connections alone
(specification, *Loop hold (release 1.3.1)*). ``make r131-signoff
SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran at commit f0a2e8c in 36
minutes 44 seconds: release 1.3's copy with the patches of ``eco/1.3.1/``,
its synthesis, ``flow/metal_1v3v1.tcl`` on a copy of release 1.3's final
database, the GDS, the views, the whole sign-off of ``alwar_scc_1v3v1``
with ``--record``, the own checks and the hand-off.

Before the metal was taken as final, the proof of the resynthesized RTL
against the change (``make r131-equivalence``) passed ``equiv`` (6 of 6)
and ``rtl`` (7 of 7), and the hold scenarios failed on release 1.3's RTL
(``make r131-bench-fails``: the combined run ``hold`` and each of
``hold_single``, ``hold_shared``, ``hold_reset``, ``hold_ring_reset`` and
``hold_ring`` ended in ``BENCH FAIL``) and passed on release 1.3.1's.

The change
----------

From the stage's report (``build/1.3.1/layout/reports/8_1_metal.rpt``) and
its layer report:

::

    version: 4 to 5
    read: valid_last as net12364 (rot_valid and rot_last), 4 to 5 loads, 26.5 um from its new loads
    read: slot0 as net7124 (rot_slot[0]), 1 to 2 loads, 94.5 um
    read: slot1 as net8174 (rot_slot[1]), 2 to 3 loads, 114.1 um
    read: parity as net3803 (rot_parity), 6 to 7 loads, 50.3 um
    read: u_reference_buffer.frame_config[35..38] and [76..79], 3 to 4 loads each, 0 to 136.3 um
    hold logic: equal to valid & !hold over all 4096 values of the 12 signals read
    nets rerouted: 42
    router markers: 0
    rerouted nets: 42, wire segments by layer: Metal1 125, Metal2 333, Metal3 210, Metal4 115, Metal5 22
    other nets whose wires changed: 1
      g_lane[1].u_lms_lane.token[3][12]: Metal1, Metal2, Metal3, Metal4

Nineteen spare gates came into use, the eight of cluster 54, the eight of
cluster 55 and the buffer, OR-AND and AND-OR of cluster 72; 41 spare inputs
left their ties, 19 outputs were connected, ``sum_valid``'s ``D`` moved
onto cluster 72's AND-OR, and version bit 0's capture input moved to its
tie-high. The routed spare check lists the 19 and passes with them; without
the list it fails, as it must.

Slacks of the new paths on extracted wires, ns (worst of each group):

==============================================  ======  =====  ======  =====
Path                                            setup   hold   setup   hold
                                                slow    slow   fast    fast
==============================================  ======  =====  ======  =====
into ``sum_valid``                              2.675   1.425  5.291   0.540
from ``rot_parity``                             2.675   3.059  5.291   1.189
from ``rot_valid``, ``rot_last``                3.360   2.025  5.550   0.777
from ``rot_slot[0]``, ``rot_slot[1]``           3.410   1.920  5.582   0.737
from ``frame_config[35..38]``                   4.343   1.462  5.974   0.568
from ``frame_config[76..79]``                   4.695   1.425  6.114   0.540
==============================================  ======  =====  ======  =====

Verdict
-------

::

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  constrained  26 of 26 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  power        5 of 5 items passed
    PASS  coverage     20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1803 s
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS alwar_scc_1v3v1: 31 passed; not applicable: levels, faults, record

The frozen check against release 1.3's final DEF: base layers, ports,
pins, pin order, outline, TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0
changes each; 0 cells added, removed, resized or moved; 43 nets rerouted in
the check's count (the 42 and the neighbour).

Figures
-------

==========================================  ==================================
Figure                                      Release 1.3.1 (release 1.3, r17)
==========================================  ==================================
power over the frames, fast corner          86.10 mW (86.09), goal 89.4
setup, slow corner                          +0.593 ns (+0.594)
hold, fast corner                           +0.099 ns (+0.099)
static drop over the frames, fast corner    0.36%, 4.72 mV (the same)
worst Metal1 rail over the frames           62.9% of the bar (the same)
worst strap, worst via                      44.4%, 21.3% (44.4%, 21.2%)
clk skew, sign-off                          0.254 ns (0.254)
SRAM clock lead, slow corner                0.532 to 1.106 ns (the same)
synthesized cells                           51,286 (51,174)
coverage, lines and branches                98.0% and 91.7% (the same)
mutants, all and control                    93.3% and 95.0% (the same)
DRC, router markers                         0, 0
==========================================  ==================================

The bench has twelve runs, the sign-off's most: release 1.3's eleven and
``hold``, which runs the five hold scenarios one after another, each from
reset. The crossings are release 1.3's: the hold reads only ``clk``
registers, the frame copies and the rotation registers.

Own checks
----------

All passed, and every seen-to-fail case failed: the gate-level scan run
through the nine chains (unchanged) with the damaged chain 3 caught; the
four reset orders; BIST through the TAP with IDCODE ``0x5A5C0001`` and with
faults in channels 0, 5 and 11; current density over the frames with the
used clusters (worst Metal1 rail 62.9% of the bar, not near them), TM2.bR,
the feed points, the power report, the clock report (SRAM lead at least
0.532 ns at slow) and its failing case, the trunks (390 nets, all on the
rule) and their damaged copies, and the spares with the 19 in use. The
hand-off is in ``build/1.3.1/handoff/``.
