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

Thirteenth run: the five survivors at the ports
===============================================

The RTL of commit 18a965c was drawn with ``signoff run
signoff/pilotfish_spl.toml --only lock,design,bench,coverage,mutants -j 3``.
It caught 27 of 30 over all modules and 18 of 20 in control logic, with the
survivors of the tenth to twelfth runs (all 9, all 10, all 15, ctl 94 and
ctl 97). Each was worked through against the specification and the
interface. All 15 can be seen at the ports, but only in a case in which the
RTL itself breaks section 5.5 of the specification, so the case that shows
it fails without a mutant. The other four equal the design at every port in
every legal use, for the reasons below.

All 9: words per line rounded up for any width
----------------------------------------------

The mutant holds bit 1 of panel 0's ``crop_width`` at 1 in the rounding of
``line_words``, so a width W that is a multiple of 4 gives W/4 + 1 words
instead of W/4. ``line_words`` is read only by the requester's term
``pointer < words``. A read also needs ``readable``, which holds only while
the pointer lies below the accepted count of a live record that carries the
reader's tag. The states that keep the two designs equal are these.

1. A count is the address of an accepted word plus 1. An aligned crop sends
   addresses 0 to W/4 - 1. An unaligned crop whose width is a multiple of 4
   has no tail word (specification, section 3.1), so its last address is
   W/4 - 1 as well.
2. ``line_words`` loads only when the panel takes a new configuration. A
   take that changes ``crop_x`` or ``crop_width`` also jams the panel at the
   same edge, and the jam clears the requester and drops every slot record
   at the next edge. A take that keeps the crop leaves ``line_words`` as it
   was.
3. Every record that a read can match was therefore written under the
   current crop, and its count is at most W/4. At pointer W/4 ``readable``
   is 0 in both designs, so the extra read is never requested, no bank is
   taken, and ``in_ready``, the FIFO and the panel outputs stay equal.

Only a ``crop_width`` of 4,092 tells them apart, where the mutant's sum
wraps to 0. The interface allows widths of 1 to 2,048.

All 10: BIST address bit 6 inverted in slot 2
---------------------------------------------

``bist_addr_q`` drives only ``A_BIST_ADDR`` of slot 2's two macros, which
take it only while ``A_BIST_EN`` is high. The mutant maps every BIST address
a to a XOR 64, a one-to-one map of the 512 words, for both macros alike.

1. March C- starts with a write of 0 to every address, so the contents
   before BIST never matter.
2. In each later element every address is read once before it is written
   (the last element only reads), and the read returns the value that the
   element before wrote to the same array word. The map changes which array word an address reaches but not
   this order, so every compare of fault-free macros gives the same result.
3. The march has the same length, so ``bist_done`` rises at the same edge
   and ``bist_fail`` and the BIST register stay 0.
4. A BIST cut short by ``bist_enable`` leaves other data in the arrays.
   During BIST the write side of every panel is cleared, which drops every
   slot record, and after it a word is read only when a record holds it, so
   no word that BIST wrote reaches a port.

The bench cannot plant a macro fault, because it does not reach inside the
design, so no run can show the mutant.

Ctl 94: pacer tick without a reset
----------------------------------

The mutant removes the asynchronous reset of panel 0's ``pixel_tick``, which
then keeps its value until the next ``clk_core`` edge.

1. ``rst_core_n`` falls and ``rst_n`` falls with it. The raster goes to its
   idle state, ``waiting`` to 1 and ``exact_busy`` to 0.
2. Until the next edge, the mutant's tick can still be 1. It reaches the
   raster's pixel issue, which the idle state blocks, and the detector's
   tick count, which is held in reset.
3. ``rst_n`` rises only at the second edge after ``rst_core_n`` rises, so
   at least one edge comes with ``rst_n`` low. At that edge the mutant loads
   0, because ``restart_fire`` is 0 and ``waiting`` is 1. From then on both
   registers hold the same value.

