ALWAR-SCC specification
=======================

ALWAR-SCC removes clock-plan spurs from the twelve channels of the receiver.
Every 24 cycles of the 137.5 MHz main clock it takes one frame of twelve
14-bit I/Q samples, each with a 5-bit gain state, subtracts a synthesized sum
of tones from every sample and returns twelve 16-bit cancelled samples. Each
tone is a complex LMS weight times a reference from a shared NCO bank. The
weights are kept in twelve two-port SRAMs, one per channel, addressed by gain
state, so a gain-state change picks up the weights that were learned for that
state. A frequency loop trims the increment of each NCO tone from the weight
rotation summed over all channels.

The block is one flat level, ``alwar_scc``, on IHP SG13G2. This document is
the reference for the RTL, the reference model in ``model/`` and the
testbench. What is seen at the ports and registers is given in the interface
specification (doc/interface.rst names the same document; it is cited as the
*interface specification* below).

Sizes and terms
---------------

``LANES`` is the one sizing parameter (2 or 3). The names below are used
throughout.

=============  ==========================  ===========  ===========
Symbol         Meaning                     LANES = 2    LANES = 3
=============  ==========================  ===========  ===========
``T``          tone slots per channel,     4            6
               ``2 * LANES``
``C``          channels per lane,          6            4
               ``12 / LANES``
``s``          slot of a frame, 0 to 23    ``s = j*T + k``
``j``          channel slot in a lane      0 to 5       0 to 3
``k``          tone slot                   0 to 3       0 to 5
=============  ==========================  ===========  ===========

Lane ``l`` serves the adjacent channels ``l*C`` to ``l*C + C - 1``; channel
slot ``j`` of lane ``l`` is channel ``l*C + j``. The NCO bank always runs all
eight NCO tones (``t`` = 0 to 7). The tone map of the configuration names the
NCO tone of each tone slot, so each channel cancels ``T`` tones.

Cycles are counted in rising edges of ``clk``. "Edge ``c``" is a rising edge
and "cycle ``c``" the period that follows it, so a register loaded at edge
``c`` shows its new value in cycle ``c``. Within a frame, edge 0 is the edge
that captures the frame in the input register.

Number formats
--------------

All values are two's complement. ``rnd(v, n)`` is ``(v + 2**(n-1)) >> n``
with an arithmetic shift (round half up), ``sat16`` and ``sat32`` clamp to
the signed 16-bit and 32-bit range, and ``>>>`` is an arithmetic shift that
keeps the full width of its operand.

==================  =======  ==============================================
Quantity            Bits     Definition
==================  =======  ==============================================
sample ``x``        14       ``in_i``/``in_q`` of one channel
reference ``r``     10 + 10  ``c + j*s``, cosine and sine, in -511 to 511
weight ``w``        16 + 16  ``wi + j*wq``, SRAM word ``{wi, wq}``
product ``y``       26 + 26  ``yi = wi*c - wq*s``, ``yq = wi*s + wq*c``
tone sum ``S``      29 + 29  sum of ``y`` over the ``T`` tone slots
error ``e``         16 + 16  ``sat16((x << 2) - rnd(S, 9))``, per part
gradient ``g``      26 + 26  ``gi = ei*c + eq*s``, ``gq = eq*c - ei*s``
rotation ``rho``    42       ``eq*yi - ei*yq``, exactly ``Im(e * conj(y))``
loop sum ``R``      46       sum of ``rho`` over the twelve channels
phase ``phi``       32       unsigned, one turn is ``2**32``
increment           32       unsigned, per ``clk`` cycle
trim                32       signed
==================  =======  ==============================================

A weight of 4 units cancels a tone of one input LSB at a reference of 512,
so the weight range covers a full-scale spur. The output is ``e`` itself,
which keeps two fractional bits of the input.

Tone synthesis and weight update
--------------------------------

For one channel with sample ``x``, weights ``w_k`` and references ``r_k``
(``k`` = 0 to ``T - 1``) of one frame:

