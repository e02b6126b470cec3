ALWAR-SCC integration notes
===========================

These notes are for the engineer who places ``alwar_scc`` in the chip. They
give the outline and where it goes, the signal and supply pins, the clocks
and resets, the port budgets that the chip has to meet, the test access and
the hand-off views. The behaviour behind them is in the *ALWAR-SCC
specification* and the *ALWAR-SCC interface*, which we cite by section.
Every figure that depends on the layout comes from run |layout_run| (its
record is in ``runs/``).

Outline and placement
---------------------

The block is a rectangle of |die_width| wide by |die_height| high
(|die_area|), 1.6 to 1 height over width, with its long edge west. The west
edge faces the chip's bus channel and carries every frame pin, so we place
the block unrotated with that edge directly against the channel. Nothing
else of the block needs the west side: its supply pins are on the north,
east and south edges.

The core is the box from |core_lower_left| to |core_upper_right|, about
45 um inside the outline on every side. The margin holds the supply ring and
the pins. The twelve SRAMs stand in one column along the east side of the
core, from x = |sram_column_west| to |sram_column_east| and from y =
|sram_column_south| to |sram_column_north|, with channel 0 at the north end
and channel 11 at the south end. The logic fills the western half of the
core between the frame pins and the column (the *ALWAR-SCC specification*,
section *Floorplan*).

The LEF abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, because the block's own supply grid covers it on TopMetal1 and
TopMetal2 and its signals use Metal1 to Metal5. The chip therefore routes
nothing across the block, supply straps included, and reaches it only at its
pins.

Signal pins
-----------

The 816 signal pins stand on two edges. Each is 0.2 um wide and reaches
1.0 um into the block from the edge.

===========  =====  ======  ==================================================
Edge         Pins   Layer   Ports
===========  =====  ======  ==================================================
west         782    Metal3  ``in_valid``, ``out_valid``, ``in_i``, ``in_q``,
                            ``in_gain``, ``out_i``, ``out_q``
north        34     Metal2  clocks, resets, configuration ring, TAP, scan
east, south  none           supply pins only
===========  =====  ======  ==================================================

West edge
~~~~~~~~~

The west pins do not run the full height of the edge. They spread over the
height of the SRAM column, from y = |west_pin_north| down to
|west_pin_south|, on the 0.42 um Metal3 track grid, which leaves gaps of
|west_pin_gaps| between neighbours (|west_pin_mean| on average). From north
to south they follow the pin order file of the layout
(``flow/pin_order.txt``): ``in_valid``, ``out_valid``, then channels 0 to 11.
Channel ``c`` takes 65 pins in this order, each bus from its top bit down:

- ``in_i[14c+13]`` to ``in_i[14c]``
- ``in_q[14c+13]`` to ``in_q[14c]``
- ``in_gain[5c+4]`` to ``in_gain[5c]``
- ``out_i[16c+15]`` to ``out_i[16c]``
- ``out_q[16c+15]`` to ``out_q[16c]``

The pin order file lists a bus range in the order written, so its line
``west in_i[27:14]`` puts ``in_i[27]`` north of ``in_i[14]``. A channel's
group is about as high as one macro's share of the column, so each channel's
pins stand level with its SRAM. The chip's bus should bring channel 0 in at
the north end and channel 11 at the south end.

.. Layout table of run r07: pin centres in um, from the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pins
     - North end, y
     - South end, y
   * - ``in_valid``, ``out_valid``
     - 2374.26
     - 2371.32
   * - channel 0
     - 2368.38
     - 2185.68
   * - channel 1
     - 2182.74
     - 2000.04
   * - channel 2
     - 1997.10
     - 1814.40
   * - channel 3
     - 1811.46
     - 1628.76
   * - channel 4
     - 1625.82
     - 1443.12
   * - channel 5
     - 1440.18
     - 1257.48
   * - channel 6
     - 1254.54
     - 1071.84
   * - channel 7
     - 1068.90
     - 886.20
   * - channel 8
     - 883.26
     - 700.14
   * - channel 9
     - 697.62
     - 514.50
   * - channel 10
     - 511.98
     - 328.86
   * - channel 11
     - 326.34
     - 143.22

North edge
~~~~~~~~~~

The north edge carries 34 pins on Metal2 in one group at a 10 um pitch, in
the order of the pin order file from west to east: ``clk``, ``rst_n``,
``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_update``,
``ring_out``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[8]`` and
``scan_out[0]`` to ``scan_out[8]``. The group stands where the ``clk`` tree
starts: after the first placement the layout moves it so that ``clk`` is as
near as it can be to the point of the north edge above the centroid of its
sinks, the clock pins of the registers and the SRAMs. ``clk`` stands at
x = |clk_pin_x|, which puts ``ring_clk`` 20 um and ``tck`` 80 um east of it,
and the group spans x = |north_pin_span|. The chip's ``clk`` route thus ends
near the root of the block's tree, and the insertion delays under `Clocks`_
count from these pins. The LEF abstract gives the box of every pin.

Supply pins
-----------

Each rail has six pins on TopMetal2, two on each of the north, east and
south edges near one and two thirds of the edge, and none on the west edge,
which faces the bus channel. The north and south pins are 6 um wide and
8 um deep, each at the end of a TopMetal1 strap that a via array lifts into
the pin. The east pins are the ends of TopMetal2 straps. The chip's grid
meets each pin on TopMetal2 at the edge.

The currents are those of the peak workload (the *ALWAR-SCC specification*,
section *Peak workload and the workload run*) at the fast corner, 1.32 V and
-40 C, where the block draws the most current. Each rail carries
|vdd_total_current| in all.