``HRESETn`` alone does not reach ``rst_n``. With ``test_mode`` at 1 the
synchronizer is bypassed and step 3 has no edge, but the raster is still
idle and the detector stopped in the first cycle after the release, so no
port changes there either. The interface requires ``test_mode`` at 0 in
functional use.

Ctl 97: last-word bound loaded in every cycle
---------------------------------------------

The mutant holds at 1 the enable of panel 0's ``next_last_word``. An apply
runs through the cycles below, numbered by the edge that begins them: the
shadow load cycle L - 1, the compare cycle L, the decision cycle L + 1 and
the jam cycle L + 2.

1. At edge L the mutant loads the held copy's last word, which is also the
   value that ``staged_last_word`` takes there, and it reloads that value at
   every later edge. The design loads the same value at edge L for a panel
   that is disabled before or after the apply, and at edge L + 1 for a
   panel that stays enabled.
2. For a panel that stays enabled, the bounds differ only in cycle L, and
   only when the last word changes. The word transferred at edge L + 1 is
   then compared with the new last word but the old first word and rows.
3. A new last word needs a new ``crop_x`` or ``crop_width``, so the panel
   is jammed at edge L + 2. The word reaches W1 in cycle L + 2, in which
   the write side is cleared, so ``slot_control`` drops it, and the
   realigner is disabled in that cycle, so neither a tail word nor a held
   word carries over. The skid buffer loads an entry for the offered word
   but marks no entry valid. From edge L + 3 the two designs hold the same
   state.
4. While panel 0 is disabled the bounds can differ, for example before the
   first apply after ``rst_core_n``, but a disabled panel drops every write,
   and the apply that enables it loads both at edge L.

All 15: realigner enabled through a write-side clear
----------------------------------------------------

The mutant keeps panel 0's realigner enabled while its write side is
cleared. A clear from a jam or from BIST ends one cycle before
``rate_recovery``'s own copy of the jam or BIST does, so ``frame_open`` is
still 0 in the first cycle after the clear, and the word that the mutant
sends from the last cleared cycle is dropped. A word that it completes one
cycle later from a word held in that cycle is dropped too, because a frame
start in the cycle after the clear is not taken for the restart. A disabled
panel stays cleared until the apply that enables it, which also jams it.

A loss of lock has no such cycle. ``lock_lost_write`` is high in the cycle
after the measurement, which is the W0 cycle of the first frame start that
the restart may take (specification, section 5.5). When panel 0's crop
starts in word 0 of line 0, that W0 word is the crop's first word, and the
RTL's realigner skips it. An aligned crop then loses slot word 0, so the
slot state never arms in that frame while the raster restarts on it. An
unaligned crop does not hold the word, and builds slot word 0 from an older
held word. The mutant takes the word as usual and shows the frame.

``test=lock`` gained a case for this. Panel 0 crops 200 pixels from pixel
0 of line 0 over two lines, with ``line_offset`` 1 and ``phase`` 900, on
frames of five line periods, and panels 1 and 2 are disabled. Input line 2
comes half a line late, so the lock point of crop line 1 comes 300 cycles
after its raster line start, and the next frame start is placed at six
edges around that lock point. Each step must count one loss of lock and no
underflow, whichever frame the raster restarts on. The six steps are then
repeated with ``crop_x`` 1, whose first slot word joins input words 0 and 1.
Because the RTL fails the case, it runs only with ``+loss_misses``, and the
twelve sign-off runs are unchanged. It was run on the bench built from the
RTL and on one built from a copy outside the repository with panel 0's
realigner enable tied to 1.

The table below gives, for each step of seed 7, the frame that the raster
restarted on (K being the frame of the loss) and what the RTL and the
mutant showed. Both benches restarted at the same edges. The RTL failed
the fifth step with either ``crop_x`` and passed the others.

