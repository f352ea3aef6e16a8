.. ============================================================================
.. design_review.rst   review findings and their fixes
.. ============================================================================

============================
Pilotfish-SPL design review
============================

The plan of Pilotfish-SPL was reviewed against its requirements before any
design work, by working concrete cases through it and recomputing its
budgets. Only faults that could be shown with a failing case were reported.
Each was fixed in the plan, and the Pilotfish-SPL specification holds the
result. No requirement was eased. The revised plan was reviewed again in the
same way, and that round found five more cases. The changes made to the plan
while the interface and the specification were written got the same review,
which found ten cases.

The runs named below are the testbench runs (``+test=NAME``), the Murphi
models ``slot_messages`` and ``write_pipeline`` (``make model``), and the
project's own scripts.

1. First review
===============

The findings of the first review, with their fixes and the runs or checks
that cover them, are listed below.

====  ============================================  =========  ============================================  ==================================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==================================
R1    A crop at ``crop_y`` = 600 with offset 1 was  High       One lock point. Active line n starts phase    ``slot_messages`` with ``crop_y``
      jammed to input line 1 while its data                    cycles after input line ``crop_y`` +          different from ``v_active_start``.
      arrived at line 600, and a raster with                   ``line_offset`` + n. The raster is jammed to  ``test=lock`` (``crop_y`` 1 against
      active lines from line 25 and ``crop_y`` = 0             it at enable and at each apply that changes   ``v_active_start`` 2). ``test=crop``
      sat 25 lines behind its slots. Every line                crop, offset, phase or vertical timing. The   and ``test=apply`` with mid-frame
      underflowed or overran and the phase error               detector compares active line starts only,    applies that change ``crop_y``.
      reached hundreds of lines. A mid-run apply               and a quarter-line error re-jams at the next
      of ``crop_y`` did the same.                              frame.
R2    With offset 2, or offset 1 and a panel about  High       A write may only follow behind the read       ``write_pipeline``. ``test=window``
      635 cycles late, writes of line n + 2 were               address, and one that would overtake it       inside both edges, ``test=beyond``
      held behind the reads of line n at one word              drops the rest of that line as an overrun.    one step past them.
      per four cycles. ``in_ready`` was low for                Only bank conflicts lower ``in_ready``, for   ``test=conflict``. ``test=virus``
      1,500 to 1,700 cycles a line and the input               at most ``FIFO_DEPTH``/4 cycles. Two slots    with ``FIGURE
      fell to about 2.3 pixels a cycle, starving               allow an offset of 0 or 1, and the            input_pixels_per_cycle``.
      all three panels.                                        specification derives the legal window.
R3    At M = N with the input 30 to 100 ppm fast,   High       M is clamped at its full-rate value and the   ``test=lock`` with input lines 100
      a positive trim either asked the synthesizer             integrator is held while clamped. A           ppm shorter and longer than
      for more than 118 MHz while valids stayed at             full-rate panel's ``h_total`` must not        ``h_total``, at full, half and
      one a cycle, or, clamped, let the lag grow               exceed the input line period, and a late      three-quarter rate, checking lock
      by 74 to 260 cycles a frame until the slots              full-rate panel shortens its next horizontal  and the frequency word bound.
      overran.                                                 blanking by at most ``catch_up``.
R4    With toggle signalling, ``HRESETn`` alone     High       A held copy loaded by the apply and frozen    ``test=resets``, each reset alone
      after an odd number of applies made the core             until acknowledged, and a four-phase level    after one and after two applies.
      load reset values and disable every panel,               handshake that a reset of one domain can      ``test=reset_sweep``.
      and after an even number nothing happened. A             neither start nor cancel (see S3). An apply   ``test=apply``. Crossing check in
      register write 10 ns after an apply landed               written in flight waits in a second copy.     sign-off.
      inside the core's sampling window.                       After ``rst_core_n`` alone the core loads
                                                               the held copy again.
R5    A reset synchronizer on HCLK released the     High       The HCLK domain uses ``HRESETn`` directly,    ``test=regs`` and ``test=resets``
      slave two edges after ``HRESETn``, so a                  since AHB releases it on an HCLK edge, and    with a write and reads in the first
      transfer in the first cycle after release                the SDC times its release as an HCLK input.   cycles after ``HRESETn`` rises.
      landed on flops still in reset while                                                                   Recovery and removal in every mode
      ``HREADYOUT``, at its reset value of 1,                                                                at both corners.
      answered OKAY.
R6    The macro input hold of up to 1.05 ns at the  High       The macro clock pins hang on a branch above   Routed timing in all three modes
      slow corner and 0.41 ns at the fast one,                 the leaf level that arrives 0.8 to 1.0 ns     at both corners. No project script
      against 0.12 to 0.35 ns of register                      early at the slow corner and at least 0.35    reports the macro clock lead yet.
      clock-to-output, left about -0.7 and -0.3 ns             ns early at the fast one. This also widens
      of slack on some 720 pins. Repair would have             the read capture budget from about 0.9 to
      put about 1,400 delay cells in the channels.             about 1.7 ns.
R7    Six macro rows, three 120 um channels, two    High       The height follows the stack and the width    Floorplan check in CI
      30 um gaps and a 150 um strip stack to 1,718             follows 52% utilization measured at global    (utilization, aspect ratio, pin
      um, taller than the 1.70 mm planned, and 52%             placement with scan flops. The channels and   sides, macro orientation). Outline
      utilization with 0.55 mm2 of cells gave a                the south strip, not the bands, absorb a      added to the limits at RTL freeze.
      core of 2,196 by 1,689 um. Whether scan                  cell area outside 0.46 to 0.77 mm2.
      flops counted was open.
R8    Frame lock pairs one input line with one      Medium     Input lines may hold up to 16,384 pixels.     ``test=virus`` with ``FIGURE
      panel line, so with 8,192-pixel input lines              The virus input line is four times            input_pixels_per_cycle`` against
      and ``h_total`` near 2,200 the input carried             ``h_total``, with ``in_valid`` high in every  the locked throughput goal.
      at most 3.72 pixels a cycle, and idle cycles             cycle.
      did not toggle the write bus.
R9    The synthesizer never received N, so M =      Medium     N is fixed at 2^24 - 1 and M is the word, so  ``test=lock``, which counts each
      500, N = 1,000 and M = 1, N = 2 gave one                 the rate is 118 MHz times M/N in steps of     panel's valids against the sum of
      rate and two different words. With N = 1,000             0.06 ppm.                                     its frequency words over N.
      one trim step was 0.1%, and the loop
      limit-cycled.
R10   Inverting every input bit each cycle makes    Medium     Every input bit inverts each cycle, and       ``test=virus`` toggle rates. Its
      pixel i + 4 the inverse of pixel i, while                within each bit the pixels follow 0, 1, 0,    activity drives the power and drop
      inverting every output bit each cycle would              1, 1, 0, 1, 0, which toggles the outputs in   checks.
      make it equal. No testbench could meet both,             three cycles of four. The run prints the
      and the IR activity would have been                      measured toggle rates.
      improvised.
