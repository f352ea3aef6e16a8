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
``rst_core_n``    Chip reset controller        Low for at least     Asserted asynchronously, released inside
                                               40 ns and four       through a two-stage synchronizer.
                                               periods of each      ``clk_core`` runs while it is low
                                               running clock
``HRESETn``       AHB-Lite reset               Low for at least     Asserted asynchronously at any time,
                                               40 ns and four       released on an HCLK edge within the
                                               periods of each      register port's input timing (section 2).
                                               running clock        HCLK runs while it is low
================  ===========================  ===================  ==============================================

Each reset must be held low for at least the minimum length that the
Pilotfish-SPL specification, section 6.5, gives for it, and both count as
asserted together only when they overlap by the time given there. Either
reset may be asserted alone. While ``rst_core_n`` is low, ``in_ready``
and every ``panelP_valid`` are low and the register port keeps serving. After
it, the core reloads the last applied configuration by itself. While
``HRESETn`` is low alone, the core keeps its configuration and the panels run
on, and an apply written before it completes. An APPLY write whose data phase
``HRESETn`` cuts has no effect, and a waiting apply is lost with it. When
``HRESETn`` falls at the edge that ends the data phase, the apply lands whole
or has no effect. The block takes the fall of ``HRESETn`` into its register
file and apply logic only at ``HCLK`` edges, so its assertion needs no timing
(Pilotfish-SPL specification, section 6.4).

At power-up both resets must be low together for at least 40 ns and four
periods of each running clock while both clocks run. The block's held
configuration copy and its RW registers have no asynchronous reset and are
cleared only at ``HCLK`` edges during that overlap and up to two edges after
it. A clock that starts after the resets fall counts only from its start, so
``HCLK`` must start while both resets are low, and the reset controller must
hold both low for at least 40 ns and four periods of each running clock after
``HCLK`` starts. A chip that starts ``HCLK`` after releasing a reset leaves
the registers, the copy and its handover in an unknown state, and the first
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
``HREADYOUT`` and ``HRESP`` come from registers. A register read takes one
wait state (Pilotfish-SPL interface, section 7), so ``HADDR`` only reaches
the port's address registers within its budget. The constraints assume a
``sg13g2_buf_4`` driving each input, a ``sg13g2_buf_8`` driving each clock
port and 10 fF on each output. Each external delay counts from the mean clock
arrival at the block's registers, and the hand-off SDC names the register
whose clock pin stands for it (``-reference_pin``).

The Liberty models carry the clock insertion delay from the clock ports, so
chip-level timing uses the model with ideal clocks at the block's ports.
They are written without drivers and without derates, so the chip applies
its own drivers and its 5% OCV derate to the model's arcs as to any cell.
With that derate the model's clock-to-output matches the block's own STA,
but the setup and hold values at the inputs are not derated, and the model
is then optimistic at ``in_*`` and ``H*`` by up to the margins below. The
chip must add them to the model's setup and hold at those ports, or time
them against the budgets above, which sign-off covers with OCV. The margins
are the largest over every port of each group in run D3.

=========  ============================  ==============  ==============
Corner     Ports                         Setup margin    Hold margin
=========  ============================  ==============  ==============
Slow       ``in_*``                      0.21 ns         0.21 ns
Slow       ``H*``                        0.32 ns         0.14 ns
Fast       ``in_*``                      0.09 ns         0.09 ns
Fast       ``H*``                        0.13 ns         0.06 ns
=========  ============================  ==============  ==============

3. Edges and pin order
======================

The 370 signal pins lie on the edges below, on Metal2 (south) and Metal3
(west and east). The north edge carries only supply pins.

=====  ===========================  ============================================================
Edge   Interface                    Order
=====  ===========================  ============================================================
West   Input stream (100 pins)      From south to north ``in_data[0]`` to ``in_data[47]``,
                                    ``in_valid``, ``in_sol``, ``in_sof``, ``in_ready``, then
                                    ``in_data[48]`` to ``in_data[95]``. The controls lie at the
                                    height of band 1.
East   Panels (53 pins each)        Panel 0 at the south beside band 0, panel 1 in the middle,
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

In the whole sign-off run on run D3, the virus window drew 111.28 mW at the
typical corner (1.2 V), and the worst static drop was 3.74 mV on ``VDD`` and
3.48 mV on ``VSS`` (4.68 and 4.35 mV at 1.25 times the power). The current
through each pin, summed from the analysis's own resistor currents, is given
below. The three south pins carry 58% of each rail's current.

