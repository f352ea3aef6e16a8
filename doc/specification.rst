.. ============================================================================
.. specification.rst   structure, budgets and floorplan of the splitter
.. ============================================================================

===========================
Pilotfish-SPL specification
===========================

Pilotfish-SPL (level ``pilotfish_spl``) splits the decoded pixel stream of a
cockpit deserializer into three panels. Each panel shows a crop of the
input, re-timed to its own raster and locked to the input frame with a
programmable line offset and phase. The block is one flat level in IHP SG13G2
with twelve single-port SRAMs. The core runs on ``clk_core`` at 118 MHz
(8.474 ns), and the register port on ``HCLK`` at 100 MHz, asynchronous to it.
The ports, the register map and the behaviour seen at them are given in the
Pilotfish-SPL interface.

1. Function
===========

The input carries four pixels in each cycle in which ``in_valid`` and
``in_ready`` are both high, which is 472 Mpixel/s when sustained. A panel
takes at most one pixel a cycle, and the three panels together take no more
than the input. The panels are numbered as below, and the per-panel ports,
register blocks, slot pairs and floorplan bands follow this index.

=====  =================  =====  ====  ==============
Index  Panel              Slots  Band  Register block
=====  =================  =====  ====  ==============
0      Cluster            0, 1   0     0x100
1      Center display     2, 3   1     0x140
2      Passenger display  4, 5   2     0x180
=====  =================  =====  ====  ==============

Each input word is registered at the west edge. For each panel whose crop it
touches, a realigner shifts it so that the crop's first pixel lands in lane 0,
and a skid buffer presents it to the arbiter of the slot that holds the crop
line. A panel writes crop line n into one of its two slots while it reads
line n - 1 from the other. Reads return through the slot select to the panel's
pixel FIFO, which the raster generator empties one pixel for each pixel period
that the pacer issues. Rate recovery compares the start of each raster line
that holds an active line with its lock point, trims the pacer and sends the
same rate word to the panel's synthesizer.

2. Units
========

The block contains the units below. All of them except the register port
run on ``clk_core``.

======================  =====  ========  =====================================================
Unit                    Count  Clock     Function
======================  =====  ========  =====================================================
``input_port``          1      clk_core  Port registers (W0), input line and frame counters,
                                         crop position of each panel one cycle ahead,
                                         ready register
``crop_realign``        3      clk_core  Shifts the panel's crop so that its first pixel lands
                                         in lane 0 of slot word 0 (W1), sends the tail word
``write_skid``          3      clk_core  Presents the panel's words to the slot arbiter (W2),
                                         keeps those that lose, reports its fill to the ready
                                         register
``slot_control``        3      clk_core  Line records of the panel's two slots, write-behind
                                         check, read check, overrun count
``bank_arbiter``        6      clk_core  One per slot. Grants a read ahead of a write and
                                         decides in one cycle
``line_slot``           6      clk_core  One 512x64 and one 512x32 macro at one address, with
                                         macro input registers, capture registers and the BIST
                                         compare
``read_return``         3      clk_core  Selects the panel's read slot beside the pins and
                                         registers the word at the east end of the channel
``read_requester``      3      clk_core  Word addresses of the panel's line, requests reads
                                         while the FIFO has room, limits read bursts
``pixel_fifo``          3      clk_core  FIFO_DEPTH pixels of 24 bits, written four at a time,
                                         read one at a time
``raster_gen``          3      clk_core  Horizontal and vertical counters, syncs, active window,
                                         output registers, line starts for the requester
``rate_recovery``       3      clk_core  M/N pacer, lock points, phase detector, trim and
                                         frequency word
``ahb_regs``            1      HCLK      AHB-Lite slave and register file
``config_cdc``          1      both      Held and waiting copies, valid bit, apply handshake,
                                         core shadow and per-panel active copies
``status_cdc``          1      both      Status snapshots from the core to the HCLK registers
``mbist``               1      clk_core  March C- on the twelve macros through their BIST ports
======================  =====  ========  =====================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
below.

=================  =========================================================================
Wrapper            Contents
=================  =========================================================================
``sram_512x64``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``A_DLY`` high, write masks all ones
``sram_512x32``    ``RM_IHPSG13_1P_512x32_c2_bm_bist``, same ties
``clock_gate``     ``sg13g2_slgcp_1``, test enable tied to ``scan_enable``
``sync_cell``      Two flip-flops on the receiving clock
``reset_sync``     Two flip-flops, asynchronous assertion, bypassed by ``test_mode``
=================  =========================================================================

3. Pipeline and cycle counts
============================

The edges of ``clk_core`` are numbered in this section. A register that loads
at edge e holds its value in the cycle that begins at e, called cycle e.

3.1 Write path
--------------

A word transferred at edge t (``in_valid`` and ``in_ready`` both high) moves
through the stages below.

=======  ==========================================  ===========  =============
Stage    Register                                    Place        Loads at edge
=======  ==========================================  ===========  =============
W0       ``in_*`` port registers                     West pins    t
W1       Realigned word of the panel                 West column  t + 1
W2       Skid head, presented to the slot arbiter    West column  t + 2
W3       Macro input registers                       Channel      t + 3
--       Array write                                 Macro row    t + 4
=======  ==========================================  ===========  =============

The write-behind check of section 4.2 runs in cycle t + 1 on the W1 word. The
arbiter grants the skid head in cycle t + 2, and the word leaves the skid
buffer at edge t + 3. A word is readable once it has passed the check and has
left the skid buffer, so a read of it can be registered at edge t + 4 at the
earliest, and it reads the array at edge t + 6, after the write.

The W0 stage also holds each panel's crop position of the word: whether the
word lies in the crop window, whether it is the crop's first or last word,
the start of the crop's first line, and the crop line and word index. These
registers load at edge t with the port registers. Their compares run in the
cycle before, on the next values of the line and word counters and on the
crop bounds that load at edge t, once for each value of ``in_sol`` and
``in_sof``, which only select among the results. A realigner's registers are
therefore reached from W0 through a few gates, and the crop compares never
cross the die. The positions are the same, cycle for cycle, as those of
compares made on the W0 word itself.

Slot word k holds crop pixels 4k to 4k + 3. When ``crop_x`` is not a multiple
of four, these span two input words, and ``crop_realign`` sends slot word k to
W1 when the second of them is in W0. The crop's last input word may then leave
pixels for one more slot word, the tail word. It is sent to W1 in the next
cycle, in which the panel's input can produce no word, so it never waits for
the next input word, which may belong to the next line. A tail word exists
when ``crop_x`` mod 4 is not 0 and (``crop_x`` + ``crop_width`` - 1) mod 4 is
at least ``crop_x`` mod 4. Words that arrive before the first ``in_sof`` after
reset are ignored.

3.2 Read path
-------------

A read request registered at edge r moves through the stages below.

=======  ============================================  ==================  =============
Stage    Register                                      Place               Loads at edge
=======  ============================================  ==================  =============
RD0      Request (``read_requester``)                  East column         r
RD1      Macro input registers                         Channel             r + 1
--       Array read, macro clock 0.8 to 1.0 ns early   Macro row           r + 2
RD2      Capture registers within 50 um of the pins    Channel             r + 3
RD3      Slot select (``read_return``)                 East channel end    r + 4
RD4      FIFO entry                                    East column         r + 5
=======  ============================================  ==================  =============

A read reaches the FIFO five cycles after its request, within the six cycles
allowed, and the sixth is kept for a repeater register in case the routed
read return needs one. Because a read wins over a write at its bank and a
slot is read only by its owner, the five cycles hold for all reads.

A raster line starts with ``line_begin`` in cycle L. The requester registers
the first read of the line at edge L + 2, and its word can be popped from the
FIFO in cycle L + 7.

4. Line store
=============

4.1 Slots
---------

Panel p owns slots 2p and 2p + 1. A slot is one 512x64 and one 512x32 macro
at the same address, 512 words of four pixels. A crop is therefore at most
2,048 pixels wide. Crop line n of a frame, counted from ``crop_y``, is written
to slot 2p + (n mod 2) from word address 0 and is read from there for active
line n.

Line numbers restart at crop line 0 of each input frame, which always goes to
slot 2p. At the first write of crop line 0, ``slot_control`` drops every line
record that the reader is not on, so no record of an earlier frame is left
for a read to match. A line of the old frame that is still being read keeps
its record, and the rules below treat it as line n - 2 of the new frame.

Every line tag also carries the parity of the input frame. The writer's
parity flips at the start of input line ``crop_y`` of each frame, ahead of
that line's crop words and lock points. The reader takes the writer's
parity when active line 0 begins and keeps it for the frame. A record of
one frame therefore never matches a read of the next, as long as the panel
lags its crop by less than one input frame. A panel that lags by one frame
or more can show a later frame's pixels without counting an error, which
the interface states as a limit.

4.2 Ordering rules
------------------

``slot_control`` keeps two records for each slot, one for the current line
and one for an older line that the reader has not yet left. Each record holds
a live flag, the line number and the accepted count, which is the number of
words from address 0 that passed the write-behind check. A record is released
when the reader leaves its line at the next ``line_begin``, when the panel's
store path is cleared, and at the start of a frame as described in 4.1.
``slot_control`` enforces two ordering rules, and ``bank_arbiter`` one
priority rule.