.. Layout table of run r07: pin boxes in um, from the final DEF, and the
   currents of the power report of the same run.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Rail
     - Edge
     - Pin box, lower left to upper right
     - Current
   * - VDD
     - north
     - (552.12, 2511.04) to (558.12, 2519.04)
     - |vdd_north_west_current|
   * - VDD
     - north
     - (1052.12, 2511.04) to (1058.12, 2519.04)
     - |vdd_north_east_current|
   * - VDD
     - south
     - (552.12, 0.00) to (558.12, 8.00)
     - |vdd_south_west_current|
   * - VDD
     - south
     - (1052.12, 0.00) to (1058.12, 8.00)
     - |vdd_south_east_current|
   * - VDD
     - east
     - (1559.28, 890.36) to (1574.40, 900.36)
     - |vdd_east_south_current|
   * - VDD
     - east
     - (1559.28, 1690.36) to (1574.40, 1700.36)
     - |vdd_east_north_current|
   * - VSS
     - north
     - (542.12, 2511.04) to (548.12, 2519.04)
     - |vss_north_west_current|
   * - VSS
     - north
     - (1042.12, 2511.04) to (1048.12, 2519.04)
     - |vss_north_east_current|
   * - VSS
     - south
     - (542.12, 0.00) to (548.12, 8.00)
     - |vss_south_west_current|
   * - VSS
     - south
     - (1042.12, 0.00) to (1048.12, 8.00)
     - |vss_south_east_current|
   * - VSS
     - east
     - (1543.28, 870.36) to (1574.40, 880.36)
     - |vss_east_south_current|
   * - VSS
     - east
     - (1543.28, 1670.36) to (1574.40, 1680.36)
     - |vss_east_north_current|

The block's static drop, |static_drop| at the fast corner with the
workload's power of |workload_power| there, was computed with every one of these
pins held at the supply voltage. Whatever the chip's grid drops on the way
to a pin adds to it. The electromigration bar of the *ALWAR-SCC
specification*, section *Power*, holds inside the block at 1.25 times the
workload's currents, and we ask the chip to size the straps that feed each
pin to the same bar.

Clocks
------

==============  ============  ==============================================
Clock           Period        Use
==============  ============  ==============================================
``clk``         7.2727 ns     main clock, 137.5 MHz (6.1538 ns, 162.5 MHz,
                              in release 1.4). Scan shift runs it at 40 ns
                              (25 MHz).
``ring_clk``    40 ns         configuration ring, 25 MHz, and scan chain 8
``tck``         50 ns         TAP, 20 MHz
==============  ============  ==============================================

The three clocks are asynchronous to each other, and the chip may take them
from unrelated sources. Every signal that crosses between them inside the
block goes through a synchronizer or is held still by the ring protocol (the
*ALWAR-SCC specification*, section *Clocking*), and the block's constraints
bound each crossing path to one ``clk`` period. The block closed timing with
a setup uncertainty of 3% of each period (0.218 ns for ``clk``), a hold
uncertainty of 50 ps and on-chip variation derates of 5%, so the jitter of
the chip's clock sources has to fit in those margins.

Each clock may stop in its low phase between operations of its own domain
and start again later. A request into a stopped clock waits for it, and the
4 ``clk`` periods after a ring update request count ``clk`` periods in which
``clk`` runs.

The insertion delay of each clock is the mean arrival of its edge at the
block's registers, counted from the clock pin. It leaves out the SRAMs,
which are clocked earlier on purpose (the *ALWAR-SCC specification*, section
*SRAM timing*). The port budgets count from it.

==============  ====================  ======================  ====================
Clock           slow, 1.08 V, 125 C   typical, 1.20 V, 25 C   fast, 1.32 V, -40 C
==============  ====================  ======================  ====================
``clk``         |clk_delay_slow|      |clk_delay_typical|     |clk_delay_fast|
``ring_clk``    |ring_delay_slow|     |ring_delay_typical|    |ring_delay_fast|
``tck``         |tck_delay_slow|      |tck_delay_typical|     |tck_delay_fast|
==============  ====================  ======================  ====================

If the chip clocks its own frame-port registers at the same time as the
block's ``clk`` pin, its input paths gain the insertion delay and its output
paths lose it. We therefore balance the chip's tree so that its frame-port
registers see ``clk`` when the block's registers do, that is, later than the
block's pin by the insertion delay.

Resets
------

Each clock domain has its own active-low reset, and the block accepts each
one asynchronously. What each does alone is given in the *ALWAR-SCC
specification*, section *Resets*; the chip needs these parts of it:

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Reset
     - Clears
     - Minimum low
     - After release
   * - ``rst_n``
     - the datapath at once, including ``out_valid``, ``out_i`` and
       ``out_q``, and the BIST controller through a two-stage synchronizer.
       A BIST run stops through its quiet exit.
     - 8 ``clk`` cycles
     - The datapath leaves reset at edge ``e0 + 1``, the weight clear runs,
       and frames are accepted from edge ``e0 + 260``.
   * - ``ring_rst_n``
     - the shift stage, the update request and the update stage, each at
       an edge of its own clock, which gives the pass-through image of all
       zeros
     - 4 ``ring_clk`` cycles and 4 ``clk`` cycles, 160 ns at the
       functional rates
     - The third rising ``ring_clk`` edge after the release is the first
       that shifts or updates, or the fourth if the release misses an edge.
   * - ``trst_n``
     - the TAP, directly: Test-Logic-Reset with ``IDCODE`` selected,
       ``tdo``, ``tdo_en``, the ``done`` synchronizer and the BIST run
       request
     - one ``tck`` period
     - The TAP follows ``tms`` from the first rising ``tck`` edge.

Part of what ``rst_n`` and ``ring_rst_n`` clear waits for clock edges: the
BIST controller sees ``rst_n`` through a synchronizer, and both sides of the
ring clear at edges of their own clocks. Keep ``clk`` and ``ring_clk``
running while these resets are low. ``trst_n`` needs no clock.

The block needs no order among the three resets; the sequence below is the
one we use. At power-up we assert all three together with the clocks
running, for at least 160 ns, which covers every minimum at the functional
rates, and then:

#. Release ``trst_n`` with ``tms`` high, so that the TAP stays in
   Test-Logic-Reset for its first edges. The board, or the chip's power-on
   reset, holds ``trst_n`` low until then.
#. Release ``ring_rst_n``, shift the 297-bit image in and request an update
   (the *ALWAR-SCC interface*, section *Configuration ring*).
#. Release ``rst_n``. The weight clear takes 260 cycles. The first frame
   after it starts the frame timer, comes out uncancelled and takes the
   loaded image into the reference bank being written, so the frame 24
   edges later is the first that can be cancelled (the *ALWAR-SCC
   interface*, section *Outcomes where requests meet*).

Loading the ring before or after ``rst_n`` makes no difference, since
``rst_n`` does not reach the ring.

