r16: make release of releases 1.0 to 1.3 from a clean checkout
==============================================================

``make release`` ran in a clean clone of commit 498f1ef with an empty build
folder, on the machine's cores (eight for each sign-off), from 23:16:03 to
00:34 (75 minutes 32 seconds), with a clean CI run of a later commit beside it for
its first 14 minutes. ``make signoff`` built the layouts of releases 1.0,
1.2 and 1.3 side by side, then signed off releases 1.0, 1.1, 1.2 and 1.3
one whole sign-off at a time with the release bars, each followed by its
own checks and hand-off:

::

    signoff: layouts of releases 1.0, 1.2 and 1.3 from 23:16:03
    signoff: release 1.0 from 23:20:31
    SIGNOFF PASS alwar_scc: 31 passed; not applicable: frozen, levels, faults
    signoff: release 1.1 from 23:38:35
    SIGNOFF PASS alwar_scc_1v1: 32 passed; not applicable: levels, faults
    signoff: release 1.2 from 23:57:40
    SIGNOFF PASS alwar_scc_1v2: 32 passed; not applicable: levels, faults
    signoff: release 1.3 from 00:18:31
    SIGNOFF FAIL alwar_scc_1v3 (not signed off): 31 passed; failed: constrained; not applicable: levels, faults
    make: *** [Makefile:108: release] Error 2

Final DEF checksums (md5): release 1.0 ``7db9a0ffeaa08397aed246a5e051eddc``
and release 1.1 ``da9ebfd191bdd985b469cfd0e669d7c5``, as runs r10 and r13;
release 1.2 ``15e0c35e7559472ecb8a870d485ea1d5``, as runs r12 and r13;
release 1.3 ``d64f86540ac5886e470ae55a3df1927b``, as run r14.

Releases 1.0, 1.1 and 1.2 passed with the release bars, as in run r13,
with their own checks and hand-offs. Release 1.3 failed them on one item,
``constrained`` in the shift mode: the tool item that ``signoff/pending``
holds open in its whole sign-off (run r14, SIGNOFF OPEN), which the release
bars, where nothing may be open, do not take. Its other 31 checks passed,
``frozen`` against release 1.2's final DEF and ``drc`` among them; ``make``
stopped there, so release 1.3's own checks and hand-off of this run were
not made (run r14 made them on the same layout). Release 1.3 is therefore
not released under the bars while the tool item stands; the project's bank
timing check stands in for the item (run r14).
