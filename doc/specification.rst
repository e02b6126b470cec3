ALWAR-SCC specification
=======================

ALWAR-SCC removes clock-plan spurs from the twelve channels of the receiver.
Every 24 cycles of the 137.5 MHz main clock it takes one frame of twelve
14-bit I/Q samples, each with a 5-bit gain state, subtracts a synthesized sum
of tones from every sample and returns twelve 16-bit cancelled samples. Each
tone is a complex LMS weight times a reference taken from a shared bank of
eight NCO tones. A tone map in the configuration names the NCO tones that the
channels cancel, four per channel in the two-lane design that we build.

The weights are kept in twelve two-port SRAMs, one per channel, addressed by
gain state and NCO tone. A gain-state change therefore picks up the weights
that were learned for that state, and a tone that the map moves to another
slot keeps its own. Two LMS lanes serve six channels each and handle one
channel-tone weight per cycle. A lane reads the weight, multiplies it by the
reference, subtracts the products from the channel's sample to form the error,
and writes the updated weight back to the word it came from.

A frequency loop sums the rotation of each tone's weights over all twelve
channels and trims the tone's NCO increment with a PI step, so the references
follow a spur whose frequency is not exactly known. Frame n's summed error
steers the references of frame n+2. The NCO phases advance every cycle, and a
free-running 24-cycle frame timer decides when references are made, so the
phase follows time whether frames arrive on time, early, late or not at all.
Two reference banks alternate by timer period, so one frame's references are
built while the frame before it still uses its own.

A configuration ring on its own 25 MHz clock loads a 297-bit image that takes
effect whole at a timer period start. A 1149.1 test access port on a 20 MHz
clock reads an IDCODE and starts a memory BIST that runs March C- on all
twelve SRAMs at speed.

The block is one flat level, ``alwar_scc``, on IHP SG13G2. This specification
is the reference for the RTL, the bit-exact reference model in ``model/`` and
the testbench. The ports, the configuration image, the TAP and the outcome
wherever two requests meet are given in the *interface specification*.

Sizes and terms
---------------

``LANES`` is the one sizing parameter. It may be 2 or 3, and we build 2. The
first trial synthesis at the slow corner gave about 45,800 cells (6,800 of
them registers) with two lanes and 59,200 with three. A lane is about 12,300
cells, and a third lane with the wider tone slots that come with it adds about
13,400. Two lanes are nearer the estimate of 32,000 instances, and
both sizes stay under the specification's limit of 64,000 cells. The flow's
own synthesis, which keeps every register, counted 48,642 cells with two
lanes and 62,247 with three (run r01 in ``runs/``).

=============  =====================================  ===========  ===========
Symbol         Meaning                                LANES = 2    LANES = 3
=============  =====================================  ===========  ===========
``T``          tone slots per channel, ``2 * LANES``  4            6
``C``          channels per lane, ``12 / LANES``      6            4
``s``          slot of a frame, ``s = j*T + k``       0 to 23      0 to 23
``j``          channel slot within a lane             0 to 5       0 to 3
``k``          tone slot                              0 to 3       0 to 5
``t``          NCO tone                               0 to 7       0 to 7
``l``          lane                                   0 to 1       0 to 2
=============  =====================================  ===========  ===========

Lane ``l`` serves the adjacent channels ``l*C`` to ``l*C + C - 1``, and
channel slot ``j`` of lane ``l`` is channel ``l*C + j``. A frame has 24 slots.
In slot ``s`` every lane works on its channel slot ``j = s / T`` and on tone
slot ``k = s % T``, so all lanes work on the same tone slot in the same cycle
and the loop can add their rotations at once. The NCO bank always runs all
eight NCO tones, and the tone map names the NCO tone ``map[k]`` of each tone
slot.

Cycles are counted in rising edges of ``clk``. "Edge ``c``" is a rising edge
and "cycle ``c``" the period that follows it, so a register loaded at edge
``c`` shows its new value in cycle ``c``. Within a frame, edge 0 is the edge
that captures the frame in the input register (its capture edge). ``G``
denotes the start edge of a timer period, and ``e0`` the first edge at which
the reset synchronizer samples ``rst_n`` high after a reset.

Number formats
--------------

All values are two's complement. ``rnd(v, n)`` is ``(v + 2**(n-1)) >> n``
with an arithmetic shift (round half up). ``sat16`` and ``sat32`` clamp to the
signed 16-bit and 32-bit range, and ``>>>`` is an arithmetic shift that keeps
the full width of its operand.

==================  =======  ===============================================
Quantity            Bits     Definition
==================  =======  ===============================================
sample ``x``        14 + 14  ``in_i``/``in_q`` of one channel
reference ``r``     10 + 10  ``c + j*s``, cosine and sine, in -511 to 511
weight ``w``        16 + 16  ``wi + j*wq``, SRAM word ``{wi, wq}``
product ``y``       26 + 26  ``yi = wi*c - wq*s``, ``yq = wi*s + wq*c``
tone sum ``S``      29 + 29  sum of ``y`` over the ``T`` tone slots
error ``e``         16 + 16  output sample, see `Tone synthesis and weight
                             update`_
gradient ``g``      26 + 26  ``gi = ei*c + eq*s``, ``gq = eq*c - ei*s``
rotation ``rho``    42       ``eq*yi - ei*yq``
loop sum ``R``      46       sum of ``rho`` over the twelve channels
phase ``phi``       32       unsigned, one turn is ``2**32``
increment ``inc``   32       unsigned, phase step per ``clk`` cycle
trim                32       signed
integral ``I``      32       signed
==================  =======  ===============================================

A weight of 4 cancels a tone of one input LSB at a reference of 512, since
``rnd(4 * 512, 9) = 4 = 1 << 2``. A full-scale spur of 8191 therefore needs a
weight of about 32,764, which the 16-bit weight just holds. The output keeps
two fractional bits of the input, so a sample that passes uncancelled comes
out as ``x << 2``. One LSB of the increment is 137.5 MHz / 2**32 = 0.032 Hz.

Tone synthesis and weight update
--------------------------------

For one channel with sample ``x``, weights ``w_k`` and references ``r_k``
(``k`` = 0 to ``T - 1``) of one frame:

.. code-block:: text

   y_k   = w_k * r_k                                      complex, exact
   S     = sum over k of y_k
   e     = sat16((x << 2) - rnd(S, 9))                    per part, if the frame is cancelled
   e     = x << 2                                         otherwise
   g_k   = e * conj(r_k)
   w_k'  = sat16(w_k - leak_term(w_k) + rnd(g_k, 9 + step))   per part
   leak_term(v) = 0 if leak = 0, else v >>> leak
   rho_k = Im(e * conj(y_k)) = eq*yi_k - ei*yq_k

A frame is cancelled when it is on the timer's grid and its configuration has
cancel = 1 (see `Frame timer`_). It updates, which means that ``w_k'`` is
written back and the loop is stepped, when it is cancelled and adapt = 1 as
well. ``w_k'`` goes back to the word that ``w_k`` came from.

The rotation ``rho_k`` is the weight step ``mu * Im(e * conj(r_k) *
conj(w_k))`` with ``mu = 2**-step``, scaled by ``2**(9 + step)``. The lane
forms it as ``Im(g_k * conj(w_k)) = gq*wi - gi*wq``, which equals
``Im(e * conj(y_k))`` exactly in integers because ``y_k = w_k * r_k``. This
way the lane needs the weight and the gradient at the update but not the
product. Leakage and the rounding of ``w_k'`` are left out of ``rho_k``.

Frequency loop
--------------

For each tone slot ``k`` of an updating frame with loop = 1, the loop sums
``rho_k`` over all lanes and channel slots into ``R_k`` (46 bits, exact) and
runs a PI step on the NCO tone ``t = map[k]`` that the frame used:

.. code-block:: text

   I[t]    <= sat32(I[t] + sat32(R_k >>> ki))
   trim[t] <= sat32(sat32(R_k >>> kp) + sat32(I[t] + sat32(R_k >>> ki)))

``kp``, ``ki``, loop and the map are the frame's own configuration copy. The
steps of one frame run in tone-slot order, one cycle apart. A tone named in
two slots is stepped twice, and the second step uses the ``I[t]`` that the
first one wrote. ``I`` and ``trim`` are cleared by ``rst_n`` and hold while
no frame steps them.

The loop's sign gives negative feedback with positive shifts. An NCO that runs
fast makes the weights of its tone turn clockwise frame by frame. ``rho`` is
then negative, ``R`` is negative and the trim lowers the increment.

Loop delay
~~~~~~~~~~

The requirement is that frame n's summed error steers the references of frame
n+2 at the latest, in whichever slots frame n+2's map names the stepped
tones. The table follows tone slot ``k`` of the last channel slot
(``j = C - 1``, slot ``s = 24 - T + k``) of frame n, captured on the grid at
edge 0, through every register to tone slot ``k'`` of frame n+2. Up to the
trim the edges hold for both values of ``LANES``, since ``C * T = 24``.

=================================================  ===========  ==========
Register                                           Unit         Edge
=================================================  ===========  ==========
Input register, frame n                            frame input  0
Slot select                                        sequencer    s
Read request                                       lane         s + 1
Address at the SRAM pins                           wrapper      s + 2
SRAM read                                          macro        s + 3
Read-capture register, product reference           wrapper,     s + 4
                                                   buffer
Lane input registers                               lane         s + 5
Product ``y``                                      lane         s + 6
Running tone sum                                   lane         s + 7
Gradient reference                                 buffer       29 + k
Error of the last channel slot                     lane         30
Lane's gradient reference                          lane         30 + k
Gradient ``g`` and leaked weight                   lane         31 + k
``rnd(g)``, halves of ``rho``                      lane         32 + k
Write-back request and ``rho`` to the loop         lane         33 + k
Loop sum ``R_k``                                   loop         34 + k
Shifted PI terms                                   loop         35 + k
``I[t]`` and ``trim[t]``                           loop         36 + k
Increment ``inc[t]`` with the new trim             NCO          37 + k
Increment after the last step (slot ``T - 1``)     NCO          36 + T
Phase of slot ``k'`` for frame n+2 (cycle)         NCO          36 + T + k'
Projection register                                NCO          37 + T + k'
CORDIC stages 1 to 6                               CORDIC       38 + T + k'
                                                                to
                                                                43 + T + k'
CORDIC output register                             CORDIC       44 + T + k'
Reference in the write bank                        buffer       45 + T + k'
Input register, frame n+2                          frame input  48
Product reference of slot ``k'``, frame n+2        buffer       52 + k'
=================================================  ===========  ==========

Every slot of frame n+2 is sampled after the last step of frame n has
reached the increments, so a tone carries frame n's steps in every slot that
names it, whether the map moves it or names it twice. The projection
multiplies the new increment. The slack lies on the reference side: the
reference reaches its bank at edge ``45 + T + k'``, and frame n+2 reads it
for its product reference at edge ``52 + k'``, so the bank could be written
as late as edge ``51 + k'``. That is two cycles with two lanes and none with
three. The trim side has none, since a trim of slot ``T - 1`` one edge later
would change the increment after slot 0's sample. If ``g`` registers were
added between the rotation sums and the trim and ``b`` on the reference
path, the phase sample would move ``g`` cycles later, and the design would
still close the loop in time while ``g + b <= 6 - T``. Frame n+1 cannot see
frame n's trim, because its references were sampled in cycles
``12 + T + k``, before frame n's first step.

NCO timebase and CORDIC
-----------------------

Each NCO tone ``t`` has a phase accumulator that advances every ``clk``
cycle, so its phase follows time whatever frames arrive:

.. code-block:: text

   phi[t] at c+1 = phi[t] at c + inc[t] at c          mod 2**32
   inc[t] at c+1 = base[t] at c + trim[t] at c         mod 2**32

``base[t]`` is the active base increment, which the sequencer latches from the
configuration at every period start. Both registers are cleared by ``rst_n``
and hold at zero until the first accepted frame after the reset. From that
frame's capture edge ``G0`` they run, so ``phi`` and ``inc`` are zero in
cycle ``G0`` and ``inc`` takes ``base`` in cycle ``G0 + 1``. Nothing but
``rst_n`` stops them again, and a BIST run does not.

The reference of tone slot ``k`` for the frame at the next grid point
``G + 24`` is made from the registers of tone ``t = map[k]`` in cycle
``G + 12 + T + k``, where ``map`` is the tone map of the write bank. The
frame captured at ``G - 24`` makes its loop steps at edges ``G + 12`` to
``G + 11 + T``, so the first sample, in cycle ``G + 12 + T``, already reads
the increment that the last of them gave. The phase is carried forward to
the grid point:

.. code-block:: text

   p = phi[t] + (12 - T - k) * inc[t]    mod 2**32, both in cycle G + 12 + T + k

``p`` is the phase that tone ``t`` reaches at edge ``G + 24`` if its
increment does not change. A tone thus gets the same reference phase in
whichever slot the map puts it, and the weights it learned stay valid when it
moves. The projection register loads ``p[31:16]`` at edge ``G + 13 + T + k``,
and the CORDIC returns the reference seven cycles later, in cycle
``G + 20 + T + k``.

The CORDIC turns the 16-bit phase ``a0 = p[31:16]`` into cosine and sine:

.. code-block:: text

   a  = a0 + 8192                          16 bits, mod 2**16
   q  = a[15:14]                           quadrant
   z  = a[13:0] - 8192                     signed, one turn is 2**16
   x  = 9930, y = 0                        16-bit signed
   for i in 0 .. 11:
       d = +1 if z >= 0 else -1
       x, y, z = x - d*(y >>> i), y + d*(x >>> i), z - d*atan[i]
   cr = clamp(rnd(x, 5), -511, 511), sr = clamp(rnd(y, 5), -511, 511)
   (c, s) = (cr, sr), (-sr, cr), (-cr, -sr), (sr, -cr)   for q = 0, 1, 2, 3

``atan[i] = round(2**16 * atan(2**-i) / (2*pi))``, which is 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10 and 5. All shifts are arithmetic, and the
three updates of one iteration use the values from before it. The start value
9930 times the CORDIC gain of 1.6468 is 16,352, which rounds to 511 after the
shift by 5. The clamp never acts, and the RTL leaves it out. Over all 65,536
phases the result lies within 0.88 LSB of ``511 * cos`` and ``511 * sin``.

Frame timer
-----------

The NCO timebase is a free-running 24-cycle frame timer, not the count of
accepted frames. After ``rst_n`` and during a BIST run the timer is idle. The
first accepted frame starts it, and its capture edge is a period start. The
timer then starts a new period every 24 cycles whether or not a frame comes.

A frame is accepted at edge ``b`` when ``in_valid`` is sampled high there,
the weight clear after ``rst_n`` has finished, no BIST run was requested or
active in cycle ``b - 1``, and ``b`` is at least 24 edges after the last
accepted frame. Any other frame is dropped and gives no output.

An accepted frame whose capture edge is a period start of the running timer
is on the grid. Any other accepted frame is off the grid. A frame off the grid
realigns the timer, so that its capture edge becomes a period start and the
grid moves with it. The first frame after the timer was idle counts as off
the grid.

Only frames on the grid with cancel = 1 are cancelled. A frame off the grid
is output uncancelled (``out = in << 2``), without weight update or loop
step. Its references were built for the grid point, and a late frame
cancelled with them would leave a fast tone worse than uncancelled. A frame
seven cycles late meets a 10 MHz spur with references 183 degrees off, and in
the model cancelling it raised the spur by 6.1 dB.