``trst_n`` matters at power-up for simulation rather than for silicon. The
TAP's run request is cleared by ``trst_n`` alone, so after ``rst_n`` alone
the BIST controller's start detection stays unknown in a four-state
simulation, and with it whether a frame is accepted. In silicon the request
holds still and no run starts (the *ALWAR-SCC specification*, section *Known
limitations*). Likewise the configuration, and with it every cancelled
output, stays unknown until ``ring_rst_n``, and the TAP and ``tdo`` until
``trst_n``. A chip-level four-state simulation therefore has to assert all
three. The gate-level four-state run of each reset alone on the netlist of
run |layout_run| showed exactly this: ``out_valid``, ``out_i`` and ``out_q``
read zero after ``rst_n`` alone, ``ring_out`` was known after
``ring_rst_n`` alone, and ``tdo`` and ``tdo_en`` after ``trst_n`` alone.

In operation:

- ``rst_n`` asserted in mid-traffic clears the outputs at once. An output
  due within three edges before the assertion may or may not appear.
- ``ring_rst_n`` in mid-traffic leaves frames flowing. From one period after
  the update stage clears they come out as ``in << 2``.
- ``trst_n`` has no effect on frames, the configuration or a BIST run.

Port budgets
------------

The budgets are the share of each period that lies outside the block, the
same in every mode (func, shift and bist) apart from the scan ports. An
input delay of 0 to 2.9 ns means that the chip's path may take up to 2.9 ns
after the clock edge to reach the pin, and must not change the pin before
the edge. An output delay of 0 to 3.3 ns leaves the chip 3.3 ns before the
next edge for its path from the pin, and its capture register meets hold
with the output changing right after the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Timed against
     - Input delay
     - Output delay
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_gain``
     - ``clk``, rising
     - 0 to 2.9 ns
     -
   * - ``out_valid``, ``out_i``, ``out_q``
     - ``clk``, rising
     -
     - 0 to 3.3 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_rst_n``
     - ``ring_clk``, rising
     - 0 to 18 ns, 45% of the period
     -
   * - ``ring_out``
     - ``ring_clk``, rising
     -
     - 0 to 18 ns, 45% of the period
   * - ``tms``, ``tdi``, ``trst_n``
     - ``tck``, rising
     - 0 to 25 ns, 50% of the period
     -
   * - ``tdo``, ``tdo_en``
     - ``tck``, falling
     -
     - 0 to 25 ns, 50% of the period
   * - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``, rising
     - 0 to 45% of the period: 3.27 ns in func and bist, 18 ns in shift
     - as the inputs
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``, rising
     - 0 to 18 ns, 45% of the period
     - 0 to 18 ns
   * - ``rst_n``
     - ``clk``
     - 0 ns. The paths inside may take one ``clk`` period without clock
       latency, and hold is not checked.
     -
   * - ``scan_en``, ``test_mode``
     - none
     - held constant by case analysis in every mode
     -

The budgets count from the clock edge as it reaches the block's registers:
the edge at the block's clock pin plus that clock's insertion delay under
`Clocks`_ at the corner in question. The block's own constraints find that
arrival in the layout when they are read. The hand-off SDC of each mode
carries it resolved for this layout, so it reads in any timer on its own.

Every input is timed as driven by an ``sg13g2_buf_4`` and every output as
loaded by 25 fF. The chip drives each input at least as strongly and loads
each output with no more, or the block's share of the period grows beyond
what was signed off.

``rst_n`` has no budget outside the block. It enters the datapath's reset
synchronizer and the BIST controller's synchronizer, so the chip only has to
deliver it free of glitches. ``scan_en`` and ``test_mode`` are not timed at
all: the chip ties both low in the field, and the tester changes them as
`Scan chains`_ describes.

Test access
-----------

Scan chains
~~~~~~~~~~~

Scan has nine chains, stitched by location in the layout so that no chain
crosses a clock. Chains 0 to 7 shift on ``clk`` and chain 8 on
``ring_clk``. Together they hold |scan_flops| flops, every register of the
block except those of the TAP, which is not scanned. The SRAMs are not on
any chain.

.. Layout table of run r07: chain lengths as stitched, from the layout's
   chain report.

=====  =========================================  ============  =====
Chain  Ports                                      Clock         Flops
=====  =========================================  ============  =====
0      ``scan_in[0]``, ``scan_out[0]``            ``clk``       878
1      ``scan_in[1]``, ``scan_out[1]``            ``clk``       879
2      ``scan_in[2]``, ``scan_out[2]``            ``clk``       879
3      ``scan_in[3]``, ``scan_out[3]``            ``clk``       879
4      ``scan_in[4]``, ``scan_out[4]``            ``clk``       878
5      ``scan_in[5]``, ``scan_out[5]``            ``clk``       879
6      ``scan_in[6]``, ``scan_out[6]``            ``clk``       879
7      ``scan_in[7]``, ``scan_out[7]``            ``clk``       879
8      ``scan_in[8]``, ``scan_out[8]``            ``ring_clk``  300
=====  =========================================  ============  =====

The shift protocol:

- ``test_mode`` is high for the whole scan test. It bypasses the reset
  synchronizers, opens the three clock gates and holds all four enable pins
  of every SRAM low. ``rst_n``, ``ring_rst_n`` and ``trst_n`` stay high.
- ``scan_en`` high shifts. ``clk`` and ``ring_clk`` both run at 40 ns
  (25 MHz). Every chain comes out in phase with what went in.
- The tester changes ``scan_in`` and ``scan_en`` at the falling edge of the
  chain's clock and reads ``scan_out`` before the next rising edge. After
  ``n`` shifts of a chain of ``L`` flops, ``scan_out`` shows the bit that
  went in at shift ``n - L + 1``.
- A capture holds ``scan_en`` low from one falling ``clk`` edge to the next,
  which takes in one rising edge of each clock.
- In release 1.1, one ``NCOTRIM`` scan after the power-up resets loads the
  readback's tone select, which has no reset and is not scanned, so that a
  capture into the snapshot is known.
- A scan load also leaves the update stage, which ``rst_n`` does not reach,
  and the ring's shift stage in any state. After the scan test, apply
  ``trst_n``, ``rst_n`` and ``ring_rst_n``, and load the image again,
  before frames or ``NCOTRIM`` reads.

Since no sign-off mode lets ``scan_en`` or ``test_mode`` change, no timing
check covers their changes. We keep half a shift period between a change of
``scan_en`` and the next rising edge of either clock, and change
``test_mode`` only between test phases. With their enables low, the SRAMs
keep the word of their last read at their outputs, and a capture takes that
word. The gate-level scan bench therefore runs one frame after the weight
clear before it shifts, so that every SRAM's outputs are known.

