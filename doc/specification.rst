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
with twelve single-port SRAMs and about 32,000 standard cells. The core runs
on ``clk_core`` at 118 MHz (8.474 ns), and the register port on ``HCLK`` at
100 MHz, asynchronous to it. The ports, the register map and the behaviour
seen at them are given in the Pilotfish-SPL interface.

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
that the pacer issues. Rate recovery compares each active line start with its
lock point, trims the pacer and sends the same rate word to the panel's
synthesizer.

2. Units
========

The block contains the units below. All of them except the register port
run on ``clk_core``.

======================  =====  ========  =====================================================
Unit                    Count  Clock     Function
======================  =====  ========  =====================================================
``input_port``          1      clk_core  Port registers (W0), input line and frame counters,
                                         crop window test of each panel, ready register
``crop_realign``        3      clk_core  Shifts the panel's crop so that its first pixel lands
                                         in lane 0 of slot word 0 (W1)
``write_skid``          3      clk_core  Presents the panel's words to the slot arbiter (W2),
                                         keeps those that lose, reports its fill to the ready
                                         register
``slot_control``        3      clk_core  Ownership of the panel's two slots, line tags,
                                         written-word pointer, write-behind check, overrun
``bank_arbiter``        6      clk_core  One per slot. Grants a read ahead of a write and
                                         decides in one cycle
``line_slot``           6      clk_core  One 512x64 and one 512x32 macro at one address, with
                                         macro input registers, capture registers and the BIST
                                         compare
``read_return``         3      clk_core  Selects the panel's read slot beside the pins and
                                         registers the word at the east end of the channel
``read_requester``      3      clk_core  Word addresses of the panel's line, requests reads
                                         while the FIFO has room
``pixel_fifo``          3      clk_core  FIFO_DEPTH pixels of 24 bits, written four at a time,
                                         read one at a time
``raster_gen``          3      clk_core  Horizontal and vertical counters, syncs, active window,
                                         output registers, line starts for the requester
``rate_recovery``       3      clk_core  M/N pacer, lock point, phase detector, trim and
                                         frequency word
``ahb_regs``            1      HCLK      AHB-Lite slave and register file
``config_cdc``          1      both      Held and waiting copies, valid bit, apply handshake,
                                         core shadow registers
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
at edge e holds its value in the cycle after e.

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

The arbiter grants in the cycle after edge t + 2, and the slot's written-word
pointer advances at edge t + 3. A read request for the word can therefore be
registered at edge t + 4 at the earliest, and it reads the array at edge
t + 6, after the write.

Slot word k holds crop pixels 4k to 4k + 3, which span two input words when
``crop_x`` is not a multiple of four. W1 loads one edge after the input word
that completes the slot word is in W0. The last slot word of a line is
released with the input word that carries the crop's last pixel, without
waiting for the next input word.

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

4. Line store
=============

4.1 Slots
---------

Panel p owns slots 2p and 2p + 1. A slot is one 512x64 and one 512x32 macro
at the same address, 512 words of four pixels. A crop is therefore at most
2,048 pixels wide. Crop line n of a frame, counted from ``crop_y``, is written to
slot 2p + (n mod 2) from word address 0 and is read from there for active
line n.

The slot state restarts at crop line 0 of each input frame, which always goes
to slot 2p. Line tags and overrun marks of the old frame are cleared, and a
fault does not carry into the next frame. A line of the old frame that is
still being read keeps its slot until its reads end, and the rules below treat
it as line n - 2 of the new one.

4.2 Ordering rules
------------------

``slot_control`` enforces two ordering rules and ``bank_arbiter`` one
priority rule.

1. Write-behind. A write of word a of line n may enter a slot while the panel
   still reads line n - 2 there only if word a of line n - 2 has been read. A
   write that would reach a word not yet read is not held. The rest of line n
   is dropped for that panel, the line is marked incomplete, one overrun is
   counted and the input is not stalled. A panel that has not started line
   n - 2 when line n arrives is in overrun in the same way. A disabled panel
   drops its writes and issues no reads, and so does a jammed panel until
   the next input frame starts (section 5.5), without counting overruns.
