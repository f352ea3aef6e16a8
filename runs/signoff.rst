.. ============================================================================
.. signoff.rst   whole sign-off run on the routed layout
.. ============================================================================

===========================
Run record: whole sign-off
===========================

The layout is run V0c of the runs table: the RTL and constraints of commit
c62a862 through the flow of commit 14f1136 on 12 threads, global routing
without overflow, detailed routing capped at 12 passes and the route
cleanup stage after it, which ended with no violation. ``signoff run
signoff/pilotfish_spl.toml --record`` ran every check on its GDS, database
and synthesized netlist in a checkout of commit 14f1136, with ``func``,
``shift`` and ``bist`` timed at the slow, typical and fast corners, and
power and static drop from ``test=virus``. It took 43 minutes. Its verdict
is SIGNOFF FAIL, with 26 checks passed, slack and electrical open, and
goals failed only because the pending row on the outline had nothing left
to fail (all six goals items passed, and the row is now removed). The run
wrote its main figures to ``signoff.csv``. ``signoff/summary.txt`` holds
its status lines, and ``signoff/setup_func_slow.txt`` and
``signoff/hold_shift_fast.txt`` its worst setup and hold paths.

1. Passed
=========

lock, design, size, placement, structure, bench (13 items, the runs in 50
s), antenna, equiv and rtl (the final netlist against the synthesized one
and the RTL), crossings, coverage (98.86% of lines, 96.20% of toggles),
grid, parasitics, corners, macros, constrained, exceptions, clocks, sdc,
routing (the router's own checker finds no violation and no short), power,
mutants (27 of 30 and 16 of 20 killed), gatesim (18 of 18 on the final
netlist), ir, lvs and drc (the kit's deck, no violation).

The figures of the passed checks are listed below.

============================================  ==========================
Figure                                        Value
============================================  ==========================
Power in the virus window                     101.03 mW (34.09 in clocks)
Static drop, worst rail                       3.71 mV, 0.309% (limit 1.6%)
Die and core area                             5.0845 mm2, 4.8122 mm2
Core aspect                                   1.3745
Cells, synthesized and placed                 107,771 and 85,626
Wire length                                   7.43 m
============================================  ==========================

2. Open
=======

The open checks and their misses are listed below.

=============  =============================================================
Check          Misses
=============  =============================================================
slack          Setup in func and bist at the slow corner, -1.464 ns on 222
               of 25,912 endpoints, TNS -117.99 ns: ``in_ready`` and 116 of
               panel 2's write records from panel 2's realigner address,
               panel 2's skid buffer (-0.605 ns), the configuration bounds
               (-0.341 ns), panel 0's read requester and write records
               (-0.294 ns) and 72 HCLK copy registers from ``HWDATA[0]``
               (-0.183 ns). Hold in shift at the fast corner, -0.0075 ns at
               one endpoint, ``bist_enable`` into the first stage of its
               synchronizer. The other 60 items pass.
electrical     Slew over 0.75 ns on 51 pins at the slow corner in func and
               bist, worst 1.112 ns. 48 ports meet logic with no buffer
               between (``HRDATA`` among them). Capacitance and fanout pass.
=============  =============================================================

The setup paths of panel 2 pass through slot control's compare of the
write address with zero, whose gates the placer spread along channel 2
(``closure.rst``, section 4.16). Commit 36ae924 registers a word 0 flag in
the realigner instead, which takes the compare off those paths.

3. The project's own checks on the layout
=========================================

``make scripts-check`` on the same layout, with the sign-off run's
parasitics and drop, on 3 threads:

=======================  ===================================================
Check                    Result
=======================  ===================================================
Scan shift               8 chains of 1,519 and 1,520 flops shift in order on
                         the final netlist
Memory BIST              March C- passes on all 12 macros
Four-state check         No control output unknown after reset
TopMetal2 spacing        5.000 um smallest gap, at least 5 um
Floorplan                Every target passes
Fences                   Fail: 266 of 956 register port registers east of
                         x = 613.4 um
Clock report             Fail: slot 1's 512x64 ``A_CLK`` has 0.044 ns of
                         hold margin at ``A_DIN[60]`` at the fast corner,
                         against 0.05 ns. clk_core's registers at 1.908 to
                         2.396 ns (slow), clock-path slew 0.222 ns worst
Drop maps                VDD 3.71 mV, VSS 3.32 mV worst (4.64 and 4.15 mV at
                         1.25 times the power, against 24 mV)
=======================  ===================================================

The drop maps are in ``drop/``: ``run_v0c_*`` from this layout, beside the
maps of earlier runs, all at the power of their sign-off run's virus
workload and on the same colour scale.

Run V3r
=======

Run V3r (commit e38ad44 from synthesis, ``runs/closure.rst``, section
4.19) was signed with ``signoff run signoff/pilotfish_spl.toml -j 10
--record`` in a checkout of commit 4319a3a. The session ended while its
DRC decks ran, after every other view had its verdict, so the run wrote
no SIGNOFF line and no record to ``signoff.csv``. DRC was then run alone
on the same GDS (``--only drc -j 3``, 8,966 s) and passed.
``signoff_v3r/summary.txt`` holds the console output of both runs, and
``signoff_v3r/setup_func_slow.txt`` the worst setup path, read with
OpenSTA on the run's database, SPEF and ``func`` constraints.