=====  =======  ===========  ============  ============  ====================
Edge   x (um)   ``VDD`` mA   ``VSS`` mA    Share         At 1.25 times, mA
=====  =======  ===========  ============  ============  ====================
North  459.0    12.95        12.75         14%           16.2, 15.9
North  1,316.2  13.47        14.10         15%           16.8, 17.6
North  2,173.4  12.52        11.74         13%           15.7, 14.7
South  459.0    18.05        18.43         20%           22.6, 23.0
South  1,316.2  16.60        17.06         18%           20.8, 21.3
South  2,173.4  19.14        18.66         20%           23.9, 23.3
=====  =======  ===========  ============  ============  ====================

Each rail carries 92.7 mA in all, which matches 111.28 mW at 1.2 V. A chip
supply must deliver up to 24 mA into each south pin at 1.25 times virus
power. The drop maps and the figures are in the hand-off's IR report.

5. Macros and layers
====================

The twelve SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (six) and
``RM_IHPSG13_1P_512x32_c2_bm_bist`` (six) of the kit, placed in three bands,
one for each panel, as the Pilotfish-SPL specification, section 8.1,
describes. The rows of each band face each other across its channel. The
table below gives the lower left corner of each macro in run D3.

====  ================  ==================  ===========  =============
Slot  512x64 at (um)    512x32 at (um)      Orientation  Panel
====  ================  ==================  ===========  =============
0     613.44, 147.42    1,407.84, 147.42    FS           0 (cluster)
1     613.44, 529.20    1,407.84, 529.20    N            0
2     613.44, 748.44    1,407.84, 748.44    FS           1 (center)
3     613.44, 1,115.10  1,407.84, 1,115.10  N            1
4     613.44, 1,334.34  1,407.84, 1,334.34  FS           2 (passenger)
5     613.44, 1,674.54  1,407.84, 1,674.54  N            2
====  ================  ==================  ===========  =============

Signals are routed on Metal1 to Metal5 and the grid uses TopMetal1 and
TopMetal2 over the whole block. The abstract therefore blocks every one of
the seven layers over the whole outline, and the chip may route over the
block on no layer. Chip wires reach the pins from outside the outline.

6. Test
=======

The block has the test modes below.

=========  ===============  =============  ===============  ===================================================
Mode       ``scan_enable``  ``test_mode``  ``bist_enable``  Clocks
=========  ===============  =============  ===============  ===================================================
func       0                0              0                ``clk_core`` 118 MHz and ``HCLK`` 100 MHz
shift      1                1              0                Both ports from one 25 MHz tester clock
capture    0                1              0                Both ports or one, pulsed by the tester clock
bist       0                0              1                ``clk_core`` at 118 MHz, ``HCLK`` running
=========  ===============  =============  ===============  ===================================================

Full scan uses eight chains of balanced length, from ``scan_in[k]`` to
``scan_out[k]``. They are stitched after placement, and their order is read
from the final netlist. A lockup latch sits where a chain passes from one
clock domain to the other. ``test_mode`` lets the ``rst_core_n`` pin control
the core reset directly, and both reset pins must be held high during shift.
In run D3 the chains hold 1,456 and 1,457 flops, each with one lockup latch.

The scan procedure is as follows.

1. With ``rst_core_n`` low, set ``test_mode`` to 1 and hold ``bist_enable``
   at 0, then raise ``rst_core_n`` and hold both reset pins high. No mode
   times a change of ``test_mode``, and while ``rst_core_n`` is low both
   inputs of the reset bypass are low, so the change cannot release the
   core reset early. ``test_mode`` stays at 1 until the test ends and
   returns to 0 only while ``rst_core_n`` is low again.
2. Shift with ``scan_enable`` at 1, both clock ports driven from one 25 MHz
   tester clock (40 ns period). The tester applies ``scan_in`` and samples
   ``scan_out`` within the budgets of the ``shift`` constraints, counted from
   the mean clock arrival at the registers as in section 2: inputs valid
   from 10 ns after the rising edge until the next rising edge, outputs
   valid at most 10 ns before that edge, with no hold time asked of the
   tester. A chain shifts one bit at each rising edge, so the first bit in
   appears at ``scan_out[k]`` after as many edges as the chain has flops.
3. Capture with ``scan_enable`` at 0. ``scan_enable`` is an input of the
   ``shift`` constraints with the budget of step 2, so it falls within
   10 ns after the last shift edge and rises within 10 ns after the capture
   edge. Each capture cycle pulses both clock ports from the tester clock,
   or only one of them while the other stays low, at the 25 MHz rate.
4. Return ``scan_enable`` to 1 and shift the next pattern in while the
   captured one shifts out.

Capture is not at speed. Its paths are those of ``func`` with the core reset
taken from the ``rst_core_n`` pin. Sign-off times them in its ``shift`` mode,
where ``scan_enable`` is free and both clocks run at 40 ns on common edges,
together with the shift paths and the ``scan_enable`` tree (Pilotfish-SPL
specification, section 7.1). No capture pattern has been simulated, since
the project has no pattern generator.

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

7. Hand-off views
=================