====  ============================================  =========  ============================================  ==================================

2. Second review
================

The cases found in the revised plan are listed below in the same form.

====  ============================================  =========  ============================================  ==================================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==================================
S1    Under the earlier window, which only kept     High       The legal window is redefined for a gapless   ``test=window`` inside both edges,
      reads behind writes, offset 0 with phase 50              input. The reads of line n, from h = 0 of     ``test=beyond`` one step past them.
      was legal. On a gapless input the reads of               its raster line to its last active pixel,
      line n then met the writes of line n at the              fall after the last write of crop line n and
      same slot and cost about 160 cycles of                   before the first write of crop line n + 2
      ``in_ready`` a line.                                     (Pilotfish-SPL specification, section 4.5).
S2    With offset 1 and a full-height crop, the     High       The phase detector pairs an active line       ``test=lock``, whose panel 2 crops
      lock point of the last crop line lies on an              start with the lock point of the same crop    all 8 data lines of its frame at
      input line that never arrives. The detector              line. When that input line never arrives, no  offset 1.
      measured against a missing line and counted              measurement is made and the trim is kept.
      a false loss of lock every frame.
S3    If ``HRESETn`` cleared the held copy,         High       The held and waiting copies and the handover  ``test=resets``, each reset alone
      ``HRESETn`` followed by ``rst_core_n`` made              state have no reset. A valid bit, set by an   and both together at minimum
      the core reload reset values and disable the             apply, is cleared on HCLK with the rest of    length. ``test=regs`` (valid bit
      panels. If it did not, both resets together              the handover only while ``HRESETn`` and the   after each reset).
      left a stale copy that the core reloaded.                synchronized ``rst_core_n`` are both low.     ``test=reset_sweep``.
                                                               The core reloads after its own reset only a
                                                               valid copy.
S4    A second apply written while the first was    High       An apply written while one is in flight       ``test=apply``. ``test=reset_sweep``
      in flight reloaded the held copy while the               captures the register file into a waiting     (an apply written during a
      core could be sampling it, so the core could             copy, and a later apply replaces it. The      handover).
      load a mixture of two configurations.                    core receives the last apply written, never
                                                               a mixture.
S5    Scan capture between the two clock domains    Medium     The tester pulses only one clock port in      Scan procedure. No bench run
      is untimed. With both clock ports pulsed in              each capture cycle. This is stated in the     covers it.
      one capture cycle, unbalanced trees let                  integration notes and in the scan procedure,
      paths between the domains race, so good                  and needs no RTL change.
      chips fail patterns.
====  ============================================  =========  ============================================  ==================================

3. Review of the changed plan
=============================

The plan was changed while the interface and the specification were written:
the legal window, the phase detector's pairing, the held copy and its valid
bit, the waiting copy, the per-panel active copies and the register map. The
cases found in those changes are listed below.

====  ============================================  =========  ============================================  ==================================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==================================
C1    Past the legal window a read burst met        High       The interface states the stall. The burst     ``test=conflict``, which requires
      writes of the same slot and lowered                      limiter bounds it to ``FIFO_DEPTH``/4         ``in_ready`` to fall with no word
      ``in_ready`` for up to ``FIFO_DEPTH``/4                  cycles, and each blocked cycle costs one      lost. ``test=beyond``.
      cycles a burst, where the plan said the                  input transfer.
      input never stalls.
C2    With ``h_active_start`` below 7 at full       Medium     ``h_active_start`` must be at least 8         The rule, which the testbench
      rate, the first pixel of a line was due                  (Pilotfish-SPL interface, section 5).         checks on every case.
      before the line's first word, read from                                                                ``test=window``. No run uses 8
      ``line_begin`` on, reached the FIFO.                                                                   itself, the smallest is 10.
C3    An unaligned crop held its tail word until    Low        ``crop_realign`` sends the tail word in the   ``test=crop`` at every lane offset,
      the next input word, which belongs to the                cycle after the crop's last input word.       ``test=crop_edge`` at the last
      next line when the crop ends the line.                                                                 input pixel.
C4    A detector event left pending at a jam or a   Medium     Pending events are dropped at every jam and   ``test=apply``, ``test=lock``.
      configuration load paired with an event of               every load of an active copy, and the loop
      the new setting, giving a false error and a              stays cleared from a jam or loss of lock
      false loss of lock.                                      until the first pair after the restart.
C5    With the apply machinery on ``HRESETn``, an   High       Request level, in-flight and waiting flags,   ``test=reset_sweep``, ``HRESETn``
      apply written just before ``HRESETn`` was                both copies and the valid bit clear only      in each cycle of an apply and of a
      lost, and the core kept the old settings.                while both resets are low, synchronously on   waiting one.
                                                               HCLK. The AHB logic and the RW register
                                                               file reset on ``HRESETn``.
C6    "Both resets together" was undefined for a    Medium     The HCLK view of ``rst_core_n`` is a          ``scripts/xcheck_sim``, power-up
      short overlap or one with HCLK stopped, so               ``sync_cell`` on HCLK that ``rst_core_n``     with both clocks running, and
      the handover might not clear at power-up.                asserts asynchronously and ``HRESETn``        with HCLK starting 40 ns before
                                                               never resets. Together means an overlap of    both resets rise, both judged.
                                                               at least 40 ns with both clocks running,      ``test=resets``, both resets for
                                                               counted from the start of a late HCLK, as     exactly 40 ns.
                                                               a requirement on the chip.
C7    An APPLY whose data phase ended in the cycle  Medium     It goes straight to the held copy, and the    ``test=reset_sweep``, an apply
      in which the previous apply completed was                handover starts at the next edge.             ending in each HCLK cycle around
      missed by the promotion of the waiting copy.                                                           the completion of another.
C8    The size plan counted one configuration       Medium     Measured at the first synthesis. The size     First synthesis size record
      copy, while the design holds five levels                 section and the outline follow the measured   (Pilotfish-SPL specification,
      of about 3,180 flip-flops together.                      area, not the estimate.                       section 9).
C9    A disable taken only at the next frame start  Medium     The active copy loads at once on a disable,   ``test=apply``, with mid-frame
      left the panel running for up to a frame,                as on an enable or a jam. The raster          changes and a disable.
      and a smaller total loaded in mid-line let               counters wrap on reaching or passing their
      the raster counters run past it.                         total.
C10   Reads in flight at a line start or a jam      Medium     Reads in flight at a flush are voided and     ``test=apply``, ``test=beyond``.
      returned stale words into the FIFO and upset             never written. A jammed panel drops its
      its credit, and a jammed panel counted                   writes without counting overruns and issues
      overruns while it waited for its restart.                no reads until the next frame. A frame cut
                                                               short by a jam may lack its vertical sync,
                                                               which is documented, not prevented.
====  ============================================  =========  ============================================  ==================================

4. Figures found sound
======================

The following figures of the plan were recomputed and held: the macro
figures (1.379 mm2 for the twelve macros, 64 fF output limit, 6.42 to 6.73 ns
clock-to-output at the slow corner), the channel tracks (about 400 usable for
about 230 wires), the pin counts on each edge, the port budgets inside the
block, the five-cycle read latency against the bound of six, the macro power
in the virus window (about 57 mW at typical), and the split of the drop
budget.

