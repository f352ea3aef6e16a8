.. ============================================================================
.. protocol_models.rst   Murphi models of the line slot protocol
.. ============================================================================

=========================================
Pilotfish-SPL line slot protocol models
=========================================

Each panel writes crop line n into its slot n mod 2 while it reads line
n - 1 from the other slot, and it may write line n into a slot behind the
reads of line n - 2. Three rules keep this safe: a write may only follow
behind the read address, a read waits until its word has landed, and a
read wins at the bank. Two Murphi models check these rules before the RTL
exists. ``models/slot_messages.m`` checks the messages between the writer,
the requester and the bank arbiters in any interleaving.
``models/write_pipeline.m`` checks the write path from the write-behind
check through ``write_skid`` to the macro, one clock edge at a time. A
third model, ``models/slot_rtl.m``, checks the slot bookkeeping as the RTL
keeps it (section 10). All three run with rumur (``make model``) outside
CI.


1. Slot control state
=====================

The models settled the state that ``slot_control`` keeps. Every slot holds
the records below, and the requester publishes its current line and read
address.

==============  ==========================================================
Field           Meaning
==============  ==========================================================
newer           Tag, accepted count and landed count of the last line
                that arrived for the slot
older           The same for the line before, kept only while the
                requester reads it, or while it has not yet begun it
released        Tag of the last line the requester left in this slot
dropping        The line at the check is being dropped (one per panel)
==============  ==========================================================

A tag is the crop line number and the parity of the input frame. The
accepted count is the number of words that passed the write-behind check,
and the landed count the number granted at the bank. Words are counted
from address 0 and arrive in order, so a count is enough.


2. Message model
================

2.1 Agents and messages
-----------------------

The model holds one panel, its two slots and their arbiters. The agents
exchange the messages below through bounded queues, and every message is
checked against the state of its receiver.

====================  ======================  =========================================
Message               From, to                Unexpected, so an error
====================  ======================  =========================================
Write word            writer, bank arbiter    Not the next word of a line that slot
                                              control holds, unless the requester has
                                              passed the line
Landing notice        arbiter, slot control   (same event as the grant)
Read request          requester, arbiter      Word holds another line, or none
Read grant notice     arbiter, slot control   Out of address order
Read return           arbiter, pixel FIFO     Out of order for the current line
Lock point            input, raster           Raster line out of step, jam off line 0
Pixel shown           raster, panel port      Word of another line or address
====================  ======================  =========================================

Slot control sees a grant in the same step as the arbiter, which is the
least conservative order. A notice delayed by a register in the RTL can
only make the check stricter and the reads later, so it cannot break what
the model shows.

2.2 Sizes and configurations
----------------------------

The sizes below are the smallest at which reads, writes and the frame wrap
meet. The start state picks every combination of the configuration values,
so one run covers all of them.

=======================  ============  ==============================================
Item                     Value         Reason
=======================  ============  ==============================================
Words in a crop line     3             Write behind the reads, then overtake them
Crop lines in a frame    3 (and 4)     Odd height reuses slot 0 at the frame wrap
Pixel FIFO               2 words       Requester stops for room within a line
Write buffer             2 words       Input waits on a full buffer
Frames                   4, cyclic     Two frame bits for the checks
``crop_y``               0, 1          R1: differs from ``v_active_start``
``v_active_start``       0, 1, 2       Raster frame offset from the input frame
Lag                      0, 1, 2       ``line_offset`` plus whole lines of phase
Phase in the line        0 to 3 words  Before, inside and after the crop words
Spare line periods       0, 1          Frame of the larger of ``crop_y`` and
                                       ``v_active_start``, 3 lines and these
=======================  ============  ==============================================

A configuration is legal when the reads of line n fall after the last
write of line n and before the first write of line n + 2, and, for an odd
crop height, before the first write of line 0 of the next frame. Lag 1
with the lock point before the crop and lag 0 with it after the crop are
the legal ones, which covers ``line_offset`` 0 and 1.

