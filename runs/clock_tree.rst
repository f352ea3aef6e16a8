.. ============================================================================
.. clock_tree.rst   clock tree of the committed flow
.. ============================================================================

=========================
Run record: clock tree
=========================

The clk_core tree is built by ``flow/clock_trunk.tcl``: a trunk of
sg13g2_buf_16 stages along the south strip and up both columns, fourteen
taps (a column tap at each band, a tap at each end of each channel and two
in the south strip), and one macro driver for each band and side. The tree
builder makes the leaf trees below the taps and below each clock gate, and
the HCLK tree. ``flow/clock_balance.tcl`` then brings every group of
registers to the latest group's latency and delays each macro driver until
its macros lead the earliest register at their pins by 0.88 ns at the slow
corner.

The figures below are from ``scripts/clock_report.tcl`` on the clock-tree
database of run B of the routing record (commit d21d42a's flow, RTL bb89d6c,
8 threads), with placement parasitics, so they are not yet those of the
routed layout. The flow's log of that run reads "Clock taps at 3.76 ns
within 0.05 ns after 456 delay buffers in 26 rounds". After the tree and its
repair the flow measured a setup WNS of -0.33 ns (TNS -0.71 ns) and a hold
WNS of +0.03 ns at the slow corner in its own constraints.

=========  ======  ======  =======  =======  =======  ========
Clock      Corner  Leaves  Min      Mean     Max      Skew
=========  ======  ======  =======  =======  =======  ========
clk_core   slow    9,271   3.619    3.861    4.141    0.523
HCLK       slow    2,229   1.378    1.506    1.642    0.263
clk_core   fast    9,271   1.737    1.857    2.183    0.446
HCLK       fast    2,229   0.678    0.737    0.850    0.172
=========  ======  ======  =======  =======  =======  ========

Latencies are in ns. The macro lead is measured at each macro clock pin
against every register that drives or captures that macro's pins. Its
limits are 0.8 to 1.0 ns at the slow corner and at least 0.35 ns at the fast
corner. The table below gives the lead at the ``A_CLK`` pins, whose
``A_BIST_CLK`` pins read the same.

=========  ================  ====================  ====================
Slot       Macro             Slow min/mean/max     Fast min/mean/max
=========  ================  ====================  ====================
0          512x32            0.865 0.939 1.134     0.409 0.569 0.782
0          512x64            0.818 0.967 1.201     0.444 0.611 0.818
1          512x32            0.779 0.926 1.116     0.425 0.570 0.761
1          512x64            0.819 0.969 1.216     0.460 0.628 0.828
2          512x32            0.904 0.942 1.052     0.384 0.466 0.520
2          512x64            0.884 0.917 1.041     0.389 0.476 0.527
3          512x32            0.890 0.947 1.054     0.384 0.472 0.505
3          512x64            0.870 0.918 1.043     0.389 0.478 0.507
4          512x32            0.857 0.900 0.985     0.351 0.436 0.499
4          512x64            0.827 0.866 0.968     0.344 0.434 0.488
5          512x32            0.818 0.930 1.001     0.351 0.444 0.496
5          512x64            0.795 0.898 0.974     0.344 0.440 0.483
=========  ================  ====================  ====================

The check fails on 20 of 24 pins at the slow corner and 4 at the fast one.
The balance sets each driver's lead against the earliest register only,
and the registers beside one macro spread by 0.1 to 0.4 ns, most in band 0,
so the latest register sees up to 1.216 ns. The lead cannot be narrowed by
the macro branch alone: in band 2 the slow maximum is already at 1.0 ns
while the fast minimum is 0.344 ns. Narrowing the spread of the channel
registers' latencies is the fix, and it is open.

Run D3
======

Run D3 (routing record, section 6) adds three changes to the tree. Clock
gates whose registers spread over several bands, or over more than 650 um
of one band, get a copy for each further band or tap region before the
tree is built (150 copies), after the tree builder had cloned two such gates
and left the clones without a clock. HCLK gets a trunk and six taps in
place of one tree from its port. The balance groups the registers that a
gated net clocks directly behind one buffer. The flow's log reads
"clock_tap_* taps at 2.77 ns within 0.05 ns after 432 delay buffers in 17
rounds" and "clock_hclk_tap_* taps at 1.65 ns ... 2 rounds". After the tree
and its repair, the flow measured a setup WNS of -0.18 ns (TNS -0.66 ns)
and a hold WNS of +0.05 ns at the slow corner in its own constraints.

