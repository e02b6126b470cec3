Runs
====

Each row is a run that decided something; its record has the report lines,
the cause and the fix. Slacks are at the slow corner for setup and at the
fast corner for hold, under ideal clocks until the clock tree is built.
Area is cells plus SRAMs.

======  =======  ==============  ==========  =========  ==========  ========  =====  ===============
Run     Commit   Stage reached   WNS setup   TNS setup  WNS hold    Overflow  DRC    Area
======  =======  ==============  ==========  =========  ==========  ========  =====  ===============
r01     8bfefd5  synthesis       -0.70 ns    n/a        n/a         n/a       n/a    1,899,817 um2
r02     ad973ff  placement       -0.97 ns    -24.2 ns   -0.28 ns    n/a       n/a    not recorded 
r03     cf27762  placement       -1.47 ns    -28.8 ns   -0.28 ns    n/a       n/a    not recorded
r04     04ec25c  placement       +0.46 ns    0          -0.26 ns    n/a       n/a    2,084,215 um2
r05     41e6cf0  sign-off        +0.637 ns   0          +0.062 ns   328 *     0      2,117,062 um2
r06     520bb17  sign-off pass   +0.637 ns   0          +0.062 ns   328 *     0      2,117,062 um2
r07     f6139e0  sign-off pass   +0.757 ns   0          +0.101 ns   0         0      2,153,343 um2
r08     2d9a2ab  release 1.0     +0.757 ns   0          +0.101 ns   0         0      2,153,343 um2
r09     7a55534  sign-off pass   +0.716 ns   0          +0.101 ns   0         0      2,160,855 um2
r10     77eadc3  release 1.1     +0.716 ns   0          +0.101 ns   0         0      2,160,855 um2
r11     8ce8d79  power windows   n/a         n/a        n/a         n/a       n/a    n/a
r12     0babb58  sign-off pass   +0.829 ns   0          +0.111 ns   0         0      2,190,641 um2
r13     ddede0c  release 1.2     +0.829 ns   0          +0.111 ns   0         0      2,190,641 um2
r14     76ae637  sign-off open   +0.721 ns   0          +0.104 ns   0         0      2,210,421 um2
r15     e436436  trial, open     +0.721 ns   0          +0.104 ns   0         0      2,210,421 um2
r16     498f1ef  release 1.3     +0.721 ns   0          +0.104 ns   0         0      2,210,421 um2
r17     7c0a92d  sign-off pass   +0.594 ns   0          +0.099 ns   0         0      2,207,330 um2
r18     22d0776  trial, pass     +0.594 ns   0          +0.099 ns   0         0      2,207,330 um2
r19     f0a2e8c  sign-off pass   +0.593 ns   0          +0.099 ns   0         0      2,207,330 um2
r20     696e1e4  releases 1.3,   +0.593 ns   0          +0.099 ns   0         0      2,207,330 um2
                 1.3.1
r21     d37864d  placed trial,   -0.963 ns   -4.47 ns   n/a         n/a       n/a    2,152,516 um2
                 release 1.4
r22     e65a809  sign-off pass   +0.355 ns   0          +0.110 ns   0         0      2,243,190 um2
r23     40da16b  releases 1.0    +0.355 ns   0          +0.110 ns   0         0      2,243,190 um2
                 to 1.4
======  =======  ==============  ==========  =========  ==========  ========  =====  ===============