2.3 Checks
----------

In every configuration the model checks that:

* a slot holds lines of its own parity only, and its two records never
  carry one tag,
* every word the panel shows is the word written for that line and
  address, or a zero counted as an underflow,
* no word that the requester will still read is overwritten, and no read
  returns a word of another line,
* reads in flight never exceed the FIFO room,
* the model never deadlocks.

In a legal configuration it also checks that no overrun, no underflow and
no bank conflict occurs. Cover points show that the run reaches a write
behind the reads, drops in mid-line and at a line start, a read that wins
over a write, a read that waits for its write, a stale return, a dropped
late word, line 0 behind the reads of the last line, and a complete line
shown at offset 0, at offset 1, in the second frame, and with ``crop_y``
different from ``v_active_start``. A cover point that is not reached fails
the run.

2.4 Environment bounds
----------------------

The model has no clock, so three bounds stand for the timing:

* A raster line lasts one input line period. The input waits at a lock
  point until the raster has finished its line.
* Reads of a line have returned before the raster begins the line after
  next, since the read latency of 5 cycles is far shorter than a line.
* A write lands before the third lock point after it entered the buffer,
  since it waits there at most one cycle for each read of its slot.

In a legal configuration two more hold: the buffer is empty at a lock
point, because the phase covers the write latency, and the raster shows a
pixel only when its word is in the FIFO or cannot be read, because the
read latency is short against a line.


3. Pipeline model
=================

3.1 Stages
----------

One rule is one ``clk_core`` edge, and every register is computed from the
state before the edge. The link layer, the pixel clock and the raster
line starts are chosen freely within the bounds of section 3.3.

===============  ==================================================================
Stage            Content in the model
===============  ==================================================================
``in_ready``     Register, high while the words in W0, W1 and the buffer are 3 or
                 fewer
W0, W1           Input register and ``crop_realign`` register, crop or other word
Check            Write-behind check at W1, against the registered read address
``write_skid``   FIFO of 4 entries, the W2 register included, head presented to
                 its bank
Arbiter          Read from RD0 wins, grant loads the macro input register
Macro            Executes at the next edge, read data to RD2
Read return      RD2, RD3, FIFO at RD4, words of a line left behind dropped
Requester        Issues while FIFO count, reads in flight and one fit the FIFO,
                 and the word has landed by the registered count
Raster           One word of pixels every 4 cycles at most, line start flushes
                 the FIFO
===============  ==================================================================

3.2 Sizes
---------

The model uses lines of 5 words and a FIFO of 4 words, so that a burst
of 4 reads after a line start is longer than the ready round trip, as the
burst of ``FIFO_DEPTH`` / 4 = 8 is in the design. With lines of 4 words and
a FIFO of 3 words, the fault in the ``in_ready`` count of section 7 went
unnoticed. Line tags carry 3 bits, and the
input may run up to 3 lines ahead of the raster, which reaches the case of
a panel that has not started line n - 2 when line n arrives.

3.3 Checks
----------

On every edge the model checks that:

* ``in_ready`` falls only when a write has lost arbitration since the
  buffer was last empty (design review R2),
* W0, W1 and the buffer never hold more than 3 words plus one for each
  lost arbitration,
* no unread word is overwritten when the macro executes a write, and every
  read finds the word of its own line,
* every write lands as the next word of its line (nothing lost or
  reordered) and the buffer never overflows,
* the FIFO never overflows and reads in flight stay within its room.

3.4 Write buffer depth
----------------------

Words in W0 and W1 always reach the buffer, and one more can be accepted
in the cycle after ``in_ready`` has been computed. With ``in_ready`` high
while 3 or fewer words are held, the buffer holds at most 4. The
threshold cannot be lower, because a gapless input with no conflict holds
3 words (W0, W1, W2). The margin runs below confirm both limits.

==================  ==============  ====================================  =========
Buffer entries      ``in_ready``    Result                                States
                    threshold