The figures below are from ``scripts/clock_report.tcl`` on run D3's
clock-tree database (8 threads), with placement parasitics.

=========  ======  ======  =======  =======  =======  ========
Clock      Corner  Leaves  Min      Mean     Max      Skew
=========  ======  ======  =======  =======  =======  ========
clk_core   slow    9,426   2.617    2.808    3.018    0.402
HCLK       slow    2,236   1.522    1.634    1.701    0.178
clk_core   fast    9,426   1.256    1.359    1.462    0.207
HCLK       fast    2,236   0.759    0.820    0.925    0.167
=========  ======  ======  =======  =======  =======  ========

=========  ================  ====================  ====================
Slot       Macro             Slow min/mean/max     Fast min/mean/max
=========  ================  ====================  ====================
0          512x32            0.883 0.927 0.983     0.346 0.381 0.419
0          512x64            0.866 0.913 0.989     0.361 0.404 0.445
1          512x32            0.841 0.898 0.981     0.347 0.368 0.419
1          512x64            0.872 0.912 0.995     0.352 0.404 0.454
2          512x32            0.901 0.975 1.085     0.376 0.432 0.485
2          512x64            0.912 0.953 1.090     0.381 0.430 0.490
3          512x32            0.911 0.961 1.091     0.376 0.421 0.489
3          512x64            0.915 0.973 1.095     0.381 0.438 0.493
4          512x32            0.914 0.944 0.964     0.325 0.407 0.450
4          512x64            0.890 0.923 0.970     0.334 0.407 0.447
5          512x32            0.898 0.935 0.993     0.326 0.404 0.443
5          512x64            0.885 0.923 0.998     0.333 0.409 0.452
=========  ================  ====================  ====================

The lead now fails on 8 of 24 pins at the slow corner (band 1, up to
1.095 ns) and on 12 at the fast corner (bands 0 and 2, down to 0.325 ns),
against 20 and 4 in run B. The window at the slow corner is 0.2 ns wide, and
the registers beside one macro still spread by 0.06 to 0.18 ns, so one lead
target for every driver does not fit both corners. It stays open.

The report now also gives the slew at every pin of every clock net against
the at-speed constraints' limit of 0.75 ns. On run D3's tree the worst is
0.214 ns at the slow corner and 0.199 ns at the fast corner, on 19,637
pins. The check was seen to fail once: with the limit set to 0.10 ns in a
copy of the constraints, it reported 507 pins over and exited with an
error.

Macro pin slacks on the routed layout
=====================================

The lead is now the design aim of the macro branch, and the report judges
what the lead is for: setup, hold, slew and load at every macro pin, with
0.05 ns of margin (5 fF for load), in ``func``, ``shift`` and ``bist`` at
the slow and fast corners. Each corner and mode is timed in its own
session, with the constraints of the mode and the extracted parasitics of
the corner. On run D3's layout it ran as ``make clock-report`` with
``SIGNOFF_OUT`` naming the whole sign-off run of ``signoff.rst``, so it read
that run's ``parasitics/slow_1p08V_125C.spef`` and
``parasitics/fast_1p32V_m40C.spef``. Every one of the six sessions failed.

The worst slack of each kind over the 24 macro clock pins is given below
for ``func``. ``bist`` gave the same figures, and ``shift`` the same except
setup (32.877 ns slow, 37.118 ns fast), because its constraints set no
design-wide slew limit and the macro's own 0.595 ns limit was the binding
one in every mode.

======  ============  =========  ========  =========  ==========  ===========
Corner  Lead (ns)     Setup      Hold      Slew       Load (fF)   Under
======  ============  =========  ========  =========  ==========  ===========
Slow    0.855-1.149   1.351      0.016     -0.190     -45.4       12 of 24
Fast    0.363-0.494   5.592      0.032     0.029      -22.9       6 of 24
======  ============  =========  ========  =========  ==========  ===========

Some lines of the slow session read::

    g_slot[2].u_line_slot.u_wide.u_macro/A_CLK         slew    -0.190 ns at A_ADDR[0]
    g_slot[1].u_line_slot.u_wide.u_macro/A_CLK         load     -45.4 fF at A_DOUT[27]
    g_slot[5].u_line_slot.u_wide.u_macro/A_CLK         hold     0.016 ns at A_DIN[48]
    Macro pins, func mode, slow corner: 12 of 24 clock pins with a slack under 0.050 ns (setup, hold, slew) or 5.0 fF (load); lead aim 0.80 to 1.00 ns

