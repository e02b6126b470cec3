ALWAR-SCC interface
===================

This document gives what is seen at the ports of ``alwar_scc`` and in its
registers, with the outcome wherever two requests can meet on one address or
resource. Formats, the schedule and the loop are in the specification.

Ports
-----

=================  =====  ====  ============================================
Port               Dir    Bits  Use
=================  =====  ====  ============================================
``clk``            in     1     main clock, 137.5 MHz (25 MHz in shift)
``rst_n``          in     1     main reset, active low, asynchronous assert
``in_valid``       in     1     frame strobe, one cycle per frame
``in_i``           in     168   channel ``c`` in bits ``14c+13:14c``
``in_q``           in     168   as ``in_i``
``in_gain``        in     60    channel ``c`` in bits ``5c+4:5c``
``out_valid``      out    1     high for the one cycle in which a frame's
                                output appears
``out_i``          out    192   channel ``c`` in bits ``16c+15:16c``
``out_q``          out    192   as ``out_i``
``ring_clk``       in     1     ring clock, 25 MHz
``ring_rst_n``     in     1     ring reset, active low
``ring_in``        in     1     ring serial input
``ring_shift``     in     1     shift enable
``ring_update``    in     1     update request
``ring_out``       out    1     ring serial output
``tck``            in     1     test clock, 20 MHz
``trst_n``         in     1     test reset, active low
``tms``            in     1     test mode select
``tdi``            in     1     test data input
``tdo``            out    1     test data output, changes on the falling
                                ``tck`` edge
``tdo_en``         out    1     high while ``tdo`` carries data
``scan_en``        in     1     scan shift enable
``test_mode``      in     1     test mode
``scan_in``        in     9     scan chain inputs, chain 8 on ``ring_clk``
``scan_out``       out    9     scan chain outputs (zero in the RTL, chains
                                are stitched in the layout)
=================  =====  ====  ============================================

Inputs are sampled on the rising edge of their clock and outputs change
after it, except ``tdo`` and ``tdo_en``. Every input is timed for a
``sg13g2_buf_4`` driver and every output for 25 fF.

Frame interface
---------------

A frame is one cycle with ``in_valid`` high. It is accepted or dropped as the
specification's frame timer describes, and an accepted frame appears at the
output 31 cycles later: if ``in_valid`` is sampled at edge ``b``,
``out_valid`` is high in the cycle after edge ``b + 31`` and ``out_i`` and
``out_q`` change at that edge and hold until the next output. There is no
backpressure and no output for a dropped frame.

Configuration ring
------------------

The ring is a 297-bit shift stage on ``ring_clk`` and an update stage on
``clk``. At each rising ``ring_clk`` edge with ``ring_shift`` high the stage
shifts one place toward bit 0: ``ring_in`` enters bit 296 and ``ring_out``
shows bit 0, so the image goes in bit 0 first and the previous image comes
out in the same order. With ``ring_shift`` low and ``ring_update`` high at a
rising edge, the shift stage is copied into the update stage by a strobe
that crosses to ``clk`` and loads all 297 bits at one ``clk`` edge, at most
four ``clk`` cycles later. The master keeps ``ring_shift`` low for two
``ring_clk`` cycles after ``ring_update`` and leaves two cycles between
updates. ``ring_update`` together with ``ring_shift`` is ignored (the shift
happens).

Test access port
----------------

The TAP follows IEEE 1149.1 (see the boundary-scan articles "Регистры и
команды граничного сканирования", JTAG.TEST, and the laboratory guide
"Система граничного сканування", section on the TAP controller). The
instruction register has 4 bits and captures ``0101``.

============  ======  ===============================================
Instruction   Code    Data register
============  ======  ===============================================
``IDCODE``    0001    32-bit identification, ``0x1A5C0001``
``MBIST``     1000    14-bit BIST register
``BYPASS``    1111    1-bit bypass, captures 0
others                bypass
============  ======  ===============================================

``trst_n`` low or five ``tck`` edges with ``tms`` high put the TAP in
Test-Logic-Reset, which selects ``IDCODE``. ``tdo_en`` is high from the
falling edge after entering Shift-IR or Shift-DR to the falling edge after
leaving it, and ``tdo`` changes only on falling edges.

The BIST register captures ``{fail[11:0], fail_any, done}`` (bit 0 is
``done``), with ``fail`` and ``fail_any`` zero while ``done`` is low. At
Update-DR with ``MBIST`` selected, a shifted bit 0 of 1 starts a BIST run.
``fail[c]`` is set when macro ``c`` returned a wrong word.

Outcomes where requests meet
----------------------------

These rules are normative and are what the testbench checks.

- A configuration update that lands in a timer period applies from the next
  period start: ``base`` at once, the rest with the frames captured after
  the references of that period were built. An update that lands on the
  period start edge itself waits for the following period start.
- A tone-map change applies whole to the first frame whose references were
  built under the new map, both to its references and to its weight
  addresses and loop steps.
- A gain-state change selects the weights of the new state in the same
  frame; the weights of the old state are kept.
- A frame sooner than 24 cycles after the last accepted one is dropped. A
  missing frame changes nothing but the phase, which follows time. A frame
  off the timer's grid realigns the timer and is cancelled and output
  without weight update or loop step.
- A frame offered during ``rst_n``, the weight clear, a BIST run or its
  entry and exit is dropped. The first frame after ``rst_n`` or a BIST run
  starts the timer, is output and does not update.
- ``rst_n`` in mid-traffic drops every frame in flight (no ``out_valid``)
  and clears ``out_valid``, ``out_i`` and ``out_q``.
- A BIST start during traffic stops acceptance at once; frames already in
  flight complete and are output. After the run every weight is zero.
- A BIST start while a run is in progress is ignored. The result stays until
  the next start or ``rst_n``. Reading the BIST register during a run gives
  ``done`` = 0.
