.. ============================================================================
.. closure.rst   runs of the sign-off closure
.. ============================================================================

=============================
Run record: sign-off closure
=============================

The whole sign-off run on run D3's layout ended SIGNOFF OPEN with setup,
hold in ``shift``, electrical and antenna misses (``signoff.rst``). The runs
below took those misses one class at a time. Each ran on 8 threads with its
own build folder. Timing is the flow's own, at the slow corner in the
flow's constraints, with the wire parasitics of ``flow/set_rc.tcl`` from run
E on.

1. Causes found on run D3
=========================

1.1 Slew and load
-----------------

The flow's last design repair, after global routing, had found 135 slews
over the limit and left none. Sign-off found 959. The flow's wire loads
were those of the platform, and the extracted loads of the long nets were
1.66 times larger (``parasitics.rst``). A 1-drive buffer drove three
copies of one clock gate 1,300 um apart through 0.31 pF, and a buf_2 drove
one load 1,217 um away through 0.53 pF.

1.2 Copied clock gates
----------------------

The gates copied into each band and region before the tree share their
enable nets with the original, and no design repair ran between the copies
and timing repair after the tree. On run E2 one such enable, from a nor3_1,
reached five gates with 8.6 ns of slew, and the gating check missed by
2.78 ns.

1.3 Shift hold
--------------

The HCLK taps were balanced to HCLK's own latest group (1.65 ns) and
clk_core's to its own (2.77 ns). In ``shift`` both ports carry the tester
clock, and the configuration copy on HCLK feeds its shadow on clk_core, so
the difference was a hold miss of 1.02 ns.

1.4 Read capture registers
--------------------------

Global placement pulled some capture registers up to 345 um from their
macro data pins towards their loads (slot 1's ``read_data[27]``, 109 fF on
``A_DOUT[27]`` against 64 fF).

1.5 Setup
---------

The worst path ran from ``u_input_port.sol_q`` through the word and line
index select and the crop compares to a realigner's ``out_valid`` 1 mm away,
in one cycle. The crop compares are now made a cycle ahead and registered
at the port (``rtl_freeze.rst``, design review section 6).

2. Fixes
========

The table below lists each change with the run that first carried it.

=============================================  ================================  =======
Change                                         Where                             Run
=============================================  ================================  =======
Wire parasitics fitted to extraction, slew     ``flow/set_rc.tcl``,              E
and load margins of 20%, hold margin 0.08 ns   ``flow/config.mk``
HCLK taps balanced to clk_core's latency       ``flow/clock_balance.tcl``        E
Delay gates for shortfalls over 0.7 ns         ``flow/clock_balance.tcl``        E
Clock nets over fanout 8 split                 ``flow/post_cts.tcl``             E
Capture registers put at their macro pins      ``flow/fences.tcl``               E
Fill after routing, antenna repair after it    ``flow/config.mk``                E
Trunk stages of 650 um                         ``flow/clock_trunk.tcl``          E2
Design repair after the tree                   ``flow/post_cts.tcl``             E2
Crop compares a cycle ahead                    ``rtl/input_port.sv``,            F
                                               ``rtl/config_cdc.sv``
Setup repair without rebuffering               ``flow/config.mk``                F
Stream control fence and control pins          ``flow/stream_fence.tcl``,        F2
                                               ``flow/pins.tcl``
60 rounds of global routing                    ``flow/config.mk``                F2
Metal3 and Metal5 held back less in global     ``flow/route_prep.tcl``           F2
routing than in placement
Repairs on global routes, each followed by a   ``flow/grt_repair.tcl``           F2
whole global routing
=============================================  ================================  =======

3. Runs
=======

Run E (RTL bb89d6c) placed with the fitted parasitics and built the tree
with the new balance: clk_core's taps at 3.08 ns after 356 delay buffers,
HCLK's brought to the same. After timing repair the tree stage read -0.68 ns
(``u_ahb_regs.HRDATA[22]``). Global routing ended without overflow, and its
design repair found 435 slews (135 on run D3) and inserted 849 buffers. The
incremental global routing after that repair had not finished after 30
minutes, and the run was stopped.

Run E2 built the tree again on run E's placement with 650 um trunk stages
(taps at 2.97 ns). Without design repair after the tree, it read -5.82 ns
before timing repair, on a write skid's gating check behind a shared
enable (1.2). With that repair it read -0.88 ns, and timing repair reached
-0.19 ns before hold repair. Rebuffering had strung up to 40 sg13g2_buf_1
in series on ``HADDR`` to ``HRDATA``.

Run F (RTL with the compares a cycle ahead) read -1.30 ns after the tree.
36 endpoints missed, 28 of them from ``in_sol``, which now picks 75 crop
registers 5.5 ns into the cycle, and the placer had put those registers
450 um from the pin. Its global routing ended with 3 gcells over by one
Metal5 track at channel 0's west mouth.

Run F2 fenced the stream controls at their pins and read -0.09 ns after the
tree (6 endpoints, TNS -0.32 ns), with clk_core's taps at 2.96 ns after
326 delay buffers (432 on run D3).

