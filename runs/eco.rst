.. ============================================================================
.. eco.rst   ECO stage on the routed database of run D3
.. ============================================================================

=========================
Run record: ECO stage
=========================

The ECO stage (``flow/eco.tcl`` and ``flow/eco_clean.tcl``) repairs slew,
load, fanout, setup and hold on the detail-routed database, legalises the
new and resized cells, routes again only what changed, clears what the
routing leaves in a session of its own and places the fill again. It reads
``5_2_route.odb`` and writes ``5_4_eco.odb``, from which the final stage
starts. Sections 1 to 7 record runs on the routed databases of run D3 (RTL
bb89d6c, flow of commit 794e439, fill placed before detailed routing) and
run R1, on 4 threads; section 8 records the runs on run V3r's, section 9
the limit on useful skew at the registers' clocks, and section 10 the
stage's parasitics and cleanup since commit 0ac9336.

1. Causes
=========

1.1 Every net was routed again
------------------------------

The routed database keeps the global router's guides of every net: all
73,894 routed nets of run D3 hold guides. The detailed router routes every
net that has guides, and it does so beside the wires that the net already
has. The earlier ECO, which took the wires off only the changed nets, shows
this in its own lines. The router read as many guides as the first routing
of the design did, and its track assignment placed as many wires::

    first routing   [INFO DRT-0157] Number of guides:     632394
                    [INFO DRT-0184] Done with 202631 vertical wires in 8 frboxes and 319438 horizontal wires ...
    earlier ECO     [INFO DRT-0157] Number of guides:     630795
                    [INFO DRT-0184] Done with 202185 vertical wires in 8 frboxes and 319056 horizontal wires ...

Its first pass then stood at 248,553 violations at 30% and 508,112 at 60%
(8,738 and 19,613 in the first routing), as expected when every net is
routed a second time beside its own wires. That log ends there; the
787,674 of the earlier script's comment is not in a kept log. The stage now clears the guides of each net that keeps its
wires, so that only the nets without wires are routed::

    [INFO DRT-0157] Number of guides:     37919
    [INFO DRT-0184] Done with 12651 vertical wires in 8 frboxes and 17424 horizontal wires ...

1.2 Diagonal segments
---------------------

``extract_parasitics`` rewrites the wire of every net that it extracts.
The router writes each segment as a path of its own, with an extended point
at the pin (``PATH Metal2 PX(969120 420 0) P(969120 2100)`` for
``HRDATA[18]``). The extractor joins them into one path from the driver
that ends on that point (``... TVIA P(969120 2100) TVIA PX(969120 420 0)
BTERM``). Where the path turns a corner just before such a point, the
router pairs the point with the one two places before it and reads a
diagonal segment. On run D2's database the net named in the first error
was rewritten as follows::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(636, 406.67) end=(638.88, 407.4), layer Metal2 on net net1820
    after extraction: PATH Metal1 P(638880 413280) ITERM TVIA P(638880 407400) P(636000 407400) PX(636000 406670 0) ITERM

A survey of the wires at each step of the stage on run D3's database found
the rewrite in extraction alone. Removing the fill, starting incremental
global routing, repair and legalisation left every remaining wire as it
was.

=============================  ================  ======  ========
Database                       Extended points   Nets    Read as
                               after a path's            diagonal
                               start
=============================  ================  ======  ========
Run D3, as routed              1,768             1,509   0
The same after extraction      2,884             2,287   1,691
=============================  ================  ======  ========

The last column counts the extended points that the pairing rule above
turns into a diagonal. Routing the extracted database after repair stopped
on them with an error of ``detailed_route`` (DRT-1010), and the 81 nets
that the router named before it stopped were all among those counted. The
stage therefore extracts each database in an openroad session of its own
(``flow/extract.tcl``) and reads the SPEF back, so that the wires it writes
are the router's.

1.3 Global routing of the whole design
--------------------------------------

With every wire taken off, ``global_route -end_incremental`` had to route
all 73,894 nets in its incremental mode, and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

1.4 Slow convergence beside kept wires
--------------------------------------

