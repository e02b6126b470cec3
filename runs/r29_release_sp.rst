r29: make release of releases 1.0 to 1.4 and ALWAR-SCC-SP 1.0
=============================================================

``make release`` ran in a clean clone of commit e6b3cf6 with an empty
build folder, on the machine's cores (eight for each sign-off), from
18:03:07 to 20:19:04 (135 minutes 57 seconds), with the derivative's
sign-off run r28 beside it in the main build for its first 43 minutes.
``make signoff`` built the layouts of releases 1.0, 1.2, 1.3 and 1.4 and
of the derivative side by side and then release 1.3.1's change on release
1.3's, and signed off the six releases and the derivative one whole
sign-off at a time with the release bars, each followed by its own checks
and its hand-off:

::

    signoff: layouts of releases 1.0, 1.2, 1.3 and 1.4 and of ALWAR-SCC-SP 1.0 from 18:03:08
    signoff: release 1.0 from 18:10:01
    SIGNOFF PASS alwar_scc: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: release 1.1 from 18:27:56
    SIGNOFF PASS alwar_scc_1v1: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.2 from 18:48:11
    SIGNOFF PASS alwar_scc_1v2: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.3 from 19:07:54
    SIGNOFF PASS alwar_scc_1v3: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.3.1 from 19:27:34
    SIGNOFF PASS alwar_scc_1v3v1: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.4 from 19:46:08
    SIGNOFF PASS alwar_scc_1v4: 31 passed; not applicable: lock, levels, faults
    signoff: ALWAR-SCC-SP 1.0 from 20:07:34
    SIGNOFF FAIL alwar_scc_sp (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults

The six releases passed with the release bars, with nothing open; their
own checks passed with every seen-to-fail case failing, and their hand-offs
are in the clone's build folder. ``lock`` had nothing to judge in the
clone, which does not stand beside the folder of the locked limits; the
whole sign-offs in the working checkout pass it.

The derivative failed the record alone: ``setup_slack_ns: 0.16751,
recorded as 0.50898 (within 0.145)``. The clone was taken at e6b3cf6,
whose ``runs/signoff.csv`` still held run r26's figures, since run r28's
record of the new layout was committed after it (d63d698); every other
check passed, ``goals`` among them with 85.639 mW, and the layout was r28's
byte for byte. The make stopped there, before the trunk spacing of the
released layouts.

Continuation
------------

In the same clone, checked out at d63d698 (which differs from e6b3cf6 in
documents, records and ``runs/signoff.csv`` alone, so no layout input
changed and no stage was rebuilt), the rest of the release ran as ``make
sp-signoff SIGNOFF_ARGS=--release`` and ``make
route-check-trunk-spacing-released``:

::

    make sp-signoff SIGNOFF_ARGS=--release      20:42:04 to 21:10:11 (28 minutes 7 seconds)
    SIGNOFF PASS alwar_scc_sp: 30 passed; not applicable: lock, frozen, levels, faults
    make route-check-trunk-spacing-released     to 21:11:19
    trunk spacing of the released layouts: as recorded in checks/trunk_spacing_released.txt

``record`` passed 18 of 18 items and ``goals`` 8 of 8. The derivative's own
checks passed with every seen-to-fail case failing (the clock report in
its window and under the fast ceiling, the version swap's ``IDCODE read
5a5c1001, expected 1a5c1001``, the cluster room at 63.7% at most, the
trunks' doubled spacing among them), and its hand-off is in the clone's
``build/sp/handoff/``. The six released layouts again had no trunk segment
short of the doubled spacing.

Final DEF checksums (MD5, first eight digits), the same as in the working
checkout:

==========  ==========  =================================
Release     final.def   as
==========  ==========  =================================
1.0         7db9a0ff    r08, r10, r13, r16, r20, r23
1.1         da9ebfd1    r10, r13, r16, r20, r23
1.2         15e0c35e    r12, r13, r16, r20, r23
1.3         ab340e7f    r17, r20, r23
1.3.1       10360e0f    r19, r20, r23
1.4         0dfa292e    r22, r23
SP 1.0      659455ab    r27 (trial 3), r28
==========  ==========  =================================

Releases 1.0 to 1.4 came out byte for byte as before with the flow's new
power-recovery settings at their defaults, and the derivative as run r28.
A first start of the release run at commit 93069e5, before the power
recovery, was stopped during release 1.1's sign-off, after release 1.0 had
passed with the bars, when trial 3 of run r27 passed the power check.