Run F2's first global routing ended its 60 rounds with 85 gcells over, at
channel 0's west and east mouths and along the east edge of its rows, 80 of
them across on Metal3 and Metal5 (1 to 6 tracks over 28 to 31). With those
layers held back by 0.05 and none in global routing only (0.10 and 0.05
before), the same placement routed without overflow after 33 rounds. Its
design repair on the global routes then found 463 slews and inserted 494
buffers, and the flow's incremental routing of the repaired nets again ran
without an end, as on run E, where routing the whole design takes 3.5
minutes. The repairs after global routing now run in
``flow/grt_repair.tcl``, each followed by a global routing of the whole
design.

With Metal3 and Metal5 kept whole in global routing, run F2's first global
routing and both whole routings after the repairs ended without overflow.
Design repair on the global routes found 421 slews and inserted 381
buffers, and 215 diodes cleared the router's antenna count. Setup on the
global routes read -1.67 ns (TNS -97.8 ns) after timing repair, against
-0.09 ns after the tree. The endpoints that miss are the rate recovery's
line and cycle detectors (51), the raster generators' counters (26), the
register port's read data (12) and a few others. The worst path, in
``g_read[1]``, runs from the raster generator's ``state[1]`` in the east
column to its ``v_count[1]`` in the west column, 2.5 mm of wire in one
cycle, with two segments of 0.63 and 0.66 pF that add 1.7 ns each. The
placement estimate had put them shorter, because the global routes detour
through the channel mouths. Setup repair no longer inserts buffers
(rebuffering built chains of 40 on ``HADDR``), so those wires stayed as
design repair left them.

Run F2c repeated run F2's global routing stage with buffer insertion back
in setup repair. It read -1.34 ns (TNS -83.9 ns) against -1.67 ns, on the
same endpoints, so rebuffering alone does not close the cross-die paths.

Run F2's detailed routing started with no overflow and -1.67 ns of setup on
the global routes, so with timing far from met, to learn whether the
layout routes at all with the mouths at full capacity. It was stopped after
pass 12, whose last passes took 10 to 20 minutes each for a few dozen
violations. Its violations by pass, from the router's own lines:

=====  ==========  =====  ==========
Pass   Violations  Pass   Violations
=====  ==========  =====  ==========
0      69,092      6      1,824
1      33,229      7      1,589
2      31,726      8      1,275
3      5,706       9      857
4      3,375       10     456
5      2,303       11     348
--     --          12     295
=====  ==========  =====  ==========

Run D3 reached none after 16 passes from 49,321. Of the 456 left after
pass 10, 325 were shorts and 131 spacing faults, and 360 of them lay at
x = 1,800 to 1,900 um, where the east ends of band 0's rows meet the south
strip and channel 0's east mouth. The rest lay at the west mouth and in
the south strip. These are the gcells that global routing filled to the
last track once Metal3 and Metal5 were kept whole, so the mouths of
channel 0 are the bound on this floorplan, and the next step is to take
traffic out of them (fewer fed nets, or channel heights moved towards
channel 0 within the outline) rather than to add capacity in global
routing. Of the 830 nets that the router's congestion report named in the
28 gcells left over after design repair (Metal3 held back by 0.05), 333
were the column feeds of ``flow/fanout_trees.tcl`` (1,961 fed nets on run
F2, 1,691 on run D3) and 313 were nets of repair buffers.

4. Second round: fences and feeds
=================================

4.1 Cause
---------

Run F2's global routes missed by 1.67 ns. Read back from its database with
a whole global routing (-1.54 ns), the failing paths ran inside one unit.
Global placement had spread each panel's raster generator and rate
recovery over the die, pulled west by the slot control and the input's
line counters and east by the panel pins.

=============================================  ==========================  ======================
Unit on run F2's placement                     x, 10th to 90th percentile  y, 10th to 90th
=============================================  ==========================  ======================
``g_read[0].u_raster_gen`` (161 cells named)   187 to 2,159 um             181 to 748 um
``g_read[1].u_raster_gen``                     356 to 2,143 um             257 to 1,050 um
``g_read[1].u_rate_recovery``                  170 to 2,550 um             525 to 842 um
``g_read[2].u_rate_recovery``                  394 to 2,575 um             207 to 835 um
=============================================  ==========================  ======================

The worst path ran from ``g_read[1].u_raster_gen.state[1]`` at
(1,987, 646) um to ``v_count[1]`` at (358, 585) um, and the rate recovery's
``measure_lost`` at x = 2,160 um reached its line detectors at x = 300 um
(-0.71 ns). Panel 2's rate recovery sat in band 0. Of run F2's 1,966
column feeds, 385 stood in the south strip at the mouths, 259 of them at
the east mouth, where its detailed routing stalled. They came from nets
between the strip and the columns, which no macro row separates.

4.2 Fixes
---------

=============================================  ================================  =======
Change                                         Where                             Run
=============================================  ================================  =======
Each panel's raster generator and rate         ``flow/read_fence.tcl``           G
recovery fenced in the east column, 300 x
300 um at its band's channel
Repeaters on wires over 400 um at placement    ``flow/place_repair.tcl``,        G
and after the tree                             ``flow/post_cts.tcl``
No column feeds between a column and the       ``flow/fanout_trees.tcl``         G
south strip
Nets of over 1,000 loads held through global   ``flow/place_hold.tcl``,          G4
placement                                      ``flow/fences.tcl``
=============================================  ================================  =======