==================  ==============  ====================================  =========
3                   2 words         Falls with no conflict, 3rd edge      47
3                   3 words         Overflow after 3 lost arbitrations    9,978
4                   3 words         Holds, buffer full reached            2,602,621
==================  ==============  ====================================  =========

The smallest write buffer is therefore 4 entries, W2 included, for this
ready round trip. A longer read burst cannot fill it further, because
``in_ready`` bounds the words held. The state count of a failing run is
the number explored up to the first error, and it varies from run to run
with two threads.


4. Results
==========

The runs below were measured with ``make model`` (rumur 2025.02.02, C
verifier built with ``gcc -O2 -mcx16``, 2 threads). Every run ended with no
error and every cover point reached.

============================  ============  ==============  ============
Run                           States        Rules fired     Wall time
============================  ============  ==============  ============
``slot_messages``, 3 lines    3,512,861     11,372,310      21 s
``slot_messages``, 4 lines    7,725,948     24,987,315      44 s
``write_pipeline``            2,602,621     10,575,036      39 s
Margin runs (3.4)             10,025        21,803          1 s
============================  ============  ==============  ============

These two models alone took 1 minute 51 seconds with compilation; section 10 gives the time of the whole target with ``slot_rtl``. Wall times
varied by about two seconds between runs, and the state counts of the
passing runs did not change.


5. Decisions for the specification
==================================

Writing the models required the decisions below. They go into the
specification of ``slot_control``, ``write_skid`` and the read path.

1. A line tag is the crop line number and the input frame parity. Nothing
   needs a longer tag, because the requester stays within a frame of the
   writer.
2. Each slot keeps a newer and an older record (section 1). At the first
   word of line n, if the requester has left the line before in that
   slot, that record is dropped. If it is reading it, the record becomes
   older and line n follows behind the reads. If it has not begun it,
   that line stays readable as older and line n is dropped. In every case
   line n takes the newer record.
3. When the requester leaves a line, the older record of that line is
   dropped and the slot marks the line released.
4. The write-behind check holds word a of line n when the requester is on
   the older line and a is at or beyond its registered read address and
   below the older line's accepted count. Words beyond the accepted count
   of a partly dropped line are free, so a drop does not spread to the
   next line in the slot.
5. A read of word a waits until a is below the landed count of its line's
   record. The accepted count must never be used for reads.
6. A landing notice updates the record of its line. A notice for a line
   that has no record, because the requester has passed it, changes
   nothing.
7. A line start flushes the FIFO and clears the owed count. Reads still in
   flight count against the FIFO room until they return, and their words
   are dropped by tag.
8. The FIFO counts the pixels owed (zeros sent while it was empty) and
   drops that many arriving pixels, so every later pixel lands at its own
   position.
9. The slot records are not cleared at a frame start. Only the line number
   restarts, so with an odd crop height line 0 of the next frame follows
   the last line in slot 0 under the same write-behind check.
10. The legal window adds the frame wrap: with an odd ``crop_height``, the
    reads of the last line must end before the first write of line 0 of
    the next frame.
11. ``in_ready`` is registered, and high while W0, W1 and ``write_skid``
    hold 3 words or fewer, every word counted whether or not it is in the
    panel's crop. ``write_skid`` has 4 entries including W2.
12. The write-behind check and the requester use registered values (read
    address, landed counts). A read of word a then executes in the macro
    at least one edge before any write to a of the next line in the slot.


6. Counterexamples and bench tests
==================================

Every counterexample below came from a run of the models while they were
written. Each is fixed by a decision of section 5, and each can be
reproduced by undoing that decision. The bench tests use a gapless input
of 512-pixel lines (128 cycles) and panel 0 at full rate with ``h_total``
128, ``h_active_start`` 8, ``crop_x`` 0 and ``crop_width`` 64 (16 words,
twice the FIFO), unless stated. They check every pixel against the
reference model.

6.1 Legal window at the frame wrap
----------------------------------