=================================  =============  =========================  ===============
Frame start after the lock point   Restart frame  RTL, ``crop_x`` 0 and 1    Mutant all 15
=================================  =============  =========================  ===============
-3 edges                           K + 2          Correct                    Correct
-2 edges                           K + 2          Correct                    Correct
-1 edge                            K + 2          Correct                    Correct
0 edges                            K + 2          Correct                    Correct
1 edge                             K + 1          400 underflows, and        Correct
                                                  pixels 0 to 2 of line 0
                                                  wrong
2 edges                            K + 1          Correct                    Correct
=================================  =============  =========================  ===============

With ``crop_x`` 0 the 400 underflows are every active pixel of the restart
frame. With ``crop_x`` 1 the RTL writes slot word 0 from the held word of an
older line, so pixels 0 to 2 are wrong and pixel 3 is right. The RTL's run
gives the lines below.

::

    ERROR at 1608411.807 ns: panel0 lost lock at the lock point 1 cycles before frame 36 started: 400 underflows
    ERROR at 2177148.554 ns: panel0 frame 62 line 0 pixel 0: 0bd6c6, expected 947ffc
    ERROR at 2177157.028 ns: panel0 frame 62 line 0 pixel 1: 1f489e, expected 35603a
    ERROR at 2177165.502 ns: panel0 frame 62 line 0 pixel 2: 3460f6, expected 8e1b69
    BENCH FAIL 4 errors

The mutant is therefore not a missing test but a fault of the RTL, which
this run left unchanged and the fix below removes. Leaving
``lock_lost_write`` out of the realigner's enable gives the mutant's
behaviour, because ``slot_control`` still drops the W1 word of the cleared
cycle. ``test=lock`` took 3.3 s without the case and 7.2 s with it.

The whole check gave the figures below, before the new case (commit
18a965c) and after it (commit 61efdb0), each on 3 threads.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
All modules                 27 of 30      27 of 30
Control logic               18 of 20      18 of 20
Bench                       16 of 16      16 of 16
Lines covered               99.1%         99.1%
Branches covered            96.4%         96.4%
Simulation, twelve runs     15.6 s        15.7 s
==========================  ============  ============

Both draws are the same, and so are the survivors, because the case is
outside the twelve runs. The mutants took 436 s and 441 s of the check.
Not run: gate-level simulation, and a BIST cut short and started again,
which step 4 of all 10 covers by argument only.

Fix of the realigner clear
--------------------------

Commit f4cfa30 takes ``lock_lost_write`` out of the realigner's enable in
every panel. ``slot_control`` and the skid buffer keep the whole write-side
clear, so the W1 word of the cleared cycle is still dropped. A disable, a
jam and BIST still stop the realigner in their cleared cycles, because
``frame_open`` is low in the two cycles after those clears and nothing that
the realigner kept there could be written (specification, section 5.5).

The loss-at-frame-start case now runs in every ``test=lock`` run, without
``+loss_misses``, on each panel in turn: panel 0 with ``crop_x`` 0 and 1,
panel 1 with ``crop_x`` 2 and panel 2 with ``crop_x`` 3. A fifth case on
panel 0 moves input line 2 half a line early, so that the loss is found by
the count of more than ``h_total``/4 pixel periods while the line start is
awaited, at a cycle that is not a lock point. Its steps place the frame
start from one cycle before that measurement to four after it. The fixed
RTL passes all 30 steps on seeds 7, 101 and 202. The same bench on the RTL
before the fix fails, on every panel and in the fifth case, the step whose
frame start sits in the cycle after the measurement. Some of its lines are
given below.

::

    ERROR at 1608411.807 ns: panel0: frame 36 started 1 cycles after the lock point of crop line 1: 400 underflows
    ERROR at 2177148.554 ns: panel0 frame 62 line 0 pixel 0: 0bd6c6, expected 947ffc
    ERROR at 2807639.576 ns: panel1 frame 88 line 0 pixel 0: 0d6020, expected af6be1
    ERROR at 3438130.598 ns: panel2 frame 114 line 0 pixel 0: 7edb83, expected d418b7
    ERROR at 3925796.587 ns: panel0: frame 132 started 153 cycles after the lock point of crop line 1: 400 underflows
    BENCH FAIL 8 errors

