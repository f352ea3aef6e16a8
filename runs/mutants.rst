.. ============================================================================
.. mutants.rst   mutant runs of the testbench
.. ============================================================================

=======================
Run record: mutant runs
=======================

The mutant check of ``signoff run signoff/pilotfish_spl.toml --only
mutants`` draws 30 mutants over all modules and 20 more in control logic,
and needs 26 and 14 of them caught. It was run twice on the full RTL with
``-j 4``.

The table below compares the two runs.

======================  ===========  ==========  =============================
Run                     All modules  Control     Bench
======================  ===========  ==========  =============================
First (FIFO_DEPTH 32)   22 of 30     16 of 20    twelve runs as first landed
Second (FIFO_DEPTH 16)  28 of 30     18 of 20    checks added as below
Third (registered       26 of 30     17 of 20    compare-cycle sweep added to
crop bounds)                                     ``test=apply``
======================  ===========  ==========  =============================

The first run's survivors sat in the write-behind guard of
``slot_control``, the jam compare of ``config_cdc`` (bit 8 of ``crop_x``),
the BIST drain counter and BIST synchronizer, panel 1's realigner clear,
the APPLY data-phase decode and the BIST hand-over in ``line_slot``. The
bench then gained the checks below, each from a behaviour that the
interface states:

* ``test=beyond``: all three panels chase the writes of line n + 2 at full
  rate with unaligned crops. Kept words must be exact, dropped words 0,
  and the overrun count exact (two a frame).
* ``test=apply``: a change of bit 8 of ``crop_x`` alone must jam the
  raster, which restarts exactly at the lock point.
* ``test=regs``: IDLE, BUSY and unselected writes of 1 to APPLY start no
  apply.
* ``test=bist``: ``bist_done`` rises at an exact edge count, also with
  ``bist_enable`` held through a core reset.
* every run: each trim step changes the frequency word exactly once.

Four mutants of the second draw survive. They are judged invisible at the
ports, and no test was found for them.

=====  ==========================================  =============================================
Draw   Mutant                                      Reason
=====  ==========================================  =============================================
8      BIST address bit 6 inverted in slot 2       March C- runs over a permuted but valid
                                                   address order. Fault-free macros pass, the
                                                   run time is unchanged and the store's
                                                   contents are lost after BIST.
19     Panel 1's realigner not cleared             After a clear, no write is taken until word 0
                                                   of crop line 0 re-arms slot control. Outputs
                                                   matched the unmutated design in all runs and
                                                   in 48 disable and enable cycles of panel 1.
92     ``pixel_tick`` register never reset         Its inputs are held in reset, so it loads 0
                                                   at the first edge, and the reset synchronizer
                                                   holds the core in reset for two edges.
108    ``bist_active`` ignored in ``functional``   Differs only in the cycle after the BIST
                                                   request falls, when the macro still ignores
                                                   functional pins and the panels are cleared.
=====  ==========================================  =============================================

The third run is of the RTL whose crop bounds, words per line and apply
compare are registers (specification section 6.2). The draw moved with the
code, so its numbers name other mutants than those above. Its survivors are
listed below. Three of them were open when the run was made.

=======  =============================================  ==================================================
Draw     Mutant                                         Status
=======  =============================================  ==================================================
all 8    Words-per-line rounding forced to 1, so a      Invisible at the ports. The extra read at word W
         width that is a multiple of 4 asks for one     is never issued, because rule 2 of section 4.2
         more word                                      allows a read only below the words written, and a
                                                        crop change jams the panel and clears its records.
                                                        Port traces of four runs were equal with and
                                                        without the mutant.
all 9    BIST address bit 6 inverted in slot 2          As draw 8 of the second run
all 19   Panel 1's realigner not cleared                As draw 19 of the second run
all 30   Catch-up shortening taken only while the       Open. No run lets a full-rate panel fall far
         raster is idle                                 enough behind to shorten a blanking, so the
                                                        shortening of section 5.6 is not checked.
ctl 92   ``pixel_tick`` register never reset            As draw 92 of the second run
ctl 95,  The frame-start guard of the compare cycle     Open. The sweep of ``test=apply`` places an input
ctl 110  forced open                                    frame start in each cycle around the compare
                                                        cycle and checks panel 1's frequency word. It
                                                        fails with the guard forced open on panel 1, but
                                                        the drawn mutant forces it on another panel, which
                                                        the sweep does not watch.