The model found an overrun in a setting legal by the n + 2 rule:
``crop_y`` 0, 3 crop lines in a 3-line frame, lag 0 with the lock point
after the crop. The reads of line 2 were still running when line 0 of the
next frame reached slot 0. Decision 10 fixes the window.

Bench test: 3-line input frames with ``in_sof`` right after the last line,
``crop_y`` 0, ``crop_height`` 3, ``line_offset`` 1, ``phase`` 0. Line 0 of
each frame after the first is dropped part way, where its writes overtake
the reads of line 2 (near word 10). The overrun count rises by one a
frame, the rest of that line underflows, and no pixel is wrong. Run it
again with 4-line frames: no overrun and no underflow.

6.2 Write-behind check against words still in the buffer
---------------------------------------------------------

With the check using the landed count of the older line, the model
overwrote an unread word: ``crop_y`` 0, 3 lines and one spare line a
frame, lag 1, lock point two words into the line. Line 2 was dropped after
its first word, which still waited in the buffer when line 0 of the next
frame was checked against a landed count of 0. Decision 4 uses the
accepted count.

In the RTL a write waits in the buffer at most one cycle for each read of
its slot, and the reads of a line are as many as its words. At the frame
wrap the next line in the slot arrives at least three quarters of an input
line period later, because the panel needs a line period of at least
``crop_width`` cycles. The sequence is therefore not expected in the RTL,
and the decision keeps the check independent of that argument. The bench
covers the frame wrap chase with the test of 6.1, which must show no wrong
pixel.

6.3 Older record of an earlier frame
------------------------------------

When the older record was kept until the next line arrived, the panel
showed a word of the previous frame: 3 crop lines, lag 0, lock point
before the crop. Slot 1 holds one line a frame, so its older record still
carried line 1 of two frames before, with the same frame parity, when the
requester began line 1 before its first write. Decisions 2 and 3 fix it.

Bench test: 3-line input frames, ``crop_height`` 3, ``line_offset`` 0,
``phase`` 0, with the frame number in the pixel values, for 4 frames. The
first pixels of each line underflow, and no pixel ever carries an earlier
frame's value.

6.4 Slot tag left on a line the requester never began
-----------------------------------------------------

When a line dropped at its first word did not take the newer record, the
slot kept the tag of a line the requester then passed, every later line in
that slot was dropped, and after two frames a read matched the stale tag
and showed a wrong word: ``crop_y`` 0, ``v_active_start`` 2, lag 2, lock
point one word into the line, one spare line a frame. Decision 2 moves the
tag with every line.

Bench test: 4-line input frames, ``crop_height`` 3, ``line_offset`` 1,
``phase`` 192 (one and a half input line periods, so the panel is more
than two lines late), for 4 frames. In the first frame after the jam,
lines 0 and 1 are shown and line 2 overruns. From the second frame on,
lines 0 and 2 arrive before the panel has begun the line before them in
slot 0 and overrun, with their pixels sent as zeros, and line 1 is shown.
No pixel is wrong, and ``in_ready`` stays high.

The RTL keeps other bookkeeping here (section 10): a line refused at its
first word leaves the records as they are, and the frame start drops the
records that the reader is not on. With these settings it shows lines 0
and 1 of every frame and drops only line 2, one overrun a frame. The
bench's ``test=beyond`` checks that outcome.

6.5 Write buffer of 3 entries
-----------------------------

With 3 entries the buffer overflowed: the requester began line 0 while its
last word waited in the buffer, three reads of line 0 won in a row, and
the words of line 1 queued behind it (10 edges). Decision 11 sets 4
entries.

Bench test: 4-line input frames, ``crop_height`` 3, ``line_offset`` 0 and
``phase`` 16, so the reads of each line begin while its second half is
still being written, and the read burst meets those writes in the same
slot. No pixel is wrong or lost, ``in_ready`` falls only in the cycles
after each line start of the panel, and for at most ``FIFO_DEPTH`` / 4
cycles in a line.

6.6 Threshold of 2 words
------------------------

