ALWAR-SCC interface
===================

``alwar_scc`` talks to the receiver over four groups of ports. The frame port
on ``clk`` takes a frame of twelve channels and returns it cancelled. The
configuration ring on ``ring_clk`` loads the 297-bit configuration image. The
test access port on ``tck`` reads an identification code and runs the memory
BIST. The scan port serves production test. This document gives every port
and register fully enough to verify from, and the outcome wherever two
requests can meet on one address or resource. The formats, the schedule and
the internal timing are in the specification, which is cited by section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - main clock, 137.5 MHz (25 MHz in the ``shift`` mode)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - main reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - frame strobe, high for one cycle per frame
   * - ``in_i``
     - in
     - 168
     - ``clk``
     - in-phase samples, channel ``c`` in bits ``14c+13:14c``
   * - ``in_q``
     - in
     - 168
     - ``clk``
     - quadrature samples, channel ``c`` in bits ``14c+13:14c``
   * - ``in_gain``
     - in
     - 60
     - ``clk``
     - gain states, channel ``c`` in bits ``5c+4:5c``
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - high for the one cycle in which a frame's output appears
   * - ``out_i``
     - out
     - 192
     - ``clk``
     - cancelled in-phase samples, channel ``c`` in bits ``16c+15:16c``
   * - ``out_q``
     - out
     - 192
     - ``clk``
     - cancelled quadrature samples, channel ``c`` in bits ``16c+15:16c``
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial input of the shift stage
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - update request, acted on while ``ring_shift`` is low
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - serial output, bit 0 of the shift stage
   * - ``tck``
     - in
     - 1
     -
     - test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - test reset, active low, asynchronous
   * - ``tms``
     - in
     - 1
     - ``tck``
     - test mode select
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - test data input
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - test data output, changes on the falling edge
   * - ``tdo_en``
     - out
     - 1
     - ``tck``
     - high while ``tdo`` carries data, enables the chip's ``tdo`` buffer
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in the field; in release 1.2 it also opens the
       74 clock gates that release 1.2 adds, which ``test_mode`` does not
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in the field
   * - ``scan_in``
     - in
     - 9
     - ``clk``
     - scan chain inputs, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``
     - scan chain outputs, chain 8 on ``ring_clk`` (tied low in the RTL,
       the chains are added by scan insertion)

Inputs are sampled on the rising edge of their clock and outputs change
after it, except ``tdo`` and ``tdo_en``, which change on the falling edge of
``tck``. Every input is timed as driven by an ``sg13g2_buf_4`` and every
output as loaded by 25 fF. The port budgets, the share of each period that
lies outside the block, are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget outside the block
   * - ``in_*``
     - input delay 2.9 ns
   * - ``out_*``
     - output delay 3.3 ns
   * - ring ports
     - 45% of the ``ring_clk`` period (18 ns)
   * - TAP ports
     - 50% of the ``tck`` period (25 ns), ``tdo`` and ``tdo_en`` against
       the falling edge
   * - ``scan_in``, ``scan_out``
     - 45% of the shift clock's period

Frame interface
---------------

A frame is one cycle with ``in_valid`` high. ``in_i``, ``in_q`` and
``in_gain`` are sampled at the same rising edge ``b``. The frame is accepted
or dropped as the specification's section *Frame timer* gives, which comes
down to the following. The frame is accepted when ``rst_n`` and the weight
clear that follows it are over, no BIST run is pending or active, and ``b`` is
at least 24 edges after the last accepted frame. There is no backpressure, and a
dropped frame gives no output and no other sign.

An accepted frame appears at the output 31 edges after its capture.
``out_i`` and ``out_q`` change at edge ``b + 31``, ``out_valid`` is high in
the cycle after that edge and low in every other cycle, and the outputs hold
their value until the next output or until ``rst_n``. Out of reset
``out_valid``, ``out_i`` and ``out_q`` are zero. With the 24-cycle spacing, at
most two frames are in flight.

