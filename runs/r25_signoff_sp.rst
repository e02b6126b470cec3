r25: ALWAR-SCC-SP 1.0's whole sign-off
======================================

``make sp-signoff SIGNOFF_ARGS=--record`` in the main build at commit
73fbb33 (configuration, pending row and views as committed there), on the
layout that ``make sp-views`` built from committed files (final DEF md5
9b9a7277, the same as run r24's last layout); the own checks ran from the
make include of commit 9e7633e, which adds the trunks' doubled spacing and
the SRAM energy. ``runs/r25_paths.rst`` holds the worst paths of each mode
and the exceptions. Run r26 replaced its figures after the hold margin of
design review K1.

Verdict
-------

``SIGNOFF OPEN alwar_scc_sp (not signed off): 29 passed; open: goals; not
applicable: frozen, levels, faults, record``. The open item is the goal
``power_mw`` of at most 86.10 mW (release 1.3.1's), which reads 87.235 mW;
``signoff/pending`` holds it with a reason that names the check. The
record's 16 figures were written to ``runs/signoff.csv``. The sign-off run
took about 38 minutes, DRC 34 of them.

Figures
-------

::

    clk period, func and bist      7.2727 ns
    synthesized cells              51,606 (7,337 registers)
    die                            1346.40 x 2154.24 um, 2,900,468.7 um2 (goal 2,871,465 to 2,929,473)
    core                           1256.16 x 2060.10 um; placed cells 64,287, 1,026,199 um2, 62.6%
    macros                         593,862 um2
    setup, slow corner             +0.498 ns (func and bist; shift +15.062)
    hold, fast corner              +0.107 ns (every mode); slow +0.339 ns
    clk skew, latency, slew        0.193 ns, 1.772 ns, 65 ps
    power over the frames, fast    87.235 mW: clock 13.287, sequential 37.137, combinational 29.400,
                                   macros 7.411; 8,460.8 nJ over 96,988.7 ns, 15.23 nJ a frame
                                   (release 1.3.1: 86.104 mW, macros 4.446, 15.03 nJ a frame)
    static drop, fast, frames      0.39% (5.15 mV)
    router markers, DRC, LVS       0, clean, clean
    coverage                       98.0% of lines, 91.8% of branches
    mutants                        90.0% of all, 90.0% of the control mutants

Own checks
----------

All passed, each with its failing case: gate-level scan through the nine
chains and the broken chain caught; the four reset orders from four-state
starts; BIST through the TAP clean and with faults in channels 0, 5 and
11; current density (worst Metal1 rail 61.4% of the bar at (572.74,
1787.94) um, strap 42.0%, via 22.7%) with its four bad inputs; TM2.bR (6 um
at the closest) with a moved strap; the clock report in the lead window
0.68 to 3.2 ns (leads 0.789 to 1.032 ns, widest 0.873 to 1.097 ns at the
slow corner; clk insertion 1.702 to 1.917 ns slow) with its placed copy and
four bad windows; the feed points with a moved pin; the power report; the
trim path; the trunks (371 nets on the rule) with two damaged copies, and
their doubled spacing (4,363 segments, 112,420 um, none short; the nearest
neighbour 0.440 um) with four; the placed design; the routed and placed
spares with their damaged copies; the cluster room; the version swap
(``IDCODE read 5a5c1001, expected 1a5c1001``). The hand-off is in
``build/sp/handoff/``.

The SRAM energy (``make sp-sram-energy``): the derivative's twelve macros
draw 21.453 mW over the frames counted by joint pin state, against 7.387
mW by the product of the pins' shares, which reproduces the sign-off's
figure to 0.0001% a macro; with the SRAMs by joint state the derivative's
total is 87.235 - 7.387 + 21.453 = 101.301 mW. Release 1.3.1's twelve
macros draw 21.456 mW by joint state against the 4.422 mW that its
sign-off (run r19) reads, 103.138 mW in all. The four bad inputs fail.

After the run, ``make sp-joint-power`` (the make include of commit e39d497,
now part of the own checks) ran the power and drop checks on a copy of the
configuration with 1.1722 mW added to each SRAM, the joint count's excess
over the sign-off's figure: power 101.30 mW (macros 21.48 mW), drop 0.42%
(5.56 mV), and by the current-density check the worst Metal1 rail at 59.8%
of the bar (VDD at (572.74, 1787.94) um), the worst strap at 50.6%
(TopMetal2 by the east VSS pin at y = 775.36 um) and the worst via at 25.3%;
it passed.

The clock report with the fast ceiling of 1.7 ns (checks of commit
following e39d497, now part of the own checks) passed on the same layout:
the widest fast leads are 0.433 to 0.524 ns, and a fast ceiling of 0.1 ns
fails all twelve SRAMs.

``make route-check-trunk-spacing-released`` on the released layouts of
releases 1.0 to 1.4: no trunk segment short of the rule's doubled spacing
in any, as ``checks/trunk_spacing_released.txt`` records (nearest
neighbours 0.440 to 0.450 um against 0.420 um).
