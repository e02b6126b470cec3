r11: power over the frames
==========================

The sign-off power runs so far count the whole workload run, 113,989 ns of
which the first 16 us or so are reset, the weight clear and the ring load.
r11 measures the power again over the frames alone, from 17,000 ns to the
end, and splits it into groups. It judges commit 8ce8d79's layouts, which
are r10's, in the build folder:

::

    7db9a0ffeaa08397aed246a5e051eddc  layout/final.def      (release 1.0)
    da9ebfd191bdd985b469cfd0e669d7c5  1.1/layout/final.def  (release 1.1)

What ran
--------

``checks/power_window.py`` writes copies of a sign-off configuration under
``build/power/RELEASE/``, each with a name of its own, the ``[power]`` corner
set and, for the frames, ``from_ns = 17000``; nothing else changes. Each copy
then runs with ``signoff run COPY --only power,ir --out
build/signoff/power_RELEASE_WINDOW_CORNER -j 4``, two side by side, and
``checks/power_groups.py`` splits each run's ``power/instances.tsv`` by the
final netlist. The project's current density check reads the ``ir`` folder
of the frames at the fast corner. ``checks/power.mk`` holds the targets,
which ran from a makefile that includes the Makefile and that file:

::

    make power-windows POWER_RELEASE=1.1
    make power-windows POWER_RELEASE=1.0 POWER_RUNS=frames_fast
    make power-density POWER_RELEASE=1.1 POWER_DENSITY_RUN=whole_fast
    make power-window-fails power-groups-fails POWER_RELEASE=1.1   (and 1.0)

================================  ==============================  ===============
Configuration                     Made from                       Window, corner
================================  ==============================  ===============
``alwar_scc_1v1_whole_fast``      ``signoff/alwar_scc_1v1.toml``  whole, fast
``alwar_scc_1v1_frames_fast``     ``signoff/alwar_scc_1v1.toml``  frames, fast
``alwar_scc_1v1_whole_typical``   ``signoff/alwar_scc_1v1.toml``  whole, typical
``alwar_scc_1v1_frames_typical``  ``signoff/alwar_scc_1v1.toml``  frames, typical
``alwar_scc_frames_fast``         ``signoff/alwar_scc.toml``      frames, fast
================================  ==============================  ===============

The fast corner is ``fast_1p32V_m40C`` and the typical one
``typ_1p20V_25C``. Each run took about 4 minutes 45 seconds (power 130 to
146 s, drop 268 to 294 s), and each passed both checks.

Power
-----

Power of the workload in mW; the whole-run figure of release 1.0 is the
released one (r08).

==========================  ==============  =================  ==============
Window                      1.1, fast       1.1, typical       1.0, fast
==========================  ==============  =================  ==============
whole run, 0 to 113,989 ns  97.914          80.237             97.392 (r08)
frames, 17,000 ns onward    105.201         86.213             104.671
frames over whole run       +7.4%           +7.4%              +7.5%
==========================  ==============  =================  ==============

The r11 whole run of release 1.1 at the fast corner gives r09's 97.9136 mW.

Groups
------

``power_groups.py`` traces each clock pin back through buffers and
inverters. Registers whose trace meets an ``sg13g2_slgcp_1`` are gated; the
buffers and inverters passed on the way, those behind the gates included,
are the clock tree. The rest is other logic: the datapath, repair and hold
buffers, ties and fill. In every run the groups add up to the run's
``power_mw`` exactly. Counts are release 1.1's; release 1.0 has 6,302 free
registers, 1,199 tree cells and 174,756 others.

================  =========  =========  ========  ========  ========  ========  ========
Group, mW         Instances  Registers  1.1       1.1       1.1       1.1       1.0
                                        whole,    frames,   whole,    frames,   frames,
                                        fast      fast      typical   typical   fast
================  =========  =========  ========  ========  ========  ========  ========
gated registers   1,077      1,077      1.776     1.828     1.474     1.517     1.828
free registers    6,354      6,354      49.775    52.413    41.124    43.331    52.081
clock tree        1,207                 17.351    17.362    14.075    14.084    17.203
clock gates       3                     0.009     0.009     0.007     0.007     0.009
SRAMs             12                    3.751     4.446     2.794     3.308     4.446
other logic       174,690               25.252    29.144    20.763    23.965    29.105
sum               183,343    7,431      97.914    105.201   80.237    86.213    104.671
================  =========  =========  ========  ========  ========  ========  ========