Reference buffer
----------------

The reference buffer has two banks. In each timer period one bank is written
(the write bank) while the frame captured at the period's start edge reads
the other (its read bank). A bank holds a reference for every tone slot and
the frame configuration, tone map included, under which those references
were made.

At every period start that the timer makes itself, with or without a frame,
the banks swap roles. At a realignment and at a start from idle they keep
them. The frame that realigns then reads the bank that the cut period was
reading, and the new period writes the bank that the cut period was writing.
At every period start the write bank takes the frame configuration and tone
map from the update stage of the configuration ring. The reference of slot
``k`` arrives at edge ``G + 21 + T + k``, early in the next period, and
always before the frame captured at ``G + 24`` reads it at edge
``G + 28 + k``; it carries its bank as a tag, so the swap at ``G + 24`` does
not redirect it. A reference that the cut period wrote late is overwritten
before any frame reads it.

A frame copies the configuration of its read bank at its capture edge, into
one of two copies chosen by frame parity, and uses that copy until its last
write-back and loop step. The weight address of slot ``k`` and the loop step
take the NCO tone from the copied map. The lanes read each slot's reference
from the frame's bank twice, once for the product and once more for the
gradient, instead of carrying it down the lane. A read bank is rewritten no
sooner than ``45 + T`` cycles after its frame's capture edge (period start
plus 24, plus ``21 + T`` for the first reference), while the frame's last
read of it is in cycle 33 with three lanes, so the two reads see the same
value.

Before the first frame after ``rst_n`` both banks hold zeros, which is
cancel = 0 with zero references. After a BIST run they keep their contents.

Configuration
-------------

The configuration image has 297 bits, listed field by field in the interface
specification (section *Configuration image*). The ring shifts it in on
``ring_clk`` and then copies it into an update stage on ``clk``, all bits at
one edge. The update stage is read at period starts only:

- An update stage loaded at edge ``L`` is taken by the first period start
  ``G`` after ``L``. An update that loads at a period start edge is seen at
  the next one.
- ``base`` applies from ``G``, so the increments change from cycle ``G + 1``.
- The frame fields and the tone map go into the write bank at ``G``. The
  frame captured at the following period start uses them, together with
  references made under the new map and base.

The whole image thus applies at once to one frame, and no frame ever mixes
two images. ``ring_rst_n`` clears the update stage to zero. The period start
after the clear takes the zero image, the frame captured at that period start
still uses its older bank, and the frame one period later is the first
pass-through frame. ``rst_n`` does not reach the ring or the update stage, so
the configuration survives it.

Schedule
--------

The sequencer selects slot ``s`` at edge ``s`` of a frame and the read issues
in cycle ``s + 1``. The table gives the edge at which each register of the
slot pipeline loads, for a frame captured at edge 0.

==============  ===========================================================
Edge            Register
==============  ===========================================================
0               input register (clock gated), frame configuration copy
s               slot select in the sequencer
s + 1           read request ``rd_en`` with the address ``{gain_j, map[k]}``,
                and at ``k = 0`` the lane's copy of ``x_j``
s + 2           address at the SRAM pins
s + 3           SRAM read
s + 4           wrapper's read-capture register, product reference
s + 5           lane input registers
s + 6           product ``y``
s + 7           running tone sum, and at ``k = T - 1`` the error ``e_j``
                (edge ``j*T + T + 6``, 30 for the last channel slot)
s + T + 5       gradient reference
s + T + 6       lane's gradient reference register
s + T + 7       gradient ``g`` and leaked weight
s + T + 8       ``rnd(g, 9 + step)`` and the two halves of ``rho``
s + T + 9       write-back request (saturated word) and ``rho`` to the loop
s + T + 10      write address and data at the SRAM pins
s + T + 11      SRAM write
31              output register (clock gated), ``out_valid`` for that cycle
34 + k          loop sum of tone slot ``k``
35 + k          shifted PI terms
36 + k          ``I`` and ``trim``
==============  ===========================================================

A lane copies a channel's sample from the input register at that channel's
first slot, at edge 21 at the latest with two lanes, before the next frame
can overwrite it at edge 24. The errors of a lane's earlier channel slots
wait in staging registers, and the output register loads all twelve channels
at edge 31.

The timer's own events repeat every period, with ``G`` the period start:

==============  ===========================================================
Edge or cycle   Event
==============  ===========================================================
edge G          banks swap (on the grid), write bank takes the frame
                configuration and map, ``base`` becomes active
cycle G+12+T+k  phase of tone ``map[k]`` sampled
edge G+13+T+k   projection register
cycle G+20+T+k  CORDIC result
edge G+21+T+k   reference of slot ``k`` in the write bank
edge G+24       next period start
==============  ===========================================================

A weight is read at edge ``s + 3`` and written back at edge ``s + T + 11``.
The last write of channel slot ``j`` in a frame is at ``j*T + 2*T + 10`` and
the next frame's first read of it at ``j*T + 27``, which is 9 cycles later
with two lanes and 5 with three. The next frame therefore always reads the
updated weight, and a read and a write never meet on one word in one cycle.
Within a frame, every read of a channel comes before its first write, so two
slots that name the same tone both read the old word, and the later slot's
write-back is the one that stays.

Memory use
----------

Each channel has one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 by 136.97 um,
every signal pin on one long edge). Port A reads and port B writes. Bit masks
are tied to all ones and ``A_DLY`` and ``B_DLY`` to 1, as the datasheet
requires, and the unused enables and data inputs are tied to 0.

=========  ===============  ===============================================
Field      Bits             Contents
=========  ===============  ===============================================
address    7:3              gain state of the channel in the frame
address    2:0              NCO tone ``t`` of the slot
word       31:16            ``wi``
word       15:0             ``wq``
=========  ===============  ===============================================

All 8 NCO tones of all 32 gain states have a word, so a remapped tone and a
gain state that comes back keep what they learned. In an updating frame each
macro is read ``T`` times and written ``T`` times.

Weight clear
~~~~~~~~~~~~

After ``rst_n`` is released the sequencer writes zeros to all 256 words of
every macro through the functional write port, one word per cycle. Its write
requests come in cycles ``e0 + 2`` to ``e0 + 257``. Each wrapper registers
the request once more before its write registers, because one sequencer
register could not reach all twelve wrappers down the SRAM column in a
cycle, so the last word is written at edge ``e0 + 260``. The clear has
priority over a lane's write in the wrapper. Frames are accepted from edge
``e0 + 260``, and the first read of an accepted frame reaches the array
three edges later.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- with solid data on all twelve macros at once, one
operation per cycle, reading through port A's BIST pins and writing through
port B's. Its six elements are w0 in any order, r0 w1 upward, r1 w0 upward,
r0 w1 downward, r1 w0 downward and r0 in any order, which makes
``256 + 4 * 512 + 256 = 2560`` operations and leaves every word at zero. Each wrapper compares every read with the
expected value three edges after the read request, beside its read-capture
register, and keeps a sticky fail flag. The macro's own BIST pins and
``*_BIST_EN`` carry the run, so the functional path has no extra multiplexer.

The datasheet allows no read or write in the cycle before and the cycle after
``*_BIST_EN`` changes, because that pin also switches the macro's clock. A
BIST start therefore stops frame acceptance and waits for the datapath to
drain. ``datapath_idle`` rises 48 cycles after the last capture, which covers
the last SRAM write at edge 40 and the last loop step at edge 41 with three
lanes. The controller then switches with a quiet cycle on each side of every
``*_BIST_EN`` edge. With ``i`` the first edge at which the controller samples
``datapath_idle`` high:

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - State
     - Edges at the controller
     - BIST_EN
     - Activity
   * - REQUEST
     - before ``i``
     - 0
     - fail flags cleared, frames refused, waits for ``datapath_idle``
   * - ENTER_QUIET
     - ``i``
     - 0
     - every enable low
   * - ENTER_ENABLE
     - ``i + 1``
     - 1
     - every enable low
   * - RUN
     - ``i + 2`` to ``i + 2561``
     - 1
     - one March operation per cycle
   * - LEAVE_ENABLE
     - ``i + 2562``
     - 1
     - every enable low
   * - LEAVE_QUIET
     - ``i + 2563``
     - 0
     - every enable low
   * - DRAIN, RESULT
     - ``i + 2564``, ``i + 2565``
     - 0
     - the last compares reach the fail flags
   * - IDLE
     - ``i + 2566``
     - 0
     - ``done`` rises, ``fail`` loads, ``bist_active`` falls

The wrappers' BIST pin registers follow one edge later. They have no reset,
so ``rst_n`` can never drop ``*_BIST_EN`` out of turn. The controller sees
``rst_n`` through its own synchronizer, which passes both assertion and
release, and a reset during a run leaves through ABORT_ENABLE, ABORT_QUIET
and IDLE, five edges after ``rst_n`` falls, with ``done`` low. While the run
is requested or active the frame timer is idle. A period start due at edge
``q``, where the request rises, still happens, with its swap and base, and a
frame at ``q`` is accepted as usual; from ``q + 1`` until the run ends the
timer is idle. After the run the first frame
starts the timer again as after a reset. The weights are zero then, and the
reference banks keep their contents. ``fail`` is held until the next result,
so it is stable whenever ``done`` is high.

SRAM timing
~~~~~~~~~~~

The macro's clock-to-output at the slow corner is 5.21 ns (falling) to 5.32
ns (rising) by its datasheet. With the 7.2727 ns period, 3% setup uncertainty
(0.218 ns) and a 5% late derate, the read leaves
``7.2727 - 0.2182 - 1.05 * 5.32 = 1.47 ns`` for the wire to the first
register and its setup. That fits a register beside the pins and nothing
more, so the wrapper's read-capture register sits next to ``A_DOUT`` and
loads every cycle with no select in front of it. The lane takes the word from
that register one cycle later.

Release 1.4 derives these budgets again at 6.1538 ns (*Speed grade
(release 1.4)*). We clock every macro at least 0.35 ns before its wrapper
registers. This adds
0.35 ns to the read, which then has 1.82 ns, and it covers most of the
macro's input hold. The address hold in the macro's slow-corner Liberty
tables grows with the slew of its clock, to about 1.1 ns at a 0.35 ns slew,
and with a common clock we would need delay cells on most of the roughly 100
driven inputs of every macro. The wrapper registers that drive the pins lose
the same 0.35 ns of setup, which they can spare because they sit beside the
pins. The clock tree has to build this skew, and hold at every corner is
checked after it.

Clocking
--------

=============  ====================  ==================================
Clock          Period                Relation
=============  ====================  ==================================
``clk``        7.2727 ns (137.5      main, 40 ns in the ``shift`` mode;
               MHz)                  6.1538 ns (162.5 MHz) in release
                                     1.4
``ring_clk``   40 ns (25 MHz)        asynchronous to ``clk``
``tck``        50 ns (20 MHz)        asynchronous to ``clk``
=============  ====================  ==================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5%
OCV derates early and late. Setup and hold close at the slow corner (1.08 V,
125 C), and hold also at the fast corner (1.32 V). Above the leaf buffers,
every clock net uses double width and double spacing on Metal3 to Metal5.

The trees are built of ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``, the
plain buffers of drive 4 and up at the slow corner, with a ``buf_16`` root,
and the tree builder is given the trunk rule's wire resistance, half that
of a default wire on Metal3 to Metal5. ``clk`` enters at the north edge over
the centre of its sinks. Each macro's four clock pins hang on a ``buf_8`` at
the pins, and a pair's two drivers on a ``buf_16`` tap at the deepest level
of the tree that gives both macros a lead of 0.45 ns over their wrapper
registers at the slow corner, so that the lead stays above the 0.35 ns that
*SRAM timing* asks for after routing. The taps may add at most 0.03 ns to
the registers' skew. In run r07 the ``clk`` registers see 1.52 to 1.80 ns of
insertion at the slow corner and 0.72 to 0.97 ns at the fast corner, and
the macros lead their wrapper registers by 0.41 to 0.67 ns at the slow
corner (the project's clock report, on the routed layout).

Three clock gates, each a kit ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, switch the input register (open at a capture), the output register
(open at edge 31) and the update stage of the ring (open for one load). The
kit's Liberty marks the cell ``dont_use``, so synthesis keeps our instances
but adds none. Release 1.2 adds 74 more at the units' enables (*Clock
gating (release 1.2)*).

Every signal that crosses between clocks goes through one of the crossings
below. The constraints bound each crossing path to one ``clk`` period with
the clock latencies left out and drop its hold check.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Method
   * - ring update request
     - ``ring_clk`` to ``clk``
     - toggle flag, two-stage synchronizer, edge detect
   * - shift stage into the update stage
     - ``ring_clk`` to ``clk``
     - held still by the protocol, loaded at one ``clk`` edge
   * - ``ring_rst_n``
     - port to both domains
     - two-stage synchronizer in each domain, synchronous assertion and
       release
   * - ``rst_n`` to the datapath
     - port to ``clk``
     - asynchronous assertion, release after two edges
   * - ``rst_n`` to the BIST controller
     - port to ``clk``
     - two-stage synchronizer, synchronous assertion and release
   * - BIST run request
     - ``tck`` to ``clk``
     - level, two-stage synchronizer, rising-edge detect
   * - BIST ``done``
     - ``clk`` to ``tck``
     - two-stage synchronizer
   * - BIST ``fail``
     - ``clk`` to ``tck``
     - held while ``done`` is high, captured only while the synchronized
       ``done`` is high
   * - ``trst_n``
     - port to ``tck``
     - asynchronous, no synchronizer
   * - trim request (release 1.1)
     - ``tck`` to ``clk``
     - toggle, two-stage synchronizer, compared with the request seen
   * - trim tone select (release 1.1)
     - ``tck`` to ``clk``
     - held still while a request is in flight, loaded at the edge where
       the synchronized request differs from the request seen
   * - trim acknowledge (release 1.1)
     - ``clk`` to ``tck``
     - toggle, two-stage synchronizer
   * - trim word, its tone and ``good`` (release 1.1)
     - ``clk`` to ``tck``
     - held still while no request is in flight, captured only then

Resets
------

Each clock domain has its own active-low reset. The table gives what each
does alone. ``test_mode`` bypasses the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Reset
     - Effect alone
     - Minimum length
   * - ``rst_n``
     - Clears the frame timer, the NCO bank, ``I`` and ``trim``, the
       reference banks, the frames in flight, ``out_valid`` and the output
       register at once. After release it clears every weight word. It
       aborts a BIST run through the quiet exit and clears ``done``, but
       keeps ``fail``. The ring, the update stage and the TAP are untouched.
     - 8 ``clk`` cycles
   * - ``ring_rst_n``
     - Clears the shift stage, the update request and the update stage to
       zero, each at one edge of its own clock. The datapath takes the zero
       image at the next period start.
     - 4 ``ring_clk`` cycles and 4 ``clk`` cycles
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and clears
       ``tdo``, ``tdo_en`` and the ``done`` synchronizer, without a
       synchronizer. A BIST run goes on. In release 1.1 it also clears the
       trim request, its acknowledge synchronizer and the word flag, but
       not the tone select.
     - one ``tck`` period

The minimum lengths follow from what each reset has to clear, counted from
any start state:

- ``rst_n`` reaches the BIST controller through two stages, which take two
  edges (three if the assertion just misses one). The longest way out of any
  controller state is then RUN, ABORT_ENABLE, ABORT_QUIET and IDLE, three
  more edges, and the wrappers' pins follow one edge later, so ``BIST_EN`` is
  low at every macro within six edges. The macro also needs its quiet cycle
  after that edge. Eight cycles keep this whole exit inside the reset, ahead
  of the weight clear, whose first write reaches the pins at ``e0 + 4``.
- ``ring_rst_n`` passes a two-stage synchronizer in each domain, and the
  synchronous clear acts at the third edge, or the fourth if the assertion
  misses one. On the ``ring_clk`` side this clears the request flag, and the
  ``clk`` side must then see the cleared flag through its request
  synchronizer before its own release, two ``clk`` edges after the port
  rises. Four cycles of each clock cover both, which is 160 ns at the
  functional rates.
- ``trst_n`` clears every TAP register that it reaches asynchronously and
  nothing behind it has to drain, so one ``tck`` period is enough.

``rst_n`` is released through a two-stage synchronizer, so the datapath
leaves reset at edge ``e0 + 1``. It does not reset the update stage or its
strobe path, so an update that lands during ``rst_n`` completes whole. A run
starts only where the BIST run request rises, so a ``trst_n``, which lowers
the request, can never look like a start on the ``clk`` side.

Modes
-----

=========  ================================  ==================================
Mode       Clocks                            Case analysis
=========  ================================  ==================================
func       ``clk`` 7.2727, ``ring_clk`` 40,  ``scan_en`` 0, ``test_mode`` 0,
           ``tck`` 50                        every ``*_BIST_EN`` pin 0
shift      ``clk`` 40, ``ring_clk`` 40,      ``scan_en`` 1, ``test_mode`` 1
           ``tck`` 50
bist       ``clk`` 7.2727, ``ring_clk`` 40,  ``scan_en`` 0, ``test_mode`` 0,
           ``tck`` 50                        every ``*_BIST_EN`` pin 1
=========  ================================  ==================================

``test_mode`` bypasses the reset synchronizers, opens the clock gates and
holds all four enable pins of every macro low. In release 1.2 it opens
release 1.0's three gates, and ``scan_en`` opens the 74 that release 1.2
adds. Scan has nine chains, eight on
``clk`` and one on ``ring_clk``, stitched by location in the layout so that no
chain crosses a clock. The TAP is not scanned. The RTL ties ``scan_out`` low,
and the chains exist only in the netlist after scan insertion.

Floorplan
---------

The outline is the block's boundary in the chip floorplan, so the die, not
the core, is a rectangle of 1.6 to 1 (height over width) with its long edge
west. The core stands inside it with margins of about 45 um on every side
for the supply ring and the pins, and its size follows from the starting
utilization of 53%, counted as standard cells plus macros over the core. The
twelve macros take ``12 * 702.83 * 136.97 = 1.155 mm2``. With an estimate of
0.6 mm2 of cells, the core is ``(0.6 + 1.155) / 0.53 = 3.31 mm2``. These are
estimates. The frozen RTL synthesizes to 0.752 mm2 of cells, 1.907 mm2 with
the macros, so the core must be 3.598 mm2. A die of width ``w`` and height
``1.6 w`` with the margins gives ``(w - 90.24) * (1.6 w - 92.28) = 3.598
mm2``, or ``w`` near 1574 um. The floorplan script solves this, steps the
width by 2.4 um (on which both the sites and the height fall on the grid)
and keeps the step nearest 53%: a die of 1574.40 by 2519.04 um (3,965,977
um2, exactly 1.6 to 1) and a core of 1484.16 by 2426.76 um (3092 sites, 642
rows) at 52.95%, with the core's lower left corner at (45.12, 46.20) um
(run r07).

The macros stand in one column along the east edge, centred in height, with
channel 0 at the north end. Pairs face each other, the upper macro in R0 and
the lower in MX, so both pin edges face a 90 um channel between them that
holds both wrappers' registers (fenced there). The backs of neighbouring pairs
stand 10 um apart under a placement blockage, and every macro keeps a 5 um
halo. The column is ``12 * 136.97 + 6 * 90 + 5 * 10 = 2234 um`` high and
fits the 2427 um core with 193 um to spare. The channels were 80 um wide
until run r07, where the mouth of the middle channel came 20 tracks short
of the planned routing capacity once the clock tree and its hold buffers
changed; at 90 um every channel routes with room (run r07). The column is
703 um wide, about half the core width, which
leaves the western half to the logic.

The west edge carries all frame pins, 397 inputs (``in_valid``, ``in_i``,
``in_q``, ``in_gain``) and 385 outputs (``out_valid``, ``out_i``,
``out_q``), 782 pins on Metal3, spread over the height of the macro column,
2.86 um apart on average. ``in_valid`` and ``out_valid`` come first at the north end,
and then channels 0 to 11 from north to south, each channel's input, gain
and output bits grouped (65 pins a channel). A channel's group is then about
as high as a macro pair's share of the column, 182 um, so each channel
stands level with its macro. The north edge carries the 34 pins of the
clocks, resets, ring, TAP and scan on Metal2, in the order of the pin-order
file at a 10 um pitch. The group stands where ``clk`` is nearest the centre
of its sinks, since the clock tree starts at its pin: the first placement
finds that centre, and the group moves there before the placements that
follow (run r07: ``clk`` at x = 556.80 um, 6.8 um from the sinks' centre).

.. code-block:: text

             north: 2 supply pins per rail, and the pin group of clk,
                    rst_n, ring, TAP and scan, with clk over its sinks
      +--------------------------------------------------------------+
      | frame  ring, TAP, BIST,        |                             |
    W | regs   frame sequencer         | [ SRAM ch 0   R0, pins down]|  E
      | ch 0                           |   wrappers of ch 0 and 1    |
      |  ...         lane 0            | [ SRAM ch 1   MX, pins up  ]|
      | ch 5                           |   (pairs repeat to ch 11)   |  2 supply
      |        NCO, CORDIC, reference  |                             |  pins
      | ch 6   buffer, frequency loop  |                             |  per rail
      |  ...         lane 1            |                             |
      | ch 11                          | [ SRAM ch 11 ]              |
      +--------------------------------------------------------------+
                  south: 2 supply pins per rail

Each register that a west pin loads or that drives a west pin is fixed by
script in a 40 um band along the west edge, level with its pin (781
registers, the farthest 17.9 um from its pin's height in run r07), so that the
port budgets of 2.9 and 3.3 ns are spent outside the block. The lanes sit
between them and the macro column, each level with its own channel group,
and the NCO, CORDIC, reference buffer and frequency loop sit at mid-height,
so that the cross-lane sums and the reference broadcast travel at most half
the core height. Left to itself, the placer packed the ring, the NCO and the
frequency loop into the north and put lane 0 below them, away from its
channels. So after the first placement each of these units moves as a whole
to its planned height, and the timing-driven placement starts from there.
The NCO and CORDIC centre at mid-height in two parts, the phase and
increment registers above the middle and the CORDIC's pipeline below it.
The ring, TAP, BIST controller and frame sequencer sit near the north edge,
where their pins are. The macros, their wrapper registers and the frame
registers are fixed; the placer puts the rest by their connections, and the
placed-design check holds each unit's register centre to its planned
height. Run r07 records each unit's bounding box, with a picture of the
placement coloured by unit. Signals stay on Metal1 to Metal5, with the
router's wiring on Metal2 to Metal5, and cross the macros, whose blockage
covers Metal1 to Metal4, only on Metal5.

Power
-----

The grid has Metal1 rails along the rows, TopMetal1 straps running north to
south, TopMetal2 straps running east to west and a TopMetal1 and TopMetal2
ring round the core. The TopMetal2 straps are 10 um wide in VDD and VSS
pairs 10 um apart at a 100 um pitch. The TopMetal1 straps are 6 um wide in
pairs 4 um apart at a 50 um pitch, the first pair 50 um inside the core, so
that the west band of frame registers is fed by the rails from the ring and
the first straps, and its pins' escape on Metal3 crosses no strap. The
pitch is half that of the first grid, because the current of a rail between
two straps grows with their distance, and a Metal1 rail next to a strap was
the grid's weakest item (run r05: 89% of the bar at the typical corner, at
(466, 1058) um, under the lanes). The via stacks from the straps down to the
rails have at most four cut columns, which keeps them narrow where they
cross the Metal2 to Metal4 tracks, and the first 160 um of each SRAM channel
has none: every wire between a pair's wrappers and the lanes leaves the
channel there, and the stacks under the straps took the tracks that global
routing came short of (328 tracks over the planned capacity in run r05, all
at the channel mouths). Over every macro, Metal5 stripes of 4 um at a 20 um
pitch cross the macro's Metal4 supply pins and tie them to TopMetal1. Each
rail has six TopMetal2 pins, two on each of the north, east and south edges,
near one and two thirds of the edge. The east pins end TopMetal2 straps, and
the north and south pins end TopMetal1 straps lifted to TopMetal2 at the
edge. The west edge has none, because the chip's bus channel runs there, so
the interface registers are fed over TopMetal2 from the east and over
TopMetal1 from the north and south. The sign-off configuration's feed
points are written from the final DEF's supply pins by
``checks/supply_sources.py``, which fails on a point that no longer matches
a pin.

Static drop is linear in current, so the requirement of 2% per rail at 1.25
times the peak workload's power is ``2% / 1.25 = 1.6%`` at the peak workload
as simulated, and the limit is set there. The electromigration bar is the
technology LEF's DC limit, derated to 50% for the mission profile (125 C
junction over 15 years), with every strap and via below 70% of that at 1.25
times the peak power. At the simulated peak this is
``0.5 * 0.7 / 1.25 = 0.28`` of the LEF's limit. Both are measured with the
workload's power at the fast corner (1.32 V, -40 C), where the supply
current is highest: the switching power grows with the square of the
supply, so its current grows with the supply, about 10% over the typical
corner's, while the leakage, higher at the slow corner, is a small share. The kit's process
specification rates the cut layers per via (section on maximum current
densities), and we read the LEF's cut values that way.

==================  ==================  ==========================
Layer               LEF DC limit        Bar at the simulated peak
==================  ==================  ==========================
Metal1              1 mA/um             0.28 mA/um
Metal2 to Metal5    2 mA/um             0.56 mA/um
Via1 to Via4        0.4 mA per cut      0.112 mA per cut
TopVia1             1.4 mA per cut      0.392 mA per cut
TopMetal1           15 mA/um            4.2 mA/um
TopVia2             10 mA per cut       2.8 mA per cut
TopMetal2           16 mA/um            4.48 mA/um
==================  ==================  ==========================