.. code-block:: text

   y_k  = w_k * r_k                           (complex, exact)
   S    = sum over k of y_k
   e    = sat16((x << 2) - rnd(S, 9))          if cancel = 1
   e    = x << 2                               if cancel = 0
   g_k  = e * conj(r_k)
   w_k' = sat16(w_k - leak_term(w_k) + rnd(g_k, 9 + step))   for I and Q alike
   leak_term(v) = 0 if leak = 0, else v >>> leak
   rho_k = Im(e * conj(y_k)) = eq*yi_k - ei*yq_k

``w_k'`` is written back to the word it was read from, and only when the
frame updates (see `Frame timer`_). The rotation ``rho_k`` is the step
``mu * Im(e * conj(r_k) * conj(w_k))`` scaled by ``2**(9 + step)``, with
``mu = 2**-step``. It is taken from the full-precision product that the lane
already holds, so the leakage and the rounding of ``w_k'`` are left out of it.

Frequency loop
--------------

For each tone slot ``k`` of an updating frame, with loop = 1, the loop sums
``rho_k`` over all twelve channels into ``R_k`` (46 bits, exact) and runs a PI
step on the NCO tone ``t = map[k]`` that the frame used:

.. code-block:: text

   I[t]    <= sat32(I[t] + sat32(R_k >>> ki))
   trim[t] <= sat32(sat32(R_k >>> kp) + sat32(I[t] + sat32(R_k >>> ki)))

The steps of one frame run in tone-slot order, so a tone named twice in the
map is stepped twice. ``kp``, ``ki``, loop and the map are the frame's own
configuration (see `Configuration`_). Both registers of the step of slot
``k`` load at edge ``36 + k`` of the frame. ``I`` and ``trim`` are cleared by
``rst_n`` and hold while the loop is off. A weight that turns
counter-clockwise frame by frame gives a negative ``R``, which lowers the
increment of an NCO that runs fast.

NCO bank and CORDIC
-------------------

Each NCO tone ``t`` has a phase accumulator that advances every ``clk``
cycle, so its phase always follows time, whatever frames arrive:

.. code-block:: text

   phi[t] at c+1 = phi[t] at c + inc[t] at c            (mod 2**32)
   inc[t] at c+1 = base[t] at c + trim[t] at c           (mod 2**32)

``base[t]`` is the active base increment (see `Configuration`_). Both
registers are cleared by ``rst_n`` and hold at zero until the first accepted
frame after the reset, at whose capture edge ``G0`` they start: ``phi`` and
``inc`` are zero in cycle ``G0``. A BIST run does not stop them.

The reference of tone slot ``k`` for the frame at the next grid point is
made from the phase ``phi[map[k]]`` in cycle ``G + 14 + k``, where ``G`` is
the start edge of the current timer period and ``map`` the tone map latched
at ``G``. A trim loaded at edge ``36 + k`` of frame ``n`` therefore changes
the increment from cycle ``37 + k`` and the phase sampled for frame ``n + 2``
in cycle ``38 + k``. The phase is sampled a fixed 10 - k cycles ahead of the
grid point, and the weights absorb that constant offset.

The CORDIC turns the phase into cosine and sine:

.. code-block:: text

   a  = (phi >> 16) + 8192                 (16 bits, mod 2**16)
   q  = a[15:14]                           quadrant
   z  = a[13:0] - 8192                     signed, one turn is 2**16
   x  = 9930, y = 0                        16-bit signed
   for i in 0 .. 11:
       d  = +1 if z >= 0 else -1
       x, y, z = x - d*(y >>> i), y + d*(x >>> i), z - d*atan[i]
   cr = clamp(rnd(x, 5), -511, 511), sr = clamp(rnd(y, 5), -511, 511)
   (c, s) = (cr, sr), (-sr, cr), (-cr, -sr), (sr, -cr)   for q = 0, 1, 2, 3

``atan[i] = round(2**16 * atan(2**-i) / (2*pi))``, which is 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5. All shifts are arithmetic and the
three updates of one iteration use the values before it. The result is
valid seven cycles after the phase is sampled.