With only the unwired nets guided, routing no longer multiplies, but it
converges slowly. The remaining violations are shorts and spacing between
two signal nets on Metal2 to Metal5 (940 shorts, 205 spacing and one cut
short after the fifth pass of the second try). The router can move only
the nets that it routes, and the kept wires around them hold their tracks.
New and resized cells also stand where the router had left room only for
fill, so the first try was followed by a second one that also takes the
wires off every net with a pin on a cell within 1 um of a new or changed
cell in the same row::

    [INFO FLW-0970] 622 cells new or changed, 1118 nets changed, 1308 nets beside them unwired
    [INFO FLW-0971] Detailed routing of 3886 nets without wires

That helped only a little (section 3). This cause is open.

2. Stage
========

The stage runs as follows:

1. Extraction of the input in a session of its own, read at the slow corner
   with the capacitance raised by 12% and at the fast corner lowered by
   12%, as sign-off does with the kit's nominal rules, over the estimate
   from placement, which stays on the nets that the repair changes. On run
   D3 this gave the sign-off figures of ``func`` at the slow corner (WNS
   -1.04 ns, 958 slew pins, 90 antenna nets).
2. ``remove_fillers``, ``global_route -start_incremental``, and the pins
   and places of every cell and net.
3. ``repair_design``, useful skew (``flow/eco_skew.tcl``, section 9),
   ``repair_timing -setup`` and ``repair_timing -hold`` (margin
   ``ECO_HOLD_MARGIN``).
4. ``detailed_placement`` with every cell LOCKED whose master did not
   change, and PLACED again after.
5. ``odb::dbWire_destroy`` on every net whose pins changed or moved and on
   every net with a Metal1 or Metal2 shape, or a Via1 or Via2, over a new
   or changed cell widened by two Metal2 tracks a side, ``global_route
   -end_incremental -allow_congestion``, guides set aside on every net that
   still has wires, and ``detailed_route`` (``ECO_END_ITERATION`` passes).
6. Every set-aside guide given back, and ``5_4_eco_route.odb`` written.
7. In a new session (``eco_clean.tcl``): ``repair_antennas`` where
   ``check_antennas`` finds violations, ``detailed_route`` with every net's
   guides (``ROUTE_CLEAN_END_ITERATION`` passes), the antennas again, fill,
   ``global_connect``, ``5_4_eco.odb`` and its SDC, extraction of that
   database, the figures before and after, and message FLW-1044 (an error)
   unless the routing is clean and every net routed.

Note that ``global_route -end_incremental`` also reroutes, and unwires,
some nets that did not change (1,745 in a trial on run D3).

3. Results
==========

The figures before repair are the stage's own, on the extracted input.
They are those of the sign-off run on the same layout (WNS -1.04 ns, 958
slew pins, 90 antenna nets). Setup is at the slow corner, in the flow's
constraints.

=======================  ==========  =========================================
Figure                   Before      Repair (its own estimate)
=======================  ==========  =========================================
Setup WNS (ns)           -1.040      -0.114
Setup TNS (ns)           -22.440     -0.2
Setup endpoints          68          3
Hold WNS, slow (ns)      +0.016      +0.050 after 34 hold buffers
Hold WNS, fast (ns)      +0.017      --
Slew violations          958         0 of 298 nets, 157 buffers
Capacitance violations   16          0
Fanout violations        6           0
Antenna nets             90          146 diodes inserted
Cells                    73,941      74,278 (191 buffers, 146 diodes added,
                                     298 cells resized)
=======================  ==========  =========================================

Neither try reached the end of detailed routing in the time given to this
work, so no figure after routing was measured. The table below gives the
router's violations after each pass, with the first routing of the whole
design on 8 threads for comparison. On 4 threads a pass of the ECO took
about 9 minutes for the first and 3 to 4 for each later one, after 4
minutes of pin access.

======  ===============  ==========================  ==========================
Pass    First routing    First try (2,701 nets)      Second try (3,886 nets)
======  ===============  ==========================  ==========================
0       49,321           34,019                      37,235
1       21,699           5,374                       5,560
2       21,040           4,654                       4,615
3       1,439            2,176                       1,856
4       294              1,561                       1,466
5       182              1,449                       1,146
6       160              1,214                       994
7       135              1,093                       906
8       135              --                          879
9       81               --                          809
======  ===============  ==========================  ==========================