With ``in_ready`` high only while 2 words are held, a gapless input with
no conflict stalled on the third edge. Decision 11 sets 3.

Bench test: the ``+test=virus`` run, in which ``in_ready`` must stay high
in every cycle after reset and ``input_pixels_per_cycle`` must read 4.


7. Fault injection
==================

Copies of the models, each with one deliberate fault, were run to show
that the checks catch it. The copies are not kept in the repository.

======================================  ======================================  ========
Fault                                   Counterexample                          States
======================================  ======================================  ========
Jam to input line ``line_offset`` + n,  ``crop_y`` 1, ``v_active_start`` 0,     1,154
without ``crop_y`` (R1)                 lag 0: active line 0 begins in input
                                        line 0, nothing is readable, and the
                                        first pixel underflows in a legal
                                        setting (6 steps)
Reads allowed up to the accepted        The requester reads word 0 while it     438
count                                   still waits in the buffer (5 steps)
Write-behind check with a > read        FIFO full stops the requester at word   85,567
address instead of a at or beyond       4 of line 0, line 2 follows behind,
                                        its word 4 passes and lands before the
                                        read of word 4 (20 edges)
``in_ready`` counting W1 and the        The requester begins line 0 while its   22,326
buffer, not W0                          last word waits, four reads win in a
                                        row, ``in_ready`` falls a cycle late
                                        and a word finds the buffer full
                                        (14 edges)
======================================  ======================================  ========

The first two faults are in the message model, the others in the pipeline
model. Section 6 adds four more runs of the message model with a decision
undone, each of which fails within 10 seconds.


8. What the models leave out
============================

Both models hold one panel. Other panels share only the input and
``in_ready``, and a lower ``in_ready`` from another panel's conflict is
covered by an idle input. Neither model covers the enable, an apply in mid
frame, loss of lock and the re-jam, BIST or the resets, and neither
carries pixel values (a word stands for its line and address).

The message model has no clock. Its phase is fixed for a run, a raster
line lasts exactly one input line period, a panel lags by at most two
lines plus a phase, and only the first jam is modelled. An underflow that
only read latency can cause is outside it. The reads of a line start at
h = 0 and reach the FIFO about 6 cycles later, so a legal setting also
needs an ``h_active_start`` of at least that many cycles, which the
specification must state. The bench tests above use 8.

The pipeline model has no frames, so the frame wrap is checked by the
message model alone. Its line tags count lines, not frames,
``crop_realign`` is a single register with no carry of a partial word,
and the raster is paced in whole words. Its deadlock check is empty,
because an idle edge is always possible.


9. Running the models
=====================

``make model`` in the top directory, or in ``models/``, builds each
verifier into ``build/model`` and runs it. It needs the Debian package
rumur. The target fails when a run finds an error or misses a cover
point, and also when either margin run of section 3.4 does not fail in its
expected way, and when either copy of ``slot_rtl`` in section 10.5 does
not show a word of the next frame. The logs, with any counterexample
trace, are kept in ``build/model``.


10. Model of the slot bookkeeping as built
==========================================

``slot_control``, ``read_requester`` and ``pixel_fifo`` keep the slot
state with other bookkeeping than section 5 decided (Pilotfish-SPL
specification, section 4.8). ``models/slot_rtl.m`` is the message model of
section 2 with its slot control, requester and FIFO replaced by the rules
of the RTL, so that those points are checked as built. Its first run found
that tags of the line number alone let a panel show the next input frame
(section 10.4). The RTL now carries the frame parity in every tag, and the
model follows it.

10.1 Rules as built
-------------------

The model follows the RTL in the rules below. Everything else is as in
section 2.

====================  ======================================================
Rule                  As built and as modelled
====================  ======================================================
Line tag              The crop line number and the parity of its input
                      frame. A ghost line count, modulo 12, travels with
                      every record, word and read for the checks only.