=======  =============================================  ==================================================

The twelve runs took 17.0 s of simulation under the sign-off command in the
second run, and 27.1 s of wall time in the third.

Fourth run: frame-start guard and catch-up
==========================================

The RTL of the third run was drawn again with ``-j 2``, first with the bench
as it stood and then with the checks below. The draw is the same in both,
and its numbers differ from the third run's for the frame-start guard. Three
mutants had no test.

* Draw ctl 95 forces open the frame-start guard of panel 2's compare cycle
  (``!holding[p]`` stuck at 1 in ``at_frame``), and draw ctl 110 that of
  panel 1, which the old sweep already caught in this draw. With the guard
  open, a frame start in the compare cycle loads a waiting change at once
  instead of one cycle later (specification section 6.2). The sweep of
  ``test=apply`` now steps ``rate_m`` on all three panels together and reads
  the step of each panel's frequency word, so it no longer depends on a zero
  trim. Panel 0 leaves full rate for it in the last two phases of the apply
  case (``gen_cases.py``), because a full-rate panel's word stays at the
  clamp. A copy of the RTL with the guard forced open on panel 0 alone also
  fails the sweep.
* Draw all 30 takes the catch-up shortening only while the raster is idle,
  so a late full-rate panel never shortens a line. The panel monitor now
  requires every measured line of a full-rate panel at the clamp to end
  exactly min(e, ``catch_up``) pixel periods early, and on time when e is 0
  or less (specification section 5.6). ``test=lock`` has input lines 100 ppm
  shorter than panel 0's raster line, and checks 44 line lengths, 7 of them
  after a late start.

Each mutant was run alone on the bench built with the draw's mutated netlist
(``+signoff_mutant=N``). Without a mutant all twelve runs pass.

=====================================  ==================  =====================================================
Mutant                                 Run that fails      First error
=====================================  ==================  =====================================================
ctl 95, guard open on panel 2          ``test=apply``      panel2_freq_word changes 3 cycles after it, expected 4
ctl 110, guard open on panel 1         ``test=apply``      panel1_freq_word changes 3 cycles after it, expected 4
all 30, catch-up only while idle       ``test=lock``       panel0 raster line before frame 1 line v 7: 0 pixel
                                                           periods cut, expected 1 (61 errors, largest error 4)
=====================================  ==================  =====================================================

The whole check, ``signoff run signoff/pilotfish_spl.toml --only
lock,design,bench,coverage,mutants``, gave the figures below. A hung run
counts as caught.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
All modules                 26 of 30      27 of 30
Control logic               18 of 20      19 of 20
Bench                       16 of 16      16 of 16
Lines covered               not run       98.8%
Branches covered            not run       96.0%
==========================  ============  ============

The survivors left are all 8 (words-per-line rounding), all 9 (BIST address
bit 6), all 19 (panel 1's realigner clear) and ctl 92 (``pixel_tick``
reset), each judged invisible at the ports in the table of the third run.
Catch-up is checked only with e of 1, because no run makes a panel later
than that, so min(e, ``catch_up``) with e above ``catch_up`` is not
exercised.

Fifth run: crop start below the first input line
================================================

The RTL whose crop compares run one cycle ahead of the W0 registers
(specification, section 3.1) was drawn again with ``-j 3``. The bench as it
stood caught 27 of 30 over all modules and 18 of 20 in control logic. One
control mutant was new.

* Draw ctl 92 holds ``new_line_top`` of panel 2 at 0 in ``input_port``. The
  crop start of panel 2 then never rises when ``crop_y`` is above 0, so the
  frame parity of its slot tags never flips (specification, section 4.1),
  and its tags carry the line number alone. A panel that lags its crop by
  less than one input frame must show its own frame, or zeros counted as
  underflows (interface, section 5). Without the parity it shows pixels of
  the next frame in case C of the protocol models (Pilotfish-SPL line slot
  protocol models, section 10.6). That case ran on panel 0 with ``crop_y``
  0, where the crop start comes from the frame start compare. No run had a
  panel with ``crop_y`` above 0 still reading a line when the same line of
  the next frame arrived, and only then does the parity decide what is
  shown.