1. Write-behind. At word 0 of crop line n, a current line n - 2 that the
   reader is on, and of which it has issued the first read, becomes the older
   line, and line n takes the current record. A line n - 2 that the reader
   has already left has no record any more. Line n is refused when the slot
   still holds an older line, or when the reader has not begun the line of
   its current record. That record is of line n - 2, or of an earlier line
   when line n - 2 was refused at its first word, because a line refused
   there takes no record and holds back nothing. A later word a of line n is
   accepted while a lies below the reader's registered read address, or at
   or beyond the older line's accepted count, where nothing will be read. A refused word drops the rest of line n for
   that panel and counts one overrun, and the input is not stalled. The
   count rises one cycle after the refused word. It is cleared only by
   ``rst_core_n`` and by an apply that enables the panel (section 6.2),
   whose clear and jam are registered together. The clear is therefore
   asserted only in a cycle in which the panel's write side is cleared, and
   only after a cycle in which the panel was disabled, so no refusal is
   pending when the count clears and none is lost or counted across it. A
   dropped older line protects only the words that it accepted, so writes
   of line n beyond them proceed without an overrun. A disabled or jammed
   panel drops its writes and issues no reads until the next input frame
   starts (section 5.5), without counting overruns.
2. Read after write. A read of word a of line n is requested only when a lies
   below the accepted count of line n's record and the word is no longer
   waiting in the panel's skid buffer, which compares its entries with the
   read address. The word has then landed at its bank. A pixel that the
   raster needs before its word arrives, or that belongs to a dropped line,
   is sent as zero with ``panelP_valid`` high and counts an underflow.
   ``pixel_fifo`` keeps the balance of pixels written less pixels popped. A
   pop at a balance of zero or less sends nothing and moves the read position
   on, so the late pixel is passed over when it arrives and the raster stays
   in step.
3. Read wins. When a read and a write reach one bank in the same cycle, the
   read is granted and the write stays in ``write_skid``.

Only rule 3 lowers ``in_ready``. One panel's underflow or overrun therefore
cannot throttle the input, and its settings or drift can do so only through
bank conflicts, which the legal window of section 4.5 excludes.

4.3 Output FIFO and read bursts
-------------------------------

``read_requester`` issues a read only while the FIFO's fill, plus four pixels
for each read in flight, leaves room for the new word. The refill loop runs
from the pop that frees the room for a word to the first pop that can use
that word. It is seven cycles long: one for the FIFO fill, one for the
request register and five for the read of section 3.2. A full-rate panel pops
six pixels in that time, and they must already be in the FIFO or in flight on
top of the four pixels of room that the rule reserves for the new word. A
full-rate panel therefore needs at least 10 entries, or 11 with the spare
repeater stage in use.

``line_begin`` flushes the FIFO. Reads still in flight for the previous line
are voided at the same edge, so they no longer count against the room and
their words are not written when they return. The first word of the new line
can be popped in cycle L + 7 (section 3.2). The raster pops pixel h of a line
at least h cycles after ``line_begin``, so with ``h_active_start`` at least 8,
as the interface requires, the first active pixel comes one cycle after its
word at the earliest. That cycle is kept for the spare repeater stage.

After a flush the FIFO is empty and the requester can issue reads back to
back. A burst limiter inserts one idle cycle after FIFO_DEPTH/4 reads in a
row, so a waiting write gets its bank within FIFO_DEPTH/4 cycles even while
the raster pops during the burst. Without the limiter a pop during the burst
lengthened it, to 13 reads at FIFO_DEPTH 48. The longest bursts measured on
the RTL were 4, 8 and 12 reads at FIFO_DEPTH 16, 32 and 48.

A stall lowers ``in_ready`` for longer than itself. When the head of a skid
buffer waits through a whole burst while the crop's tail word arrives, the
buffer holds five words, and ``in_ready`` stays low until two have left it,
one cycle longer than the burst. From FIFO_DEPTH 40 on, the pops during a
burst that starts from an empty FIFO free room for one more read right after
the idle cycle, which holds the head for a further cycle. The skid buffers of
several panels drain in parallel, so conflicts of several panels give no
longer run than those of one. The table below gives the margins and these
runs at the depths that the size budget accepts.

==========  ==========  ============  ================  ==============
FIFO_DEPTH  Margin at   Longest read  Longest run of    Flip-flops in
            full rate   stall on a    ``in_ready`` low  the rows of
            (pixels)    bank          (cycles)          three FIFOs
                        (cycles)
==========  ==========  ============  ================  ==============
16          6           4             5                 1,152
32          22          8             9                 2,304
48          38          12            14                3,456
==========  ==========  ============  ================  ==============

The run is FIFO_DEPTH/4 + 1 cycles at the depths from 16 to 36 and
FIFO_DEPTH/4 + 2 from 40 to 48. The RTL reached these runs, and no longer
ones, with crops that end in a tail word and reads that begin while the last
words of their own line are written, for one panel and for three.

Any depth from 16 to 48 sustains a full-rate panel, so FIFO_DEPTH is chosen
for size (section 9). The RTL ran its legal settings without underflow or
overrun at FIFO_DEPTH 16, 32, 36 and 48. Inside the legal window a panel's
reads and writes do not meet at a slot, so the stall occurs only outside it.

4.4 Skid buffer depth
---------------------

``in_ready`` comes straight from a register, so every word that can still
reach a panel's skid buffer after the buffer starts to fill must fit in it.
The register is loaded at each edge as follows.

::

    in_ready <= !bist_active and, for every panel p,
                count_offered(p) + w0_valid + in_ready <= SKID_DEPTH - 2

Here count_offered(p) is the buffer's fill after the edge with the W1 word
offered to the panel counted as written, whether the write-behind check
accepts it or not. A word offered in a cycle in which the write side is
cleared (section 5.5) is dropped, and it is not counted. w0_valid counts the word in W0 whether or not it lies
in the panel's crop, and the last term counts the transfer of the current
cycle. The two entries kept back hold the transfer that the new ``in_ready``
still allows and the tail word of an unaligned crop.

The offered word is counted so that the write-behind check, which reads the
reader's state across the die, stays off the ready register. A refused word
then holds back one entry for one cycle. On a gapless input without
conflicts the sum is 3 with the offered word counted, so a refused word
lowers ``in_ready`` only while the buffer still holds a word that a read
kept back, and rule 3 remains the only cause of a low ``in_ready``. The
count is never below the buffer's true fill and never above the count that
the same words would give if all were accepted, so the buffer cannot
overflow and the runs of section 4.3 are not lengthened. The count still
holds the head's grant of the cycle, which runs from the read request
register in the east column through the arbiter to the ready register in
the west column. Without it a gapless input would stall, so that path
stays, and its slack is read in the run record of each layout. The depth follows from
the words that are held or on their way at the last edge that loads
``in_ready`` high on a gapless input. If the head loses from then on, all of
them end up in the buffer. They are listed below.

=========================================  =====  =========================================
Word                                       Count  Reason
=========================================  =====  =========================================
Head presented while streaming (W2)        1      Not granted from then on
Word in W0                                 1      Enters the buffer two edges later
Transfer in the cycle that computes        1      ``in_ready`` was high in that cycle
``in_ready``
Transfer allowed by that ``in_ready``      1      The ready register's own delay
Tail word of an unaligned crop line        1      Sent in the cycle after the last input
                                                  word
=========================================  =====  =========================================

``SKID_DEPTH`` is therefore 5. On a gapless input with no conflict the sum is
3, so ``in_ready`` stays high. Each cycle in which a read takes a bank from a
waiting write costs at most one input transfer, and a stall costs one more
when the crop's tail word arrives during it (section 4.3).

The pipeline model of the Pilotfish-SPL line slot protocol models (section
3.4) found 4 entries, W2 included, and a threshold of 3 words the smallest
safe buffer for its ready round trip. With 3 entries the buffer overflowed
after three lost arbitrations, and a threshold of 2 words stalled a gapless
input with no conflict. The model's realigner carries no partial word, so it
has no tail word. The RTL keeps the fifth entry for that word.

The ``make proof`` target ``skid-full`` proves that no word is pushed into a
full buffer, whatever the reads and the input do, given that a crop changes
only with a jam or a disable, which the target ``crop-rule`` proves for
``config_cdc``.

4.5 Legal window of line_offset and phase
-----------------------------------------

The reads of active line n begin at the start (h = 0) of the raster line that
holds it and end with its last active pixel. A setting of ``line_offset`` and
``phase`` is legal when these reads fall after the last write of crop line n
and before the first write of crop line n + 2. A panel's reads and writes
then do not meet at a slot, so a gapless input keeps four pixels a cycle with
no underflow and no overrun.