A TopMetal2 line wider than 5 um keeps 5 um from any parallel line that runs
beside it for more than 50 um (the kit's rule TM2.bR). This holds for the
straps and the ring, whose pairs stand 10 um and 6 um apart; the supply pins
on the north and south edges stand 4 um apart but run only 8 um side by
side. The grid script checks it.

Peak workload and the workload run
----------------------------------

The peak workload has all channels at full scale and every tone active, just
after a gain-state change on every channel at the largest step (between gain
states 0 and 31), with every lane reading and writing its weight SRAM in
every cycle. The testbench's sustained workload run realizes it, measures throughput, latency and tones per channel at the
ports, and gives the activity for the power analysis. Its conditions, with
two lanes, are these:

- The configuration has step 3, leak 0, kp 22 and ki 25, with cancel,
  adapt and loop on from the first frame.
- The spurs are at 8.952, 26.855, 13.249 and 8.236 MHz on NCO tones 3, 0, 6
  and 1 (the map of slots 0 to 3), and the NCO bases are off by +150, -120,
  +100 and -200 Hz.
- Each channel is scaled to a peak of 8100 (14-bit full scale is 8191) and
  carries a uniform random signal of plus or minus 0.1 of the largest spur.
- Every channel's gain state alternates between 0 and 31 every frame, with
  neighbouring channels in opposite states.
- The run has 560 frames, one every 24 cycles.
- Suppression is measured over the last 128 frames as the ratio of the
  input's and the output's complex correlation with each spur, the output
  scaled by 1/4.

Since every channel changes its gain state in every frame, every frame of
the run comes just after a change, and every lane reads and writes in every
cycle. A tone counts toward the tones per channel when every channel
suppresses it by 20 dB or more. The spur frequencies are spaced evenly modulo
half the frame rate, which keeps them apart at the rate at which each gain
state's weights update.

===========================  ==================  ===========================
Figure                       Limit               Model
===========================  ==================  ===========================
frame interval               24 cycles at most   24
latency                      36 cycles at most   31
tones per channel            4 at least          4
worst channel, slots 0 to 3  20 dB               45.8, 45.8, 42.9, 42.7 dB
===========================  ==================  ===========================

Trim readback (release 1.1)
---------------------------

Release 1.0 gives the chip no view of the frequency loop: the ring reads back
only the image that was written, and the TAP reads the IDCODE and the BIST
result. A loop that drifts, for example under the aliasing that *Known
limitations* describes, cannot be seen in the field. Release 1.1 adds a
private TAP instruction, ``NCOTRIM`` (code 1001), that reads the present
``trim[t]`` of a tone chosen by the host while the loop runs. The interface
specification, section *Trim register*, gives the register, the host's
procedure and the outcomes. Release 1.1 changes no port, SRAM or ring field,
and the IDCODE's version field goes from 1 to 2 (``0x2A5C0001``).

The readback has a ``tck`` half in the TAP and a ``clk`` half,
``trim_readback``, beside the trim registers:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Register
     - Clock
     - Use
   * - tone select (3 bits)
     - ``tck``
     - loaded at an accepted Update-DR, no reset
   * - request
     - ``tck``
     - toggles at an accepted Update-DR, cleared by ``trst_n``
   * - word flag
     - ``tck``
     - a request was accepted since ``trst_n``
   * - acknowledge synchronizer
     - ``tck``
     - two stages, cleared by ``trst_n``
   * - request synchronizer
     - ``clk``
     - two stages, no reset
   * - request seen
     - ``clk``
     - the synchronized request one edge later. Where they differ, the
       snapshot loads.
   * - snapshot (32 bits), tone (3 bits)
     - ``clk``
     - ``trim[t]`` and ``t`` from an 8-to-1 multiplexer on the trim bus,
       no reset
   * - clean
     - ``clk``
     - cleared by the datapath reset, 1 from the first edge after its
       release
   * - good
     - ``clk``
     - ``clean`` at the acknowledge edge
   * - acknowledge
     - ``clk``
     - the request seen, one edge later, no reset

A request is in flight while the request and the synchronized acknowledge
differ. The TAP accepts an Update-DR only when none is, so the tone select
has been still for at least one ``clk`` edge whenever the ``clk`` half
samples it, and the snapshot, its tone and ``good`` are still whenever the
TAP captures them. The TAP captures ``{snapshot, 1, tone}`` when the word
flag and ``good`` are set and no request is in flight, and 36 zeros
otherwise. The request synchronizer, request seen and acknowledge have no
reset, and the tone select none either, so neither ``rst_n`` nor ``trst_n``
can change the tone select or the snapshot under a capture. A simulation from unknown values settles them within four
``clk`` edges of the ``trst_n`` that clears the request.

Four cases shaped the design:

- A trim of zero is a real value after ``rst_n`` and with loop = 0, so the
  register has a valid flag and an echo of the tone rather than reading
  zeros for "no data".
- A scan that goes from Update-DR straight to Capture-DR can capture before
  the acknowledge has passed its two stages. The capture then reads 36
  zeros, and the host scans again. One cycle in Run-Test/Idle is enough at
  the functional rates.
- The datapath reset clears the trims over a spread below one ``clk``
  period (5.86 ns on the worst path in run r07). A snapshot taken in that
  window may be partly cleared, but ``clean`` is cleared by the same tree
  within that spread, so it is low at the acknowledge edge one period later
  and the word is marked not valid. ``clean`` is the one new load on the
  datapath reset. It sits on a leaf beside the loop, away from the branch
  of the output register's recovery path, and no synchronous clear could
  serve, since sampling the asserting reset is itself a crossing.
- The loop can step the tone being read at the snapshot edge. The snapshot
  takes the register's value before the edge, which the tone held, and the
  next read sees the step.

The request, the acknowledge, the tone select into the snapshot and the word
into the TAP are crossings of their own, listed under *Clocking*. The
snapshot's ``clk`` registers join the scan chains beside the loop, none at a
chain's end; the TAP half is not scanned, as in release 1.0. A scan load
therefore leaves the two halves out of step, and a word marked valid may
follow that no request produced, so after a scan test the host applies
``trst_n`` and ``rst_n`` before it reads trims. Before a scan test, one
``NCOTRIM`` scan loads the tone select, which is neither reset nor scanned,
so that a capture into the snapshot is known. The
multiplexer and the snapshot stand beside the trim registers and feed the
TAP, at the mouth of channels 0 and 1, with a 36-bit bus from the west,
away from the middle channel, where runs r05 and r07 ran short of tracks.
The change is placed as an ECO on the release 1.0 layout (*RTL freeze*).
The patch takes the cones of the new and changed registers from the
synthesis of release 1.1, 549 cells, adds 21 clock, reset and scan-enable
leaves and ties, and sweeps 123 gates of the old capture cones. The repair
after it adds 65 hold buffers, which the frame ports take most of, since
their budgets follow the registers' mean clock arrival (run r09).

Clock gating (release 1.2)
--------------------------

Release 1.1 draws 105.2 mW over the workload's frames at the fast corner in
the func mode, from 17,000 ns to the end of the run (run r11). That figure,
not the whole run's 97.9 mW, which averages in 16 us of reset, weight clear
and ring load, sets the grid's drop and current density and the chip's
thermal budget. Half of it is in registers: 52.4 mW in the 6,354 that no
gate holds, most of which keep their value for many cycles behind a
feedback multiplexer while their clock pins switch in every cycle (about
7 uW each, against 1.7 uW for a register behind one of release 1.0's three
gates). Release 1.2 takes that power back with clock gates. It is a new
layout of release 1.1's design that is the same block to the chip: the same
function and registers, ports, pins, pin order, outline and LEF pins, and
every target of this specification. Its target is power over the frames at
the fast corner of at most 85% of release 1.1's, 89.4 mW. The IDCODE's
version field moves to 3 (``0x3A5C0001``), since a new layout is a new mask
set; nothing else of the interface changes.

Gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~

The gates stand in the RTL, one ``clock_gate`` wrapper at each enable of a
unit, and each gated register keeps its ``if (enable)``. A gate opens where
its registers load, a little more where one gate serves several loads, or,
for the NCO increments, the lanes' configuration copy and the wrappers'
BIST group, only where a load would change a register: a register that
would load the value it holds loses nothing by a closed gate. So a gate
read as an enable changes nothing, and the proof of release 1.2's RTL
against release 1.1's pairs every register. No register is renamed; a
gate per element of an unpacked array would have renamed its registers,
so the partial sums and the integrals keep one gate each. The sets, their load rate in the workload's frames (edges at
which the enable is high in 24) and what they drew in release 1.1 over the
frames at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 16 7 9 44 11 13

   * - Unit
     - Gates
     - Registers
     - Sets, with their load rate in edges of 24
     - 1.1, mW
     - Saving, mW
   * - frequency loop
     - 12
     - 856
     - partial sums 184 at 20; loop sum 61 at 4; step 99 at 4; integral
       256 at 4; trim 256, a gate per tone, at 1 for tones 0, 1, 3 and 6
       and 0 for the others
     - 6.07
     - 4.59
   * - NCO bank and CORDIC
     - 4
     - 547
     - accumulators 256 at 24 while running; increments 256 at 4, where
       base plus trim differs from the increment; phase sample 20 at 4;
       CORDIC input 15 at 4
     - 5.20
     - 4.26
   * - weight wrappers
     - 36
     - 912
     - per channel: read address 8 at 4; write address and data 40 at 4
       and through the weight clear; BIST pins, compare pipeline, clear
       address and fail flag 28 where one of them or of their inputs is
       not zero, and from the reset to the weight clear's end, 0 in the
       frames
     - 6.29
     - 4.64
   * - lanes, two
     - 12
     - 540
     - sample hold 112 at 6; error 67 at 6; tone sums 120 at 24;
       write-back 173 at 24; configuration copy 44 where it changes, and
       from the reset to the weight clear's end, 0 in the frames; valid
       flags 24 at 0.02
     - 5.52
     - 4.57
   * - frame sequencer
     - 6
     - 302
     - period (run, base increments, frame flags) 262 at 1; clear 11 at 0;
       sample 8 at 5; spacing 6, timer 7 and select 8 at 24
     - 2.30
     - 1.77
   * - reference buffer
     - 2
     - 322
     - bank configuration and frame copies 162 at 1; references 160 at 4
     - 2.16
     - 1.61
   * - frame output
     - 1
     - 320
     - staging at 5
     - 1.85
     - 1.30
   * - BIST controller
     - 1
     - 12
     - fail flags 12, 0 in the workload
     - 0.09
     - 0.07
   * - all
     - 74
     - 3,811
     -
     - 29.49
     - 22.80

Release 1.0's three gates keep their sets: the input register (396
registers, 1 in 24), the output register (384, 1 in 24) and the ring's
update stage (297, 0 in the workload). With them 4,888 of the 7,433
registers stand behind a gate. The two registers beyond release 1.1's 7,431
are lane 1's configuration bits that release 1.1's synthesis dropped, since
nothing read them; the configuration gate's compare reads them now. Six
gates open in nearly every edge of the workload (the sequencer's spacing,
timer and select, the lanes' tone sums and write-back, the NCO's
accumulators) and save nothing there; they save where the block idles.

A register behind a gate still draws its clock pin's power at the edges
where the gate opens, and the buffers behind the gate switch only then. The
gates themselves draw about 3 uW each (run r11). We estimated the saving
before the layout from run r11's per-instance power, taking each newly
gated register at 1.7 uW, the mean of release 1.0's gated registers
(``checks/gating_savings.py``); sets that load in most cycles keep most of
their power, which that mean does not see, and the buffers behind the gates
save more. The sign-off's figures are in the README's *Targets and
results* and in the run records.

Not gated: the synchronizers and reset synchronizers, the TAP, the ring's
shift stage on ``ring_clk``, the trim readback (its loads follow the request
synchronizer), the BIST controller's march position, which has no reset, so
that a gate whose enable read it would never open on unknown values in a
four-state simulation (design review, G2), the wrappers' read capture next to ``A_DOUT`` (see *SRAM
timing*: it may take no multiplexer, and a gate would change what it holds
between reads, so the proof could no longer pair it), and the lanes' busy
datapath, which loads in nearly every cycle.

The gate cell
~~~~~~~~~~~~~

``sg13g2_slgcp_1`` is the kit's only integrated clock gate with a test
input. The kit's Liberty marks it ``dont_use``, which synthesis keeps for
its own choices: it keeps our instances and adds none. We tried its own
gating on release 1.1's RTL, which gave 21 gates for 122 bits and refused
1,302 bits as late or untimed, since the estimate misses the clock on the
``ring_rst_n`` paths; the gates therefore come from the RTL.

The cell has one drive strength. Driving the clock pins of a set directly,
it would break the 150 ps clock slew bar beyond a few registers in a small
box, and the Liberty's fanout limit of 8 binds it as every tree node. So
the tree builder hangs a buffer tree behind each gate with more than eight
registers, the gate's output net then drives buffers and falls under the
trunk rule, and the gate stands one to three buffer levels above its
registers: its clock arrives 0.4 to 1.0 ns before theirs at the slow
corner (the clock report lists each gate with its registers, load, output
slew and arrival). The clock-gating setup check at the gate, which the
timer takes from the cell's Liberty, counts from that earlier clock, so the
enable's budget is the period less that lead. Setup at the gate is checked
at the slow corner and hold at the fast one, in every mode, by the flow and
by the sign-off.

Test input, scan and modes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new gate's test input is ``scan_en``. In the shift mode every gated
register therefore shifts, and at a capture (``scan_en`` low, ``test_mode``
high) the gates work as in function: a register loads only where its
enable, computed from the scanned state, opens its gate. ``test_mode`` keeps
its release 1.0 roles: it opens the three gates of release 1.0, bypasses
the reset synchronizers and holds the SRAMs' enable pins low. The layout
hangs the gates' test inputs on the scan enable tree beside the flops'.

No enable reads a synchronizer stage or a crossing's endpoint, and no gated
register is a crossing's endpoint that the crossing table names. Where a
register has an asynchronous reset, the reset clears it with the gate
closed. Where it has a synchronous clear, the clear is part of its enable.
``ring_rst_n`` and ``trst_n`` reach no new gate.

BIST runs at speed through the gated wrapper registers. The write gate of
each wrapper opens for the weight clear and every write. The BIST pins,
the compare pipeline, the clear address and the fail flag share a gate
that opens wherever one of them or one of their inputs is not zero: the
BIST controller sends a busy flag, and the sequencer a clear flag, so that
the enable stays short behind the long wires down the column. The
sequencer's flag also holds from the reset to the end of the weight clear,
so that these registers, which have no reset, load known values then, as
they did on the free clock; the lanes' configuration gate reads it for the
same reason. The pin registers, ``*_BIST_EN`` among them, therefore load
exactly as in release 1.1 in every cycle, and the macros' rule of a quiet cycle on each side of a
``*_BIST_EN`` edge holds as it did; they still have no reset.

Layout
~~~~~~

Release 1.2 is a full layout of its own netlist on release 1.0's floorplan:
the outline, the SRAM column, the power grid and its feed points, and the
unit regions. The outline and every pin come from release 1.1's committed
LEF abstract, and no later stage moves a pin; the placed-design check
compares every pin with that abstract. With the pins in place from the
start, the first placement left the ring and the TAP near the middle (their
registers centred near 1,736 um in trials), below the north quarter where
their pins are, so they move there as a whole after the first placement, as
the lanes and the middle units move to theirs, and the sequencer, which
reads most of the ring's update stage, with them. The
datapath reset is a planned tree from its synchronizer's bypass
multiplexer, built like the scan enable tree (fanouts of 8, 8 and 4,
``buf_4``, ``buf_8`` and ``buf_16``) and held from the repairs: 2,146 loads
under 316 buffers in five levels, where release 1.0's repairs had strung 30
buffers over 5.31 ns. The readback multiplexer reads each trim register
through a buffer of its own beside it, so that its pins leave the trims'
path into the NCO increments, release 1.1's worst ``clk`` path. An SRAM tap
that adds more than 0.03 ns to the registers' skew climbs a level of the
tree, starting with the tap above the latest register.

Spare cells and the metal-programmable version (release 1.3)
------------------------------------------------------------

Releases 1.0 to 1.2 hold no spare cells, so a fix after masks would cost
every mask layer. Release 1.3 is the production base: release 1.2's design
with spare cells where a later fix can land and an IDCODE version field
drawn in metal, laid out anew on the same footprint, so that the next
release can be a change of metal and via masks alone. Its content is not
known yet, so the spares follow the rules below and not a particular
change. Release 1.3 keeps release 1.2's function, ports, pins, pin order
and outline, every target of this specification and release 1.2's power
goal (at most 89.4 mW over the frames at the fast corner). Its IDCODE is
``0x4A5C0001``.

Gate clusters
~~~~~~~~~~~~~

A cluster holds one each of ``sg13g2_inv_1``, ``sg13g2_buf_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1`` (AND-OR),
``sg13g2_o21ai_1`` (OR-AND), ``sg13g2_xor2_1`` and ``sg13g2_mux2_1``, side
by side in one row, 26.4 um wide and 99.8 um2 with its ties. Every spare
input is tied through the cluster's own tie cells, never to a rail, and
every output is open. The Liberty limits each output to a fanout of 8, so
the 17 inputs take three ties: a first ``sg13g2_tielo`` holds the inverter,
the buffer, the NOR2 and the OR-AND (7 inputs), a second the XOR2 and the
MUX2 (5), and an ``sg13g2_tiehi`` the NAND2 and the AND-OR (5).

Every point of the standard-cell area lies within 100 um of a cluster. A
square grid whose half diagonal is 100 um does that, so the grid's pitch is
at most 141.4 um: 11 columns and 18 lines spread evenly over the 1484.16 by
2426.76 um core, 134.9 by 134.8 um apart. Grid points on an SRAM or its
halo are dropped, a point less than 80 um west of the SRAM column moves to
80 um (the wires between the lanes and the channels run north there, and
a cluster in their way overflowed the global routes), and where a sample
of the cell area (20 um apart) still lies beyond 100 um, a cluster goes to
the farthest one, in the middle of its channel where that lies between two
SRAMs. Release 1.3 has 153 clusters, 128 on the grid and 25 added. Every
sample lies within 99.4 um of a cluster's planned point, and within 88.6
um of the nearest cell of a placed cluster; the first placement stops if
either exceeds 100 um.

Flop banks
~~~~~~~~~~

A bank holds eight ``sg13g2_sdfrbpq_1``, the scan flop with an asynchronous
reset that 6,862 of release 1.2's 7,433 registers use. Two banks make a
site, which holds one 16-bit register, and every point of the standard-cell
area, the channels' east ends included, lies within 850 um of a site. The
sites stand in one line along the SRAM column's west edge, 750 um apart at
most: a trial with banks inside the channels took the room of the wrapper
logic there, which overflowed the global routes. Four sites hold the reach
(every sample within 827.8 um), so release 1.3 has 8 banks and 64 spare
flops. Within 850 um a spare flop reaches any register's logic, but a
connection of that length has no buffer in a metal-only change and costs
about a nanosecond at the slow corner. The trial on this base (run r18)
took a flop 15 um from the register it replaced.

