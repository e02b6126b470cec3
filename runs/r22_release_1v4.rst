r22: release 1.4 at 162.5 MHz
=============================

``make r14-signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran at commit
e65a809, on the layout that the same commit's flow built (``make r14-gds``),
in 39 minutes 34 seconds: the whole sign-off of ``alwar_scc_1v4`` with
``--record``, the own checks and the hand-off. The final DEF's MD5 begins
``0dfa292e``. The next commit, 1cb41fd, changes only a comment of
``flow/settings_1v4.tcl``.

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
    PASS  clocks       33 of 33 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  lvs          10 of 10 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS alwar_scc_1v4: 31 passed; not applicable: levels, faults, record

The goals hold ``clk`` at 6.1538 ns in func and bist and the power over the
frames at 110 mW at most; the bench gives a frame every 24 cycles, a latency
of 31 and 4 tones per channel at 6.1538 ns. The frozen check keeps ports,
pins, pin order and outline as release 1.3's final DEF (4 of 4). Nothing is
pending.

Figures
-------

==========================================  ==================================
Figure                                      This run (release 1.3.1, r19)
==========================================  ==================================
clk period, func and bist                   6.1538 ns (7.2727 ns)
setup, slow corner, every mode              +0.355 ns (+0.593)
hold, fast corner / slow corner             +0.110 / +0.328 ns (+0.099)
power over the frames, fast corner          104.17 mW (86.10), goal 110
energy per frame (24 periods)               15.38 nJ (15.03)
static drop over the frames, fast corner    0.43%, 5.70 mV (0.36%, 4.72 mV)
worst Metal1 rail over the frames           80.9% of the bar, VSS (62.9%)
worst strap, worst via                      53.5%, 26.0% (44.4%, 21.2%)
clk skew, sign-off                          0.235 ns (0.254)
clock slew, worst register pin              58 ps (58)
SRAM clock lead, slow corner                0.913 to 1.119 ns, window 0.84 to 3.0
widest lead (read capture), slow            1.032 to 1.242 ns
synthesized cells                           52,157 (51,286)
placed cells, cell area                     69,847, 1,087,990 um2
starting utilization                        53.94%, 54.49% with spares
clock trunks with the double rule           426 nets, all, the six taps' among them
routing room at the clusters                at most 65.4% of a layer's tracks
coverage, lines and branches                98.0% and 91.7% (the same)
mutants, all and control                    93.3% and 95.0% (the same)
DRC, router markers, global-route overflow  0, 0, none
==========================================  ==================================

The worst setup path in func and bist runs inside lane 1, from
``gradient_q[1]`` into ``rotation_low[25]`` (+0.355 ns); the worst hold is
the TAP's ``done`` synchronizer at the fast corner, as in every release.
``runs/r22_paths.rst`` holds the worst paths of each mode and the
exceptions. By class at the slow corner in func (``checks/slack_classes.py``
on this run): the lanes +0.355 ns, the NCO bank +0.472 ns, the frame inputs
+0.483 ns, the trims into the NCO increments +0.535 ns, the lanes' tokens
+0.600 ns, the lanes into the wrappers +0.668 ns, the lanes' sample hold
+0.749 ns, the SRAM reads +0.878 ns, the frame outputs +1.730 ns and the
writes into the SRAMs +2.445 ns; the project's trim-path check gives +0.297
ns on the trims' own path, with its own extraction.

Hold into the macros: at least +0.363 ns at the slow corner and +0.195 ns at
the fast corner on the 1,248 timed inputs. On the layout before the version
pairs moved, with leads of the same taps, the reader of the closed layout
found the slow figure still +0.23 ns with every hold delay cell taken out of
its path, so the leads meet the slow corner's hold alone.

Clock
-----

The taps of SRAMs 0 and 1, 4 to 11 hang on ``clknet_1_0_0_clk``, the net
below the root's single buffer, and those of SRAMs 2 and 3 one level lower;
each drives its pair's eight clock pins over its trunk
(``reports/4_2_sram_taps.rpt``). On the estimate they add 0.043 ns to the
registers' skew (release 1.4's bar 0.05 ns). The sign-off's 0.235 ns of
skew runs from channel 5's BIST wrapper registers, behind their clock gate
and two leaf levels on the longest net of the level below the root, to
ungated registers of the reference buffer (the review of the closed layout,
design review W7). The macros' clock pins see up to 0.32 ns of slew at the
slow corner, the slowest edges of the block, inside the Liberty's limit
(design review W4).

Supply
------

The worst Metal1 rail is VSS at (799.06, 1315.44) um at 80.9% of the bar:
the last 26 um of the rails west of the SRAM column have no via after the
last strap, and the repairs put lane 0's write-address buffers there. VDD's
worst rail is 58.4% at (688.91, 918.54) um, beside the taps, which stand two
rows apart.

Own checks
----------

All passed, and every seen-to-fail case failed: the gate-level scan run
through the nine chains (892 flops on chains 0 to 6, 893 on chain 7, 300 on
chain 8) with the damaged chain 3 caught; the four reset orders from
unknown values; BIST through the TAP at 6.1538 ns (IDCODE ``0x6A5C0001``)
and with faults in channels 0, 5 and 11; current density, TM2.bR, the feed
points, the power report, the clock report with the lead window and its
bad windows (no floor, a ceiling that is no number, a floor above the
ceiling, a window closed at the floor), the trim path (+0.297 ns) and its
failing case, the trunks with their damaged copies, the placed-design
check, the spares (version pairs 3.8 to 4.2 um from their readers) with
their damaged copies, the routing room and the version swap (``0x2A5C0001``
fails the IDCODE check). The gate-level runs are zero-delay, so the
at-speed evidence for BIST is the bist mode's timing at 6.1538 ns (setup
+0.355 ns, hold +0.110 ns). The hand-off is in ``build/1.4/handoff/``.
