r17: release 1.3 with the bank gates' enables on scan_en
========================================================

Release 1.3's first layout (run r14) was signed off OPEN: the sign-off's
timer takes a clock gate whose enable is a constant 0 for shut whatever its
test input, so in the shift mode it timed no path into or out of the spare
banks (design review, T1). This layout puts each bank gate's enable on the
scan enable tree beside its test input (``spare_bank_enable scan_enable``
in ``flow/settings_1v3.tcl``; the stitch takes the enables as tree loads,
design review H4). ``make r13-signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``
ran at commit 7c0a92d, on the layout that the same commit's flow built, in
33 minutes 42 seconds: the views, the whole sign-off of ``alwar_scc_1v3``
with ``--record``, the own checks and the hand-off. The final DEF's MD5
begins ``ab340e7f``.

Verdict
-------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  constrained  26 of 26 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1553 s
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS alwar_scc_1v3: 31 passed; not applicable: levels, faults, record

``signoff/pending`` is gone; nothing is open. ``constrained`` times every
endpoint in the three modes (the early sign-off of the placed layout passed
it too, 26 of 26, and now runs in CI). The electrical check's fanout items
pass in every mode and corner (worst 8 loads, at most 8): the scan enable
tree has 1,111 buffers in 7 levels, and 82 of its loads are clock gates'
test inputs and 8 the bank gates' enables, all on leaves of at most eight
loads.

Figures
-------

==========================================  ==================================
Figure                                      This run (run r14; release 1.2, r12)
==========================================  ==================================
power over the frames, fast corner          86.09 mW (85.60; 85.36), goal 89.4
setup, slow corner                          +0.594 ns (+0.721; +0.829)
hold, fast corner                           +0.099 ns (+0.104; +0.111)
static drop over the frames, fast corner    0.36%, 4.72 mV (0.37%, 4.83 mV)
worst Metal1 rail over the frames           62.9% of the bar (55.3%; 80.4%)
worst strap, worst via                      44.4%, 21.2% (44.2%, 21.2%)
clk skew, sign-off                          0.254 ns (0.297; 0.227)
clock slew, worst register pin              58 ps (59)
SRAM clock lead, slow corner                0.532 to 1.106 ns (0.493 to 0.698)
placed cells, cell area                     67,172, 1,052,131 um2 (67,181, 1,055,221 um2)
clock trunks with the double rule           390 nets, all (366)
coverage, lines and branches                98.0% and 91.7% (the same)
mutants, all and control                    93.3% and 95.0% (the same)
DRC, router markers                         0, 0
==========================================  ==================================

The frozen check against release 1.2's final DEF keeps ports, pins, pin
order and outline (4 of 4). The worst setup path runs from the frame
sequencer's channel select through the lanes' sample hold's next state
(+0.594 ns), logic that the spares do not touch. The clock tree draws
14.56 mW against r14's 13.58 mW: the tree is a level deeper (mean
``clk`` arrival 1.714 ns against 1.650 ns at slow), and the taps of SRAMs 4
to 7 hang at the root (below).

The clock skew
--------------

r14's skew (0.297 ns by the sign-off) came from the tree builder. The bank
gates, planned loads of the ``clk`` tree, shared leaf drivers with
registers there, and the builder balanced that placement to 222.6 ps of
skew with a tree about 0.26 ns shallower than without them; the registers
on those leaves arrived first in the design (1.529 ns at slow), and the
SRAM taps then climbed to level 3 to reach their lead, three of them onto
one level-2 net, which made its branch, with channel 7's gated registers,
the latest. A trial on r14's placement with the bank gates off the tree
while it was built gave 124.7 ps at the builder and 0.124 ns after the
taps on the estimate.

In this layout the enables on ``scan_en`` changed the first placement, and
the builder gave the bank gates leaves of their own: 127.1 ps at the
builder, 0.124 ns before the taps on the estimate. The SRAM taps now judge
each level on legal places (``sram_tap_legalize``): in the first try of
this layout the legalizer's moves of the taps and the SRAMs' drivers took a
leaf 60 ps later after the climb had passed, and the taps' bar (0.03 ns
added) stopped the stage at 0.067 ns. Judged on legal places, the taps of
SRAMs 4 and 5 and of 6 and 7 climbed to the root, and the taps add 0.029
ns (0.124 to 0.153 ns). Routed, the sign-off reads 0.254 ns, 0.043 ns
less than r14 and 0.027 ns more than release 1.2; no target binds it. A
placement that keeps the bank gates off the tree while it is built, with a
buffer of its own for each pair hung at the registers' mean, gave 0.198 ns
in a routed trial on r14's placement (against 0.260 ns there without it);
it is not in this layout, since the builder already gave the gates leaves
of their own here.

The first routed layout also failed the project's trunk check:
``clknet_3_4_0_clk`` had a default-width jog of 5 um on Metal4 and Metal5
beside the straps at (825.12, 1863.54) um, 182 um from any pin. The repairs
after routing now route such a trunk again (``clock_trunk_taper_reroute``,
release 1.3 only), which took the jog out; the check passes on all 390
trunks, and release 1.2 rebuilds byte for byte with the same scripts.

Spares
------

The spare table keeps its clusters and banks; the version pairs moved with
their capture registers (the first placement changed), and ``make
r13-spare-table`` wrote it again. The routed spare check passes (every
bank gate's enable and test input on the scan enable tree) and fails each
damaged copy on its own damage: a spare removed, resized, with a floating
input, unfixed, and bank 2's enable back on its tie-low. The version pairs
stand 7.6 to 10.8 um from their capture logic. Routing room at the
clusters: median 10.9/22.4/16.2/10.9% of the Metal2/3/4/5 tracks, at most
62.5% (Metal4 at cluster 58). The clock report lists the 77 gates with
registers and the 8 bank gates as shut, each with its enable on a
scan-enable leaf.

Own checks
----------

All passed, and every seen-to-fail case failed: the gate-level scan run
through the nine chains (892 flops on chains 0 to 6, 893 on chain 7, 300 on
chain 8) with the damaged chain 3 caught; the four reset orders from
unknown values; BIST through the TAP (IDCODE ``0x4A5C0001``) and with faults
in channels 0, 5 and 11; current density, TM2.bR, the feed points, the
power report, the clock report, the trim path (+0.580 ns) and its failing
case, the trunks with their damaged copies, the spares, the routing room
and the version swap. The hand-off is in ``build/1.3/handoff/``.