5. Review of the channel heights
================================

Global routing of the frozen RTL left overflow over band 0's rows, and the
channels were given different heights within the frozen outline
(Pilotfish-SPL specification, section 8.3). The change was reviewed in the
same way as the plan, against the requirements and the plan's physical
section, with the mouth counts and track capacity measured on the routed
run. The first proposal gave 163 um to the south strip and 184, 166 and 120
um to the channels. The review found the three cases below, and the heights
became 118, 190, 175 and 150 um.

====  ============================================  =========  ============================================  ==================================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==================================
H1    Channel 2 at 120 um (145,320 um2) would hold  High       Channel 2 at 150 um. Its cells were at 0.66   Global routing of the run with the
      its 119,000 um2 of cells at 0.82, against a              already at 149 um and its mouths routed       new heights (run record on
      placement density of 0.60. The cells pushed              without overflow. At 150 um they stand at     routing).
      out would add nets to its mouths.                        0.66 again, above the placer's bin target,
                                                               which 164 um would meet only with the other
                                                               channels below their mouth counts.
H2    Channels 0 and 1 at 184 and 166 um would      Medium     190 and 175 um, for about 95% and 93% of      Global routing of the run with the
      carry 98.6% and 98.4% of their mouth tracks,             their mouths, with the south strip at 118     same heights.
      and a 184 um channel may span only 24 whole              um. The register port fence (0.08 mm2 of
      routing cells (672 tracks for 682 nets).                 cells at 55%) still fits there.
H3    The plan's physical section still gives 120   Low        The specification, section 8.3, states the    Document review.
      um channels, a 150 um strip and about 230                heights, the measured mouth counts and the
      wires a channel, against 543 to 682 measured             track capacity per micrometre.
      mouth nets.
====  ============================================  =========  ============================================  ==================================

The review found no fault in the outline (1,871.04 um of stack in the
1,871.10 um core, aspect 1.375, utilization unchanged), the macro rows and
pins, the clock reach (a channel is still fed from both ends, 605.5 um each),
the drop to the middle band (its channel centre moves about 20 um, 2% less
drop on the TopMetal1 share) or the TopMetal2 spacing.

6. Review of the crop compares one cycle ahead
==============================================

After RTL freeze the crop compares of the input port were moved one cycle
ahead, to remove the path from ``sol_q`` through the compares into the
realigners, which missed setup by 1.04 ns on the routed layout. The change
is described in the Pilotfish-SPL specification, sections 3.1, 6.2 and 6.3,
and in the RTL freeze run record. It was reviewed against the requirements,
the plan and the RTL of ``input_port`` and ``config_cdc``. The plan claims
that every output of ``pilotfish_spl`` is unchanged cycle for cycle.

The frozen and the changed RTL were run side by side in two review benches
that are not part of the repository. The first holds both top levels on the
same inputs and compares every port at each falling edge of ``clk_core``,
together with the crop positions, active copies, jams and crop bounds. It ran
the twelve testbench runs with seeds 1 to 5, with HCLK at a random phase,
and all 60 runs passed with no difference. The second compares
``config_cdc`` and ``input_port`` alone under random stimulus: lines of 1 to
6 words, frames of 1 to 5 lines, idle cycles with random flags, applies of
random crops, both resets and BIST, at HCLK periods of 8.4, 10.0 and 15.0 ns.
Three runs of 2.36 million core cycles found no difference outside reset. A
planted fault (the next first word taken without the load) made it fail at
once.

The cases below were worked through the changed plan. In each of them the
plan gives the frozen behaviour, and the requirements are met as before.

======================================  ================================================  ===============================
Case                                    What the plan gives                               Seen in
======================================  ================================================  ===============================
Apply landing at a frame start while    A change of crop, offset, phase or vertical       ``test=apply`` (20 loads at a
words stream at full rate               timing loads one cycle after its decision, with   frame start). Unit comparison
                                        a jam, whatever the frame start does. Other       (30,000 to 54,000 a run)
                                        changes load at the edge after the ``in_sof``
                                        word is in W0, and leave the bounds as they are
Frame start in the compare cycle        No load in that cycle. It is served in the next,  ``test=apply`` and
                                        where a crop change also loads through the jam    ``test=reset_sweep``, once each
Enable change and jam mid-frame         Load in the compare or the decision cycle. The    ``test=apply``,
                                        next W0 word is compared with the new bounds      ``test=reset_sweep``
                                        while the panel is cleared (see F2)
Idle cycles across a line start         With ``valid_q`` low the next values are the      Every run with gaps
                                        counters' own. The flags are read only in a
                                        transfer, since the hit and start carry it
Line start directly after a frame       The next line is 1 after an ``in_sof`` word       ``test=apply``, every frame of
start                                                                                     one step (F6)
Crop at column 0 and at the last        Word 0 compares at ``in_sol``. The last word      ``test=crop`` (column 0),
column                                  compares with the line's last word                ``test=crop_edge`` (16,383)
``crop_y`` = 0 and the last row         Row 0 compares at ``in_sof``. The end row is the  ``test=crop_edge``,
                                        staged sum loaded with the active copy            ``test=virus``
Reset release with words streaming      No transfer while ``in_ready`` is low. The crop   ``test=resets``,
                                        first, last, line and word registers keep old     ``test=reset_sweep``
                                        values during reset, which no realigner reads
BIST start and end                      ``in_ready`` low, so no transfer and no hit       ``test=bist``
======================================  ================================================  ===============================

The findings are listed below. None of them changes a port. The review left
the RTL and the specification as they were. F1, F8 and F9 have since been
fixed, and F2 and F6 have gained tests. The test of F2 saw its fault only
through F8.

====  ============================================  =========  ============================================  ==================================
ID    Failing case                                  Severity   Fix or status                                 Covered by
====  ============================================  =========  ============================================  ==================================
F1    The next bounds are selected by ``take``,     High       Fixed. The bounds are selected by             The proof, ``make proof``, and its
      which includes the load at a frame start,                ``immediate``. The argument above is proved   figures are in the RTL freeze run
      so from ``valid_q`` and ``sof_q`` in W0.                 by a miter of ``config_cdc`` against the RTL  record. It also closes with the
      The worst ``clk_core`` path runs from the                before the fix, which closes by k-induction   clocks apart. Both review benches:
      W0 registers into ``config_cdc``, through                with the clocks tied, so a load held for a    no difference in the twelve runs,
      the bound multiplexers and a 13-bit                      frame start carries the active crop. No       nor in 9.4 million unit cycles. The
      compare, and back to the W0 crop registers.              path from ``valid_q`` or ``sof_q`` reaches    twelve runs, coverage and mutants
      A review synthesis (slow corner, no wires)               the bounds, and the review synthesis gives    pass on the fix. Sign-off timing on
      gives 4.00 ns and 24 cells, and the freeze               3.36 ns from W0 to the crop registers. The    a new layout, not run.
      record 5.53 ns, against 4.19 ns for the                  path from ``shadow_valid`` through the
      removed path, which took 8.6 ns routed.                  select stays at 3.95 ns (3.93 before), and
      The compares do cross the die, and the                   the layout must be timed again.
      -1.04 ns miss is not shown closed.
