r23: make release of releases 1.0 to 1.4
========================================

``make release`` ran in a clean clone of commit 40da16b with an empty
build folder, on the machine's cores (eight for each sign-off), from
09:20:45 to 11:48:47 (148 minutes 2 seconds), with the clean CI run of commit d194580
beside it for 16 minutes. ``make signoff`` built the layouts of releases
1.0, 1.2, 1.3 and 1.4 side by side and then release 1.3.1's change on
release 1.3's, and signed off releases 1.0, 1.1, 1.2, 1.3, 1.3.1 and 1.4
one whole sign-off at a time with the release bars, each followed by its
own checks and its hand-off:

::

    signoff: layouts of releases 1.0, 1.2, 1.3 and 1.4 from 09:20:45
    signoff: release 1.0 from 09:26:37
    SIGNOFF PASS alwar_scc: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: release 1.1 from 09:48:10
    SIGNOFF PASS alwar_scc_1v1: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.2 from 10:10:41
    SIGNOFF PASS alwar_scc_1v2: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.3 from 10:34:42
    SIGNOFF PASS alwar_scc_1v3: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.3.1 from 10:59:02
    SIGNOFF PASS alwar_scc_1v3v1: 31 passed; not applicable: lock, levels, faults
    signoff: release 1.4 from 11:20:48
    SIGNOFF PASS alwar_scc_1v4: 31 passed; not applicable: lock, levels, faults
    signoff: done at 11:48:47

Every release passed with the release bars, so nothing was open, and the
figures lay within the bar of ``runs/signoff.csv``. ``lock`` had nothing to
judge in this clone, which does not stand beside the folder of the locked
limits; the whole sign-offs in the working checkout (runs r17, r19 and r22)
passed it, 2 of 2 items.

Final DEF checksums (MD5, first eight digits), the same as in the working
checkout:

==========  ==========  =================================
Release     final.def   as
==========  ==========  =================================
1.0         7db9a0ff    r08, r10, r13, r16, r20
1.1         da9ebfd1    r10, r13, r16, r20
1.2         15e0c35e    r12, r13, r16, r20
1.3         ab340e7f    r17, r20
1.3.1       10360e0f    r19, r20
1.4         0dfa292e    r22
==========  ==========  =================================

Releases 1.0 to 1.3.1 came out byte for byte as before, with the flow's
new settings at their defaults (the taps without drivers, the highest tap
level, the taps kept apart and the version pairs moved to their readers
act only in release 1.4), and release 1.4 as run r22, whose commit
e65a809 differs from this one in a comment of ``flow/settings_1v4.tcl`` and
in records. The own checks of each release passed with every seen-to-fail
case failing, and the six hand-offs are in ``build/handoff/`` and
``build/1.1/``, ``build/1.2/``, ``build/1.3/``, ``build/1.3.1/`` and
``build/1.4/`` of the clone. Later commits on main change the landing
check and release 1.1's copy stamp (no layout input) and the records.
