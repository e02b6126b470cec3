r13: release 1.2
================

``make release`` ran from a clean checkout of commit ddede0c, placed beside
the locked limits so that the lock check ran, with an empty build folder.
It built release 1.2's synthesis and layout beside release 1.0's, then
signed off releases 1.0, 1.1 and 1.2 with the release bars, one whole
sign-off at a time on eight cores, each followed by the project's own
checks and the hand-off, in 62 minutes 11 seconds:

::

    signoff: layouts of releases 1.0 and 1.2 from 17:44:52
    signoff: release 1.0 from 17:49:33
    signoff: release 1.1 from 18:08:38
    signoff: release 1.2 from 18:27:22
    signoff: done at 18:47:03

Verdicts
--------

::

    release 1.0:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  drc          3 of 3 items passed, 625 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS alwar_scc: 31 passed; not applicable: frozen, levels, faults

    release 1.1:
    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 199 s
    PASS  drc          3 of 3 items passed, 594 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS alwar_scc_1v1: 32 passed; not applicable: levels, faults

    release 1.2:
    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 161 s
    PASS  power        5 of 5 items passed, 333 s
    PASS  drc          3 of 3 items passed, 596 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS alwar_scc_1v2: 32 passed; not applicable: levels, faults

A release run leaves nothing open: no pending row, and the lock and the
record checked for each configuration; release 1.2's goals include its
power over the frames. The checks that do not apply: release 1.0 has no
``[frozen]`` table, and no configuration has a hardened block or a
``[[fault]]`` entry.

Same layouts as r10 and r12
---------------------------

::

    7db9a0ffeaa08397aed246a5e051eddc  layout/final.def         (release 1.0, as r07 to r10)
    9ed6816a4dc186a8efb85f77d2bf2e22  1.1/layout/7_0_start.odb (release 1.0's 5_3_eco.odb)
    da9ebfd191bdd985b469cfd0e669d7c5  1.1/layout/final.def     (release 1.1, as r09 and r10)
    15e0c35e7559472ecb8a870d485ea1d5  1.2/layout/final.def     (release 1.2, as r12)

Release 1.0's and 1.1's layouts are r10's byte for byte, so the layout
settings that release 1.2 added keep them by their defaults. Release 1.2's
is r12's, and its views equal ``views/1.2/``; the record check confirmed
r12's figures.

Own checks and hand-off
-----------------------

For each release every own check passed and every seen-to-fail case failed,
as in r10 and r12: the gate-level scan, reset and BIST runs, current
density, TM2.bR, feed points, the power report, the clock report with the
SRAM lead, the trunks and the placed-design check; for release 1.1 the
frozen list and the unit bench; for release 1.2 the trim path and its
failing case on release 1.1's layout, and the proof of its RTL against
release 1.1's with its narrowed copy. Each release's hand-off stands in its
build folder: ``build/handoff/``, ``build/1.1/handoff/`` and
``build/1.2/handoff/``.
