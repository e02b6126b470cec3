r18: the metal-only trial on release 1.3, again
===============================================

The trial of run r15 again, on release 1.3's layout of run r17, whose bank
gates take their enable from the scan enable tree. ``make
r13-trial-signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran at commit
22d0776 in 27 minutes 19 seconds: the trial's patches on release 1.3's copy
(``eco/1.3/trial/``: version 15, which no release uses, since release 1.3.1
is version 5; the benches' IDCODE ``0xFA5C0001``; bank 6 out of the banks
at rest in func and bist), their synthesis, ``flow/trial_metal.tcl`` on a
copy of release 1.3's final database, the GDS and the whole sign-off of
``alwar_scc_1v3_trial`` with ``--record``.

The change
----------

From the stage's report (``build/1.3/trial/layout/reports/8_1_metal.rpt``):

::

    version: bit 0's capture logic _062974_ moved from the tie-low to the tie-high
    version: bit 1's capture logic _062978_ moved from the tie-low to the tie-high
    version: bit 3's capture logic _064418_ moved from the tie-low to the tie-high
    version: 4 to 15, 3 connections moved
    moved bit: u_reference_buffer.bank_ref[1][1][19] with its next-state gate _049154_
      (sg13g2_inv_1) onto spare_bank_6_flop_0 and spare_cluster_123_inv; bank 6's gate
      enabled from the enable of u_reference_buffer.u_ref_gate.u_cell
    bank 6's gate enable: from the scan-enable leaf scan_enable_0_309
      (scan_enable_buffer_0_309, now 7 loads) to u_nco_bank.u_cordic.out_valid
    moved bit: 3 readers now on spare_bank_6_flop_0/Q
    nets rerouted: 14

The moved register and the bank flop stand 15.1 um apart (34 um in r15, on
r14's placement). The cut of bank 6's enable from its leaf costs that leaf
one load (8 to 7) and one more net to route; the leaf's wire is among the 14.
The rerouted wires lie on Metal1 to Metal5 and Via1 to Via4.

Slacks of the new paths on extracted wires, ns:

========================================  ======  =====  ======  =====
Path                                      setup   hold   setup   hold
                                          slow    slow   fast    fast
========================================  ======  =====  ======  =====
into ``spare_bank_6_flop_0/D``            3.661   1.036  5.662   0.392
from ``spare_bank_6_flop_0``              5.185   0.658  6.312   0.234
into ``spare_bank_6_gate/GATE``           5.659   0.947  6.487   0.347
into ``u_ref_gate``'s ``GATE``            5.405   1.339  6.394   0.506
========================================  ======  =====  ======  =====

Verdict
-------

::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  26 of 26 items passed
    PASS  drc          3 of 3 items passed, 1603 s
    SIGNOFF PASS alwar_scc_1v3_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against release 1.3's final DEF: base layers, ports,
pins, pin order, outline, TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0
changes each; 0 cells added, removed, resized or moved; 16 nets rerouted in
the check's count (the 14 and two neighbours). Setup +0.594 ns, hold +0.099
ns and 86.10 mW over the frames, as release 1.3. The spare check of the
trial's layout passes on the table (every cell where it stood).

r15's run on r14's layout ended OPEN on the timer's item; with the bank
enables on ``scan_en`` the shift mode times the seven banks at rest and
bank 6 alike, and nothing is pending.