The second try was stopped after its tenth pass, 53 minutes into the
stage, of which 50 were detailed routing (4 of them pin access).

4. Third try
============

The router never moves a kept wire. After a routed trial all 73,610 kept
nets matched run D3's DEF, and every violation lay between a routed net
and a kept one, or on a routed net alone. Two causes were found in the
router's reports.

1. Kept Metal2 wires over the old fill sites shorted the vias of the new
   cells' pins. In a trial with 104 hold buffers only, 104 of the 107
   violations left after pass 3 lay on a new cell. The stage now unwires
   every net with a Metal1 or Metal2 shape over a new or changed cell.
2. Without ``-allow_congestion`` the incremental global routing unwired
   1,751 unchanged nets to clear its overflow, and 649 of 1,146 violations
   after pass 5 of the second try lay on them (307 at channel 0's mouths).
   With it, 4 unchanged nets are unwired, and the guides keep an overflow
   of 305 (at most 4 tracks across and 3 along).

The repair did not crowd the mouths: of 771 new or changed cells, 7 went
to channel 0's west mouth, 18 to its east mouth and 257 to the south strip.

==================================  =====================  ===================  ============
Trial on run D3                     Nets routed            Violations by pass   Time
==================================  =====================  ===================  ============
104 hold buffers, old rule          389                    1,011, 163, 170,     stopped after
                                                           107                  pass 3
104 hold buffers, nets over new     544                    1,887, 208, 167, 0   21 min
cells unwired
Full repair, both fixes             3,395                  32,181, 2,945,       stopped at
                                                           2,283, 252, 85, 55,  70 min
                                                           55, 27, 27, 25, 25
==================================  =====================  ===================  ============

The hold-only trial routed clean. Extracted after it, hold rose from
+0.016 to +0.155 ns at the slow corner and from +0.017 to +0.078 ns at the
fast corner, setup stayed at -1.04 ns, and the antenna count went from 90
to 92. The full repair (146 diodes, 234 buffers and 176 resized cells from
design repair, 123 resized by setup repair from -0.70 to -0.11 ns, 105
hold buffers) stopped at 25 violations: 14 Metal4 shorts to VDD or VSS on
nets of new buffers at the corners of channel 0's mouths, beside the
upright Metal4 supply pins of slot 1's macros, and 11 Metal2 and Metal5
shorts at the same mouths and in the south strip. Its wire length was
6,348,156 um against run D3's 6,197,133 um. These trials ran on 3 threads
beside other jobs; the stage in ``flow/eco.tcl`` has not yet run end to
end as ``make eco``.

5. Fifth try: rounds of rip-up
==============================

The router of the stage never moves a wire that it is not given, so a
violation between a routed net and a kept one can stay through every pass.
Two trials on run D3's database (this session, 3 threads, not committed)
gave the stage rounds: after ten passes, the signal nets of the violations
left lose their wires and are routed again, three rounds at most. The
repair and the first routing were those of section 4 (771 cells new or
changed, 3,395 nets routed), which stood at 20 violations after passes 8
to 10.

1. The nets named in each violation got back the guides that they had
   before the round (21 nets each round).
2. The nets named and every signal net with a wire within 2 um of a
   violation lost their wires (181, 168 and 158 nets). Their new guides
   cover the gcells of their old wire, widened by one gcell, on its layers
   and those above and below.

==========  =====================================  ==================================
Round       Trial 1, violations after each pass    Trial 2, violations after each pass
==========  =====================================  ==================================
First       26,730, 3,016, 2,377, 226, 72, 54,     the same
routing     46, 46, 20, 20, 20
1           605, 99, 71, 58, 58, 39, 39, 38, 38,   2,471, 157, 70, 40, 36, 36, 21,
            34, 34                                 21, 21, 21
2           619, 113, 85, 72, 72, 53, 53, 52, 52   2,378, 163, 85, 25, 25, 22, 22,
            (stopped)                              21, 21, 21, 21
3           --                                     2,213, 172, 61, 36, 28, 27, 27,
                                                   25, 25, 25, 25
==========  =====================================  ==================================

Neither trial cleared the violations. Each of the 21 left after trial 2's
first round stood on the same nets and at the same place as one of the 34
left after trial 1's first round: Metal4 shorts to VDD and VSS of two nets
at x = 645 to 680 um beside the macro rows' west end in channel 0, Metal5
shorts at the rows' west edge (x = 621 um), and Metal2 shorts and spacing
at channel 0's east mouth and in the south strip. Routing the nets around
them again, with wider guides, did not move them, so their cause is
likely in the places or pins of the cells beside them, which were not
examined. Trial 2 went on into the stage's antenna rounds. The first found
55 nets over the rules, put in 121 diodes and routed 588 nets to 36
violations, and its three rip-up rounds ended at 37 each. The second found
6 nets and changed 12 cells, and its rounds ended at 37, 44 and 47. The trial was
stopped there, after 3 hours 5 minutes, to free the cores for run R1's
sign-off, so it wrote no database. The rounds were not committed.

6. Run R1
=========

The stage as committed (``flow/eco.tcl``) ran on run R1's routed database
(``5_2_route.odb``, after its antenna repair) on 4 threads, without the
rip-up rounds of section 5. Its own extraction read the sign-off run's
figures before the repair: setup -0.673 ns at the slow corner on 55
endpoints. Design repair put 62 buffers on 64 nets over the slew and fanout
limits, setup repair resized 73 cells and left 4 endpoints, all on the
register port's read data (``HRDATA[10]`` at -0.460 ns), and hold repair
added 88 buffers. The legalization moved only those 222 cells (at most
118 um), and 1,346 nets were routed again: 442 whose pins changed and 879
with wires over the moved cells.

==========  ===================================================================
Passes      Violations after each pass
==========  ===================================================================
0 to 9      16,588, 2,013, 1,782, 634, 320, 218, 136, 112, 110, 97
10 to 19    89, 84, 80, 79, 79, 79, 35, 35, 35, 28
20 to 31    27, 26, 26, 24, 24, 24, 24, 22, 22, 21, 21, 21
==========  ===================================================================

After pass 31, 65 minutes into the routing, 16 of the 21 violations lay in
the crowded box at channel 0's east mouth (x = 1,860 to 1,960 um,
y = 440 to 560 um), 3 in the register port box and 2 at channel 1's west
mouth, 18 of them shorts. The count had not fallen below 21 in the last
five passes, so the stage was stopped there and wrote no database. The
repair itself met every setup path but the register port's read data,
which the RTL now takes out of the address phase (design review,
section 12). The routing of the repair stalls where the router has no
free track, and the legalization on the global routes now leaves that box
less full (``closure.rst``, section 4.12).