F2    In the cycle after any load that changes a    Medium     Not seen by a test since F8 was fixed.        Module proofs of ``input_port``
      crop, the panel is cleared (jam, or enable               Before, a jam as the raster stepped to h = 0  and ``config_cdc`` against the
      low), so the crop position of that W0 word               of active line 1 left the reader on that      frozen RTL (RTL freeze record).
      reaches only the frame parity of                         line with the old parity, and the flip of     ``test=apply`` failed with the
      ``slot_control``. With the bounds taken one              that cycle decided whether a line of the      late bounds (90 underflows) only
      cycle late, the twelve runs pass and every               next frame was released. With F8 and F9       while F8 was open.
      port equals the frozen RTL. No run notices               fixed, a copy with the bounds one cycle
      a fault in the one-cycle-ahead selection.                late passed all twelve runs, so the module
                                                               proofs stand for the selection.
F3    ``in_sol``, ``in_sof`` and ``in_valid`` now   Medium     Open. Place the crop registers beside the     Sign-off timing and port skew on a
      reach 75 crop registers through about four               port registers and time the stream inputs     new layout, not run.
      gates, besides their port registers. The                 with wires and the clock tree.
      freeze record gives 5.5 + 1.55 ns, against
      5.5 + 0.11 ns before, of the 8.22 ns left
      after uncertainty. The fan-out tree and the
      wire from the west pins come on top, and the
      75 registers join the port skew rule.
F4    The staged sums are formed from the held      Low        Open. The copy is still stable for two core   Crossing check and timing, not
      copy on HCLK, so the qualified crossing now              cycles before the load, within the 8.474 ns   run.
      carries a 15-bit and a 13-bit adder per                  wire bound.
      panel ahead of 84 new receiving registers.
F5    The 75 crop registers load at every edge,     Low        Open. Gate them with the panel enable, or     Not covered.
      also for a disabled panel, with no clock                 state them with the W0 port registers in the
      gate, where the requirements ask for clock               specification, section 7.1.
      gates on every panel path.
F6    In 60 testbench runs no line start follows    Low        Closed for the line start. Line 0 of every    ``test=apply``, line 1 directly
      a frame start directly, a load at a frame                frame is one word in a step of                after a one-word line 0. A copy
      start occurs only in ``test=apply`` and                  ``test=apply``, and two panels start their    without the ``in_sof`` term of the
      ``test=reset_sweep``, and a frame start in               crops on line 1, one in its word 0. Loads     next line passed the twelve runs
      the compare cycle twice.                                 at a frame start remain in ``test=apply``     before and now fails with 540
                                                               (twelve in the compare sweep) and             underflows.
                                                               ``test=reset_sweep``.
F7    The change adds 1,557 cells and 183           Low        Open. Measure utilization at global           Not run.
      flip-flops to the modules that it touches,               placement again.
      after the outline was set at 52.1%
      utilization.
====  ============================================  =========  ============================================  ==================================

The cases written for F2 found two faults of the RTL at the ports, listed
below. Both are fixed, and both cases run in ``test=apply``.

====  ============================================  =========  ============================================  ==================================
ID    Failing case                                  Severity   Fix or status                                 Covered by
====  ============================================  =========  ============================================  ==================================
F8    A jam in the cycle in which the raster steps  Medium     Fixed. ``raster_gen`` drops a                 ``test=apply``, jam at a frame
      to h = 0 of active line n >= 1 lets that                 ``line_begin`` issued in the jam cycle        start that meets the raster's step
      line start reach the read requester one                  (specification, section 5.5). A module        to active line 1. Without the fix
      cycle after the clear. The reader stays on               proof shows every other output of the         it fails with 90 underflows.
      line n with the old frame parity until the               unit unchanged, and ``line_begin``
      restart, and releases a line of the next                 changed only in the cycle after a jam.
      frame that carries that parity. Panel 0
      lagging by almost a frame, jammed at a
      frame start that moves crop_y from 0 to 1,
      loses active line 1 after its restart.
F9    A crop change applied before the new crop's   Medium     Fixed. ``slot_control`` arms its writes       ``test=apply``, crop moved from
      first line in the same frame (crop_y 1 to 2,             again only while ``rate_recovery`` runs or    input line 1 to 2 within input
      applied in input line 1) writes that frame               has taken the frame start of its restart      line 1. Without the fix it fails
      after the jam. With the reader idle, lines 2             (``frame_open``, specification, section       with 2 overruns.
      and 3 are refused and count 2 overruns.                  5.5), so a frame that the raster will not
                                                               show is not written. A module proof shows
                                                               the unit unchanged while no word 0 of crop
                                                               line 0 arrives during that wait.
====  ============================================  =========  ============================================  ==================================

The flip-flop counts of section 6.3 (28 and 38 bits a panel, 3,378 in all)
were recomputed and hold. The counters' next values stay one and two above
their counters through idle cycles and wrap at 4,096 words, and the bounds
reset to the values of a zero configuration as before.

7. Review of the placement regions
==================================

After run G4 the flow placed three groups of cells in fixed regions during
global placement: the register port (``ahb_regs`` and the fan-in of its
registers) in a box of 567 by 265 um in the south-west corner with its pins
on the south edge under it, each panel's ``raster_gen`` and
``rate_recovery`` in a 300 um square in the east column at its band, and
the stream control cones at the west edge (items 1 to 3 of the review, in
that order). The change was reviewed against
the requirements alone, with the macro and cell sizes of the kit, and the
numbers marked as estimates were worked from the requirements' register
list. The review follows.

The change is sound in direction. The longest span of the read multiplexer falls from 1,573 um to a half-perimeter of 832 um. About 1,100 flops (``sg13g2_dfrbp_1`` is 52.6 um²) and the read multiplexer come to roughly 80,000 um², 53% of the 150,255 um² box (estimate). At most 107 register port pins fit under the box at one every 5 um, and the four free rows (15.1 um) below it leave room for port buffers. The edge assignments of Requirements, section 3 are kept, and test, BIST and reset pins keep about 1,000 um of south edge. The power virus of Requirements, section 4 leaves the register port idle, and its HCLK tree (about 10 pF at 100 MHz, near 1.4 mW) cannot move the static drop. The longer HCLK trunk helps the ``HADDR`` capture path and leaves about 3 ns of the 4.7 ns ``HRDATA`` output budget (estimate).

The macro rows begin at 587 um and are at least 1,201 um long (784.48 um plus 416.64 um), so the configuration copies in the box sit over 1,200 um west of the panels. Requirements, section 1.d implies about 180 configuration bits and 40 status bits per panel, so near 660 nets must cross rows that block Metal1 to Metal4. The horizontal layers are Metal3 and Metal5 at 0.42 um pitch, and the 150 um south strip gives about 357 tracks on each while also carrying BIST and scan. The rest enters band 0's channel mouth just above the box or crosses the macros on Metal5, which Requirements, Known risks reserves for the crossbar and grid. Before the change these nets could rise through the east column on Metal2 and Metal4.