Each output sample is the error ``e`` of its channel, as the specification's
section *Tone synthesis and weight update* defines it. How the frame is
treated depends on where it falls on the timer's grid:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Frame
     - Output
     - Weight update
     - Loop step
   * - on the grid, cancel = 1, adapt = 1
     - cancelled
     - yes
     - if loop = 1
   * - on the grid, cancel = 1, adapt = 0
     - cancelled
     - no
     - no
   * - on the grid, cancel = 0
     - ``in << 2``
     - no
     - no
   * - off the grid, or first after the timer was idle
     - ``in << 2``
     - no
     - no

The configuration fields in this table are those of the frame's own copy
(see `Configuration image`_).

Configuration ring
------------------

The ring has a 297-bit shift stage on ``ring_clk`` and an update stage on
``clk``. At a rising ``ring_clk`` edge with ``ring_shift`` high the shift
stage moves one place toward bit 0, ``ring_in`` enters bit 296 and
``ring_out`` shows bit 0. An image therefore goes in bit 0 first, and the
previous content comes out in the same order while it does. The shift stage
keeps its content after an update, so shifting 297 bits reads back the active
image.

A rising ``ring_clk`` edge with ``ring_update`` high and ``ring_shift`` low
requests an update. The request crosses to ``clk`` and copies the whole
shift stage into the update stage at one ``clk`` edge, 3 edges after that
``ring_clk`` edge, or 4 if the first ``clk`` edge misses the request. The
datapath reads the update stage only at timer period starts, as the
specification's section *Configuration* describes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Value
   * - shift
     - ``ring_shift`` high at a rising ``ring_clk`` edge
   * - update request
     - ``ring_update`` high and ``ring_shift`` low at a rising ``ring_clk``
       edge
   * - load into the update stage
     - at most 4 ``clk`` edges after the request edge, which is 29.1 ns and
       within the same ``ring_clk`` period
   * - shift stage held still
     - the master must not shift within 4 ``clk`` periods after the request
       edge, so at the functional rates any later ``ring_clk`` edge may
       shift
   * - whole image
     - 297 ``ring_clk`` cycles, 11.9 us at 25 MHz
   * - ``ring_rst_n`` low
     - at least 4 ``ring_clk`` cycles and 4 ``clk`` cycles
   * - first useful edge after ``ring_rst_n``
     - the third rising ``ring_clk`` edge after the release, or the fourth
       if the release misses an edge

Configuration image
~~~~~~~~~~~~~~~~~~~

Every field resets to zero with ``ring_rst_n``, which is pass-through with
all NCO bases at zero. ``rst_n`` does not change the image. ``L`` is the
edge at which the update stage loads, and ``G`` the first timer period start
after ``L`` (an update that loads at a period start edge waits for the next
one).

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 42 28

   * - Bits
     - Field
     - Reset
     - Meaning
     - Applies to
   * - 0
     - cancel
     - 0
     - subtract the tone sum on frames on the grid
     - the frame captured at the period start after ``G``
   * - 1
     - adapt
     - 0
     - write weight updates (with cancel = 1)
     - as cancel
   * - 2
     - loop
     - 0
     - step the frequency loop (on updating frames)
     - as cancel
   * - 6:3
     - step
     - 0
     - ``mu = 2**-step``, the gradient is rounded by ``9 + step`` bits
     - as cancel
   * - 10:7
     - leak
     - 0
     - leakage shift of the weight, 0 for none
     - as cancel
   * - 16:11
     - kp
     - 0
     - proportional shift of the PI step, 0 to 63
     - as cancel
   * - 22:17
     - ki
     - 0
     - integral shift of the PI step, 0 to 63
     - as cancel
   * - 40:23
     - map
     - 0
     - NCO tone of tone slot ``k`` in bits ``23+3k+2:23+3k``, slots 0 to 5.
       Slots from ``T`` upward are unused (bits 40:35 with two lanes); from
       release 1.3.1, bits 38:35 are the hold field below with two lanes,
       and bits 40:39 stay unused.
     - as cancel, with references made under the new map
   * - 38:35
     - hold (release 1.3.1, two lanes only)
     - 0
     - bit ``35+k`` set holds the loop step of tone slot ``k``, ``k`` = 0
       to 3: the slot's loop sum is formed, but neither the integral nor
       the trim of its tone is written (*Loop hold (release 1.3.1)*)
     - as cancel
   * - 296:41
     - base
     - 0
     - base increment of NCO tone ``t`` in bits ``41+32t+31:41+32t``, in
       units of the ``clk`` frequency over 2**32: 137.5 MHz / 2**32, and
       162.5 MHz / 2**32 in release 1.4
     - from ``G``, the increment changes in cycle ``G + 1``