The window is derived for a gapless input whose lines start every T core
cycles. Input line y starts at edge t(y), the transfer of its ``in_sol`` word,
and its word j is transferred at edge t(y) + j. The raster line of active line
n starts on its lock point, where the port shows h = 0, at edge t(y) + D with
y = ``crop_y`` + n. ``line_begin`` of that line comes one cycle earlier, so L =
t(y) + D - 1 in the terms of section 3.2. The symbols below are used.

::

    N        2^24 - 1
    P(k)     ceil(k * N / M), the longest time of k pixel periods in core cycles
    j_first  floor((crop_x + min(crop_width, 4) - 1) / 4), input word that completes slot word 0
    j_last   floor((crop_x + crop_width - 1) / 4), input word with the last crop pixel
    tail     1 when the crop ends with a tail word (section 3.1), otherwise 0
    D        line_offset * T + phase

The last slot word of crop line n becomes readable in cycle t(y) + j_last +
3 + tail (section 3.1). The requester decides the first read of active line n in
cycle L + 1 = t(y) + D, and every word of line n must be readable by then. The
first read then reaches its bank after the last write of line n.

::

    (A)  D >= j_last + 3 + tail

The last active pixel of line n is popped at the latest in cycle
L + P(``h_active_start`` + ``crop_width`` - 1). Word 0 of crop line n + 2
meets the write-behind check in cycle t(y) + 2T + j_first + 1, and the pop
must come in an earlier cycle.

::

    (B)  D + P(h_active_start + crop_width - 1) <= 2T + j_first + 1

The window is not empty when 2T >= P(``h_active_start`` + ``crop_width`` - 1)
+ (j_last - j_first) + 2 + tail. ``phase`` must also be at least 16, so with
``line_offset`` = 1 the lowest phase is max(16, (A) - T). Both edges assume
that the raster line starts on its lock point. The trim holds it there only
to within the phase error, so a setting must keep inside each edge by at
least the largest phase error that the panel shows in use.

The first example is the power virus. All three panels run at full rate
(M = N, so P(k) = k) with ``crop_x`` = 0, ``crop_width`` = 2,048,
``h_total`` = 2,200 and ``h_active_start`` = 100, and the input line is
8,800 pixels (T = 2,200). Then j_first = 0, j_last = 511 and tail = 0.

::

    (A)  D >= 511 + 3 + 0               = 514
    (B)  D <= 4,400 + 0 + 1 - 2,147     = 2,254

At ``line_offset`` = 1 the phase is D - 2,200 and must lie from 16 to 54. The
reads of a 2,048-pixel line fill almost the whole line period, so offset 1
leaves only 39 cycles for the phase error. Offset 0 leaves the phase from 514
to 2,254, and the testbench's virus run uses 1,000.

The second example is a half-rate panel on the same input, with
M = 8,388,608 (2^23), ``h_total`` = 1,100, ``h_active_start`` = 60,
``crop_x`` = 1,030 and ``crop_width`` = 1,024. Here P(k) = 2k for these
lengths, j_first = 258 and j_last = 513. The crop starts in lane 2 and ends in
lane 1, so it has no tail word and tail = 0.

::

    (A)  D >= 513 + 3 + 0               = 516
    (B)  D <= 4,400 + 258 + 1 - 2,166   = 2,493

The legal settings of the two examples are summarized below.

============  ============  ======================  ======================
Example       Window of D   ``phase`` at offset 0   ``phase`` at offset 1
============  ============  ======================  ======================
Virus         514 to 2,254  514 to 2,254            16 to 54
Half rate     516 to 2,493  516 to 2,493            16 to 293
============  ============  ======================  ======================

For an input with gaps the same two conditions apply to the actual transfer
edges. Edge (A) moves up by the idle cycles that come before the last crop
word within its line, and T in (B) is the distance between the two line
starts.

4.6 Settings outside the window
-------------------------------

The window is a sufficient condition. Past either edge the first effect is a
bank conflict between a read of line n and a write of line n or n + 2 at one
slot. The read wins, and each such cycle costs one input transfer, up to
FIFO_DEPTH/4 cycles in a burst.

Below the window the reads of line n begin while its last words are still
being written, and a read whose word has not landed waits for it. Pixel 0
underflows when its word cannot reach the FIFO before it is due, which is
when D + floor(``h_active_start`` * N / M) < j_first + 10. This never happens
in the virus example, where ``phase`` is at least 16, and it happens below
D = 149 in the half-rate example.

Above the window the writes of line n + 2 begin while line n is still being
read. A write that would reach a word not yet read drops the rest of line
n + 2 as an overrun, and its pixels underflow when they are due. The overrun
is certain for line n + 2 when line n was accepted at its first word and
D > 2T + j_first, because word 0 of line n + 2 then meets the write-behind
check before the reader has issued its first read of line n.

4.7 Frame wrap
--------------

Within a frame the next write into the slot of crop line n is line n + 2. With
an odd ``crop_height`` h, the last crop line h - 1 shares slot 2p with crop
line 0 of the next frame. The record that the reader is on survives the
frame start (section 4.1), so line 0 follows behind the reads of line h - 1
under rule 1. The reads of line h - 1 must therefore also end before the first
write of line 0 of the next frame. The protocol models found an overrun here
in a setting that the n + 2 rule alone allowed (Pilotfish-SPL line slot
protocol models, section 6.1).

When a frame spans F line periods, lines without transfers included, line 0
of the next frame starts F - h + 1 line periods after line h - 1. The
interface requires the crop to end at least one input line before the frame
does, so F is at least ``crop_y`` + h + 1 and the distance is at least two
line periods. Edge (B) then covers the frame wrap too. With an even
``crop_height``, slot 2p last holds line h - 2, which starts at least two
line periods before line 0 of the next frame.

4.8 Protocol model decisions
----------------------------

The line slot protocol was model-checked before its RTL was written, with
the message model ``slot_messages`` and the pipeline model ``write_pipeline``
(``make model``). Their decisions are placed in this specification as listed
below. In four points the RTL keeps other bookkeeping than the models.
A third model, ``slot_rtl``, follows the RTL's bookkeeping in those points
and passes for every lag shorter than one input frame. Before the frame
parity was added to the RTL's tags, it showed a panel displaying the next
frame's pixels without an error (protocol models, section 10).

=========================================  =======  ==================================================
Decision of the models                     Section  As built
=========================================  =======  ==================================================
A line tag is the crop line number and     4.1      As decided. Records that the reader is not on are
the input frame parity                              dropped at the first write of each frame, checked
                                                    by ``slot_rtl``
Each slot keeps a newer and an older       4.2      Current and older records with live flag, line
record (tag, accepted and landed counts)            number and accepted count
Every line takes the newer record, even    4.2      A line refused at its first word leaves the
one dropped at its first word                       records as they are. The record of the line before
                                                    is released when the reader leaves that line,
                                                    checked by ``slot_rtl``
The write-behind check uses the            4.2      As decided
registered read address and the older
line's accepted count
Reads use the landed count only            4.2      Accepted count and a lookup in the skid buffer,
                                                    which together give the landed words
Late landing notices for a line without    4.2      No notices exist, because the skid buffer is
a record are ignored                                looked up directly
The FIFO counts owed pixels and drops as   4.3      Flush and balance as decided. Reads in flight at a
many late ones. A line start flushes it,            flush are voided at once and never written, so
and reads in flight keep their room                 they need no room, checked by ``slot_rtl``
A frame start does not clear the slot      4.1      The record that the reader is on is kept, so line
records                                             0 follows behind it. The others are dropped,
                                                    checked by ``slot_rtl``
The legal window covers the frame wrap     4.7      Met by the interface's rule that the crop ends one
for an odd ``crop_height``                          input line before the frame
``in_ready`` counts every word in W0 and   4.4      Every W0 word counts, and every W1 word offered
W1                                                  to the panel, which covers every word that can
                                                    enter its buffer
=========================================  =======  ==================================================

5. Panel timing and rate recovery
=================================

5.1 Pacer
---------

Each cycle the pacer forms the residue plus M and the residue plus M + 1. When
the second sum carries out of 24 bits, the first has reached N = 2^24 - 1, so
the pacer issues a pixel period (``panelP_valid``) and keeps the second sum
less 2^24. Otherwise it keeps the first sum. The rate is exactly M/N of
118 MHz, in steps of 0.06 ppm. The M in use is the nominal ``rate_m`` plus the
trim, clamped to 0 .. 2^24 - 1. It is sent on ``panelP_freq_word`` with a
one-cycle ``panelP_freq_update`` when it changes, so the synthesizer and the
pacer run at one rate. A disabled panel, and every panel during BIST, sends
``rate_m``. A disable or a jam reaches the trim two cycles after its
configuration loads, so the trim is left out of the sum from the load until
it has cleared. The clear empties all five stages, so no step of an earlier
measurement lands after it. The word then goes from the running word
straight to the new ``rate_m``, and a step that lands in those cycles is
not sent.

5.2 Raster
----------