* ``test=beyond`` now runs case C once more, on all three panels, with
  input frames of three 128-cycle lines, ``crop_x`` 0, ``crop_y`` 1, one crop
  line, ``line_offset`` 1 and ``phase`` 238. Each panel lags its crop by
  366 cycles, 18 less than the frame, so line 0 of the next frame overtakes
  the reads of line 0 and is dropped part way. Every pixel shown must be
  that of the frame the raster follows, or a zero counted as an underflow.
  The underflow counts read back must match the zeros seen at the ports.

The mutant was run alone in the bench built with the draw's mutated netlist
(``+signoff_mutant=92``), on the beyond run of seed 6, before and after the
change.

=========================  ==============  ==============================================
Bench                      Mutant 92       Without a mutant
=========================  ==============  ==============================================
As it stood                BENCH PASS      BENCH PASS
With the new case          BENCH FAIL, 80  BENCH PASS. Panels 0 to 2 count 3 or 4 overruns
                           errors          and 52 to 72 underflows by the later read
=========================  ==============  ==============================================

The first error with the mutant is ``panel2 frame 42 line 0 pixel 36:
9940c1, expected 7ba554``. The value is pixel 36 of frame 43, the next
input frame, and no earlier pixel of that line is in error.

The whole check, ``signoff run signoff/pilotfish_spl.toml --only
lock,design,bench,coverage,mutants -j 3``, gave the figures below.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
All modules                 27 of 30      27 of 30
Control logic               18 of 20      19 of 20
Bench                       16 of 16      16 of 16
Lines covered               98.9%         98.9%
Branches covered            96.2%         96.2%
==========================  ============  ============

The twelve runs took 22.0 s of simulation, against 20.9 s before. Mutant
92 is now caught by ``test=beyond``. The survivors left are listed below. Each is the mutant of an earlier
draw under another number, and none was given a new test.

=======  =============================================  ==================================================
Draw     Mutant                                         Status
=======  =============================================  ==================================================
all 9    Words-per-line rounding of panel 0 forced to   As draw all 8 of the third run
         1
all 10   BIST address bit 6 inverted in slot 2          As draw 8 of the second run
all 19   Panel 1's realigner not cleared                As draw 19 of the second run
ctl 94   ``pixel_tick`` register of panel 0 never       As draw 92 of the second run
         reset
=======  =============================================  ==================================================

The new case checks the frame parity of crops that start on input line 1
after a full line. A line start directly after a frame start (an input line
0 of one word) is still not run, as the design review notes under F6.

Sixth run: crop change at a raster line start and a one-word line 0
====================================================================

Two findings of the design review (section 6) named faults that no run
noticed: the crop bounds taken one cycle late (F2), and the line number after
a frame start when line 1 follows it directly (F6). ``test=apply`` gained a
case for each.

* Panel 0 lags its two crop lines by almost a frame, and an apply that moves
  ``crop_y`` from 1 to 0 is placed from the clock times so that its jam acts
  as the raster steps to h = 0 of active line 1, while W0 holds the in_sol
  word of input line 1.
* Line 0 of each frame is one word and line 1 starts in the next cycle.
  Panels 0 and 2 start their crops on line 1, panel 0 in its word 0.

Each fault was planted in a copy of the RTL outside the repository and run on
``test=apply``, seed 11.

===================================  ==============  ========================================
Copy                                 Bench before    Bench after
===================================  ==============  ========================================
Bounds one cycle late                12 of 12 pass   BENCH FAIL, 90 underflows in a legal
(``config_cdc``)                                     setting
No ``in_sof`` term in the next line  12 of 12 pass   BENCH FAIL, 540 underflows in a legal
number (``input_port``)                              setting
===================================  ==============  ========================================

The late bounds are seen only through a fault of the RTL that the first case
brought out: the raster's ``line_begin`` in the jam cycle reaches the read
requester after the clear (design review, F8). With that ``line_begin`` gated
by the jam in a trial copy, the late bounds pass ``test=apply`` again. A
second case found that a crop starting later in the frame of its jam counts
overruns (F9). Both cases run only with ``+jam_misses``, because a failing
run would stop this check.

