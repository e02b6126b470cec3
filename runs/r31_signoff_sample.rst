r31: release 1.4 and ALWAR-SCC-SP 1.0 with the phase sample, signed off
=========================================================================

Whole sign-offs with ``--record`` of the layouts that run r30 settled, in
the main build at commit 68af68d: ``make r14-signoff
SIGNOFF_ARGS=--record`` and ``make sp-signoff SIGNOFF_ARGS=--record``, each
the sign-off command in every mode and corner, then the project's own
checks and the hand-off, one sign-off at a time. Release 1.4's own checks
read the trim path's failing case from release 1.1's layout, whose
sign-off parasitics came from a partial run of its configuration (``--only
parasitics`` into a folder of its own), passed as ``TRIM_RELEASED_SPEF``.
Release 1.3's sign-off and hand-off (``make r13-signoff`` at commit 23f09f7,
then ``make r13-handoff``) show the hand-off written from its own
constraints. ``make release`` was not run at this commit.

Verdicts
--------

::

    SIGNOFF PASS alwar_scc_1v3: 32 passed; not applicable: levels, faults
    SIGNOFF PASS alwar_scc_1v4: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS alwar_scc_sp: 30 passed; not applicable: frozen, levels, faults, record

Release 1.4
-----------

======================================  ====================  ===============
Figure                                  r31                   r22
======================================  ====================  ===============
synthesized cells                       52,714                52,157
placed cells                            71,661                --
setup, slow corner, every mode          +0.149 ns             +0.355 ns
hold, fast corner, every mode           +0.110 ns             +0.110 ns
clk skew (sign-off)                     0.202 ns              0.235 ns
power over the frames, fast corner      108.23 mW (goal 110)  104.17 mW
energy a frame                          15.98 nJ              15.38 nJ
static drop over the frames             0.45% (5.92 mV)       0.43% (5.70 mV)
worst rail, strap, via (1.25x)          72.7%, 55.8%, 26.8%   80.9%, 53.5%,
                                                              26.0%
SRAM leads, slow corner                 0.980 to 1.074 ns     0.913 to 1.119
                                                              ns
widest lead, slow corner                1.119 to 1.191 ns     1.032 to 1.242
                                                              ns
clock trunks                            420, 0 short          426
coverage, lines and branches            98.0%, 91.7%          98.0%, 91.7%
mutants, all and control                93.3%, 95.0%          93.3%, 95.0%
======================================  ====================  ===============

The worst setup path is still lane 0's token to weight path of r30, now at
+0.149 ns (``r31_paths_1v4.rst``). The power rose by 4.06 mW over r22's:
the clock tree draws 17.82 mW, the registers 43.74 mW, the logic 41.42 mW
and the SRAMs 5.25 mW, and the hold repair at the fast corner's
capacitance added 1,550 cells on the routed wires. The frozen check of
ports, pins, pin order and outline against release 1.3's final DEF passed.
The own checks passed with their failing cases: scan through every chain
and the broken chain 3, the four reset orders, BIST with faults in
channels 0, 5 and 11, current density and the power report, TM2.bR, the
clock report and its failing windows, the trim path and its failing case,
the clock trunks and their damaged copies, the placed-design check, the
spares (the version pairs within 3.8 to 5.8 um of their capture logic),
the room at the clusters and the version swap. The trunk spacing of the
released layouts, recorded again for release 1.4 (``make
route-check-trunk-spacing-released-record``), is unchanged for releases 1.0
to 1.3.1; release 1.4 has 420 trunks with 4,904 segments and none short.

The hand-off SDCs carry ``create_clock -name clk -period 6.153800`` in the
func and bist modes, crossing bounds of 6.1538 ns and the 64 spare bank
flops' case analysis::

    func: PASS clocks and case analysis as in the release's constraints
    func: release's constraints: 3 clocks, 90 pins and ports held by case analysis
    broken period:
    FAIL clocks and case analysis as in the release's constraints
         missing: clock clk period 6.1538

Release 1.3
-----------

Release 1.3's layout, rebuilt byte for byte, signed off as before, and its
hand-off SDCs now hold the 64 spare bank flops' case analysis in the func
and bist modes (90 pins and ports in all; the shift mode's 2); each
read-back passed against release 1.3's constraints, and the broken
period and case copies failed it. Its own checks stopped at the trim
path's failing case, whose release 1.1 layout the main build did not hold
then; that check ran for release 1.4 above. Releases 1.0 to 1.3.1 rebuilt
their views byte for byte as committed.

ALWAR-SCC-SP 1.0
----------------

======================================  ====================  ===============
Figure                                  r31                   r28
======================================  ====================  ===============
synthesized cells                       50,765                51,606
placed cells                            61,410                62,872
hold cells                              1,168                 1,569
setup, slow corner, every mode          +0.467 ns             +0.168 ns
hold, fast corner, every mode           +0.077 ns             +0.076 ns
clk skew (sign-off)                     0.125 ns              0.186 ns
power over the frames, fast corner      85.737 mW (goal       85.639 mW
                                        86.10)
by joint state of the SRAM pins         99.80 mW              99.71 mW
energy a frame                          14.97 nJ              14.95 nJ
static drop over the frames             0.38% (5.02 mV)       0.38% (5.07 mV)
worst rail, strap, via (1.25x)          45.7%, 42.3%, 22.0%   61.3%, 42.2%,
                                                              22.2%
SRAM leads, slow corner                 0.820 to 0.951 ns     0.775 to 1.025
                                                              ns
widest lead, fast corner                0.475 ns              0.521 ns
clock trunks                            354, 0 short          371, 0 short
coverage, lines and branches            98.0%, 91.8%          98.0%, 91.8%
mutants, all and control                90.0%, 90.0%          90.0%, 90.0%
======================================  ====================  ===============

The layout keeps the released outline (1346.40 x 2154.24 um) and pins, and
its supply-source check found the configuration's 24 points at the pin
centres again. The power goal passes with 0.36 mW in hand; the SRAMs read
7.41 mW on the sign-off's count and 21.45 mW by the joint state of their
pins (``make sp-sram-energy``). The worst setup path is in
``r31_paths_sp.rst``. The own checks passed with their failing cases, as
for release 1.4, and with the trunks' doubled spacing and its damaged
copies, the fast-corner lead ceiling, the SRAM energy and its failing copy,
and the drop and current density at the joint-state power: at 99.80 mW the drop is 0.41%
(5.44 mV) and the worst rail, strap and via carry 45.6%, 50.0% and 24.6%
of the bar.
The hand-off SDCs hold the 80 spare bank flops' case analysis in the func
and bist modes, and each read-back passed against the derivative's
constraints.