Frame parity          ``slot_control`` flips its input parity where input
                      line ``crop_y`` starts, ahead of the crop words and
                      lock points of that line. The requester takes the
                      parity when active line 0 begins and keeps it for the
                      rest of the frame.
Frame start           At the first write of crop line 0, accepted or not,
                      every record that does not carry the requester's tag
                      is dropped. Before the first line start after a jam
                      the requester is on no line, so all are dropped.
Word 0 of a line      Accepted when the slot keeps no older record and its
                      current record is released, or carries the
                      requester's tag with at least one read issued. A
                      refused word 0 leaves the records as they are.
Later words           Accepted below the read address of the older line, or
                      at or beyond its accepted count.
Line start            Releases the older record if it carries the
                      requester's tag, otherwise the current one, with the
                      tag held before the line start. The FIFO is flushed,
                      and the reads in flight are voided at once, so they
                      leave the room and are never written.
Read check            Word a is readable below the accepted count of a
                      record with the requester's tag, while no entry of
                      ``write_skid`` holds the same slot and address.
Vertical blanking     ``line_begin`` comes at active lines only, so the
                      requester stays on the last line of a frame, and may
                      go on reading it, until line 0 of the next frame.
====================  ======================================================

10.2 Sizes and configurations
-----------------------------

The sizes of section 2.2 are kept where they apply. ``crop_y`` and
``v_active_start`` are fixed at 0, because the records restart and the
parity flips at crop line 0 rather than at the input frame start, and the
requester sees active lines only, so neither changes what ``slot_control``
keeps. The crop height and the lines outside the crop are chosen instead,
as listed below.

============================  ============  ==========================================
Item                          Value         Reason
============================  ============  ==========================================
Words in a crop line          3             Write behind the reads, then overtake them
Crop lines in a frame         1, 2, 3       With 1 or 2 lines, and for line 1 of 3, a
                                            slot holds one line a frame, so a line
                                            number returns every frame
Input lines outside the crop  1, 2          The interface requires at least one
Pixel FIFO                    2 words       Requester stops for room within a line
Write buffer                  2 words       Input waits on a full buffer
Lag                           0 to 4        ``line_offset`` plus whole lines of phase,
                                            less than one input frame
Phase in the line             0 to 3 words  Before, inside and after the crop words
Ghost line count              Modulo 12     A multiple of every height, and more than
                                            twice the lead of the writer (3 lines at
                                            most)
============================  ============  ==========================================

The start state picks each of the 84 combinations whose lag is shorter
than the frame of crop lines and lines outside it. An assumption of the
model discards the others, because from a lag of one frame on the
requester takes the parity of the next frame (section 10.5). The legal
settings are those of section 2.2, lag 1 with the lock point before the
crop and lag 0 with it after the crop, and the line outside the crop makes
them legal at the frame wrap too.

10.3 Checks
-----------

The model checks the properties of section 2.3 against the ghost line
count, which gives every line its true frame:

* records carry lines of their own slot, the frame bit of every record is
  the parity of its frame, and two live records of a slot never carry the
  same line, although they may carry the same line number,
* every word the panel shows is the word written for that line and
  address, or a zero counted as an underflow,
* no word that a live record still makes readable is overwritten before
  the requester has read it,
* returns reach the FIFO in address order, and reads in flight never
  exceed the FIFO room,
* the model never deadlocks.

A later word that is not the next word of its line's record, a requester
out of step with the raster, and an overflow of the FIFO, the return queue
or the write buffer are errors. In a legal setting no overrun, underflow
or bank conflict may occur. A read of a wrong word is an error only when
the word is shown, because in the blanking the requester may read words
that the next line start flushes. Besides the cover points of section 2.3
the run must reach a record dropped at a frame start, two records with one
line number, a write beyond a dropped line, a read that waits for a word
still in the write buffer, reads voided at a line start, a line shown at
the largest lag, and a line shown while the next frame arrives.

10.4 Tags of the line number alone
----------------------------------

As first built, the tag was the crop line number alone. The run of the
model in that state, and one run per configuration at lags of 0 to 2, gave
the results below.