2. Read-after-write. A read of word a of line n is requested only after the
   write of word a has been granted, as seen on the written-word pointer. A
   pixel that the raster needs before it arrives, or that belongs to an
   incomplete line, is sent as zero with ``panelP_valid`` high. The panel
   counts an underflow, and ``pixel_fifo`` drops the late pixel when it
   arrives, so the raster stays in step. The FIFO is flushed at each raster
   line start.
3. Read wins. When a read and a write reach one bank in the same cycle, the
   read is granted and the write stays in ``write_skid``.

Only rule 3 ever lowers ``in_ready``. One panel's settings, drift, underflow
or overrun therefore cannot throttle the input.

4.3 Output FIFO depth
---------------------

``read_requester`` registers a request only while the FIFO has free room for
all words already in flight and the new one. The refill loop runs from the
pop that frees the room for a word to the first pop that can use that word.
It is seven edges long: one for the FIFO count, one for the request register
and five for the read of section 3.2. A full-rate panel pops six pixels in
that time, and they must already be in the FIFO or in flight on top of the
four pixels of room that the rule reserves for the new word. A full-rate
panel therefore needs at least 10 entries, or 11 with the spare repeater
stage in use.

At a raster line start the FIFO is flushed and the requester issues
FIFO_DEPTH/4 reads back to back. The first word is stored six edges after the
line start and can be popped one edge later. The first active pixel may
therefore come no earlier than seven cycles after h = 0. ``h_active_start`` must
therefore be at least 8, which spans at least 8 core cycles at any rate and
keeps one cycle for the spare stage.

The burst is also the longest stall that reads impose on a write, since reads
win. The table below gives the margins at the depths that the size budget
accepts.

==========  ==================  =======================  ==================
FIFO_DEPTH  Margin at full      Longest read stall on a  Flip-flops, three
            rate (pixels)       bank (cycles)            FIFOs
==========  ==================  =======================  ==================
16          6                   4                        1,152
32          22                  8                        2,304
48          38                  12                       3,456
==========  ==================  =======================  ==================

Because any depth from 16 to 48 sustains a full-rate panel, FIFO_DEPTH is
chosen for size (section 9). At 32 the FIFO rides through more than 20 cycles of
disturbance, and a write waits at most 8 cycles for its bank. In a legal
window (section 4.5) a panel's reads and writes never meet at one slot, so the
stall occurs only outside it.

4.4 Skid buffer depth
---------------------

Because ``in_ready`` comes straight from a register, all words that can still
be accepted after a skid buffer's head first loses must fit in the buffer. With
the decision taken from the grant of the current cycle, these are the words
held in the stages below when the head loses.

====================================  =====  ==========================================
Word                                  Count  Reason
====================================  =====  ==========================================
Skid head (W2)                        1      Not granted, stays
Realigned word (W1)                   1      Enters at the next edge
Port word (W0)                        1      Enters one edge later
Word accepted by the ready register   1      ``in_ready`` was already high for the next
                                             edge when the decision was taken
====================================  =====  ==========================================

Each skid buffer therefore holds four words, counting its head. ``in_ready`` is
loaded with 1 only while the buffer of each enabled panel would hold at most
one word after the current cycle. If the decision is taken from a registered fill
count instead, one more word arrives and the depth is five. During a bank
stall of s cycles on a gapless input, the input loses about s cycles, whatever
the depth.

4.5 Legal window of line_offset and phase
-----------------------------------------

The reads of active line n begin at the start (h = 0) of the raster line that
holds it and end with its last active pixel. A setting of ``line_offset`` and
``phase`` is legal when these reads fall after the last write of crop line n
and before the first write of crop line n + 2. A panel's reads and writes then
do not meet at a slot, so a gapless input keeps four pixels a cycle, with no
underflow and no overrun.

The window is derived for a gapless input with line period T core cycles.
Input line y starts at edge t(y), which transfers its ``in_sol`` word, and its
word j is transferred at edge t(y) + j. The symbols below are used.

::

    N        = 2^24 - 1
    P(k)     = ceil(k * N / M)                           cycles spanned by k pixel periods
    j_first  = floor((crop_x + min(crop_width, 4) - 1) / 4)  input word completing slot word 0
    j_last   = floor((crop_x + crop_width - 1) / 4)          input word with the last crop pixel
    D        = line_offset * T + phase                   lock delay from input line crop_y + n

Active line n starts at edge A = t(y) + D, where y = ``crop_y`` + n. Its
raster line starts no earlier than A - P(``h_active_start``), and its last
active pixel comes no later than A + P(``crop_width`` - 1).

