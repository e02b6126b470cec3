r14: release 1.3, the production base with spare cells
======================================================

Release 1.3 is release 1.2's design with spare gate clusters, spare flop
banks and the IDCODE's version field drawn in metal, laid out anew on the
same footprint. ``make r13-signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``
ran in the working checkout at commit 76ae637, on the release 1.3 layout
that the same commit's flow had built, in 35 minutes 4 seconds: the whole
sign-off of ``alwar_scc_1v3`` with ``--record``. Its own checks stopped on
a failing case that passed (below) and ran again with the hand-off after
the fix at commit cee5fd0, on the same layout and the same sign-off output,
against the spare table of commit f122039.

Verdict
-------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    OPEN  constrained  25 of 26 items passed
            fail endpoints/shift: 22 endpoints are unconstrained: ... [open: tool: ...]
    PASS  slack        60 of 60 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1672 s
    PASS  lvs          10 of 10 items passed
    SIGNOFF OPEN alwar_scc_1v3 (not signed off): 30 passed; open: constrained; not applicable: levels, faults, record

The one open item is the row of ``signoff/pending``: the sign-off's timer
holds a clock gate's output at constant 0 whenever the gate's enable is a
constant 0, although ``scan_en`` holds the test input at 1 in the shift
mode, so it gives the 64 bank flops no clock there, and the 22 scan inputs
behind them on other registers count as unconstrained. The func and bist
modes, whose constraints hold the idle bank flops at 0, pass; the run
before the constraints' case analysis failed all three modes (23 endpoints
each). ``checks/bank_timing.tcl`` stands in (below). ``record`` is the one
that this run wrote (``runs/signoff.csv``).

Figures
-------

==========================================  ==================================
Figure                                      Release 1.3 (release 1.2, run r12)
==========================================  ==================================
power over the frames, fast corner          85.60 mW (85.36)
setup, slow corner                          +0.721 ns (+0.829)
hold, fast corner                           +0.104 ns (+0.111)
static drop over the frames, fast corner    0.37%, 4.83 mV (0.36%, 4.69 mV)
worst Metal1 rail over the frames           55.3% of the bar (80.4%)
worst strap, worst via                      44.2%, 21.2% (43.5%, 20.9%)
clk skew, sign-off                          0.297 ns (0.227)
clock slew, worst register pin              59 ps (62)
synthesized cells, placed cells             51,174 and 67,181 (51,607, 65,553)
coverage, lines and branches                98.0% and 91.7% (the same)
mutants, all and control                    93.3% and 95.0% (the same)
DRC, router markers                         0, 0
==========================================  ==================================

The frozen check against release 1.2's final DEF keeps ports, pins, pin
order and outline; every cell is new (13,850 added, 12,222 removed, 35,926
resized, 51,400 moved in the check's count), none of them bound for a new
layout. The worst paths are in ``r14_paths.rst``.

Spares
------

From the first placement's lines and the spare table
(``flow/spares_1v3.tsv``):

::

    gate clusters: 153, 128 on a grid of at most 141.4 um and 25 where the grid left a sample
      beyond 100 um; every sample of the cell area within 99.4 um of a cluster's point
      and within 88.6 um of a placed cluster's cells
    flop banks: 8 of 8 flops, 2 to a site at 4 sites (4 at most 750.0 um apart along the
      SRAM column's west edge), every sample of the cell area within 827.8 um of a site
    spare area 19695 um2, 2.52% of the netlist's 780437 um2 of standard cells
    utilization with the spares 54.29%, without them 53.74% (cells and SRAMs over the core)

The scan chains hold 892 flops on chains 0 to 6 and 893 on chain 7 (clk),
300 on chain 8 (ring_clk); the scan enable tree has 1,110 buffers and 82
clock gates among its loads (74 of release 1.2 and the 8 bank gates); the
datapath reset tree has 2,210 loads (release 1.2's 2,146 and the 64 bank
flops) under 325 buffers.

The spares' power over the frames at the fast corner: bank gates 18.98 uW,
bank flops 2.22 uW, the 16 buffers behind the bank gates 0.012 uW, the
clusters 0.47 uW; 21.7 uW of 85.60 mW. By group: gated registers 14.123 mW,
free registers 23.085, clock tree 13.249, clock gates 0.355, SRAMs 4.446,
other logic 30.338.

Own checks
----------

All passed, and every seen-to-fail case failed:

- gate-level scan through the nine chains with the banks, and the damaged
  chain 3 caught; the four reset orders from unknown values; BIST through
  the TAP (IDCODE ``0x4A5C0001``) and with faults in channels 0, 5 and 11;
- the version swap: a copy of the final netlist with bit 2's pair swapped
  reads ``0a5c0001`` and fails the IDCODE check;
- the routed spare check (153 clusters, 8 banks, 4 version pairs; inputs on
  their own ties, outputs open, banks on the clock tree, reset and scan
  enable trees and chains; the version pairs 3.8 to 11.8 um from their
  capture logic) and its damaged copies (a spare removed, resized, left
  floating, unfixed), and the placed spare check with cluster 7 missing;
- bank timing: in func and bist no untimed endpoint; in shift the 64
  untimed endpoints are bank flop inputs or scan inputs behind them, and
  the paths into and out of the banks meet setup (37.468 ns at slow) and
  hold (0.438 ns at slow, 0.132 ns at fast); a copy with a lane register's
  scan input cut and a 2 ns hold margin each failed;
- routing room at the clusters: median 12.0% (Metal2), 22.9% (Metal3),
  14.6% (Metal4), 9.6% (Metal5) of the tracks taken in a 40 um square round
  each cluster, at most 72.5% (Metal4 at cluster 58); the placed layout
  without wires failed it;
- current density over the frames at the fast corner: worst Metal1 rail
  55.3% of the bar at (594.52, 574.56) um (VSS), 47.7% on VDD; TM2.bR; the
  feed points; the power report; the clock report (77 gates with registers
  and the 8 bank gates listed as shut; SRAM lead 0.493 to 0.698 ns at
  slow); the trunk rule on 366 nets; the trim path (+0.762 ns) and its
  failing case on release 1.1's layout; the placed-design check.

The hand-off gathered the GDS, netlist, SPEF per corner, a standalone SDC
per mode read back, the LEF, the Liberty views and the power report in
``build/1.3/handoff/``.

What failed on the way
----------------------

- The first full layout of the spares overflowed the global routes by one
  to six tracks in turn: clusters at the SRAM column's west edge, banks in
  a channel, single tracks between the lanes and the middle units. The
  clusters now keep 80 um from the column's edge and sit in the channels'
  middles, the banks stand west of the column, and the upright layers keep
  back less.
- The first sign-off runs failed the netlist checks (a tie net named like
  its cell) and ``constrained`` in every mode; the nets are named apart,
  and the func and bist constraints hold the idle banks at 0.
- The SRAM taps' climb left them over their skew bar on one trial layout;
  a search now takes the level of least skew where the climb fails.
- The first release 1.3 layout put its worst Metal1 rail at 85.4% of the
  bar at (1004.61, 676.62) um, past a channel mouth, although the mouths
  were thinned; the mouths now keep their middle column of rail vias. This
  run's layout is the one with them.
- The own checks first stopped on the trim path's failing case, which read
  release 1.1's layout with release 1.3's constraints (the idle banks'
  case analysis matched nothing there), and then on the bank timing's cut
  scan input, which the func mode's case analysis hides; the first runs on
  release 1.2's constraints, the second in the shift mode.