4.3 Runs
--------

Run G stopped in timing-driven global placement, in the rebuffering of the
core reset (3,546 loads, from the reset multiplexer into every fence)::

    [CRITICAL RSZ-2008] buffering pin _124708_/X: wire step options empty

The same line stopped run G1 with the fences inclusive instead of
exclusive, and again with the resizer's changes kept virtual
(``GPL_KEEP_OVERFLOW`` = 0). Run G2 held the nets of over 1,000 loads
untouched through global placement (the reset, both clocks,
``scan_enable`` and one more), and its global placement finished. Run G4
continued from that placement, with the held nets released for design
repair. Run G3 is the control: the
same flow without the read fences.

==========  ===============  ==============  ==========================================
Run         Placement        Clock tree      Global routes
==========  ===============  ==============  ==========================================
F2          --               -0.09 / -0.32   -1.67 / -97.8, overflow 0
G3          -0.20 / -3.24    -0.42 / -11.6   overflow 88 after design repair with
                                             repeaters on the global routes (2,298
                                             buffers); stopped
G4          -0.78 / -5.94    -1.43 / -17.4   -1.52 / -22.4, overflow 0, 1,219 feeds
==========  ===============  ==============  ==========================================

Setup is given as WNS / TNS in ns, in the flow's constraints at the slow
corner. Run G3 inserted 2,298 repeaters on the global routes and overflowed
by 88, so the repeaters are put in at placement and after the tree only.
Run G4's global routing stage ran with that change, 377 buffers from design
repair, and no overflow after any of its three routings. Run G4's global
placement ran on 4 threads, and so did its tree and global routing.

Read back with a whole global routing, run G4 misses on 49 endpoints:

===============================================  =========  ==========
Endpoints                                        Count      Worst (ns)
===============================================  =========  ==========
``u_ahb_regs.HRDATA``, from ``HADDR``            20         -1.50
``u_input_port`` crop registers, from            24         -1.06
``word_valid`` and ``shadow_valid``
``u_config_cdc`` staged bounds of panel 2        3          -0.03
``g_read[2].u_rate_recovery.line_base``          2          -0.10
===============================================  =========  ==========

No path inside a raster generator or rate recovery misses. The crop
register paths are design review finding F1 (section 6): the next bounds
are selected through the W0 registers. The register port's read path
crosses the strip several times: the AND-OR chain of ``HRDATA[13]`` runs
from its select at x = 940 um to gates at 1,948, 771, 1,928, 2,022 and back
to 940 um, because the registers of one bit lie along the whole fence
(1,573 by 94 um on run G4).

Run G4's detailed routing started with no overflow and -1.52 ns of setup on
the global routes, against the rule of starting only with timing nearly
met, to measure the class fixes on a routed layout. It converged more slowly
than run F2's and was stopped in pass 10, because it could not end in the
session: the router has no bound on its passes in this flow, and its output
is written only at the end.

=====  ==========  ==========  =====  ==========  ==========
Pass   Run G4      Run F2      Pass   Run G4      Run F2
=====  ==========  ==========  =====  ==========  ==========
0      80,496      69,092      5      3,769       2,303
1      41,498      33,229      6      3,150       1,824
2      40,794      31,726      7      2,754       1,589
3      8,541       5,706       8      2,238       1,275
4      5,314       3,375       9      1,513       857
=====  ==========  ==========  =====  ==========  ==========

After pass 8, 1,378 of the 2,238 were shorts (929 on Metal2) and 704
spacing faults. Its passes ran on 8 threads beside 8 to 12 threads of other
jobs, 6 to 17 minutes each. No report of the violations' places was
written.

4.4 Register port box
---------------------

Run H moved the register port fence from the strip (1,573 by 94 um) to a
box of 567 by 265 um in the south-west corner, at the foot of the west
column, with the register port pins on the south edge under it. Its first
global placement stopped with the same RSZ-2008 on a 49-load net inside the
box, so every net with a pin on a fenced cell is held through global
placement (8,786 nets), and design repair buffers them afterwards.

==========  ===============  ==============  ============================
Run         Placement        Clock tree      Worst HRDATA after the tree
==========  ===============  ==============  ============================
G4          -0.78 / -5.94    -1.43 / -17.4   -1.43 ns
H           -0.05 / -0.20    -0.65 / -4.54   -0.65 ns
==========  ===============  ==============  ============================

Run H had the tree of the flow of efc325a (taps at 3.09 ns after 372 delay
buffers). After its tree, in_data[47] missed by 0.18 ns: the W0 data
registers lay at the east end of the channels (x = 1,856 um). Its global
routing was stopped to free threads for run J, which carries the same box.

4.5 Clock tree
--------------

Run F2's tree, with its delay buffers taken out, had clk_core's registers
at 1.02 to 2.99 ns before balancing. Its trunk stages drove 1,200 um nets
with four loads each, about 0.3 ns a stage, and the tree builder put 8 to
9 levels of buf_16 under a column tap and 3 to 4 on each side of a clock
gate. The gated groups came 0.2 to 0.45 ns after the ungated registers of
their tap, and every other group was delayed to the latest of them
(``clock_tap_channel_2_west``, a capture gate of slot 5 with 47 registers
at 2.97 ns). flow/clock_trunk.tcl now builds clk_core's trees below the
taps itself, eight loads to a buffer, copies gates of over 64 registers,
puts each gate at the middle of its registers and each tap at the middle of
its sinks, and runs the column trunk 40 um from the macro rows. The balance
delays a feeder once for all its early gates and takes the delay gate that
a shortfall covers. The table gives the tree stage on run F2's placement,
at the slow corner with the fitted wire loads.