Test access port
----------------

The TAP is the state machine of IEEE 1149.1 with 16 states, clocked by
``tck`` and steered by ``tms``, as the laboratory guide "Система граничного
сканування" describes in section 3.3. It has an instruction register, the
bypass register and the identification register of section 3.2 of that
guide, and instructions of our own with codes outside those of the
standard's instructions (section 3.5 of the guide): ``MBIST`` and, from
release 1.1, ``NCOTRIM``. The TAP has no boundary register.

The edges follow the standard behaviour described in the article
"Регистры и команды граничного сканирования" (JTAG.TEST, second article of
the series on boundary-scan basics), introductory remarks 1 to 4. Capture
happens at the rising edge that leaves Capture-IR or Capture-DR, ``tdi``
shifts in at every rising edge that leaves Shift-IR or Shift-DR, and the
register's bit 0 goes out on ``tdo`` at the falling edge. Update happens at
the falling edge in Update-IR or Update-DR.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - ``tck`` edge
   * - state change
     - rising
   * - capture into the selected register
     - rising edge that leaves Capture-IR or Capture-DR
   * - ``tdi`` into the selected register
     - every rising edge that leaves Shift-IR or Shift-DR
   * - ``tdo`` shows bit 0 of the selected register
     - every falling edge in Shift-IR or Shift-DR
   * - ``tdo`` is 0
     - every falling edge outside Shift-IR and Shift-DR
   * - ``tdo_en`` rises
     - first falling edge in Shift-IR or Shift-DR
   * - ``tdo_en`` falls
     - falling edge in Exit1-IR or Exit1-DR
   * - instruction loads
     - falling edge in Update-IR
   * - ``IDCODE`` selected
     - falling edge in Test-Logic-Reset, and at once while ``trst_n`` is
       low
   * - BIST run request loads
     - falling edge in Update-DR with ``MBIST`` selected
   * - trim request and tone select load (release 1.1)
     - falling edge in Update-DR with ``NCOTRIM`` selected, when no request
       is in flight

``tdo`` and ``tdo_en`` are valid at most 25 ns after the falling edge, in
time for the next rising edge. ``trst_n`` low puts the TAP in
Test-Logic-Reset, selects ``IDCODE`` and clears ``tdo`` and ``tdo_en``
directly, without a synchronizer. The TAP then follows ``tms`` from the first
rising ``tck`` edge after the release. Five rising edges with ``tms`` high
reach Test-Logic-Reset from any state as well.

The instruction register has 4 bits, shifts in bit 0 first and captures
``0101``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 54

   * - Instruction
     - Code
     - Data register
     - Capture value
   * - ``IDCODE``
     - 0001
     - 32 bits
     - ``0x1A5C0001`` in release 1.0, ``0x2A5C0001`` in release 1.1,
       ``0x3A5C0001`` in release 1.2, ``0x4A5C0001`` in release 1.3,
       ``0x5A5C0001`` in release 1.3.1, ``0x6A5C0001`` in release 1.4;
       ``0x1A5C1001`` in ALWAR-SCC-SP 1.0
   * - ``MBIST``
     - 1000
     - 15 bits
     - see `BIST register`_
   * - ``NCOTRIM`` (release 1.1)
     - 1001
     - 36 bits
     - see `Trim register`_
   * - ``BYPASS``
     - 1111
     - 1 bit
     - 0
   * - every other code
     -
     - 1 bit
     - 0, as ``BYPASS``