Frame timer
-----------

The NCO timebase is a free-running 24-cycle frame timer, not the count of
accepted frames. After ``rst_n`` and after a BIST run the timer is idle. The
first accepted frame starts it: its capture edge is a period start, and the
timer then starts a new period every 24 cycles whether or not a frame comes.

A frame is accepted at edge ``b`` when ``in_valid`` is high there, the block
is ready (not in reset, weight clear or BIST) and ``b`` is at least 24 edges
after the last accepted frame. Other frames are dropped and give no output.

An accepted frame whose capture edge is a period start is on the grid. Any
other accepted frame is off the grid and realigns the timer: its capture edge
becomes a period start. A frame updates (writes weights and steps the loop)
only when it is on the grid, is not the first frame after the timer was idle,
and its configuration has cancel = 1 and adapt = 1. Every accepted frame is
cancelled and output.

Reference buffer
----------------

The reference buffer has two banks. In each period one bank is written (the
write bank) and the other is read by the frame captured at the period's
start edge (the read bank). At a period start the banks swap roles, except
at a realignment, where they keep them: the off-grid frame reads the bank
that the cut period was reading, and the new period writes the bank that the
cut period was writing. A bank holds, for each tone slot, the reference and
the NCO tone index it was built for, and the frame configuration.

At each period start edge ``G`` the write bank takes the tone map and the
frame configuration from the update stage of the configuration ring. The
references follow from ``G + 14 + k``. The tone index of a slot is therefore
in the bank long before the weight address needs it, whatever pipeline the
loop and the broadcast have. A frame copies the configuration of its read bank
at its capture edge and uses that copy until its last write-back and loop
step. A tone-map change takes effect whole at the first frame whose
references were built under the new map.

Before the first frame after ``rst_n`` both banks hold zeros (cancel = 0 and
zero references). After a BIST run they keep their contents.

Configuration
-------------

The ring image is 297 bits, shifted in bit 0 first (see the interface
specification for the protocol).

=========  =====  ==========================================================
Bits       Name   Use
=========  =====  ==========================================================
0          cancel subtract the tone sum
1          adapt  write weight updates
2          loop   run the frequency loop
6:3        step   ``mu = 2**-step``
10:7       leak   leakage shift, 0 for none
16:11      kp     proportional shift of the PI step
22:17      ki     integral shift of the PI step
40:23      map    NCO tone of tone slot ``k`` in bits ``23 + 3k`` upward,
                  slots 0 to 5 (slots from ``T`` upward unused)
296:41     base   base increment of NCO tone ``t`` in bits ``41 + 32t``
                  upward
=========  =====  ==========================================================

Every field resets to zero with ``ring_rst_n``, which gives pass-through
(``out = in << 2``). ``base`` and, at each frame's capture, the rest are taken
from the update stage at period start edges as described above, so the whole
image applies at once.

Schedule
--------

Slot ``s`` issues at cycle ``1 + s``. In slot ``s`` every lane works on its
channel slot ``j = s / T`` and on tone slot ``k = s % T``, so all lanes work
on one tone in one cycle. A lane copies a channel's sample and gain from the
input register in the channel's first slot, by cycle 21 at the latest.

=================================================  ==================
Step                                               Edge or cycle
=================================================  ==================
Weight address at the SRAM pins (wrapper register) ``issue + 1``
Read data in the wrapper's capture register        ``issue + 3``
Product ``y_k`` in the lane                        ``issue + 5``
Error of channel slot ``j`` (``jT + T + 6``)       30 for the last
Output register with all twelve channels           edge 31
Rotation ``rho`` of slot ``s`` at the lane output  cycle ``s + T + 9``
Weight write-back of slot ``s`` at the lane output cycle ``s + T + 9``
Loop sum of tone slot ``k`` complete               edge ``34 + k``
PI step, ``I`` and ``trim`` of tone slot ``k``     edge ``36 + k``
Increment with the new trim                        cycle ``37 + k``
Phase of slot ``k`` sampled for frame ``n + 2``    cycle ``38 + k``
Reference in the write bank                        by edge ``48 + k``
First multiply with it in frame ``n + 2``          cycle ``53 + k``
=================================================  ==================

