r05: routed layout, GDS and the first whole sign-off run
========================================================

``make signoff`` rebuilt the design from an empty build folder at commit
41e6cf0: synthesis, placement, clock trees, routing, fill and the GDS
merge, then the whole sign-off run in the modes func, shift and bist at the
slow, typical and fast corners, in 34 minutes on eight cores.

The clock trees were built with the SRAM clock pins taken off the clk net,
so that the tree builder balanced the registers alone, and each pair of
SRAMs was then hung on a tap higher in the tree. The SRAMs lead their
wrapper registers by 0.76 to 0.96 ns at the slow corner, against the 0.35 ns
that their input hold needs, and hold repair added 601 cells, 224 of them
delay cells, against the review's estimate of about 210 delay cells per
SRAM without the early clock. The 230 trunk nets carry a rule of double
width and spacing on Metal3 to Metal5.

Two faults were found and mended on the way, by partial sign-off runs on the
routed layout. The tap that served every SRAM alone gave one tree buffer a
fanout of 10 against the Liberty's 8, so each pair now shares a tap. And 302
ports met logic with no buffer between (``port_buffers``), so the repair
after the tree now keeps a buffer at every port.

The whole run failed only its record check, since there was no
``runs/signoff.csv`` yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for alwar_scc: run once with --record, and commit it
    SIGNOFF FAIL alwar_scc (not signed off): 29 passed; failed: record

Every other check passed, among them::

    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed, 1924 s
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed

===================================  =============  ===================
Figure                               Limit          Result
===================================  =============  ===================
setup slack, slow corner             0 ns           +0.637 ns
hold slack, fast corner              0 ns           +0.062 ns
setup slack, shift mode, slow        0 ns           +13.36 ns
clock skew / latency, clk                           0.213 / 1.875 ns
clock slew at typical                150 ps         76 ps
port skew                                           0.055 ns
power, workload at typical           none           77.5 mW
static IR drop                       1.6%           0.39% (4.7 mV)
lines / branches covered             90% / 90%      98.0% / 92.4%
mutants caught, all / control        85% / 70%      96.7% / 95.0%
placed cells without fill                           59,721
utilization, cells and SRAMs                        58.8%
die                                                 1589.76 x 2491.02 um
signal wire                                         3.52 m, 479,986 vias
===================================  =============  ===================

The project's own checks passed on the same layout: the scan shift through
all nine chains (and the broken copy failed), the four-state run with each
reset alone, BIST through the TAP on the netlist with a pass on all twelve
SRAMs and the fail bit of a spoiled one, current density at 1.25 times the
workload (worst Metal1 rail at 89% of the bar of 0.35 times the LEF's
limit, TopMetal2 at 38%, every via under 16%), TM2.bR (closest wide lines
6 um apart, the rings), the clock arrival at the SRAMs, the clock trunks,
and the placed-design check. Each check's damaged input failed as it must.

The static drop and the current density come from the typical corner's
power of the workload run, which the specification names as the peak
workload; the SRAM's power is its Liberty's.