The last word of crop line n is written into the array at edge
t(y) + j_last + 4 (section 3.1), which is also the first edge at which a read
of it can be registered. The raster line must not start before it.

::

    (A)  D >= P(h_active_start) + j_last + 4

The first word of crop line n + 2 arbitrates after edge t(y + 2) + j_first + 2.
The last active pixel of line n must come before it.

::

    (B)  D <= 2T + j_first + 1 - P(crop_width - 1)

The window is not empty when 2T >= P(``h_active_start``) +
P(``crop_width`` - 1) + (j_last - j_first) + 3. Both edges take the pacer at
its slowest rounding. They assume that the active line starts on its lock
point. A setting must therefore keep inside each edge by at least the largest phase
error that the lock runs record. Since ``phase`` is at least 0, with
``line_offset`` = 1 the lower edge of ``phase`` is max(0, (A) - T).

The first example is the power virus. All three panels run at full rate
(M = N, so P(k) = k) with ``crop_x`` = 0, ``crop_width`` = 2,048,
``h_total`` = 2,200 and ``h_active_start`` = 120, and the input line is
8,800 pixels (T = 2,200). Then j_first = 0 and j_last = 511.

::

    (A)  D >= 120 + 511 + 4            = 635
    (B)  D <= 4,400 + 0 + 1 - 2,047    = 2,354

The second example is a half-rate panel on the same input, with
M = 8,388,608 (2^23), ``h_total`` = 1,100, ``h_active_start`` = 60,
``crop_x`` = 1,030 and ``crop_width`` = 1,024. Here P(k) = 2k for these
lengths, j_first = 258 and j_last = 513.

::

    (A)  D >= 120 + 513 + 4            = 637
    (B)  D <= 4,400 + 258 + 1 - 2,046  = 2,613

The legal settings of the two examples are summarized below.

============  ============  ======================  ======================
Example       Window of D   ``phase`` at offset 0   ``phase`` at offset 1
============  ============  ======================  ======================
Virus         635 to 2,354  635 to 2,354            0 to 154
Half rate     637 to 2,613  637 to 2,613            0 to 413
============  ============  ======================  ======================

For an input with gaps, the same two conditions apply to the actual transfer
edges of the words concerned.

4.6 Settings outside the window
-------------------------------

The window is a sufficient condition, and its edges are a few cycles inside
the points where anything can be seen. Past either edge, the first effect to
appear is a bank conflict between a read of line n and a write of line n or
n + 2 at the same slot, which costs input cycles and brings the input below
four pixels a cycle. Underflow appears below the window only
when a read must wait for the write of the word that it needs, which is when
D < j_first + 10 (10 for the virus, 268 for the half-rate example). Overrun
appears above the window only when the writes of line n + 2, at one word a
cycle, catch up with the reads of line n, which needs D to exceed edge (B) by
more than j_last - j_first + 6 cycles. Between these points a setting shows
only as lost input cycles.

4.7 Frame wrap
--------------

Within a frame, the next write into the slot of crop line n is line n + 2.
After the last crop line h - 1 of a frame with an odd ``crop_height`` h, it is
crop line 0 of the next frame, because the slot state restarts there. That
write must still come at least two input line periods after the start of line
h - 1. With an odd ``crop_height``, the input must therefore carry at least
one line, or one line period without transfers, between the last crop line of
a frame and crop line 0 of the next. An even ``crop_height`` needs no such
gap.

5. Panel timing and rate recovery
=================================

5.1 Pacer
---------

Each cycle the pacer adds M to a residue modulo N and issues a pixel period
(``panelP_valid``) on each wrap. N is fixed at 2^24 - 1, so the 24-bit M alone
sets the rate, M/N of 118 MHz, in steps of 0.06 ppm. The M in use is the
nominal ``rate_m`` plus the trim, clamped to 0 .. 2^24 - 1. It is sent on
``panelP_freq_word`` with a one-cycle ``panelP_freq_update`` when it changes,
so the synthesizer and the pacer run at one rate. While a panel is disabled
its trim is held at zero and its word is ``rate_m``.

5.2 Raster
----------

