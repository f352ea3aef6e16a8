.. ============================================================================
.. integration.rst   notes for placing the splitter on the chip
.. ============================================================================

=================================
Pilotfish-SPL integration notes
=================================

Pilotfish-SPL is delivered as one hard block, ``pilotfish_spl``, in IHP
SG13G2. It takes the link layer's decoded stream on its west edge, drives the
cluster, center and passenger panels and their synthesizers' frequency words
on its east edge, and has its AHB-Lite register port, clocks and test pins on
its south edge. Its ports and registers are specified in the Pilotfish-SPL
interface, and its structure and budgets in the Pilotfish-SPL specification.

1. Clocks and resets
====================

The block has two clocks and one reset for each. The clocks are asynchronous
to each other in functional use and in BIST.

================  ===========================  ===================  ==============================================
Port              Source                       Rate or length       Requirement
================  ===========================  ===================  ==============================================
``clk_core``      Chip core clock              118 MHz (8.474 ns)   Drives the data path, panels and BIST
``HCLK``          AHB-Lite fabric clock        100 MHz (10.0 ns)    Any phase and frequency relation to
                                                                    ``clk_core``
``rst_core_n``    Chip reset controller        At least 40 ns low   Asserted asynchronously, released inside
                                                                    through a two-stage synchronizer.
                                                                    ``clk_core`` runs while it is low
``HRESETn``       AHB-Lite reset               At least 40 ns low   Asserted asynchronously, released on an HCLK
                                                                    edge, timed as an HCLK input. HCLK runs
                                                                    while it is low
================  ===========================  ===================  ==============================================

Either reset may be asserted alone. While ``rst_core_n`` is low, ``in_ready``
and every ``panelP_valid`` are low and the register port keeps serving. After
it, the core reloads the last applied configuration by itself. While
``HRESETn`` is low alone, the core keeps its configuration and the panels run
on, and an apply written before it completes. An APPLY write whose data phase
``HRESETn`` cuts has no effect, and a waiting apply is lost with it.

At power-up both resets must be low together for at least 40 ns while both
clocks run. The block's held configuration copy has no reset and is cleared
only at ``HCLK`` edges inside that overlap. A clock that starts after the
resets fall counts only from its start, so ``HCLK`` must start while both
resets are low, and the reset controller must hold both low for at least
40 ns after ``HCLK`` starts. A chip that starts ``HCLK`` after releasing a
reset leaves the copy and its handover in an unknown state, and the first
apply may then never complete.

The frequency word of panel P sets its synthesizer to 118 MHz times
M/(2^24 - 1), where M is ``panelP_freq_word``. The synthesizer must load a new
word in the cycle in which ``panelP_freq_update`` is high. The panel outputs
are registered on ``clk_core``. The serializer takes one pixel in each
``clk_core`` cycle in which ``panelP_valid`` is high and moves it into its
synthesizer's clock domain, which runs at the same average rate.

2. Port timing
==============

The port paths are budgeted as below, from the clock at the block's port
registers. The external delay is the part of the period that the chip side
may use.

==================  =================================  ==========  ==============  ========  =====================
Interface           Ports                              Modes       External delay  Period    Left inside
==================  =================================  ==========  ==============  ========  =====================
Input stream        ``in_data``, ``in_valid``,         func, bist  5.5 ns input    8.474 ns  2.7 ns less setup
                    ``in_sol``, ``in_sof``
Input ready         ``in_ready``                       func, bist  5.5 ns output   8.474 ns  2.7 ns
Panels              ``panelP_*``                       func, bist  3.8 ns output   8.474 ns  4.4 ns
Register port       ``H*``                             func, bist  5.0 ns in, out  10.0 ns   4.7 ns
Test and BIST       ``scan_*``, ``test_mode``,         func, bist  50% of period
                    ``bist_*``
All ports           All                                shift       10 ns in, out   40 ns
==================  =================================  ==========  ==============  ========  =====================

The input, ready and panel registers sit at their pins, and ``HRDATA``,
``HREADYOUT`` and ``HRESP`` come from registers. The constraints assume a
``sg13g2_buf_4`` driving each input, a ``sg13g2_buf_8`` driving each clock
port and 10 fF on each output. The Liberty model carries the block's clock
insertion delay from its clock ports, so chip-level timing should use the
model once it exists.

3. Edges and pin order
======================

The pins lie on the edges below. The north edge carries only supply pins.

