r01: first synthesis and the choice of LANES
============================================

The whole design was synthesized flat at the slow corner (1.08 V, 125 C)
with the technology LEF, the clock at 137.5 MHz and the policy that keeps
every register by name and polarity, once for each allowed value of
``LANES``. Both runs used the RTL of commit 8bfefd5 and the layout's
constraint file.

=======  ========  =========  ===========  ===================  ============
LANES    cells     registers  logic cells  area with SRAMs      worst slack
=======  ========  =========  ===========  ===================  ============
2        48,642    7,271      47,070       1,899,817 um2        -0.70 ns
3        62,247    8,650      60,599       2,082,179 um2        -0.65 ns
=======  ========  =========  ===========  ===================  ============

Logic cells leave out buffers and ties, which the layout rebuilds. The worst
slack is the synthesis timer's, with ideal clocks, wires by fan-out and no
repair, so it is only a guide for the layout.

Both counts are above the estimate of about 32,000 instances. Two lanes come
nearer to it (16,600 over, against 30,200), so ``LANES`` stays at 2, which
cancels four tones per channel. A lane is about 12,300 cells, twice the
plan's 6,000, mostly in its four 16 by 10 products, the two 16 by 26 halves
of the rotation and the variable rounding shift of the update.

Three lanes would also leave almost no room under the ceiling of 64,000
cells once scan, repair and clock buffers are added.
