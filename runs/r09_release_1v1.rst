r09: release 1.1, the NCOTRIM readback as an ECO on release 1.0
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
aa3cafe with an empty build folder, placed beside the locked limits so that
the lock check ran. It rebuilt release 1.0 with its unchanged scripts and
signed it off, and then built release 1.1 on that layout and signed it off
with the configuration ``alwar_scc_1v1``, each followed by the project's own
checks and the hand-off, on eight cores: about 38 minutes for release 1.0
and about 40 for release 1.1, whose sign-off was run again after the views
were replaced (see *What failed on the way*).

Release 1.0, rebuilt
--------------------

::

    SIGNOFF PASS alwar_scc: 30 passed; not applicable: frozen, levels, faults, record

The views that it built equal ``views/`` (``rebuilt`` passed), and the run
wrote ``runs/signoff.csv`` back with the figures of r07 unchanged, so the
rebuilt layout is r08's. Its database before fill and its final DEF, the
start of the ECO:

::

    9ed6816a4dc186a8efb85f77d2bf2e22  5_3_eco.odb
    2c90f6abce4f87e92df3ee362d5dad5e  5_3_eco.def
    7db9a0ffeaa08397aed246a5e051eddc  final.def

The ECO starts from ``5_3_eco``, the database before fill, since the final
DEF is filled and has no free sites.

Before the layout work
----------------------

The bench of release 1.1 fails on the release 1.0 RTL (``make
eco-bench-on-release``), as the change's failing test must:

::

    fail run/test=readback,vec=readback.vec: BENCH FAIL, after: FAIL readback: sweep, tone 0:
      captured tone 0 valid 0 trim 767177285 before any request since trst_n, expected 36 zeros
    fail run/test=tap: ... IDCODE after trst_n: ... expected 2a5c0001 then the input
    fail run/test=reset_cross: ... after rst_n: IDCODE read 1a5c0001, expected 2a5c0001

On 1.0, code 1001 is ``BYPASS``; the other eight runs pass there. On the
patched copy all eleven runs pass (``bench`` 16 of 16 items).