The RTL ties ``scan_out`` low, and only the netlist of the layout has the
chains. On the netlist of run |layout_run| the gate-level scan bench shifted
two loads through all nine chains, with a capture between them, and every
bit came out as expected.

Test access port
~~~~~~~~~~~~~~~~

The TAP is the 16-state controller of IEEE 1149.1 (laboratory guide
*Система граничного сканування*, section 3.3) on ``tck``, steered by
``tms``, with an instruction register, the bypass register, the
identification register and one instruction of our own. It has no boundary
register. ``tdo`` changes on the falling edge of ``tck``, and ``tdo_en`` is
high while ``tdo`` carries data, from the first falling edge in Shift-IR or
Shift-DR to the falling edge in Exit1-IR or Exit1-DR. It enables the chip's
``tdo`` buffer. The edges are those of the *ALWAR-SCC interface*, section
*Test access port*.

The instruction register has 4 bits, shifts in bit 0 first and captures
``0101``. Every data register shifts toward bit 0, with ``tdi`` entering its
top bit.

=============  ======  ==============  ======================================
Instruction    Code    Data register   Capture value
=============  ======  ==============  ======================================
``IDCODE``     0001    32 bits         ``0x1A5C0001`` (1.0), ``0x2A5C0001``
                                       (1.1)
``MBIST``      1000    15 bits         see `Memory BIST`_
``NCOTRIM``    1001    36 bits         release 1.1, see `Release 1.1`_
``BYPASS``     1111    1 bit           0
other codes            1 bit           0, as ``BYPASS``
=============  ======  ==============  ======================================

``IDCODE`` is selected at the falling edge in Test-Logic-Reset, and at once
while ``trst_n`` is low. ``MBIST`` uses a code outside those of the
standard's instructions (laboratory guide *Система граничного сканування*,
section 3.5).

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C- on all twelve SRAMs at once at the speed of
``clk``, with ``test_mode`` and ``scan_en`` low. It is driven through the
``MBIST`` register:

======  ==============  ===================================================
Bits    Name            Capture value and use
======  ==============  ===================================================
0       run             captures 0. At Update-DR the shifted bit loads the
                        run request, and a run starts where the request
                        rises.
1       done            1 when a run has finished since the last start or
                        ``rst_n``
2       fail_any        OR of ``fail[11:0]``
14:3    fail[11:0]      ``fail[c]`` in bit ``c + 3`` is 1 when a read of
                        channel ``c``'s SRAM returned a wrong word
======  ==============  ===================================================

The register captures ``{fail[11:0], fail_any, done, 0}`` while the
``done`` flag, synchronized into ``tck``, is high, and 15 zeros while it is
low. A host runs the BIST as follows:

#. Shift ``1000`` into the instruction register. It reads back ``0101``.
#. Shift 15 bits with bit 0 at 1 and the rest at 0. At the falling edge of
   ``tck`` in Update-DR the run request rises. It reaches ``clk`` at the
   third rising edge after that, or the fourth, and from then the frame port
   refuses frames.
#. The controller waits until the datapath is idle, at least 49 edges after
   the last accepted frame's capture edge, and until the weight clear after
   ``rst_n`` has finished. With ``i`` the edge at which it takes the idle
   datapath, it holds a quiet cycle on each side of every ``*_BIST_EN`` edge
   and runs the ``256 + 4 * 512 + 256 = 2560`` March operations, one per
   cycle, from edge ``i + 2`` to ``i + 2561``. ``done`` rises at edge
   ``i + 2566``, 18.7 us after ``i``, and the TAP sees it two or three
   ``tck`` edges later.
#. Poll by shifting 15 zeros. From Run-Test/Idle a scan takes 21 ``tck``
   cycles, 1.05 us. Each poll reads 15 zeros while the run goes on, and its
   zero in bit 0 lowers the request, which readies the next start.
#. Once bit 1 reads 1, the result is in bits 14:1. A pass reads
   ``000000000000010``, bit 14 first: ``done`` 1, ``fail_any`` 0 and every
   ``fail`` bit 0.
   The same value reads back at every scan until the next start or
   ``rst_n``.

A new run needs the request low first, then a 1 shifted into bit 0 again.
``trst_n`` only lowers the request and never starts a run, and ``rst_n``
during a run stops it with ``done`` low. After a run every weight is zero,
and the first frame starts the frame timer as after a reset and comes out
uncancelled. The full sequence is in the *ALWAR-SCC specification*, section
*Memory BIST*.

On the netlist of run |layout_run| the gate-level BIST bench passed on all
twelve SRAMs, and a stuck data bit in the SRAM of channel 0, 5 or 11 set
that channel's ``fail`` bit and ``fail_any``. Its start followed ``rst_n``
closely, so the weight clear came first, and it read ``done`` at the 19th
poll, 19.9 us after the start.

Release 1.1
-----------

Release 1.1 adds one private TAP instruction, ``NCOTRIM`` (code 1001), that
reads the present NCO trim of a tone while the frequency loop runs, so that
the chip can see whether a spur pair pulls the loop (`Known limitations`_).
Nothing else changes for the chip: the outline, the pins and their order,
the supply pins, the port budgets and the constraints' exceptions are those
of release 1.0, and the layout is release 1.0's with cells added and no cell
moved. The IDCODE's version field is 2, so the chip reads ``0x2A5C0001``.

The data register has 36 bits. Bits 2:0 name the tone of the next request
as they are shifted in, and give the tone of the word as they are captured;
bit 3 captures valid; bits 35:4 capture ``trim[t]``, two's complement, in
units of 137.5 MHz / 2**32. A capture without a ready word reads 36 zeros.
The host's procedure:

#. Load ``NCOTRIM`` into the instruction register.
#. Scan 36 bits with the tone in bits 2:0. Update-DR starts the request.
#. Stay in Run-Test/Idle for at least one rising ``tck`` edge.
#. Scan 36 bits: the capture gives the word, and the bits shifted in name
   the next tone, so eight tones take nine scans.
#. Take a word only where valid is 1 and bits 2:0 name the tone asked for;
   otherwise go back to step 3 and scan again with the same tone.

The word is the trim that the tone held two to three ``clk`` cycles after
the falling ``tck`` edge of Update-DR. ``rst_n`` makes a read that meets it
read 36 zeros; ``trst_n`` clears the word, and the next request reads its
own tone. After a scan test, apply ``trst_n`` and ``rst_n`` before reading
trims, since a scan load leaves the ``clk`` half of the readback out of
step with the TAP. The *ALWAR-SCC interface*, section *Trim register*,
gives the edges and every outcome.