A weight is read at ``issue + 2`` at the array and written back by
``issue + T + 11``, at most 17 cycles later, so the next frame's read of the
same word, at least 24 cycles later, always sees the new weight, and a read
and a write never meet on one word in one cycle.

Frame ``n + 1`` multiplies up to cycle 29 of its own frame while frame
``n + 2``'s references are written from cycle 45 of frame ``n``, which is cycle
21 of frame ``n + 1``; the ping-pong banks keep the two apart. Each lane
carries every slot's reference, weight and product down to its update.

Memories
--------

Each channel has one ``RM_IHPSG13_2P_256x32_c2_bm_bist``. The address is
``{gain[4:0], t[2:0]}`` with ``t`` the NCO tone of the slot, and the word is
``{wi, wq}``. Port A reads and port B writes. Bit masks are tied to all ones,
``A_DLY`` and ``B_DLY`` to 1. BIST drives the macro's own BIST pins and
``*_BIST_EN``, so the functional path has no extra multiplexer.

After ``rst_n`` is released the sequencer writes zeros to all 256 words of
every macro, and no frame is accepted until edge ``e0 + 260``, where ``e0`` is
the first edge at which ``rst_n`` is sampled high.

Memory BIST runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) with solid
data on all twelve macros at once, one operation per cycle, reading through
port A and writing through port B. It leaves every word at zero. A BIST
start stops frame acceptance, waits until no frame is in flight (48 cycles
after the last accepted frame), holds every enable low for a cycle on each
side of each ``*_BIST_EN`` edge, and only then runs. The exit uses the same
sequence, after which frames are accepted again and the timer is idle.

Clocks, resets and modes
------------------------

=============  =========================  =============================
Clock          Period                     Relation
=============  =========================  =============================
``clk``        7.2727 ns, 40 ns in shift  main
``ring_clk``   40 ns                      asynchronous to ``clk``
``tck``        50 ns                      asynchronous to ``clk``
=============  =========================  =============================

=============  =====================================  ======================
Reset          Effect alone                           Minimum length
=============  =====================================  ======================
``rst_n``      clears the datapath, NCO, loop, timer  8 ``clk`` cycles
               and BIST result, then clears the
               weights; BIST is left through its exit
               sequence; the configuration is kept
``ring_rst_n`` clears the shift and update stages     4 ``ring_clk`` and
               (assertion and release synchronized    4 ``clk`` cycles
               in both domains); the datapath applies
               the defaults from the next period start
``trst_n``     puts the TAP in Test-Logic-Reset with  one ``tck`` period
               IDCODE selected, asynchronously
=============  =====================================  ======================

``rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer. ``ring_rst_n`` is synchronized on both sides, so the
update stage and the update strobe are cleared at one ``clk`` edge and an
update never leaves a mix of old and new fields. ``rst_n`` does not reset
the update stage or its strobe path, so an update that lands during
``rst_n`` completes whole.

=========  ============================================  ===================
Mode       Clocks                                        Case analysis
=========  ============================================  ===================
func       ``clk`` 7.2727, ``ring_clk`` 40, ``tck`` 50   ``scan_en`` 0,
                                                         ``test_mode`` 0,
                                                         BIST enable off
shift      ``clk`` 40, ``ring_clk`` 40                   ``scan_en`` 1,
                                                         ``test_mode`` 1
bist       ``clk`` 7.2727, ``ring_clk`` 40, ``tck`` 50   ``scan_en`` 0,
                                                         ``test_mode`` 0,
                                                         BIST enable on
=========  ============================================  ===================

``test_mode`` bypasses the reset synchronizers, opens the clock gates and
holds the SRAM enables low. Scan has nine chains, eight on ``clk`` and one on
``ring_clk``.