=============================================  ======================  ======================
Figure                                         Flow of efc325a         Flow of b29fb76
=============================================  ======================  ======================
clk_core registers, min / mean / max           2.845 / 3.012 / 3.136   2.436 / 2.525 / 2.643
Skew within clk_core, slow / fast              0.291 / 0.303 ns        0.207 / 0.236 ns
Delay buffers, clk_core + HCLK + macro         326 + 33 + 21           127 + 21 + 13
HCLK at the crossing registers                 2.931 to 3.143 ns       2.507 to 2.619 ns
Macro clock lead, slow / fast                  0.820 to 1.068 /        0.819 to 1.004 /
                                               0.309 to 0.510 ns       0.346 to 0.514 ns
Setup WNS / TNS after the stage's repair       -0.09 / -0.32 ns        -0.04 / -0.07 ns
Hold buffers at the stage                      408                     112
Clock buffer area                              139,807 um2             70,651 um2
=============================================  ======================  ======================

The insertion of about 2 ns is not reached. A repeated buf_16 trunk costs
about 0.5 ns a millimetre with these wire loads, band 2's node is reached at
1.19 ns, and the tap, feeder, gate (sg13g2_slgcp_1, the only clock gate, of
drive 1) and gated tree add about 1.3 ns. Of the 127 delay buffers, 79 sit
at single gates whose groups spread by 0.1 to 0.2 ns within one tap. At
the fast corner the delay cells shrink to about 0.42 of their slow delay
and the trunk wire does not, so the fast skew stays near 0.25 ns.

A global routing of the same placement with the new tree (no overflow,
336 repair buffers) read setup -1.30 ns (TNS -102.7 ns), and 222 hold
buffers left hold at -0.06 ns. On the global routes the tree's registers
read 1.77 to 2.35 ns (skew 0.575 ns; run F2's tree 0.938 ns), so a tree
balanced on the placement estimate loses much of its balance once routed.
The clock wires keep the platform's resistance in flow/set_rc.tcl
(2.49 ohm a micron against about 1.6 from the fitted layers); with 1.61
the routed skew read 0.485 ns, so the resistance is not the whole cause.
Balancing on the global routes' parasitics is not done. Three variants
were dropped: a trunk up the gap between the macros of each row (target
2.44 ns but fast skew 0.284 ns), weaker first buffers before delay (skew
0.33 to 0.37 ns) and delay gates on the macro branch (lead 1.068 ns).

4.6 Run J
---------

Run J is the first run of the current RTL (F1, F8 and F9 fixed, the RTL of
aba5295) with the current flow (the register port box and hold of
6497bec, the tree of b29fb76), on 4 threads. Run J2 is the same with the
in_data registers fenced in a 40 um strip along the west edge.

==========  ===============  ==============  ==================================
Run         Placement        Clock tree      Tree
==========  ===============  ==============  ==================================
G4          -0.78 / -5.94    -1.43 / -17.4   taps at 2.96 ns, 326 delay buffers
J           -0.04 / -0.14    -0.19 / -0.61   taps at 2.53 ns, 165 delay buffers
J2          --               -0.40 / -3.26   taps at 2.53 ns, 155 delay buffers
==========  ===============  ==============  ==================================

After run J's tree 14 endpoints miss: HRDATA (5, worst -0.19 ns), the
input port's ``crop_first[1]`` from ``in_sol`` (-0.11 ns), and eight within
0.03 ns (``bist_active`` to a read requester, a raster's ``pixel_hsync``,
and configuration copies from ``HWDATA[0]``). No path from the W0 frame start through the bounds remains, and no
raster or rate recovery path misses. Hold is +0.08 ns after repair. The W0
data registers still lie at the east end of the channels
(``word_data[71]`` at x = 1,906 um) with their slack near zero; the strip of
run J2 did not improve the tree stage, so it was not kept.

Run J's first global routing ran its 60 rounds and ended with 16 gcells
over by one track (Metal3 4, Metal4 3, Metal5 9), all at channel 1's mouths
(x = 583 to 626 um and 1,836 to 1,850 um, y = 943 to 1,116 um), so the
stage stopped with GRT-0116 and its repairs did not run. Its wire was
9.87 m against 8.38 m on run G4. The half-perimeter of the placed nets
after the tree reads the same way: 6.00 m of signal nets against 5.38 m on
run G4, and 0.31 m of clock nets against 0.35 m. The likely cause is the
register port box: the register file's copies in ``config_cdc`` and the
status registers that HRDATA reads now sit in the south-west corner, while
their other ends stay spread over the die. That was not measured net by
net, and run J also has the new RTL and tree, so the share of each change
is not known. Run J2's first global routing also ended over, with 5
gcells and 10.30 m of wire.
4.7 Runs K1 to K11
------------------

Runs K1 to K11 separate run J's overflow from its other changes and try
several ways of keeping the west column and channel 1's mouths clear. All
start from synthesis with run J's RTL (aba5295). Placement and tree figures
are setup WNS / TNS in ns, slow corner, in the flow's own constraints.

Run J's placement was read net by net first. Its global routes through
channel 1's west mouth carry 1,229 nets on Metal3 and Metal5, 83 of them
from ``in_data`` pins and 102 from ``config_cdc``, and 32 ``in_data`` nets
reach the east mouth. 1,751 of the 2,778 ``config_cdc`` registers lie west
of x = 500 um (370 on run G4), and each panel's realigner and skid buffer
reach x = 1,750 um along their channel (x < 1,250 um on run G4). The
register file in the box pulls its copies into the west column, and the
write side is pushed into the channels.

==========================================  ===============  ===============  ==============================
Run                                         Placement        Clock tree       First global routing
==========================================  ===============  ===============  ==============================
J, register port box of 567 x 265 um        -0.04 / -0.14    -0.19 / -0.61    16 gcells over, 9.87 m
K1, no box (pins where it stood)            -3.01 / -46.2    -3.25 / -72.4    none, 8.72 m
K2, write fences (realigner, skid)          -1.94 / -63.2    -2.76 / -89.8    2,175 over, 9.99 m
==========================================  ===============  ===============  ==============================

Run K1 shows that the box alone brings the overflow: without it global
routing ends clean with 8.72 m of wire, and HRDATA misses by 3.0 ns at
placement, as on run G4. Its repair on the global routes read -3.75 ns on
1,785 endpoints, and the run was stopped there.

Run K2 fenced each panel's realigner and skid buffer (345 x 348 um at its
band, in the west column). The write side stayed at x < 750 um, but the
configuration copies spread over the die, and the select of the two held
copies (``u_config_cdc.current``) reached its muxes through a tree that ran
up the west column, across channel 1 to the east column and back to the
strip, 3,700 um in all: -2.54 ns at placement to the staged crop sums
(a crossing into clk_core under the 8.474 ns bound). Its global routing ended
2,175 gcells over, most of them vertical, in band 0 and channel 0 (x = 600
to 1,800 um, y = 0 to 800 um). The fences' own gates, which lost their
module names in synthesis, cannot enter the fences, and the copies and
shadows filled channel 0.