``raster_gen`` counts pixel periods against ``h_total`` and ``v_total`` and
drives the syncs and ``panelP_de`` as the interface states. A counter wraps
when its next value reaches or passes its total, so a smaller total loaded in
mid-line or mid-frame ends that line or frame at once. Each pixel period
passes through a registered pixel stage, in which the raster pops the FIFO for
an active pixel, and reaches the port registers one cycle later.
``line_begin`` is the pixel stage of h = 0 on a raster line that holds an
active line. It starts the reads of the line and is the line start that the
phase detector measures, and it comes one cycle ahead of the port's h = 0.
A jam clears the port registers in its own cycle, so a ``line_begin`` of
that cycle never reaches the port and the detector does not measure it.
The raster's other halts (a disable, BIST and a loss of lock) reach the
raster and the detector through registers that load at the same edge, so a
line start that they keep from the port is not measured either.

5.3 Lock point and phase detector
---------------------------------

The lock point of crop line n is ``phase`` cycles after the transfer of the
``in_sol`` word of input line ``crop_y`` + ``line_offset`` + n, taken at the
ports as the edge after which ``panelP_valid`` is 1 for the pixel at h = 0.
For each input line start, ``rate_recovery`` finds the crop line whose lock
point it defines and queues that lock point with the parity of its input
frame, up to three at a time. A lock point that finds three queued is
dropped, and its line is not measured. It counts ``phase`` - 12 cycles from
the queue entry, which follows the transfer by two cycles, and issues
``lock_point`` to the raster 10 cycles before the lock point at the port, so
that the raster can place its h = 0 there. A phase below 13 acts as 13, and
the interface requires at least 16.

The lock point of crop line 0 is also needed when input line ``crop_y`` +
``line_offset`` carries no transfer, as for a crop on the last data line at
``line_offset`` = 1 in a frame that ends with idle line periods. When that
line lies beyond the line starts of the previous input frame, the panel
takes the start of input line ``crop_y`` + ``line_offset`` - 1 plus the line
period T as the start of the missing line, and its lock point ``phase``
cycles later. T is the time between the last two line starts of one frame
up to that line. Line starts are counted from the first input frame start
after ``rst_core_n``, so no lock point is derived in the first input frame
after the reset. A transfer of the missing line's ``in_sol`` at least 12
cycles before that lock point cancels it, and the line's own lock point is
used. One that comes later in the frame is not queued. The derived lock
point restarts a waiting panel, and a running panel takes it in every frame,
so that its crop line 0 is measured once a frame.

The derived lock point is timed on a 24-bit count of core cycles. It is
exact for any phase below 65,536 while T is at most 16,711,680 cycles
(2^24 - 2^16, about 142 ms at 118 MHz). The input stream itself does not
limit T, since gaps may stretch a line. The bound is about 4,000 times a
gapless line of 4,096 words, far beyond the line period of any display.

The detector pairs ``line_begin`` of active line n with the lock point of
the same crop line n of the same input frame, in whichever order they come,
in a three-state machine. A line start carries the parity of its raster
frame, which flips at each active line 0. The restart sets it to the
inverse of its lock point's parity, so that the restart line, itself active
line 0, takes the parity of that lock point. Two events pair only when line and parity agree, so a
pair can straddle an input frame start, and events of different frames
never pair. The error e is the number of core cycles between them, positive
when the panel is late. It saturates at -32,767 and 32,767 cycles, in
``PHASE_ERROR`` and in the trim. While it waits for the second event the
detector also counts pixel periods.

A lock point that waits for its line start loses lock as soon as the count
passes ``h_total``/4 (``h_total`` shifted right by two), or when a lock point
of another crop line or frame arrives. A line start that waits for its lock
point loses lock when the lock point arrives, if the count has passed
``h_total``/4 by then. While either event waits, an event of another crop
line replaces it without a measurement or a loss, except that a lock point
arriving while a lock point waits loses lock as above. An event of the same
crop line but of another frame loses lock, with the error that a pair would
give, if the count has not passed ``h_total``/4, and otherwise replaces the
waiting event. Such a near miss means that the raster counts its frames
apart from the input, as after a frame whose ``in_sof`` was lost, and
without the loss the two would never pair again. Of two lock points less
than 10 cycles apart, only the later is measured; one less than 9 cycles
after a restart's lock point is dropped.

While M is 0 the pacer issues no pixel period, so the raster cannot reach
its next line start. A lock point that waits for its line start then loses
lock at once, and so does every pair measured, the pair at the restart
included. A panel restarted at M = 0 therefore loses lock at each restart
and never reads as locked, and a panel whose trim drives M to 0 loses lock
at the next lock point.

When the input line of a lock point never arrives, as for the last crop
line at ``line_offset`` = 1 when the frame ends with idle line periods, no
measurement is made and the trim is kept. The line start that waits for it
is replaced by the next event without a loss of lock. Pending events are
dropped at every stop of the panel.

5.4 Trim and loop gains
-----------------------

The trim is a proportional-integral step taken after each measurement, over
five register stages. Both shifts are left shifts.

::

    I     <- I + e            (32 bits, saturating. Not summed while M is at or
                               past a clamp in the direction of e)
    trim  <- e * 2^kp_shift + I * 2^ki_shift, saturated to -2^23 .. 2^23 - 1
    M     <- clamp(rate_m + trim, 0, 2^24 - 1)

A raster line lasts ``h_total`` * N / M cycles, which is T at the nominal M.
A trim of 1 shortens it by about T/M cycles, so from one measured line to the
next the phase error changes by about -(T/M) * trim, plus the drift d of the
input. With a = (T/M) * 2^kp_shift and b = (T/M) * 2^ki_shift the error
follows the recursion below.

::

    e(k+1) = (1 - a) * e(k) - b * I(k) + d,     I(k) = I(k-1) + e(k)

Its poles are the roots of z^2 + (a + b - 2) z + (1 - a). The loop is stable
for a > 0, b > 0 and 2a + b < 4, and the integrator removes a constant drift.
A proportional loop alone is unstable once a reaches 2. Right shifts could
not reach a useful gain, because one step of M moves the phase by only T/M,
1/7,600 of a cycle a line at full rate with T = 2,200. The recommended gains
and their poles at T = 2,200 are given below.

=========  ==========  ============  ============  =====  ======  ===============  =====
Rate       M           ``kp_shift``  ``ki_shift``  a      b       Poles            abs z
=========  ==========  ============  ============  =====  ======  ===============  =====
Full       2^24 - 1    9             4             0.067  0.0021  0.965 +- 0.030j  0.966
Half       2^23        8             4             0.067  0.0042  0.964 +- 0.054j  0.966
=========  ==========  ============  ============  =====  ======  ===============  =====

At a pole radius of 0.966 the error decays with a time constant of about 29
lines. Both a and b scale with T/M, so ``kp_shift`` drops by one each time M
halves. Each
cycle of error moves M by 2^kp_shift, which is 31 ppm of full scale at 9
and 122 ppm at 11, and at 11 or more the word jitters by more than 400 ppm at
full rate. The testbench places the poles of each panel itself, with a near
0.15 and b near 0.01.

At full rate M is clamped at 2^24 - 1, so the loop can only slow the panel
down, and a late panel catches up as described in section 5.6.

5.5 Jam, loss of lock and BIST
------------------------------

The raster is jammed when the panel is enabled, after an apply that changes
its crop, ``line_offset``, ``phase`` or vertical timing, and after a loss of
lock. Its outputs fall to 0 in the next cycle, and ``rate_recovery`` waits
for the next input frame start. Because the jam reaches ``rate_recovery``
through its own register, that is the first frame start whose W0 cycle comes
at least two cycles after the jam, or at least one cycle after the
measurement that loses lock. The raster then restarts at h = 0,
v = ``v_active_start`` exactly on the lock point of crop line 0 of that frame.
That frame start flushes the lock point queue, because a lock point queued
before it belongs to an earlier frame, whose crop line the jam has dropped.
When crop line 0 has no line start, the restart takes the lock point derived
in section 5.3, and when the frame gives it neither, the restart waits for
the next frame's. The pacer's residue is cleared at the restart, so the pixel periods run from
the lock point, and the reads of line 0 begin at h = 0 like those of every
other line. A frame cut short by a jam may end without its vertical sync.
A ``line_begin`` issued in the jam cycle is dropped, because the read
requester is cleared in that cycle and would otherwise take the line in the
next one and stay on it until the restart. The other halts need no such
drop. A disable and BIST hold the requester cleared while the raster stops,
and a loss of lock clears it in the cycle of the last ``line_begin`` that
the raster can issue, and a clear wins over a ``line_begin`` of its cycle.

A jam, a loss of lock and a disable clear I and the trim, so the loop
restarts from ``rate_m``, and the loop stays cleared until the first
measurement after the restart. From the jam to the next input frame start the
panel drops its writes without counting overruns and issues no reads. Its
slot state then restarts with crop line 0 of that frame. ``slot_control``
arms its writes again at the start of input line ``crop_y``, one cycle after
that line's first word is in W0, only while ``rate_recovery`` runs or has
taken the frame start of its restart (``frame_open``). A crop that starts
later in the frame of its jam is therefore not written, and neither is a
frame whose start came too soon after the jam. Arming does not wait for a
word of crop line 0, because that input line can end before ``crop_x``.
Crop line 0 then has no record, its pixels underflow, and the later crop
lines of the frame are written and shown.