Each bank sits behind a clock gate of its own, ``sg13g2_slgcp_1``, whose
enable and test input both read ``scan_en``. A flop with a tied clock is
an unclocked register, which the flow's constraint-gap check and the
sign-off reject; behind the gate the bank is an ordinary load of the clock
tree. The gate's clock pin is a planned load of the ``clk`` tree under the
fanout limit (on a net of the tree builder's that also drives buffers),
and behind the gate the builder hangs the bank's eight flops on two
buffers of their own. The flops' resets are loads of the planned datapath
reset tree, their ``SCE`` pins loads of the scan enable tree, and the
gate's enable and test input join that tree as two loads beside the other
gates' test inputs: the scan stitch builds its leaves with them, eight
loads a leaf at most, so the enables add eight loads to the tree (the test
inputs were on it already) and no leaf goes over the fanout limit. The scan stitch takes the bank flops into the chains by
location, so the eight ``clk`` chains hold 892 or 893 flops each. Only
``D`` is tied: flops 0 to 3 on the first tie-low, flops 4 to 7 on the
second (4 loads each). In function and BIST ``scan_en`` is low and the
banks' clocks are off; in the shift mode ``scan_en`` opens the gates and
the chains shift through the banks; at a capture ``scan_en`` is low and
they load nothing.

The enable is not a tie. The first layout of release 1.3 (run r14) put it
on the bank's tie-low, which in silicon does the same, but the sign-off's
timer takes a gate whose enable is a constant 0 for constant 0 even where
``scan_en`` holds its test input at 1: it timed no path into or out of a
bank in the shift mode, and the scan inputs behind the bank flops counted
as unconstrained. With the enable on ``scan_en`` the timer follows the
gate, shut in func and bist and open in shift, and the sign-off times
every shift path into, through and out of the banks itself. A tie-high on
the enable would also be timed, but would run the banks' clocks in
function; a case analysis that holds a tied pin at the opposite value of
its driver would describe a circuit that is not there.

Area, placement and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func and bist constraints hold the bank flops' outputs at 0 by case
analysis, since their gates are shut there (``scan_en`` low) and the reset
cleared them; the scan inputs behind them then carry that constant and no
path is lost.

The spares take 19,695 um2: 15,268 um2 of clusters and 4,427 um2 of banks,
2.52% of the netlist's 780,437 um2 of standard cells, under the 3% bar. The
release 1.3 netlist fills the unchanged core to 53.74% at the floorplan,
and to 54.29% with the spares, beside this specification's 53%.

``flow/spares.tcl`` places the clusters and banks in the first placement,
before global placement, fixed (``FIRM``) and ``dont_touch``, and writes
the spare table, whose committed copy is ``flow/spares_1v3.tsv`` (cluster or
bank, cell, master, place, orientation). Their names start with
``spare_cluster_`` or ``spare_bank_``. No later step moves, resizes or
removes one: the placers and the legalizer keep fixed cells, the repairs
keep ``dont_touch`` cells, and the fill goes round them. Only the scan
stitch and the tree builder, which must join the banks' clock, reset and
scan pins, lift ``dont_touch`` from the spares for their own step and set
it again; a metal-only change does the same for the cells and nets whose
pins it moves, the scan enable tree's leaves among them. The placed-design check holds the placed layout to the committed
table (every cell by cluster, bank and place), and after routing a check
holds the final layout to it again and traces every connection: inputs on
their own ties, outputs open, bank gates on a ``clk`` leaf, each gate's
tree reaching its bank's eight flops and nothing else, resets and ``SCE``
on their trees, each bank gate's enable and test input on the scan enable
tree, each bank flop on a chain, and the version pairs. Each check fails on
damaged copies (a cluster missing; a spare removed, resized, left with a
floating input or no longer fixed; a bank gate's enable back on its
tie-low).

Layout
~~~~~~

Release 1.3 is a full layout of its own netlist under release 1.2's
settings and ``flow/settings_1v3.tcl``, whose defaults keep releases 1.0
to 1.2 as they are: the same floorplan, outline and pins. Besides the
spares, two settings differ.

- Channel mouths. Release 1.2's worst Metal1 rail, 80% of the
  current-density bar over the frames at the fast corner, stood at
  (1002.45, 1470.42) um, at the first rail via past a channel mouth, where
  the rails ran 200 um without a via (the stacks leave the first 160 um of
  every channel to the wires). The first full layout of release 1.3 put
  its worst rail at the same kind of place, (1004.61, 676.62) um in the
  mouth of SRAMs 8 and 9, at 85%, although the global placement held the
  mouths to 45% density. Release 1.3 keeps the middle column of rail via
  stacks in each mouth, which halves that stretch, and still thins the
  mouths; its worst rail then falls to 55% of the bar (run r14; 63% on
  the layout of run r17, at (604.89, 1576.26) um, away from the mouths),
  with no global-route overflow.
- Global routing reserve. The router keeps back less of the upright layers
  (Metal2 0.2 and Metal4 0.1 of their tracks, against 0.3 and 0.2): with
  the spares fixed, release 1.2's reserve left one or two tracks over near
  the column's west edge, where the rail via stacks take a third of the
  upright tracks, and trials without the spares overflowed there too.

Where the SRAM taps' climb leaves them over their skew bar, a search now
takes for each pair the tree level that gives the least skew, and release
1.3 judges each level on legal places: the legalizer's moves of the taps
and the SRAMs' drivers took a leaf 60 ps later in the first try of run
r17's layout, after the climb had passed. In run r17's layout the taps of
SRAMs 4 to 7 climbed to the root and the others stand 3 or 4 levels below
it; the taps take the registers' skew from 0.124 to 0.153 ns on the tree's
estimates, and the SRAMs lead their wrapper registers by 0.532 to 1.106 ns
at the slow corner after routing. The repairs after routing route again a
trunk that the router narrowed to the default width away from its pins
(one net in run r17's layout).

A change that uses one of the six clusters in a channel mouth draws its
current through up to 50 um of Metal1 rail, and must pass the grid's
current-density check again.

Version field
~~~~~~~~~~~~~

The IDCODE's version field (bits 31 to 28) comes from four
``version_bit`` wrappers in the TAP controller, one a bit. Each holds an
``sg13g2_tiehi`` and an ``sg13g2_tielo`` marked ``dont_touch`` in the RTL,
so synthesis keeps both and the capture logic reads the wrapper's output
net, never a folded constant; the parameter ``VALUE`` picks which of the
two drives it. The version is 4: bit 2 on its tie-high, bits 0, 1 and 3 on
their tie-lows. The first placement fixes each pair side by side and the
capture register of its bit beside it, so the capture logic stays close:
3.8 to 11.8 um from its pair in release 1.3, against the routed spare
check's bar of 15 um. A version change is one metal connection a bit: the
capture logic's input moves from one cell of the pair to the other.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only change on release 1.3 uses Metal1 to Metal5 and Via1 to
Via4. The supply grid's TopMetal1, TopMetal2 and their vias stay, as do
every cell, its place and the fill. A change:

- takes a spare gate into function by moving its inputs from the cluster's
  ties to the nets that it must read (each of which must stay within the
  fanout of 8) and connecting its output;
- takes a bank flop by moving its ``D`` from the bank's tie to the new
  next-state logic and its readers to its ``Q``, and by moving the bank
  gate's enable from its scan-enable leaf to the enable of the register it
  replaces, or to a cluster's tie-high for a free-running register. The
  bank gate's clock pin and test input, the flops' resets and ``SCE`` and
  their chain links stay where they are, so no tree gets a new load, the
  bank still shifts with ``scan_en``, and the chains keep their lengths;
- moves the version: one capture-logic connection a bit from the tie-low
  to the tie-high or back, and the RTL's ``VERSION`` with the benches'
  IDCODE checks in the same change.

The cut of the enable from its leaf costs that leaf one load and one net
to reroute: the leaf's wire is routed again with the touched nets, and the
leaf's buffer drives one pin less; the rest of the scan enable tree is
untouched. ``scan_en`` is a constant in every sign-off mode, so no timed
path runs along a leaf; the moved enable, in turn, is timed as the bank
gate's clock-gating check against ``clk``, at both corners, and the change
reports its slack. No buffer can be added, so a new connection's setup and
hold rest on its length: the router routes the touched nets in the same run, and the change
is timed at both corners and signed off as a whole before masks. A bank
flop's clock passes its gate and two leaf buffers, as a gated register's
does. A bank flop can take over only a register of the ``clk`` domain that
resets to 0 on the datapath reset, as the bank flops do, or that has no
reset and may be cleared then; not a register of ``ring_clk`` or ``tck``,
not one of the wrappers' BIST pin registers, which must never see
``rst_n``, and not one behind release 1.0's three gates, whose test input
is ``test_mode`` where a bank gate's is ``scan_en``. A bank whose gate
opens leaves the banks at rest in the func and bist constraints, whose case
analysis holds the idle bank flops at 0.

Power
~~~~~

In function only the bank gates' clock pins switch: ``scan_en`` holds
their enables low, so their outputs, the 16 buffers behind them and the 64 bank
flops keep still, and the clusters' inputs are tied. Over the workload's
frames at the fast corner (run r14, on release 1.3's first layout) the
bank gates draw 18.98 uW, the bank flops 2.22 uW, the buffers behind the
gates 0.012 uW and the clusters 0.47 uW, all leakage but the gates': 21.7
uW of 85.60 mW. The gates' clock pins add eight loads to the ``clk`` tree,
within its figure. Release 1.3 as a whole (run r17) draws 86.09 mW over
the frames, 0.73 mW more than release 1.2's 85.36 mW and 0.49 mW more than
r14's layout, whose clock tree, a level shallower, drew 0.98 mW less by the
sign-off's split; it stays under the goal of 89.4 mW.

Loop hold (release 1.3.1)
-------------------------

Release 1.1's ``NCOTRIM`` lets firmware see two tones drift under nearly
aliased spurs (*Known limitations*), but nothing lets it stop one. Release
1.3.1 lets firmware freeze the PI step of any tone slot: the tone keeps its
present trim and integral, and the weights of that slot keep cancelling at
that trim. It is the first release made on the production base: a change
of the metal and via masks alone on release 1.3's layout, with every cell,
its place, the fill and the supply grid as released. Its IDCODE is
``0x5A5C0001``.

Function
~~~~~~~~

With two lanes the map's slots 4 and 5 name no tone, and bits 38:35 of the
image become the hold field: bit ``35+k`` holds tone slot ``k``, ``k`` = 0
to 3, and bits 40:39 stay unused. With three lanes the RTL builds no hold.
While a slot's bit is set in a frame's copy, the slot's loop sum is formed
as before, but its step's valid stays low: the step, integral and trim
gates stay shut for it, neither the integral nor the trim of its tone is
written, and no forwarding acts. The hold is per slot: a tone named in two
slots still steps from the unheld one.

The hold is a field of the frame's copy, like loop, kp and ki, so it acts
from the frame captured at the period start after ``G``, whole for that
frame, and a hold loaded with a new map applies to the same frame as the
map. The frame copies clear with ``rst_n``, but a cleared copy has loop = 0
and steps nothing, and the next frame takes the update stage's image,
which survives ``rst_n``; so the hold survives ``rst_n`` in effect, and
``ring_rst_n``, which clears the image, clears it. The interface's *Loop
hold (release 1.3.1)* gives the cases where requests meet, and the
integration notes the firmware procedure.

The RTL change is ``eco/1.3.1/rtl.patch``: ``lms_lane`` gives the hold bit
of the slot in rotation, ``frame_config[rot_parity].tone_map[12 +
rot_slot[1:0]]``, under ``LANES == 2``, and the frequency loop loads
``sum_valid`` with ``rot_valid && rot_last && !rot_hold``. It adds no
register, reset or clock gate, so it describes exactly what the metal
builds.

The metal change
~~~~~~~~~~~~~~~~

``flow/metal_1v3v1.tcl`` makes the change on a copy of release 1.3's final
database. The frame copies hold bits 35 to 38 (copy 0) and 76 to 79 (copy
1), each read by three loads in release 1.3, so no bank flop is needed. Three
spare clusters build the selection: cluster 55 picks copy 0's bit by the
slot's two low bits (a MUX2 and a second 2:1 selection from the inverter,
NAND2 and OR-AND, joined by the NOR2 and AND-OR, the XOR2 with one input on
the cluster's tie-high as an inverter), cluster 54 copy 1's, and cluster 72
picks by parity and gates the step's valid (OR-AND and AND-OR), with the
clusters' buffers repeating the slot and parity bits. The script finds each
net it reads by tracing it back to its register with its polarity, takes
the copy with room under the fanout limit nearest the spare, stops on any
net that is not what the plan expects, and checks the connected gates
against ``valid & !hold`` over all 4,096 values of the 12 signals that they
read. It moves version bit 0's capture input from its tie-low to its
tie-high. No cell is added, removed, moved or resized; 42 nets are routed
again (19 new), on Metal1 to Metal5 and their vias, and one neighbour's
wire takes a short jog.

Every reused net stays within the fanout of 8: the slot and parity copies
go from 1, 2 and 6 loads to 2, 3 and 7, the valid's inverted copy from 4
to 5, and each frame-copy bit from 3 to 4. The worst new path, from the
parity register through 373 um of its copy and cluster 72 into
``sum_valid``, has 2.675 ns of setup at the slow corner, and the new paths
keep at least 0.540 ns of hold at the fast corner (run r19 gives the whole
sign-off). Clusters 54 and 55 are used up; their tie-lows stand idle.

What remains of the limitation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold stops a drift that firmware has seen; it does not prevent one. A
held tone stays at its trim while its spur may move, and the receiver's
frequency plan must still keep spurs apart at the update rate of every gain
pattern it uses.

Speed grade (release 1.4)
-------------------------

Release 1.4 is release 1.3.1's function at 162.5 MHz: the same RTL but
for the phase sample after the loop's last step (*Loop delay*), synthesized
and laid out anew on release 1.3's footprint, with ``clk`` at 6.1538 ns. It
behaves cycle for cycle as release 1.3.1 at its ports, except that a loop
step reaches frame n+2 in a slot two or more below the one that made it,
where release 1.3.1 takes a frame more (*Known limitations*), so a chip
takes either grade with only its clock changed. A frame still takes 24
cycles (6.77 MS/s per channel), the latency is 31 cycles (190.8 ns against
225.5 ns), each channel cancels 4 tones at 20 dB, frame n's summed error
steers frame n+2, and the ring's hold field and ``NCOTRIM`` work as before.
``ring_clk`` (25 MHz), ``tck`` (20 MHz) and scan shift (25 MHz) keep their
rates; memory BIST runs on ``clk``, so at 162.5 MHz. Its IDCODE is
``0x6A5C0001``, drawn by the version tie pairs.

The grade is 13 x 12.5 MHz, as 137.5 MHz is 11 x 12.5 MHz. The bench makes
its ring clock a whole number of half ``clk`` periods and its ``tck`` a whole
number of eighths, the nearest to 40 and 50 ns; at 6.1538 ns these are 6.5
and 8.125 periods, exactly 40 and 50 ns. At 160 MHz the ring clock would
come out 40.625 ns, 1.6% off, which the sign-off's bench check refuses.

Clocks and margins
~~~~~~~~~~~~~~~~~~

The ``func`` and ``bist`` modes time ``clk`` at 6.1538 ns. Its setup
uncertainty stays at 0.2182 ns: 3% of the new period would be 0.185 ns, but
the source's jitter does not shrink with the period, so the constraints set
the uncertainty to 3% of the period or 0.2182 ns, whichever is larger
(``shift`` keeps 1.2 ns at 40 ns, ``ring_clk`` 1.2 ns and ``tck`` 1.5 ns).
Hold uncertainty is 50 ps, the derates 5% early and late, and setup closes at
the slow corner, hold at the slow and the fast corner, in every mode. The
release's sign-off configuration holds the ``clk`` period to 6.1538 ns by a
goal; the specification's limits bind 7.2727 ns at most.

Register to register, a path has ``6.1538 - 0.2182 = 5.936 ns`` less the
capture flop's setup and the skew between the two clock pins, 1.12 ns less
than at 137.5 MHz. Synthesis maps for the new period. After global placement
with ideal clocks 61 endpoints missed, by 0.963 ns at worst (the lanes'
read enables into the wrappers' address registers, run r21); the placement's
repair met them all. The routed stages read the extracted wires scaled as
sign-off scales them (1.12 times the nominal capacitance at the slow corner,
0.88 at the fast one), since on the nominal wires the routed repair had left
a lane's weight path, whose weak gates drive 0.1 pF, at +0.016 ns, and
sign-off read it at -0.274 ns. The routed layout keeps 0.149 ns of setup at
the slow corner (run r31).

SRAM read and write
~~~~~~~~~~~~~~~~~~~

The lead ``L`` of an SRAM is the figure of the project's clock report: the
earliest late arrival at its wrapper registers' clock pins less the latest
late arrival at the macro's four clock pins, at the slow corner. Clocking a
macro early moves its sampling of the inputs and its read earlier against
the wrapper: a larger lead helps the macro's input hold and the read into
the read-capture register, and costs the setup of the wrapper's registers
into the macro one period later and the hold of the read-capture register.
``delta`` is the difference between ``L`` and the lead that a check sees,
from the derates on the two clock paths less the pessimism of their common
part; it is read from each path of release 1.3.1's routed layout timed at
6.1538 ns. The macro's Liberty gives, at the slews seen (clock 0.054 to 0.060
ns at the slow corner, 0.023 to 0.028 ns at the fast one):

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - Class
     - Pins
     - Hold, slow, ns
     - Hold, fast, ns
     - Setup, slow, ns
   * - address
     - ``A_ADDR``, ``B_ADDR``
     - 0.62 to 0.79
     - 0.27 to 0.32
     - -0.55 to -0.42
   * - data in
     - ``B_DIN``
     - 0.85 to 0.99
     - 0.33 to 0.38
     - -0.82 to -0.71
   * - enables
     - ``A_REN``, ``A_MEN``, ``B_WEN``, ``B_MEN``
     - 0.24 to 0.38
     - 0.11 to 0.17
     - 0.16 to 0.57
   * - BIST address
     - ``A_BIST_ADDR``, ``B_BIST_ADDR``
     - 0.59 to 0.78
     - 0.26 to 0.32
     - -0.55 to -0.40
   * - BIST data in
     - ``B_BIST_DIN``
     - 0.81 to 0.92
     - 0.31 to 0.35
     - -0.81 to -0.70
   * - BIST enables
     - ``A_BIST_REN``, ``A_BIST_MEN``, ``B_BIST_WEN``, ``B_BIST_MEN``
     - 0.19 to 0.38
     - 0.10 to 0.17
     - 0.24 to 0.61

The read. The read-capture register takes the word at the edge after the
macro's, which comes ``L`` early. With the datasheet's clock-to-output of
5.32 ns and the 5% late derate, ``6.1538 - 0.2182 - 1.05 * 5.32 = 0.350 ns``
plus ``L`` is left for the wire and the register's setup of about 0.32 ns.
With the clock-to-output of 5.292 ns at the 4.9 fF seen:

.. code-block:: text

   L >= t_cq + t_wire + t_setup + u_setup - T + delta
     =  5.557 + 0.001 + 0.322 + 0.2182 - 6.1538 + 0.122 = 0.07 ns

The read sets a floor well under the window's, and its hold the ceiling: the
register must not take the next word at the macro's own edge. This binds at
the fast corner, where the macro's fastest clock-to-output is 1.792 ns and
the register's hold -0.093 ns:

.. code-block:: text

   L(fast) <= t_cq + t_wire - t_hold - u_hold - delta
           =  1.792 + 0.000 + 0.093 - 0.050 - 0.151 = 1.684 ns

Over the twelve macros the fast lead is ``0.480 * L - 0.032`` ns to within
0.031 ns, so 1.684 ns at the fast corner is ``L = 3.56`` ns at the slow one.

The write. A wrapper register launches into the macro's setup at its next
edge, which the macro takes ``L`` early:

.. code-block:: text

   L <= T - u_setup - t_setup - t_path - delta

The address and data have negative setup, so the enables bind: 4.41 ns on
``B_BIST_MEN`` and 4.51 ns on ``B_MEN``.

The inputs' hold. A wrapper register that drives a macro input straight
meets the macro's hold at the slow corner without a delay cell when

.. code-block:: text

   L >= t_hold + u_hold + delta - t_cq
     =  0.989 + 0.050 + 0.103 - 0.324 = 0.82 ns

on the worst data-in pin (``B_DIN`` of SRAM 6); the address needs 0.62 ns
and the enables 0.11 ns. At the fast corner the data-in pin needs 0.341 ns,
which is 0.81 ns at the slow corner. Hold is timed at both corners in every
mode, so a lead that came down until the slow corner's hold failed would
fail the sign-off even where the fast corner passed.

The macro's hold grows with the slew at its clock pins. The figures above
are at release 1.3.1's slews; release 1.4's taps drive the pins over their
trunks (below), with slews of 0.069 to 0.323 ns at the slow corner, and the
same sum then asks 0.72 to 0.833 ns, macro by macro (SRAM 8 the most). The
window is therefore 0.84 to 3.0 ns at the slow corner: the floor from the
macro's slow-corner
input hold against the wrapper flop's clock-to-output, the ceiling the read
capture's hold at the fast corner (3.56 ns) less 0.56 ns for the error of
converting the fast lead, of which the write side (4.41 ns) leaves room.
The floor judges the lead of the earliest wrapper register over the latest
macro pin; the ceiling judges the widest, of the latest register over the
earliest pin, which the read capture sees. The project's clock report holds
every macro to both on the routed layout (``CLOCK_LEAD_MIN`` and
``CLOCK_LEAD_MAX`` of release 1.4's make include).

The taps. Release 1.3's taps hang a pair's two drivers on a ``buf_16`` at
the deepest level that gives a lead of 0.45 ns, which at 6.1538 ns gave
0.51 to 0.80 ns on the estimate, under the floor. The tree's root net
carries a single buffer, and the net below it the tree's first three
branches, through which every ``clk`` register's clock passes; a tap there
costs a load of the eight that the Liberty allows. Release 1.4 lets each tap drive its pair's eight clock pins
over its trunk itself, a buffer stage less, hangs no tap on the root net,
and climbs until both macros lead by 0.85 ns on the estimate: in the tree of
run r31 every pair reaches it two levels below the root net, SRAMs 0 to 3
on one branch and SRAMs 4 to 11 on another, at 0.86 to 0.94 ns.
The stages' own bar stands at 0.80 ns, since their extraction read the
longer trunk of SRAMs 2 and 3 0.1 ns slower than the clock report's; the
clock report holds the final layout to the window. The taps may add 0.05 ns
to the registers' skew (release 1.3: 0.03 ns), since up to four of them
share one net, and they stand two rows apart within 50 um along the rows: side by side
on one Metal1 rail, three of them had taken that rail to 82% of the current
bar. The routed leads are 0.980 to 1.074 ns at the slow corner, the widest
1.119 to 1.191 ns (run r31). The taps stand at the tapped net's pin nearest
their pair, so their trunks can be long: on run r22's layout four ran 0.8
to 1.4 mm, two of them round the macros, and the macros' clock pins saw up
to 0.32 ns of slew at the slow corner, inside the Liberty's limit (design
review, W4 and W5); run r31's trunks were not measured so.

Ports
~~~~~

The frame ports keep their absolute budgets, which belong to the front end
and the back end: an input arrives 2.9 ns after the edge, which leaves
``6.1538 - 2.9 - 0.2182 = 3.04 ns`` (4.15 ns at 137.5 MHz) for the way to
its register in the west band, and an output must be valid 3.3 ns before
the next edge, which leaves ``6.1538 - 3.3 - 0.2182 = 2.64 ns`` for the
output register's clock-to-output and the way to the pin. The ring ports
keep 45% of the ring's period and the TAP ports 50% of ``tck``'s, as before.

Power and the supply
~~~~~~~~~~~~~~~~~~~~

The switching power grows with the clock. Release 1.3.1's 86.10 mW over the
frames scales to 101.8 mW at 162.5 MHz, and release 1.4's goal adds 8% for
the sizing that speed costs: at most 110 mW over the frames at the fast
corner. The window starts at the clock edge where release 1.3.1's does.
Release 1.3.1's window starts at 17,000 ns, 63 ps after the falling edge
2,337.5 periods from time zero (the bench's first rising edge is two
periods in); at 6.1538 ns that edge is at 14,384.51 ns, and release 1.4's
window opens just after it, at 14,384.6 ns. Both grades are then compared
over the same frames, and the energy per frame is power times 24 periods.

At 1.25 times 110 mW and 1.32 V the block draws 104 mA from each rail. The
current density bar is 0.35 of the LEF's DC limit at 1.25 times the
simulated power (*Power*), and a first layout of release 1.3 had reached
85.4% of it at 85.6 mW, so every trial of release 1.4 is checked against it,
not only the final layout. Release 1.3's measures at the channel mouths
stand (45% density at global placement, the middle column of rail vias).
In the final layout (run r31) the block draws 108.23 mW over the frames,
15.98 nJ a frame against release 1.3.1's 15.03 nJ, with 0.45% of static
drop; the worst Metal1 rail carries 72.7% of the bar (a VSS rail at y =
1239.84 um), the worst strap 55.8% and the worst via 26.8%.

RTL, tests and views
~~~~~~~~~~~~~~~~~~~~

The RTL changes in its version field and in the phase sample, which comes
after the loop's last step (*Loop delay*; patches in ``eco/sample/``, which
ALWAR-SCC-SP 1.0 takes too, with the model and the ``tone_move`` vectors,
which the bench's ``hold`` run replays as its sixth scenario, since the
bench may have twelve runs). The rest of the bench, its vectors and the model are
release 1.3.1's; the patches in ``eco/1.4/`` set the period in
``design.json`` and the constraints, the version and the benches' IDCODE
checks, the gate-level BIST and reset benches' period (``tck`` stays at 50
ns, 8.125 ``clk`` periods), and three test plans that release 1.3.1's
vectors and bench fix for 137.5 MHz:

- The readback run aims NCOTRIM snapshots at ``clk`` edges around two
  ``rst_n`` pulses, and its TAP scans before the first pulse span 18% more
  edges at 162.5 MHz than the vectors leave: the first pulse comes 39
  frames later (``READBACK_FRAMES``), with the same aims around each pulse.
- The hold run's ``ring_rst_n`` case reads each tone at least twice in its
  last stretch, which is 18% shorter in time: that stretch runs 117 periods
  instead of 110 (``HOLD_RING_PERIODS``).
- The ``bist_fault`` run captures the MBIST register two ``tck`` periods
  after a new start and wants the old result, which needs the start's
  ``done`` fall (at the fourth ``clk`` edge after the falling ``tck`` edge
  of Update-DR) to come after the next rising ``tck`` edge, 25 ns later. At
  6.1538 ns the fourth edge lies 18.5 to 24.6 ns after it for every pad of
  idle cycles, so the capture must read 15 zeros, as the interface states
  for a capture while ``done`` is low. The bench now picks a pad at which
  even a request one edge late (the fifth edge) lets ``done`` fall before
  that ``tck`` edge, checks the zeros there, and still checks the old
  result where a pad for it exists.

The locked vectors and bench still run at 6.1538 ns in CI (``make
r14-bench-locked``): each of the three runs fails on the bench's planning
alone, and the check fails on any other failure line.

ALWAR-SCC-SP 1.0 (single-port derivative)
-----------------------------------------

ALWAR-SCC-SP is a cost-down part of its own: release 1.3.1's design with the
twelve two-port weight SRAMs replaced by single-port
``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros, at 137.5 MHz, laid out anew on
a smaller outline. The two-port macros (702.83 x 136.97 um, 1.155 mm2 for
twelve) were about 60% of the cells and macros and set the die; the
single-port ones take 416.64 x 118.78 um, 0.594 mm2 for twelve, and the die
shrinks from 3.97 to 2.90 mm2. The schedule never needed two ports: a
macro's reads and its write-backs fall in different cycles, and memory BIST
does one operation a cycle.

The derivative behaves as release 1.4 cycle for cycle at its ports, as
the bench and the model judge it, and so as release 1.3.1 but for the loop
step that reaches frame n+2 in a lower slot (*Loop delay*): a frame every 24 cycles, latency 31
cycles, 4 tones per channel at 20 dB, frame n's error steering frame n+2,
the ring's hold field, ``NCOTRIM``, and memory BIST through the TAP at
speed with the same 15-bit register, the same March C- of 2,560 operations
and the same quiet cycles around ``BIST_EN``. The top module and its ports
are release 1.3.1's. Its IDCODE is ``0x1A5C1001``: part number ``0xA5C1``
in the RTL and version 1, drawn by the version tie pairs.

Weight memory on one port
~~~~~~~~~~~~~~~~~~~~~~~~~

ALWAR-SCC-SP keeps each channel's weights in one
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 by 118.78 um) in place of the
two-port macro of *Memory use*. The word, its address ``{gain_j, map[k]}``
and the number of accesses stay as they were: in an updating frame each
macro is read ``T`` times and written ``T`` times. What changes is that the
reads, the write-backs, the weight clear and the BIST run now share one set
of pins per mode. The schedule of *Schedule* already keeps them apart, so
neither the sequencer nor the lanes change, and the ports see release 1.3.1's
function cycle for cycle.