Setup passes with more than 1.3 ns everywhere, so the read path has the
room that the lead was meant to give it. The misses are of three kinds.
Inputs of 9 macros (address, data and write enable) see more than the
0.595 ns slew limit of the macro's Liberty at the slow corner, and three
more clock pins keep less than 0.05 ns of it. These are the pins that the
sign-off's electrical check lists in ``shift``. ``A_DOUT`` of three macros
in slots 0 and 1 drives up to 109 fF, against 64 fF. The input hold of the
512x64 macros is met everywhere but by only 0.016 to 0.045 ns in slots 3 to
5 at the slow corner and in slots 1 and 3 to 5 at the fast one. The lead on
those clock pins is 0.855 to 1.137 ns at the slow corner, within or above
the aim, so the thin hold is not explained by a short branch. Those paths
were not examined further. Buffering the macro input nets and the long
``A_DOUT`` nets after routing is the next fix, with delay on the few tight
``A_DIN`` hold paths.

The check was seen to fail on bad input, each time in the ``func`` session
at the slow corner alone. With ``CLOCK_MARGIN=3.0`` it reported 24 of 24
clock pins under the margin and exited 1. With the slow SPEF cut after its
40,000th net it stopped with "leaves 33894 drivers without full
parasitics" and exited 1, and with the file cut in the middle of a line
with the reader's syntax error. With the margins set to -1 ns and
-100 fF, where every miss above is inside the bar, it reported 0 of 24 and
exited 0.

Run R1
======

Run R1 is the first routed layout with the tree of the trunk script
(``flow/clock_trunk.tcl``), HCLK balanced to clk_core, and the read capture
registers placed at their macro pins. ``make scripts-check`` ran on its
final database with ``SIGNOFF_OUT`` naming its whole sign-off run
(checkout of commit bcccf7c, 4 threads). The register arrivals on the
sign-off parasitics read as follows.

=========  ======  ======  =======  =======  =======  ========
Clock      Corner  Leaves  Min      Mean     Max      Skew
=========  ======  ======  =======  =======  =======  ========
clk_core   slow    9,697   2.151    2.332    2.844    0.693
HCLK       slow    2,236   1.858    2.297    2.511    0.654
clk_core   fast    9,697   0.958    1.003    1.146    0.189
HCLK       fast    2,236   0.828    1.010    1.091    0.263
=========  ======  ======  =======  =======  =======  ========

The mean insertion at the slow corner fell from 2.81 to 2.33 ns, and
HCLK's mean now lies within 0.04 ns of clk_core's, which closed the shift
hold misses of run D3. The spread of clk_core's registers at the slow
corner rose from 0.40 to 0.69 ns on routed parasitics. The aims of about
2 ns, at most 0.25 ns of skew and delay buffers in the tens are therefore
not met, and the row ``clock_tree`` stays open.

The macro pin slacks over the 24 macro clock pins are given below for
``func``. ``bist`` gave the same figures and ``shift`` the same except
setup (32.043 ns slow, 36.689 ns fast). The load column is the headroom
below the pin's limit.

======  ============  =========  ========  =========  ==========  ===========
Corner  Lead (ns)     Setup      Hold      Slew       Load (fF)   Under
======  ============  =========  ========  =========  ==========  ===========
Slow    0.754-1.233   0.517      0.164     0.046      51.2        1 of 24
Fast    0.357-0.478   5.163      0.061     0.190      53.0        0 of 24
======  ============  =========  ========  =========  ==========  ===========

Against run D3, the ``A_DOUT`` loads and the input slews are within their
limits on every macro, and hold at the inputs has 0.164 ns at the slow
corner. One pin stays under the margin in every mode at the slow corner::

    g_slot[1].u_line_slot.u_wide.u_macro/A_CLK         slew     0.046 ns at A_DIN[7]

So the report fails, by 4 ps of slew margin at one data input, and the row
``macro_pins`` stays open with that figure. The worst clock-path slew is
0.308 ns at the slow corner and 0.118 ns at the fast one, on 17,196 pins,
none over 0.75 ns.

Runs T1 to T9
=============