BIST stops the raster and the detector in the same way, and the panel
restarts at the first input frame after BIST. During BIST the frequency word
is ``rate_m``, and I and the trim are kept and used again after it.

The write side takes its clear from its own copies of the disable, the jam,
the loss of lock and BIST. In a cleared cycle ``slot_control`` drops the W1
word, releases the line records and disarms its writes, and ``write_skid``
is flushed. The realigner stops in the cleared cycles of a disable, a jam and
BIST, so it drops the W0 word of those cycles, keeps no held word from them
and sends no tail word. It runs on through the clear of a loss of lock,
because that clear comes in the cycle after the measurement, which is the W0
cycle of the first frame start that the restart may take. The W0 word of
that cycle reaches W1 after the clear, as slot word 0 of the restart frame's
crop line 0, or it is held for that slot word when ``crop_x`` is not a
multiple of four. The cycles are given below for a jam in cycle j, a
measurement that loses lock in cycle m and BIST whose ``bist_active`` falls
at edge b.

============  ===================  ===================  ==================================
Cause         Write side cleared   Realigner stopped    Earliest W0 cycle of the restart
                                                        frame start
============  ===================  ===================  ==================================
Disable       While disabled       While disabled       As for the jam of the apply that
                                                        enables the panel
Jam           Cycle j              Cycle j              j + 2
Loss of lock  Cycle m + 1          No                   m + 1
BIST          Up to cycle b - 1    Up to cycle b - 1    b + 2, the first transfer after
                                                        BIST
============  ===================  ===================  ==================================

``rate_recovery`` sees a jam and BIST through registers of its own, one
cycle after the write side. ``frame_open`` is therefore low in the first
cycle after their clear, and in the second too, because a frame start in the
first is not taken. A word that the realigner sent in the cleared cycle, or
completed in the next from a word held in it, would be dropped, so stopping
the realigner there loses nothing that the restart can use. After a loss of
lock, the realigner can still send a tail word or a joined word of the frame
of the loss. It is dropped, because ``slot_control`` arms only at the start
of input line ``crop_y`` of a frame admitted by ``frame_open``, and the
interface ends every crop at least one input line before its frame.

5.6 Full-rate panels
--------------------

At full rate (M at 2^24 - 1 when the error is measured) a panel cannot
speed up, so its ``h_total`` must not exceed the input line period T. When
such a panel is
late, it ends the raster line that started late min(e, ``catch_up``) pixel
periods early, cutting that much horizontal blanking. ``catch_up`` must not exceed
``h_total`` - max(``h_active_start`` + ``crop_width``, ``h_sync_end``), so that
no active pixel or sync period is cut. A cut line can end on its last active
pixel, so a cut of all the blanking after the active window is made in full.
With ``h_total`` = T and an input 100 ppm fast, the virus panel falls behind
by 0.22 cycles a line and is caught up one cycle at a time.

6. Register port and crossings
==============================

6.1 Register file
-----------------

``ahb_regs`` is an AHB-Lite slave with 32-bit registers and word accesses
only. Other sizes, unaligned addresses and unmapped addresses get a two-cycle
ERROR response. ``HRDATA``, ``HREADYOUT`` and ``HRESP`` come from registers.
A transfer is accepted at an HCLK edge where ``HSEL``, ``HTRANS[1]`` and the
``HREADY`` input are all 1, and the register index, the write flags and the
response decode load only at such an edge. ``HREADYOUT`` is not part of the
acceptance, because another slave can hold ``HREADY`` low while this block's
``HREADYOUT`` is 1, and a transfer taken then would be taken a second time
when ``HREADY`` rises. In this block's own wait states ``HREADY`` is 0, so an
IDLE that the master turns into a transfer there is taken at the next edge.
A write takes no wait state and lands in the register file at the end of its
data phase. A read takes one wait state. Its address phase registers only
the register index, beside the cheap decode that picks its response, and in
the wait state the read multiplexer selects the word from that index, so
``HRDATA`` loads at the end of the wait state and ``HREADYOUT`` rises with it.
``HADDR`` arrives 5.0 ns into the 10 ns cycle, which leaves too little time
for the decode and the 48-way multiplexer of the register file across the
port's placement region, and the wait state gives them a whole cycle.

The wait state comes after the data phase of every earlier transfer, so a
read right behind a write to the same register finds the written value in the
register file, and a read of APPLY right behind an APPLY write finds the
apply in flight, because ``config_cdc`` sets its landing flag at the edge
that ends the APPLY data phase (section 6.2). Neither needs a forward path.

``HRESETn`` may fall at any time and rises on an HCLK edge. The response
registers (``HRDATA``, ``HREADYOUT``, ``HRESP`` and the read index) reset on
it at once, so a read in its wait state as it falls ends at once with
``HRDATA`` at 0. The write flag and the APPLY data phase flag take
``HRESETn`` as data in the edge that accepts the transfer, and a transfer
in the first cycle after the release is therefore served. The register file
has no asynchronous reset. A ``sync_cell`` samples ``HRESETn`` on HCLK
(``bus_running``), and the register file clears at every edge at which that
sample is low. The clear outlasts the release by two edges, and a write that
lands at such an edge goes over the cleared register. The map is in the
Pilotfish-SPL interface, section 6.

6.2 Apply handshake
-------------------

Registers are written on HCLK and reach the core only through an apply.
``config_cdc`` holds two copies of the panel registers on HCLK, which take
turns as the held copy, frozen while it is handed over, and the waiting copy,
which takes every new apply. The handover runs in the steps below.

====  ===================================================  =========================================
Step  HCLK side                                            Core side
====  ===================================================  =========================================
1     The edge that ends the APPLY data phase copies the
      register file into the waiting copy
2     At the next edge, when no handover runs and no
      APPLY data phase ends there, the two copies swap
      roles, the valid bit is set and the request level
      rises
3                                                          Sees the request through a ``sync_cell``,
                                                           loads the held copy and its valid bit into
                                                           the shadow registers at one edge, raises
                                                           the acknowledge and ``core_active``
4     Sees the acknowledge through a ``sync_cell`` and
      lowers the request
5                                                          Sees the request low, lowers the
                                                           acknowledge
6     Sees the acknowledge low. The handover is idle,
      and a waiting apply continues at step 2
====  ===================================================  =========================================

The core loads the held copy as qualified data, because the copy has been
stable for at least two core cycles when the synchronized request rises. An
apply written while a handover runs overwrites the waiting copy, and a later
one replaces it again, so the core receives the values of the last apply
written and never a mixture. A capture always writes the copy that waits
before the edge, and step 2 never runs at an edge with a capture. When the
data phase of a further APPLY write ends at the edge where step 2 would run,
that capture replaces the waiting copy and step 2 follows one edge later, so
APPLY writes in consecutive cycles hand over the last of them once. An APPLY
whose data phase ends in the HCLK cycle in which the handover becomes idle
goes straight to the held copy at step 2.

With no handover running, an apply reaches the core and the handshake
becomes idle within the times below, counted from the HCLK edge that ends
the APPLY data phase. Each crossing counts the four edges of section 6.5,
and the last one three, because the idle state is formed without a further
register.

==============================================================  ==========  ========
Step                                                            Edges       Time
==============================================================  ==========  ========
Step 2, the swap and the request                                1 HCLK      10.0 ns
Request through the core's ``sync_cell``, shadow load           4 clk_core  33.9 ns
Acknowledge to HCLK, request lowered                            4 HCLK      40.0 ns
Request low to the core, acknowledge lowered                    4 clk_core  33.9 ns
Acknowledge low seen on HCLK, handover idle                     3 HCLK      30.0 ns
Total                                                                       147.8 ns
==============================================================  ==========  ========

The shadow holds the apply 43.9 ns after the edge, and each panel takes it
from there as described below. The total is 14.8 HCLK cycles, so a read of
APPLY accepted 15 HCLK cycles or more after that edge returns bits 1 and 0
at 0 unless another apply was written since.

The data phase flag of an APPLY write has no reset, so ``HRESETn`` never
moves the enable of the 636 copy flip-flops within a cycle. When ``HRESETn``
cuts the data phase, the capture still takes place at the edge that would
have ended it. The landing flag samples ``HRESETn`` at that edge and stays
0, so that copy is never handed over, and a waiting apply that it overwrote
is lost with it, as the interface states. Keeping the waiting apply instead
would put ``HRESETn`` into the copy enable. The register file changes only
at HCLK edges, and its clear follows the fall by two edges at least, so the
capture takes the register file whole. A fall at the edge itself reaches
the landing flag on one side of the edge, and the apply then lands whole or
not at all. The claim is proved with every flip-flop taking the fall on
either side of the edge (``make -C formal reset-split``).

APPLY reads back the handover state in the read's wait state, formed as in
the table below.

===  ======================================================================
Bit  Formed from
===  ======================================================================
0    The landing flag, or the waiting flag of a copy that no cut write has
     overwritten, or the valid bit with the request or the synchronized
     acknowledge