Run K3 (the fences' members taken as the whole cone of their registers, at
0.60 density) and run K4 (the write fences with a fence for the two copies,
their select and muxes above the register port box) were stopped during
placement once run K2's routing was read, since both keep the write fences
that made it. The floorplan of run K4 checks that no two fences overlap
(FLW 986); with the copy fence at 0.65 density the check failed on its
overlap with the stream control fence, as it should, and at 0.70 it passed.

Run K5 keeps the box but puts in it only the cone of the port's own
registers (HRDATA, HREADYOUT, HRESP, the write address and flags): the
address decode, the read mux and the write address path, 1,199 cells of
13,499 um2 in a box of 567 x 45 um under the pins. The register file's
outputs are stable from the start of the cycle, so only the select from
HADDR has to stay short. Run K6, the same with run J2's strip for the
``in_data`` registers, was stopped in placement for run K7.

==========================================  ===============  ===============  ==============================
Run                                         Placement        Clock tree       First global routing
==========================================  ===============  ===============  ==============================
K5, box of the port's own cone              -0.06 / -0.15    -0.30 / -1.1     none, 8.94 m
K7, run J with columns of equal width       -0.10 / -0.45    -0.10 / -0.6     none, 9.69 m
==========================================  ===============  ===============  ==============================

Run K5's placement reads like run J's, and after the tree HRDATA misses by
0.30 ns on 12 endpoints. Its first global routing ended clean with 8.94 m
of wire. Design repair on those routes then found 404 slew violations and
inserted 362 buffers, and the whole design routed again ended 142 gcells
over, again at channel 1's mouths (x = 619 to 655 um and 1,800 to 1,850
um, y = 900 to 1,130 um). 262 of the nets in those gcells are column feeds.
The global placement still put 1,533 ``config_cdc`` registers west of
x = 500 um, with the register file along the strip from the corner, so the
smaller box freed less of the west column than its area suggests.

Run K7 is run J with the macro rows moved east so that the two columns are
equally wide (690 um each, against 591 and 789 um). The box is then
666 x 227 um. The west column took still more of ``config_cdc`` (about
2,300 registers west of x = 750 um), and the realigners and skid buffers
still spread along their channels. After the tree it read -0.10 ns (TNS -0.6 ns, 10
endpoints, the worst a rate recovery sum), the best of these runs, and its
first global routing was clean with 9.69 m of wire. Design repair on the
routes then found 674 slew violations and inserted 834 buffers, and the
routing after it ended 36 gcells over (10.17 m).

Run K8 is run K5's database after the tree, routed again with the channel
buffers and column feeds of route preparation made once more after the
design repair, since that repair buffers along Steiner trees and can put a
buffer across a macro row from its loads. The design repair inserted the same 362
buffers, after which 1,328 feed buffers were built (1,017 in route
preparation), and the routing after it ended 22 gcells over (9.57 m), a
sixth of run K5's 142. The feed script also had to number its buffers on
from the first call, since both calls run in one session.