In release 1.0 code 1001 is one of the other codes and acts as ``BYPASS``.
The identification code has the layout of the standard: version in bits
31:28, part number ``0xA5C0`` in bits 27:12, manufacturer field 0 and a 1 in
bit 0. Release 1.1 raises the version from 1 to 2. From release 1.3 on the
version field is drawn in metal: each bit comes from a pair of tie cells,
so that a metal-only change can raise it (specification, *Spare cells and
the metal-programmable version (release 1.3)*).

ALWAR-SCC-SP, the derivative with single-port weight SRAMs, is a part of
its own: its part number is ``0xA5C1``, in the RTL, and its versions count
again from 1, drawn by the same tie pairs. ALWAR-SCC-SP 1.0 reads
``0x1A5C1001``; a host tells the two parts apart by bits 27:12, and the
derivative's version 1 from release 1.0's by the same field.

Every data register shifts toward bit 0, with ``tdi`` entering its top bit
and ``tdo`` showing bit 0.

BIST register
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Name
     - Capture value and use
   * - 0
     - run
     - captures 0. At Update-DR the shifted bit loads the run request, and
       a run starts where the request rises from 0 to 1.
   * - 1
     - done
     - 1 when a run has finished since the last start or ``rst_n``
   * - 2
     - fail_any
     - OR of ``fail[11:0]``
   * - 14:3
     - fail[11:0]
     - ``fail[c]`` in bit ``c + 3`` is 1 when a read of the macro of
       channel ``c`` returned a wrong word during the run

The register captures ``{fail[11:0], fail_any, done, 0}`` while the ``done``
flag, synchronized into ``tck`` by two stages, is high, and 15 zeros while it
is low. The result is thus all zeros during a run, after ``rst_n`` and before
the first run. Bits 14:1 that are shifted in are ignored. A host starts a run
by shifting a 1 into bit 0, reads the result while shifting zeros in, which
also lowers the request, and starts again by shifting a 1 once more.
``trst_n`` clears the request, which never starts a run.

A start raises a BIST request in ``clk`` at the third rising ``clk`` edge
after the falling ``tck`` edge of Update-DR, or the fourth if the first edge
misses it. The frame port then refuses frames, and the run waits until the
datapath is idle and the weight clear after ``rst_n`` has finished. The
controller takes the idle datapath at edge ``i``, the latest of ``q + 1``,
the last accepted frame's capture edge + 49 and, after ``rst_n``,
``e0 + 260``, where ``q`` is the ``clk`` edge at which the BIST request
rises.
``done`` rises at edge ``i + 2566``, 18.7 us later (15.8 us at release 1.4's
162.5 MHz), and the TAP sees it two or
three ``tck`` edges after that. The specification's section *Memory BIST*
gives the sequence.

Trim register
~~~~~~~~~~~~~

Release 1.1 adds ``NCOTRIM``, which reads the present ``trim[t]`` of one NCO
tone while the frequency loop runs (specification, section *Frequency
loop*). The host names the tone at one Update-DR, the block copies that
tone's trim in ``clk`` into a snapshot register, and a later Capture-DR reads
the copy. A trim of zero is a real value, so the register carries a valid
flag and the tone of the word as well.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Name
     - Capture value and use
   * - 2:0
     - tone
     - captures the tone of the word. At Update-DR the shifted bits name
       the tone of the next request.
   * - 3
     - valid
     - 1 when bits 35:4 hold the trim of that tone, copied after the last
       accepted request. Ignored when shifted in.
   * - 35:4
     - trim
     - ``trim[t]``, two's complement, in the units of ``base`` (137.5 MHz /
       2**32, 162.5 MHz / 2**32 in release 1.4). Ignored when shifted in.

The register captures ``{trim, 1, tone}`` when a word is ready and 36 zeros
otherwise. A word is ready when a request has been accepted since
``trst_n``, its acknowledge has come back, and ``rst_n`` did not meet it as
given below.

Requests and acknowledge
^^^^^^^^^^^^^^^^^^^^^^^^

A request is in flight from the falling edge ``u`` of the Update-DR that
raised it until the acknowledge has passed the two-stage synchronizer in
``tck``. At an Update-DR with ``NCOTRIM`` selected and no request in flight,
bits 2:0 of the register load the tone select and a new request starts. At
an Update-DR while a request is in flight nothing changes: the tone select
and the request keep their values, and the host learns of it from the next
capture. An Update-DR without any bits shifted requests the tone that the
capture left in bits 2:0.

