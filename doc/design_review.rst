ALWAR-SCC design review
=======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added the cases R1 to R3, and a reading of the
first signed-off layout (runs r05 and r06) as a hand-off added C1 to C10.
The plan of release 1.1 (the ``NCOTRIM`` readback) raised E1 to E5 before
its RTL was written, and a reader who had no part in the change then tried
to break the patched design, including the scan and bist modes, which added
E6 to E9; the project's own scan run on the first ECO layout added E10.
The plan of release 1.2 (clock gating for power, a new layout of release
1.1) raised P1 to P5 before its RTL was written, and a reader who had no
part in the change then tried to break the gating (scan shift and capture,
BIST entry and exit, resets, four states, crossings, timing), which added
G1 to G4. The plan of release 1.3 (spare cells and the version in metal,
the production base) raised S1 to S4, and a reader who had no part in the
change then tried to break the base, which added the cases from V1 on.
The plan of release 1.4 (the 162.5 MHz speed grade) raised F1 to F5, its
first runs F6 and F7, and a reader who had no part in the release then read
the closed layout and its sign-off, which added W1 to W10. The plan of
ALWAR-SCC-SP 1.0 (the single-port derivative) raised D1 to D3, and a reader
who had no part in the derivative then read its closed layout and sign-off
(run r25), which added K1 to K8; run r26 signed off the layout that K1
changed, and run r28 the layout with the power recovery that closed K3's
goal. The cases that held are listed after the table. Each row gives the
failing case, its severity, what changed and the test or run that covers
it. Bench runs are named by their ``+test`` argument; layout runs by their
record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With two lanes, frame n+1 still forms ``e * conj(r_k)`` for its last
       channel at 55 + k while frame n+2's reference of tone k reaches the
       lanes at 47 + k. A buffer that copies next into current at the frame
       boundary hands the update the wrong frame's reference, and weights of
       fast tones diverge.
     - serious
     - Two reference banks switched by period, and each lane carries every
       slot's reference with its weight and product down to the update.
     - ``loop`` (tones near a quarter and near half of the frame rate,
       converging and bit exact against the model)
   * - O2
     - One register on the cross-lane sum made frame n's error steer frame
       n+3, because the phase step was pinned to a fixed cycle.
     - moderate
     - The loop's PI step loads at 36 + k and the increment changes from
       37 + k; the phase for frame n+2 is sampled at 38 + k, and in release
       1.4 and ALWAR-SCC-SP 1.0 at 36 + T + k, after the last step. The
       schedule gives every register its cycle.
     - ``loop`` (the generator checks that a loop one frame late changes
       the outputs, and the bench compares them bit for bit)
   * - O3
     - The identity rotation = ``Im(dw * conj(w))`` holds only before
       leakage and rounding (leakage of ``w = 1023 - 1j`` adds -1023).
     - minor
     - The rotation is defined as ``Im(e * conj(y))`` with ``y`` at full
       precision; the specification says that leakage and rounding are left
       out.
     - every bench run compares against the model, which uses this form
   * - O4
     - The instance breakdown added up to 28,200, not 32,000.
     - minor
     - Breakdown completed; ``LANES`` set from the first synthesis.
     - first synthesis record in ``runs/``
   * - L1
     - Frames at 0, 24, 47 and 72: the early frame is dropped and an NCO that
       counts frames cancels the frame at 72 with a reference one sample old,
       90 degrees off for a tone at 137.5/96 MHz.
     - serious
     - The NCO phase follows time (a free-running timer and per-cycle phase
       accumulators); an off-grid frame realigns the timer and is output
       without weight update or loop step.
     - ``grid`` (early, missing and off-grid frames against the model)
   * - L2
     - BIST entry during traffic breaks the macro's rule of no access in the
       cycle before and after ``*_BIST_EN`` changes, lanes take March data
       as weights and late write-backs land after March C-.
     - serious
     - BIST start stops acceptance, waits for an idle datapath, holds every
       enable low around each ``*_BIST_EN`` edge and leaves the same way;
       ``rst_n`` never clears ``*_BIST_EN`` asynchronously.
     - ``bist`` (start during traffic, the SRAM model flags any access next
       to a ``*_BIST_EN`` edge, pass read through the TAP, pass-through
       outputs after the run) and ``bist_fault``
   * - L3
     - Remapping slot 0 from tone 2 to tone 6 at cycle 20 of frame n paired
       ``w6`` with ``r2`` for 14 channel-frames and wrote wrong updates into
       tone 6's words.
     - moderate
     - Each bank holds its slots' NCO tone indices and the frame copies the
       map with its references; weight address and loop step take the tone
       from that copy.
     - ``tonemap``
   * - L4
     - ``ring_rst_n`` between ``ring_update`` and the load left reset values
       or a mix in the update stage; ``rst_n`` returned the configuration to
       defaults with no sign to the ring master.
     - moderate
     - The update stage belongs to the ring and only ``ring_rst_n`` resets
       it; an update that meets a reset is lost or completes whole.
     - ``resets``, ``reset_cross``
   * - L5
     - A synchronized ``trst_n`` released with TMS high ignores two TCK
       edges, so the host's TMS sequence lands in the wrong state.
     - minor
     - ``trst_n`` resets the TAP directly.
     - ``tap``
   * - B1
     - Twelve macros with 95 um channels and 15 um gaps take 2288.6 um
       against a core of about 2302 um, with no margin.
     - serious
     - 80 um wrapper channels and 10 um back gaps under a placement
       blockage: 2174 um.
     - first placed floorplan, run r02 (column fit and channel density in
       its record in ``runs/``)
   * - B2
     - The breakdown and the lane rule disagreed (as O4).
     - moderate
     - As O4.
     - as O4
   * - B3
     - The via limits were read as current density instead of per cut.
     - not a fault
     - None; the kit's process specification (section on maximum current
       densities) gives them per via.
     - the own current-density check in ``make signoff`` (per cut on
       cut layers)
   * - B4
     - SRAM input hold taken at a sharp clock edge; at 0.35 ns slew it needs
       about 210 delay cells per macro.
     - minor
     - Macros clocked at least 0.35 ns before their wrapper registers.
     - routed run r05: the SRAMs lead their wrapper registers by 0.76 to
       0.96 ns at the slow corner, hold is met at every corner, and hold
       repair added 601 cells, 224 of them delay cells
   * - R1
     - Weights for a 10 MHz spur have converged in several gain states. A
       frame 31 cycles after the last realigns the timer; an NCO that steps
       a fixed 24-cycle increment per period leaves every later reference
       183 degrees behind, and the other gain states' weights then double
       the spur instead of cancelling it.
     - serious
     - Phase accumulators advance every ``clk`` cycle, so a realignment
       cannot shift the phase against time.
     - ``grid`` (the generator checks that the other gain states still
       cancel after the realignment)
   * - R2
     - With ``g + b = 5`` the reference entry, and the tone index in it,
       reaches the lanes at 52 while slot 0 of frame n+2 addresses the SRAM
       at 49, so a remapped slot reads the old tone's weight and writes it
       over the new tone's.
     - serious
     - The tone map is latched into the write bank at the period start, 24
       cycles before the next frame, and the frame carries each index with
       its weight to the write-back.
     - ``tonemap`` (remap of slot 0 from tone 0 to tone 5)
   * - R3
     - ``rst_n`` clearing the update strobe asynchronously lets some update
       bits load and others hold; ``ring_rst_n`` cleared the update stage
       asynchronously while the lanes ran.
     - serious
     - ``rst_n`` does not reach the update path; ``ring_rst_n`` is
       synchronized in assertion and release in both domains, so every bit
       clears at one edge.
     - ``resets`` (update during ``rst_n``) and ``reset_cross`` (resets in
       each cycle of the crossing)
   * - C1
     - The outline took the 1.6 to 1 ratio for the core, and the margins made
       the die 1589.76 by 2491.02 um, 1.567 to 1, while the chip floorplan
       reserves a 1.6 to 1 boundary for the block.
     - serious
     - The floorplan sizes the die at 1.6 to 1 and puts the core inside it
       at 53%: 1574.40 by 2519.04 um, 3,965,977 um2.
     - placed-design check (die ratio and utilization); sign-off goal
       ``die_area_um2``; run r07
   * - C2
     - ``clk`` entered at the north-west corner, so its tree reached the
       south-east from one end: 1.71 to 1.85 ns of insertion at the slow
       corner, a quarter of the period under the 5% derate. The sign-off
       feed points were typed coordinates of the old supply pins.
     - moderate
     - The north pins move as a group after the first placement so that
       ``clk`` stands over its sinks' centre; the feed points are written
       from the DEF and checked against it before every whole run.
     - placed-design check (``clock pin``, and a copy with ``clk`` moved
       that fails it); ``supply-sources`` and its moved-pin case; run r07
   * - C3
     - Only the SRAMs and their wrappers were placed by plan. The placer put
       the ring, NCO and frequency loop in the north and lane 0 below them,
       away from its channels, and nothing held the plan's unit heights.
     - moderate
     - Frame registers fixed at their pins by script; lanes, NCO and
       CORDIC, reference buffer and frequency loop moved to their planned
       heights after the first placement; unit bars in the placed-design
       check; a placement picture coloured by unit.
     - placed-design check (``frame registers``, ``unit placement``, and
       a copy with lane 0 moved south that fails it); run r07
   * - C4
     - The grid was one even TopMetal1 pitch, and a Metal1 rail under the
       lanes reached 89% of the electromigration bar at the typical corner,
       about 98% at the fast corner where the current is highest; the
       corner of the measurement was not the worst one.
     - serious
     - TopMetal1 pitch halved to 50 um with narrower straps and rail vias
       of four columns at most; power, drop and current density taken at
       the fast corner.
     - sign-off ``ir`` at the fast corner; ``current-density`` and
       ``power-report``; run r07
   * - C5
     - The trunk rule was applied after the tree was built, and each SRAM
       pair was hung higher in the tree with no check of the skew it added;
       the climb read ideal arrivals of zero, and every pair went to the
       top of its branch (lead 0.76 to 0.96 ns).
     - moderate
     - The builder gets the trunk rule's wire and buffers chosen from the
       Liberty; the taps are placed in a stage of their own on propagated
       clocks, each at the deepest level that gives a 0.45 ns lead, and the
       stage fails if they add more than 0.03 ns of skew.
     - ``4_2_sram_taps`` stage; clock report before (r06) and after (r07)
   * - C6
     - Global routing left 328 tracks over the planned capacity at the
       channel mouths, which the record gave as no overflow. The rail via
       stacks under the TopMetal1 straps took a share of every row's tracks
       there.
     - moderate
     - No rail vias in the first 160 um of each channel, 90 um channels,
       and global routing fails on any edge over the planned capacity.
     - ``5_1_global_route`` stage; run r07
   * - C7
     - Hold was repaired once, on placement estimates, and routing left
       +0.062 ns; the flow had no ECO stage.
     - moderate
     - ``flow/eco.tcl`` repairs the routed, extracted database in every
       mode to the 0.1 ns margin and routes the touched nets again.
     - ``5_3_eco`` stage and its change list; run r07
   * - C8
     - The layout scripts used commands that only the team's
       place-and-route tool has.
     - minor
     - Those commands stand in ``tools/layout_hooks.tcl``; the scripts use
       OpenROAD's extraction, ``set_dont_touch`` and the router's own
       congestion report.
     - every layout stage of run r07
   * - C9
     - The records gave the worst slacks alone, not the paths or the
       exceptions' reach.
     - minor
     - ``checks/path_excerpts.py`` writes the worst paths and each
       exception's endpoints from the whole run.
     - ``runs/r07_paths.rst``
   * - C10
     - The README said that the constraints set no clock slew limit, while
       sign-off measures clock-pin slew at the typical corner.
     - minor
     - The README says what is measured, where and at which corner.
     - README, run r07
   * - E1
     - A trim of zero is a real value (after ``rst_n``, or with loop = 0),
       so a register that reads zeros for "no data" cannot be told from a
       real read.
     - serious
     - The trim register carries a valid flag and the tone of its word;
       "no word" is 36 zeros with valid = 0.
     - ``readback`` (reads after each ``rst_n`` release return 0 with
       valid = 1; the first capture after ``trst_n`` must be 36 zeros)
   * - E2
     - A scan that goes from Update-DR straight to Capture-DR captures
       before a two-stage acknowledge can arrive.
     - moderate
     - The capture takes the word only when no request is in flight, and
       reads 36 zeros otherwise; the interface allows either outcome there
       and gives the one-cycle wait in Run-Test/Idle that always reads it.
     - ``readback`` (six back-to-back scans, both outcomes seen); unit
       bench ``tests/unit/trim_readback_tb.sv``
   * - E3
     - ``rst_n`` clears the trims over the spread of the reset tree
       (5.86 ns in run r07), so a snapshot in that window is half cleared,
       and a read could hand it over as valid.
     - serious
     - ``clean``, cleared by the same tree, is sampled into ``good`` one
       edge after the snapshot; any snapshot that the clear may have met is
       marked not valid. ``clean`` is the only new load on the reset tree.
     - ``readback`` (acknowledge at A - 1, A, ``e0 + 2``, ``e0 + 3``);
       unit bench modes 1 and 5 (per-bit clear spread)
   * - E4
     - ``trst_n`` could change the tone select while ``clk`` samples it,
       and mix two tones in one word.
     - serious
     - The tone select has no reset and loads only at an accepted
       Update-DR, with no request in flight; the request synchronizer,
       request seen and acknowledge have no reset either.
     - ``readback`` (``trst_n`` on a raised and a lowered request and on a
       ready word); unit bench modes 2 and 5
   * - E5
     - The loop can step the tone being read at the snapshot edge.
     - minor
     - The snapshot takes the register's value before the edge, which the
       tone held; the next read sees the step.
     - ``readback`` (snapshot edge placed on a loop step, and one edge
       after one)
   * - E6
     - A scan load leaves the ``clk`` half's request, seen, acknowledge,
       ``good`` and snapshot at the shifted values while the TAP, which is
       not scanned, keeps its request and word flag. After the scan test and
       ``rst_n``, a capture read a word marked valid that no request
       produced (``0xFFFFFFFFF`` after a load of ones, gate-level, four
       states).
     - minor
     - None in the logic: after a scan test the host applies ``trst_n``
       with ``rst_n`` before ``NCOTRIM`` reads. The interface and the
       integration notes say so.
     - gate-level probe of the review (not in the project's runs)
   * - E7
     - In a four-state simulation, a request made before the first
       ``rst_n``, or after ``trst_n`` alone, reads unknown trim bits,
       because the trims are unknown until ``rst_n`` clears them.
     - minor
     - None: a known limitation. With the power-up order of the
       integration notes, and with ``rst_n`` before ``trst_n``, ``tdo``
       stays known.
     - ``gate-reset-x`` on the release 1.1 netlist (IDCODE after each
       reset order); four-state probe of the review
   * - E8
     - At the functional rates an Update-DR can never meet a request in
       flight, so the chip bench did not exercise the guard that keeps the
       tone select still; the bench passed with the guard removed.
     - moderate
     - A unit bench of the TAP and the ``clk`` half runs at ``clk`` periods
       of 60 and 150 ns as well, where Update-DRs meet requests in flight,
       and fails on a TAP without the guard.
     - ``make eco-unit`` (in CI and after sign-off), with its guardless
       copy
   * - E9
     - The specification said the request had no reset (it is cleared by
       ``trst_n``), and the integration notes still gave the release 1.0
       IDCODE and chain lengths.
     - minor
     - Both corrected.
     - documents of release 1.1
   * - E10
     - The TAP is not scanned and ``NCOTRIM``'s tone select has no reset,
       so after the power-up resets it is unknown. A scan capture loads the
       snapshot from it wherever the scanned request seen differs from the
       synchronized request, and the gate-level scan run read unknown bits
       from chain 3 after the capture (35 of 129 compared bits).
     - moderate
     - The scan test first loads the tone select through the TAP (one
       ``NCOTRIM`` scan after the resets); the integration notes' scan
       protocol says so, and the gate-level scan bench of release 1.1 does
       it. Gating the snapshot with ``test_mode`` would hide the multiplexer
       from scan as well, so it was not taken.
     - ``gate-scan`` on the release 1.1 netlist (run r09)
   * - P1
     - The power figure that the plan set out to cut, 97.9 mW for release
       1.1, is the average of the whole workload run, whose first 16 us are
       reset, weight clear and ring load. Over the frames release 1.1 draws
       105.2 mW and release 1.0 104.67 mW, and the drop and current density
       released for both were taken at the lower figure.
     - moderate
     - Release 1.2's configuration takes power over the frames (from
       17,000 ns to the end of the run) and its goal is set there. Both
       earlier releases are measured again over the frames, with drop and
       current density, in copies of their configurations; the released
       configurations stay as they are.
     - ``checks/power.mk`` on releases 1.0 and 1.1 (run r11); release 1.2's
       sign-off (run r12)
   * - P2
     - The target of 85% was set before the saving had been derived, so
       the plan could not say whether gating reaches it or which register
       sets carry it.
     - moderate
     - The specification derives the saving of each gated set from the
       per-instance power of release 1.0 over the frames, and the layout is
       judged after the clock tree by the project's own estimate from the
       workload's activity, before routing, then held against the sign-off
       figure.
     - *Clock gating (release 1.2)* in the specification; the estimate
       after the tree and the sign-off (run r12)
   * - P3
     - The kit's only integrated gate with a test input,
       ``sg13g2_slgcp_1``, comes in one drive strength. A gate that drives
       a set of dozens of registers itself breaks the 150 ps clock slew
       bar and the Liberty's fanout limit of 8.
     - serious
     - Each gate drives at most a leaf buffer's load: the tree builder
       hangs a buffer tree behind every gate with more than eight
       registers, the gate's output net then falls under the trunk rule,
       and the gate stands one or two levels above its registers, which
       the enable's clock-gating setup check includes.
     - the clock report's gate table and the sign-off's clock slew (run
       r12); the trunk check
   * - P4
     - The first placement moves the north pin group to put ``clk`` over
       its sinks. A new placement of a new netlist would move the pins of
       released silicon's neighbour, and the chip would see another block.
     - serious
     - Under release 1.2's settings the floorplan takes the outline and the
       pins from the committed release 1.1 abstract and nothing moves them;
       the default keeps release 1.0's move. The placed-design check
       compares every pin with that abstract, and the sign-off's [frozen]
       table keeps ports, pins, pin order and outline against release
       1.1's final DEF.
     - ``make r12-layout-check`` (a copy with the north group moved one
       pitch fails); the sign-off's ``frozen`` (run r12)
   * - P5
     - Release 1.2's layout would wait for release 1.1's ECO layout if it
       read the pins from its final DEF, and its sign-off then for the
       whole release 1.1 flow.
     - minor
     - The layout reads the committed release 1.1 abstract, so release
       1.2's synthesis and layout need only committed files and build
       beside release 1.0's. Only the sign-off's [frozen] comparison reads
       release 1.1's final DEF, which ``make signoff`` builds first.
     - ``make signoff`` from an empty build folder (run r13)
   * - G1
     - In a two-state simulation of the RTL that starts with ``rst_n``
       already low, the registers with an asynchronous clear behind a new
       gate see no falling edge of the reset and clear only at a clock
       edge, which a closed gate does not give: trims, NCO phases and the
       frame timer kept their random start values after 12 reset edges, and
       frames came out wrong (Verilator, random start, 20 of 88 runs; the
       release 1.1 RTL passed all 88).
     - moderate
     - None in the design: the flops' clear acts on the level in silicon,
       and the only gate-side cure, opening the gates on ``rst_n``, would
       make an enable read the reset synchronizer. The sign-off's bench
       runs start from zeros, and its gate-level runs from random values
       check each flop's clear once at time zero. An RTL simulation that
       starts from random values must give the datapath reset
       synchronizer's output a falling edge, so ``rst_n`` must be high for
       two ``clk`` edges before it falls; otherwise even the weight clear
       can be skipped (``clear_done`` and ``init_done`` starting at 1 shut
       its gate). Known limitation; seen again on release 1.3.1's and the
       derivative's RTL (seeds 1, 5 and 6 of ten, workload run).
     - probe of the review (not in the project's runs); the sign-off's
       ``bench`` and ``gatesim``
   * - G2
     - Three gates' enables read registers that have no reset: the BIST
       controller's march position, the wrappers' BIST group (any of its
       registers not zero) and the lanes' configuration copy (where it
       differs from the frame copies). From unknown values at power-up
       these gates never open in a four-state netlist simulation, so the
       registers stay unknown: the gate-level BIST run read
       ``xxxxxxxxxxxxxx0`` and saw no ``done``, and the reset run of the
       order ``trst_n``, ``ring_rst_n``, ``rst_n`` failed.
     - serious
     - The march position goes back to the free clock. The sequencer's
       clear flag, which the wrappers' BIST gate reads, now also holds from
       the reset to the end of the weight clear, and the lanes'
       configuration gate reads it too, so those registers load known
       values then, as they did on the free clock.
     - ``gate-bist`` and ``gate-reset-x`` on release 1.2's netlist (run
       r12)
   * - G3
     - The specification said that ``test_mode`` opens the clock gates.
       Release 1.2's new gates open with ``scan_en`` only, so at a capture
       they follow their enables, and patterns written from the document
       would expect loads that do not happen.
     - minor
     - The specification's modes and release 1.2 section, the interface's
       ``scan_en`` row and the integration notes' scan protocol say which
       input opens which gates.
     - documents of release 1.2
   * - G4
     - The step of ``scan_en`` between shift and capture is timed in no
       sign-off mode, since every mode holds it by case analysis, and the
       constraints' comment said the shift mode gave it a budget. At the
       new gates' test inputs the layout leaves it at least 4.08 ns of
       setup and 0.525 ns of hold.
     - minor
     - The comment is corrected in release 1.2's constraints; the
       integration notes keep half a shift period around the step.
     - probe of the review on the placed layout

   * - S1
     - Spare flops whose clock pin is tied are unclocked registers: the
       flow's constraint-gap check stops the layout on them, and the
       sign-off rejects them.
     - serious
     - Each bank of eight flops sits behind a clock gate of its own, whose
       test input is ``scan_en``, and the gate's clock pin is a planned
       load of a ``clk`` leaf, so the flops are loads of the tree. In
       function their clock is off; in the shift mode they shift. The
       gate's enable sat first on the bank's tie-low, which the sign-off's
       timer took for a shut gate in every mode (T1); it now reads
       ``scan_en`` too.
     - ``make r13-layout`` (the constraint-gap check of every stage); the
       sign-off's ``constrained`` (run r14 with the tool item, run r17
       without)
   * - S2
     - Nothing keeps the version ties side by side: synthesis may fold the
       version into constants or drop the unread tie, and the placer may
       set the two cells of a pair far apart, so a version change would
       need a new cell or a long wire.
     - serious
     - Each bit's tie-high and tie-low stand in a ``version_bit`` wrapper,
       marked ``dont_touch`` in the RTL, so synthesis keeps both and the
       capture logic reads the wrapper's net. The first placement fixes each
       pair side by side with its capture register beside it. The routed
       spare check fails a pair that stands apart, that has not exactly one
       cell read, or whose capture logic is more than 30 um away.
     - ``make r13-spares``; ``make r13-version-swap`` (a netlist copy with
       bit 2's pair swapped fails the IDCODE check); the trial's version 5
       by one connection (run r15)
   * - S3
     - Taking a spare flop into function adds a load to the clock, reset or
       scan enable tree after it is built, where a leaf at the fanout
       limit of 8 breaks the fanout bar and the tree's balance.
     - serious
     - The bank flops are planned loads of all three trees and of the
       chains from the start: their clock through the bank gate on a
       leaf, their resets on the datapath reset tree, their ``SCE`` on the
       scan enable tree. A metal-only change moves only ``D``, ``Q`` and
       the bank gate's enable, which leaves its scan-enable leaf (one load
       fewer there) for the replaced register's enable; no tree gains a
       load, and the trial checks each net it loads against the fanout
       limit.
     - ``make r13-spares`` (banks on their leaves and trees); the trial's
       sign-off, ``electrical`` and ``clocks`` (run r15)
   * - S4
     - The spare rules cannot all hold at one pitch: 100 um from every
       point takes about 140 sites, and a bank of flops at each would take
       about 10% of the standard-cell area, over the 3% bar.
     - moderate
     - Two rules: gate clusters on a grid of at most 141.4 um (100 um
       reach, 153 clusters), and banks for a 16-bit register in sites
       within 850 um of every point (4 sites, 8 banks). The spares take
       2.52% of the netlist's standard cells; the first placement stops if
       they take more than 3%.
     - the first placement's spare lines and the spare table (run r14)

   * - V1
     - The bank gates lost ``dont_touch`` from the repairs behind the tree
       onward: the repairs hold the clock network and then free it, the
       bank gates with it, so the final database that a metal-only change
       starts from left them unprotected. Nothing was changed.
     - moderate
     - The repairs set the spares' ``dont_touch`` again after freeing the
       tree, the bank cells get it when they are made, and the final stage
       stops on a spare or version cell without it.
     - ``make r13-layout`` and ``make r13-gds`` (the final stage's check)
   * - V2
     - The routed spare check passed a copy with a spare input taken off
       its tie, and one with a spare no longer fixed: it read only the
       inputs that a net named, and any placement status.
     - moderate
     - The check holds each master's inputs to its own tie, whether a net
       names them or not, and every spare fixed; both copies join the
       damaged ones that must fail.
     - ``make r13-spares``
   * - V3
     - The version pairs' capture logic stood 4.8 to 10.4 um from its pair,
       against a check bar of 30 um, and the capture gates are neither
       fixed nor ``dont_touch``, so a repair could move them.
     - minor
     - The bar is 15 um. The capture gates stay movable: the capture
       register is fixed beside the pair, which holds the gate close.
     - ``make r13-spares``
   * - V4
     - The gate-level scan run compares only the bits that pass through a
       whole chain, and checks the captured state for unknowns alone, so it
       would not see a bank flop that loaded its tied input at a capture.
     - minor
     - Open. A probe of the review held the banks still across a capture
       (the 64 bank flops kept their shifted values); it is not in the
       project's runs.
     - probe of the review
   * - V5
     - The bank timing check timed setup only at the slow corner and hold
       only at the fast one, though the bank paths' hold at the slow
       corner is a check of its own.
     - minor
     - The check timed both at both corners. It is gone since the
       sign-off times the banks itself (T1).
     - ``make r13-bank-timing`` (run r14)
   * - V6
     - Release 1.3 routes with less reserve on the upright layers than
       release 1.2 (Metal2 0.2 and Metal4 0.1, from 0.3 and 0.2), which
       leaves less room for the detailed router and for a later change, and
       the document did not say so. Trials on a copy of the placed and
       treed database overflowed by one to two tracks at release 1.2's
       reserve with and without the spares, so the spares are not what
       fills the routes.
     - minor
     - The specification records the reserve and the thinned channel
       mouths. The detailed router closed with no marker (run r14).
     - global route and detailed route of run r14
   * - V7
     - Six clusters added in channel mouths stand up to 100 um along the
       Metal1 rail from the nearest rail via, since the first 160 um of a
       channel has none; a spare taken into use there draws its current
       through that rail, where release 1.2's worst rail was.
     - minor
     - The mouths now keep their middle column of rail vias (for the worst
       rail's sake, see the specification's release 1.3 layout), so a mouth
       cluster is at most about 50 um of rail from a via; a change that
       uses one must pass the grid's current-density check again.
     - the current density check of run r14
   * - V8
     - The 100 um reach of the clusters was measured from their planned
       points on 20 um samples. On 2 um samples every point lies within
       93.0 um of a placed cluster's cells, but up to 114 um from the
       nearest cell of a given kind (an inverter).
     - minor
     - The first placement also measures the reach to the placed clusters'
       cells and stops above 100 um (88.6 um on its samples); the
       specification says which distance the rule bounds.
     - the first placement's spare lines (run r14)
   * - V9
     - The document's draft said that a bank hangs its two rows on two leaf
       buffers and that a bank flop's clock passes two buffers; the tree
       builder put the west and east halves on a buffer each, a flop's clock
       passes one, and the gate's clock pin hangs on a tree net that also
       drives buffers. The trial's distance was out of date.
     - minor
     - Corrected in the specification.
     - documents of release 1.3
   * - V10
     - The rule for which registers a bank flop may take let a change move
       a register whose missing reset is deliberate (the wrappers' BIST pin
       registers, the march position) onto a bank flop that ``rst_n``
       clears, or a register behind one of release 1.0's ``test_mode``
       gates; and it did not say that each bank serves one enable.
     - moderate
     - The specification names the registers that a bank may take and
       those it may not; the trial's script takes only registers on the
       datapath reset behind the free tree or a ``scan_en`` gate.
     - the trial's selection (run r15)

   * - T1
     - Release 1.3's bank gates had their enable on a tie-low and their
       test input on ``scan_en``. The sign-off's timer returns a constant 0
       at a clock gate's output whenever its enable is 0, whatever its test
       input, so in the shift mode it timed no path into or out of the 64
       bank flops, and 22 scan inputs behind them counted as unconstrained
       (run r14, SIGNOFF OPEN on a tool item). On a two-gate netlist the
       gate with both pins on the scan-enable port was timed, with its flop.
     - serious
     - Each bank gate's enable reads ``scan_en`` beside its test input: in
       silicon the gate is shut in function and BIST, open in shift and
       shut at a capture, as before, and the timer follows it. Not a
       tie-high (the banks' clocks would run in function), and not a case
       analysis that holds a tied pin against its driver. The idle banks'
       case analysis in func and bist stays. The tool row, and the
       project's bank timing check that stood in, are gone.
     - the early sign-off (``constrained`` 26 of 26, in CI) and the whole
       sign-off with nothing pending (run r17); the probe netlist of the
       two gates
   * - H4
     - With the enable on ``scan_en`` the scan stitch stops: it refuses a
       ``scan_en`` load that is not a gate's test input. Joining the enables
       after the stitch would overload the tree: 904 of release 1.3's 945
       scan-enable leaves carried eight loads in run r14, the leaves of the
       bank gates' test inputs among them, so an enable joined there is a
       ninth.
     - serious
     - The stitch takes the bank gates' enables as loads of the tree it
       builds, under the release 1.3 setting ``spare_bank_enable``, whose
       default (``tie``) keeps releases 1.0 to 1.2 as they are; the leaves
       stay at eight loads at most.
     - the electrical check's fanout items (run r17); release 1.2's layout
       rebuilt byte for byte after the change, and ``make release`` with
       releases 1.0 to 1.2 byte for byte (run r20)
   * - B1
     - The specification's draft said that the shift paths through a
       scan-enable leaf are timed again after a metal-only change. No
       sign-off mode times a path along ``scan_en``: it is a constant in
       each of them.
     - minor
     - The specification says what is timed: the moved enable as the bank
       gate's clock-gating check against ``clk``, whose slack the change
       reports.
     - documents of release 1.3; the trial's report (run r18)
   * - B2
     - The new damaged copy with a bank gate's enable back on its tie
       passed as caught whenever the check failed, for any reason; a copy
       whose edit missed would have left the enable floating and still
       passed.
     - minor
     - Each damaged copy must fail on its own damage: ``make r13-spares``
       looks for the expected line in each log.
     - ``make r13-spares``
   * - B3
     - Text in the checks' and tools' notes, the trial's configuration and
       this review still named the tie-low enable, the removed bank timing
       check and the trial's version 5.
     - minor
     - Corrected.
     - documents of release 1.3
   * - B4
     - The specification named the scan stitch and the tree builder as the
       only steps that lift ``dont_touch`` from the spares; a metal-only
       change lifts it from the cells and nets whose pins it moves, a
       scan-enable leaf among them.
     - minor
     - The specification says so; the trial sets it again before it
       writes the database.
     - the trial's script (run r18)
   * - B5
     - The trial's report gave the moved flop's slacks only, though it
       makes a new unbuffered wire into the bank gate's clock-gating check
       and a new load at the replaced register's gate.
     - minor
     - The report gives setup and hold into both gates' enables at both
       corners.
     - the trial's report (run r18)
   * - B6
     - The routed spare check takes any driver of the scan enable tree on a
       bank gate's enable and test input: copies with the enable on another
       bank's leaf, on the tree's root net, or with the two pins swapped
       pass it. Each of these still behaves in silicon, since the gate
       latches the OR of two copies of ``scan_en``.
     - note
     - Open as a weakness of the check; the sign-off's electrical check
       holds every leaf to the fanout limit.
     - probe of the review on copies of run r14's DEF

   * - H1
     - Hold bits on bank flops would follow the wrong reset: bank flops
       clear on ``rst_n``, but the image survives ``rst_n`` and clears on
       ``ring_rst_n``, so after a ``rst_n`` pulse the ring read-back would
       show a hold that the loop no longer obeys.
     - serious
     - The update stage's bits 38:35 exist, and so do the frame copies'
       (bits 35 to 38 and 76 to 79 of the reference buffer's copies), since
       the tone-slot decode reads map slots 0 to 5. The hold reads the
       frame copies, which refill from the surviving image before any frame
       steps; no bank is used.
     - the ``hold_reset`` and ``hold_ring_reset`` scenarios of the bench's
       ``hold`` run (``rst_n`` alone with a hold set, an update while
       ``rst_n`` is low, ``ring_rst_n`` alone), each failing on release
       1.3's RTL (``make r131-bench-fails``); the sign-off's bench (run r19)
   * - H2
     - The idle banks' case analysis would hide a hold path through bank
       flops: the func and bist constraints hold every bank flop at 0.
     - serious
     - No bank is used, so the constraints stay as released and every new
       path, from the frame copies and the rotation registers through the
       clusters into ``sum_valid``, is timed in func and bist.
     - the metal stage's report (setup +2.675 ns slow, hold +0.540 ns fast
       on the new paths) and the sign-off's ``slack`` (run r19)
   * - H3
     - An RTL hold on the update gate would not prove equal to bank flops,
       whose gate, test input and clear differ.
     - serious
     - The RTL patch reads the same frame-copy registers, with their reset
       and gate, and adds no register, so the layout's netlist and the RTL
       describe one circuit.
     - ``make r131-equivalence``: ``equiv`` 6 of 6 and ``rtl`` 7 of 7 on
       the change before the whole sign-off; run r19
   * - M1
     - A tone named in two slots still steps from its unheld slot, so the
       hold is per slot, not per tone; a hold set with a new map, or while a
       frame is in flight, could act at the update edge unless it comes from
       the frame's copy.
     - minor
     - The hold is read from the frame's copy, so it applies whole to a
       frame with that frame's map. The interface and the integration notes
       say that the hold is per slot, and firmware sets every slot that
       names the drifting tone.
     - the ``hold_shared`` and ``hold_single`` scenarios (a hold loaded
       with a new map, a hold set among the loop steps of a frame in
       flight)
   * - M2
     - The trial and release 1.3.1 must not share version 5; the field
       exists only with two lanes; the slot select's loads need room under
       the fanout limit.
     - minor
     - The trial draws version 15. The RTL builds the hold under ``LANES ==
       2`` alone. The stage takes the copy with room nearest each spare and
       checks every touched net against the limit: at most 7 loads.
     - the trial's report (run r18); the metal stage's report (run r19)
   * - L1
     - Release 1.3's interface called bits 40:35 unused with two lanes
       without asking for zeros; release 1.3.1 reads 38:35 as the hold, so
       an image written for release 1.3 with ones there holds slots.
     - minor
     - The interface and the integration notes say that images from
       release 1.3 must clear bits 38:35.
     - documents of release 1.3.1
   * - L2
     - The firmware procedure named the wrong frame: three periods after the
       load see the last frame that took the old copy through its steps,
       not the first held frame.
     - minor
     - Corrected in the integration notes.
     - documents of release 1.3.1
   * - L3
     - The hold reads the frame copies, which clear on ``rst_n``, and not
       the update stage, which the plan named.
     - note
     - Kept, for the frame-consistent hold; the specification says why the
       hold still survives ``rst_n`` in effect.
     - the ``hold_reset`` scenario
   * - L4
     - The metal stage's report did not name the neighbour whose wire moved.
     - note
     - The layer report names every other net whose wires changed
       (``g_lane[1].u_lms_lane.token[3][12]``, a short jog).
     - the metal stage's layer report (run r19)
   * - L5
     - The change leaves the tie-lows of clusters 54 and 55 and version bit
       0's tie-low without loads, and uses all eight gates of clusters 54
       and 55.
     - note
     - Kept; the routed spare check takes the list of spares in use and
       lets their clusters' ties stand idle, and fails the change without
       the list.
     - ``make r131-spares``
   * - L6
     - The copy of ``rot_slot[0]`` that the hold reads was a repeater of the
       scan chain alone; it now also carries function.
     - note
     - Kept; a later change that stitches the chains again must keep it.
     - the scan chain trace of the review (nine chains unchanged)
   * - F1
     - At 160 MHz (6.25 ns) the bench's ring clock, the multiple of half a
       ``clk`` period nearest 40 ns, comes out 40.625 ns, 1.6% off
       ``design.json``, which the bench check's 1% refuses.
     - serious
     - Release 1.4 runs at 162.5 MHz (6.1538 ns), where the ring clock is
       6.5 and ``tck`` 8.125 periods, exactly 40 and 50 ns.
     - the sign-off's ``bench`` on release 1.4's copy (``make r14-bench``,
       run r21; run r22)
   * - F2
     - The power goal can break the current density bar on a new layout:
       the worst Metal1 rails were 80.4% and 85.4% of the bar at 85 mW, so
       at 110 mW they would exceed it.
     - serious
     - The current density check on every routed trial at 1.25 times its
       power, release 1.3's rail measures at the channel mouths kept, and
       the taps kept two rows apart after three of them, side by side on one
       rail, took it to 82.0%.
     - the check on trials 1 to 3 (51.9%/83.8%, 82.0%/83.1%, 59.0%/86.6%
       for VDD/VSS, run r21) and on the final layout (58.4%/80.9%, run r22)
   * - F3
     - A lead window judged at the fast corner would let the taps come down
       until the macros' slow-corner input hold fails.
     - serious
     - Hold timed at the slow and the fast corner in every mode; the
       window's floor from the slow-corner hold of the data-in pins against
       the wrapper flop's clock-to-output (0.84 ns at the new slews), its ceiling from the
       read capture's hold at the fast corner (3.0 ns), the write side
       looser (4.41 ns); the taps reach it without the root net
       (specification, *Speed grade (release 1.4)*).
     - the sign-off's ``slack`` at both corners and the clock report against
       0.84 to 3.0 ns, with a closed window failing it (``make
       clock-report-window-fails``); run r22
   * - F4
     - The gate-level BIST and four-state reset benches fix their period at
       7.2727 ns, so BIST at speed would be judged at the old clock.
     - serious
     - ``eco/1.4/gate.patch`` sets 6.1538 ns; ``tck`` stays at 50 ns, 8.125
       periods. These runs are zero-delay, so the at-speed evidence for
       BIST is the bist mode's timing at 6.1538 ns.
     - the own checks' ``gate-bist`` and ``gate-reset-x`` on release 1.4's
       final netlist and the sign-off's bist ``slack`` (run r22)
   * - F5
     - The plan named the wrong worst paths; on r17 the lanes' sample hold
       and the trims into the NCO increments each miss by about 0.53 ns at
       6.1538 ns.
     - serious
     - The placed trial times every class (``make r14-placed-classes``):
       after global placement the lanes' read enables into the wrappers
       missed most (-0.963 ns), then the NCO increments into the phases
       (-0.406 ns); synthesis at the new period and the placement's repair
       met every class, and the routed layout keeps the sample hold at
       +0.749 ns and the trims at +0.535 ns (run r22), the readback's
       buffers still off their path.
     - run r21 (placed classes, routed trials) and run r22
   * - F6
     - Release 1.3.1's bench and vectors fail three runs at 6.1538 ns on
       their own planning: the readback run's NCOTRIM aims and the hold
       run's reads per tone count ``clk`` edges for TAP work that takes
       18% more of them, and ``bist_fault`` finds no idle pad that puts a
       new start's ``done`` fall after the sampling ``tck`` edge.
     - serious
     - ``eco/1.4/cases.patch`` gives the readback run 39 frames more before
       its first ``rst_n`` pulse and the hold run's last ``ring_rst_n``
       stretch 7 periods more, with every check and aim kept;
       ``eco/1.4/bench.patch`` has ``bist_fault`` check the capture's 15
       zeros where no pad exists. The locked runs stay in CI as a listed
       miss, where any failure other than planning fails.
     - ``make r14-bench-locked`` (three runs, BENCH FAIL on planning lines
       alone, a planted wrong trim caught) and the sign-off's ``bench``
   * - F7
     - Release 1.3's taps cannot give 0.82 ns below the root net: a level
       further up gave SRAMs 0 and 1 0.850 ns on the estimate, the level
       below the root takes only five taps under the fanout of 8, and one
       level lower gave 0.67 to 0.79 ns.
     - serious
     - Each tap drives its pair's clock pins itself, a buffer stage less;
       taps climb to 0.85 ns on the estimate, none on the root net; they
       may add 0.05 ns to the registers' skew.
     - the taps' report of each layout (``reports/4_2_sram_taps.rpt``) and
       the clock report (run r22)
   * - W1
     - Version bit 3's tie pair stood 83.3 um from the gate that reads it
       (the routed spare check allows 15 um): the gate also reads the trim
       snapshot, and the placer pulled it away from the pair's strip by the
       capture register.
     - serious
     - Once the repairs have placed the readers, each pair moves beside its
       reader and the spare table takes the new places
       (``version_pairs_to_readers``, release 1.4 only); bit 3's pair now
       stands 3.8 um from its reader.
     - ``make r14-spares`` (routed spare check and its damaged copies),
       run r22
   * - W2
     - The window's floor was derived at release 1.3.1's SRAM clock-pin
       slews (0.054 to 0.060 ns); release 1.4's taps give 0.069 to 0.323 ns,
       and the macro's hold grows with them, so four macros need up to
       0.833 ns.
     - minor
     - The floor is 0.84 ns, derived at the new slews; the routed leads are
       0.913 to 1.119 ns (run r22).
     - the clock report with 0.84 to 3.0 ns (run r22)
   * - W3
     - The clock report judged the window's ceiling with the smallest lead,
       while the read capture's hold sees the largest.
     - minor
     - The ceiling judges the widest lead, the latest wrapper register over
       the earliest macro pin; the report prints both.
     - ``make clock-report-window-fails`` and the clock report (run r22)
   * - W4
     - The SRAM clock pins have the slowest edges of the block (0.32 ns at
       the slow corner on SRAMs 4 and 5), which no bar covers: the
       sign-off's clock slew check counts register pins only.
     - minor
     - Open. The Liberty's limit (0.476 ns at the typical corner) holds; a
       bar for the macros' clock pins and shorter trunks, or the drivers
       back, would remove it.
     - the sign-off's electrical check (run r22)
   * - W5
     - Four tap trunks run 0.8 to 1.4 mm, two of them round the macros
       through the core's east margin, since a tap stands at the tapped
       net's pin nearest its pair by Manhattan distance.
     - minor
     - Open, with W4; the trunks carry the trunk rule and pass the trunk
       check.
     - the trunk check (run r22)
   * - W6
     - The trunk check and the tapered-trunk reroute no longer saw the tap
       trunks, which drive macro pins only and so counted as leaves.
     - minor
     - A tap's net counts as a trunk by its name; the check found 426
       trunks, the taps' among them.
     - ``make route-check-trunks`` and its damaged copies (run r22)
   * - W7
     - The taps add 0.043 ns to the registers' skew, over the 0.03 ns of
       release 1.3's settings.
     - minor
     - Release 1.4 allows 0.05 ns, with its reason in the specification;
       the routed skew comes from channel 5's gated BIST registers on the
       longest net of the level below the root, not from the taps.
     - the taps' report and the clock report (run r22)
   * - W8
     - "No SRAM tap on the root net" holds in name only: the root net has
       one load, and five taps hang on the next net, through which every
       register's clock passes, at the fanout limit of 8.
     - minor
     - Stated so in the specification; any change to a tap moves every
       register's insertion, and that net has no room for another load.
     - the taps' report (run r22)
   * - W9
     - The frames window opened 7.5 ps before the falling edge after which
       release 1.3.1's opens.
     - note
     - It opens at 14,384.6 ns, after the edge.
     - the sign-off's power (run r22)
   * - W10
     - The bench changes lose reach: ``bist_fault`` would still pass if
       ``done`` fell one edge late, and a trim capture straight after an
       Update-DR (36 zeros) is no longer exercised. The locked-run check
       took a follower line without its planning line, and its damaged
       copy planted a line the bench never prints.
     - note
     - The check wants a planning line in each run and plants a wrong trim
       in the bench's own words; the lost reach is listed as a weakness.
     - ``make r14-bench-locked``
   * - D1
     - With the single-port macro a pair's fence, drawn from the macros'
       width and keep-out, shrinks from 56,626 to 33,731 um2 for the same
       wrapper content, about 60 to 65% dense against the 45% that release
       1.3 holds at the channel mouths for the rail current; the column
       leaves no room for wider channels.
     - serious
     - Each fence keeps its area by reaching 286.56 um west of the macros
       (``fence_area``); the mouth cap, the mouth's rail vias, the spare
       corridor and the bank sites move to its west end, and the banks'
       reach is checked again (808.9 um at most against 850).
     - the placed-design check with each fence's density and a copy with
       a short fence (``make sp-layout-check``); the current density on
       every routed trial (runs r24 and r25)
   * - D2
     - The plan sized the core from the cells with the spares, but the
       floorplan script sums the synthesized netlist before the spares
       are placed, and the placed-design check fails outside 53% +/- 0.5%
       on that sum, so such a core would read 52.2% and fail.
     - serious
     - The core is sized from the synthesized netlist (53.02%), with the
       spares reported beside it (53.72%).
     - the placed-design check's utilization (runs r24 and r25)
   * - D3
     - A read-after-write rule in the macro model is empty (at the pins a
       write is complete at its edge) or, given a write latency, fails
       March C-, where element 2 ends by writing word 255 and element 3
       reads it in the next cycle.
     - serious
     - The model flags only a cycle with ``MEN`` high and both a read and
       a write, qualified by ``MEN``; the write-before-read order rests on
       the specification's proof from the schedule, the bench's bit-exact
       compare and the wrapper's assertion on its requests.
     - the locked bench on the derivative (``make sp-function``), the
       write-on-read copy (``make sp-collision``), the model against the
       kit's (``make sp-model-check``)
   * - K1
     - The lead floor (0.68 ns) is the slow corner's input hold. At the
       fast corner the macros' inputs need 0.26 to 0.30 ns of fast lead
       for zero slack, 0.65 to 0.73 ns at the slow corner by the leads'
       fit, and the repairs work to a 0.1 ns margin: 557 delay and buffer
       cells drive macro input nets (371 of the 384 ``A_DIN`` pins).
       Without their delay every input keeps 0.053 ns at the fast corner,
       so they serve the margin.
     - moderate
     - The derivative repairs hold to 0.05 ns (the flow's extraction read
       hold within 3 ps of the sign-off's): 326 cells on macro input nets
       and 1,357 hold cells in all instead of 2,987, hold +0.076 ns at the
       sign-off (run r26); with the power recovery, 328 and 1,569, hold
       +0.076 ns (run r28). The specification states that the floor is the slow
       corner's; a floor at both corners with the 0.1 ns margin asks about
       0.95 ns at the slow corner, which no tap below the root reaches.
     - the sign-off's hold at every corner (runs r25, r26 and r28); the
       reader's timing without the cells (not in the project's runs)
   * - K2
     - The fences reach west as planned (D1), but the placer keeps the
       wrappers at the macro pins: between the macros the fences are 60
       to 68% dense (61 to 84% in 160 um windows), their western 287 um
       holds 2 to 7%, and the mouth rules stand in that empty part. The
       exclusive fences close about 137,550 um2 to other logic, and the
       placed-design check reports each fence's average only.
     - moderate
     - Stated; the rails between the macros have a via every 50 um under
       the TopMetal1 straps that cross the column, global routing has no
       overflow, and the worst rail is elsewhere (61% of the bar). The
       placed-design check now reports each fence's density between the
       SRAMs and west of them (55.2 to 57.2% and 1.4 to 4.5% on the placed
       layout); no bar holds them.
     - the current density and routing of run r25; ``make
       sp-layout-check``
   * - K3
     - The power goal is open, and the drop and current-density checks run
       at the sign-off's power, about 14 mW low, all of it in the SRAM
       column.
     - moderate
     - The SRAM energy check counts the joint states, and the power and
       drop checks run again with each macro's missing power added (run
       r26: 100.8 mW against release 1.3.1's 103.1 mW). The repairs had
       left 553 scan flops and about 1,900 gates a size up with 0.509 ns
       of setup in hand, so the derivative now sizes cells on paths with
       slack down again behind the setup repair and on the routed wires:
       the goal passes at 85.64 mW on the sign-off's count (99.7 mW by
       joint state), with drop 0.42%, worst rail 59.7%, strap 49.8% and
       via 24.8% of the bar at the joint-state power, and setup +0.168 ns.
     - the trials of run r27; the sign-off of run r28 with ``make
       sp-sram-energy`` and ``make sp-joint-power``
   * - K4
     - The lead ceiling (3.2 ns) extrapolates the fit of the fast lead from
       twelve points between 0.79 and 0.95 ns to 3.81 ns, and the fit's
       slope moves from 0.435 to 0.485 between stages.
     - minor
     - The clock report holds the widest lead at the fast corner too, to
       1.7 ns (``CLOCK_LEAD_FAST_MAX``), and a ceiling of 0.1 ns there must
       fail it; the widest fast lead is 0.52 ns, and the read capture's
       fast hold keeps 1.34 ns.
     - the clock report and its failing windows (``make sp-own``)
   * - K5
     - Three SRAM tap trunks are long: 1,151 um (SRAMs 10 and 11), 1,061 um
       (SRAMs 0 and 1) and 828 um.
     - note
     - As release 1.4's W5; the macros' clock pins see 0.05 to 0.13 ns of
       slew at the slow corner.
     - the clock report (run r25)
   * - K6
     - ``A_BIST_EN`` and ``A_DLY`` have no timing arc in the kit's Liberty,
       so nothing times ``A_BIST_EN``.
     - note
     - The controller's quiet cycles around a change, which the macro model
       checks in every run, gate-level runs included.
     - ``bist``, ``bist_fault`` and the gate-level BIST runs
   * - K7
     - A read and a write request in one cycle would write the lane's data
       at the read's address without any sign in silicon.
     - note
     - The schedule's proof excludes it; the wrapper's assertion and the
       model's check flag it in every simulation.
     - ``make sp-collision``
   * - K8
     - The fences hold 56,656 um2 against the planned 56,626 um2.
     - note
     - Rounding to the row grid; no change.
     - the floorplan report (run r25)

What held in the review of ALWAR-SCC-SP 1.0: setup and hold into and out
of every macro at every corner (by the reader's timing at least 0.322 ns
of hold at the slow corner and 0.127 ns at the fast; read capture setup
1.99 ns and hold 1.34 ns; write setup 3.19 ns); the leads (0.789 to 1.032
ns, widest 0.873 to 1.097 ns) and the clock pins' slews; the root net's one
load and the tapped nets' loads under 8; drop (0.39% and 0.38%) and current
density (61%, 42%, 22.7%); every one of the 408 rail ends at the column
with a via within 12.72 um; the grid's straps over the column and the
macros; the 782 west pins in order, each channel's band level with its
macro; the spares (bank reach 808.9 um, cluster reach 99.3 um, version
pairs 3.8 um from their capture logic); the utilization and the die area;
the wrapper against the datasheet (``MEN``, ``WEN``, ``REN``, ``test_mode``,
``A_DLY``, the bit masks, both clock pins on one trunk), the quiet cycles
and March C- with no read and write in one cycle; the kit's model holding
``A_DOUT`` through a write; the committed views against the rebuilt ones.

What held in the review of release 1.4: timing at every corner and mode,
the leads at both corners in func, bist and shift (0.99 to 1.17 ns at the
slow corner by the reader's own timing on the sign-off's parasitics), hold
into every macro input at the slow corner with every hold delay cell taken
out of its path (0.232 ns at the least; the delay cells serve the fast
corner), the read capture's setup and hold, the constraints, none easier
than the limits or than release 1.3.1's, the footprint (the 818 pins and
the outline as release 1.3's), the RTL (release 1.3.1's but the version),
the vectors, which the model regenerates, the spare clusters and banks, the
cluster room, the power and its window's frames, the drop and the current
density, whose worst rail (86.6% of the bar, VSS at (799.06, 1315.44) um)
is a rail end against SRAM 5 fed from one side, where the repairs put lane
0's write-address buffers. The reader also notes that nothing checks the
trunk rule's doubled spacing as routed, nor the clock nets'
electromigration, in any release; that the trim crossing's unit bench keeps
137.5 MHz; and that the vectors keep their 7,273 ps header.