``raster_gen`` counts pixel periods against ``h_total`` and ``v_total`` and
drives the syncs and ``panelP_de`` as the interface states. Its outputs are
registered and drive the ports. It signals the start of each raster line
(h = 0) to the requester in the cycle in which h = 0 appears at the port, and
it pops one FIFO pixel for each active pixel.

5.3 Lock point and phase detector
---------------------------------

The lock point of crop line n is ``phase`` cycles after the start of input
line ``crop_y`` + ``line_offset`` + n, where an input line starts at the W0
edge of its ``in_sol`` word. At each active line start the detector measures
the error e, the active line start minus the lock point of the same crop line
n, in core cycles, signed and saturated to 16 bits. It takes whichever of the
two events comes first and waits for the other one of the same n.

When the input line of a lock point never arrives, as for the last crop line
of a full-height crop with ``line_offset`` = 1, no measurement is made and the
trim is kept. The detector drops the pending line when the next ``in_sof``
arrives or the raster is jammed, and no loss of lock is counted.

5.4 Trim
--------

The trim is a proportional-integral step taken at each measurement. Both
shifts multiply.

::

    I     <- I + e * 2^ki_shift          (held while M is clamped)
    trim  <- I + e * 2^kp_shift
    M     <- clamp(rate_m + trim, 0, 2^24 - 1)

A positive e means the panel is late, and a larger M makes it faster. A change
of one cycle a line in the raster line period needs a change of about M/T in
M, which is 7,600 at full rate with T = 2,200. The proportional step moves the
phase by a fraction T * 2^kp_shift / M of the error at each line, about 0.13
at ``kp_shift`` = 10 and 0.54 at 12 in that case, and a proportional loop
alone is unstable once this fraction reaches 2. Right shifts could not reach a
useful gain, because one step of M moves the phase by only 1/7,600 of a cycle
a line.

5.5 Jam and loss of lock
------------------------

The raster is jammed when the panel is enabled, after an apply that changes
its crop, ``line_offset``, ``phase`` or vertical timing, and at the frame after
a loss of lock. It stops with its outputs at 0 and restarts at h = 0 of line
``v_active_start``, so that active line 0 starts on the lock point of crop
line 0 of the next input frame. The restart comes P(``h_active_start``) cycles
before that lock point, so that the reads of line 0 begin at h = 0 like those
of any other line. From the jam to the start of the next input frame the panel
drops its writes without counting overruns and issues no reads. Its slot state
restarts at that frame start, and crop line 0 is written as usual.

In a legal window the restart lies after the start of input line ``crop_y``.
It is timed by counting D - P(``h_active_start``) cycles from that line start,
taking T as the distance between the two latest input line starts when
``line_offset`` is 1. P(``h_active_start``) is measured when the configuration
is loaded, by running a copy of the pacer from a zero residue for
``h_active_start`` periods. The pacer's residue is cleared at the restart, so
the first active pixel falls on the lock point.

The panel is locked while the magnitude of e is at most a quarter line, which
is the number of core cycles that the previous raster line took, divided by
four. A larger error counts one loss of lock and jams the raster at the next
frame. The trim is kept through a jam, and the loop does not restart from
the nominal rate.

5.6 Full-rate panels
--------------------

At full rate (M clamped at 2^24 - 1) a panel cannot speed up, so its
``h_total`` must not exceed the input line period T. When such a panel is
late, it ends its next raster line min(e, ``catch_up``) pixel periods early,
cutting that much horizontal blanking. ``catch_up`` must not exceed
``h_total`` - max(``h_active_start`` + ``crop_width``, ``h_sync_end``), so that
no active pixel or sync period is cut. With ``h_total`` = T and an input
100 ppm fast, the virus panel falls behind by 0.22 cycles a line and is caught
up one cycle at a time.

6. Register port and crossings
==============================

6.1 Register file
-----------------

``ahb_regs`` is an AHB-Lite slave with 32-bit registers and word accesses
only. Other sizes, unaligned addresses and unmapped addresses get a two-cycle
ERROR response. ``HRDATA``, ``HREADYOUT`` and ``HRESP`` come from registers,
and a read in the cycle after a write to the same address is served from the
write data. ``HRESETn`` is used directly in the HCLK domain, because AHB
releases it on an HCLK edge. A transfer in the first cycle after it rises
is therefore served. The map is in the Pilotfish-SPL interface, section 6.

6.2 Apply handshake
-------------------