Over the frames at the fast corner, release 1.1 draws 7.29 mW more than
over the whole run: 3.89 mW in other logic, 2.64 mW in free registers,
0.70 mW in the SRAMs and 0.05 mW in gated registers. The clock tree draws
the same in both windows. Three gates hold 1,077 registers, 14.5% of them,
which draw 1.7% of the power.

Registers by unit, by the layout's unit patterns, with their power over the
frames at the fast corner:

=================  =====  =====  ========  ========
Unit               Gated  Free   1.1, mW   1.0, mW
=================  =====  =====  ========  ========
interface          780    321    3.608     3.608
lane_0                    1,001  11.229    11.211
lane_1                    967    10.833    10.833
nco_cordic                734    6.514     6.513
reference_buffer          394    3.152     3.150
frequency_loop            858    6.087     6.084
wrappers                  1,320  9.250     9.250
sequencer                 302    2.298     2.298
ring               297    305    0.502     0.502
tap_bist                  109    0.457     0.443
other                     43     0.310     0.016
=================  =====  =====  ========  ========

Release 1.0 has 98 registers in ``tap_bist`` and 2 in ``other``, the reset
synchronizer. The 41 others that release 1.1 adds are ``u_trim_readback``,
which no unit pattern names.

Drop and current density
------------------------

At the fast corner. The whole-run column of release 1.0 is the released
run (r08's figures), read from ``build/signoff/alwar_scc``, whose report
names this layout; that of release 1.1 is r11's own run, since the folder
``build/signoff/alwar_scc_1v1`` is not of this layout: its report names a
``1.1/layout/final.def`` with another hash, its power table holds 2,325
fill cells that the netlist lacks, and its power is 98.05 mW, not r09's
97.91 mW. r11's whole run gives r09's figures again. Shares are of the
bar at 1.25 times the workload, 0.35 of the LEF's limit; the margin is
what is left of the bar.

============================  ===============  ===============  ===============  ===============
Figure                        1.0 whole (r08)  1.0 frames       1.1 whole        1.1 frames
============================  ===============  ===============  ===============  ===============
power                         97.392 mW        104.671 mW       97.914 mW        105.201 mW
``ir_drop_pct`` (limit 1.6)   0.408%           0.439%           0.410%           0.442%
``ir_drop_mv``                5.386 mV         5.799 mV         5.414 mV         5.829 mV
Metal1, worst rail (VSS)      66.9%            67.2%            66.9%            67.3%
Via1 to Via4 (VSS)            15.9%            16.6%            16.0%            16.7%
Metal4 (VSS)                  29.0%            31.1%            29.2%            31.4%
Metal5 (VDD)                  16.9%            18.2%            17.0%            18.3%
TopVia1 (VSS)                 12.2%            13.1%            12.3%            13.2%
TopMetal1 (VDD)               31.0%            33.3%            31.2%            33.5%
TopVia2 (VDD)                 23.2%            25.0%            23.4%            25.1%
TopMetal2 (VSS)               50.7%            54.5%            51.0%            54.8%
least margin                  33.1%            32.8%            33.1%            32.7%
============================  ===============  ===============  ===============  ===============

Over the frames, the drop and the straps and vias rise with the power, by
about 7%. The worst Metal1 rail, a VSS rail at (339.80, 922.32) um, moves
only from 66.9% to 67.3% of its bar. At the typical corner release 1.1
drops 4.906 mV (0.409%) over the whole run and 5.255 mV (0.438%) over the
frames. Every figure stays within its limit with the margins above.

Seen to fail
------------

- ``power-window-fails``: the frames copy given again fails with "already
  has a power window: from_ns", and the configuration with its ``[power]``
  table cut out with "has no [power] table".
- ``power-groups-fails``, on copies of the frames run's table: a register's
  row cut to four fields fails with "cannot read line 159277 (4 fields)", a
  renamed register with "instances of the table are not in the netlist",
  every value 1% higher with "the sum differs from power_mw by more than
  0.5%", and a run without the table with "no instance table".