The 41 new ``clk`` registers of the readback joined scan chain 3, which now
holds |chain_3_flops| flops; the other chains are unchanged. The release's
views are in ``views/1.1/`` and its hand-off in ``build/1.1/handoff/``
(``make signoff`` builds both releases). The timing views and the sign-off
figures of release 1.1 come from run |eco_run|.

Release 1.2
-----------

Release 1.2 is release 1.1's function with clock gates at the units'
enables, laid out anew on the same footprint to take back power. For the
chip it is the same block: the outline, every pin with its layer, place and
order, the supply pins, the port budgets and the constraints' exceptions
are those of release 1.1, and the LEF abstract in ``views/1.2/`` has the
same pins (the placed-design check compares every pin with release 1.1's
abstract, and the sign-off's frozen check compares ports, pins, their
order and the outline with release 1.1's final DEF). The IDCODE's version
field is 3, so the chip reads ``0x3A5C0001``. ``NCOTRIM`` and every other
instruction work as in release 1.1.

Power for the chip's budget, of the workload run at the func mode, with
the frames counted from 17,000 ns to the end of the run (runs r11 and r12):

==========  ===================  ==============  =================
Release     Window               Fast, 1.32 V    Typical, 1.20 V
==========  ===================  ==============  =================
1.1         whole run            97.9 mW         80.2 mW
1.1         frames               105.2 mW        86.2 mW
1.2         whole run            77.1 mW         63.2 mW
1.2         frames               85.4 mW         70.0 mW
==========  ===================  ==============  =================

Over the frames at the fast corner release 1.2 drops 0.36% (4.69 mV) of
the supply inside the block, and its worst grid item carries 80% of the
current-density bar (run r12).

The grid's drop and current density are set at the frames' power at the
fast corner, the highest of these figures; the supply pins and their
currents' shares are those of release 1.0 (`Supply pins`_).

What changes for scan:

- The 74 new gates take their test input from ``scan_en``, and
  ``test_mode`` opens only release 1.0's three gates. While ``scan_en`` is
  high every chain shifts as before. At a capture, with ``scan_en`` low and
  ``test_mode`` high, a register behind a new gate loads only where its
  enable, computed from the scanned state, opens the gate, so the pattern
  generator must model the gates (``sg13g2_slgcp_1``, test input ``SCE``
  on ``scan_en``).
- The chains hold the same registers in a new order, stitched by location
  in the new layout: 884 flops on chains 0 to 6, 885 on chain 7, both on
  ``clk``, and 300 on chain 8, on ``ring_clk``.
- No sign-off mode times the step of ``scan_en`` between shift and
  capture; keep half a shift period between it and the next rising edge of
  either clock, as before.

The release's views are in ``views/1.2/`` and its hand-off in
``build/1.2/handoff/``; its timing views and sign-off figures come from run
r12.

Release 1.3
-----------

Release 1.3 is the production base: release 1.2's function with spare
cells and the IDCODE's version field drawn in metal, laid out anew on the
same footprint, so that a later fix can be a change of metal and via masks
alone. For the chip it is the same block as releases 1.1 and 1.2: the
outline, every pin with its layer, place and order, the supply pins, the
port budgets and the constraints' exceptions stay, the LEF abstract in
``views/1.3/`` has the same pins, and the sign-off's frozen check compares
ports, pins, their order and the outline with release 1.2's final DEF. The
IDCODE is ``0x4A5C0001``.

Over the workload's frames at the fast corner, the func mode, release 1.3
draws 86.09 mW (run r17; release 1.2 85.36 mW), drops 0.36% (4.72 mV) of
the supply inside the block, and its worst grid item, a Metal1 rail,
carries 63% of the current-density bar. The whole run and the typical
corner were not measured for release 1.3.

Spare cells
~~~~~~~~~~~

- 153 gate clusters, each an inverter, a buffer, a NAND2, a NOR2, an
  AND-OR (``a21oi``), an OR-AND (``o21ai``), an XOR2 and a MUX2 with two
  tie-lows and a tie-high of its own, every point of the cell area within
  100 um of one;
- 8 flop banks of eight scan flops (``sg13g2_sdfrbpq_1``) behind a clock
  gate of their own, in four sites of two banks along the SRAM column's
  west edge, every point within 850 um of a site;
- 19,695 um2 in all, 2.52% of the standard cells; the names start with
  ``spare_cluster_`` and ``spare_bank_``, and ``flow/spares_1v3.tsv`` lists
  every cell with its place.

The banks' gates take their enable and their test input from ``scan_en``,
so they are shut in function and BIST and open in the shift mode: the 64
bank flops shift in the
``clk`` chains, which now hold 892 flops each on chains 0 to 6 and 893 on
chain 7 (chain 8, on ``ring_clk``, keeps its 300). At a capture the banks
load nothing; a pattern generator must model their gates like the others.
The bank flops reset to 0 with ``rst_n``. Nothing of the spares reaches a
port, an SRAM pin or the BIST paths.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later release on this base changes Metal1 to Metal5 and Via1 to Via4
only; TopMetal1, TopMetal2 and their vias, which carry the supply grid,
every cell and the fill stay. The procedure:

1. Write the RTL change and synthesize it; the synthesized netlist is the
   sign-off's synthesis file, against which the layout's netlist is
   proved.
2. On a copy of release 1.3's routed database, take spare gates into the
   new logic by moving their inputs from their cluster's ties, and a bank
   flop by moving its ``D`` from its tie and its readers to its ``Q``; move
   the bank gate's enable from its scan-enable leaf to the enable of the
   register it takes over, or to a cluster's tie-high. That leaf keeps its
   other loads and is rerouted with the change; the gate's test input
   stays on ``scan_en``, so the bank still shifts. Leave the bank gate's
   clock pin, the flops' resets and scan pins and the chain links as they
   are.
3. Move the version: one connection a bit, from one cell of its pair to the
   other, with the RTL's ``VERSION`` and the benches' IDCODE checks.
4. Route the touched nets incrementally, time both corners (no buffer can
   be added), and sign off with the frozen check on base layers, ports,
   pins, pin order and outline against release 1.3's final DEF, its wires
   limited to Metal1 to Metal5 and Via1 to Via4.
5. Take the changed bank out of the banks at rest in the func and bist
   constraints (their case analysis holds idle bank flops at 0).

A bank flop may take over only a ``clk`` register that resets to 0 on the
datapath reset or has none that matters; not a ``ring_clk`` or ``tck``
register, not the wrappers' BIST pin registers, which must never see
``rst_n``, and not one behind release 1.0's three ``test_mode`` gates. The
other flops of a taken bank then clock with its enable and load their tied
0. The specification's *Spare cells and the metal-programmable version
(release 1.3)* gives the rules, the layers and the limits.

The trial on a copy of the base (run r18) raised the version to 15, which
no release uses, and moved one register bit of the reference buffer with
its next-state inverter onto a flop of bank 6, 15 um away, and a cluster's
inverter this way, with bank 6's enable moved off its scan-enable leaf: 14
nets rerouted, two neighbours' wires moved, no cell added, removed or
moved. Release 1.3.1 is the first release made so.

The release's views are in ``views/1.3/`` and its hand-off in
``build/1.3/handoff/``; its timing views and sign-off figures come from run
r17.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3's layout with a per-slot hold of the
frequency loop, made by moving connections between spare cells and
existing cells in Metal1 to Metal5 and Via1 to Via4 alone: every cell, its
place, the fill, TopMetal1, TopMetal2 and their vias are release 1.3's,
and so are the ports, pins, pin order and outline. Its IDCODE is
``0x5A5C0001``. The chip sees one new function, the hold field in bits
38:35 of the ring image with two lanes (the interface's *Loop hold
(release 1.3.1)*). Firmware that leaves those bits at zero runs as on
release 1.3; firmware that wrote anything else into the unused map slots
4 and 5 must clear them, or it holds the loop of those tone slots. Nothing changes for scan, BIST,
the pins or the supply; the timing views are new (``views/1.3.1/``), since
the hold's gates sit on the loop's step path.

Firmware: freezing a drifting tone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limitation of nearly aliased spurs shows as two trims that move
toward each other over thousands of frames. We freeze the one that must not
move:

1. Read ``NCOTRIM`` for the tones of the map at intervals of some hundred
   frames and compare each trim with its last reading and with the bound
   that the frequency plan allows.
2. For a tone ``t`` that has left its bound, find every slot ``k`` of the
   active map (slots 0 to 3) whose bits ``23+3k+2:23+3k`` name ``t``, and set
   bit ``35+k`` for each of them. Keep every other bit of the image as it
   is, shift all 297 bits and request an update. A tone named in two slots
   needs both bits; with one it still steps from the other slot.
3. Once the last frame that took the old copy, the one captured at ``G``,
   has made its steps (three periods after the load are enough), read
   ``NCOTRIM`` for ``t`` twice some frames apart: both reads give the same
   word.
4. To let the tone follow its spur again, clear the bits with the next
   image. The loop resumes from the held trim and integral.

A change of the map that moves a held tone carries its hold bits to the new
slots in the same image. After ``ring_rst_n`` the whole image, holds
included, must be written again; after ``rst_n`` alone it stays.

Release 1.4
-----------

Release 1.4 is the 162.5 MHz speed grade of release 1.3.1: the same
function, cycle for cycle at the ports, laid out anew on release 1.3's
footprint (the same ports, pins, pin order and outline) and signed off with
``clk`` at 6.1538 ns. Its IDCODE is ``0x6A5C0001``. The chip takes either
grade with only its clock changed; what changes with the clock is below.
One change does not come with the clock: frame n's loop steps reach a tone
in frame n+2 whichever slot that frame's map gives it, where release 1.3.1
takes a frame more for a tone moved two or more slots down or named in a
lower second slot (the *ALWAR-SCC interface*, section
*Configuration and ring*). Firmware that moves stepping tones in the map
sees the loop act one frame sooner there.

- The clock. ``clk`` runs at 162.5 MHz (6.1538 ns) in the functional and
  BIST modes; scan shift stays at 40 ns, ``ring_clk`` at 25 MHz and
  ``tck`` at 20 MHz. The block closed timing with 0.2182 ns of setup
  uncertainty on ``clk``, the same absolute margin as at 137.5 MHz (3.5% of
  the new period), 50 ps of hold uncertainty and 5% derates, so the chip's
  source keeps the same jitter budget. The insertion delays are those of
  release 1.4's views.
- The frame rate. A frame still takes 24 cycles, now 147.7 ns: 6.77 MS/s
  per channel against 5.73 MS/s. The latency is 31 cycles, 190.8 ns. The
  front end's input budget (2.9 ns after the edge) and the back end's
  output budget (3.3 ns before the next edge) are absolute, as before, so
  the chip's own frame-port timing keeps its numbers at the new clock.
- The NCO plan. An increment is in units of the ``clk`` frequency over
  ``2**32``: 162.5 MHz / 2**32 = 0.0378 Hz, against 0.0320 Hz. The same
  tone frequency ``f`` takes the base ``round(f / 162.5 MHz * 2**32)``,
  11/13 of the value that 137.5 MHz takes, and the same ring image on the
  two grades gives tones at frequencies 13/11 apart. Firmware must write a
  grade's own bases; ``NCOTRIM`` reads trims in the same units.
- Memory BIST runs on ``clk``, so a run takes 2,566 edges, 15.8 us against
  18.7 us. At 162.5 MHz a new start's ``done`` nearly always falls before
  the ``tck`` edge that samples it, so a capture straight after a start
  reads the 15 zeros of a run under way (the interface's *Release 1.4
  (162.5 MHz)*); firmware that polls for the result reads it after
  ``done`` rises, as before.
- Power. Over the frames at the fast corner the block draws 108.23 mW (run
  r31), 15.98 nJ a frame against release 1.3.1's 15.03 nJ; the supply pins
  and their feed points are release 1.3's.
- The views. ``views/1.4/`` holds release 1.4's LEF abstract and its slow
  and fast Liberty views, each written in a session of its own; they carry
  the new period's timing and are not interchangeable with release 1.3.1's.
  The hand-off is ``build/1.4/handoff/``.

ALWAR-SCC-SP 1.0
----------------

ALWAR-SCC-SP 1.0 is a part of its own: release 1.3.1's function, cycle for
cycle at the ports but with release 1.4's loop steps, with single-port
weight SRAMs on a smaller outline, at 137.5 MHz. The ports, their names, directions and timing budgets, the modes
and the clocks are release 1.3.1's; the chip sees a new footprint.

- The outline. The block is 1346.40 um wide by 2154.24 um high (2,900,469
  um2, 27% less than release 1.3's 3,965,977 um2), 1.6 to 1 with its long
  edge west. The core runs from (45.12, 45.36) to (1301.28, 2105.46), and
  the SRAM column from x = 884.64 to 1301.28 and y = 67.73 to 2083.09, channel
  0 at the north end. The LEF abstract blocks every layer over the whole
  outline, as before.
- The pins. The 782 frame pins stand on the west edge on Metal3 in release
  1.3's order (``in_valid``, ``out_valid``, then channels 0 to 11 from north
  to south), from y = 2081.94 down to 68.88 um, 2.52 to 2.94 um apart (2.58
  on average), each channel's inputs, gain and outputs level with its
  macro. The 34 north pins are on Metal2 from x = 534.72 (``clk``) to
  864.96 um (``scan_out[8]``); ``ring_clk`` is at 554.88 and ``tck`` at
  614.88 um. Take the coordinates from ``views/sp/alwar_scc.lef``: every pin
  has moved against release 1.3.
- The supply pins. Six TopMetal2 pins for each rail, none on the west edge:
  ``VDD`` at x = 476.64 and 876.64 um on the north (y = 2150.24) and south
  (y = 4.0) edges and at y = 695.36 and 1395.36 um on the east edge (x =
  1338.84); ``VSS`` at x = 466.64 and 866.64 um north and south and at y =
  775.36 and 1375.36 um east (x = 1330.84). The chip's straps must reach
  all twelve.
- The IDCODE reads ``0x1A5C1001``: part number ``0xA5C1``, version 1. Test
  programs that check the part number must accept the new one.
- Firmware is unchanged: the ring image, the NCO plan (137.5 MHz / 2**32),
  the hold field, ``NCOTRIM`` and the BIST procedure are release 1.3.1's.
  As in release 1.4, the loop's steps reach a tone that the map moves down
  one frame sooner.
- The views. ``views/sp/`` holds the derivative's LEF abstract and its slow
  and fast Liberty views; they are not interchangeable with release
  1.3.1's, and come from the layout of run r31, in the outline and with
  the pins of the first release of the derivative. The hand-off is
  ``build/sp/handoff/``.

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff/`` at the end of
``make signoff``. The LEF abstract and the Liberty views come from the
routed layout alone and are built before the whole run, which compares them
with the copies committed in ``views/``; the SPEF and the standalone SDCs
come from the sign-off run's extraction. The hand-off also holds the power
report of the project's checks (``power/``: static drop per rail with its
drop maps, current density per layer and the current at each supply pin).
The views of this release come from run |layout_run|. Each standalone SDC is
read back in a fresh timing session that loads no helper script, and the
hand-off stops on any warning there.

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - View
     - Files
     - How it is made
     - What it leaves out
   * - GDS
     - ``alwar_scc.gds``
     - the final DEF streamed with the kit's layouts of the standard cells
       and the SRAM
     - metal density fill, and decap cells: the fill is filler cells alone
   * - netlist
     - ``alwar_scc.v``
     - the final layout's netlist, with the scan chains, clock trees,
       repair buffers, tie cells and filler cells
     - supply ports and supply connections
   * - SPEF
     - ``alwar_scc_slow.spef``, ``alwar_scc_fast.spef``
     - the sign-off run's extraction at the slow corner (1.08 V, 125 C) and
       the fast corner (1.32 V, -40 C)
     - the typical corner, and the supply nets
   * - SDC
     - one per mode: func, shift, bist
     - the block's constraints with the port budgets resolved against this
       layout's insertion delay, standalone
     -
   * - LEF abstract
     - ``alwar_scc.lef``
     - outline, pins and the supply pins of the final layout
     - everything inside: it blocks Metal1 to TopMetal2 over the whole
       outline
   * - Liberty
     - ``alwar_scc_slow.lib``, ``alwar_scc_fast.lib``
     - a timing model of the func mode at each corner, with propagated
       clocks, on an extraction of the routed layout scaled as the sign-off
       scales it (12% more capacitance at the slow corner, 12% less at the
       fast)
     - the exceptions with ``-to`` listed below, the driving cell of the
       inputs, the shift and bist modes, and power