The sign-off command gave the figures below, with ``--only bench,coverage``
at 04043fc and ``--only mutants`` at 9708787, whose bench lacks only the two
checks that the planned input lines started where planned.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
All modules                 27 of 30      27 of 30
Control logic               19 of 20      19 of 20
Bench                       16 of 16      16 of 16
Lines covered               98.9%         98.9%
Branches covered            96.2%         96.2%
==========================  ============  ============

The twelve runs took 21.0 s of simulation. The survivors are those of the
fifth run (all 9, all 10, all 19, ctl 94), and none was given a new test.

Seventh run: line start and writes after a jam
==============================================

The RTL with the fixes of design review F8 and F9 was drawn again with
``-j 3``, and its bench runs both cases in ``test=apply``. The edits moved
the draw. The bench as it stood caught 26 of 30 over all modules and 19 of
20 in control logic. Draw all 30 was new. It holds at 0 the term of panel
1's phase detector that counts a loss of lock when the lock point of another
crop line arrives while a line start is awaited. That term alone catches a
panel stopped at M = 0 (specification, section 5.3), and no run stopped a
panel.

``test=lock`` now ends with all three panels at ``rate_m`` 0 for four
frames, and each must count at least one loss of lock and at most five. A
copy with the term held at 0 on every panel counts none and fails. The
whole check then gave the figures below.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
All modules                 26 of 30      27 of 30
Control logic               19 of 20      19 of 20
Bench                       16 of 16      16 of 16
Lines covered               98.9%         99.1%
Branches covered            96.2%         96.5%
==========================  ============  ============

The survivors are those of the sixth run (all 9, all 10, all 19, ctl 94).

Eighth run: bounds selected from registers
==========================================