With an unaligned crop, pixels 0 to 3 - ``crop_x`` of line 0 are wrong,
since they come from an older held word. ``test=lock`` now ends at 4.23 ms
of simulated time (499,318 core cycles on seed 7), so the bench's watchdog
was raised from 4 ms to 6 ms. It still ends a run that cannot proceed.

To see that nothing else changed, the twelve runs were repeated on seeds
of their own and on seeds 101 and 202, with the bench as it stood before
this change and with a digest of every output port and every granted slot
write in each cycle, compiled in from a file outside the repository.
Before and after the fix, all 36 digests are equal, including the runs of
``test=beyond``, ``test=bist`` and ``test=lock`` in which
``lock_lost_write`` rises (in 8, 12 and 12 cycles). Only
``test=lock +loss_misses`` differs, with 16,524 slot writes after the fix
against 16,424 before it.

The mutant draw follows the netlist, so it changed with the RTL. The whole
check gave the figures below on 3 threads, at commit 61efdb0 and after the
fix and the bench changes (commit ef4cbf8).

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
All modules                 27 of 30            28 of 30
Control logic               18 of 20            18 of 20
Survivors                   all 9, 10, 15,      all 9, 10,
                            ctl 94, 97          ctl 94, 97
Bench                       16 of 16            16 of 16
Lines covered               99.1%               99.1%
Branches covered            96.4%               96.4%
Simulation, twelve runs     15.7 s              29.7 s
Mutants                     441 s               499 s
==========================  ==================  ==================

``test=lock`` took 16.5 s of the twelve runs' 29.7 s. Runs of the same
check at commits 2ced07d and 6751b70, before the fifth case, gave the same
draw and the same counts. All 15 of the new draw is another change
(``u_bist_sync.stage1`` never reset), caught by ``test=bist``. The four
survivors are the changes worked through above. The old all 15, panel 0's
realigner held enabled, is not in the new draw. Made by hand in a copy of
the fixed RTL outside the repository, it gave the same digest as the design
in the 36 runs of the bench before the fifth case and in ``test=lock`` with
it on seeds 7, 101 and 202, so the bench no longer tells it apart. It now
differs from the design only in the cleared cycles of a disable, a jam or
BIST, whose words are dropped as the first paragraph of all 15 states, and
it is taken as equal to the design at the ports in legal use.

``make -C formal clear clear-fault``, whose top-level miter asserts the
realigner disabled in every cycle of a counter clear, still proves, its
cover task reaches every cover, and both planted faults fail. The clear
comes with ``jam_write``, which still stops the realigner. Not run:
gate-level simulation, the other proofs (their units did not change), and a
loss of lock on a panel below full rate, whose count of pixel periods does
not advance in every cycle.

CI's check on a clean clone of commit 082c2fa (``-j 8``) drew the same
survivors and caught 28 of 30 over all modules and 18 of 20 in control
logic, with 16 of 16 bench items and 99.1% of lines and 96.4% of branches
covered. ``make proof`` passed on the same commit, every proof and every
planted fault, in 21 minutes on 3 cores.

Proofs of the four survivors
============================

The mutant check was run again on the RTL of commit 92fd70e, which is the
RTL of f4cfa30 and unchanged since, with ``signoff run
signoff/pilotfish_spl.toml --only mutants -j 3``. It caught 28 of 30 over
all modules and 18 of 20 in control logic in 548 s, with the same four
survivors: all 9, all 10, ctl 94 and ctl 97. No legal use was found in
which a port tells one of them apart, so none could be given a failing
bench case, and each was taken to a miter in ``formal/`` instead.