1    The first two terms of bit 0 in a cycle at whose end step 2 does not run
2    The valid bit
===  ======================================================================

In the cycle after the shadow load, each panel compares the shadow with its
active copy. An apply that enables the panel is loaded in that cycle, with a
jam, and one that disables it is loaded in that cycle without one. For a panel
that stays enabled the result of the compare is registered, and the active
copy is loaded in the next cycle, with a jam, when the apply changes its crop,
``line_offset``, ``phase`` or vertical timing. Other changes are loaded at the
panel's next input frame start, the W0 cycle of an accepted word with
``in_sof``. Such a panel is not loaded in its compare cycle, and a frame start
in that cycle is served in the next one. The last lane and the words per line of a crop are registers loaded at the
same edge as the active copy. The sums for the last word, last lane and end
row are formed from the held copy and registered at the shadow load, beside
the shadow. The input port makes its crop compares one cycle ahead (section
3.1), with the bounds that will hold after the next edge: the crop's top
row, first word, last word and end row. These four bounds are registers of
their own, loaded one cycle before the edge at which the active copy loads,
from the held copy in a shadow load cycle and from the shadow and the staged
sums otherwise. Their enable is the load decision of the next cycle,
formed from the values that the shadow, its flags and the active enable
take at the edge. The compares therefore read only registers, which are
placed beside the input port, while the shadow and the active copies are
placed with the panels. A load at a frame start never changes the crop,
because a crop change is loaded at once, in the compare cycle or the one
after it. The bounds therefore follow those immediate loads alone, and the
W0 frame start does not reach the crop compares.
An apply that enables a panel also clears its counters.

6.3 Configuration levels
------------------------

A panel's configuration is held at five levels, each of 212 bits a panel. Its
shadow comes with 28 bits of staged crop sums and its active copy with 62 bits
of crop bounds derived from it, as listed below.

==================  ========  ===========  ===========================================================
Level               Clock     Flip-flops   Loaded
==================  ========  ===========  ===========================================================
Register file       HCLK      636          By AHB writes. Cleared at the edges where ``bus_running`` is 0
Waiting copy        HCLK      636          At the end of each APPLY data phase. No reset
Held copy           HCLK      636          Swaps with the waiting copy at step 2. No reset
Core shadow         clk_core  636          At step 3. No reset, and not read before its first load
Active copies       clk_core  3 x 212      From the shadow as in 6.2. Cleared by ``rst_core_n``
Staged crop sums    clk_core  3 x 28       At step 3, from the held copy. No reset
Crop bounds         clk_core  3 x 62       A cycle ahead of the active copy. Reset to the values of a zero configuration
Total                         3,450
==================  ========  ===========  ===========================================================

6.4 Resets of one domain
------------------------

The handover state on HCLK has no asynchronous reset. It comprises the
request level, the waiting flag, the valid bit and the copy select. Both
reset pins are sampled on HCLK by ``sync_cell`` instances without a reset,
``HRESETn`` in ``bus_running`` and ``rst_core_n`` in ``core_released``, so
that each reaches the handover two edges after it is sampled and both with
the same delay. The state is cleared synchronously at an edge at which both
samples are low and were low at the edge before. Resets that do not overlap
give at most one edge at which both samples are low, and then only when
one falls within a sample's setup window of the other's release, so they
never clear the handover. The valid bit and the copy select clear at the
same edge, from registers alone, so a clear cut short cannot point a valid
bit at the other copy. An apply captured at a clear edge keeps its select,
because its capture took the copy that the select leaves waiting. Such an
edge can come two edges after the release of ``HRESETn`` at the latest,
and an APPLY whose data phase ends there is handed over normally.

The AHB response registers reset on ``HRESETn`` at once, and the RW register
file clears at HCLK edges while ``bus_running`` is low (section 6.1).
``rst_core_n`` clears the core side, including its acknowledge, and asserts
``core_running``, the HCLK view that the status copy uses, at once. A reset
of one domain can therefore neither start an apply nor lose one that was
written, with the exception of 6.2 for an APPLY write cut by ``HRESETn``.

``HRESETn`` may be asserted asynchronously at any time. No flip-flop whose
value the waiting copy or the landing flag takes at an edge has a reset on
``HRESETn``. The write flag, the APPLY data phase flag, the landing flag and
the first stage of ``bus_running`` each take ``HRESETn`` as data in one
flip-flop, so a fall at an edge gives each of them one answer for all that
it enables. The copy therefore takes the register file whole at every
edge, and an apply lands whole or not at all (section 6.2).

==================  ======================================  ======================================  ===============
Event               HCLK side                               Core side                               Handover
==================  ======================================  ======================================  ===============
``HRESETn`` alone   AHB logic and RW registers reset. An    Keeps its configuration, runs on and    Kept
                    apply in flight completes, and a        continues the handshake
                    waiting one follows it
``rst_core_n``      Serves. Sees ``core_active`` low and,   Configuration and acknowledge           Kept
alone               when no handover runs, raises the       cleared. After release it loads the
                    request again without swapping copies   held copy. A copy that is not valid
                                                            leaves every panel disabled
Both together       All reset                               All reset, and the reload finds no      Cleared
                                                            valid copy
==================  ======================================  ======================================  ===============

After ``rst_core_n`` alone, ``in_ready`` rises within 8 core cycles of the
release without waiting for the reload, and a panel stays disabled until the
reload lands, which then jams it. When both resets are asserted, they count
as asserted together only under the overlap rule of 6.5. The clear comes at
most two HCLK edges (20 ns) after the last edge at which both pins are
sampled low, which is no later than the release of ``rst_core_n``. The
released core samples the request at its third ``clk_core`` edge after the
release at the earliest (16.9 ns) and loads the held copy at the fifth
(33.9 ns), so a reload that starts before the clear loads the valid bit at
0 and leaves every panel disabled.

``core_active`` falls with ``rst_core_n``, and once its ``sync_cell`` shows
it on HCLK, after at most three edges, the reload raises the request at the
fourth. APPLY[0] then shows the reload of a valid held copy until the
handshake is idle again, which the steps below bound from the release of
``rst_core_n``.

==============================================================  ==========  ========
Step                                                            Edges       Time
==============================================================  ==========  ========
``reset_sync`` releases the core                                3 clk_core  25.4 ns
Request through the core's ``sync_cell``, shadow load and       3 clk_core  25.4 ns
acknowledge
Acknowledge to HCLK, request lowered                            4 HCLK      40.0 ns
Request low to the core, acknowledge lowered                    4 clk_core  33.9 ns
Acknowledge low seen on HCLK, handover idle                     3 HCLK      30.0 ns
Total                                                                       154.7 ns
==============================================================  ==========  ========

The total is 15.5 HCLK cycles, inside the 17 that the interface gives.

6.5 Minimum reset length
------------------------

Each reset is asserted asynchronously, so the flops that reset on it clear
at once. A level that crosses through a ``sync_cell`` is acted on within
four edges of the receiving clock: one at which the first stage may go
metastable, the two stages, and the edge of the register that decides. A
reset pin sampled by a ``sync_cell`` needs a low sample at one edge after
the one at which it may go metastable. The cases are listed below.

====================================  ===================================================  ==================
Case                                  What must happen before the reset ends               Time
====================================  ===================================================  ==================
Both resets clear the handover        Both pins are sampled low at two edges in a row,     3 x 10 = 30 ns
                                      after one edge at which a sample may go
                                      metastable. The clear follows two edges later
``HRESETn`` alone                     ``HRESETn`` is sampled low at the edge before the    2 x 10 = 20 ns
                                      one it is released after, so that the register
                                      file is clear for a transfer in the first cycle
                                      after the release
``rst_core_n`` alone                  Nothing in the HCLK domain. ``reset_sync`` releases  One flop's minimum
                                      the core two edges after the pin rises               pulse
====================================  ===================================================  ==================

Each reset is specified at the longer of 40 ns and four periods of each
running clock, which is at least one HCLK period more than the longest
case. The minimum holds at least four rising edges of each running clock,
so every level that a reset drives through a ``sync_cell`` is acted on
while it lasts. At the rated clocks of 100 MHz HCLK and 118 MHz
``clk_core`` it is 40 ns. The chip must meet the lengths below.

===========================  =======================================================  ====================================
Reset                        Minimum                                                  Clock running throughout
===========================  =======================================================  ====================================
``rst_core_n`` alone         Low for 40 ns and four periods of each running clock     ``clk_core``
``HRESETn`` alone            Low for 40 ns and four periods of each running clock     HCLK
Both together                Overlap of 40 ns and four periods of each running clock  HCLK and ``clk_core``
===========================  =======================================================  ====================================

Two resets that overlap by less than this, or without HCLK running, do not
count as asserted together. A shorter overlap acts either as both together
or as each alone, and APPLY[2] shows which, because the handover clears at
one edge or not at all. At power-up a clock may start after the resets
fall, and the overlap is then counted from its start. HCLK must therefore
start while both resets are low and run for at least 40 ns and four periods
of each running clock before either rises. Without the samples of
section 6.4 inside the overlap, the valid bit, the copy select, the request
level and the register file keep their power-up values, and an apply can
then hand unknown settings to the core or never complete. The four-state
check starts HCLK 300 ns into the reset and releases both resets 40 ns
later, which leaves four rising edges inside the overlap.