The check ran on commit aba5295, which carries the fixes of design review
F1, F8 and F9 together, on 3 threads. It caught 27 of 30 mutants in all
modules and 19 of 20 in control logic. The survivors are all 10 (BIST
address bit 6 in slot 2), all 19 (panel 1's realigner clear), ctl 94
(``pixel_tick`` reset) and all 29, which forces the words-per-line rounding
of one panel to 1 in ``config_cdc``. That is the mutant of draw all 8 of
the second run at another panel's bit, judged invisible at the ports there,
and it was given no new test. The bench passed 16 of 16 items on the same
RTL, with 99.1% of lines and 96.5% of branches covered.

Ninth run: crop end in the compare cycle
========================================

The RTL whose four crop bounds are registers loaded a cycle ahead of the
load decision (specification, section 6.2) was drawn with ``-j 3``. The bench
as it stood caught 27 of 30 over all modules and 18 of 20 in control logic.
Control draw 97 was new. It holds at 1 the enable of panel 0's last-word
bound, so that bound loads in every cycle, from the held copy's sum in a
shadow load cycle and from the staged sum otherwise.

For an enabled panel the mutated bound differs from the correct one only in
the compare cycle of an apply that moves the crop end. The word transferred
at the edge that ends that cycle is then compared with the new last word but
the old first word, top row and end row. Such an apply changes ``crop_x`` or
``crop_width``, so it jams the panel at the next edge. The word reaches W1 and
its write-behind check in the jam cycle, in which the jammed panel drops its
writes (sections 4.2 and 5.5), and a tail word that it could start would come
one cycle later. The slot state restarts with crop line 0 of the next input
frame, and the frame parity flips at the crop start, which does not use the
last word. The bound also differs while panel 0 is disabled, after
``rst_core_n`` until the reload and before the first apply. A disabled panel
drops its writes, and the reload or the apply that enables the panel loads
the bound in the shadow load cycle. The mutant is therefore judged invisible
at the ports and registers, and no test was found for it.

``test=apply`` now ends with four applies on a gapless input that keep panel
0 enabled and move its crop end between 50, 90 and 120 pixels from
``crop_x`` 21 (phases 0, 8 and 9 of the apply case). Each places one word on
the edge that ends the compare cycle, and the recorded transfer edges must
show it there. The words are listed below.

=====  ================  ============================
Word   Crop change       Position of the word
=====  ================  ============================
17     90 to 50 pixels   New last word
17     50 to 90 pixels   Old last word
28     90 to 120 pixels  First word past the old crop
28     120 to 90 pixels  First word past the new crop
=====  ================  ============================

After each restart every pixel must be shown, no error counted and
``in_ready`` held high. The placement check failed on all four applies when
the input kept its gaps, as it must. The mutant was also planted in a copy
of the RTL outside the repository. A second copy that printed the mutated
and the correct bound showed them apart in exactly one cycle of each of the
four applies, the cycle before the placed word's edge. They were also apart
in 173 single compare cycles of ``test=reset_sweep``, and for 2,951 and
2,382 cycles of ``test=resets`` and ``test=reset_sweep`` while panel 0 was
disabled. All twelve runs passed on the planted copy.

The whole check, ``signoff run signoff/pilotfish_spl.toml --only
lock,design,bench,coverage,mutants -j 3``, gave the figures below.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
All modules                 27 of 30      27 of 30
Control logic               18 of 20      18 of 20
Bench                       16 of 16      16 of 16
Lines covered               99.1%         99.1%
Branches covered            96.4%         96.4%
``test=apply``, wall time   4.8 s         5.3 s
Twelve runs, wall time      26.8 s        25.7 s
==========================  ============  ============

Draw 97 survives with the new case, whose four words land on their planned
edges in the mutated netlist too. The other survivors are all 9
(words-per-line rounding), all 10 (BIST address bit 6), all 19 (panel 1's
realigner clear) and ctl 94 (``pixel_tick`` reset), each judged invisible in
an earlier run.

Tenth run: overrun count a cycle after the refusal
==================================================

The RTL whose overrun count rises one cycle after the refused word
(specification, section 4.2) was drawn with ``-j 4`` (``signoff run
signoff/pilotfish_spl.toml --only lock,design,bench,coverage,mutants``). The
draw moved with the netlist. The bench as it stood caught 27 of 30 over all
modules and 18 of 20 in control logic, passed 16 of 16 items, and covered
99.1% of lines and 96.5% of branches.

All 15 is new. It holds panel 0's realigner enabled through a write-side
clear, which is draw 19 of the second run (panel 1's realigner) at another
panel. After a clear, no write is taken until word 0 of crop line 0 re-arms
slot control, so it is judged invisible at the ports by the same argument.
The 48 disable and enable cycles that were run for panel 1 were not repeated
for panel 0, and no new test was written. The other survivors are all 9
(words-per-line rounding), all 10 (BIST address bit 6), ctl 94
(``pixel_tick`` reset) and ctl 97 (the last-word bound's enable), each
judged invisible in an earlier run. No mutant of the new register was drawn.

The same check on the RTL with the line index copies (specification,
section 3.1), drawn with ``-j 3``, drew the same survivors and caught 27
of 30 and 18 of 20. The bench passed 16 of 16 items and covered 99.1% of
lines and 96.6% of branches. That change was taken out after run M2, so
the tenth run's figures are those of the current RTL.

Eleventh run: status path of an overrun
=======================================

``test=regs`` gained a last step that reads ERRORS in every HCLK cycle
around eight refusals (design review B3). The check of CI on a clean clone
of commit c1fdde0 (``-j 8``) drew the same survivors as the tenth run (all
9, all 10, all 15, ctl 94 and ctl 97), caught 27 of 30 over all modules and
18 of 20 in control logic, passed 16 of 16 bench items, and covered 99.1%
of lines and 96.5% of branches. The twelve runs took 44 s in all, above
the 40 s at which the check notes that gatesim and mutants slow down.

Twelfth run: read wait state and the review cases
=================================================

The RTL whose register reads take one wait state (design review, section
12), with the bench that answers that review and holds the underflow seen
bit to the port history, was drawn by CI's check on a clean clone of
commit 9df71ab (``-j 8``, 224 s). The draw kept the same survivors (all 9,
all 10, all 15, ctl 94 and ctl 97), which lie outside the register port.
It caught 27 of 30 over all modules and 18 of 20 in control logic, the
bench passed 16 of 16 items, and coverage was 99.1% of lines and 96.4% of
branches. All 15 is still judged invisible by argument only, without the
disable and enable cycles for panel 0 that the tenth run names.
