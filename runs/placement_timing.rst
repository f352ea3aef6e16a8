.. ============================================================================
.. placement_timing.rst   placed timing at the slow corner
.. ============================================================================

============================================
Run record: placed timing at the slow corner
============================================

The placed database is timed at the slow corner with placement parasitics
and ideal clocks, reading each mode's SDC (``func`` and ``bist``). The
target at this stage is a WNS no worse than 5% of the period (-0.42 ns).

The placement of commit b35bce0 missed it by a wide margin. The worst path
ran inside ``raster_gen``, from the horizontal count through its
incrementer into the wrap compare and back, 9.25 ns against 7.79 ns
required::

    g_read[1].u_raster_gen.h_count[5]/D   7.78   9.25   -1.47 (VIOLATED)
    u_ahb_regs.HRDATA[26]/D               9.34  10.16   -0.82 (VIOLATED)

The wrap now compares the count with registered totals less one, and the
AHB read select is decoded from HADDR into one select a register (commit
590de85). The next placement moved the worst path to the
phase detector of ``rate_recovery``, where ``frame_begin`` selected a skip
line ahead of a 12-bit compare (-1.34 ns). Both compares are now made at
once and selected afterwards (commit 417aa7f).

Placement in the flow had no setup repair, only the resizer's design
repair. A trial ``repair_timing`` on the placed database reached
-0.458 ns, limited by that detector path. With the detector change and
setup repair after detailed placement (``flow/place_repair.tcl``), the
placed WNS is -0.01 ns in both modes.

The table below gives the figures before and after.

=========================  ==========  ==========  ==============================
Placement                  WNS (ns)    TNS (ns)    Worst endpoint
=========================  ==========  ==========  ==============================
b35bce0, no repair         -1.47       -35.39      ``raster_gen.h_count``
590de85, no repair         -1.34       -74.68      ``rate_recovery.detect_cycles``
590de85, trial repair      -0.458      -7.3        ``rate_recovery.detect_*``
417aa7f, repair in flow    -0.01       -0.02       --
=========================  ==========  ==========  ==============================

That figure comes from a run at six threads, timed afterwards with each
mode's SDC. A clean checkout of commit 2409159 run through ``.ci/run`` at
eight threads reported -0.02 ns (TNS -0.12 ns) in the flow's own session
after the repair, with the flow SDC and both corners loaded. The
thread count is pinned at eight in CI.

Not yet checked: timing with a built clock tree, with routed parasitics,
at the fast corner and in ``shift``. Hold is not repaired at placement.
