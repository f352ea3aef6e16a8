.. ============================================================================
.. interface.rst   ports, protocols and register map
.. ============================================================================

=======================================
Pilotfish-SPL interface
=======================================

Pilotfish-SPL (level ``pilotfish_spl``) takes the decoded pixel stream of
the link layer, four RGB888 pixels a cycle, and drives three panels: the
cluster (panel 0), the center display (panel 1) and the passenger display
(panel 2). Each panel shows its own crop of the input, re-timed to its own
raster and locked to the input frame. This document gives what is seen at
the ports and registers, fully enough to verify the block from. The
internal structure is in the specification.

1. Ports
========

The block has the ports below. Every port is synchronous to the clock
named beside it. Widths are in bits.

=========================  =====  ===  ========  ===========================================
Port                       Width  Dir  Clock     Function
=========================  =====  ===  ========  ===========================================
``clk_core``               1      in   --        Core clock, 118 MHz (8.474 ns)
``rst_core_n``             1      in   async     Core reset, active low
``in_data``                96     in   clk_core  Four pixels, pixel k in bits 24k+23 to 24k
``in_valid``               1      in   clk_core  ``in_data`` and the flags are valid
``in_sol``                 1      in   clk_core  Word holds pixel 0 of a line
``in_sof``                 1      in   clk_core  Word holds pixel 0 of line 0 of a frame
``in_ready``               1      out  clk_core  The block accepts a word this cycle
``panelP_data``            24     out  clk_core  Pixel, RGB888, zero outside the active window
``panelP_valid``           1      out  clk_core  One pixel period of panel P starts
``panelP_de``              1      out  clk_core  Pixel lies in the active window
``panelP_hsync``           1      out  clk_core  Horizontal sync, active high
``panelP_vsync``           1      out  clk_core  Vertical sync, active high
``panelP_freq_word``       24     out  clk_core  Rate word M of the panel's synthesizer
``panelP_freq_update``     1      out  clk_core  ``panelP_freq_word`` has changed
``HCLK``                   1      in   --        Register port clock, 100 MHz, asynchronous
``HRESETn``                1      in   HCLK      Register port reset, active low
``HSEL`` ... ``HREADY``    --     in   HCLK      AHB-Lite slave inputs (``HADDR`` is 12 bits)
``HRDATA``                 32     out  HCLK      Read data
``HREADYOUT``              1      out  HCLK      Transfer done
``HRESP``                  1      out  HCLK      1 for ERROR
``scan_enable``            1      in   --        Scan shift, 0 in functional use
``test_mode``              1      in   --        Scan test, 0 in functional use
``scan_in``                8      in   --        Scan chain inputs
``scan_out``               8      out  --        Scan chain outputs
``bist_enable``            1      in   async     Run memory BIST
``bist_done``              1      out  clk_core  BIST has finished
``bist_fail``              1      out  clk_core  BIST found a fault
=========================  =====  ===  ========  ===========================================

P stands for 0, 1 or 2. ``scan_enable`` and ``test_mode`` must be 0 in
functional and BIST use. In the RTL, ``scan_out`` is tied low and
``scan_in`` is unused, because the chains are stitched after placement.

2. Input stream
===============

A word is transferred in each rising edge of ``clk_core`` at which
``in_valid`` and ``in_ready`` are both 1. The flags ``in_sol`` and ``in_sof``
are read only in a transfer. Lane k of a word (``in_data[24k+23:24k]``)
holds pixel 4j+k of its line, where j counts the transfers since the last
``in_sol``. A line may hold up to 16,384 pixels (4,096 words), and a frame
up to 4,095 lines. A transfer with ``in_sof`` must also have ``in_sol``. The
block counts lines from the last ``in_sof``. Words of a line beyond the
last crop are accepted and dropped.

``in_ready`` comes straight from a register. It is 0 while ``rst_core_n``
is 0 or BIST runs, and it falls only while a panel's write buffer holds a
word that a read kept back from its bank (section 5). An underflow never
lowers it, and an overrun can lower it only in such a cycle. In a sustained
stream with legal settings (section 5) no bank conflict occurs, so the
block accepts four pixels in every cycle.

