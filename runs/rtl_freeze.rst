.. ============================================================================
.. rtl_freeze.rst   RTL freeze and the outline it sets
.. ============================================================================

=======================
Run record: RTL freeze
=======================

The RTL is frozen at commit bb89d6c. Its last changes came from clock-tree
timing at the slow corner in the functional mode: the realigners' output
clock-gate enable (-3.27 ns), the read requester's pointer (-2.08 ns) and
the load enable of the active configuration (-2.82 ns). Later RTL changes
need a reason from a report, a review or a failing test.

The outline is measured at global placement of the frozen RTL with scan
flops, before the clock tree, by ``scripts/check_floorplan.tcl`` on the
database ``3_3_place_gp.odb`` of the committed flow on 8 threads (run B of
the routing record, whose layout is the one signed). Timing-driven global
placement buffers long nets as it goes, so buffers are counted apart, and
utilization is given without them as the specification defines it. The
table below gives the figures.

=================================  ======================
Figure                             Value
=================================  ======================
Macro area                         1,378,934 um2
Standard-cell area, scan flops     1,127,905 um2
Buffers at global placement        111,348 um2
Utilization                        52.1% (54.4% with buffers)
Core                               2,571.84 x 1,871.10 um
Core area                          4.812 mm2
Aspect ratio                       1.375
Channels, band gaps                148.9 um, 31.7 um
Scan flops                         11,654 in 8 chains of 1,456 and 1,457
=================================  ======================

``flow/outline.tcl`` derives the outline from the synthesized netlist, so
the same RTL gives the same core. The sign-off configuration holds it as two
goals: a core area of at most 4,812,200 um2 and an aspect ratio of 1.2 to
1.4. The locked limits carry no outline, and the goals do not replace one.

The same check failed ``keep_outs/cells`` on this database, with 446 cells
in halos or band gaps, because global placement does not legalize. It is
judged on the legalized database.
