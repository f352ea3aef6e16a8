.. ============================================================================
.. routing.rst   global routing of the line-store floorplan
.. ============================================================================

===========================
Run record: global routing
===========================

1. Cause
========

The macro rows block Metal1 to Metal4, and the only signal layer above them
is Metal5, which runs east to west. A row therefore has no vertical track at
all, and any net with pins on both sides of a row must run up a column and
enter the channel from its end. The global router does not find detours of
several hundred micrometres, so each such net ends as overflow over the row.
The congestion report placed every overflow of the first runs over the
macro rows, none in the columns or channels.

Counting the nets whose pins lie on both sides of a row, all within the rows'
x span, showed where they came from. In the run without column fences
(run B below) about 300 nets crossed a row. Most were buffer nets made by
repair along Steiner trees that ignore the rows: the scan enable and reset
trees, long-wire repeaters and the buffers of the BIST lines, whose
registers synthesis merges across slots. Others were the register file's
nets into the configuration copies, which the placer had pulled north of
band 0.

2. Fixes
========

* The layer adjustments for global routing went from 0.65, 0.50, 0.15 and
  0.15 on Metal2 to Metal5 to 0.30, 0.10, 0.10 and 0.05. Metal3 carried
  64,000 of the overflow of the first run, and in later runs the router put
  channel traffic on Metal5 over the rows when the channel ran short, then
  dropped into the channel across the row's edge.
* Column and channel fences were tried (run A) and dropped: they lengthened
  the wires by a third, and buffering on the fenced placement took over half
  an hour.
* ``flow/route_prep.tcl`` feeds, before global routing, every net that
  reaches more than one channel, or a channel and the south strip, through
  the columns (``flow/fanout_trees.tcl``). Each channel's loads hang on a
  buffer at the channel's nearer mouth, and the mouths on buffers in their
  column. On run B it added 1,896 buffers on 1,889 nets.
* Run C2 also built those trees before buffering, with timing-driven
  placement turned off, and removed chains of four or more repair buffers
  (one chain of 45 had cost 3.5 ns; removing 516 such buffers took the
  placed WNS from -3.52 to -0.98 ns). It ended with more overflow and a
  worse WNS than run B, so it is not in the flow.

3. Runs
=======

The table below lists the runs on the RTL of commit bb89d6c, except the
first, which is of the morning's RTL. All ran on 8 threads. Overflow is the
global router's total after its 30 extra iterations, and crossing nets are
counted on the database that global routing starts from, before the feeds.

=======  ==========================================  ======  ======  ========  ================
Run      Placement and routing settings              Placed  Tree    Crossing  Overflow
                                                     WNS     WNS     nets      (wirelength)
=======  ==========================================  ======  ======  ========  ================
Earlier  Channel fences, adjustments 0.65 and 0.50   -1.61   -3.27   --        117,730 (15.5 m)
A        Column and channel fences, 0.45 and 0.30    -0.40   -0.48   --        60,431 (14.3 m)
B        Register-port fence, 0.45 and 0.30          -0.03   -0.33   306       12,962 (10.6 m)
C2       B with feeds before buffering, 0.45, 0.30   -0.64   -1.09   34        13,931
C2       Same, adjustments of the flow, feeds again  -0.64   -1.09   34        5,404
B        Adjustments of the flow, feeds              -0.03   -0.33   306       3,836
=======  ==========================================  ======  ======  ========  ================

WNS figures are in ns, at the slow corner in the flow's constraints, with
placement parasitics.

4. Run B's layout
=================

Global routing of run B left 3,836 of overflow and 8.80 m of wire, nearly
all of it over the band 0 rows. Detailed routing was started on it anyway,
with ``-allow_congestion`` and at most 5 passes, so that a routed layout
existed for a first whole sign-off run. That went against the rule of
starting detailed routing only with no overflow, and that layout carries
the overflow as routing violations (2,452 after 5 passes).

5. Cause, second look
=====================

The congestion report of run B and of run D1 below placed the horizontal
overflow inside channel 0 at its two mouths only (x from 600 to 700 um and
from 1,700 to 1,900 um), and none along the middle of the channel. The
vertical overflow over the rows came from nets that could not pass the
mouth and detoured through the south strip, crossing band 0's bottom row
where it has no vertical track. Counting the nets with pins both inside a
channel and in a column, at 149 um a channel, gave 682 (west) and 631
(east) for channel 0, 543 and 614 for channel 1, and 206 and 293 for
channel 2, against about 560 tracks across a 149 um mouth. Of the 855 nets
through channel 0's west mouth in run D1, 368 reached only buffers inside
the channel.

The whole sign-off run on run B's layout also showed that the tree builder,
not repair, had cloned the realigners' held-data clock gates, and that the
HCLK tree ran straight across band 0's bottom row.

6. Fixes, second round
======================

* Clock gates whose registers spread over several bands, or over more than
  650 um of one band, get a copy for each further band or tap region
  before the tree is built, and HCLK gets a trunk and taps like clk_core
  (``flow/clock_trunk.tcl``).
* The channels differ: 190, 175 and 150 um, with the south strip at
  118 um, within the frozen outline (``flow/bands.tcl``; specification,
  section 8.3; design review, section 5).
* Buffers whose tree of buffers has no pin in their own channel move to
  the nearer column before the feeds (``flow/channel_buffers.tcl``).

Run D1 had a first version of the heights (163, 184, 166 and 120 um) and a
fault in the clock trunk script that left six taps without a tree, so its
timing is not comparable; it still overflowed at channel 0's mouths. Run D3
has all three fixes.

=======  ==========================================  ======  ======  ========  ================
Run      Placement and routing settings              Placed  Tree    Moved     Overflow
                                                     WNS     WNS     buffers   (wirelength)
=======  ==========================================  ======  ======  ========  ================
D1       Heights 163/184/166/120, faulty trunk       --      --      --        5,733 (9.05 m)
D3       Heights 118/190/175/150, all fixes          -0.01   -0.18   196       0 (7.54 m)
=======  ==========================================  ======  ======  ========  ================

WNS figures are in ns, at the slow corner in the flow's constraints, with
placement parasitics and the built tree, both runs on 8 threads. Run D3's
global routing ended without overflow, so the flow now starts detailed
routing only without overflow, and the repairs after global routing and
the antenna repair are on again (``flow/config.mk``).