We write each Liberty view in a session that has only its own corner
loaded. With both corners loaded, the fast view would take the slow
corner's clock-to-output delays and hide hold misses in the chip. The views
leave the driving cell out, because its delay would count into every input
arc while the chip times its own drivers.

Exceptions that the Liberty views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing-model writer drops every exception that has ``-through`` or
``-to``. Our constraints have no ``-through``; the exceptions with ``-to``
are those of the crossings, all in the file ``constraints/crossings.sdc``.
There ``crossing_bound`` is one ``clk`` period, ``ring_budget`` 18 ns and
``tap_budget`` 25 ns.

.. code-block:: tcl

   # ring update request and the shift stage into the update stage
   set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
   set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
   # ring_rst_n into its synchronizer on the clk side
   set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
   set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]
   # BIST run request
   set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
   set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
   # BIST done, and fail behind it
   set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
   set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

The two asynchronous resets that remain have ``-from`` alone:

.. code-block:: tcl

   set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
   set_false_path -hold -from [get_ports rst_n]
   set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports trst_n]
   set_false_path -hold -from [get_ports trst_n]

The table gives what this does to each arc of the views and what the chip
constrains in its place.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Arc
     - In the Liberty views
     - What the chip constrains
   * - ring update request, ``ring_clk`` to ``clk``; BIST run request,
       ``tck`` to ``clk``; BIST ``done``, ``clk`` to ``tck``
     - No arc: these paths run from register to register inside the block,
       and the sign-off run held them to their bound.
     - Nothing of their own. The chip declares the three clocks
       asynchronous, as they are.
   * - ring ports ``ring_in``, ``ring_shift``, ``ring_update``,
       ``ring_out`` and ``scan_in[8]``, ``scan_out[8]``
     - Setup, hold and clock-to-output arcs against ``ring_clk`` only, as
       the constraints time them. The crossing behind them to ``clk`` is
       inside.
     - The ring budget against ``ring_clk``. With the clocks asynchronous,
       nothing pairs these pins with ``clk``.
   * - TAP ports ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - Arcs against ``tck`` only, ``tdo`` and ``tdo_en`` from the falling
       edge. The BIST request and ``done`` behind them are inside.
     - The TAP budget against ``tck``.
   * - ``ring_rst_n``
     - Besides its ``ring_clk`` arcs, ordinary setup and hold arcs against
       ``clk``, the hold asking for up to |ring_reset_hold| at the slow
       corner. The block's constraints have instead a bound of 25.3 ns
       without clock latency and no hold check.
     - Drop both ``clk`` arcs: with the clocks asynchronous and
       ``ring_rst_n`` launched on ``ring_clk`` they go. Keep the ring budget
       against ``ring_clk``. If the chip drives ``ring_rst_n`` from any
       other source, false-path it to ``clk``, since the block synchronizes
       it there.
   * - ``rst_n``
     - A setup arc against ``clk`` and no hold arc.
     - A false hold path to the pin. The setup arc stands if the chip's
       reset comes from a register on ``clk``. From any other source,
       false-path it, since the block synchronizes its release.
   * - ``trst_n``
     - Setup arcs against the rising and falling edges of ``tck`` and no
       hold arc.
     - A false hold path to the pin, and a false path for setup unless the
       chip drives ``trst_n`` from a register on ``tck``. The release with
       ``tms`` high needs no timing.