3. Panel outputs
================

``panelP_valid`` is 1 in one cycle for each pixel period of panel P. The
other panel outputs change only in such a cycle and hold their value
between them, except the frequency word, and except that they all fall to
0 at once when the panel is disabled or jammed or BIST starts (section 4). The raster of a panel is a grid
of ``h_total`` by ``v_total`` pixel periods. With h and v counting from 0
at the raster's origin:

* ``panelP_de`` is 1 where ``h_active_start`` <= h < ``h_active_start`` +
  ``crop_width`` and ``v_active_start`` <= v < ``v_active_start`` +
  ``crop_height``.
* ``panelP_hsync`` is 1 where ``h_sync_start`` <= h < ``h_sync_end``, and
  ``panelP_vsync`` where ``v_sync_start`` <= v < ``v_sync_end``.
* In the active window, pixel i of active line n is input pixel
  (``crop_x`` + i) of input line (``crop_y`` + n) of the current input
  frame. Outside it, ``panelP_data`` is 0.

``v_total`` must equal the number of line periods in one input frame, idle
lines included, because the raster runs on by itself between restarts.
``crop_height`` must be at least 1, and ``v_active_start`` + ``crop_height``
must not exceed ``v_total``.

When a pixel of the active window is not available in time (it has not
arrived, or its line was dropped as an overrun), the panel sends 0 for it
with ``panelP_valid`` and ``panelP_de`` at 1, counts an underflow, and
sends the next pixel in its place. The raster never stalls.

A raster line in progress when a new ``h_total`` takes effect (section 6.3)
ends at that total, or right after the first pixel period that uses it when
h has already reached it.

A disabled panel holds ``panelP_valid``, ``panelP_data``, ``panelP_de``,
``panelP_hsync`` and ``panelP_vsync`` at 0.

4. Rate and lock
================

Each panel's pacer issues ``panelP_valid`` at a rate of exactly M / N of
the core clock, where N = 2^24 - 1 and M is the word on
``panelP_freq_word``. The same word drives the panel's fractional-N
synthesizer, so the synthesizer's output is 118 MHz times M / N. M is the
nominal ``rate_m`` plus a trim, clamped to 0 .. 2^24 - 1.
``panelP_freq_update`` is 1 for one cycle in the cycle in which a new word
first appears on ``panelP_freq_word``.

The lock point of crop line n is ``phase`` core cycles after the start of
input line ``crop_y`` + ``line_offset`` + n, where a line starts in the
transfer that carries its ``in_sol``. The raster line that holds active
line n starts with its pixel at h = 0 (v = ``v_active_start`` + n). The
panel is locked when that line start lies within a quarter of a raster
line of the lock point. Times are taken at the ports: the transfer's
rising edge, and the edge after which ``panelP_valid`` is 1 for the pixel
at h = 0. ``phase`` must be at least 16.