What held in the review of release 1.3.1: the metal change's netlist has
the cells of release 1.3's, with only the 21 planned instances' pins moved
and the only flop pin ``sum_valid``'s ``D``; the hold's cone, evaluated from
the final netlist, equals ``valid & !hold`` on all 4,096 values; each copy
read traces back to lane 0's register in true polarity; the scan chains are
unchanged, and at a capture the new logic runs between scan flops; the hold
reads only ``clk`` registers, loaded in the frame copies' own capture
branch; the longest new nets, 271 um on ``a21oi_1`` outputs, carry about
35 fF against a 0.3 pF limit; and a Verilator probe of 4,000 random frames
against a per-slot reference found no mismatch, where a copy without the
hold found 15,987.

What held in the review of the bank wiring: the timer shuts the gate in
func and bist and times the shift paths into and out of the bank (a probe
on the gate's Liberty); the stitch's leaves of eight loads at most; a gate
whose enable and test input land on different leaves (the two rise and
fall with ``scan_en``, and the latch takes their OR, so no glitch reaches
the clock); buffers that synthesis might put on ``scan_en``, which the
stitch removes before it collects the enables; the stitch refusing any
other pin; the idle banks' case analysis in func and bist; the
four-state reset run, where ``scan_en`` is low from the start and the bank
flops clear with the datapath reset; the scan bench's capture; the trial
script's restore of ``dont_touch`` on cells and nets, its stop on a base
that already carries the target version or whose bank enable is not on the
tree, and its fanout checks; and releases 1.0 to 1.2, whose code path does
not change.

What held in the review of release 1.3: every spare input on its own tie
and every supply pin on VDD or VSS (2,673 tied inputs); every spare cell
as the table has it in all twelve stage databases from the first placement
to the final one, and the ECO's change list naming none; the version ties
kept by synthesis and read, the gate-level IDCODE ``0x4A5C0001``; scan
shift through the banks (the gate-level scan run, and a probe counting
1,000 gated edges in 1,000 shifts and none at the capture); the bank
flops' resets on the datapath reset tree, clearing within 1 ns when
``rst_n`` falls in the shift mode; BIST through the TAP, with no spare net
at an SRAM pin; the spares' power (21.7 uW, the bank gates' clock pins
nearly all of it); routing room, where the spares did not cause the
overflows of the trials; and the trial's base layers, byte for byte.

What held in that review of release 1.2: every gate's enable against its
registers' if-conditions (lockstep runs of release 1.2's RTL against release
1.1's, on the bench and on 8 seeds of 2 million random cycles with BIST
starts, resets, ring updates and ``scan_en`` toggling, found no difference,
and a copy with two narrowed enables was caught); ``rst_n`` at 17 points
from ENTER_QUIET to RESULT with the SRAM model's ``*_BIST_EN`` assertions
silent; the gate-level scan and reset runs; the sign-off's crossings,
design, structure and bench checks; four-state RTL, where no signal became
known later than in release 1.1 but for G2; clock-gating setup of at least
1.399 ns and hold of at least 0.301 ns, with no gate driving a register
directly.