The request is a toggle that crosses into ``clk`` through a two-stage
synchronizer. The snapshot register loads ``trim[t]`` and ``t`` at edge
``c``, the third rising ``clk`` edge after ``u``, or the fourth if the first
edge misses it. It takes the value that the tone held before that edge, so a
loop step that writes the same tone at edge ``c`` is seen at the next read.
The acknowledge toggles at edge ``c + 1`` and crosses back into ``tck``
through a two-stage synchronizer. The request is no longer in flight from
the second rising ``tck`` edge after ``c + 1``, and a Capture-DR whose rising
edge comes after that edge captures the word.

At the functional rates (``tck`` at most 20 MHz, ``clk`` at 137.5 MHz),
``c + 1`` comes at most 36.4 ns after ``u``, so the word is ready at the
fourth rising ``tck`` edge after ``u``. A scan that goes from Update-DR
through Select-DR-Scan straight to Capture-DR captures at the third edge,
which may come before the acknowledge: it may read the word or 36 zeros.
One cycle in Run-Test/Idle between Update-DR and Select-DR-Scan always
reads the word.

Host procedure
^^^^^^^^^^^^^^

1. Load ``NCOTRIM`` into the instruction register.
2. Scan 36 bits with the tone ``t`` in bits 2:0. Update-DR starts the
   request.
3. Stay in Run-Test/Idle for at least one rising ``tck`` edge.
4. Scan 36 bits. The capture gives the word of step 2; bits 2:0 shifted in
   name the tone of the next request, so a sweep of all eight tones takes
   nine scans.
5. If a capture reads valid = 0, go on with step 3 and scan again with the
   same tone. A host takes a word only where valid is 1 and bits 2:0 name
   the tone that it asked for.

Resets
^^^^^^

``trst_n`` clears the request, the acknowledge synchronizer and the flag
that a request was accepted, so a capture after ``trst_n`` reads 36 zeros
until a new request has come back. It does not clear the tone select, which
``clk`` may be sampling at that moment. Where a request was outstanding, the
cleared toggle is one more request of the same tone, which the ``clk`` side
answers within 36.4 ns, inside the minimum ``trst_n`` length.

A scan load leaves the ``clk`` half in any state while the TAP, which is
not scanned, keeps its own, so a capture after a scan test may show a word
marked valid that no request produced. After a scan test the host
restores the block as the shift protocol gives (*ALWAR-SCC integration
notes*, section *Scan chains*) before it reads trims.

``rst_n`` clears ``trim`` (and ``I``) over the spread of the datapath's
reset tree, so a snapshot taken while it asserts may hold a partly cleared
word. The block marks every snapshot whose acknowledge edge ``c + 1`` falls
between the assertion of ``rst_n`` and edge ``e0 + 2`` as not valid, and
the capture reads 36 zeros; the host then requests again. A word whose
acknowledge came before the assertion stays valid through the reset, since
it is a value that the tone held. ``rst_n`` does not reach the request, the
tone select or the acknowledge, so no request is lost or doubled.

Outcomes where requests meet
----------------------------

These outcomes are normative, and the testbench checks them. ``b`` is a
frame's capture edge, ``G`` a timer period start and ``e0`` the first edge
at which the reset synchronizer samples ``rst_n`` high.