=====  ===========================  ============================================================
Edge   Interface                    Order
=====  ===========================  ============================================================
West   Input stream (100 pins)      From south to north ``in_data[0]`` to ``in_data[47]``,
                                    ``in_valid``, ``in_sol``, ``in_sof``, ``in_ready``, then
                                    ``in_data[48]`` to ``in_data[95]``. The controls lie at the
                                    height of band 1.
East   Panels (55 pins each)        Panel 0 at the south beside band 0, panel 1 in the middle,
                                    panel 2 at the north. Within a group from south to north
                                    ``panelP_data[0]`` to ``[23]``, ``panelP_valid``,
                                    ``panelP_de``, ``panelP_hsync``, ``panelP_vsync``,
                                    ``panelP_freq_word[0]`` to ``[23]``, ``panelP_freq_update``.
South  Clocks, resets, register     ``clk_core`` and ``HCLK`` at the middle, where the clock
       port, test (111 pins)        trunk starts. Test and BIST pins and ``rst_core_n`` to the
                                    west of them, ``HRESETn`` and the AHB-Lite pins to the east.
=====  ===========================  ============================================================

The link layer should sit beside the west edge and the panel serializers
beside the east edge, because the input and panel budgets above leave no
room for long routes inside the block.

4. Supply and IR drop
=====================

The block has one supply net and one ground net, with the pins below.

=======  =====  =========  =============================
Net      Pins   Layer      Edges
=======  =====  =========  =============================
``VDD``  6      TopMetal2  Three north, three south
``VSS``  6      TopMetal2  Three north, three south
=======  =====  =========  =============================

The block's grid uses TopMetal1 and TopMetal2 over its whole area, so no chip
strap may cross it, and the chip grid joins it only at these pins. All twelve
pins must be connected, because the drop figures assume current from both
edges.

The drop limit of 24 mV per rail at 1.25 times power-virus power is the
block's own share. It is measured from ideal sources at the block's pins. At
chip level the drop of the chip grid up to these pins adds to it, so the chip
must budget its grid separately within what is left of the chip's total.
The measured power and drop are in the block's IR report.

5. Test
=======

The block has the test modes below.

=========  ===============  =============  ===============  ===================================================
Mode       ``scan_enable``  ``test_mode``  ``bist_enable``  Clocks
=========  ===============  =============  ===============  ===================================================
func       0                0              0                ``clk_core`` 118 MHz and ``HCLK`` 100 MHz
shift      1                1              0                Both ports from one 25 MHz tester clock
capture    0                1              0                One clock port pulsed in each capture cycle
bist       0                0              1                ``clk_core`` at 118 MHz, ``HCLK`` running
=========  ===============  =============  ===============  ===================================================

Full scan uses eight chains of balanced length, from ``scan_in[k]`` to
``scan_out[k]``. They are stitched after placement, and their order is read
from the final netlist. A lockup latch sits where a chain passes from one
clock domain to the other. ``test_mode`` lets the ``rst_core_n`` pin control
the core reset directly, and both reset pins must be held high during shift.

In a capture cycle the tester must pulse only one of the two clock ports. The
two clock trees are built separately and no mode times the skew between them,
so a capture that pulsed both could make a path between the domains race and
fail a good chip. Patterns that capture in the ``clk_core`` domain and in the
``HCLK`` domain are therefore applied in separate capture cycles, and the
scan procedure states this rule. It needs no change in the block.

Memory BIST runs March C- on all twelve macros at once. It is used as follows.

1. Hold ``scan_enable`` and ``test_mode`` at 0 and both resets high.
2. Raise ``bist_enable``. It is synchronized inside and may change at any
   time.
3. Wait for ``bist_done``. One pass takes 5,120 core cycles (ten operations
   on each of 512 words) plus a few cycles of synchronization and drain.
4. Read ``bist_fail``. The BIST register (offset 0x00C) gives a fail bit for
   each macro and keeps the result of the last test.
5. Lower ``bist_enable``. ``bist_done`` and ``bist_fail`` return to 0.

``in_ready`` and the panel valids are low while BIST runs. The line store's
contents are lost, and each panel restarts its slots at the next input frame.

6. Hand-off views
=================

The views below are built by the repository's Makefile from one sign-off
run.

===============  =================================================================
View             Content
===============  =================================================================
GDS              Layout of the block
LEF              Abstract with outline, pins and blockages
Liberty          Timing model at the slow (1.08 V, 125 C) and fast (1.32 V) corners
Netlist          Final gate-level netlist with scan chains
SPEF             Extracted parasitics for each corner
SDC              One set for each mode: ``func``, ``shift`` and ``bist``
Register map     Pilotfish-SPL interface, section 6
Virus vector     Activity of the sustained workload run (``test=virus``)
IR report        Static drop on each rail at 1.25 times virus power
===============  =================================================================