6.6 Status path
---------------

``status_cdc`` carries a snapshot of the status words with a two-phase
toggle handshake. The core takes a snapshot and toggles its request whenever
the acknowledge that it sees through a ``sync_cell`` equals its request. The
HCLK side sees the request through a ``sync_cell`` and, when it differs from
its acknowledge, copies the snapshot into the RO registers and sets the
acknowledge to match. A round thus takes two crossings, where a four-phase
handshake would take four. The HCLK copy is not reset by ``HRESETn``, so
the RO registers go on reflecting the core, and it is cleared while
``core_running`` is low. ``bist_enable`` enters ``clk_core`` through a
``sync_cell``.

The interface bounds the status path with port events. It counts from the
``clk_core`` edge of a change to the HCLK edge that accepts a read, and a
read accepted 160 ns (16 HCLK periods) or more after the change must return
it. A read takes its value in its wait state, the cycle after the edge that
accepts it (section 6.1), so it returns the new value when the copy has loaded
at that edge or before. A status change can just miss a snapshot, so in the
worst case it waits for the round in flight and crosses in the next one. Each
crossing is acted on at the fourth edge of the receiving clock after its
toggle (section 6.5).

For an overrun the change is the count, and its port event is the input
transfer of the refused word. A word transferred at edge t is refused in
cycle t + 1 (section 3.1), the refusal is registered at edge t + 2 and the
count loads at edge t + 3 (section 4.2, rule 1). The worst case from edge t
to the HCLK edge H at which the copy loads the new count is built up in the
table below.

=============================================================  ==========  ========
Step                                                           Edges       Time
=============================================================  ==========  ========
Input transfer to the refusal                                  1 clk_core  8.5 ns
Refusal registered, then the count                             2 clk_core  16.9 ns
Request of the snapshot that missed the count, to the copy     4 HCLK      40.0 ns
Acknowledge, to the next snapshot, which holds the count       4 clk_core  33.9 ns
Request of that snapshot, to the copy (edge H)                 4 HCLK      40.0 ns
Total                                                                      139.3 ns
=============================================================  ==========  ========

The total is 13.9 HCLK cycles, so every read accepted at edge H or later
returns the count, and the 160 ns of the interface leave 20.7 ns. The
value reaches ``HRDATA`` one edge after the read is accepted, and the
master sees it one edge later still. A change of any other status word
begins at the third row and takes 113.9 ns (11.4 HCLK cycles) from its own
``clk_core`` edge. In simulation a first stage never goes metastable, so each
crossing is acted on at the third edge after its toggle, and the copy loads
an overrun within 110.8 ns (11.1 HCLK cycles) of edge t. The testbench
therefore cannot reach the late edges of the worst case. It reads ERRORS
back to back around each refusal, one read accepted every two HCLK cycles,
and fails when a read accepted 160 ns or more after the input transfer
returns the old count.

The copy clears at the first HCLK edge after ``rst_core_n`` falls, because
``core_running`` falls with it. After the release, the first snapshot is
taken once ``reset_sync`` has released the core (3 clk_core edges) and the
acknowledge has crossed back at its reset value (3 clk_core edges), and it
reaches the copy 4 HCLK edges later. That makes 90.8 ns, inside the 100 ns
that the interface gives.

7. Test
=======

7.1 Scan
--------

Full scan uses eight chains of balanced length on ``scan_in[7:0]`` and
``scan_out[7:0]``, stitched in placement order after global placement. In the
RTL ``scan_out`` is tied low. A lockup latch is placed where a chain passes
from one clock to the other, because the two trees are built separately. No
chain ends on a synchronizer's first stage, so that a node that can go
metastable drives only its second stage and the next scan input, and not a
route to a port.

Each clock gate is a ``clock_gate`` whose test enable is ``scan_enable``, so
the gated flops shift. Gates sit on all panel paths, at the panel enable,
at each FIFO row, at each skid entry and at each capture register group.
``test_mode`` bypasses the ``reset_sync`` of ``rst_core_n``, and the pin
controls the core reset during scan.

In shift and in capture both clock ports are driven from one 25 MHz tester
clock. The shift constraints time the two clocks together with ``test_mode``
at 1 and ``scan_enable`` free, so the shift paths, the capture paths, the
core reset from its pin and the ``scan_enable`` tree to every scan flop and
clock gate are all timed at that rate, with the skew between the two trees.
A capture that pulses one clock port alone is covered as well, because a
path between the domains then ends or starts at a register that holds still.
``test_mode`` is held by case analysis in every mode. It changes only while
``rst_core_n`` is low, when both inputs of the reset bypass are low.

7.2 Memory BIST
---------------

``mbist`` runs March C- on all twelve macros in parallel through their BIST
ports while the synchronized ``bist_enable`` is high, holding ``in_ready`` and
the panel valids low. The macro allows no access in the cycle before or after
``A_BIST_EN`` changes, so ``line_slot`` stops functional accesses one cycle
before BIST takes the macros. The address, data bit, expected bit and
controls are registered once in each slot, at the stage of the functional
input registers, so only a few lines run along the channels. Each slot
compares its capture register with the delayed expected bit and keeps a
sticky fail bit per macro, which is updated four edges after ``mbist``
presents a read. March C- takes ten operations per word, and one pass over
512 words takes 5,120 cycles. ``mbist`` waits 8 cycles after its last read
before it raises ``bist_done``, so ``bist_fail`` is then valid.

8. Floorplan and clocking
=========================

8.1 Band stack
--------------

The data flows from west to east, with one horizontal band per panel. A band
holds slot 2p as a row at the bottom with its pins facing up, a channel, and
slot 2p + 1 as a row at the top with its pins facing down. In
each row the 512x64 macro (784.48 x 191.34 um) is at the west end and the
512x32 (416.64 x 191.34 um) at the east end, so a row is 1,201.12 um wide and
the bits of the two slots face each other across the channel. The core height
is the stack below, from the south edge.

===================================  =====  ===========  ==========
Item                                 Count  Height (um)  Total (um)
===================================  =====  ===========  ==========
South strip (register port, BIST)    1      about 150    150
Macro rows                           6      191.34       1,148.04
Channels                             3      120          360
Gaps between bands (back to back)    2      30           60
Stack                                                    1,718.04
===================================  =====  ===========  ==========

Macro halos and the core margin are added to this height in the floorplan.

8.2 Outline
-----------

The core is a rectangle 1.2 to 1.4 times as wide as high, at 52% utilization
measured at global placement of the frozen RTL with scan flops, before the
clock tree and repair, as macro area plus cell area over core area. The twelve
macros take 6 x 1,201.12 x 191.34 um = 1.379 mm2. With the height H of the
stack, the width for a cell area A follows.

::

    W = (1.379 mm2 + A) / (0.52 * H)

At H = 1.718 mm the aspect ratio W/H stays within 1.2 to 1.4 for a cell area
of 0.46 to 0.77 mm2. Outside that range the channel heights and the south
strip change, not the bands. The table below gives the width over the
planning range of the cell area, together with the width left for the two
columns beside the rows.

===================  ==========  =========  =============  ============
Cell area (mm2)      Core (mm2)  W (um)     Aspect ratio   Columns (um)
===================  ==========  =========  =============  ============
0.46                 3.54        2,058      1.20           857
0.55                 3.71        2,159      1.26           958
0.65                 3.90        2,271      1.32           1,070
0.70                 4.00        2,327      1.35           1,126
0.77                 4.13        2,405      1.40           1,204
===================  ==========  =========  =============  ============

The first synthesis (section 9) gave about 1.00 mm2 of cells at FIFO_DEPTH
32, and scan replacement adds 0.18 mm2. At 1.18 mm2 the stack height alone
would give an aspect ratio of about 1.67, so the channels and the south strip
grow, to a height of about 1.88 mm at an aspect ratio of 1.4. The outline
that joins the limits at RTL freeze is set from the measured figures below,
not from the planning range or this estimate. They are entered from the
first global placement of the frozen RTL and its run record.

=========================  ====================================================
Figure                     Value
=========================  ====================================================
Cell area, frozen RTL      Measured at the first global placement
Core width W               From the measured cell area by the formula above
Aspect ratio W/H           From the measured cell area by the formula above
=========================  ====================================================

8.3 Columns and channels
------------------------

``input_port``, the realigners and the skid buffers fill the west column of
about 450 um. The panels' requesters, FIFOs, rasters, rate recoveries and
output registers fill the east column of about 600 um, each at its band's
height. The macros block Metal1 to Metal4, so no signal crosses a row
vertically.

The global placer is left to find this arrangement, except for the register
port, which is fenced in the south strip at the middle of the south edge
until global placement ends. Fences for the columns and channels were tried
and gave longer wires, as the run record on routing shows. Because no signal
can cross a row, a net whose loads lie in more than one channel, or in a
channel and the south strip, is fed through the columns before global
routing: the loads of each channel hang on a buffer at the channel's nearer
mouth, and the mouths hang on buffers in their column.