Run K9 is run K5's database after the tree with no design repair on the
global routes: slew and load are then left to the repair after the tree
and to an ECO on the routed database. Its timing repair on the global
routes ended at -0.88 ns (TNS -52.8 ns) with hold at +0.02 ns, and the
routing after it ended clean with 8.99 m of wire, the first database of the
current RTL to pass the global routing stage. With setup 0.88 ns short on
the global routes, detailed routing was not started. Its worst paths are
panel 1's raster counters (-1.08 ns when read again on the same routes):
from ``h_count[6]`` in the east column, the path runs through a raster gate
that was placed at x = 602 um beside the panel's configuration registers
in the west column, and back, 3,000 um of wire in one cycle. The HRDATA
paths follow at -0.49 ns and the configuration into the raster's bounds at
-0.56 ns.

Run K10 is run K7's database routed as run K9. It also routed clean after
the timing repair (9.78 m), but read -4.22 ns (TNS -156.5 ns, hold
-0.01 ns): without design repair on the routes, run K7's 674 slew
violations stay in the paths. Leaving design repair out is therefore not
kept, and the flow keeps run K8's order.

Run K11 is run K5 with the feeds of run K8, and with each panel's own
configuration registers in its read fence: for each panel, 173 of the 636
``cfg`` registers drive only that panel's raster and rate recovery (and
the change detection in ``config_cdc``). Global placement then put most of
``config_cdc`` in the east column (about 1,900 registers east of
x = 1,750 um) and kept the realigners west of x = 750 um and the skid
buffers west of x = 1,250 um, as on run G4. But the shadows followed the
active registers east, and the input port's crop compares, which take the
next bounds from the shadows, then crossed the die: -0.99 ns at placement
and -1.82 ns after the tree (``shadow_valid`` to ``crop_line[1]``, 46
endpoints), against -0.06 and -0.30 ns on run K5. Its first global
routing was clean (9.35 m), and with the feeds of run K8 the routing after
design repair (568 buffers) was clean too (9.67 m), the only run of the
current RTL whose routing after that repair ended without overflow. The
timing repair on those routes stood at -3.11 ns on the same crop compares
(2,176 endpoints) when the run was stopped. The change was not kept.

4.8 Runs L1 to L4: crop bounds loaded ahead
--------------------------------------------

Runs K1 to K11 left one cause: the input port's crop compares read a
multiplexer of the shadow and the active copy, so the configuration path
had no placement that suited both columns. The bounds are now registers of
``config_cdc`` loaded a cycle ahead of the load decision (commit 91acd85,
specification section 6.2, design review section 9), and each panel's own
``cfg`` registers join its read fence as on run K11 (185 a panel, since the
crop fields no longer reach the input port). The miter of ``make proof``
shows ``config_cdc`` equal to its reference in every output and cycle,
and fails on its seeded fault at step 8.

Run L1 was started with the first form of the change, whose enable carried
the restart compare and ``take`` across the die (design review A2), and was
stopped in placement. Run L2 has the change as committed. Its 150 bound
registers lie west of x = 500 um beside the input port, and the shadows and
copies split between the two columns (966 ``config_cdc`` registers west of
x = 500 um, against 1,533 on run K5). Placement read -0.05 ns (TNS
-0.14 ns) and the tree -0.15 ns (TNS -0.65 ns). Its first global routing was
clean (8.86 m), and so was the routing after design repair (241 buffers,
9.15 m): the first routing without overflow in the committed order of the
flow. The crop compares no longer read the shadows. The timing repair on
the routes ended at -1.91 ns (TNS -88.9 ns), 221 of its passes on
``in_ready``.

Run L2b is run L2's tree routed without design repair on the routes (as
run K9). It routed clean (8.87 m) at -0.99 ns (TNS -26.1 ns). Its paths
were read one by one on the global routes:

========  ==========================================  ====================================================
Slack     Path                                        Cause
========  ==========================================  ====================================================
-0.985    ``u_mbist.bist_active`` to ``in_ready``     Into panel 2's write-side clear through a gate at
                                                      x = 1,418 um and feeds in both columns, then through
                                                      the skid buffer, 8.1 ns of data path
-0.797    ``bist_active`` to slot control counters    The same clear
-0.683    ``sol_q`` to ``next_line``                  A gate of the line index cone at x = 2,094 um, in the
                                                      east column where the rate recoveries read the index
-0.569    ``word_valid`` to ``crop_hit[0]``           The input port's own compares, within 100 um
-0.501    ``HADDR[4]`` to ``HRDATA[17]``              The register port's read mux (design review P3)
========  ==========================================  ====================================================