Runs T1 to T9 build the tree again on run S6's placement (RTL of commit
f4cfa30, placed by the flow of commit 082c2fa), each with one change to the
tree scripts, on 4 threads. Run T0 is the tree of commit 082c2fa built
again from the same placement. Its log matched run S6's line for line
("clock_tap_* taps at 2.44 ns within 0.05 ns after 151 delay buffers in 7
rounds").

Run T0's latest groups are the gated registers of band 2's west channel and
column, at 2.44 ns. Of that, 1.36 ns is the trunk to band 2's node (six
sg13g2_buf_16 stages, about 0.53 ns a millimetre), 0.33 ns the branch and
tap, 0.13 ns a feeder, 0.22 ns the gate and 0.40 ns the two buffer levels
below it. The ungated registers of the same tap come 0.25 ns after the tap.
Band 2's west macros were clocked at 1.58 ns behind the node and must lead
the registers by 0.88 ns, so no register could come before 2.46 ns whatever
its own tree. Two more causes showed on earlier layouts. On run S6's global
routes the spread was 0.46 ns, and the latest registers were copies of
gates for one to eight registers in a column, with four or five delay gates
on their path (2.76 ns against the target of 2.44 ns). On run R1's routed
layout band 2's groups, which take no delay, came first (2.15 to 2.28 ns),
and the delayed groups of band 0 and the south strip came at 2.33 to 2.53
ns, because routed wire is faster than its estimate and delay gates are
not.

Three changes are kept. The balance holds the register target at or above
the latest macro branch plus the lead (commit a05b78a). Band 2's macro
drivers sit beside the last trunk stage and take its input, band 2's taps
hang on its node, and every gated tree has two levels whatever the number
of its registers (commit 77071b0, run T5). Band 0's taps and macro drivers
and the south strip's taps are fed through trunk buffers and wire in place
of delay gates (commit 810143e, run T9).

The table below gives the tree stage of every run at the slow corner. The
latencies of clk_core's 9,697 registers (min, mean, max and spread, in ns)
come from an STA session on each clock-tree database with placement
parasitics and the flow's fitted wire values, without derates. The delay
buffers are counted on clk_core, HCLK and the macro branches. Setup, TNS
and hold are the flow's own figures after the stage's repair.

===  ==========================  =====  =====  =====  ======  ========  =============  =====  =====  ====
Run  Flow                        Min    Mean   Max    Spread  HCLK max  Delay buffers  Setup  TNS    Hold
===  ==========================  =====  =====  =====  ======  ========  =============  =====  =====  ====
T0   082c2fa                     2.354  2.430  2.564  0.210   2.558     151, 31, 11    -0.07  -0.19  0.08
T1   a05b78a, leaf gates         2.357  2.488  2.654  0.297   2.558     1479, 33, 12   -0.13  -0.27  0.08
T2   a05b78a, tap groups         2.342  2.439  2.590  0.248   2.549     200, 28, 8     -0.08  -0.19  0.08
T3   a05b78a, drivers at trunk   2.329  2.429  2.595  0.266   2.550     146, 28, 17    -0.06  -0.22  0.08
T4   T3, two-level gates         2.329  2.429  2.563  0.234   2.550     116, 28, 16    -0.09  -0.24  0.08
T5   77071b0                     2.326  2.423  2.524  0.198   2.549     125, 28, 10    -0.06  -0.15  0.08
T6   77071b0, feeds 0, 1, south  2.645  2.730  2.831  0.186   2.847     142, 35, 30    -0.10  -0.32  0.08
T7   77071b0, feeds 0, south     2.333  2.422  2.522  0.189   2.549     99, 28, 11     -0.07  -0.15  0.08
T8   T7, macros on feed          2.401  2.483  2.600  0.199   2.594     135, 34, 7     -0.06  -0.19  0.08
T9   810143e                     2.307  2.392  2.500  0.193   2.477     113, 31, 3     0.00   0.00   0.08
===  ==========================  =====  =====  =====  ======  ========  =============  =====  =====  ====

Runs T1 to T4 and T6 to T8 were not kept. In run T1 every gate was copied
for each cluster of four registers (2,179 copies), each copy became a point
of its own for the balance, and the balance took 1,479 delay buffers. Run
T2 split each region's taps by the depth of the trees below them, and its
40 taps took 200 delay buffers. Runs T3 and T4 also moved the macro drivers
of bands 0 and 1 to the trunk, which gained nothing once band 1's column
registers set the target, and in run T4 hold at ``A_DIN[15]`` of slot 0's
512x64 macro kept only 0.046 ns at the fast corner. Run T6 fed band 1 later
as well, but band 1's west column already held the latest gated groups, and
the target rose to 2.72 ns. Run T7 fed band 0's taps later but left its
macros behind delay gates. The clock report with the platform's wire values
then read 0.72 to 0.79 ns of lead there, and hold at ``A_DIN[56]`` of slot
0's and slot 1's 512x64 macros failed by 0.045 and 0.038 ns at the slow
corner. Run T8 put band 0's macros on a feed with a 500 um rise, which
clocked them at 1.61 ns and raised the target to 2.49 ns.