Registers are written on HCLK and reach the core only through an apply. A
write of 1 to APPLY[0] while no apply is in flight copies all panel registers
into the held copy in ``config_cdc``, sets its valid bit and raises the
request level. The held copy stays frozen until the handshake below has
ended, so later register writes cannot tear it.

=====  ====================================================  =========================================
Phase  HCLK side                                             Core side
=====  ====================================================  =========================================
1      Raises the request with the held copy stable
2                                                            Sees the request through a ``sync_cell``,
                                                             loads the held copy into its shadow
                                                             registers at one edge, raises the
                                                             acknowledge
3      Sees the acknowledge, lowers the request
4                                                            Sees the request low, lowers the
                                                             acknowledge
Idle   Sees the acknowledge low, starts a waiting apply
=====  ====================================================  =========================================

The core loads the held copy as qualified data, because the copy has been
stable for at least two core cycles when the synchronized request rises. Each
panel takes the new values at its next input frame start, or at once with a
jam when the apply enables it or changes its crop, ``line_offset``, ``phase``
or vertical timing. The core samples a rising request within three core
cycles.

6.3 Waiting copy
----------------

An apply written while one is in flight copies the register file into a
second, waiting copy and marks it. A later apply before the first ends
replaces the waiting copy. When the handshake reaches idle, the waiting copy
moves into the held copy and a new handshake starts. The core thus receives
the values of the last apply written, never a mixture. An apply written in the
HCLK cycle in which the handshake returns to idle goes straight to the held
copy. APPLY reads back the
request in flight (bit 0), the waiting mark (bit 1) and the valid bit
(bit 2).

6.4 Resets of one domain
------------------------

The HCLK side of the handover has no asynchronous reset. It comprises the
held and waiting copies, the valid bit, the request level, the waiting mark and
the synchronizer of the acknowledge, and it is cleared on HCLK only at an edge
where
``HRESETn`` and the HCLK-side copy of ``rst_core_n`` are both low. That copy
passes through a ``sync_cell`` that ``HRESETn`` does not reset, or
``HRESETn`` alone would clear the handover. ``rst_core_n`` clears the core
side, including its acknowledge. A reset of one domain can therefore neither
start an apply nor lose one.

==================  ===================================  ===================================  ==========================
Event               HCLK side                            Core side                            Held copy and valid bit
==================  ===================================  ===================================  ==========================
``HRESETn`` alone   RW registers 0, handover kept. An    Keeps its configuration, runs on     Kept
                    apply in flight completes and a      and continues the handshake
                    waiting one follows it
``rst_core_n``      Serves, request level kept           Configuration cleared, acknowledge   Kept
alone                                                    low. After release it raises a
                                                         reload level when the valid bit is
                                                         set, and loads the held copy
                                                         through the handshake
Both together       All reset, handover cleared          All reset, no reload                 Valid bit cleared
==================  ===================================  ===================================  ==========================

The HCLK side answers a reload level like an apply, without copying the
register file again. After ``rst_core_n`` alone, ``in_ready`` rises
within 8 core cycles of the release without waiting for the reload, and a
panel stays disabled until its reload lands, which then jams it.

At power-up both resets must be asserted together for the minimum length
below while HCLK runs, because the handover starts at random values.

6.5 Minimum reset length
------------------------

Each reset is asserted asynchronously, so the flops of its own domain clear at
once. A minimum length is needed only where the other domain must see the
reset through a ``sync_cell`` before it ends. The register behind a
``sync_cell`` responds to a level within three periods of its clock, whatever
the phase of the change, counting two stages and the responding register. The
cases are below.

====================================  ===================================================  ==================
Case                                  What must happen before the reset ends               Time
====================================  ===================================================  ==================
Both resets clear the handover        The HCLK side sees ``rst_core_n`` low and clears      3 x 10 = 30 ns
                                      the handover at an edge where ``HRESETn`` is still
                                      low
``HRESETn`` alone                     Nothing in the core. The handover is untouched        One flop's minimum
                                                                                            pulse
``rst_core_n`` alone                  Nothing in the HCLK domain. ``reset_sync`` releases   One flop's minimum
                                      the core two edges after the pin rises                pulse
====================================  ===================================================  ==================