Each panel's write-side clear is the OR of ``cfg.enable``, ``jam`` and
``lock_lost``, whose registers sit with the panels in the east, and of
``bist_active`` from the BIST controller in band 0's channel. Run L3 gives
the write side copies of these four registers (commit 1d8cd76, kept
through synthesis by ``flow/keep_copies.tcl``). Synthesis first kept only
the copies and removed the originals as their duplicates, so both sides of
each pair carry the keep attribute. Global placement left the copies
in the east beside their originals (x = 1,850 to 2,170 um), because their
D inputs come from there and the clear net's box leaves its OR gate free:
the tree read -0.30 ns (TNS -1.71 ns), the routing after design repair was
clean (9.24 m), and timing repair ended at -1.49 ns (TNS -67.6 ns) on slot
control counters. Run L4 holds the copies at the west mouth of their
channel through global placement (``flow/clear_copies.tcl``, commit
9d8716f), where they stay after legalisation (x = 537 to 594 um). The tree
read -0.29 ns (TNS -1.48 ns), the routing after design repair was clean
(9.23 m), and timing repair ended at -1.22 ns (TNS -85.9 ns, hold
-0.03 ns). In runs L3 and L4 alike, 293 and 324 of the timing repair's
passes were on the overrun counters of slot control, which compare the
write address with the read side's position from the east column. On
run L4's global routes the worst of them (-1.39 ns) starts at panel 1's
read requester line register (x = 1,858 um), runs through 3.5 ns of the
tag compares placed beside it, then down the east column and along the
south strip to panel 1's slot control, which global placement put in band
0's corner of the west column (x = 329, y = 291 um), and ends in the
16-bit counter's increment. ``in_ready`` follows at -0.59 ns, now from the
BIST copy of panel 0's write side (-0.99 ns from ``bist_active`` on run
L2b). That is the next cause, and it was not worked on.

The figures are listed in the following table, setup WNS and TNS in ns,
overflow at the routing after design repair.

=======  =====================  =====================  =====================  ==========
Run      Placement              Tree                   Global routes          Overflow
=======  =====================  =====================  =====================  ==========
K11      -0.99 / -5.74          -1.82 / -27.30         -3.11 (stopped)        0
L2       -0.05 / -0.14          -0.15 / -0.65          -1.91 / -88.88         0
L2b      as L2                  as L2                  -0.99 / -26.11         0 [1]
L3       -0.05 / -0.24          -0.30 / -1.71          -1.49 / -67.57         0
L4       as L3 [2]              -0.29 / -1.48          -1.22 / -85.85         0
=======  =====================  =====================  =====================  ==========

[1] Without design repair on the routes. [2] Run L4 started from run L3's
floorplan and I/O placement, and its placement figures were not read.

Run L2b's database went on to detailed routing on 8 threads as the best
routed database of the current work, although its setup on the global
routes was not near met. Its router stood at 2,479 violations after its
tenth pass and 724 after its thirteenth, when it was stopped at the end of
the session without reaching the sign-off command. Run K9's detailed
routing (RTL aba5295, 47,852 violations after its first pass) was stopped
for it.

4.9 Runs M1 and M2: overrun count, register port box, line index copies
------------------------------------------------------------------------

Run L4 left two causes. Its setup on the global routes ended on slot
control's overrun counters, which global placement put beside the status
path in the south-west corner while the refusal that enables them reads the
read side's position in the east column (section 4.8). The count now rises
a cycle after the refusal (commit 42a04f9, specification section 4.2,
design review section 10), so the 16-bit increment has a cycle of its own.
``make proof`` shows the new unit equal to the old in every output, with
its count that of the cycle before, or zero after a counter clear, and it
fails on a seeded fault at step 4. The reviewer's B1 stands: the reader's
position still reaches ``write_accept`` and the skid's push in the west in
one cycle.

The second cause is the time of detailed routing. Run L2b's router reports
placed its violations in two clusters that the global router did not show
as overflow:

==========================  ===============  ===============  ==========================================
Area                        After pass 5     After pass 10    Nets
==========================  ===============  ===============  ==========================================
Register port box           2,727 of 5,052   1,185 of 1,394   Read mux and the register outputs entering
                                                              it, 877 of them Metal2 shorts and spacing
Beside panel 1's requester  615              121              Slot control's tag compares and records
==========================  ===============  ===============  ==========================================

The kit's note that a Metal2 adjustment of 0.65 and 0.5 on Metal3 halves
detailed routing was tried first, on run L4's database, since it changes
only the global routes (run L4g). With 0.50, 0.15, 0.15 and 0.05 on Metal2
to Metal5 the router ended 60 rounds with 98 gcells over at the channel
mouths (10.38 m of wire against 9.23 m), and with 0.65 on Metal2 it was
still over after 27 and 30 rounds and was stopped. The channels set the
adjustments, so they were kept, and the register port box is sized for its
wires instead: at 35% density it is 566 x 72 um (45 um at 55%), with 1,293
cells of 13,895 um2 (``flow/rows.tcl``, commit ea90a01).

Run M1 has both changes. The figures are listed in the following table,
setup WNS and TNS in ns, in the flow's own constraints at the slow corner.

=====================  =====================  ==============  ========================================
Stage                  Setup                  Hold            Notes
=====================  =====================  ==============  ========================================
Placement              -0.27 / -0.39          --              6,067 buffers from design repair
Tree                   -0.11 / -0.20          +0.08
Global routes          -0.66 / -10.80         +0.06           0 over at the first routing (8.99 m)
                                                              and after design repair (9.35 m)
=====================  =====================  ==============  ========================================

The timing repair on the routes began at -2.95 ns (TNS -499 ns, 1,413
endpoints) after design repair, on slot 5's BIST fail register, and ended
at -0.66 ns on 33 endpoints. Run L4's began at -2.67 ns and ended at
-1.22 ns (TNS -85.9 ns). No overrun counter is among the failing
endpoints. The worst paths on the routes are listed below.