Frames and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - frame while ``rst_n`` is low
     - dropped
   * - frame from ``e0`` to ``e0 + 259``, during the weight clear
     - dropped, so a frame at ``e0 + 259`` gives no output
   * - first frame from ``e0 + 260`` on
     - accepted, starts the timer, output ``in << 2``, no update. The
       update stage's image goes into the write bank, and the frame 24
       edges later is the first that can be cancelled.
   * - frame less than 24 edges after the last accepted one
     - dropped, and the timer and the NCO phases go on unchanged
   * - missing frames
     - the timer starts its periods and swaps the banks as usual, and the
       phase follows time. The next frame on the grid is cancelled and
       updates normally.
   * - frame off the grid
     - accepted and output ``in << 2``, without weight update or loop
       step. Its capture edge becomes a period start, the banks keep their
       roles, and a frame 24 edges later is on the grid.
   * - frame while a BIST run is requested or active
     - dropped
   * - first frame after a BIST run
     - accepted, starts the timer, output ``in << 2``, no update, as after
       ``rst_n``. The weights are zero.
   * - ``rst_n`` asserted in mid-traffic
     - frames whose output edge is at or after the assertion give no
       output. ``out_valid``, ``out_i`` and ``out_q`` clear at once and
       read zero until the next output. An output due within three edges
       before the assertion may or may not appear.
   * - ``ring_rst_n`` in mid-traffic
     - frames are accepted and output as before. The period start after the
       update stage clears takes the zero image, the frame captured there
       still uses its older bank, and the frames from one period later on
       are ``in << 2``.
   * - frame in the first cycle after ``ring_rst_n`` is released
     - accepted or dropped as any other frame, since the frame port does
       not depend on the ring
   * - ``trst_n`` at any time
     - no effect on frames, the configuration or a BIST run
   * - TAP access in the first ``tck`` cycle after ``trst_n`` is released
     - the TAP acts on ``tms`` from the first rising edge after the release

Configuration and ring
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - update stage loads at edge ``L``, first period start ``G > L``
     - ``base`` from ``G``. The other fields and the map apply to the frame
       captured at the period start after ``G``. If that frame is off the
       grid it is output ``in << 2`` anyway, and the image applies from the
       next period start.
   * - update stage loads at a period start edge
     - taken at the next period start
   * - update while frames are in flight
     - each frame keeps the copy it took at its capture edge up to its last
       write-back and loop step
   * - tone-map change
     - applies whole to one frame, to its references, weight addresses and
       loop steps. A tone that moves to another slot keeps its weights and
       its reference phase, and frame n's loop steps reach it in frame n+2
       whatever slot frame n+2 gives it. In releases 1.0 to 1.3.1 they
       reach it in frame n+3 where it moves two or more slots down.
   * - one NCO tone named in two slots
     - both slots read the same old word, the higher slot's write-back
       stays, and the loop steps the tone twice in slot order. Both steps
       reach both slots in the frame after next; in releases 1.0 to 1.3.1
       a slot two or more below the stepping one gets that step a frame
       later.
   * - gain-state change of a channel
     - the frame uses the new state's weights at once, and the old state's
       words stay unchanged
   * - ``ring_update`` and ``ring_shift`` high at one edge
     - the shift happens and the update is ignored
   * - updates at consecutive ``ring_clk`` edges
     - each one loads the update stage
   * - update while ``rst_n`` is low
     - completes whole, since ``rst_n`` does not reach the ring
   * - update meeting ``ring_rst_n``
     - completes before the clear or is lost, and the update stage ends at
       zero. Its bits never mix.
   * - shift or update at the first two ``ring_clk`` edges after
       ``ring_rst_n`` rises
     - ignored, the shift stage stays zero
   * - shift within 4 ``clk`` periods after an update request
     - not allowed. The bits that change may load either value.