The macro and its pins
^^^^^^^^^^^^^^^^^^^^^^

The macro has a single port, A, with a functional pin set and a BIST pin set
of the same kind, and ``A_BIST_EN`` chooses between them. Its 186 signal pins
sit on one long edge, as the two-port macro's did. By the datasheet's
operation tables, with ``A_BIST_EN`` low and ``A_MEN`` high, ``A_REN`` alone
reads, ``A_WEN`` alone writes, and both together write and put the written
word on ``A_DOUT`` (write-through). With ``A_MEN`` low nothing happens. While
``A_BIST_EN`` is high the functional set does nothing and the BIST set works
by the same table, and the other way round. The datasheet forbids a read, a
write or a write-through in the cycle before and the cycle after
``A_BIST_EN`` changes, since that pin also switches the macro's clock. An
access takes one cycle: a word read at edge ``c`` is on ``A_DOUT`` within
cycle ``c``, and a word written at edge ``c`` is in the array from that edge
on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Driven by
   * - ``A_CLK``, ``A_BIST_CLK``
     - ``clk``, ahead of the wrapper registers (*SRAM timing*)
   * - ``A_MEN``
     - read enable or write enable register, and not ``test_mode``
   * - ``A_REN``, ``A_WEN``
     - read enable register, write enable register
   * - ``A_ADDR``
     - address register
   * - ``A_DIN``
     - write data register
   * - ``A_BM``, ``A_BIST_BM``
     - tied to all ones
   * - ``A_DLY``
     - tied to 1, as the datasheet requires
   * - ``A_BIST_EN``
     - BIST_EN register
   * - ``A_BIST_MEN``
     - BIST read or BIST write register, and not ``test_mode``
   * - ``A_BIST_REN``, ``A_BIST_WEN``
     - BIST read register, BIST write register
   * - ``A_BIST_ADDR``
     - BIST address register
   * - ``A_BIST_DIN``
     - BIST data register, on all 32 bits
   * - ``A_DOUT``
     - read-capture register

We never use write-through: no cycle has both enables of one set high. The
bench's model of the macro flags a cycle in which ``A_MEN`` (or
``A_BIST_MEN``) is high together with both the read and the write enable of
its set. It qualifies by the memory enable because a scan shift loads random
values into the enable registers while ``test_mode`` holds both memory
enables low.

The wrapper
^^^^^^^^^^^