=====================================  ==========  ===========  ==========  ==========================
Run, tags of the line number alone     States      Rules fired  Wall time   Result
=====================================  ==========  ===========  ==========  ==========================
``slot_rtl``, lags 0 to 2              18,799      47,535       Below 1 s   Wrong word shown
One run per configuration, 72 runs     1,015,454   Not summed   44 s        13 fail, 59 pass
=====================================  ==========  ===========  ==========  ==========================

The failing configurations are listed below. Every legal setting passed,
and so did every setting with 3 crop lines at these lags.

==========  ===============  ===  ==============  ===================================
Crop lines  Lines outside    Lag  Phase (words)   First error
==========  ===============  ===  ==============  ===================================
1           1                1    1 to 3          Panel shows a word of another line
1           1                2    0 to 3          Panel shows a word of another line
1           2                2    1 to 3          Panel shows a word of another line
2           1                2    1 to 3          Panel shows a word of another line
==========  ===============  ===  ==============  ===================================

In every counterexample a line is shown with words of the same line of the
next input frame, because the record that the requester reads carries its
line number but belongs to the next frame. Three paths lead there.

1. Record dropped at the frame start. The requester is still on line
   n - 1 when line 0 of the next frame arrives, so the record of line n,
   written but not yet begun, is dropped. Line n of the next frame then
   takes the slot under the same tag while the raster is still in line n.
2. Line dropped part way. Line n is dropped at word k behind the reads of
   the line before it in the slot. While the requester is still on line n,
   line n of the next frame in the same slot passes word 0 because a read
   has been issued, and its words from k pass as lying beyond the accepted
   count, so they become readable under the requester's tag.
3. Jam. When the lag reaches a whole frame, line 0 of the next frame
   arrives before the first line start, every record is dropped, and the
   raster starts on line 0 of the first frame while the slot holds the
   next one. From then on each frame shows the next.

10.5 Frame parity and its limit
-------------------------------

With the parity in every tag, a record of the next frame no longer matches
the requester, so each path above ends in zeros counted as underflows. A
parity bit is enough because, below a lag of one frame, the requester
reads lines of one frame while the writer is at most in the next. The
requester takes the parity when active line 0 begins. That is the parity
of the frame whose lock point the raster follows as long as the raster
line of active line 0 starts at least 2 cycles after input line
``crop_y`` of its own frame starts, and less than 2 cycles after that line
of the next frame starts. The first holds because ``phase`` is at least
16, unless the raster runs more than 14 cycles early. At a lag of one frame
or more the requester takes the parity of the next frame and shows it, as
the tags of the line number alone did at path 3, so the block cannot tell
those frames apart.

``make model`` runs ``slot_rtl`` as built and two copies that must fail:
one with the parity removed from the tag compare, and one restricted to a
lag of exactly one frame for every frame size. The runs below were
measured with rumur 2025.02.02 and ``gcc -O2 -mcx16``, on 2 threads except
the single-configuration runs, which used one.

=====================================  ==========  ===========  ==========  =================================
Run                                    States      Rules fired  Wall time   Result
=====================================  ==========  ===========  ==========  =================================
``slot_rtl``, lags below one frame     1,254,753   3,517,712    6 s         No error, all 17 cover points hit
Nine configurations that failed        11,306 to   Not summed   Below 1 s   No error
before, one run each                   32,307                   each
Parity removed from the tag compare    71,116      199,749      Below 1 s   Word of the next frame, as
                                                                            expected
Lag of exactly one frame               816         1,184        Below 1 s   Word of the next frame, as
                                                                            expected
=====================================  ==========  ===========  ==========  =================================

The combined run covers 9 of the 13 configurations that failed before and
every lag of 3 and 4 lines that fits in a frame, among them the crop of 3
lines that failed as built at a lag of 3. The other 4 failing
configurations have a lag of 2 lines in 2-line frames, a whole frame, and
still fail in the second copy. The single-configuration runs reach no
error, and their status counts only the cover points that one
configuration cannot reach. The state count of a failing run is the number
explored up to the first error, and it varies from run to run with two
threads. The whole ``make model`` target took 2 minutes 11 seconds with
compilation.