A channel holds the macro input registers, the capture registers, the
arbiters and the slot select. Write data, read data and controls run along it
on Metal3 and Metal5: 96 wires of write data, 96 of read data, 9 of address
and the controls and BIST lines. The placed design puts more through each
mouth than these. With equal channels of 149 um, 682 and 631 nets entered
channel 0 from the west and east columns, 543 and 614 channel 1, and 206 and
293 channel 2, and global routing found about 3.76 tracks per micrometre of
channel height (28 to 33 in each 7.2 um routing cell). Channel 0 overflowed,
and its nets detoured through the south strip across band 0's bottom row.
The channels therefore differ, within the outline of the frozen RTL:

===========================  ===========  ======================  ==========
Part                         Height (um)  Mouth nets (at 149 um)  Tracks
===========================  ===========  ======================  ==========
South strip                  118          --                      --
Channel 0                    190          682 and 631             714
Channel 1                    175          543 and 614             658
Channel 2                    150          206 and 293             564
===========================  ===========  ======================  ==========

Channel 2 keeps its height for its cells, about 0.12 mm2, at the placement
density of 0.60. The register port fence, 0.08 mm2 of cells at 55%, fits in
the lower south strip.

8.4 Clock tree
--------------

The clock enters at the middle of the south edge. A trunk runs along the south
strip to the west and east columns, up each column beside the macro rows, and
into each channel from both ends. Each column, channel half and south strip
half has a tap at the middle of its registers and clock gates. The trees below
the taps are built by the flow's own script with eight loads to a buffer, the
Liberty fanout limit. The ungated registers of a tap hang behind one root, and
each clock gate is fed from its tap directly or through one feeder buffer, with
one buffer beside the gate and one level of leaf buffers below it. The taps
of band 0 and the south strip, which the trunk reaches first, are fed through
further trunk buffers and wire, and delay buffers then bring each group of
registers to the latest group's latency. That target is never set below the
latest macro branch plus the lead given below, because a macro branch can
only be delayed. HCLK has
a trunk of the same kind, with leaf trees from the tree builder, and its taps
are brought to clk_core's latency, because in ``shift`` both clock ports carry
the tester clock and the configuration copy on HCLK is captured by its shadow
on clk_core. The macros' clock pins
(``A_CLK`` and ``A_BIST_CLK``) hang on a separate branch, taken above the leaf
level. The branch is designed to arrive 0.8 to 1.0 ns before the channel
registers at the slow corner and at least 0.35 ns before them at the fast
corner. This lead is the design aim of the branch, derived from the checks
below, and not a limit of its own.

=========================  ======  ================================================  ===================
Check                      Corner  Figures                                           Effect of the lead
=========================  ======  ================================================  ===================
Macro input hold           Slow    Hold up to 1.05 ns, register clock-to-output      Needs 0.8 ns
                                   0.35 ns, hold uncertainty 0.05 ns
Macro input hold           Fast    Hold 0.41 ns, clock-to-output 0.12 ns             Needs 0.35 ns
Read capture setup         Slow    Clock-to-output 6.42 to 6.73 ns plus 5%,          Wire budget rises
                                   uncertainty 0.25 ns, setup 0.32 to 0.36 ns        from 0.9 to 1.7 ns
Macro input setup          Slow    Setup near zero or negative                       Slack above 5 ns
Capture hold               Fast    Macro clock-to-output at least 2.3 ns             Not at risk
=========================  ======  ================================================  ===================

The macro's hold time rises with the slew at its clock pin, to 1.11 ns on
``A_DIN`` at 0.19 ns of clock slew. The branch therefore keeps that slew at or
below about 0.2 ns at the slow corner. The upper end of 1.0 ns bounds the
branch's variation, and no delay cells are needed on the 720 macro input
pins. Capture registers sit within 50 um of their pins.

What the branch must achieve is stated at the macro pins. In the sign-off
timing of the routed layout, with the extracted parasitics of each corner
and the constraints of each mode (``func``, ``shift`` and ``bist``), every
macro pin must keep the margins below at the slow and the fast corner. The
pins are grouped by the clock pin that the macro's Liberty relates them to:
``A_BIST_*`` with ``A_BIST_CLK``, every other pin with ``A_CLK``. A load is
judged at the driver of each net on those pins, which is the macro itself
for ``A_DOUT``.

======================  ==============================  ======================
Check at a macro pin    Margin                          Limit
======================  ==============================  ======================
Setup slack             At least 0.05 ns                0
Hold slack              At least 0.05 ns                0
Slew                    At least 0.05 ns under          Liberty pin limit
                        its limit                       (0.595 ns on inputs)
                                                        or 0.75 ns, the lower
Load                    At least 5 fF under its limit   64 fF on ``A_DOUT``,
                                                        the driver's limit on
                                                        inputs
======================  ==============================  ======================

The load margin is about the share of the macro output's 64 fF limit that
0.05 ns takes of the inputs' 0.595 ns slew limit. ``scripts/clock_report.tcl``
measures these in a separate session for each corner and mode and prints
each clock pin's lead beside its worst slacks. A lead outside the aim is
only a finding where one of the slacks misses its margin.

8.5 Power grid and drop budget
------------------------------

Signals route on Metal2 to Metal5. The grid uses Metal1 rails, TopMetal1
straps running north to south and TopMetal2 straps running east to west, with
TopMetal2 straps along the north and south edges that carry the six supply
pins of each net, three on each edge. Over each macro, Metal5 straps cross its
Metal4 supply pins and join TopMetal1. No Metal5 strap runs in a channel,
where its tracks carry signals. Via1 to Via4 are 20 ohm a cut, so each stack
down to Metal1 uses cut arrays. TopMetal2 lines wider than 5 um keep 5 um from
their neighbours over runs of more than 50 um.

The limit is 24 mV at 1.25 times virus power, which is 19.2 mV at the power
that sign-off measures. It is shared out along the current path as below.

=======================================  ==========
Part                                     Drop (mV)
=======================================  ==========
TopMetal2 edge straps                    3
TopMetal1 down to the middle band        6
Via stacks and Metal1 rails              6
Metal5 macro straps                      3
Margin                                   1.2
Total at measured power                  19.2
=======================================  ==========

The planning figure is 110 mW in the virus window, about 60 mW of it in the
macros while three slots are written and three read. At 1.2 V that is 92 mA a
net, so the path from the pins to the farthest load may have about 0.21 ohm.
The middle band's macros are farthest from the pins, and the clustered capture
registers and clock buffers in its channel are the next hot spot.

9. Size
=======

FIFO_DEPTH is the sizing parameter, from 16 to 48 in steps of four, and is set
to the value that brings the cell count nearest the planned 32,000. The first
synthesis of the full design, at FIFO_DEPTH 32 with the ABC area script, gave
the figures below against the plan.

=======================================  ===============================  ==============
Figure                                   First synthesis                  Plan
=======================================  ===============================  ==============
Cells, ABC buffers excluded              57,260 (1,002,461 um2)           about 32,000
Cells, ABC buffers and tie cells         47,480 (931,482 um2)
excluded
Flip-flops                               12,379                           about 8,300
Scan replacement                         Adds 179,684 um2
=======================================  ===============================  ==============

The flip-flops went to the parts below.

=======================================  ==========  ==========================================
Part                                     Flip-flops  Derivation
=======================================  ==========  ==========================================
Configuration levels (section 6.3)       3,180       5 levels x 3 panels x 212 bits
Skid buffer entries                      1,590       3 x 5 entries x 106 bits (96 data,
                                                     9 address, 1 slot select)
Pixel FIFO rows                          2,304       3 x 32 pixels x 24 bits
Rate recoveries                          1,272       3 x 424
Status crossing (``status_cdc``)         530
BIST controller (``mbist``)              50
All other units                          3,453       By difference
Total                                    12,379
=======================================  ==========  ==========================================

The plan gave 1,450 flip-flops to the core shadow, the register file, the AHB
pipeline and the crossings together, while the five configuration levels and
the status crossing take 3,710. The skid buffers take 1,590 against 960, and
the rate recoveries alone take 1,272, where the plan gave 950 to them together
with the requesters, rasters and output registers. The FIFOs match the plan.

At FIFO_DEPTH 16 the FIFO rows lose 1,152 flip-flops with their read
multiplexers. FIFO_DEPTH is set to 16, the accepted depth nearest 32,000
cells. It still sustains a full-rate panel with 6 pixels of margin and limits
a read burst to 4 cycles (section 4.3). The planned size of about 32,000
cells is corrected to the figure below, and no logic is removed or added to
approach it.

The table below gives the synthesized cells of the same RTL at both depths,
without ABC buffers and tie cells (run record of the first synthesis). The
57,260 cells of the trial placement at depth 32 include about 9,780 tie
cells that the flow adds to flops without a reset.

==========  ===============================  ===============================
FIFO_DEPTH  Cells without buffers or ties     Flip-flops
==========  ===============================  ===============================
32          48,508                           12,584
16          46,291                           11,423
==========  ===============================  ===============================
