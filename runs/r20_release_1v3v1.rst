r20: make release of releases 1.0 to 1.3.1
==========================================

``make release`` ran in a clean clone of commit 696e1e4 with an empty build
folder, on the machine's cores (eight for each sign-off), from 04:21:25 to
06:13:22 (111 minutes 57 seconds), with the clean CI run of the same commit beside it for
its first 16 minutes. ``make signoff`` built the layouts of releases 1.0,
1.2 and 1.3 side by side and then release 1.3.1's change on release 1.3's,
and signed off releases 1.0, 1.1, 1.2, 1.3 and 1.3.1 one whole sign-off at
a time with the release bars, each followed by its own checks and its
hand-off:

::

    signoff: layouts of releases 1.0, 1.2 and 1.3 from 04:21:25
    signoff: release 1.0 from 04:27:57
    SIGNOFF PASS alwar_scc: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: release 1.1 from 04:46:34
    SIGNOFF PASS alwar_scc_1v1: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.2 from 05:07:43
    SIGNOFF PASS alwar_scc_1v2: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.3 from 05:30:26
    SIGNOFF PASS alwar_scc_1v3: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.3.1 from 05:52:14
    SIGNOFF PASS alwar_scc_1v3v1: 31 passed; not applicable: lock, levels, faults

Every release passed with the release bars, so nothing was open, and the
figures lay within the bar of ``runs/signoff.csv``. ``lock`` had nothing to
judge in this clone, which does not stand beside the folder of the locked
limits; the whole sign-offs in the working checkout (runs r17 and r19)
passed it, 2 of 2 items, and the limits the runs read are the committed
``signoff/alwar_scc.limits.toml``.

Final DEF checksums (MD5, first eight digits), the same as in the working
checkout:

==========  ==========  =================================
Release     final.def   as
==========  ==========  =================================
1.0         7db9a0ff    r08, r10, r13, r16
1.1         da9ebfd1    r10, r13, r16
1.2         15e0c35e    r12, r13, r16
1.3         ab340e7f    r17 (r14's layout was d64f8654)
1.3.1       10360e0f    r19
==========  ==========  =================================

Releases 1.0, 1.1 and 1.2 came out byte for byte as before, with the
flow's new settings at their defaults (the bank enable, the taps' legal
judging and the trunk reroute act only in release 1.3). The own checks of
each release passed with every seen-to-fail case failing, and the five
hand-offs are in ``build/handoff/`` and ``build/1.1/``, ``build/1.2/``,
``build/1.3/`` and ``build/1.3.1/`` of the clone.