The synthesis of release 1.1 has 49,994 cells against 49,301 for release
1.0 (+693; 473 of them buffers, which the synthesis placed differently in
untouched logic, since it misses the clock by its estimate and reshuffles).
No release 1.0 register was renamed or lost, and 52 registers are new. The
patch does not take that netlist whole: ``eco/1.1/registers.txt`` names the
registers whose cones change (the TAP's data register) or are new, and
``flow/eco_cones.py`` copies their cones, 549 cells, and sweeps the old
capture cones' 117 gates of the synthesis netlist.

::

    patch: 549 cells added, 32 registers rewired, 117 gates swept, 1 tie cells
    Verdict: EQUIVALENT (exit 0) ... (the patched release netlist against the RTL of release 1.1)
    PASS  equiv        6 of 6 items passed  (the sign-off's equivalence, patched netlist
                                             against the synthesis of release 1.1)

The trial on the start database (``7_0_trial``):

::

    free sites beside the trim registers, box (165 1295) to (811 1895): 163336 of 387094 um2 of rows free (42.2%), 90021 sites
    free sites beside the TAP registers, box (678 2123) to (833 2318): 15525 of 28754 um2 of rows free (54.0%), 8556 sites
    stand-in bus: 36 nets from (488 1595) to (698 2221), routed globally with 0 tracks over the planned capacity on 0 gcell edges

The ECO on the layout
---------------------

The patch stage (``7_1_eco_patch``) places each new cell at the mean of its
neighbours of its own side: the multiplexer and the snapshot beside the trim
registers, and the capture logic beside the TAP, held west of its
registers, so that the 36-bit bus enters the TAP from the west and stays off
the middle channel's mouth. Then it connects the trees and the chain, holds
every released cell FIRM while the legalizer places the new ones, stops if
any released cell moved, and routes the touched nets:

::

    patch: 549 cells from the new synthesis, 32 registers rewired, 123 gates swept
    tree connections: 9 new leaf cells, 6 tie cells
    scan: 41 flops join the chain at u_nco_bank.inc\[4\]\[27\]$_DFFE_PP0P_, ahead of u_nco_bank.inc\[4\]\[13\]$_DFFE_PP0P_
    cells: 570 added, 123 removed, none of the released cells moved or resized; largest legalizing move 78.2 um
    global route: 898 nets touched (328 had wires); 0 tracks over the planned capacity on 0 gcell edges
    router markers: 0

- Clock: the 41 new ``clk`` registers hang in groups of seven on six new
  ``buf_4`` leaves, fed from level-8 trunks with room under the fanout limit
  of 8, at the depth of the old leaves; the 11 new ``tck`` registers on a
  ``buf_4`` and an ``inv_8`` beside the TAP's own. Each clock leaf stands
  beside its trunk's own nearest load, so that the trunk's new branch is
  short and keeps the trunk rule.
- Reset: ``clean`` joins a leaf of the datapath reset beside the loop
  (``net5647``, 14 um away), which is not on the branch of the worst
  recovery path; the TAP's new registers join ``trst_n`` leaves with room,
  and one hangs on a new ``buf_8`` leaf.
- Scan: the 41 new ``clk`` flops join chain 3 between two NCO increment
  flops, so none of them ends a chain; the chain report that the scan run
  reads is written again.

.. image:: ../doc/images/eco_cells.png
   :alt: placement by unit with release 1.1's cells in magenta: the snapshot beside the trim registers, the capture logic west of the TAP
   :width: 450

The picture (``flow/unit_map.py`` on this run's final DEF, with the patch
and repair stages' change lists) shows the new cells in magenta: the
multiplexer and snapshot in a band beside the trim registers at about
y = 1740 um, and the capture logic at the TAP's west side at about
y = 2250 um, with the hold buffers scattered along the frame ports.

The repair stage (``7_2_eco_repair``) holds every released cell dont_touch
and adds buffers only:

::

    before: setup slow: worst 0.480 ns; hold fast: worst 0.090 ns
    changes: 65 buffers added, 0 patch cells removed, no released cell changed; 11 joined the channel fences
    after:  setup slow: worst 0.480 ns; hold fast: worst 0.110 ns

Most of the 65 hold buffers sit at the frame ports' registers, whose port
budgets follow the registers' mean clock arrival, which the new registers
moved by a few picoseconds.

Sign-off of release 1.1
-----------------------

::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS alwar_scc_1v1: 31 passed; not applicable: levels, faults, record

The run wrote release 1.1's figures to ``runs/signoff.csv``, beside
release 1.0's.

The frozen check, against the release's database before fill:

::

    ports        0 changes      pins         0 changes      pin_order   0 changes
    outline      0 changes      placement    0 changes
    listed       0 frozen.except names that match no change
    note: placement: frozen.except allows 123 changes
    cells_added 635, cells_removed 123, cells_resized 0, cells_moved 0, nets_rerouted 1481

The 123 removed cells are the old capture cones' gates (one of them a
release 1.0 hold buffer in such a cone), each named in the ``[frozen]``
table; the goals hold the moved and resized counts at 0, the added at 1,000
at most and the removed at 200 at most.

The new crossings have four entries: the trim request and acknowledge as
two-stage synchronizers, the tone select into the snapshot, and the
snapshot, its tone and ``good`` into the TAP's data register, both
qualified. The crossing check found every one of the 518 crossings under an
entry. The worst new crossing path in func at the slow corner runs from
``u_tap_controller.trim_tone_select[0]`` to
``u_trim_readback.snapshot[24]``: 4.71 ns of data path, 2.24 ns left of its
one-period bound (``r09_paths.rst``).

What the ECO did
----------------

Sign-off figures of this run, release 1.0 against release 1.1:

==============================================  ============  ============
Figure                                          1.0           1.1
==============================================  ============  ============
setup slack, slow, func and bist                +0.757 ns     +0.716 ns
recovery at ``u_frame_output.out_q[176]``       +0.757 ns     +0.754 ns
hold slack, fast, every mode                    +0.101 ns     +0.101 ns
``clk`` skew at the registers, slow             0.290 ns      0.290 ns
``clk`` latency, mean, slow                     1.612 ns      1.617 ns
clock-pin slew, typical, worst                  59 ps         96 ps
static IR drop, fast corner                     0.41%         0.41%
power at the workload, fast corner              97.4 mW       97.9 mW
placed cells                                    62,758        63,270
registers                                       7,379         7,431
signal wire                                     3.906 m       3.992 m
scan chain 3                                    879 flops     920 flops
SRAM clock lead, least (clock report, slow)     0.407 ns      0.407 ns
Metal1 rail current, worst (1.25x, fast)        66.9% (VSS)   66.9% (VSS)
==============================================  ============  ============

- Setup: the worst setup path is no longer the reset's recovery check but
  ``u_frequency_loop.trim[224]`` to ``u_nco_bank.inc[7][31]``, the
  increment's adder. The new multiplexer loads every trim register's
  output, which now drives five pins (0.47 ns at the flop). The endpoint's
  worst slack fell from +0.881 ns (then from ``base_inc[224]``) to
  +0.716 ns; the clk group's worst in release 1.0 was +0.778 ns. The repair
  left the path, since it met the flow's aim with +0.48 ns; a buffer on
  each trim output ahead of the multiplexer would give the time back.
- Hold: the repair's 65 buffers brought the flow's fast-corner hold back to
  its 0.1 ns margin; sign-off reads +0.101 ns, as in release 1.0.
- Clock trees: ``clk`` has six more leaves and ``tck`` two; the register
  skew and latency are within 5 ps of release 1.0's. The new snapshot
  registers' clock pins have the worst slew, 96 ps at the typical corner
  against the 150 ps bar: their leaves are ``buf_4`` cells at the trunks,
  driving seven pins over long default-rule leaf nets.
- Chains: chain 3 grew from 879 to 920 flops; the others are unchanged.

Own checks
----------

Each passed on the layout of release 1.1, and each seen-to-fail case
failed: scan shift through all nine chains with the new chain report (and
the copy with chain 3 cut short), the four-state resets in each order,
memory BIST through the TAP with the new IDCODE (and the faults of channels
0, 5 and 11), current density at the fast corner (a VSS Metal1 rail at
66.9% of the bar, 0.2342 mA/um against 0.2340 in release 1.0; the worst
strap 51.0%) and its four damaged inputs, TM2.bR, the clock report (least SRAM lead
0.407 ns, channel 5), the feed points, the power report, the clock trunks
(241 nets, and their two damaged copies), the frozen list (and a copy with
a cell left out), and the unit bench of the readback (six runs, and the
TAP without its in-flight guard failing at 60 ns). ``build/1.1/handoff/``
holds the hand-off of release 1.1.

Coverage and mutants on the patched copy: lines 98.1%, branches 92.8%;
mutants 29 of 30 and 19 of 20. Three mutants fell in the new logic
(``good`` inverted, the acknowledge synchronizer's second stage stuck at 0,
the acknowledge stuck at 0 in ``good``'s enable), all caught by
``readback``. The two survivors are release 1.0's, which
``tests/mutants.rst`` argues equivalent.

The reset's buffer chain
------------------------

The worst setup check of func and bist, in release 1.0 as in 1.1, is the
recovery check of the synchronized ``rst_n`` at the output register
(``u_frame_output.out_q[176]``). Its path runs from the datapath's reset
synchronizer through the ``test_mode`` bypass multiplexer and a serial
chain of 30 buffers, 25 named ``rebuffer`` and 5 ``load_slew``, of mixed
sizes (2 ``buf_1``, 8 ``buf_2``, 7 ``buf_4``, 13 ``buf_8``), each driving
one to eight loads: 5.31 ns from the multiplexer to the pin, about 0.18 ns a
stage. That is the repair's buffering of one high-fanout net, not a planned
tree. A tree of fanout 8 reaches the 2,144 recovery endpoints in about
four levels. Built as the clock trees are (the reset synchronizer at the
centre of its loads, buffers placed by the tree builder, the trunk rule on
the long branches), its delay would be a fraction of the chain's 5.31 ns,
and the worst setup check would become the clk group's own (+0.778 ns in
func, the excerpts of r07). That is an estimate; no run has built such a
tree. Release 1.1 leaves the chain as it is, since the ECO holds every
released cell; it is the first item for the next full layout.

What failed on the way
----------------------

- The first ECO layout hung the new ``clk`` leaves on any trunk with room,
  some two levels up: ``clk`` skew rose from 0.216 to 0.336 ns and ``tck``
  skew from 0.005 to 0.158 ns. The leaves now keep to the depth of the old
  ones (0.217 and 0.027 ns).
- With the leaves at the centres of their sinks, the trunks' new branches
  ran 240 to 330 um, and the router left a Metal2 jog on
  ``clknet_8_2__f_clk`` 15 um from any pin, which the trunk check failed.
  The leaves now stand beside their trunks' own loads; the check passes and
  the repair needs 65 hold buffers instead of 261.
- The scan run on the ECO netlist read unknown bits from chain 3 after the
  capture: the TAP's tone select has neither reset nor scan. The scan bench
  of release 1.1 loads it through the TAP first (review case E10).
- The committed views of release 1.1 were those of the first ECO layout, so
  this run's ``rebuilt`` check failed them at commit aa3cafe. They were
  replaced by the views that this run built, at commit 7a55534, and the
  release 1.1 sign-off was run again with ``--record`` from there; release
  1.0's part of the run stands.
- The reset pins of the TAP's new registers found only two ``trst_n``
  leaves with room; one register hangs on a new leaf (``buf_8``) 264 um
  from its trunk's driver.

Not checked
-----------

- No check times the spread of the datapath reset against ``clean``: the
  timer follows no path through an asynchronous clear. A probe of the ECO
  layout read ``clean``'s clear at 3.51 to 3.97 ns and the trims' at 2.74
  to 5.75 ns, within one ``clk`` period of each other, which is what the
  design relies on.
- Metal density fill, and ``[[fault]]`` entries, as in release 1.0.