Both resets are specified at 40 ns, which adds one HCLK period to the longest
case, and the two count as asserted together when they overlap by 40 ns while
HCLK runs. A pulse of 40 ns spans four HCLK periods and 4.7 ``clk_core``
periods, so logic that clears synchronously also sees at least four edges.

6.6 Status path
---------------

``status_cdc`` carries a snapshot of the status words with the same
four-phase handshake. The core loads a snapshot and raises its request once
the HCLK side's acknowledge has fallen, and the HCLK side copies the snapshot
into the RO registers when it sees the request. A change just after a snapshot waits for
the round in flight and the next one, which is three HCLK-side and two
core-side responses, 3 x 30 ns + 2 x 25.4 ns = 141 ns or 14.1 HCLK cycles.
With the registered ``HRDATA``, a change can be read within 16 HCLK cycles.
``bist_enable`` enters ``clk_core`` through a ``sync_cell``.

7. Test
=======

7.1 Scan
--------

Full scan uses eight chains of balanced length on ``scan_in[7:0]`` and
``scan_out[7:0]``, stitched in placement order after global placement. In the
RTL ``scan_out`` is tied low. A lockup latch is placed where a chain passes
from one clock to the other, because the two trees are built separately. No
chain ends on a synchronizer's first stage, so that a node that can go
metastable drives only its second stage and the next scan input, and not a route
to a port.

Each clock gate is a ``clock_gate`` whose test enable is ``scan_enable``, so
the gated flops shift. Gates sit on all panel paths, at the panel enable,
at each FIFO row, at each skid entry and at each capture register group.
``test_mode`` bypasses the ``reset_sync`` of ``rst_core_n``, and the pin
controls the core reset during scan.

In shift, both clock ports are driven from one 25 MHz tester clock and the
shift SDC times the two clocks together. In capture only one clock port is
pulsed in each capture cycle. A path between the domains is then launched or
captured by a register that holds still, so the skew between the two trees,
which no mode times, cannot fail a pattern.

7.2 Memory BIST
---------------

``mbist`` runs March C- on all twelve macros in parallel through their BIST
ports while the synchronized ``bist_enable`` is high, holding ``in_ready`` and
the panel valids low. Its address, data bit, expected bit and controls are
registered once in each slot, at the stage of the functional input registers.
Each slot compares its capture register with the delayed expected bit and
keeps a sticky fail bit per macro. Only a few lines therefore run along the
channels.
March C- takes ten operations per word, and one pass over 512 words takes
5,120 cycles. ``bist_done`` rises at least four cycles after the last read, so that
the last compare has landed, and ``bist_fail`` is then valid.

8. Floorplan and clocking
=========================

8.1 Band stack
--------------

The data flows from west to east, with one horizontal band per panel. A band
holds slot 2p as a row at the bottom with its pins facing up, a 120 um
channel, and slot 2p + 1 as a row at the top with its pins facing down. In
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

The outline that joins the limits at RTL freeze is set from the measured
figures below, not from the planning range above. They are entered from the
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

A channel holds the macro input registers, the capture registers, the
arbiters and the slot select. Write data, read data and controls run along it
on Metal3 and Metal5, about 230 wires: 96 of write data, 96 of read data, 9 of
address and the controls and BIST lines. At the 0.42 um pitch of both layers,
120 um gives 285 tracks a layer, of which about 400 of the 570 remain after
pin access and power.

8.4 Clock tree
--------------

The clock enters at the middle of the south edge. A trunk runs along the south
strip to the west and east columns, up each column, and into each channel from
both ends, so no leaf is more than about 650 um from a trunk. The tree builder
balances the register leaves among themselves. The macros' clock pins
(``A_CLK`` and ``A_BIST_CLK``) hang on a separate branch, taken above the leaf
level, which arrives 0.8 to 1.0 ns before the channel registers at the slow
corner and at least 0.35 ns before them at the fast corner. The lead is set by
the checks below.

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

9. Size estimate
================

FIFO_DEPTH is the sizing parameter, from 16 to 48 in steps of four. The first
synthesis of the full design sets it to the value that brings the cell count
nearest 32,000. Each step of four entries changes the three FIFOs by
3 x 4 x 24 = 288 flip-flops. The cell count at the chosen depth comes from that
run and is recorded in the run records. If the count stays below the plan with
FIFO_DEPTH at 48, the planned size is corrected rather than padded.