Memory and BIST
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - read and write of one weight word
     - never in one cycle. The next frame reads a word at least 5 cycles
       after its write-back (specification, section *Schedule*).
   * - weight clear and a lane's write
     - cannot meet, since no frame is accepted during the clear. The clear
       has priority in the wrapper.
   * - BIST start during traffic
     - frames up to the edge at which the request rises are accepted and
       output normally, and later ones are dropped. The run starts once
       those frames have drained, as given in `BIST register`_, and leaves
       every weight zero.
   * - BIST start during the weight clear
     - the run waits for the clear to finish
   * - BIST start while ``rst_n`` is low
     - ignored, and so is a start whose request would rise in ``clk`` (the
       third ``clk`` edge after the falling ``tck`` edge of Update-DR)
       before edge ``e0 + 2``. A later one waits for the weight clear.
   * - second start while a run is requested or active
     - ignored, and the first run completes
   * - start after a run
     - a new run. ``done`` falls one ``clk`` edge after the request, and
       ``fail`` keeps the last result until the new one loads.
   * - end of a run
     - ``done`` rises, ``fail`` loads and the frame port opens at one edge.
       A frame at the next edge is accepted as the first after a reset.
   * - ``rst_n`` during a run
     - the run stops through its quiet exit within five edges, ``done``
       reads 0 and ``fail`` keeps its old value without showing it. The
       run does not resume, and the weight clear follows the release.
       ``rst_n`` clears ``done`` at the third ``clk`` edge after its
       assertion (the fourth if the assertion misses one). A run that ends
       before that edge shows ``done``, with its result, until then.
   * - MBIST capture while ``done`` is low
     - 15 zeros
   * - MBIST capture after a run
     - ``{fail[11:0], fail_any, 1, 0}``, the same at every read until the
       next start or ``rst_n``
   * - Update-DR with ``MBIST`` and no bits shifted since Capture-DR
     - the request loads the captured 0, so no run starts
   * - Update-DR with bit 0 set while the request is already high
     - no run starts; the request must fall first
   * - ``trst_n`` during a run
     - the TAP resets, the request falls and the run goes on. The
       synchronized ``done`` is valid again two ``tck`` edges after the
       release.
   * - ``trst_n`` before the falling edge of Update-DR
     - no start
   * - ``trst_n`` within one ``clk`` period after that falling edge
     - the start may be lost. The run request crosses into ``clk`` as a
       level, so a ``trst_n`` that clears it before the first ``clk`` edge
       samples it leaves no start and no ``done``.