========  ==================================================  ==============================================
Slack     Path                                                Cause
========  ==================================================  ==============================================
-0.663    ``word_valid`` to ``crop_line[35]``                 The line index gates, shared with the rate
                                                              recoveries, placed at x = 1,846 um: the path
                                                              runs from x = 61 um to the east column and
                                                              back to the input port
-0.455    ``crop_realign.out_line`` to ``in_ready``           Panel 0's write check beside its read
                                                              requester (design review B1), then
                                                              ``in_ready`` at x = 1,584 um
-0.358    ``HADDR[5]`` to ``HRDATA[0]``                       The register port's read mux (-0.64 ns on
                                                              run L4 in the 45 um box)
-0.327    ``read_requester.line`` to ``pointer``              Panel 1's read check, within 150 um
-0.322    ``sol_q`` to ``next_line``                          The same line index gates as the first
========  ==================================================  ==============================================

The first and last have one cause, seen on run L2b too (section 4.8). The
input port drives the rate recoveries' line index and line start from the
same registers and gates as its crop compares, and synthesis shares the
index multiplexer between them. Run M2 gave the rate recoveries a copy of
the port registers and of the line count, next-line and framing registers
with its own logic (commit eabe3ee, design review section 11). ``make
proof`` showed the new input port equal to the old in every output and
cycle, and failed on a seeded fault at step 4. Its figures, in the same
form, are listed below.

=====================  =====================  ==============  ========================================
Stage                  Setup                  Hold            Notes
=====================  =====================  ==============  ========================================
Placement              -0.05 / -0.11          --
Tree                   -0.30 / -0.84          +0.08
Global routes          -1.40 / -28.86         +0.04           0 over after design repair (9.15 m)
=====================  =====================  ==============  ========================================

Its worst paths on the routes are listed below.

========  ==================================================  ==============================================
Slack     Path                                                Cause
========  ==================================================  ==============================================
-1.344    ``u_mbist.bist_active`` to panel 0's requester      The BIST flag at x = 1,903, y = 1,323 um,
          ``pointer``                                         between bands 1 and 2 (as on run M1), and
                                                              panel 0's read clear 800 um south of it
-1.208    ``crop_realign.out_line`` to ``in_ready``           Design review B1, as on run M1
-0.871    ``in_sof`` to ``crop_hit[1]``                       Hold repair put one 0.77 ns delay cell ahead
                                                              of every load of ``in_sof``, now that two
                                                              registers take it directly. On run M1 it
                                                              delayed only some loads
-0.673    ``enable_write[0]`` to slot control's records       The write side's clear copy in the west and
                                                              panel 0's slot records beside its requester
-0.454    ``word_valid`` to ``crop_line[23]``                 Still through a gate at x = 1,815 um, now that
                                                              of the frame start that ``config_cdc`` reads
========  ==================================================  ==============================================

The copies removed the shared line index, but the crop line path found
the next shared gate, and the hold delay on ``in_sof`` cost the crop
compares 0.6 ns. The change was taken out again (commit 0844fcb), so the
committed RTL and flow are those of run M1. A second attempt would give
``config_cdc`` its frame start from the copies as well and keep the hold
delay on the branches to the two port registers.

Run M1's database went on to detailed routing on 8 threads. The register
port box now holds few of the violations, but two other areas hold more,
as the router's report after pass 5 shows.

==================================  ===============  ===============
Area                                Run L2b          Run M1
==================================  ===============  ===============
Register port box                   2,727            102
Beside panel 0's read requester     117              2,578
Channel 1's west mouth              144              2,797
All                                 5,052            6,250
==================================  ===============  ===============

The area beside the requester is x = 1,800 to 2,000 um and y = 400 to
600 um, and the mouth x = 400 to 800 um and y = 800 to 1,200 um. Both are Metal2 to Metal4 shorts among the cells of one cluster: panel 0's
requester, its configuration registers and slot records in the first, and
panel 1's realigner, capture registers and clear copies in the second. The
router counted 91,716, 49,765, 47,451, 11,686, 7,350, 6,250, 5,191,
4,718, 4,114, 3,321 and 1,816 violations after passes 0 to 10, against
86,283, 46,141, 43,568, 10,555, 6,680, 5,052, 4,147, 3,689, 3,184, 2,479
and 1,394 on run L2b. It was stopped after pass 10 at the end of the
session, so no timing, DRC or sign-off figure of a routed layout of the
current RTL exists.

5. Not done
===========

No routed database of these runs reached the sign-off command, so the
fixes for hold in ``shift``, slew, load, fanout and antennas are not yet
measured, and no drop map after the clock-tree change was made. The ECO
stage stays out of the chain (``eco.rst``).

Runs K1 to K11 found the cause under the routing misses of the RTL of
aba5295: the configuration path had no placement that suited both
columns, because the input port's crop compares read the shadows. With
the bounds loaded ahead (runs L2 to L4) every run routes clean after design
repair, and the misses left on the global routes are single-bit controls
and compares that cross the die in one cycle: the write-side clear, then
the overrun counters of slot control. Setup on the global routes is
-1.22 ns at best (run L4). Loading the shadows as a burst of words (design
review, section 7, P1) was not needed for routing and was not started.