When a panel is enabled, and after every apply that changes any bit of
its crop, ``line_offset``, ``phase`` or vertical timing (V_TIMING and
V_SYNC), the raster is jammed: its outputs go idle (``panelP_valid`` at
0), and it restarts at h = 0, v =
``v_active_start`` exactly at the lock point of crop line 0 of the next
input frame. When input line ``crop_y`` + ``line_offset`` lies beyond the
last line of the frame before, the start of that line is taken one line
period after the start of the line before it, the line period being the
time between the last two line starts of the frame in progress, unless the line's
``in_sol`` is transferred at least 12 cycles before the lock point so
derived. A running panel derives the lock point of such a line in the same
way in every frame. No lock point is derived in the first input frame after
``rst_core_n``, because the frame before it is not counted, and a derived
lock point needs a line period of at most 16,711,680 core cycles
(2^24 - 2^16). After that, the trim only follows drift. At each start
of a raster line holding an active line whose lock point exists in the frame,
the phase error (line start minus lock point, in core cycles, positive
when the panel is late) is measured and a proportional-integral step sets
the trim. The line start and the lock point of one measurement belong to
one crop line of one input frame, even when the next frame starts between
them. A line start that a jam, a disable, BIST or a loss of lock keeps
from the ports is not measured, and neither is a lock point whose line
start has not reached the ports when the panel stops. Such events change
neither PHASE_ERROR nor the loss-of-lock count nor the trim. With e the
error and I the sum of the errors measured since the
jam, the trim is e * 2^``kp_shift`` + I * 2^``ki_shift``, saturated to the
range of a 24-bit signed number. e saturates at -32,767 and 32,767 cycles,
in PHASE_ERROR and in the trim. An error that would push M further past a clamp is not summed
into I, so I never winds up against the clamp. A line whose
input line never arrives, as after the last line of a frame, is not
measured and leaves the trim as it is. An error beyond a quarter line
counts a loss of lock and jams the raster again. A lock point whose line
start has not come when another lock point arrives also counts a loss of
lock. So do a line start and a lock point of one crop line but of
different input frames that come within a quarter line of each other, as
after an input frame whose ``in_sof`` was lost. PHASE_ERROR then holds the
error that the two would give as a pair. After a loss the raster restarts
in the first input frame whose ``in_sof`` is transferred at least one edge
after the event that declares the loss. While M is 0 the raster cannot
reach its next line start, so a lock point that waits for its line start
and every measurement, the one at the restart included, count a loss of
lock. A lock point that loses lock in this way is followed by a restart
only from an ``in_sof`` transferred two edges after it or later.
A jam or a loss of lock clears I and the trim. A disabled panel, and a
panel during BIST, sends ``rate_m`` as its frequency word. A disable or a
jam changes the word from the running word straight to the new
``rate_m``. The edges at which the word changes are given below, where it
changes at all.

=====================================  ==============================================================
Cause                                  Edge at which the new word appears
=====================================  ==============================================================
Disable, loss of lock                  The edge at which the panel outputs fall
Jam                                    One edge after the panel outputs fall
New ``rate_m`` taken at a frame start  The third edge after the ``in_sof`` transfer, or the fourth
                                       when the apply reaches the core in the cycle of that
                                       transfer. The word is the new ``rate_m`` plus the trim
Start of BIST                          Edge 6, counted as in section 9
End of BIST                            Edge 6, counting as edge 1 the first rising edge of
                                       ``clk_core`` at which ``bist_enable`` is 0. The word is
                                       ``rate_m`` plus the trim kept through BIST
=====================================  ==============================================================

Where the panel outputs are already 0, the edge at which they would fall
counts. Between a jam
and the restart, and during BIST, all panel outputs but the frequency
word are 0. Each
proportional-integral step changes ``panelP_freq_word`` once, from the
word of the step before to its new word, within half a raster line of the
line start, and the word holds between steps. A panel
at full rate (M at 2^24 - 1 when the error is measured) that is late
shortens its next horizontal blanking by the error, at most ``catch_up``
pixel periods.

5. Line store and shared resources
==================================

Each panel owns two line slots of 2,048 pixels and writes crop line n to
slot n mod 2 while it reads line n - 1 from the other. The outcomes where
requests meet are fixed as follows.

======================================  =============================================================
Requests that meet                      Outcome
======================================  =============================================================
Read and write at one slot in a cycle   The read wins. The write waits in the panel's write buffer.
                                        ``in_ready`` falls only while that buffer holds a word that
                                        a read kept back. No word is lost or reordered.
Write of line n at a word that line     The write is dropped with the rest of line n for that panel.
n - 2 has not yet read                  The line counts one overrun and its unread pixels underflow.
                                        The input is not stalled.
Read of a word not yet written          The read waits for the write. A pixel that is due before it
                                        arrives is sent as 0 and counts an underflow.
Read of a line dropped as an overrun    Its pixels are sent as 0 and count underflows.
Panel disabled                          Its writes are dropped and it issues no reads.
======================================  =============================================================

The reads of active line n begin at the start (h = 0) of the raster line
that holds it and end with its last active pixel. A setting of
``line_offset`` and ``phase`` is legal when, in every line, those reads
begin after the last write of crop line n and end before the first write
of crop line n + 2. The specification derives that window from
``crop_x``, ``crop_width``, the rate and the input line period. In a legal
setting no underflow, overrun or bank conflict occurs in steady state,
whatever the input's gaps. A setting outside the window shows up as
underflows or overruns, and can lower ``in_ready`` only through bank
conflicts.

