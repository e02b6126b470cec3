r04: SRAM pin registers, scan enable tree and the flow's LEFs
=============================================================

Two causes were left after r03. The read-capture register of each SRAM
had been pulled up to 700 um away from its ``A_DOUT`` pin toward the lanes,
so the pin drove 0.176 pF and the macro's clock-to-output grew from about
5.3 to 5.77 ns::

    g_channel[3].u_weight_memory.u_sram/A_DOUT[19]   5.769
    rebuffer12490/X (sg13g2_buf_1)                   6.780
    g_channel[3].u_weight_memory.rd_data[19]/D       6.901   slack -0.403

The scan enable tree of the stitching step was built from ``sg13g2_buf_1``
cells with slews near 1 ns and reached the far scan flops after 9.3 ns.

A new step after the floorplan fixes every capture register in the row
beside its pin, 7.5 to 10.7 um away, and the registers and gates that drive
the SRAM's address, data and enable pins within 50 um of them. The scan
enable tree is now clustered by location, with ``sg13g2_buf_4`` leaves of
eight flops (the Liberty's fanout limit) and ``sg13g2_buf_8`` and
``sg13g2_buf_16`` above, 1,079 buffers in seven levels, 2.17 ns at worst
with a worst slew of 0.26 ns (commit 7faf4ce).

An own check of the power grid then showed that sign-off could not read the
layout back (``ODB-0167 cannot find VIA GENERATE rule in technology
(viaTop1Array)``): the flow used the kit's technology LEF, while sign-off
reads the flow's, whose top via rules have other names. The flow now uses
the flow's technology and cell LEFs (commit 04ec25c).

==========================================  ==========  ==========
Slow corner, ideal clocks                    r03         r04
==========================================  ==========  ==========
worst setup, all paths                       -1.47 ns    +0.46 ns
worst setup, SRAM read capture               -0.40 ns    +1.19 ns
``scan_en`` latest arrival                   9.39 ns     2.17 ns
hold at the fast corner, SRAM ``B_DIN``      -0.28 ns    -0.26 ns
==========================================  ==========  ==========

The worst setup ends are now the lanes' gradient registers and the NCO's
phase accumulators, at +0.46 ns, about 6% of the period. The floorplan is
at 52.98% (core 1499.52 by 2400.30 um, die 1589.76 by 2491.02 um); after
scan, repair and the enable tree the placed utilization is 57.91% with
57,810 instances. The channels now also hold the wrapper gates that drive
the pins and reach 43.2 to 44.4% density. The placed netlist was proved
equal to the RTL with ``scan_en`` held low, and the early sign-off passed
its constraint checks in all three modes.

Hold into the SRAMs, -0.26 ns at the fast corner with ideal clocks, is for
the clock tree, which clocks the macros at least 0.35 ns early.