Traced through the status synchronizers, the fan-in cone of ``ahb_regs`` reaches the frequency word of ``rate_recovery`` and the ``raster_gen`` line start that trims it. Item 2 fences both in the east column, so one instance falls in two regions, and deeper tracing pulls most of the core into the box.

The change gives no placed figure for ``HRDATA``. If the 1.45 ns miss scales with wire length, wire must have been at least 3.1 ns of the old 6.2 ns path (1.45 / (1 - 0.53)) for the box to close it.

Item 3 names four pins but fences only three input cones. The ready output has 2.72 ns after its 5.5 ns output delay and 0.25 ns uncertainty, and its register is not fenced.

Item 2 packs each panel's clocked logic into 0.09 mm², where the clustered clock buffers of Requirements, section 5 form, and Exit criterion 2 asks for drop maps before and after each clock-tree change.

The findings are summarized in the following table.

+----+--------------------------------------+----------+----------------------------------------------------+
| ID | Case                                 | Severity | Fix                                                |
+====+======================================+==========+====================================================+
| P1 | About 660 nets cross 1,200 um of     | High     | Load shadows as a 32-bit word burst (about 17      |
|    | macro rows against 714 strip tracks  |          | clk_core cycles in vertical blanking, about 40     |
|    |                                      |          | nets) and guide status nets along the strip        |
+----+--------------------------------------+----------+----------------------------------------------------+
| P2 | Box cone overlaps the fences of      | Medium   | Stop the cone at clk_core registers, list members  |
|    | item 2                               |          | by instance, fail on an instance in two regions    |
+----+--------------------------------------+----------+----------------------------------------------------+
| P3 | ``HRDATA`` closure argued, not shown | Medium   | Report the path after a trial placement, with one  |
|    |                                      |          | read wait state (14.7 ns) as fallback              |
+----+--------------------------------------+----------+----------------------------------------------------+
| P4 | Ready register not fenced with its   | Low      | Add it to the region of item 3                     |
|    | pin (2.72 ns)                        |          |                                                    |
+----+--------------------------------------+----------+----------------------------------------------------+
| P5 | Clock sinks clustered at a hot spot, | Low      | Keep before and after drop maps in runs/, add the  |
|    | fences unchecked                     |          | fences and pin map to the CI floorplan check       |
+----+--------------------------------------+----------+----------------------------------------------------+

Run J, the first run with the box, ended its global routing with 16 gcells
over by one track at channel 1's mouths and 11.5% more placed signal wire
than run G4 (run record on the closure, section 4.6), which agrees with P1.
P2 rests on the fan-in cone reaching through the status synchronizers. The
cone of ``rows.tcl`` is taken through combinational arcs and ends at the
register outputs, so it should not reach the rate recovery, but no check
that each instance lies in one region was run. All five findings are open.

``make fences`` (``scripts/check_fences.tcl``, part of ``make
scripts-check``) now fails when two fences overlap or when a member stands
more than 30 um outside its own fence or inside another. On run M3's
placement the fences do not overlap and each fence kept every instance that
its script claimed, but the three ``lock_lost_write`` registers fail.
``read_fence.tcl`` puts them in the read fences, while ``clear_copies.tcl``
holds them at the west mouths of the channels, about 1,490 um away, so P2
stays open until the read fences leave them out.

8. Review of the west column regions
====================================

Run J's global routing ended over at channel 1's mouths with the register
port box in the south-west corner (section 7, P1). Three changes to the
placement regions of the west column were reviewed in turn against the
requirements alone, each by a reviewer who had only the requirements and
the change: fences for each panel's realigner and skid buffer (W rows),
the same with a fence for the two held configuration copies, their select
and muxes above the box (C rows), and a register port box that holds only
the port's decode, read mux and own registers (B rows). The findings that
concern the placed design are listed in the following table.

====  ============================================  =========  ============================================
ID    Failing case                                  Severity   Fix or status
====  ============================================  =========  ============================================
W1    Panel 0's write fence overlaps the register   High       The script moves the fence up onto the box
      port box                                                 and fails on any overlap (FLW 985, seen on
                                                               the first floorplan). Write fences not kept
W3    A fenced unit's gates lost their module       Medium     Run K2's routing ended 2,175 gcells over.
      name in synthesis and cannot enter its                   Not kept
      exclusive fence
C1    The copy fence is 70% full and boxed in by    High       Not kept. Run K4 was stopped in placement
      the die edge, the box and two fences
C2    The copies' load gates lie outside the copy   Medium     Not kept
      fence, each on its copy's loop
C3    The copy fence's members are not given as a   Medium     Not kept
      netlist query that stops at the muxes
B1    A smaller box frees little of the west        Medium     Confirmed in part. Run K5 still placed 1,533
      column, since the register file stays                    configuration registers west of x = 500 um.
      pulled to the corner                                     Its first routing was clean, the routing
                                                               after design repair was not. Open
B3    A register file east of the macro rows        Low        Open. Run K5 placed 228 of the port's 679
      sends its 636 read nets through 576 strip                registers east of x = 500 um. ``make fences``
      tracks                                                   fails on any east of the macro rows, and
                                                               run M3 has 278 of 947 there, up to
                                                               x = 1,275 um
====  ============================================  =========  ============================================

W2, W4, C4, C5 and B2 came from the coordinates in the change text (die
corners read as centres, the core's offset misstated, a region height
rounded to 45 um) and are not faults of the placed regions, which the
scripts take from the macros by query on the row grid. The reviewers also
noted without figures the clustering of flops and clock buffers in fences
as a drop hot spot (as P5), and that the HADDR hold check depends on the
minimum input delay. The runs are recorded in the run record on the
closure, section 4.7.

9. Review of the crop bounds loaded ahead
=========================================

Runs K5 to K11 left the input port's crop compares reading a multiplexer
of the shadow and the active copy, so that no placement of the
configuration path suited both columns. The change makes the four bounds
that the compares read (top row, first word, last word, end row) registers
of ``config_cdc``, loaded a cycle ahead under the next cycle's load
decision, and puts each panel's own ``cfg`` registers in its read fence. It
was reviewed against the requirements alone by a reviewer who had only the
requirements and the change. The findings are listed in the following
table.

====  ============================================  =========  ============================================
ID    Failing case                                  Severity   Fix or status
====  ============================================  =========  ============================================
A1    A shadow load without a valid copy while a    Medium     Not reachable. The miter's induction proves
      deferred load is pending would let a frame               that a pending load implies a valid held
      start change the crop, and the registered                copy and shadow, and that the pending
      bounds would keep the old one                            shadow's crop and enable equal the active
                                                               ones (``make proof``)
