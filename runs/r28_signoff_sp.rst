r28: ALWAR-SCC-SP 1.0's whole sign-off with power recovery
==========================================================

``make sp-signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in the main build
at commit e6b3cf6, on the layout that the make built from committed files
with the derivative's power recovery (run r27, trial 3): final DEF md5
659455ab, the same as the trial's. It replaces run r26's figures in
``runs/signoff.csv`` and the README. ``runs/r28_paths.rst`` holds the worst
paths of each mode and the exceptions. The make, with the layout rebuilt
(a comment of ``flow/settings_sp.tcl`` had changed), the own checks and
the hand-off, ran from 18:03:07 to 18:46:13 (43 minutes 6 seconds) beside
the release run r29.

Verdict
-------

``SIGNOFF PASS alwar_scc_sp: 30 passed; not applicable: frozen, levels,
faults, record``. ``goals`` passed 8 of 8 items, among them the power over
the frames (85.639 mW, at most 86.10 mW) and the die area. Nothing is
pending.

Figures
-------

::

    clk period, func and bist      7.2727 ns
    synthesized cells              51,606 (7,337 registers)
    die                            1346.40 x 2154.24 um, 2,900,468.7 um2 (goal 2,871,465 to 2,929,473)
    placed cells                   62,872 without fill, 1,005,038 um2 (r26: 62,657, 1,012,306 um2);
                                   1,569 hold cells, 328 of them on macro inputs (r26: 1,357 and 326)
    setup, slow corner             +0.168 ns (func and bist; r26 +0.509)
    hold                           +0.076 ns fast, +0.253 ns slow (every mode)
    clk skew, latency, slew        0.186 ns, 1.776 ns, 65 ps
    power over the frames, fast    85.639 mW: clock 13.281, sequential 36.905, combinational 28.041,
                                   macros 7.410; 8,306.0 nJ over 96,988.7 ns, 14.95 nJ a frame
                                   (release 1.3.1: 86.104 mW, macros 4.446, 15.03 nJ a frame)
    static drop, fast, frames      0.38% (5.07 mV)
    router markers, DRC, LVS       0, clean, clean
    coverage                       98.0% of lines, 91.8% of branches
    mutants                        90.0% of all, 90.0% of the control mutants

Own checks
----------

All passed, each with its failing case: gate-level scan through the nine
chains and the broken chain caught; the four reset orders; BIST clean and
with faults in channels 0, 5 and 11; current density (worst Metal1 rail
61.3% of the bar at (572.74, 1787.94) um, strap 42.2%, via 22.2%) with its
bad inputs; TM2.bR with a moved strap; the clock report in the window 0.68
to 3.2 ns at the slow corner (leads 0.775 to 1.025 ns, widest 0.874 to
1.097 ns) and under 1.7 ns at the fast corner (widest 0.392 to 0.521 ns),
with its placed copy and five bad windows; the feed points; the power
report; the trim path; the trunks (371 nets on the rule) with their
damaged copies, and their doubled spacing (4,291 segments, none short, the
nearest neighbour 0.440 um); the placed design; the routed and placed
spares (none resized by the recovery); the cluster room (63.7% at most);
the version swap (``IDCODE read 5a5c1001, expected 1a5c1001``).

The SRAM energy (``make sp-sram-energy`` after the run): the derivative's
macros draw 21.453 mW by joint pin state against 7.387 mW by the product of
the pins' shares, which reproduces the sign-off's figure; with the SRAMs by
joint state the total is 85.639 - 7.387 + 21.453 = 99.705 mW, against
release 1.3.1's 103.138 mW. With 1.1722 mW added to each macro (``make
sp-joint-power``) the power check reads 99.705 mW, the drop 0.42% (5.48
mV), and the current density the worst rail at 59.7%, strap 49.8% and via
24.8% of the bar. The hand-off is in ``build/sp/handoff/``; the routed
picture ``doc/images/layout_sp.png`` is this layout's.
