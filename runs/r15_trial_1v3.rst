r15: a metal-only change on release 1.3, by trial
=================================================

The trial shows that the base takes a metal-only change. On a copy of
release 1.3's routed and filled database (``$(BUILD)/1.3/trial/``, not a
release) it raises the version from 4 to 5 and moves one register bit with
its next-state gate onto a bank flop and a cluster gate nearby, by moving
connections alone; the RTL for version 5 is synthesized anew and is the
sign-off's synthesis file, and the benches' IDCODE checks read
``0x5A5C0001``. ``make r13-trial-signoff SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` ran in the working checkout at commit e436436 on
release 1.3's layout of run r14, in 24 minutes 26 seconds: the trial's copy and
synthesis, ``flow/trial_metal.tcl``, the GDS, the feed-point check, the
whole sign-off of ``alwar_scc_1v3_trial`` and the spare table check.

The change
----------

From the trial's report (``reports/8_1_metal.rpt``):

::

    version: bit 0's capture logic _062974_ moved from the tie-low to the tie-high
    moved bit: u_reference_buffer.bank_ref\[1\]\[1\]\[19\]$_DFFE_PP0P_ with its next-state gate
      _049154_ (sg13g2_inv_1) onto spare_bank_6_flop_0 and spare_cluster_123_inv; bank 6's gate
      enabled from the enable of u_reference_buffer.u_ref_gate.u_cell
    moved bit: 3 readers now on spare_bank_6_flop_0/Q
    nets rerouted: 9 (_005498_, _010767_, _010772_, spare_bank_6_flop_0_Q, spare_bank_6_tielo_a_net,
      spare_cluster_123_inv_net, spare_cluster_123_tielo_a_net, u_nco_bank.u_cordic.out_valid,
      u_reference_buffer.bank_ref\[1\]\[1\]\[19\])
    router markers: 0
    rerouted nets: 9, wire segments by layer: Metal1 30, Metal2 76, Metal3 42, Metal4 21, Metal5 8
    other nets whose wires changed: 1, their layers: Metal1, Metal2, Metal3

The script took the nearest register of bank 6's reach (200 um along x and
y) that the specification lets a bank take: a scan flop on the datapath
reset behind a gate whose test input is ``scan_en``, loaded by one gate of a
cluster's kinds that only it reads, whose inputs leave room under the
fanout limit. The register stands 34 um from the bank flop, the cluster's
inverter 22 um from the register. The spare inverter reads the old
inverter's input net, the bank flop's ``D`` the spare inverter, its ``Q``
the register's three readers, and bank 6's gate the enable net of the
reference buffer's gate; the old register and inverter stay in place, the
register on its chain. No tree gets a load. The trial's constraints take
bank 6 out of the banks at rest in the func and bist modes.

Slack of the moved bit on the trial's extracted wires:

==========================  ==========  ==========
Check                       slow        fast
==========================  ==========  ==========
setup into the bank flop    2.855 ns    5.332 ns
hold into the bank flop     1.018 ns    0.384 ns
setup from the bank flop    5.207 ns    6.314 ns
hold from the bank flop     0.737 ns    0.260 ns
==========================  ==========  ==========

Verdict
-------

::

    PASS  frozen       9 of 9 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 472 s
    PASS  rtl          7 of 7 items passed, 653 s
    OPEN  constrained  25 of 26 items passed, 282 s
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN alwar_scc_1v3_trial (not signed off): 29 passed; open: constrained; not applicable: rebuilt, levels, faults, record

The frozen check keeps base layers (every cell, its place and the fill),
ports, pins, pin order and outline against release 1.3's final DEF, and
the layers that a metal-only change leaves alone, TopMetal1, TopMetal2 and
their vias: 0 cells added, removed, resized or moved, 10 nets rerouted.
``equiv`` and ``rtl`` pair the bank flop with the register it replaces.
The open item is release 1.3's tool item, for the seven banks at rest. A
first run of this configuration listed the layers that the change may use
as frozen, read the ``[frozen]`` layers the other way round and failed on
them; it was stopped and the configuration corrected (commit e436436).

Figures of the trial: setup +0.721 ns, hold +0.104 ns, 85.61 mW over the
frames at the fast corner, 0.37% drop: within 0.001 ns and 0.015 mW of
release 1.3's (run r14).