A2    The enable carried the restart compare of     High       Fixed before the first run. A panel that
      about 100 bits from the east fence, and                  holds reloads its bounds from the shadow
      ``take`` with the W0 frame start, across the             whatever the compare gives, since an
      die to about 48 flops a panel, estimated at              unchanged crop gives the same bounds, and
      1.3 ns over the period                                   the active enable replaces ``take``'s
                                                               select. Both are proved equal in the miter
A3    The miter's reference predates the            Low        The reference is the RTL before the compares
      multiplexer                                              moved a cycle ahead. That RTL, the
                                                               multiplexer's and this one are each proved
                                                               equal to it in every output and cycle
====  ============================================  =========  ============================================

The reviewer also asked for a second seeded fault, the active enable in
place of ``take``'s select. That change is the fix of A2 and holds once A1
is shown unreachable, so it cannot serve as a fault. The seeded fault of
the proof removes the holding term, and the proof fails on it. Fence capacity and the hold paths from the held copy in shift
were not checked by the review and are measured on the run record of the
closure, section 4.8.

10. Review of the overrun count a cycle after the refusal
==========================================================

On run L4's global routes the worst paths ended in slot control's 16-bit
overrun counters, which global placement put beside the status path in the
south-west corner, while the refusal that enables them reads the reader's
position in the east column. The change registers the refusal ahead of the
count, so the count rises one cycle after the refused word (specification,
sections 4.2 and 6.6). It was reviewed against the requirements alone by a
reviewer who had only the requirements and the change. The findings are
listed in the following table.

====  ============================================  =========  ============================================
ID    Failing case                                  Severity   Fix or status
====  ============================================  =========  ============================================
B1    The register takes only the counter out of    Medium     Open. Run M1 measures the slack at the skid
      the path that crosses the die. The reader's              push and the slot records on the placed and
      position still reaches ``write_accept``,                 globally routed database. If they fail in
      the skid's push in the west column and 97                the same way, the reader's position needs a
      slot record bits in one cycle                            register on the write side, which is an
                                                               architecture change with its own review
B2    The miter allows a count that differs for     Low        Fixed. The specification (section 4.2,
      one cycle from the old one when a refusal is             rule 1) states that a counter clear comes
      followed by a counter clear. The chip never              only in a cycle that clears the panel's
      meets the case, so the clear term in the                 write side, after a disabled one. The
      new register and its seeded fault cannot be              testbench's bus monitor fails a read of
      seen at the ports                                        ERRORS, in any run, that falls without an
                                                               apply that enables the panel or
                                                               ``rst_core_n``, and ``test=regs`` applies
                                                               once more after its eight refusals with
                                                               panel 0 left enabled. Only that read failed
                                                               on a copy of the RTL that clears the overrun
                                                               count at every apply to an enabled panel.
                                                               The same-cycle relation is proven on the top
                                                               level for every panel and cycle
                                                               (``make proof``, target ``clear``). The
                                                               clear comes with the write-side clear, the
                                                               panel enabled and no refusal pending, after
                                                               a cycle in which the panel and its write
                                                               copy were disabled, and the count falls only
                                                               after the clear or in reset. The proof fails
                                                               on the clear delayed by one cycle
B3    The 16 HCLK cycle bound on the status path    Low        Fixed. ``test=regs`` reads ERRORS back to
      is never measured                                        back around eight refusals, checks that
                                                               the count rises by one, and fails when a
                                                               read accepted 160 ns (16 HCLK periods) or
                                                               more after the refused input transfer
                                                               returns the old count (interface, section
                                                               6.3, as section 12 restated it). The RTL
                                                               read 5.6 to 10.5 cycles over 8 seeds. The
                                                               worst case of 139.3 ns needs a late edge at
                                                               every synchronizer, which simulation never
                                                               takes, so it reaches 110.8 ns at most
B4    Wording of rule 1 and the RTL comment         Low        Fixed. Rule 1 states only that the count
                                                               rises a cycle after the refused word
====  ============================================  =========  ============================================

The reviewer ran the miter of ``make proof`` (``overrun``) with three
engines, which all passed, and found its seeded fault at step 4 and five
mutants of the count each failed by the proof. Its one assumption holds the
reset in the first cycle, and five cover statements were reached, so it does
not pass vacuously. Its base case was then raised from 3 to 8 steps, so that
a faulty count gives a trace from reset. The worst status latency, from the
edge at which the refused word enters W1 to HRDATA, is 14.1 HCLK cycles after
the change against 13.2 before (specification, section 6.6), inside the 16
of the interface. The review's first figures (12.2 and 11.4) began a cycle
later, at the edge that registers the refusal, and ended at the HCLK copy
without the register read. Saturation, the core reset, a jam, disable or
BIST in the refusal cycle, scan and the ERRORS word's underflow half were
found sound.
Timing on a layout, resets between clock edges and the netlist were not
checked by the review.

11. Review of the line index copies
===================================

Run M1's worst paths on the global routes ran from the input port's
registers to gates of its line index in the east column and back to its
crop registers, because the rate recoveries read the same index and
synthesis shared its gates. The change gives the rate recoveries a copy of
the port registers and of the line counter, kept through synthesis
(``flow/keep_copies.tcl``), and the specification's section 3.1 says so. It
was reviewed against the requirements alone by a reviewer who had only the
requirements and the change. The findings are listed in the following
table.

