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
same way, and that round found five more cases.

1. First review
===============

The findings of the first review, with their fixes and the runs or checks
that cover them, are listed below.

====  ============================================  =========  ============================================  ==================================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==================================
R1    A crop at ``crop_y`` = 600 with offset 1 was  High       One lock point. Active line n starts phase    Slot message model. ``test=lock``
      jammed to input line 1 while its data                    cycles after input line ``crop_y`` +          with ``crop_y`` = 600.
      arrived at line 600, and a raster with                   ``line_offset`` + n. The raster is jammed to  ``test=midframe`` with a mid-frame
      active lines from line 25 and ``crop_y`` = 0             it at enable and at each apply that changes   apply of ``crop_y``.
      sat 25 lines behind its slots. Every line                crop, offset, phase or vertical timing. The
      underflowed or overran and the phase error               detector compares active line starts only,
      reached hundreds of lines. A mid-run apply               and a quarter-line error re-jams at the next
      of ``crop_y`` did the same.                              frame.
R2    With offset 2, or offset 1 and a panel about  High       A write may only follow behind the read       Slot pipeline model.
      635 cycles late, writes of line n + 2 were               address, and one that would overtake it       ``test=window`` inside and beyond
      held behind the reads of line n at one word              drops the rest of that line as an overrun.    both edges. ``test=conflict``.
      per four cycles. ``in_ready`` was low for                Only bank conflicts lower ``in_ready``, for   ``test=virus`` with ``FIGURE
      1,500 to 1,700 cycles a line and the input               at most ``FIFO_DEPTH``/4 cycles. Two slots    input_pixels_per_cycle``.
      fell to about 2.3 pixels a cycle, starving               allow an offset of 0 or 1, and the
      all three panels.                                        specification derives the legal window.
R3    At M = N with the input 30 to 100 ppm fast,   High       M is clamped at its full-rate value and the   ``test=lock`` with input lines 100
      a positive trim either asked the synthesizer             integrator is held while clamped. A           ppm shorter and longer than
      for more than 118 MHz while valids stayed at             full-rate panel's ``h_total`` must not        ``h_total``, at full and at half
      one a cycle, or, clamped, let the lag grow               exceed the input line period, and a late      rate, checking lock and the
      by 74 to 260 cycles a frame until the slots              full-rate panel shortens its next horizontal  frequency word bound.
      overran.                                                 blanking by at most ``catch_up``.
R4    With toggle signalling, ``HRESETn`` alone     High       A held copy loaded by the apply and frozen    ``test=resets``, each reset alone
      after an odd number of applies made the core             until acknowledged, and a four-phase level    after one and after two applies.
      load reset values and disable every panel,               handshake that a reset of one domain can      ``test=apply``. Crossing check in
      and after an even number nothing happened. A             neither start nor cancel (see S3). An apply   sign-off.
      register write 10 ns after an apply landed               written in flight is queued. After
      inside the core's sampling window.                       ``rst_core_n`` alone the core requests the
                                                               held copy again.
R5    A reset synchronizer on HCLK released the     High       The HCLK domain uses ``HRESETn`` directly,    ``test=resets`` with a write and a
      slave two edges after ``HRESETn``, so a                  since AHB releases it on an HCLK edge, and    read in the first cycle after
      transfer in the first cycle after release                the SDC times its release as an HCLK input.   ``HRESETn`` rises. Recovery and
      landed on flops still in reset while                                                                   removal in every mode at both
      ``HREADYOUT``, at its reset value of 1,                                                                corners.
      answered OKAY.
R6    The macro input hold of up to 1.05 ns at the  High       The macro clock pins hang on a branch above   Routed timing in all three modes
      slow corner and 0.41 ns at the fast one,                 the leaf level that arrives 0.8 to 1.0 ns     at both corners. Macro clock lead
      against 0.12 to 0.35 ns of register                      early at the slow corner and at least 0.35    reported by the skew script.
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
R9    The synthesizer never received N, so M =      Medium     N is fixed at 2^24 - 1 and M is the word, so  Pacer check against the reference
      500, N = 1,000 and M = 1, N = 2 gave one                 the rate is 118 MHz times M/N in steps of     model in every panel run.
      rate and two different words. With N = 1,000             0.06 ppm.                                     ``test=lock``.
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
S1    Under the earlier window, which only kept     High       The legal window is redefined for a gapless   ``test=window`` at both window
      reads behind writes, offset 0 with phase 50              input. The reads of line n, from h = 0 of     edges.
      was legal. On a gapless input the reads of               its raster line to its last active pixel,
      line n then met the writes of line n at the              fall after the last write of crop line n and
      same slot and cost about 160 cycles of                   before the first write of crop line n + 2
      ``in_ready`` a line.                                     (Pilotfish-SPL specification, section 4.5).
S2    With offset 1 and a full-height crop, the     High       The phase detector pairs an active line       ``test=lock`` with offset 1 and a
      lock point of the last crop line lies on an              start with the lock point of the same crop    full-height crop.
      input line that never arrives. The detector              line. When that input line never arrives, no
      measured against a missing line and counted              measurement is made and the trim is kept.
      a false loss of lock every frame.
S3    If ``HRESETn`` cleared the held copy,         High       The held and waiting copies and the handover  ``test=resets``, each reset alone
      ``HRESETn`` followed by ``rst_core_n`` made              state have no reset. A valid bit, set by an   and both together at minimum
      the core reload reset values and disable the             apply, is cleared on HCLK with the rest of    length.
      panels. If it did not, both resets together              the handover only while ``HRESETn`` and the
      left a stale copy that the core reloaded.                synchronized ``rst_core_n`` are both low.
                                                               The core reloads after its own reset only a
                                                               valid copy.
S4    A second apply written while the first was    High       An apply written while one is in flight       ``test=apply``.
      in flight reloaded the held copy while the               captures the register file into a waiting
      core could be sampling it, so the core could             copy, and a later apply replaces it. The
      load a mixture of two configurations.                    core receives the last apply written, never
                                                               a mixture.
S5    Scan capture between the two clock domains    Medium     The tester pulses only one clock port in      Scan procedure. No bench run
      is untimed. With both clock ports pulsed in              each capture cycle. This is stated in the     covers it.
      one capture cycle, unbalanced trees let                  integration notes and in the scan procedure,
      paths between the domains race, so good                  and needs no RTL change.
      chips fail patterns.
====  ============================================  =========  ============================================  ==================================

3. Figures found sound
======================

The following figures of the plan were recomputed and held: the macro
figures (1.379 mm2 for the twelve macros, 64 fF output limit, 6.42 to 6.73 ns
clock-to-output at the slow corner), the channel tracks (about 400 usable for
about 230 wires), the pin counts on each edge, the port budgets inside the
block, the five-cycle read latency against the bound of six, the macro power
in the virus window (about 57 mW at typical), and the split of the drop
budget.