Declaring the clocks asynchronous suits the Liberty views, which hide the
crossings. A chip that times the block flat, from its netlist and SPEF,
reads the block's SDC for the mode instead: asynchronous clock groups there
would turn the bounds above into false paths, since a false path outranks a
maximum delay.

Why there is no view for the bist and shift modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bist mode's constraints differ from the func mode's in one line only:
case analysis holds every ``*_BIST_EN`` pin of the SRAMs at 1 instead of 0.
The clocks, the test controls at 0 and the parts they read (frame port,
ring, TAP, scan, crossings) are the same. The ``*_BIST_EN`` pins are
driven from the SRAM wrappers' registers and no port reaches them, so the
mode changes paths inside the block but no arc at its ports, and the func
views serve for it. The sign-off run |layout_run| timed both modes and
found the same worst setup and hold slack in each.

The shift mode runs ``clk`` at 40 ns with ``scan_en`` and ``test_mode``
high, on the tester only. A chip that wants to time scan shift does so flat,
from the netlist, the SPEF and the shift mode's SDC.

Known limitations
-----------------

- The synthesis counted 48,642 cells (run r01) and the netlist at sign-off
  49,289 (run r05), well above the estimate of 32,000 instances, though
  under the limit of 64,000. The outline follows from it.
- ``rst_n`` alone leaves the BIST controller's start detection unknown in a
  four-state simulation until ``trst_n`` (see `Resets`_).
