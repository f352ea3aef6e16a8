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

4. Open
=======

Global routing of the committed flow (the last row) leaves 3,836 of
overflow and 8.80 m of wire, nearly all of the overflow over the band 0
rows where channel 0's own nets (its capture data, its gated clocks and the
HCLK tree of the configuration copies) leave the channel. Detailed routing
was started on it anyway, with ``-allow_congestion`` and at most 5 passes,
so that a routed layout exists. That goes against the rule of starting
detailed routing only with no overflow, and the layout carries the overflow
as routing violations. The repairs after global routing and the antenna
repair are skipped in this state (``flow/config.mk``), because each
incremental route reran the router's extra passes. A first detailed
routing with 30 passes stood at 37,541 violations 80% into its first pass,
after 6.5 minutes, and was stopped for time.