``scripts/clock_report.tcl`` ran on the clock-tree databases of runs T0,
T4, T5, T7 and T9 in ``func`` at both corners, with placement parasitics
and the platform's wire values. Its latencies (ns) and the macro clock pins
under the margin of 0.05 ns are given below.

===  ========  =========  ========  =========  =========  =============  =====================
Run  Slow min  Slow mean  Slow max  Slow skew  Fast skew  HCLK slow max  Pins under margin
===  ========  =========  ========  =========  =========  =============  =====================
T0   2.064     2.173      2.396     0.332      0.156      2.411          none
T4   2.063     2.175      2.396     0.333      0.155      2.411          1 (fast, hold 0.046)
T5   2.062     2.168      2.317     0.255      0.155      2.411          none
T7   2.054     2.143      2.261     0.207      0.153      2.411          2 (slow, hold -0.045)
T9   2.034     2.124      2.241     0.207      0.144      2.332          none
===  ========  =========  ========  =========  =========  =============  =====================

Runs T4, T5 and T9 went on to the global routes. The figures of run T0 on
its global routes are those of run S6, whose tree is the same. Setup, TNS
and hold are the flow's figures after its repairs. The latencies are from
an STA session with the routes' parasitics and the fitted layer values.

===  =====  =====  ====  ========  ========  =====  =====  =====  ======  =============
Run  Setup  TNS    Hold  Overflow  Wire (m)  Min    Mean   Max    Spread  HCLK min/max
===  =====  =====  ====  ========  ========  =====  =====  =====  ======  =============
T0   -0.43  -3.49  0.04  0         8.88      2.305  2.418  2.762  0.457   2.124 / 2.469
T4   -0.26  -6.47  0.05  0         8.89      2.269  2.394  2.541  0.272   2.107 / 2.473
T5   -0.21  -4.35  0.01  0         8.89      2.234  2.368  2.513  0.279   2.076 / 2.473
T9   -0.23  -2.55  0.01  0         8.88      2.168  2.328  2.501  0.333   2.076 / 2.384
===  =====  =====  ====  ========  ========  =====  =====  =====  ======  =============

Run T9's global routes read -0.23 ns (TNS -2.55 ns) against run S6's -0.43
ns (TNS -3.49 ns), with no gcell over. In an STA session at the slow corner
its reset recovery paths met, where run S6's missed by up to 0.11 ns (-1.05
ns in all) and runs T4's and T5's by up to 0.18 and 0.16 ns. Of its 23
failing endpoints, 13 are slot control registers (mostly
``current_count``). The others are ``in_ready``, an input port crop
register, three rate recovery start registers, three configuration copies,
a BIST compare and a skid buffer's valid flag. Hold reads +0.01 ns against
+0.04 ns. The worst hold path runs from panel 1's read return in channel
1's east half to its FIFO in the west half, whose clock comes 0.23 ns after
the launch at the fast corner. Band 1's two sides are balanced at the slow
corner, and their delay gates shrink more than buffers and wire at the fast
one. Run T9's spread on the global routes (0.33 ns) is wider than run T5's
(0.28 ns), although the means of its bands lie within 0.06 ns (2.28 to 2.34
ns). The rest is within band 1, which is still balanced by delay gates
(2.17 to 2.50 ns).

The aims are met in part. The insertion of about 2 ns cannot be reached by
the tree alone. The latest macro pair of each band is clocked at 1.45 to
1.50 ns (band 2's west pair is 2.7 mm of trunk from the clock pin), so with
the lead of 0.88 ns no register can come before about 2.37 ns with the
fitted wire values, and run T9's target is 2.39 ns (2.12 ns mean with the
platform's values). A shorter path to band 2's west macros or a smaller
lead would be needed, and the lead is what keeps their input hold. The skew
within clk_core is 0.19 to 0.21 ns on the tree's estimate but 0.33 ns on
the global routes, against the aim of 0.25 ns. Delay buffers on clk_core
fell from 151 to 113, not into the tens. Of run T9's delay sites, 76 are
single gates that come before the latest group of their own tap, spread
over ten of the fourteen taps. Hold on the global routes is 0.03 ns below
run S6's.

Detailed routing, the sign-off parasitics, the clock report in ``shift``
and ``bist``, and a drop map after the tree change were not run, so the
routed skew and the macro pin slacks on the routed layout of these trees
are not known.