Each wrapper keeps its ports, so the lanes, the sequencer and the BIST
controller drive it as before. Its functional pins come from four
registers:

- the read enable, loaded with ``rd_en``, and the write enable, loaded with
  the write request, both on the free clock with the datapath reset;
- one address register, which loads the clear address, the read address
  or the write-back address, in that order of priority, wherever one of the
  three requests is high;
- the write data register, which loads zero for the clear or the lane's
  write data wherever the write request is high.

The write request is a lane's ``wr_en`` or the wrapper's own copy of the
sequencer's clear request, so a weight clear is a write like any other. A
request in cycle ``c`` reaches the pins at edge ``c + 1`` and the array at
edge ``c + 2``, for reads and writes alike, which is the timing of
*Schedule*: read request at ``s + 1``, pins at ``s + 2``, read at ``s + 3``;
write-back request at ``s + T + 9``, pins at ``s + T + 10``, write at
``s + T + 11``. The read-capture register stays beside ``A_DOUT`` and loads
in every cycle, as *SRAM timing* requires.

Where release 1.3.1 had a read address and a write address, the wrapper now
has one address, 8 registers fewer per wrapper and 96 fewer in the block.
It still has three clock gates: the access gate opens with ``rd_en`` or the
write request and clocks the address, the write gate opens with the write
request and clocks the data, and the BIST gate of *Gates and their enables*
is unchanged. Each gated register keeps its ``if`` on the loads that open
its gate. In the workload's frames with two lanes the address loads at 8
edges in 24 (four reads and four write-backs) and the data at 4.

The wrapper asserts that ``rd_en`` and the write request are never high in
the same cycle while the datapath reset is released. The simulator checks
this in every bench run; synthesis ignores it.

Exclusion and order, LANES 2 and 3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each macro serves one channel slot ``j`` of one lane, and the lane's
``rd_en`` and ``wr_en`` each select at most one of its channel slots, so a
macro sees only the slots ``s = j*T + k`` of its own channel slot. For a frame captured
at edge 0, from the slot pipeline of *Schedule*:

.. list-table::
   :header-rows: 1
   :widths: 40 22 19 19

   * - Channel slot ``j``
     - General
     - ``LANES`` = 2
     - ``LANES`` = 3
   * - read requests, cycles
     - ``jT + 1`` to ``jT + T``
     - ``4j + 1`` to ``4j + 4``
     - ``6j + 1`` to ``6j + 6``
   * - reads in the array, edges
     - ``jT + 3`` to ``jT + T + 2``
     - ``4j + 3`` to ``4j + 6``
     - ``6j + 3`` to ``6j + 8``
   * - write-back requests, cycles
     - ``jT + T + 9`` to ``jT + 2T + 8``
     - ``4j + 13`` to ``4j + 16``
     - ``6j + 15`` to ``6j + 20``
   * - writes in the array, edges
     - ``jT + T + 11`` to ``jT + 2T + 10``
     - ``4j + 15`` to ``4j + 18``
     - ``6j + 17`` to ``6j + 22``
   * - next frame's first read in the array, edge
     - ``jT + 27`` or later
     - ``4j + 27``
     - ``6j + 27``
   * - edges from the last read to the first write
     - 9
     - 9
     - 9
   * - edges from the last write to the next frame's first read
     - ``17 - 2T`` or more
     - 9
     - 5
   * - cycles with an access, of 24
     - ``2T``
     - 8
     - 12

Four facts follow.

- *No read meets a write within a frame.* The last read request of channel
  slot ``j`` is in cycle ``jT + T`` and its first write-back request in cycle
  ``jT + T + 9``. Both go to the array two edges later, so the same nine
  edges separate them there.
- *No read meets a write across frames.* Accepted frames are at least 24
  edges apart (*Frame timer*). The next frame's read requests start in cycle
  ``jT + 25`` or later, after this frame's last write-back request in cycle
  ``jT + 2T + 8`` (``4j + 16`` or ``6j + 20``). The frame before ended its
  write-back requests by cycle ``jT + 2T - 16``, before this frame's first
  read request in ``jT + 1``. Frames further apart are further apart still.
- *Every write-back lands before the next frame reads its word.* The last
  write of channel slot ``j`` is at edge ``jT + 2T + 10`` and the next
  frame's first read of any word of that macro at ``jT + 27`` or later: 9
  edges later with two lanes and 5 with three. Words that another gain
  state or another map names are covered too, since this bound holds for
  every slot of the next frame. Within a frame every read of the channel
  (the last at ``jT + T + 2``) comes before its first write (at
  ``jT + T + 11``). Two slots that name the same tone therefore both read
  the old word, and the later slot's write-back is the one that stays, as
  in release 1.3.1. A frame that does not update issues its reads and no
  write-backs, which only removes writes.
- *The weight clear never meets a read.* The sequencer's clear requests are
  in cycles ``e0 + 2`` to ``e0 + 257``, the wrappers' copies in cycles
  ``e0 + 3`` to ``e0 + 258``, and the array writes at edges ``e0 + 5`` to
  ``e0 + 260``. The first frame is accepted at edge ``e0 + 260`` at the
  earliest, once the clear has finished, and its first read request is in
  cycle ``e0 + 261``. At the wrapper's inputs two cycles without a request
  separate the clear from the first read, and in the array the first read,
  at edge ``e0 + 263``, comes three edges after the last clear write. A
  lane's write-back cannot meet the clear either, since no frame runs
  before ``e0 + 260``. ``rst_n`` clears the lanes' request registers and
  slot flags and the wrapper's enables at once, so no access of a frame
  that the reset cuts short survives into the clear.

With two lanes a macro is idle in 16 cycles of 24, and with three in 12.

DOUT in and after a write
^^^^^^^^^^^^^^^^^^^^^^^^^

The three sources do not say the same thing.

- The datasheet defines ``A_DOUT`` only through reads. Its timing diagram
  shows ``A_DOUT`` unknown before and during a plain write, the word read
  after a read, the written word after a write-through, and that word kept
  through a cycle with no operation. It does not show a plain write that
  follows a read, so it neither promises nor excludes that the output holds
  through a write.
- The kit's Verilog model loads its output register on a read with the
  word and on a write-through with the written word. On a plain write, and
  in every cycle with the memory enable low, it keeps the output. In the
  model ``A_DOUT`` thus holds the last word read through a write and the
  idle cycles after it, and changes only at the next read or write-through.
- The Liberty has one timing arc to ``A_DOUT``, from the rising edge of
  ``A_CLK``, with no condition, so timing assumes that the output may
  change after every edge, writes included.

We rely on none of this. A word read at edge ``r`` is taken by the
read-capture register at edge ``r + 1`` and used only from there: by the
lane's input register at the next edge (``s + 5`` for a read at ``s + 3``),
and by the BIST compare in cycle ``r + 1``. What ``A_DOUT`` shows after any
later edge, a read's or a write's, reaches the capture register at
``r + 2`` at the earliest, and nothing takes it there for the read of
``r``. The capture at ``r + 1`` only needs ``A_DOUT`` to stay until its hold
time after that edge, also when the macro writes at ``r + 1``. That is the
same hold check as for two reads in a row, which release 1.3.1 already
met: the macro's least clock-to-output, less the 0.35 ns or more by which
its clock leads the capture register's, against that register's hold. In
the functional schedule a write follows a read of the same macro by nine
edges at the least, so only BIST puts a write right after a read.

BIST on one port
^^^^^^^^^^^^^^^^

The run goes through the ``A_BIST_*`` pins alone, with the functional pins
idle and ignored while ``A_BIST_EN`` is high. The controller issues one
March operation per cycle and never a read and a write together: element 0
only writes, the paired elements read in their first cycle and write in
their second, and element 5 only reads. The wrapper's ``A_BIST_MEN`` is high
for either, ``A_BIST_REN`` for a read and ``A_BIST_WEN`` for a write. The
expected value, the three-stage compare pipeline and the fail flag are
those of *Memory BIST*.

With ``i`` the first edge at which the controller samples ``datapath_idle``
high, and the wrappers' pin registers one edge behind the controller:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Edge or cycle at the macro
     - Event
   * - cycle ``L + 40`` on, with ``L`` the last capture
     - no functional enable high (the last write at edge ``L + 38`` with
       two lanes and ``L + 40`` with three); ``i`` is ``L + 49`` or later
   * - cycles ``i + 1``, ``i + 2``
     - quiet: every enable low
   * - edge ``i + 2``
     - ``A_BIST_EN`` rises
   * - edges ``i + 4`` to ``i + 2563``
     - the 2,560 March operations in the array (``A_BIST_MEN`` high in
       cycles ``i + 3`` to ``i + 2562``)
   * - cycles ``i + 2563``, ``i + 2564``
     - quiet: every enable low
   * - edge ``i + 2564``
     - ``A_BIST_EN`` falls
   * - edge ``i + 2567``
     - earliest capture of a frame, once ``bist_active`` has fallen at
       ``i + 2566``; its first read reaches the array at ``i + 2570``

Frames are refused from the request on, and ``datapath_idle`` waits 48
cycles after the last capture, so the last functional write is at least ten
cycles before the first quiet cycle. A reset during the run drops
``A_BIST_EN`` through ABORT_ENABLE and ABORT_QUIET, with one quiet cycle on
each side, within the eight cycles that ``rst_n`` has to last
(*Resets*). The reset holds the functional enables low meanwhile, and the
clear's first write reaches the array only at ``e0 + 5``.

One port brings two things that the two-port macro did not have. A read
pair reads a word and writes the same word in the next cycle: the read of
controller cycle ``c`` is in the array at ``c + 2``, its write at ``c + 3``,
and the capture register takes the read at ``c + 3``, at the write's own
edge, which the hold check above covers. Twice a read also follows a write
of the same word in the next cycle: element 2 ends by writing word 255 and
element 3 begins by reading it, and element 4 ends by writing word 0 and
element 5 begins by reading it. The macro completes a write at its edge, so
these reads see the new value, and the bench's model of the macro has no
write latency that could fail them. The compare works as before: the
expected value and the compare flag of controller cycle ``c`` reach the end
of their pipeline in cycle ``c + 3``, together with the word captured at
``c + 3``, and a mismatch sets the fail flag at ``c + 4``.

Outline
~~~~~~~

The derivative's first netlist set its outline, as release 1.0's set its
own (*Floorplan*): the floorplan script sums the synthesized cells and
macros, before the spares are placed, and sizes a 1.6 to 1 core at 53%
within its margins of 45.12 um. Later layouts keep that outline and the
pins where the released abstract (``views/sp/alwar_scc.lef``) has them, so
the netlist of run r31 (1,365,131 um2 of cells and macros) fills the core
to 52.75%. The first netlist had 51,618 cells
of 778,085 um2 and twelve macros of 49,489 um2 each, 593,862 um2 in all, so
1,371,947 um2 over 0.53 asks for a core of 2,588,579 um2. In whole steps of
2.4 um of die width that gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ALWAR-SCC-SP 1.0
     - Release 1.3
   * - die, um
     - 1346.40 x 2154.24
     - 1574.40 x 2519.04
   * - die area
     - 2,900,469 um2
     - 3,965,977 um2
   * - core, um
     - 1256.16 x 2060.10 (2,617 sites, 545 rows)
     - 1484.16 x 2426.76 (3,092 sites, 642 rows)
   * - macros
     - 593,862 um2
     - 1,155,200 um2
   * - starting utilization
     - 53.02%, 53.72% with the spares
     - 53.74%, 54.29% with the spares

The spares (18,307 um2, 2.35% of the cell area) stand beside the figure and
do not size the core: the placed-design check reads the utilization as the
floorplan script does and fails outside 53% +/- 0.5%, so a core sized with
them would read 52.2% (design review, D2). The die is 27% smaller than
release 1.3's, and its area stands in the derivative's sign-off
configuration as a goal within 1% of 2,900,469 um2, inside the 2.85 to
3.10 mm2 that the derivative's limits allow.

SRAM column and fences
~~~~~~~~~~~~~~~~~~~~~~

The twelve macros stand in one column on the east edge, channel 0 north,
in six pairs that face each other across their channel as before (upper
R0, lower MX, pins on the south edge): 12 x 118.78 um of macros, six
channels of 90 um and five backs of 10 um make 2015.36 um, in a core of
2060.10 um, at x 884.64 to 1301.28 um. Drawn as before, from the macros'
width and their keep-out, a pair's fence would hold 421.64 x 80 = 33,731
um2 against 56,626 um2 beside the two-port macros, for the same wrapper
registers, clock gates and BIST logic, about 60 to 65% dense where release
1.3 caps the channel mouths at 45% for the rail current (design review, D1).
The column leaves no room for wider channels, so each fence keeps its area
by reaching west of the macros: ``fence_area`` gives 56,626 um2, and the
fence runs from x 593.08 to 1301.28 um, 286.56 um west of the keep-out. The
mouth's density cap (45%) and its rail-via rule move with the fence's west
end, and so do the spare corridor and the bank sites, which stand 80 um
west of the fences.

In the placed layout the wrappers stay at the macro pins: 334 to 340 of a
pair's 340 wrapper registers lie between the macros, 56 to 58% dense
there, and the fence as a whole is 34% dense. The western part of each
fence is nearly empty and serves as routing room where the channel opens,
and the mouth cap costs nothing.

