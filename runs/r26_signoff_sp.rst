r26: ALWAR-SCC-SP 1.0's whole sign-off with the hold margin of 0.05 ns
======================================================================

``make sp-signoff SIGNOFF_ARGS=--record`` in the main build at commit
e4c07b3, on the layout that ``make sp-views`` built from committed files
with the derivative's hold repair margin at 0.05 ns (design review K1; run
r24's last section): final DEF md5 a1f6aac8. It replaces run r25's figures
in ``runs/signoff.csv`` and the README. ``runs/r26_paths.rst`` holds the
worst paths of each mode and the exceptions. The whole make, with the own
checks, the SRAM energy, the drop and current density at the joint-state
power and the hand-off, took 39 minutes 53 seconds.

Verdict
-------

``SIGNOFF OPEN alwar_scc_sp (not signed off): 29 passed; open: goals; not
applicable: frozen, levels, faults, record``. The open item is the goal
``power_mw`` of at most 86.10 mW (release 1.3.1's), which reads 86.715 mW;
``signoff/pending`` holds it with a reason that names the check.

Figures
-------

::

    clk period, func and bist      7.2727 ns
    synthesized cells              51,606 (7,337 registers)
    die                            1346.40 x 2154.24 um, 2,900,468.7 um2 (goal 2,871,465 to 2,929,473)
    placed cells                   62,657 without fill, 1,012,306 um2, 62.1% with the macros
                                   (run r25: 64,287); 1,357 hold cells, 326 of them on macro inputs
    setup, slow corner             +0.509 ns (func and bist)
    hold                           +0.076 ns fast, +0.253 ns slow (every mode)
    clk skew, latency, slew        0.194 ns, 1.771 ns, 63 ps
    power over the frames, fast    86.715 mW: clock 13.280, sequential 37.137, combinational 28.887,
                                   macros 7.410; 8,410.3 nJ over 96,988.7 ns, 15.13 nJ a frame
                                   (release 1.3.1: 86.104 mW, macros 4.446, 15.03 nJ a frame)
    static drop, fast, frames      0.39% (5.13 mV)
    router markers, DRC, LVS       0, clean, clean
    coverage                       98.0% of lines, 91.8% of branches
    mutants                        90.0% of all, 90.0% of the control mutants

Own checks
----------

All passed, each with its failing case: gate-level scan through the nine
chains and the broken chain caught; the four reset orders; BIST clean and
with faults in channels 0, 5 and 11; current density (worst Metal1 rail
61.1% of the bar at (572.74, 1787.94) um, strap 42.7%, via 22.5%) with its
bad inputs; TM2.bR with a moved strap; the clock report in the window 0.68
to 3.2 ns at the slow corner (leads 0.823 to 1.031 ns, widest 0.892 to
1.099 ns) and under 1.7 ns at the fast corner (widest 0.396 to 0.522 ns),
with its placed copy and five bad windows; the feed points; the power
report; the trim path; the trunks (371 nets on the rule) with their
damaged copies, and their doubled spacing (4,325 segments, none short, the
nearest neighbour 0.440 um); the placed design; the routed and placed
spares; the cluster room (64.4% at most); the version swap (``IDCODE read
5a5c1001, expected 1a5c1001``).

The SRAM energy: the derivative's macros draw 21.453 mW by joint pin state
against 7.387 mW by the product of the pins' shares, which reproduces the
sign-off's figure; with the SRAMs by joint state the total is 86.715 -
7.387 + 21.453 = 100.780 mW, against release 1.3.1's 103.138 mW. With
1.1722 mW added to each macro (``make sp-joint-power``) the power check
reads 100.78 mW, the drop 0.42% (5.54 mV), and the current density the
worst rail at 59.6%, strap 50.4% and via 25.1% of the bar. The hand-off is
in ``build/sp/handoff/``.
