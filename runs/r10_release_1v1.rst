r10: release 1.1
================

``make release`` ran from a clean checkout of commit 77eadc3, placed beside
the locked limits so that the lock check ran, with an empty build folder.
It built and signed off release 1.0 with the release bars, then built
release 1.1 as the ECO on release 1.0's database before fill and signed it
off with the release bars too, each followed by the project's own checks
and the hand-off, in 44 minutes 41 seconds on eight cores.

Verdicts
--------

::

    release 1.0:
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  drc          3 of 3 items passed, 697 s
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS alwar_scc: 31 passed; not applicable: frozen, levels, faults

    release 1.1:
    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed, 660 s
    PASS  goals        9 of 9 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS alwar_scc_1v1: 32 passed; not applicable: levels, faults

A release run leaves nothing open: no pending row, and the lock and the
record checked for both configurations. The checks that do not apply:
release 1.0 has no ``[frozen]`` table, and neither configuration has a
hardened block or a ``[[fault]]`` entry.

Same layouts as r09
-------------------

Both layouts came out byte for byte those of r09, which the record checks
of both configurations confirm figure by figure:

::

    7db9a0ffeaa08397aed246a5e051eddc  layout/final.def         (release 1.0, as r07 to r09)
    9ed6816a4dc186a8efb85f77d2bf2e22  1.1/layout/7_0_start.odb (release 1.0's 5_3_eco.odb)
    da9ebfd191bdd985b469cfd0e669d7c5  1.1/layout/final.def     (release 1.1, as r09)

The views that each release built equal ``views/`` and ``views/1.1/``.

Own checks and hand-off
-----------------------

For each release every own check passed and every seen-to-fail case failed
as it must: scan shift through the nine chains (release 1.1 with chain 3 at
920 flops) and the chain cut short, the four-state resets in four orders,
BIST through the TAP with the faults of channels 0, 5 and 11, current
density, the power report, TM2.bR, the clock report, the feed points, the
clock trunks, and the standalone SDCs read back in every mode; for release
1.1 also the frozen list with a cell left out and the unit bench of the
readback with its guardless TAP. The hand-offs stand in ``build/handoff/``
and ``build/1.1/handoff/``: GDS, netlist, SPEF of each corner, an SDC per
mode, the LEF, both Liberty views and the power report.