r01 gives the synthesis timer's slack before any repair. Overflow and DRC
counts start with routing; overflow is the tracks over the planned
capacity, what the router keeps back for pin access and vias included.
(*) Global routing of r05 left 328 tracks over that capacity, at the west
ends of the SRAM channels, and no edge short of real tracks; the table had
given 0 until r07. r05's to r07's slacks and DRC counts are the sign-off
runs', with extracted parasitics and the kit's deck; r06 signed off the
layout of r05, and r07 the layout of the 1.6 to 1 die
(``r07_closure.rst``, with ``r07_paths.rst``). r08 is release 1.0, the
same layout rebuilt from a clean checkout and signed off with the release
bars (``r08_release.rst``). r09 rebuilt release 1.0 unchanged from an
empty build folder and built release 1.1, the ``NCOTRIM`` readback, as an
ECO on its database before fill; its row gives release 1.1's figures
(``r09_release_1v1.rst``, with ``r09_paths.rst``).
r10 is release 1.1: both layouts rebuilt from a clean checkout and signed
off with the release bars (``r10_release_1v1.rst``).
r11 measured releases 1.0 and 1.1 again over the workload's frames, by
group, with drop and current density (``r11_power_windows.rst``). r12 is
release 1.2, release 1.1's design with clock gates on a new layout of the
same footprint, signed off with ``--record`` (``r12_release_1v2.rst``, with
``r12_paths.rst``); its row gives release 1.2's figures.
r13 is release 1.2: the three layouts rebuilt from a clean checkout, release
1.0's and 1.1's as r10's and release 1.2's as r12's, and signed off with the
release bars (``r13_release_1v2.rst``).
r14 is release 1.3, release 1.2's design with spare cells and the version
field in metal on a new layout of the same footprint, signed off with
``--record``: open on one tool item, the spare banks' shift timing, for
which the project's bank timing check stands in (``r14_release_1v3.rst``,
with ``r14_paths.rst``); its row gives release 1.3's figures.
r15 is the metal-only trial on a copy of release 1.3's database: the
version raised to 5 and a register bit moved onto a bank flop and a
cluster gate by connections alone, signed off with the frozen check on
base layers and the supply grid's layers (``r15_trial_1v3.rst``).
r16 is ``make release`` of the four releases from a clean checkout: 1.0,
1.1 and 1.2 byte for byte as before and SIGNOFF PASS with the release bars;
1.3 as r14, failing the bars on its one open tool item
(``r16_release_1v3.rst``).
r17 is release 1.3 again, with each bank gate's enable on the scan enable
tree beside its test input, so that the sign-off times the banks: a new
layout signed off with ``--record``, SIGNOFF PASS with nothing pending; its
row gives release 1.3's figures (``r17_release_1v3.rst``, with the cause of
r14's clock skew).
r18 is the metal-only trial on r17's database: version 15 and the register
bit on bank 6, whose enable leaves its scan-enable leaf, SIGNOFF PASS with
the frozen check on base layers and the supply grid's layers
(``r18_trial_1v3.rst``).
r19 is release 1.3.1, the loop hold made by moving connections on r17's
database: SIGNOFF PASS with the frozen check on base layers and the supply
grid's layers, 0 cells added, removed, resized or moved; its row gives
release 1.3.1's figures (``r19_release_1v3v1.rst``).
r20 is ``make release`` of the five releases from a clean checkout: 1.0,
1.1 and 1.2 byte for byte as before, 1.3 as r17 and 1.3.1 as r19, each
SIGNOFF PASS with the release bars (``r20_release_1v3v1.rst``).
r21 is release 1.4's placed trial at 6.1538 ns, by path class and unit
after global placement (its row) and after the placement's repair, with
three routed trials that set release 1.4's tap and version settings
(``r21_trials_1v4.rst``).
r22 is release 1.4, the 162.5 MHz speed grade laid out anew on release
1.3's footprint, signed off with ``--record``: SIGNOFF PASS; its row gives
release 1.4's figures (``r22_release_1v4.rst``, with ``r22_paths.rst``).
r23 is ``make release`` of the six releases from a clean checkout: 1.0 to
1.3.1 byte for byte as before and 1.4 as r22, each SIGNOFF PASS with the
release bars (``r23_release_1v4.rst``).
r24 is ALWAR-SCC-SP 1.0's placed trial and its routed trials, which set
the derivative's layout settings (``r24_trials_sp.rst``).
r25 is the derivative's first whole sign-off with ``--record``: SIGNOFF
OPEN on its power goal (``r25_signoff_sp.rst``, with ``r25_paths.rst``).
r26 is the derivative's sign-off with the hold repair's margin at 0.05 ns:
SIGNOFF OPEN on its power goal, 86.715 mW (``r26_signoff_sp.rst``, with
``r26_paths.rst``).
r27 is the derivative's power-recovery trials, behind the setup repair and
on the routed wires, judged by the sign-off's power check alone
(``r27_trials_sp_power.rst``).
r28 is the derivative's sign-off with the power recovery, with
``--record``: SIGNOFF PASS, 85.639 mW; its row gives the derivative's
figures (``r28_signoff_sp.rst``, with ``r28_paths.rst``).
r29 is ``make release`` of the six releases and the derivative from a
clean checkout: 1.0 to 1.4 byte for byte as before and SIGNOFF PASS with
the release bars; the derivative as r28, failing only the record of a
commit that predated r28's figures, then SIGNOFF PASS with the bars at the
next commit in the same clone (``r29_release_sp.rst``).
r30 is the phase sample after the loop step in release 1.4 and the
derivative: the ``tone_move`` vectors and scenario, their failing runs
without the change, the layouts and the trial sign-offs that set release
1.4's corner-scaled routed wires, the derivative's released outline and
pins, and the version pairs' rejoining (``r30_trials_sample.rst``).
r31 is the whole sign-offs of release 1.4 and the derivative with
``--record`` on those layouts, with their own checks and hand-offs, and
release 1.3's sign-off and hand-off from its own constraints; its rows give
release 1.4's and the derivative's figures (``r31_signoff_sample.rst``,
with ``r31_paths_1v4.rst`` and ``r31_paths_sp.rst``).