7. Not checked
==============

No figure after routing was measured, and neither the fill stage
(``flow/fill_routed.tcl``) nor the final stage was run on an ECO database.
The chain in ``flow/flow.mk`` was checked with ``make -n fill`` only. The
antenna rounds after routing did not run. The stage was run only on a
database with fill, which it removes first. Sign-off was not run.

8. Run V3r
==========

The stage ran on run V3r's routed database (``5_2_route.odb`` after the
route cleanup, no violation, RTL e38ad44), each run in a copy of that
build folder on 6 threads, beside one another and a DRC run. Its own
extraction read -0.854 ns after design repair against the sign-off run's
-0.865 ns before it. Design repair put 73 buffers on 76 nets and resized 8
cells for 83 slew violations in every run.

=======  ==========================  ==================  ====================================
Run      Script                      Repair              Routing
=======  ==========================  ==================  ====================================
ECO-A    without skew, every net     31 cells resized,   47 violations after pass 4, 31 after
         keeps its guides            2 hold buffers;     passes 7 and 8; stopped
                                     -0.798 ns at
                                     ``in_ready``
ECO-B    without skew, guides of     as ECO-A            734 nets: 33 after pass 7, 2 after
         kept nets cleared                               pass 25, 1 after pass 30 (62 min);
                                                         9 antenna nets, 13 diodes, 78 nets
                                                         routed again, 2 violations left
ECO-C    with skew, every net        see ECO-D           stopped in its first pass, once
         keeps its guides                                ECO-B had shown the better mode
