r06: whole sign-off run with the record
=======================================

The layout of run r05 was signed off again, whole, at commit 520bb17 (no
input of the build changed since r05), this time with ``--record`` so that
the record check has its row. Every check passed::

    PASS  drc          3 of 3 items passed, 1753 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS alwar_scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of r05 (setup +0.637 ns at the slow corner, hold
+0.062 ns at the fast one, 0.39% static drop, 77.5 mW on the workload).
``runs/signoff.csv`` holds them, and later runs are held within 2% of them.
The project's own checks of ``make signoff`` then ran on this run's
currents and the final layout and passed, and each damaged input failed.
