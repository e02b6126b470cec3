r08: release 1.0
================

``make release`` ran from a clean checkout of commit 2d9a2ab, placed beside
the locked limits so that the lock check ran, with an empty build folder:
synthesis, layout, the hand-off views, the feed-point check, the whole
sign-off run with ``--release`` (nothing may be open), the project's own
checks and ``make handoff``, in 18 minutes 49 seconds on eight cores. The
layout is byte for byte that of r07 (the same final DEF), and the views
that it built equal the committed ones.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        60 of 60 items passed, 200 s
    PASS  electrical   28 of 28 items passed, 198 s
    PASS  clocks       33 of 33 items passed, 352 s
    PASS  drc          3 of 3 items passed, 538 s
    PASS  ir           2 of 2 items passed, 553 s
    PASS  lvs          10 of 10 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 634 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS alwar_scc: 31 passed; not applicable: frozen, levels, faults

The report marks the run as a release run, and no check was left out. The
three checks that do not apply: no ``[frozen]`` table, since the release is
no ECO; no hardened block; no ``[[fault]]`` entry.

Figures against ``runs/signoff.csv``
------------------------------------

Every recorded figure came out as recorded by r07.

==========================  ============  ============
Figure                      Recorded      r08
==========================  ============  ============
frame interval              24 cycles     24 cycles
latency                     31 cycles     31 cycles
tones per channel           4             4
synthesized cells           49,289        49,289
die area                    3,965,980     3,965,977 um2
core area                   3,601,700     3,601,700 um2
cell area                   998,143       998,143 um2
setup slack, slow           0.756747 ns   0.756747 ns
hold slack, fast            0.101124 ns   0.101124 ns
power, fast corner          97.3916 mW    97.3916 mW
signal wire                 3,905,950     3,905,951 um
timed endpoints             54,301        54,301
exceptions                  20            20
excepted endpoints          6,958         6,958
longest max delay           227.818 ns    227.818 ns
period                      7.2727 ns     7.2727 ns
==========================  ============  ============

The recorded values are the file's, rounded to six figures.

Own checks
----------

Each passed, and each seen-to-fail case failed as it must:

- scan shift through all nine chains (``PASS``), and the copy with chain 3
  cut short failed on that chain alone;
- four-state resets, each reset alone and all three: ``PASS`` in each run;
- memory BIST through the TAP: ``PASS``, and the faults planted in the
  SRAMs of channels 0, 5 and 11 each read their own ``fail`` bit;
- current density at 1.25 times the workload at the fast corner (worst rail
  66.9% of the bar), with its four damaged inputs failing;
- the power report, and its empty-voltage and moved-feed-point cases;
- TM2.bR (closest wide lines 6 um apart), and the strap moved to 4 um;
- the clock report (every SRAM at least 0.35 ns ahead, 0.41 ns at the
  least), and the placed layout without a tree failing it;
- the feed points against the DEF, and the moved VDD pin failing it;
- the clock trunks, and their two damaged copies;
- the placed-design check (nine groups), and its four damaged copies;
- the standalone SDCs read back in func, shift and bist with the slack and
  clock count of the writing session, and the two broken copies failing.

Hand-off
--------

``build/handoff/`` of the run:

=====================================================  =============  ============================================================
View                                                   Size           Made by
=====================================================  =============  ============================================================
``alwar_scc.gds``                                      76 MB          the final DEF with the kit's layouts
``alwar_scc.v``                                        12 MB          the final netlist
``alwar_scc_slow.spef``, ``alwar_scc_fast.spef``       66 MB each     the sign-off run's extraction
``constraints/func.sdc``, ``shift.sdc``, ``bist.sdc``  1.1 MB in all  written from the slow extraction, read back without a helper
``alwar_scc.lef``                                      344 kB         the routed layout; equal to ``views/alwar_scc.lef``
``alwar_scc_slow.lib``, ``alwar_scc_fast.lib``         2.6 MB each    the routed layout, one corner a session; equal to ``views/``
``power/``                                             108 kB         the power report with both drop maps
=====================================================  =============  ============================================================