10.6 Bench tests
----------------

Each counterexample is given below as a bench test. All three use a
gapless input of 512-pixel lines (128 cycles) and panel 0 at full rate
with ``h_total`` 128, ``h_active_start`` 8, ``crop_x`` 0, ``crop_y`` 0,
``crop_width`` 64, ``v_active_start`` 0 and ``v_total`` equal to the input
frame's line count. For this crop the legal window of ``phase`` is 16 to
186 at ``line_offset`` 0 and 16 to 58 at ``line_offset`` 1, so all three
settings lie above it. The Pilotfish-SPL interface (section 5) then allows
underflows and overruns only. Each test must show, for every active pixel,
the pixel of the input frame whose lock point the raster line belongs to,
or a zero counted as an underflow. Overruns may be counted.

The tests were run in the testbench (``+test=beyond``) from a case file
generated for the run and not kept, with two legal panels as panels 1 and
2, on the RTL with tags of the line number alone and on the RTL with the
frame parity. The table gives the wrong pixels of panel 0 over the whole
run. Panels 1 and 2 showed no wrong pixel in either.

====  ==================  =============  ===========================  ===========================
Test  Input frame, crop   Lock setting   Line number alone            With frame parity
====  ==================  =============  ===========================  ===========================
A     2 lines, both       Offset 0,      576 of 576 checked pixels    576 of 576, unchanged,
      sent, 1 crop line   phase 276      show the next frame (path    because the lag of 276
                                         3). No error counted         cycles exceeds the frame
                                                                      of 256
B     3 lines, 2 sent,    Offset 0,      76 wrong pixels in lines 0   None. Underflows and
      2 crop lines        phase 356      and 1 (paths 1 and 2)        overruns counted
C     2 lines, both       Offset 1,      68 wrong pixels in line 0    None. Underflows and
      sent, 1 crop line   phase 110      (path 2)                     overruns counted
====  ==================  =============  ===========================  ===========================

Test A lies beyond the limit of section 10.5, so the panel follows the
next frame there by design. In the third phase of these runs the stream
restarts with a first frame shorter than the lag of the legal panel 2, so
for one raster frame panel 2 also lags by more than a frame. With the
frame parity it sends that frame as zeros, counted as underflows (64
pixels in test A and 128 in test B), until it loses lock and is jammed
again. With the line number alone it had shown the last frame's lines
there.

10.7 Fault injection
--------------------

Copies of the model, each given one fault, show that the checks catch
faults in the rest of the bookkeeping. The copies are not kept in the
repository.

==========================================  ========================================  ======
Fault                                       Counterexample                            States
==========================================  ========================================  ======
Read check without the ``write_skid``       The requester reads word 0 of line 0      996
lookup                                      while it still waits in the buffer, and
                                            the panel shows an unwritten word
                                            (6 steps)
Reads in flight not voided at a line start  A read of line 0 issued just before the   8,896
                                            line start of line 1 returns into its
                                            FIFO and is shown as word 0 of line 1
                                            (14 steps)
==========================================  ========================================  ======

10.8 What the model leaves out
------------------------------

The model holds one panel and has no clock, with the bounds of section
2.4. In a setting outside the window the requester may wait any time
before a read, so some traces have timings that the RTL cannot produce,
and each counterexample must be checked against the RTL as in 10.6. The
raster line starts exactly on its lock point and every input frame has the
same length, so neither a phase error near the parity flip nor a frame
shorter than the lag is modelled. The crop height stops at 3, ``crop_y``
and ``v_active_start`` are 0, and the FIFO is counted in words. The model
leaves out unaligned crops and the tail word, the burst limiter,
``in_ready``, and every clear after the first jam (loss of lock, an apply,
a disable and BIST). It carries no pixel values.