7. Programming a panel
======================

All registers are 32-bit words and must be written with word accesses. Panel
P's registers start at 0x100 + 0x40 x P. A panel is brought up by the
sequence below.

====  =======================================  ========================================================
Step  Access                                   Purpose
====  =======================================  ========================================================
1     Both resets low together, 40 ns or more  Clears the held configuration copy (``HCLK`` running)
2     Read ID (0x000)                          Expect 0x50534C31
3     Write CROP_X, CROP_Y, CROP_SIZE          Crop window of the input
4     Write H_TIMING, H_SYNC, V_TIMING,        Raster of the panel
      V_SYNC
5     Write RATE, TRIM                         Nominal M, loop gains and full-rate catch-up
6     Write LOCK                               ``line_offset`` and ``phase`` inside the legal window
7     Write CONTROL with bit 0 set             Enable
8     Write APPLY with bit 0 set               Hand the configuration to the core
9     Read APPLY until bits 0 and 1 are 0      The apply has landed and none is waiting
10    Read LOCK_STATUS until bit 0 is 1        Jammed at the next input frame and locked
====  =======================================  ========================================================

The nominal M is ``rate_m`` = round(f x (2^24 - 1) / 118 MHz) for a pixel
clock f, so that ``h_total`` pixel periods match one input line period T in
core cycles. A full-rate panel uses 16,777,215 and needs ``h_total`` <= T.

TRIM holds the loop gains as left shifts, so the trim is e x 2^kp_shift +
I x 2^ki_shift, where e is the phase error in core cycles and I the sum of
the errors since the last jam. The settings below are recommended for an input
line of about 2,200 core cycles. Their poles lie near 0.966, so an error
decays with a time constant of about 29 lines (Pilotfish-SPL specification,
section 5.4).

==========  ==============  ============  ============
Rate        ``rate_m``      ``kp_shift``  ``ki_shift``
==========  ==============  ============  ============
Full        16,777,215      9             4
Half        8,388,608       8             4
==========  ==============  ============  ============

The gains scale with T/M, so ``kp_shift`` is lowered by one each time M
halves. A ``kp_shift`` of 11 or more makes the frequency word jitter by more
than 400 ppm at full rate.

``line_offset`` and ``phase`` must be set inside the legal window of the
Pilotfish-SPL specification, section 4.5. With D = ``line_offset`` x T +
``phase`` on a gapless input, the two conditions are the following.

::

    D >= j_last + 3 + tail
    D + P(h_active_start + crop_width - 1) <= 2T + j_first + 1

Here P(k) = ceil(k x (2^24 - 1) / M) is the longest time of k pixel periods
in core cycles, j_first = floor((``crop_x`` + min(``crop_width``, 4) - 1) / 4),
j_last = floor((``crop_x`` + ``crop_width`` - 1) / 4), and tail is 1 when
``crop_x`` mod 4 is not 0 and (``crop_x`` + ``crop_width`` - 1) mod 4 is at
least ``crop_x`` mod 4, otherwise 0. Gaps in the input move the lower edge up
by the idle cycles before the last crop word of a line. A setting near the
middle of the window leaves room for the phase error. For the power virus
(full rate, ``crop_x`` = 0, ``crop_width`` = 2,048, ``h_active_start`` = 100,
T = 2,200) the window of D is 514 to 2,254. ``line_offset`` = 0 with ``phase``
= 1,000 lies well inside it, while ``line_offset`` = 1 leaves only the phases
from 16 to 54.

Four more rules apply to the settings. They are listed below.

* ``phase`` must be at least 16.
* ``h_active_start`` must be at least 8.
* ``catch_up`` must not exceed ``h_total`` - max(``h_active_start`` +
  ``crop_width``, ``h_sync_end``).
* The crop must end at least one input line before the frame does, so
  ``crop_y`` + ``crop_height`` must be less than the frame's line count, or the
  frame must end with idle line periods.

A panel in use is changed by writing its registers and then APPLY. A change of
crop, ``line_offset``, ``phase`` or vertical timing jams the panel, and its
picture is lost for up to one frame. A disable takes effect at once. Other
changes take effect at the panel's next input frame start. An apply written
while one is in flight waits, and a later one replaces it, so the core always
receives the last values applied.
