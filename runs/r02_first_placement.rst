r02: first placed floorplan
===========================

The first placement of the synthesized netlist (48,642 cells) on the
designed floorplan, with the flow of commit ad973ff and the first
constraints. It settled the outline and the SRAM column and showed that the
layout's constraints and the repair steps were not yet right.

The outline came out at 52.99% starting utilization, cells plus macros
over the core: a core of 1492.80 by 2388.96 um and a die of 1583.04 by
2479.68 um. The SRAM column, 12 x 136.97 + 6 x 80 + 5 x 10 = 2173.64 um,
fits the core height with 215 um to spare, which answers the review's
case B1. Each 80 um channel held all 202 wrapper registers of its pair at a
density of 27.8 to 28.5%, with the pin edges of the upper SRAM (R0) and the
lower one (MX) facing it.

The run first stopped at its own constraint check::

    Warning: There is 1 unconstrained endpoint.
      u_memory_bist.u_reset_sync.stage[0]$_DFF_P_/D

``rst_n`` had only its bound and no arrival, so the first stage of the BIST
controller's reset synchronizer was untimed. With a scratch copy of the
constraints that gave it an arrival, placement went through:

==========================================  ===========
Check, slow corner, ideal clocks            Worst slack
==========================================  ===========
setup, ``test_mode`` to SRAM ``B_MEN``      -0.97 ns
setup, ``test_mode`` to the ring            -0.50 ns
hold at the fast corner, SRAM pins          -0.28 ns
==========================================  ===========

The setup misses came from the layout's constraint file, which gave
``test_mode`` the scan ports' 45% budget against the 7.27 ns clock, although
every sign-off mode holds it by case analysis. The constraints now give
``rst_n`` a zero arrival inside its bound and hold ``test_mode`` low in the
layout as well (commit 346bd72). The hold misses into the SRAMs wait for the
clock tree, which clocks the macros early.