The longest stall that reads impose on a bank is FIFO_DEPTH / 4 cycles.
A panel reads the slot word that holds pixels 4k to 4k + 3 of active line
n after the start of its raster line and before pixel 4k is due, and
issues no reads outside the raster lines of active lines. A write of line
n + 2 to that word is refused when the input transfer that completes the
word comes earlier than that read. A line refused at its first word holds
back nothing, so when line n was refused there, line n + 2 is checked in the
same way against the reads of the last earlier line whose first word the
slot accepted. In a line dropped in part, the words
before the refused one are shown, and every later pixel is sent as 0 and
counted as an underflow.
Outside the legal window, reads and writes of one slot can meet. At the
block's FIFO_DEPTH of 16, ``in_ready`` is then low for at most 5
consecutive cycles, whether the writes of one panel or of several meet
reads.

``h_active_start`` must be at least 8, so that the first word of a line
reaches the pixel FIFO before its first pixel is due.

A panel takes as its input frame the last one whose input line
``crop_y`` started at least 2 cycles before the raster line that holds
its active line 0, and shows that frame. A panel whose lag behind its
crop (``line_offset`` times the line period, plus ``phase``, plus the
phase error) reaches one input frame or more can therefore show pixels of
a later input frame without counting an error.

While a panel is jammed, its writes are dropped without counting overruns
until input line ``crop_y`` of the next input frame starts, and it issues no
reads until it restarts. Every crop line of that frame is then written, so a
crop line 0 whose input line ends before ``crop_x`` costs only its own
pixels, which are sent as 0 and counted as underflows. The slot state
restarts at the first crop line of each input frame, so the crop must end at
least one input line before the frame does (``crop_y`` + ``crop_height`` is
less than the frame's line count, or the frame ends with idle lines).

6. Register map
===============

The register port is an AHB-Lite slave with 32-bit registers. Addresses
are byte addresses within the 4 KB window that ``HSEL`` selects. Bits
not shown read 0 and ignore writes. Each register has one of the access
types below.

======  ========================================================================
Access  Behaviour
======  ========================================================================
RW      Read and write. A read returns the fields last written. Reset to 0 on
        ``HRESETn``
RO      Read only, and writes are ignored. The registers that reflect the core
        are described in section 6.3
CMD     A write of 1 to a bit starts an action, a write of 0 has none, and a
        read returns status. Not reset by ``HRESETn``
======  ========================================================================

6.1 Global registers
--------------------

The global registers lie at the start of the window.

=======  ==========  ======  =============================================================
Offset   Name        Access  Fields
=======  ==========  ======  =============================================================
0x000    ID          RO      [31:0] 0x50534C31
0x004    APPLY       CMD     Write: [0] 1 requests an apply. Read: [0] apply in flight,
                             [1] apply waiting, [2] held copy valid
0x008    STATUS      RO      [0] core active, [6:4] panel locked, [8] BIST done,
                             [9] BIST fail
0x00C    BIST        RO      [11:0] fail bit of each macro (2s for the 512x64 and
                             2s + 1 for the 512x32 of slot s), [16] done, [17] fail
=======  ==========  ======  =============================================================

STATUS[0] is 1 once the core has loaded the held copy since ``rst_core_n``,
valid or not.

6.2 Panel registers
-------------------

Panel P has the registers below at offset 0x100 + 0x40 * P. Times in the
horizontal direction count pixel periods, vertical ones count lines.

=======  ===========  ======  ============================================================
Offset   Name         Access  Fields
=======  ===========  ======  ============================================================
0x00     CONTROL      RW      [0] enable
0x04     CROP_X       RW      [13:0] ``crop_x``, first input pixel of the crop
0x08     CROP_Y       RW      [11:0] ``crop_y``, first input line of the crop
0x0C     CROP_SIZE    RW      [11:0] ``crop_width`` (1 to 2,048), [27:16] ``crop_height``
0x10     H_TIMING     RW      [13:0] ``h_total``, [29:16] ``h_active_start``
0x14     H_SYNC       RW      [13:0] ``h_sync_start``, [29:16] ``h_sync_end``
0x18     V_TIMING     RW      [11:0] ``v_total``, [27:16] ``v_active_start``
0x1C     V_SYNC       RW      [11:0] ``v_sync_start``, [27:16] ``v_sync_end``
0x20     LOCK         RW      [0] ``line_offset``, [31:16] ``phase`` (core cycles)
0x24     RATE         RW      [23:0] ``rate_m``, nominal M
0x28     TRIM         RW      [3:0] ``kp_shift``, [11:8] ``ki_shift``, [23:16] ``catch_up``
0x30     FREQ_WORD    RO      [23:0] M in use
0x34     PHASE_ERROR  RO      [15:0] last measured phase error, two's complement cycles
0x38     ERRORS       RO      [15:0] underflow count (pixels), [31:16] overrun count (lines)
0x3C     LOCK_STATUS  RO      [0] locked, [1] underflow seen, [15:8] loss-of-lock count
=======  ===========  ======  ============================================================

Every other address in the window is unmapped.

6.3 Applies and status
----------------------

Writes to RW registers take effect in the core only through an apply.
Writing 1 to APPLY[0] copies all panel registers into a held copy, which
stays frozen until the core has loaded it, and then hands it to the core.
A panel takes new values at its next input frame start, or at once when
it is disabled after the apply (whether or not it was enabled before), when
the apply enables it, or when the apply changes its crop, offset, phase or
vertical timing (V_TIMING and V_SYNC), which also jams it (section 4). An
apply written while one is in flight copies the registers at that moment
into a waiting copy, which follows the first when it completes. A further
apply replaces the waiting copy, so the core gets the values of the last
apply written, never a mixture. An apply written while APPLY[0] is 0 and
``rst_core_n`` has been high for 170 ns or more reaches the core within
44 ns of the HCLK edge that ends its data phase, after which each panel
takes it as above. A read of APPLY accepted 15 HCLK cycles (150 ns) or more
after that edge returns [1:0] at 0 unless a further apply was written in
the meantime.

New horizontal values (H_TIMING and H_SYNC) taken at a frame start are used
in every pixel period that ``panelP_valid`` shows at the fourth ``clk_core``
edge after the transfer of the ``in_sof`` word or later, and in none shown
at the second edge or earlier. The pixel period at the third edge uses the
new ``h_active_start``, ``h_sync_start`` and ``h_sync_end`` with the old
``h_total`` and the old end of the active window. When an apply reaches the
core in the cycle of that transfer, each of these edges comes one cycle
later.

The held copy, the waiting copy and the state of the handover survive
``HRESETn`` alone and are cleared only when both resets are asserted
together, so an apply that was written before ``HRESETn`` always completes.
An apply written in the HCLK cycle in which the previous one completes goes
straight to the held copy. After ``rst_core_n`` alone, the core reloads the
held copy by itself if it is valid, and otherwise stays with every panel
disabled.

A read of APPLY returns the handover state as it stands in the read's
wait state. Its bits are 1 under the conditions below.

===  ===============  ========================================================================
Bit  Name             Condition
===  ===============  ========================================================================
0    Apply in flight  From the cycle after the data phase of an APPLY write until the core
                      has loaded the last apply and the handshake is idle again, and while
                      the core reloads a valid held copy after ``rst_core_n``
1    Apply waiting    An apply has been written that cannot go to the held copy at the end
                      of the cycle, because the handover of an earlier apply still runs or
                      because the data phase of a further APPLY write ends at that edge
2    Held copy valid  An apply has gone to the held copy since both resets were last
                      asserted together
===  ===============  ========================================================================

A read right behind an APPLY write therefore returns [1:0] at 01 when no
handover runs, because the apply goes to the held copy at the end of that
wait state, and 11 while an earlier apply is still handed over. Bit 2 still
shows the state before the apply, so the read right behind the first apply
after both resets returns 001. APPLY writes in consecutive cycles reach the
held copy as one apply with the values of the last, and the read right
behind the last of them returns [1:0] at 01 when no handover ran before
them.

When ``rst_core_n`` falls with a valid held copy, APPLY[0] is 1 in every
read accepted at the fourth HCLK edge after the fall or later, for as long
as ``rst_core_n`` stays low. After it rises, APPLY[0] returns to 0 in reads
accepted 17 HCLK cycles (170 ns) or more later, unless an apply is written
in the meantime. With no valid held copy, as after power-up and after both
resets together, APPLY reads 0 until the first APPLY write.

The RO registers that reflect the core (STATUS, BIST, and FREQ_WORD,
PHASE_ERROR, ERRORS and LOCK_STATUS of each panel) are refreshed from it
continuously. A read accepted 16 HCLK periods (160 ns) or more after the
``clk_core`` edge of a change returns the new value, and an earlier read
may return the old one. For an overrun that edge is the input transfer of
the refused word, for an underflow the edge at which ``panelP_valid``
sends the pixel as 0, and for FREQ_WORD the edge at which the new word
appears on ``panelP_freq_word``. For PHASE_ERROR, LOCK_STATUS[0] and the
loss-of-lock count that edge is at most 1 cycle after the later of the line
start and the lock point at the ports (section 4). LOCK_STATUS[0] falls at
a disable and at the start of BIST at the edge at which the panel outputs
fall, and at a jam one edge later. It stays 0 until the restart, whose own
line start and lock point meet in one cycle. That measurement finds an
error of 0 and sets LOCK_STATUS[0] again, unless M is 0 or the next lock
point follows within 9 cycles. For a loss of lock found
while a lock point waits for its line start, it is at most 1 cycle after
the event that declares the loss (section 4), and PHASE_ERROR then holds the
cycles counted up to the loss.

While ``rst_core_n`` is low, these registers read 0 in every read accepted
at the first HCLK edge after its fall or later. After it rises they still
read 0 until the first snapshot of the released core arrives, which every
read accepted 10 HCLK cycles (100 ns) or more after the rise returns. The
counters saturate at their largest value and clear when the panel is
enabled by an apply and at ``rst_core_n``. LOCK_STATUS[1] is 1 when the
underflow count is not 0, so it is set by the first underflow and cleared
with the counters.

Each read returns the value that its register holds in its own wait state
(section 7), and the bound above applies to each read alone. Two registers
read in separate transfers can therefore reflect the core at different
times. When the first underflow comes less than 160 ns before a read of
LOCK_STATUS, a read of ERRORS just before it can return an underflow count
of 0 while LOCK_STATUS returns bit 1 at 1. A count other than 0 is never
followed by bit 1 at 0 unless the counters were cleared between the reads.

7. AHB-Lite behaviour
=====================

``HRDATA``, ``HREADYOUT`` and ``HRESP`` come straight from registers. A
word read of a mapped address takes exactly one wait state. The data phase
of each kind of transfer lasts the cycles below, with ``HREADYOUT`` and
``HRESP`` given for each of them in order.

=================================================  ======  =============  ==========
Transfer                                           Cycles  ``HREADYOUT``  ``HRESP``
=================================================  ======  =============  ==========
Word read of a mapped address                      2       0, 1           0, 0
Word write of a mapped address                     1       1              0
Unmapped, not a word, or not word aligned          2       0, 1           1, 1
IDLE or BUSY transfer, or ``HSEL`` at 0            1       1              0
=================================================  ======  =============  ==========

A transfer is accepted at a rising edge of HCLK at which ``HSEL``,
``HTRANS[1]`` and the ``HREADY`` input are all 1, and its address phase is
sampled at that edge alone. Another slave can hold ``HREADY`` low, and the
address phase presented meanwhile is then not taken. In this block's own
data phases the bus returns ``HREADYOUT`` on ``HREADY``, so no transfer is
accepted in a read's wait state or in the first cycle of an ERROR, and the
master may turn an IDLE into a transfer there, as AHB-Lite allows. A read
returns the value that the register holds in its wait state, and
``HRDATA`` is valid in the last cycle of its data phase. Back-to-back reads
therefore complete once every two cycles. A write takes effect at the end of
its data phase. The outcomes are given in the table below.

======================================================  =============================================
Access                                                  Outcome
======================================================  =============================================
Word read or write of a mapped address                  OKAY
Write of an RO register or an RO field                  OKAY, the write is ignored
Unmapped address, HSIZE other than word, or HADDR       ERROR, nothing written
with bits [1:0] not 0
IDLE or BUSY transfer, or HSEL at 0                     OKAY, no action
Read right behind a write to the same RW register       The value written, in the fields shown
Any transfer while ``HRESETn`` is 0                     Not accepted. HREADYOUT is 1, HRESP OKAY and
                                                        HRDATA 0
Read in its wait state as ``HRESETn`` falls             Ends at once with OKAY and HRDATA 0
Transfer in the first cycle after ``HRESETn`` rises     Served normally
Write of 0 to APPLY                                     OKAY, no action
Transfer while ``rst_core_n`` is 0                      Served normally. RO core fields read 0 (6.3)
======================================================  =============================================

8. Resets
=========

Each reset may be asserted asynchronously at any time and is released on its
own clock. ``rst_core_n`` is released inside the block through a two-stage
synchronizer on ``clk_core``. ``HRESETn`` must already be released on an
HCLK edge, as AHB requires. Each reset must be held low for at least 40 ns
and four periods of each running clock while its own clock runs, which
clears every handshake between the clocks. Both resets count as asserted
together when they overlap by at least 40 ns and four periods of each
running clock while both clocks run, as at power-up. When HCLK starts during
the reset, the overlap counts from its start. A shorter overlap acts either
as both together or as each alone, and APPLY[2] shows which. Resets that do
not overlap always act alone.

=====================  ==================================================================
Event                  Outcome
=====================  ==================================================================
``rst_core_n`` alone   ``in_ready``, every ``panelP_valid``, ``bist_done`` and
                       ``bist_fail`` are 0 while it is low. The register port keeps
                       serving. After release the core reloads the held copy when it is
                       valid, and ``in_ready`` rises within 8 core cycles.
``HRESETn`` alone      The RW registers return to 0 and no apply arises from the
                       reset. The core keeps its applied configuration and runs on. An
                       apply written before the reset completes, and a waiting one
                       follows it. An APPLY write whose data phase the reset cuts
                       (``HRESETn`` is low at the edge that would end it) has no
                       effect, and then a waiting apply is lost with it. When
                       ``HRESETn`` falls at that edge, the apply either lands whole
                       or has no effect.
Both together          Every register, the held copy and the core return to their reset
                       state. No panel is enabled until the next apply.
=====================  ==================================================================

9. Memory BIST
==============

While ``bist_enable`` is 1, the block runs March C- on all twelve macros
at the core clock, with ``in_ready`` and every ``panelP_valid`` at 0.
``bist_done`` rises when the test ends, and ``bist_fail`` is then 1 if any
macro failed. Counting as edge 1 the first rising edge of ``clk_core`` at
which ``bist_enable`` is 1, ``in_ready`` is 0 from edge 4 on, every
``panelP_valid`` from edge 5 on, and ``bist_done`` is 1 from edge 5,132 on.
These edges are exact in simulation. ``bist_enable`` enters through a
two-stage synchronizer, whose first stage can miss edge 1 on silicon, so
each event can then come one edge later.
When
``bist_enable`` is already 1 as ``rst_core_n`` is released, the test
starts anew. Counting the first rising edge after the release as edge 1,
``bist_done`` is then 1 from edge 5,134 on, and ``in_ready`` may be 1
after edges 3 to 5, before the test takes the port. Both hold until ``bist_enable`` falls and then return to 0.
The BIST register holds the result of the last test until the next test
starts or ``rst_core_n`` is asserted. A test clears it as it starts, at
edge 3 (edge 5 for a test that starts at the release of ``rst_core_n``),
so from then until ``bist_done`` rises the register reads 0, with the
refresh delay of section 6.3. STATUS[9:8] follow ``bist_done`` and
``bist_fail``. The line store's
contents are lost, and each panel restarts its slots at the next frame.