====  ============================================  =========  ============================================
ID    Failing case                                  Severity   Fix or status
====  ============================================  =========  ============================================
C1    The first form loaded the copies from the     Medium     Fixed before the run. The copies load from
      west index. ``line_after[0]`` then had the               their own index under their own valid bit,
      same reset and inputs as                                 so no west register shares their inputs, and
      ``line_count_copy[0]``, synthesis folded it              synthesis keeps all 12 ``line_after``
      into the copy, and that one register fed 42              registers (run M2's netlist)
      crop registers in the west and 43 rate
      recovery registers in the east
C2    In the first form 121 gates fed both the      Low        Fixed with C1. The specification names the
      copies and the crop registers, so the                    framing register and says that the copy's
      sentence that they share no gate was false               own logic gives it the originals' values
C3    The seeded fault changed only the line        Low        Fixed. The fault now leaves the framing copy
      index in the cycle after reset, when no                  unset by a frame start, which changes
      rate recovery reads it                                   ``line_start``, and the proof fails on it
                                                               at step 4
====  ============================================  =========  ============================================

The reviewer ran the prove and fault tasks of ``make proof``
(``line-copy``), checked that a mutant without the frame start term fails
and that covers reach line starts of index 0 and 2, and found the keep
patterns matching all twelve registers, with each pair kept through
synthesis. Reset release, words before the first frame start, ``in_sol``
with ``in_sof``, stalls, scan and BIST were found sound. The copies of the
port registers are fenced with the originals beside the pins by the stream
fence. Timing, the testbench, the mutants and the netlist's equivalence
were not checked by the review.

The change was then measured on run M2 and taken out again, because the run
read -1.40 ns on its global routes against -0.66 ns on run M1. The crop
line path still ran to the east column through another shared gate (the
frame start that ``config_cdc`` reads), and the hold repair put a 0.77 ns
delay cell on ``in_sof`` ahead of all its loads, the crop compares among
them, once two registers took it directly (closure record, section 4.9).

12. Review of the register port's read wait state
=================================================

On run R1's sign-off the register port's read data missed setup by
0.50 ns at the slow corner. The path ran from the ``HADDR`` pins, 5.0 ns
into the 10 ns cycle, through the read select and the 48-way multiplexer
into the ``HRDATA`` registers, and repair on the routed database reached
only -0.46 ns. The change, the fallback that item P3 of section 7 named,
gives every mapped word read exactly one wait state. The address phase
registers the register index, and the multiplexer selects ``HRDATA`` in
the wait state from that index (interface, section 7; specification,
sections 6.1 and 6.6). Writes keep no wait state and bad transfers the
two-cycle ERROR. The change was reviewed by a reviewer who had only the
requirements, the interface and the specification's section 6, and who
worked the cases cycle by cycle without the RTL or the testbench. Each
finding was then answered with a testbench case written from the
interface, run on the RTL, and with a planted fault that the case must
catch. The
findings are listed in the following table.

====  ============================================  =========  ============================================
ID    Failing case                                  Severity   Fix or status
====  ============================================  =========  ============================================
W1    Two APPLY writes in consecutive cycles put    High       Not in the RTL, which defers step 2 by one
      the second capture on the swap edge of the               edge when a capture lands on it, and the
      first, and the plan does not say which copy              specification (section 6.2) now says so.
      it writes. A capture into the copy that                  ``test=reset_sweep`` applies two and three
      becomes held, with the flag set, leaves the              APPLY writes back to back and a third apply
      core on the older apply                                  in each cycle around the swap edge of a
                                                               waiting one, checking the core's settings.
                                                               A swap taken at the capture edge fails both
W2    ``HRESETn`` cuts the data phase of an APPLY   Medium     The interface's outcome is kept: the cut
      write. The plan's explanation does not hold,             write has no effect and a waiting apply is
      and a capture not gated by the reset would               lost with it, because the capture enable
      hand the cleared file to the core                        has no reset and the landing flag drops the
                                                               copy. The specification (section 6.2) now
                                                               explains it. ``test=reset_sweep`` cuts an
                                                               APPLY data phase with and without a waiting
                                                               apply. A landing flag that ignores
                                                               ``HRESETn`` fails it
W3    ``HRESETn`` falls within the reset tree's     Medium     Fixed in the RTL. The register file clears
      skew of the edge that ends an APPLY write,               at HCLK edges from a ``sync_cell`` sample
      and the waiting copy takes a mixture of                  of ``HRESETn``, and no flip-flop that the
      cleared and written registers                            copy or the landing flag takes has a reset
                                                               on it (specification, sections 6.1 and
                                                               6.4). Zero-delay simulation cannot reach
                                                               the case, so ``make -C formal reset-split``
                                                               proves it with every flip-flop taking the
                                                               fall on either side of the edge. The RTL
                                                               with the asynchronous clear fails it
W4    A transfer presented while another slave      Medium     Not in the RTL, which accepts on ``HREADY``.
      holds ``HREADY`` low is taken early by a                 The interface (section 7) and specification
      slave that accepts on its own ``HREADYOUT``              (section 6.1) now state the rule. The
                                                               testbench has a second slave, and
                                                               ``test=regs`` runs transfers behind one to
                                                               three of its wait states and IDLEs turned
                                                               into transfers in this block's wait states.
                                                               Acceptance on ``HREADYOUT`` or without
                                                               ``HREADY`` fails them
W5    The 16 HCLK cycle status bound names no       Medium     Fixed. The interface (section 6.3) bounds a
      events, and counted from the port events the             read accepted 160 ns after the change, for
      worst case exceeds it                                    an overrun the input transfer, and the
                                                               specification (section 6.6) derives 139.3
                                                               ns to the copy. ``test=regs`` measures the
                                                               same events (6.0 to 10.5 HCLK cycles) and
                                                               fails on a copy loaded every fourth round
W6    The value of APPLY[1:0] in a read right       Low        Fixed. The interface (section 6.3) defines
      behind an APPLY write is not defined                     the bits from the handover state.
                                                               ``test=regs`` reads 001, 101, 111 and 101
                                                               right behind APPLY writes. Bit 1 without
                                                               the swap term fails it
W7    APPLY is marked RW, but its read returns      Low        Fixed. APPLY has the access type CMD, and a
      status and it survives ``HRESETn``                       read behind a write returns only the fields
                                                               shown (interface, section 6)
W8    APPLY[0] and the RO core fields around        Low        Fixed. The interface (section 6.3) gives
      ``rst_core_n`` and power-up are not given                both windows, and the specification
                                                               (sections 6.4 and 6.6) derives them. The
                                                               testbench checks APPLY[0] 170 ns after the
                                                               release and FREQ_WORD in the reset. A
                                                               reload without end and a status copy kept
                                                               through the reset fail them
====  ============================================  =========  ============================================

The reviewer found the transfer timing of the change sound: reads,
writes and ERROR responses in every order, a read right behind a write to
the same register (no forward path is needed, because the wait state
follows the write's data phase), a write right behind a read, status reads
while counters move, HRESETn in a read's wait state, the first transfer
after HRESETn, the arithmetic of section 6.6, the reset minimum and the
count of configuration flip-flops. Findings W1 to W3 and W6 to W8 lie in the
apply handover and the resets, which the change did not alter, and W4 and
W5 in text that it touched. The timing of the address decode and of the
capture enable, core reset pulses under 40 ns, the specification's
sections 3.1 and 4.2, and the interface outside the register port were not
checked by the review.

Every case but W3 passes on the RTL as the review found it, and W3 needed
the RTL change given in its row. The late edges of the status path were not
simulated, and the read wait state has not yet been timed on a layout.

13. Review of the event pairing and the restart arming
======================================================

The rate recovery now pairs a lock point and a line start only within one
input frame, by a frame parity that each carries, flushes its queue at the
frame start that a waiting panel takes, derives the lock point of a crop
line 0 whose input line carries no transfer from the measured line period,
counts a loss of lock for a panel stopped at M = 0, and sends ``rate_m``
alone while a jam or a disable clears the trim (specification, sections
5.1, 5.3 and 5.5; interface, section 4). Slot control arms its writes at
the start of input line ``crop_y`` of the admitted frame (specification,
section 5.5). The changed plan was reviewed by a reviewer who had only the
requirements and the three documents. Each finding was then checked
against the RTL by a directed simulation of the unit or by reading it,
and is listed in the following table.

====  ============================================  =========  ============================================
ID    Failing case                                  Severity   Fix or status
====  ============================================  =========  ============================================
E1    One input frame loses its ``in_sof``, so      High       Fixed. A line start and a lock point of one
      the block sees a frame of twice the lines.               crop line but of different frames that come
      The raster flips its frame parity twice,                 within a quarter line of each other count a
      the lock points once, and no pair matches                loss of lock, and the panel restarts at the
      again: the panel stays locked and unmeasured             next frame. ``test=unmeasured_lock`` drops
                                                               one ``in_sof`` under a late panel; the RTL
                                                               before the fix fails it
E2    The recommended gains of section 5.4 assume   Medium     Open. A loop model with the blanking gap
      one measurement a line period, but across                loses lock for most crop heights below
      the vertical blanking the trim acts for                  about 120 lines at half rate, and a unit
      F - h + 1 lines. Short crops lose lock                   simulation at 91 ppm lost lock with a crop
      again and again                                          of 10 lines every third frame. The gains or
                                                               the proportional step across the blanking
                                                               must be derived again
E3    A crop line 0 whose input line carries no     Medium     Fixed. A running panel derives that lock
      transfer restarts on the derived lock point,             point in every frame, cancelled by a real
      but no lock point is queued while the panel              line start as at the restart.
      runs: after the restart the loop stays open              ``test=unmeasured_lock`` runs a one-line
      while LOCK_STATUS reads locked                           crop on the last data line with drift; the
                                                               RTL before the fix fails it
E4    Lock point of crop line 0 after the next      Medium     Not a fault of the RTL: only the first frame
      frame's ``in_sof`` (D = 4,900, crop_y 1,123)             start after a stop flushes the queue, and
                                                               the unit simulation restarts 500 cycles
                                                               into the next frame
E5    Line period of the bridge across a change     Medium     Not a fault of the RTL, which measures the
      of format (T from 2,200 to 2,400)                        period in the frame in progress (unit
                                                               simulation). The interface now says so
E6    Bridge state after a reset, before the        Medium     Not a fault in the case given: the unit
      first ``in_sof``                                         simulation restarts at t(1) + 30. No line
                                                               is counted before the first ``in_sof``, so
                                                               no lock point is derived in that frame
                                                               (bench test reset_lock)
E7    A proportional-integral step lands after      Medium     Not a fault of the RTL: the clear empties
      the trim has cleared at a jam                            every stage of the step (unit simulation,
                                                               jams 0 to 7 cycles after a measurement);
                                                               specification 5.1 now says so
E8    Edges of the frequency word for a loss, a     Low        Fixed in the interface (section 4), from
      RATE-only apply and BIST are not given                   the RTL; not checked at the ports
E9    A lock point queued after the flush           Low        Not a fault of the RTL: the flush wins over
      (one-word last line before ``in_sof``)                   a push in the same cycle (unit simulation)
E10   The restart's parity wording reads as set     Low        Fixed in the specification (section 5.3)
      then flipped
E11   New ``h_active_start`` taken at a frame       Low        Open. The RTL uses ``h_active_start``
      start in the middle of an active line                    directly and the window end through a
      lengthens that line's active window (1,034               register (unit simulation: 1,034 pixels).
      pixels instead of 1,024)                                 Latching both at h = 0 would mend it
E12   The restart frame after a loss declared       Low        Fixed in the interface (section 4), from
      near an ``in_sof`` is not given                          the RTL
E13   LOCK_STATUS[0] between a stop and the         Low        Fixed in the interface (section 6.3): it
      restart is not given                                     clears at every stop (unit simulation)
E14   The BIST edges of interface 9 are exact       Low        Fixed in the interface (section 9): exact
      only where the synchronizer takes the first              in simulation, and a ``sync_cell`` can add
      edge                                                     one edge
E15   No rules tie ``v_total``, ``crop_height``     Low        Fixed in the interface (section 3) and the
      and ``v_active_start`` to the input frame                integration notes (section 10)
====  ============================================  =========  ============================================

The reviewer found the queue depth within the legal window, the 12-cycle
cancel of the derived lock point, its behaviour when the line count grows
or shrinks, a pair that straddles a frame start, the M = 0 rule, the
quarter-line losses, a jam and a loss in one frame, a restart with
``crop_y`` 0, the arming for a crop line 0 without words, the refusal rule
after a line refused at its first word, the ``in_ready`` low run and the
new ``h_total`` rule sound. The findings' unit simulations drove the rate
recovery and the raster alone, without the input port or the apply
handover.

14. Review of the offered-word ready rule
=========================================

The ready register now counts the W1 word offered to a panel whether the
write-behind check accepts it or not, so that the check, which reads the
reader's state across the die, no longer ends in ``in_ready``
(specification, section 4.4). The phase detector takes no line start of
the cycle in which a jam reaches the panel, because the jam clears the
port registers in that cycle and the line start never reaches the ports
(specification, section 5.2; interface, section 4). The changed plan was
reviewed by a reviewer who had only the requirements, the specification
and the interface, and who worked each case cycle by cycle at FIFO_DEPTH
16 without the RTL or the testbench. The findings are listed in the
following table.

====  ============================================  =========  ============================================
ID    Failing case                                  Severity   Fix or status
====  ============================================  =========  ============================================
R1    A line start reaches the ports before a       Medium     Fixed in the interface (section 4): a line
      halt and its lock point comes after it. The              start kept from the ports is not measured,
      interface measured every line start whose                and neither is a lock point whose line start
      lock point exists in the frame, while the                has not reached the ports when the panel
      specification drops pending events at every              stops. The edge at which each cause cuts
      stop                                                     off a pair is not stated
R2    The interface said that ``in_ready`` falls    Low        Fixed in the interface (sections 2 and 5):
      only when a write buffer cannot take the                 it falls only while a buffer holds a word
      words in flight. One denied cycle and one                that a read kept back, and an overrun can
      refused word now lower it with room left                 lower it only then
R3    The specification said that each denied       Low        Fixed in the specification (section 4.4):
      cycle costs exactly one transfer. A stall                at most one, and one more when the tail
      that meets a tail word costs one more                    word arrives during the stall
R4    "A dropped line is counted as if written"     Low        Fixed in the specification (section 4.4):
      is inexact, since each dropped word counts               the count lies between the true fill and
      for one cycle only                                       the count with every word accepted
R5    The head's grant of the cycle still runs      Low        Fixed in the specification (section 4.4):
      from the read request in the east column                 the path is named and stays. Its slack is
      into the ready register                                  to be read on the next layout
R6    Only the jam cycle's ``line_begin`` is said   Low        Fixed in the specification (section 5.5):
      to be dropped. The other halts are not                   a disable and BIST hold the requester
      covered                                                  cleared, and a loss of lock clears it in
                                                               the cycle of the last ``line_begin``, where
                                                               the clear wins (read from the RTL)
====  ============================================  =========  ============================================

The reviewer found the new count never below the buffer's true fill and
never above the count with every word accepted, so that neither an
overflow nor a longer run can arise, and worked six cases: an overrun
from a line's first word on a gapless input, a head denied through a
burst while another panel's line is refused, a refusal in the granted
cycle, a clear during a run, a refused line ending in a tail word (4 low
cycles, against 3 under the former rule and 5 with every word written)
and three panels in conflict at once (5 cycles). The jam's line start and
the lock status edges of the other halts were found to agree. The review
did not check FIFO_DEPTH 40 to 48, inputs with gaps, the order of
detector events within one cycle or any path's timing.
``make proof`` holds the ready rule against the former one (target
``write-check``) and runs ``skid-full`` on the changed buffer.