- A frame off the timer's grid, and the first frame after the timer was
  idle, which includes the first after ``rst_n`` and after a BIST run, comes
  out uncancelled as ``in << 2``, without weight update or loop step.
- An output due within three edges before an asynchronous ``rst_n``
  assertion may or may not appear.
- With the gain state alternating, each state's weights update at the frame
  rate divided by the number of states in use. Two spurs that nearly
  coincide modulo that rate can pull each other's NCO tones by kilohertz
  (2 kHz from the alias gave -862 and +784 Hz after 16,000 frames in the
  model), so the receiver's frequency plan has to keep them apart (the
  *ALWAR-SCC specification*, section *Known limitations*). From release 1.1
  the chip can read the trims through the TAP (``NCOTRIM``).
- Only the netlist has scan chains. The RTL ties ``scan_out`` low, so scan
  patterns come from the netlist.
- The reference model leaves out the TAP and the memory BIST, which the
  testbench checks against the specification and the interface directly.
- The Liberty views leave out the crossing exceptions and cover the func
  mode only, and carry no power (see `Hand-off views`_).
- The block has no decap cells: the kit's decap cells broke the Metal1
  spacing rule beside the routed wires, so the fill is filler cells alone.
  The GDS has no metal density fill either.
- The constraints set no slew limit of their own on the clock paths. The
  sign-off measures the slew at every register clock pin at the typical
  corner against 150 ps (|clock_slew| at the worst in run |layout_run|) and
  holds every pin to the Liberty's slew limits at all three corners.

.. Layout figures of run r07, commit f6139e0

.. |layout_run| replace:: r07
.. |eco_run| replace:: r09
.. |chain_3_flops| replace:: 920
.. |die_width| replace:: 1574.40 um
.. |die_height| replace:: 2519.04 um
.. |die_area| replace:: 3,965,977 um2
.. |core_lower_left| replace:: (45.12, 45.36)
.. |core_upper_right| replace:: (1529.28, 2472.12)
.. |sram_column_west| replace:: 826.08
.. |sram_column_east| replace:: 1528.91 um
.. |sram_column_south| replace:: 141.92
.. |sram_column_north| replace:: 2375.56 um
.. |west_pin_north| replace:: 2374.26 um
.. |west_pin_south| replace:: 143.22 um
.. |west_pin_gaps| replace:: 2.52 and 2.94 um
.. |west_pin_mean| replace:: 2.86 um
.. |clk_pin_x| replace:: 556.80 um
.. |north_pin_span| replace:: 556.80 to 887.04 um
.. |vdd_total_current| replace:: 73.8 mA
.. |vdd_north_west_current| replace:: 7.81 mA
.. |vdd_north_east_current| replace:: 6.90 mA
.. |vdd_south_west_current| replace:: 7.68 mA
.. |vdd_south_east_current| replace:: 6.90 mA
.. |vdd_east_south_current| replace:: 22.05 mA
.. |vdd_east_north_current| replace:: 22.44 mA
.. |vss_north_west_current| replace:: 7.57 mA
.. |vss_north_east_current| replace:: 6.69 mA
.. |vss_south_west_current| replace:: 7.53 mA
.. |vss_south_east_current| replace:: 6.80 mA
.. |vss_east_south_current| replace:: 22.46 mA
.. |vss_east_north_current| replace:: 22.73 mA
.. |static_drop| replace:: 0.41% (5.39 mV)
.. |workload_power| replace:: 97.4 mW
.. |clk_delay_slow| replace:: 1.612 ns
.. |clk_delay_typical| replace:: 1.038 ns
.. |clk_delay_fast| replace:: 0.710 ns
.. |ring_delay_slow| replace:: 0.774 ns
.. |ring_delay_typical| replace:: 0.497 ns
.. |ring_delay_fast| replace:: 0.343 ns
.. |tck_delay_slow| replace:: 0.492 ns
.. |tck_delay_typical| replace:: 0.310 ns
.. |tck_delay_fast| replace:: 0.208 ns
.. |scan_flops| replace:: 7,330
.. |clock_slew| replace:: 59 ps
.. |ring_reset_hold| replace:: 1.3 ns