Trim readback (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u`` is the falling ``tck`` edge of the Update-DR that starts a request and
``c`` the ``clk`` edge at which its snapshot loads, as in `Trim register`_.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - capture at the fourth rising ``tck`` edge after ``u`` or later
     - ``{trim[t], 1, t}``, with ``trim[t]`` as it stood before edge ``c``
   * - capture straight after Update-DR (third rising edge after ``u``)
     - ``{trim[t], 1, t}`` or 36 zeros
   * - loop step of tone ``t`` at edge ``c``
     - the old trim. A step at an earlier edge is in the word.
   * - trim of zero (after ``rst_n``, or with loop = 0 from the start)
     - ``{0, 1, t}``
   * - Update-DR while a request is in flight
     - ignored. The request in flight completes with its own tone. At the
       functional rates no Update-DR can come while a request is in flight;
       with a slower ``clk`` one can.
   * - Capture-DR before any request since ``trst_n``
     - 36 zeros
   * - ``rst_n`` asserted after ``c + 1``
     - the word stays valid, with the value from before the reset
   * - ``c + 1`` from the assertion of ``rst_n`` up to edge ``e0 + 2``
     - 36 zeros at every capture until a new request. The edge at which
       the assertion reaches the block may go either way.
   * - request during ``rst_n``
     - accepted. Its snapshot is not valid if ``c + 1`` falls up to edge
       ``e0 + 2``, and valid with the cleared trim (0) after that.
   * - ``trst_n`` with a request in flight
     - the capture reads 36 zeros until a new request after the release
       has come back. The next request after the release reads its own
       tone.
   * - ``trst_n`` at any time
     - no effect on the trims, the loop, frames or a BIST run
   * - ``NCOTRIM`` reads during a BIST run or in the ``bist`` mode
     - the trims hold, since no frame steps the loop, and reads return
       them

Loop hold (release 1.3.1)
-------------------------

With two lanes the map's slots 4 and 5 name no tone, and release 1.3.1
takes four of their bits as the hold field (bits 38:35 of the image,
`Configuration image`_); with three lanes bits 40:23 stay the map and
there is no hold. The field travels through the ring, the update stage and
the frame copies like every other field, and reads back through the ring
as written. Release 1.3.1 reads bits that release 1.3 left unused: an
image written for release 1.3 with ones in map slots 4 or 5 holds the loop
of those tone slots here, so such images must clear bits 38:35. The IDCODE
of release 1.3.1 is ``0x5A5C0001``.

The hold is a field of the frame's copy, like loop, kp and ki. A frame's
loop step of slot ``k`` loads its loop sum at edge ``b + 34 + k`` and writes
the integral and trim at ``b + 36 + k``; with the slot's hold set in the
frame's copy, nothing is written at ``b + 36 + k`` and the next step does
not take the held step's integral by forwarding, since there is none. The
weights of a held slot keep updating, so the slot keeps cancelling at its
held trim. The hold matters only where the frame steps the loop (on the
grid, cancel = 1, adapt = 1, loop = 1).

What the hold does where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - hold set or cleared, update stage loads at ``L``
     - acts from the frame captured at the period start after ``G``, the
       same frame as the other fields. Frames captured before it, the frame
       captured at ``G`` among them, step or hold by their own copies up to
       their last loop step.
   * - hold loaded together with a new map
     - both apply to the same frame: bit ``35+k`` holds slot ``k`` of the
       new map, whichever tone it names. The frames between ``L`` and that
       frame step under the old map and the old hold. A firmware that moves
       a held tone to another slot moves its hold bit in the same image.
   * - hold set while a frame is in flight
     - no effect on that frame, which keeps the copy it took at its
       capture edge; all slots of one frame use one copy, so no frame holds
       part of its slots by the old image and part by the new one
   * - one NCO tone named in two slots, one of them held
     - the tone steps once a frame, from the unheld slot; the held slot's
       loop sum is dropped. With both held the tone does not step.
   * - ``rst_n`` with a hold set
     - the image and its hold survive. The trims and integrals clear to
       zero, as without a hold; the first frame after the weight clear
       makes no step, and the frame 24 edges later is the first that steps
       or holds, with the hold of the image.
   * - update while ``rst_n`` is low
     - completes whole, the hold included, and acts as above after the
       release
   * - ``ring_rst_n`` with a hold set
     - the update stage clears, the hold with it. Frames that took the older
       copy still hold by it; from one period later on frames are
       ``in << 2`` and no frame steps, so the trims stay as they were until
       a new image with loop = 1 steps them again.
   * - ``NCOTRIM`` read of a held tone
     - the trim as the last unheld step left it, the same at every read
       while the hold lasts

Release 1.3.1 raises the IDCODE to ``0x5A5C0001`` (version 5), in the
metal connection of bit 0.

Release 1.4 (162.5 MHz)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps release 1.3.1's interface, cycle for cycle at the ports,
with ``clk`` at 162.5 MHz and its IDCODE at ``0x6A5C0001`` (version 6),
except for the loop steps that reach a tone in a lower slot one frame
sooner (`Configuration and ring`_).
The base increments and the trims count in units of 162.5 MHz / 2**32, and
BIST takes 15.8 us. With ``clk`` at 6.1538 ns, a new start's ``done`` falls
at the fourth ``clk`` edge after the falling ``tck`` edge of Update-DR, 18.5
to 24.6 ns later, or at the fifth when the request misses the first edge,
up to 30.8 ns later. The next rising ``tck`` edge comes 25 ns after the
falling one, so an MBIST capture two ``tck`` periods after a start reads 15
zeros, the case of a capture while ``done`` is low, unless the request takes
the later edge and the fall lands after that ``tck`` edge; then it reads the
old result, as at 137.5 MHz.

ALWAR-SCC-SP 1.0
~~~~~~~~~~~~~~~~

ALWAR-SCC-SP 1.0 keeps release 1.3.1's interface, cycle for cycle at the
ports, at 137.5 MHz, with release 1.4's loop steps (`Configuration and
ring`_) and its IDCODE at ``0x1A5C1001`` (part ``0xA5C1``, version 1). Frames, the ring and its image, the hold field, ``NCOTRIM``,
``MBIST`` and its 15-bit register, the BIST run of 2,560 operations in
18.7 us and the outcomes where requests meet are release 1.3.1's. The weights
now live in single-port macros, which the schedule never asks for a read
and a write in one cycle (specification, *ALWAR-SCC-SP 1.0 (single-port
derivative)*); nothing of that shows at the ports.