Spares follow release 1.3's rules on the new floorplan: 128 gate clusters
(102 on the 141.4 um grid and 26 added), every point of the cell area
within 99.3 um of a cluster; ten banks of eight flops at five sites along x
= 513 um, every point within 808.9 um of a site (rule 850 um, the farthest
at the channels' east end); the version pairs beside their readers. The
sample points at the core's edges move 15 um inside (``spare_core_inset``),
since the corners east of the column's ends have no row long enough for a
cluster at the edge itself. The table is ``flow/spares_sp.tsv``.

Pins
~~~~

The west edge carries the 782 frame pins in release 1.3's order, channels
0 to 11 from north to south, 2.58 um apart, each channel's input, gain and
output level with its macro. The north edge carries the ring, TAP, clock
and scan ports, with ``clk`` moved to the centre of its sinks after the
first placement as in release 1.0. The integration notes give the
coordinates.

Grid and rail current
~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.3's on the new die: the TopMetal1 and TopMetal2 ring,
TopMetal1 straps of 6 um in pairs at a 50 um pitch, TopMetal2 straps of 10
um at 100 um, Metal5 stripes over the macros crossing their Metal4 supply
pins, and six TopMetal2 pins for each rail, two each on the north, east and
south edges and none on the west. One thing is new. Release 1.4's worst
rail (80.9% of the current-density bar) was a Metal1 rail that ends at the
SRAM column 26 um from its nearest via, fed from one side only. In the
derivative the TopMetal1 straps start 71.52 um from the core's west edge,
so that a pair ends at the column's keep-out (``tm1_at_column``), and every
rail that ends at the column has a via within 3.0 um (VDD) or 12.7 um
(VSS) of its end.

SRAM clock and lead window
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair hangs on a tap that drives its four clock pins (``A_CLK`` and
``A_BIST_CLK`` of each macro) itself, as in release 1.4, and no tap stands
on the root net. At 7.2727 ns the window of the lead ``L`` (*SRAM read and
write* of the speed grade) is, at the slow corner:

- floor 0.68 ns: the worst input of the worst macro (``A_DIN[31]`` of SRAM
  11) holds 0.869 ns after the macro's edge, plus 50 ps of hold uncertainty
  and 0.090 ns of early and late derate, against the wrapper flop's least
  clock-to-output of 0.336 ns; the lead meets that hold by itself at
  0.673 ns, and the twelve macros need 0.623 to 0.671 ns;
- ceiling 3.2 ns: the read capture's hold at the fast corner allows a fast
  lead of 1.728 ns (``A_DOUT``'s least clock-to-output of 1.765 ns, the
  capture flop's hold of -0.091 ns, less 50 ps and 0.078 ns of derate). The
  twelve macros give a fast lead of ``0.464 L - 0.041`` ns within 0.007 ns,
  so 3.81 ns at the slow corner, of which 0.6 ns is left for extrapolating
  the fit. The write side allows about 6 ns. Since the fit runs far past
  its data, the clock report also holds the widest lead at the fast corner
  itself to 1.7 ns.

Two pairs (SRAMs 8 to 11) tap the net below the root buffer and four a
level lower, aiming at 0.72 ns on the estimate. The stages hold the
taps to 0.64 ns, since their extraction reads leads up to 0.08 ns lower
than the clock report, which holds the final layout to the window.

The floor is the slow corner's. At the fast corner the macros' inputs
need 0.26 to 0.30 ns of fast lead for their hold, 0.65 to 0.73 ns at the
slow corner by the leads' fit, which SRAMs 10 and 11 do not quite get, so
the hold repair puts delay on some macro inputs. With the flow's margin of
0.1 ns it put 557 cells there, which served the margin alone; the
derivative repairs hold to 0.05 ns (the flow's extraction read hold within
3 ps of the sign-off's), which left 326 of them and 1,357 hold cells in
all, against 2,987 (run r26). The layout of run r31 has 1,168 hold cells,
143 of them on macro input nets.

Power of the weight SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's Liberty gives the energy of a clock edge by the state of its
enables: at the fast corner 34.03 pJ for a read (``MEN``, ``REN``, not
``WEN``) and 41.26 pJ for a write (``MEN``, ``WEN``, not ``REN``), the same
in the single-port and the two-port files. Both parts do four reads and
four writes on each macro per frame, so their SRAMs draw the same power:
counted edge by edge from the workload run by the state the pins stand in,
21.46 mW for release 1.3.1's twelve macros and 21.45 mW for the
derivative's over the frames (``make sram-energy``, ``checks/sram_energy.py``).

The sign-off's power check knows each pin's toggle rate and the share of
time it is high, not the pins' joint states, and takes the share of a state
as the product of its pins' shares. For release 1.3.1's read port, high on
``MEN`` and ``REN`` together in 4 cycles of 24, that gives 1/36 where the
run has 1/6, and likewise for the write port: its SRAMs read 4.42 mW. The
single-port macro's ``MEN`` is high for either access, 8 cycles of 24, and
the product comes nearer the truth: about 7.4 mW. The check's figure for
release 1.3.1's macros is reproduced from the run's pin shares to 0.0002%,
so this is how it counts. Its power figure thus reads each release's SRAMs
low, by 17.0 mW for release 1.3.1 (103.14 mW against its 86.10 mW) and by
about 14.1 mW for the derivative, and it reads the derivative's SRAMs 3.0
mW higher than release 1.3.1's for the same accesses.

The derivative's goal is release 1.3.1's power over the frames, judged on
the sign-off's count, where its SRAMs read 2.96 mW more than release
1.3.1's for the same accesses. The logic makes up for it. The setup and
design repairs size cells up on the placement's estimate of the wires,
which reads setup about 0.5 ns lower than the sign-off on this layout, and
left 553 scan flops and about 1,900 gates a size up where 0.509 ns of setup
remained (run r26). The derivative sizes down cells on paths with setup
slack behind the setup repair and again on the routed wires, where it
keeps 0.05 ns of setup on the flow's extraction (settings
``recover_power`` and ``recover_power_margin``). Run r27 tried it in
steps: 86.100 mW with the first recovery alone, 85.639 mW with both.
Signed off (run r31): 85.737 mW, with clock 13.40 mW, registers 36.94 mW
and logic 27.99 mW against release 1.3.1's 14.56, 37.19 and 29.91 mW, and
setup +0.467 ns at the slow corner. Counted with the SRAMs by joint state,
the derivative draws 99.80 mW against release 1.3.1's 103.14 mW.

The drop and the current density are judged at the sign-off's power, so
they miss the SRAMs' 14.1 mW too. ``make sp-joint-power`` runs the power
and drop checks again on a copy of the derivative's configuration that
adds to each macro the 1.172 mW that the joint count finds above the
sign-off's figure (the power check's own key for a macro's power), and the
current-density check reads their currents: at 99.80 mW the drop is 0.41%
and the worst rail, strap and via carry 45.6%, 50.0% and 24.6% of the bar
(run r31).
The released layouts were judged at their sign-offs' power and have not
been judged again this way.

Tests, views and what changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL changes in the weight wrapper and the IDCODE (patches in
``eco/sp/`` on release 1.3.1's copy) and in the phase sample, as release
1.4's (patches in ``eco/sample/``). The locked bench and vectors run
unchanged at 7.2727 ns; the bench's IDCODE checks, the ``tone_move``
scenario and the macro model are new:

- ``tb/sram_1p_256x32_model.sv`` models the single-port macro from its
  datasheet and Liberty: the pin sets chosen by ``A_BIST_EN``, reads,
  writes and write-through under ``MEN``, the bit mask, an output that
  changes only on a read or a write-through, a write complete at its own
  edge, the quiet cycles around a ``BIST_EN`` change, ``A_DLY`` tied high,
  and release 1.0's fault plusarg. It flags a cycle with ``MEN`` high and
  both a read and a write, qualified by ``MEN`` because scan shift loads
  random enables while ``test_mode`` holds ``MEN`` low. It has no
  write-latency rule (design review, D3).
- ``make sp-model-check`` runs it against the kit's own model in a random
  co-simulation (reads, writes, masks, the BIST pins, ``BIST_EN``
  switching), comparing ``A_DOUT`` each cycle where the kit's model gives a
  known value; copies with the mask ignored, the BIST pins never chosen, a
  plain write shown on ``A_DOUT``, a stuck bit, and the model's own rules
  broken each fail.
- ``make sp-collision`` moves the lanes' write-back twelve edges later, onto
  the next frame's reads of the same macro: the workload run ends in BENCH
  FAIL on the model's read-and-write message at all twelve macros.
- ``make sp-idcode`` reads the IDCODE through the TAP on the synthesized
  netlist, and release 1.3.1's RTL fails it on the IDCODE alone; the version
  swap reads ``0x5A5C1001`` from a copy with version bit 2's pair swapped.
- The gate-level scan, four-state reset and BIST runs take the derivative's
  netlists and model (``make sp-gate``, and the own checks on the routed
  netlist); a copy of the model whose check leaves out ``MEN`` fails the
  scan run.

The constraints are release 1.3.1's. The layout settings are
``flow/settings_sp.tcl``, after release 1.2's and 1.3's: the single-port
macro, its own outline and pins, fences drawn to their area, the straps
ending at the column, the spare points inside the core's edges and the
SRAM taps of the lead window; each new behaviour stands behind a setting
whose default keeps releases 1.0 to 1.4 byte for byte. The views are in
``views/sp/``.

RTL freeze
----------

The RTL is frozen at commit 15baa8c, after the first routed layout and the
whole sign-off run (run r05 in ``runs/``). A later change of the RTL needs a
reason from a report, a review or a failing test, named in its commit.

Release 1.1 is the first such change. Its reason is the missing view of the
frequency loop (*Trim readback*), and its failing test is the readback run
of the testbench on the release 1.0 RTL. The release 1.0 RTL, model,
testbench and layout scripts stay as they are, and make still builds release
1.0 from them. The change is a set of patches in ``eco/`` that make applies
to a copy, and the layout change is a script on the release 1.0 database
before fill, which adds cells and moves none of the old ones. The
outline at 53% starting utilization with the frozen RTL is the die of
1574.40 by 2519.04 um (3,965,977 um2, 1.6 to 1) given under *Floorplan*.
Runs r04 to r06 had taken the 1.6 to 1 ratio for the core, which gave a die
of 1589.76 by 2491.02 um, 1.567 to 1.

Release 1.2 is the second change. Its reason is the power over the
workload's frames (run r11), and the gating plan gives each RTL change its
reason (*Clock gating (release 1.2)*): the gates, the test input on
``scan_en``, the enables of the sets that had none (the wrappers' BIST
group, the NCO increments, the lanes' configuration copy), and the IDCODE.
It is again a set of patches in ``eco/`` on release 1.1's copy, and a full
layout on release 1.0's floorplan under settings of its own, whose
defaults keep the layouts of releases 1.0 and 1.1 as they are. Its
netlist fills the same core to 53.6%.

Release 1.3 is the third change. Its reason is the production base: a
fix after masks needs spare cells and a version that metal alone can
change (*Spare cells and the metal-programmable version (release 1.3)*).
The RTL change is the version field's wrapper; the unit bench of the lanes'
configuration compare and the case analysis of the idle banks in the func
and bist constraints come with it, as patches in ``eco/1.3/`` on release
1.2's copy, and the layout is a full one under settings whose defaults
keep the earlier layouts. Its netlist fills the core to 53.74%, and to
54.29% with the spares.

Release 1.3.1 is the fourth change. Its reason is the known limitation of
nearly aliased spurs, which release 1.1 made visible and which nothing let
firmware stop (*Loop hold (release 1.3.1)*); its failing tests are the five
hold scenarios of the bench's ``hold`` run, each of which fails on release
1.3's RTL. The RTL, model, vectors and bench are patches in ``eco/1.3.1/``
on release 1.3's copy, and the layout is a metal-only change on release
1.3's routed database.

Release 1.4 is the fifth change. Its reason is the speed grade (*Speed
grade (release 1.4)*): the RTL changes its version field alone, and the
patches in ``eco/1.4/`` on release 1.3.1's copy set the period and the
constraints, the benches' IDCODE and period, and the three test plans that
release 1.3.1's vectors and bench fix for 137.5 MHz. The layout is a full
one on release 1.3's footprint under settings whose defaults keep the
earlier layouts.

Release 1.4 and ALWAR-SCC-SP 1.0 share a sixth change. Its reason is the
loop delay: frame n's step did not reach frame n+2 in a slot two or more
below the one that made it (*Known limitations*), and its failing test is
the ``tone_move`` scenario, which fails at frame n+2 on both copies without the
change (``make sample-bench-fails``; ``make sample-lanes3`` runs it with
three lanes). The sequencer samples the phases after the last loop step, as
patches in ``eco/sample/`` to the RTL, the model, the vectors and the bench,
which both copies take last; both parts are laid out anew.

ALWAR-SCC-SP 1.0 is a derivative on release 1.3.1's copy. Its reason is the
cost of the die: the two-port weight SRAMs set it, and the schedule needs
one port (*ALWAR-SCC-SP 1.0 (single-port derivative)*). The RTL change is
the weight wrapper on the single-port macro and the IDCODE's part number,
as patches in ``eco/sp/``; its failing test is the write-on-read copy that
the locked bench must fail through the macro model's check. The layout is
a full one on its own outline under settings whose defaults keep the
releases' layouts.

Known limitations
-----------------

- Releases 1.0 to 1.3.1 sample slot ``k`` in cycle ``G + 14 + k`` and carry
  the phase ``10 - k`` increments forward. A step that frame n makes in
  slot ``k`` then reaches frame n+2 only in slots ``k - 1`` and later; a
  tone that frame n+2's map names two or more slots lower, after a map
  change or in a second slot, gets it in frame n+3. Release 1.4 and
  ALWAR-SCC-SP 1.0 sample after the last step (*Loop delay*).

- Release 1.2's partial sums and integrals have one gate each, which opens
  whenever any of their elements loads (20 and 4 edges in 24 in the
  workload), since a gate per element of an unpacked array would rename the
  registers. Six of its gates open in nearly every edge of the workload and
  save power only where the block idles.
- A two-state simulation of release 1.2's RTL that starts with ``rst_n``
  already low gives the registers behind a closed gate no falling edge of
  the reset, so they keep their start values until their gate opens. The
  flops' clear acts on the level in silicon; a simulation from random
  values must hold ``rst_n`` high for two ``clk`` edges before it falls,
  so that the datapath reset synchronizer's output falls too (design
  review, G1).
- Release 1.2's coverage leaves out the else arms of its gated registers'
  enables, which only ``scan_en`` reaches, and one arm of the BIST
  controller that ``rst_n`` reaches in its RESULT state, which the bench
  does not run. A mutant of the lanes' configuration compare survives the
  sign-off's draw: it matters only when one bit of a frame copy changes
  alone, which the locked bench never does; release 1.3's unit bench of
  the lane kills it.
- The sign-off's timer takes a clock gate whose enable is a constant 0 for
  shut even where its test input is held at 1. Release 1.3's bank gates
  therefore take their enable from ``scan_en`` and not from a tie, and a
  metal-only change that takes a bank moves the enable to a functional net;
  a gate with a tied-low enable would leave its registers untimed in the
  shift mode (*Flop banks*).
- A gate-level scan run checks the captured state only for unknowns, so it
  would not see a bank flop that loads at a capture; a probe saw none.

- In a four-state simulation, an ``NCOTRIM`` request made before the first
  ``rst_n``, or after ``trst_n`` alone, reads unknown trim bits, since the
  trims are unknown until ``rst_n`` clears them (release 1.1).
- ``rst_n`` alone does not make the BIST controller's start detection known
  in a four-state simulation, because the TAP's run request is cleared only
  by ``trst_n``. In silicon the request holds still and no run starts, and
  after ``trst_n`` every state is known.

- Each gain state's weights update only in the frames that carry it, at the
  frame rate divided by the number of states in use. Two spurs that nearly
  coincide modulo that rate look alike to those weights, so the loop can
  pull each of their NCO tones toward the other spur. With the workload's
  two states, a spur 2 kHz from the alias of the 8.952 MHz spur at half the
  frame rate drove the two tones to -2186 and +2366 Hz, and left them at
  -862 and +784 Hz after 16,000 frames. At 10 kHz from the alias they
  wandered by up to 4.9 kHz with 22 dB of suppression left, while an exact
  alias only kept the start offsets for a while (at most 128 Hz, below
  10 Hz from frame 7,000). ``model/alias_drift.py`` runs these cases and
  writes their figures to ``tests/cases/alias_drift.txt``. The workload's
  spurs lie at least 715 kHz apart modulo half the frame rate, but within
  0.8 kHz modulo a quarter of it, where four gain states held two tones
  134 Hz off for a while. The receiver's frequency plan must keep its spurs
  apart at the update rate of every gain pattern it uses. Release 1.1's
  ``NCOTRIM`` lets the chip read the trims and see such a drift, and
  release 1.3.1's hold lets firmware freeze the drifting tone's slots
  (*Loop hold (release 1.3.1)*).
- A frame off the grid, and the first frame after the timer was idle, is
  output uncancelled.
- An output due within three edges before an asynchronous ``rst_n``
  assertion may or may not appear.
- The reference model leaves out the TAP and the memory BIST, so the
  testbench checks them against this specification and the interface
  specification directly.
- The RTL has no scan chains, which scan insertion adds to the netlist, so
  only the netlist can be shifted.
- The synthesis of 48,642 cells is well above the estimate of 32,000
  instances, though under the limit of 64,000.