ECO-D    with skew (commit           114 registers       1,416 nets: 31 after pass 7, 1 after
         c3c70b2), guides of kept    skewed (117 delay   pass 21 to pass 30; 12 antenna nets,
         nets cleared, rip-up        cells), 20 cells    18 diodes, 105 nets routed again, 2
         rounds                      resized, 23 hold    violations (Metal5 spacing at
                                     buffers; -0.071 ns  x = 1,937 um, y = 482 um, channel 0's
                                     on one endpoint     east mouth) after 30 passes; rip-up
                                                         round 1 under way at the landing
ECO-E    as ECO-D, with the guides   as ECO-D            1 after pass 30; antenna round: 12
         given back (commit                              nets, 18 diodes, 50 nets without
         d77ad3e), 12 threads                            wires got back their guides, 2 after
                                                         30 passes; rip-up round 1: 2 nets
                                                         unwired, 1 got its guides back,
                                                         routing 3 nets when the session
                                                         ended
=======  ==========================  ==================  ====================================

The machine was replaced before run ECO-E could be read again, so its end
and its database are lost.

ECO-B wrote its database and stopped with the stage's error, with 2
violations and nets left without wires. Read back, its database has 44
signal and clock nets of two or more pins without a wire, and
``design_is_routed`` is false. None of them has a guide. The first
routing clears the guides of every net that keeps its wires, and the
incremental global routing gives guides only to nets whose pins or cells
change, so a net that a later round unwires only because it passes over a
new cell (20 in ECO-B's antenna round) is never routed again. Which round
unwired each of the 44 was not traced.
Reconnecting a pin of each of them inside ``global_route
-start_incremental`` and ``-end_incremental``, in a session on ECO-B's
database, gave none of them a guide either. The rip-up rounds of ECO-D
unwire nets in the same way and meet the same fault. The stage now keeps
the guides that it clears, by net name, and gives them back to any net
that a later round leaves without wires and without guides (message FLW-0975 at commit d77ad3e, FLW-1042 since). A
session on run V3r's routed database that cleared every kept net's guides
and then unwired one of them restored its eight guides; the stage has not
yet routed with it end to end: run ECO-E reached its first rip-up round
with the guides given back and did not end. No ECO database has reached
the sign-off command, and no figure after the ECO's routing is given.

9. Skew at the registers at ports
=================================

The sign-off command holds the registers at ports within 300 ps of their
clock's mean arrival at every corner ('clocks'). The mode ``shift`` times
``scan_enable`` into the scan enable pin of every scan register, so every
register is taken here as one at a port. The skew of runs ECO-D and ECO-E
took no account of this. Its chains go up to 0.98 ns, and its choice rule
gives ``in_ready`` (D at -0.85 ns, launched paths at +1.116 ns) the chain
of 0.79 ns, which puts that register's clock about 0.7 ns after the mean;
on run V3r it arrived 0.055 ns before the mean (2.140 ns against 2.195 ns
at the slow corner). Which chain the runs gave it is not in a kept log. Its estimate of -0.071 ns
therefore rests on a clock that sign-off refuses.

The stage now measures each register's clock against its clock's mean
arrival at each corner, with the same measure as the constraints' port
budgets (``at_mean_arrival``), and takes only a chain whose delay leaves
the clock no later than 0.25 ns after the mean (``ECO_SKEW_LATE``: the
command's 300 ps, less 50 ps for the difference between the stage's
extraction and sign-off's). Message FLW-1041 counts the registers that
this holds short of the target. For ``in_ready`` this allows about 0.3 ns,
so the stage's repair of that path cannot close it: its estimate without
skew was -0.798 ns (run ECO-A).

10. Parasitics of changed nets and the cleanup session
======================================================

A build of commit 252a299 from a clean checkout on two other machines
stopped in this stage, with the stage's error after its three rip-up
rounds. Its output, as reported and not run again here, read:

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Slew violations          31          218
Capacitance violations   0           28
Fanout violations        3           2
DRC violations           --          36
Unrouted nets            --          0
=======================  ==========  ==========

Two causes were found in trials on the flow's small example design of the
same platform (``gcd``, routed by the flow's own scripts on 2 threads),
with the stage's settings and its own extraction.

1. The stage read its extraction without any estimate behind it. A net
   that the resizer changes loses its extracted parasitics, and with no
   estimate the resizer takes it as a wire of no length::

       [WARNING EST-0027] no estimated parasitics. Using wire load models.

   After a design repair at a 0.2 ns slew limit, 88 drivers had no
   parasitics against 7 with the estimate from placement read first, and
   the repair's own view of setup was 0.17 ns better than with the
   estimate (-0.461 ns against -0.628 ns). With the estimate first, a net
   that the repair leaves keeps its extracted load (0.0012 pF of wire on
   ``_082_`` either way, 0.0021 pF by the estimate alone), so the figures
   before the repair are the same. The stage now reads the estimate first
   (step 1 of section 2).
2. A second detailed routing in one session did not start from the
   database. The stage with one routing pass (``ECO_END_ITERATION`` = 1)
   and one rip-up round left 60 violations after the routing and 92 after
   the round. A routing of every net with its
   guides given back, in the same session, stood at 124, 124, 124, 93, 92,
   92, 92 and 92 after passes 0 to 6 and 10. The database that it wrote,
   routed in a new session with the same settings, read 23, 23, 23 and 0
   after passes 0 to 3. The stage now routes the changed nets once and
   hands what is left to a session of its own (steps 6 and 7 of
   section 2), and the in-session antenna and rip-up rounds are gone.

The stage as committed at 0ac9336, on the same trial database:

===========================  ===========================  ================
Setting                      Routing of the changed nets  Cleanup session
===========================  ===========================  ================
``ECO_END_ITERATION`` = 1    178, 60                      82, 82, 82, 0
``ECO_END_ITERATION`` = 30   178, 60, 49, 0               23, 23, 23, 0
===========================  ===========================  ================

No EST-0027 warning was printed, and both runs ended with the stage's
figures (setup -0.820 ns before, -0.533 and -0.566 ns after, no slew,
load or antenna violation) and no DRC violation. The count of 0 at the
end of the first session was not what the new session found on the same
database (23 after its first pass), so the stage's verdict is taken from
the cleanup session only.

On this design the stage of commit 0ac9336 (with ``ECO_END_ITERATION``
set to 10 for the trial) was started once, as run ECO-F, on a copy of run
W2's global routes taken through the 12 capped passes of detailed routing
without the flow's antenna repair (15 violations left, 69 nets over the
antenna rules). Its antenna repair ahead of ``repair_design`` put in 90
diodes, and ``repair_design`` then stopped the stage, once the estimate
from placement was in::

    [ERROR EST-0104] inconsistent parasitics state

Commit 402dd8b removed that repair from ``flow/eco.tcl``: the cleanup
session repairs antennas before it routes (step 7), and since commit
16aa941 the route cleanup repairs the route stage's antennas before the
ECO stage starts (Run record: sign-off closure, section 4.22). The stage
has not run to its end on this design's routed database since these
changes.

11. First run to the end, detoured guides and run ECO-G
=======================================================

Run X1 (commit 16aa941) took the stage to its end on this design's routed
database: design repair, skew on 122 registers, timing repair, routing of
1,469 unwired nets (17,758 violations after pass 0, none after pass 26)
and the cleanup session (8 diodes for 6 antenna nets; 178, 11, 11 and 0).
Its own extraction then read setup -4.323 ns against -0.859 ns before,
and hold -0.614 ns at the fast corner. The nets that it rerouted took
their guides from the incremental global routing, which counted the kept
routes as usage and sent some of them in loops of more than a millimetre
round the write check (Run record: sign-off closure, section 4.24).

Since commit 92565e2 a net to be routed whose guides reach more than twice
its pins' box plus four gcells gets one guide on each of Metal1 to Metal5
over that box and a gcell round it, and the stage logs their number
(FLW 972). Run ECO-G, the stage of 92565e2 on a copy of run X1's routed
database, boxed 36 nets and ended clean (1 violation after pass 26 of the
routing, 0 after pass 3 of the cleanup) with setup at -0.310 ns (7
endpoints), slew on 7 pins and one hold miss of 0.038 ns at the fast
corner, at the scan input of a register behind a delay cell. The
stage's hold repair had used a margin of 0.03 ns.