``formal/mutants.pl`` plants each mutant in a copy of its RTL unit at proof
time, with one edit that must match exactly once, so that the miter follows
the RTL and stops when the mutant's line moves. The copy is run against the
unit itself from the same power-up state, and every output that leaves the
units of the miter is compared in every cycle. Each proof is a k-induction
on ``smtbmc yices``, and each has a fault task that must fail. The table
below gives the results of ``make proof -j 3`` on 3 threads.

==========  ===========================  ======================  ===========  ======================================
Survivor    Target                       Units in the miter      Prove task   Fault task
==========  ===========================  ======================  ===========  ======================================
Ctl 94      ``pacer``, ``pacer-fault``   ``rate_recovery`` and   Passed,      The reset taken off ``phase_error``
                                         ``raster_gen`` of one   depth 3,     instead: fails at step 0, in reset,
                                         panel, ``reset_sync``   5 s          where the copy keeps its power-up value
Ctl 97      ``bound``, ``bound-fault``   Core side of            Passed,      The held-copy rule dropped: fails at
                                         ``config_cdc``,         depth 3,     step 11 (``in_ready``), 74 s
                                         ``input_port``, panel   67 s
                                         0's realigner, slot
                                         control, skid buffer
                                         and arbiters
All 9       ``words``, ``words-fault``   As for ctl 97, with     Passed,      The width rule dropped: fails at step
                                         panel 0's read          depth 3,     12 (``request_valid``, a grant and
                                         requester               56 s         the pointer), 157 s
All 10      None                         --                      Not proved   --
==========  ===========================  ======================  ===========  ======================================

The assumptions are listed below. Each is named in the miter with its
section.

=========================================================  ==================  ===================
Assumption                                                 Source              Proofs
=========================================================  ==================  ===================
Power-up with ``rst_core_n`` low                           Interface, 8        All three
``test_mode`` and ``scan_enable`` at 0                     Interface, 1        All three
``crop_width`` from 1 to 2,048 in the held copy            Interface, 6.2      All 9
Held copy, valid bit and request cut free, the same on     None, a widening    Ctl 97, all 9
both sides                                                 of the inputs
No shadow load of a copy that is not valid while panel 0   Specification, 6.4  Ctl 97, all 9
is enabled                                                 (argued)
No push into a skid buffer that holds five words           Specification, 4.4  Ctl 97
                                                           (argued)
=========================================================  ==================  ===================

Ctl 94 is settled. The mutant's tick keeps a stale value only in the first
reset cycle, and the miter shows that neither the raster nor the detector
takes it there and that the first edge under reset loads 0. The
assumptions are those of the interface alone.

Ctl 97 and all 9 are proved under the two conditions marked as argued. The
cut lets the core load a held copy at any time, and with it the solver
found a difference of ctl 97 that only the cut allows. A load of a copy
whose valid bit is 0 while panel 0 stays enabled leaves the mutant's last
word at that copy's value for as long as the panel runs, so that
``in_ready`` can differ. The valid bit clears only while ``core_running``
is low, which is within two HCLK edges after ``rst_core_n`` rises, and with
the clocks of the interface the core cannot load and enable a panel in
that time. The miters do not model the two clocks, so this is argued. The skid rule is the result of the
depth derivation in section 4.4 of the specification. Without it, the
induction reaches states with a full buffer that the derivation excludes.
In such a state a push and a pop in the same cycle would clear the valid
bit of the new entry while the count stays at five. This does not happen
while the derivation holds, and no bench run checks it.

All 10 stays argued as in the thirteenth run. Its proof would need a model
of the macros, a relation between the design's and the mutant's memory
that changes with every element of March C-, and the property of the other
units that no word is read before it is written after BIST.

The whole of ``make proof -j 3``, with the earlier proofs, passed in
1,094 s on 3 threads. Ctl 94 was taken out of the row
``mutant_survivors`` of signoff/pending,
which keeps ctl 97, all 9 and all 10 with what remains argued. Not run: a
proof with HCLK and clk_core apart, gate-level simulation, and the mutant
check after these changes, which touch no RTL or bench file.