``make handoff`` builds the views below in ``build/handoff`` from the
routed database and the sign-off run that judged it. The target stops if
the database, GDS or mode constraints differ from those that the sign-off
run read, or if scan shift and memory BIST have not passed on that
netlist. ``MANIFEST`` names every file with its SHA-256, the commit, the
sign-off run, its verdict and the open items.

==========================  ===========================================================
File                        Content
==========================  ===========================================================
``pilotfish_spl.gds``       Layout of the block
``pilotfish_spl.lef``       Abstract with outline, pins on their edges, supply pins on
                            TopMetal2 and blockages on the seven layers in use
``pilotfish_spl_slow.lib``  Timing model at 1.08 V, 125 C, written in its own session
``pilotfish_spl_fast.lib``  Timing model at 1.32 V, -40 C, written in its own session
``pilotfish_spl.v``         Final netlist with scan chains and lockup latches
``pilotfish_spl.*.spef``    The sign-off run's parasitics at the slow and fast corners
``sdc/MODE.CORNER.sdc``     Constraints of ``func``, ``shift`` and ``bist``, with
                            each port budget resolved to its reference register
``register_map.json``       Register map, generated from the Pilotfish-SPL interface,
                            section 6
``virus/``                  The virus case (``virus.hex``), the switching activity
                            of its power window as the power check read it, and the
                            testbench log with the window's limits
``ir/``                     Drop report and voltages of each rail, drop maps and the
                            current of each supply pin
``tests/``                  Results of scan shift, BIST and the other own checks on
                            the final netlist, and the model's port timing check
==========================  ===========================================================

8. What the chip provides
=========================

The chip must provide the following.

* ``clk_core`` at 118 MHz and ``HCLK`` at 100 MHz, with ``HCLK`` running
  during the power-up reset (section 1).
* Both resets, asserted together at power-up for the length of the
  Pilotfish-SPL specification, section 6.5, and ``HRESETn`` released on an
  ``HCLK`` edge.
* The link layer beside the west edge and the panel serializers beside the
  east edge, within the external delays of section 2.
* Twelve supply connections on TopMetal2 at the pins of section 4, its own
  grid drop within what the chip's budget leaves after the block's share.
* No routing over the block, and no supply strap across it.
* ``scan_enable``, ``test_mode`` and ``bist_enable`` tied to 0 in functional
  use, and a tester access that follows the procedures of section 6.
* A fractional-N synthesizer for each panel that loads ``panelP_freq_word``
  when ``panelP_freq_update`` is high.

9. What was run
===============

Every figure of these notes comes from run D3, its whole sign-off run (SIGNOFF
OPEN) and the project's own checks on the same database. The design is not
signed off. Setup misses by 1.04 ns at the slow corner on 70 endpoints, among
them register port paths from ``HADDR`` to the ``HRDATA`` registers (0.66 ns),
hold in ``shift`` misses by up to 1.02 ns between the two clocks, and slew,
load, fanout and antenna misses stand open.

The following were run on the final netlist and layout: scan shift through
all eight chains, March C- on all twelve macros with a seeded macro fault
seen to fail, the four-state reset check, the abstract check against the GDS,
and the comparison of each timing model with the block's own STA.

The following were not run: capture patterns and any fault coverage, a
simulation with timing annotation, chip-level timing with the models, and
the drop of any chip grid. The fast model's port figures rest on the fast
corner of the kit's SRAM models at -55 C, while the standard cells are
characterized at -40 C.

10. Programming a panel
=======================

All registers are 32-bit words and must be written with word accesses. Panel
P's registers start at 0x100 + 0x40 x P. A panel is brought up by the
sequence below.

====  =======================================  ========================================================
Step  Access                                   Purpose
====  =======================================  ========================================================
1     Both resets low together for at least    Clears the held configuration copy (``HCLK`` running)
      40 ns and four periods of each running
      clock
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

Seven more rules apply to the settings. They are listed below.

* ``phase`` must be at least 16.
* ``h_active_start`` must be at least 8.
* ``v_total`` must equal the number of line periods in one input frame, idle
  lines included.
* ``crop_height`` must be at least 1.
* ``v_active_start`` + ``crop_height`` must not exceed ``v_total``.
* ``catch_up`` must not exceed ``h_total`` - max(``h_active_start`` +
  ``crop_width``, ``h_sync_end``).
* The crop must end at least one input line before the frame does, so
  ``crop_y`` + ``crop_height`` must be less than the frame's line count, or the
  frame must end with idle line periods.

A panel in use is changed by writing its registers and then APPLY. A change of
crop, ``line_offset``, ``phase`` or vertical timing (V_TIMING and V_SYNC) jams
the panel, and its picture is lost for up to one frame. A disable takes effect
at once. Other
changes take effect at the panel's next input frame start. An apply written
while one is in flight waits, and a later one replaces it, so the core always
receives the last values applied.
