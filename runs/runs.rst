.. ============================================================================
.. runs.rst   table of flow runs
.. ============================================================================

==================
Pilotfish-SPL runs
==================

Every flow run that decided something is listed below, with the commit of
its RTL and the stage it reached. Timing is at the slow corner (1.08 V,
125 C) with 5% derates and the specification's uncertainty, in ``func``;
``bist`` gave the same figures in every placement run listed. WNS and TNS
are setup, and hold is the worst hold slack, with ideal clocks at placement
and the built tree after it, in the flow's own constraints and with
placement parasitics. Overflow is the global router's total. The core
area is that of the outline that the floorplan derived from the netlist
(``flow/outline.tcl``), read from each run's floorplan log where the log
remains (runs D3, F2, J, K9, K11, L2 to L4, M1 to M4 and R1); a run whose
log is gone is given the area of a run of the same RTL. From commit
cb0d59d the core keeps the outline at RTL freeze (4.81 mm2).

==========================  ========  ============  =========  ========  ========  ========  =======  ============  ===========
Run                         RTL       Stage         WNS (ns)   TNS (ns)  Hold      Overflow  DRC      Cells         Core area
==========================  ========  ============  =========  ========  ========  ========  =======  ============  ===========
Synthesis, FIFO_DEPTH 32    b35bce0   synthesis     --         --        --        --        --       48,508 [1]_   --
Synthesis, FIFO_DEPTH 16    b35bce0   synthesis     --         --        --        --        --       46,291 [1]_   --
Trial placement             [4]_      placement     -0.67      -4.62     -0.71     --        --       57,260 [2]_   4.92 mm2
Placement without repair    b35bce0   placement     -1.47      -35.39    -0.68     --        --       --            4.78 mm2
Placement without repair    590de85   placement     -1.34      -74.68    -0.70     --        --       68,947 [3]_   4.79 mm2
Placement with repair       417aa7f   placement     -0.01      -0.02     -0.70     --        --       --            4.79 mm2
Run A, fences [5]_          bb89d6c   global route  -0.48      -1.72     +0.05     60,431    --       --            4.81 mm2
Run B, committed flow [5]_  bb89d6c   global route  -0.33      -0.71     +0.03     3,836     --       --            4.81 mm2
Run D1, first heights [6]_  bb89d6c   global route  --         --        --        5,733     --       --            4.81 mm2
Run D3, new heights [6]_    bb89d6c   global route  -0.18      -0.66     +0.05     0         --       --            4.81 mm2
Run D3, layout [7]_         bb89d6c   GDS           -1.04      -20.74    -1.02     0         0        --            4.81 mm2
Run D3, ECO stage [8]_      bb89d6c   ECO routing   --         --        --        --        809      74,278        4.81 mm2
Run E [9]_                  bb89d6c   clock tree    -0.68      -9.96     +0.08     --        --       --            4.81 mm2
Run E2 [9]_                 bb89d6c   clock tree    -1.12      -5.56     +0.08     --        --       --            4.81 mm2
Run F [9]_                  e98d3e3   clock tree    -1.30      -16.91    +0.08     3         --       --            4.86 mm2
Run F2 [9]_                 e98d3e3   clock tree    -0.09      -0.32     +0.08     --        --       --            4.86 mm2
Run F2 [9]_                 e98d3e3   global route  -1.67      -97.76    -0.01     0         --       --            4.86 mm2
Run F2c [9]_                e98d3e3   global route  -1.34      -83.94    -0.01     0         --       --            4.86 mm2
Run F2 [9]_                 e98d3e3   detail route  --         --        --        --        295      --            4.86 mm2
Run G [10]_                 e98d3e3   placement     stopped    --        --        --        --       --            4.86 mm2
Run G1 [10]_                e98d3e3   placement     stopped    --        --        --        --       --            4.86 mm2
Run G2 [10]_                e98d3e3   placement     --         --        --        --        --       --            4.86 mm2
Run G3 [10]_                e98d3e3   placement     -0.20      -3.24     --        --        --       --            4.86 mm2
Run G3 [10]_                e98d3e3   clock tree    -0.42      -11.59    +0.08     --        --       --            4.86 mm2
Run G3 [10]_                e98d3e3   global route  --         --        --        88        --       --            4.86 mm2
Run G4 [10]_                e98d3e3   placement     -0.78      -5.94     --        --        --       --            4.86 mm2
Run G4 [10]_                e98d3e3   clock tree    -1.43      -17.42    -0.03     --        --       --            4.86 mm2
Run G4 [10]_                e98d3e3   global route  -1.52      -22.42    +0.08     0         --       --            4.86 mm2
Run G4 [10]_                e98d3e3   detail route  --         --        --        --        1,513    --            4.86 mm2
Run H [10]_                 e98d3e3   placement     -0.05      -0.20     --        --        --       --            4.86 mm2
Run H [10]_                 e98d3e3   clock tree    -0.65      -4.54     +0.07     --        --       --            4.86 mm2
Run J [10]_                 aba5295   placement     -0.04      -0.14     --        --        --       --            4.87 mm2
Run J [10]_                 aba5295   clock tree    -0.19      -0.61     +0.08     --        --       --            4.87 mm2
Run J [10]_                 aba5295   global route  --         --        --        16        --       --            4.87 mm2
Run J2 [10]_                aba5295   clock tree    -0.40      -3.26     +0.08     --        --       --            4.87 mm2
Run J2 [10]_                aba5295   global route  --         --        --        5         --       --            4.87 mm2
Run K1 [11]_                aba5295   placement     -3.01      -46.22    --        --        --       --            4.87 mm2
Run K1 [11]_                aba5295   clock tree    -3.25      -72.40    +0.08     --        --       --            4.87 mm2
Run K1 [11]_                aba5295   global route  --         --        --        0         --       --            4.87 mm2
Run K2 [11]_                aba5295   placement     -1.94      -63.21    --        --        --       --            4.87 mm2
Run K2 [11]_                aba5295   clock tree    -2.76      -89.80    +0.08     --        --       --            4.87 mm2
Run K2 [11]_                aba5295   global route  --         --        --        2,175     --       --            4.87 mm2
Run K5 [11]_                aba5295   placement     -0.06      -0.15     --        --        --       --            4.87 mm2
Run K5 [11]_                aba5295   clock tree    -0.30      -1.10     +0.08     --        --       --            4.87 mm2
Run K5 [11]_                aba5295   global route  --         --        --        0 / 142   --       --            4.87 mm2
Run K7 [11]_                aba5295   placement     -0.10      -0.45     --        --        --       --            4.87 mm2
Run K7 [11]_                aba5295   clock tree    -0.10      -0.60     +0.08     --        --       --            4.87 mm2
Run K7 [11]_                aba5295   global route  --         --        --        0 / 36    --       --            4.87 mm2
Run K8 [11]_                aba5295   global route  --         --        --        0 / 22    --       --            4.87 mm2
Run K9 [11]_                aba5295   global route  -0.88      -52.80    +0.02     0 / 0     --       --            4.87 mm2
Run K10 [11]_               aba5295   global route  -4.22      -156.53   -0.01     0 / 0     --       --            4.87 mm2
Run K11 [11]_               aba5295   placement     -0.99      -5.74     --        --        --       --            4.87 mm2
Run K11 [11]_               aba5295   clock tree    -1.82      -27.30    +0.08     --        --       --            4.87 mm2
Run K11 [11]_               aba5295   global route  -3.11      --        --        0 / 0     --       --            4.87 mm2
Run L1 [12]_                --        placement     stopped    --        --        --        --       --            --
Run L2 [12]_                91acd85   placement     -0.05      -0.14     --        --        --       --            4.87 mm2
Run L2 [12]_                91acd85   clock tree    -0.15      -0.65     +0.08     --        --       --            4.87 mm2
Run L2 [12]_                91acd85   global route  -1.91      -88.88    +0.02     0 / 0     --       --            4.87 mm2
Run L2b [12]_               91acd85   global route  -0.99      -26.11    +0.04     0 / 0     --       --            4.87 mm2
Run L3 [12]_                1d8cd76   placement     -0.05      -0.24     --        --        --       --            4.87 mm2
Run L3 [12]_                1d8cd76   clock tree    -0.30      -1.71     +0.08     --        --       --            4.87 mm2
Run L3 [12]_                1d8cd76   global route  -1.49      -67.57    +0.02     0 / 0     --       --            4.87 mm2
Run L4 [12]_                1d8cd76   clock tree    -0.29      -1.48     +0.08     --        --       --            4.87 mm2
Run L4 [12]_                1d8cd76   global route  -1.22      -85.85    -0.03     0 / 0     --       --            4.87 mm2
Run L4g [13]_               1d8cd76   global route  --         --        --        98        --       --            4.87 mm2
Run M1 [13]_                42a04f9   placement     -0.27      -0.39     --        --        --       --            4.87 mm2
Run M1 [13]_                42a04f9   clock tree    -0.11      -0.20     +0.08     --        --       --            4.87 mm2
Run M1 [13]_                42a04f9   global route  -0.66      -10.80    +0.06     0 / 0     --       --            4.87 mm2
Run M1 [13]_                42a04f9   detail route  --         --        --        --        1,816    --            4.87 mm2
Run M2 [13]_                eabe3ee   placement     -0.05      -0.11     --        --        --       --            4.88 mm2
Run M2 [13]_                eabe3ee   clock tree    -0.30      -0.84     +0.08     --        --       --            4.88 mm2
Run M2 [13]_                eabe3ee   global route  -1.40      -28.86    +0.04     0 / 0     --       --            4.88 mm2
Run M1p [14]_               42a04f9   global route  -1.39      -47.68    -0.01     0 / 0     --       --            4.87 mm2
Run M1p [14]_               42a04f9   detail route  --         --        --        --        89,116   --            4.87 mm2
Run M1f [14]_               42a04f9   global route  -0.53      -5.68     +0.07     0 / 0     --       --            4.87 mm2
Run M1f [14]_               42a04f9   detail route  --         --        --        --        67,026   --            4.87 mm2
Run M3 [14]_                42a04f9   placement     -0.04      -0.08     --        --        --       --            4.87 mm2
Run M3 [14]_                42a04f9   clock tree    -0.51      -2.98     +0.08     --        --       --            4.87 mm2
Run M3 [14]_                42a04f9   global route  -0.47      -3.88     +0.04     0 / 0     --       --            4.87 mm2
Run M3f [14]_               42a04f9   detail route  --         --        --        --        229      --            4.87 mm2
Run M4 [14]_                42a04f9   clock tree    -0.51      -2.98     +0.08     --        --       --            4.87 mm2
Run R1 [15]_                42a04f9   detail route  --         --        --        --        0        --            4.87 mm2
Run R1 [15]_                42a04f9   sign-off      -0.67      -10.78    +0.0015   --        0        --            4.87 mm2
Run R1, ECO stage [16]_     42a04f9   ECO routing   --         --        --        --        21       --            4.87 mm2
Run S1 [16]_                42a04f9   placement     -0.04      -0.09     --        --        --       --            4.81 mm2
Run S1 [16]_                42a04f9   clock tree    -0.23      -1.53     +0.08     --        --       --            4.81 mm2
Run S1 [16]_                42a04f9   global route  -0.32      -2.99     -0.08     0 / 0     --       --            4.81 mm2
Run S2 [16]_                42a04f9   placement     -0.00      -0.00     --        --        --       --            4.81 mm2
Run S2 [16]_                42a04f9   clock tree    -0.10      -0.14     +0.08     --        --       --            4.81 mm2
Run S2 [16]_                42a04f9   global route  --         --        --        0 / 43    --       --            4.81 mm2
Run S3 [16]_                5024197   placement     -0.07      -0.07     --        --        --       --            4.81 mm2
Run S3 [16]_                5024197   clock tree    -0.06      -0.16     +0.08     --        --       --            4.81 mm2
Run S3 [16]_                5024197   global route  -0.44      -3.77     +0.01     0 / 0     --       --            4.81 mm2
Run S4 [16]_                5024197   global route  -0.48      -13.52    +0.05     0 / 0     --       --            4.81 mm2
Run S5 [16]_                5024197   global route  -0.39      -2.98     -0.07     0 / 0     --       --            4.81 mm2
Run S3 [16]_                5024197   detail route  --         --        --        --        0        --            4.81 mm2
Run S6 [16]_                f4cfa30   placement     -0.01      -0.01     --        --        --       --            4.81 mm2
Run S6 [16]_                f4cfa30   clock tree    -0.07      -0.19     +0.08     --        --       --            4.81 mm2
Run S6 [16]_                f4cfa30   global route  -0.43      -3.49     +0.04     0 / 0     --       --            4.81 mm2
Run S7a [17]_               f4cfa30   global route  -0.27      -0.77     +0.08     0         --       --            4.81 mm2
Run S7 [17]_                f4cfa30   global route  -0.10      -0.34     +0.08     0         --       --            4.81 mm2
Run S8 [17]_                f4cfa30   global route  -0.79      -9.30     +0.08     0         --       --            4.81 mm2
Run S9 [17]_                f4cfa30   global route  -0.11      -0.19     +0.08     0         --       --            4.81 mm2
Run S10 [17]_               f4cfa30   global route  -0.19      -0.43     +0.08     0         --       --            4.81 mm2
Run T4 [18]_                f4cfa30   global route  -0.26      -6.47     +0.05     0         --       --            4.81 mm2
Run T5 [18]_                f4cfa30   global route  -0.21      -4.35     +0.01     0         --       --            4.81 mm2
Run T9 [18]_                f4cfa30   global route  -0.23      -2.55     +0.01     0         --       --            4.81 mm2
Run S6 [17]_                f4cfa30   detail route  --         --        --        --        5        --            4.81 mm2
Run S7 [17]_                f4cfa30   detail route  --         --        --        --        1        --            4.81 mm2
Run U1 [19]_                f4cfa30   global route  -0.11      -0.19     +0.08     0         --       --            4.81 mm2
Run U2 [19]_                8a4ae13   global route  -0.52      -1.92     +0.08     0         --       --            4.81 mm2
Run U3 [19]_                c62a862   placement     -0.01      -0.01     --        --        --       --            4.81 mm2
Run U3 [19]_                c62a862   clock tree    -0.10      -0.22     +0.08     --        --       --            4.81 mm2
Run U3 [19]_                c62a862   global route  -1.50      -91.00    +0.08     0         --       --            4.81 mm2
Run U1 [19]_                f4cfa30   detail route  --         --        --        --        218      --            4.81 mm2
Run V0 [20]_                c62a862   detail route  --         --        --        --        22       --            4.81 mm2
Run V0c [20]_               c62a862   detail route  --         --        --        --        0        --            4.81 mm2
Run V0c [20]_               c62a862   sign-off      -1.46      -117.99   -0.0075   --        0        --            4.81 mm2
Run V1 [20]_                36ae924   clock tree    -0.21      -0.63     +0.07     --        --       --            4.81 mm2
Run V1 [20]_                36ae924   global route  -0.50      -1.53     +0.08     0         --       --            4.81 mm2
Run V2 [20]_                3443bf3   placement     -0.18      -2.73     --        --        --       --            4.81 mm2
Run V2 [20]_                3443bf3   clock tree    -1.15      -174.64   +0.08     --        --       --            4.81 mm2
Run V2 [20]_                3443bf3   global route  -1.67      -345.16   +0.08     0         --       --            4.81 mm2
Run V1r [20]_               36ae924   detail route  --         --        --        --        136      --            4.81 mm2
Run V2 [20]_                3443bf3   detail route  --         --        --        --        52       --            4.81 mm2
Run V2b [21]_               3443bf3   detail route  --         --        --        --        0        --            4.81 mm2
Run V3 [21]_                115878c   placement     -0.06      -0.13     --        --        --       --            4.81 mm2
Run V3 [21]_                115878c   clock tree    -0.05      -0.05     +0.08     --        --       --            4.81 mm2
Run V3 [21]_                115878c   global route  -0.55      -1.22     +0.08     0         --       --            4.81 mm2
Run V3r [21]_               e38ad44   placement     -0.06      -0.13     --        --        --       --            4.81 mm2
Run V3r [21]_               e38ad44   clock tree    -0.05      -0.05     +0.08     --        --       --            4.81 mm2
Run V3r [21]_               e38ad44   global route  -0.55      -1.22     +0.08     0         --       --            4.81 mm2
Run V3r [21]_               e38ad44   detail route  --         --        --        --        0        --            4.81 mm2
Run V3r [21]_               e38ad44   sign-off      -0.87      -20.34    +0.0071   --        --       --            4.81 mm2
Run W1 [22]_                252a299   placement     -0.06      -0.13     --        --        --       --            4.81 mm2
Run W1 [22]_                252a299   clock tree    -0.05      -0.05     +0.08     --        --       --            4.81 mm2
Run W1 [22]_                252a299   global route  -0.62      -0.85     +0.08     0         --       --            4.81 mm2
Run W1 [22]_                252a299   detail route  --         --        --        --        15       --            4.81 mm2
Run W2 [23]_                0ac9336   placement     -0.06      -0.13     --        --        --       --            4.81 mm2
Run W2 [23]_                0ac9336   clock tree    -0.05      -0.05     +0.08     --        --       --            4.81 mm2
Run W2 [23]_                0ac9336   global route  -0.62      -0.85     +0.08     0         --       --            4.81 mm2
Run X1 [24]_                16aa941   placement     -0.06      -0.13     --        --        --       --            4.81 mm2
Run X1 [24]_                16aa941   clock tree    -0.05      -0.05     +0.08     --        --       --            4.81 mm2
Run X1 [24]_                16aa941   global route  -0.62      -0.85     +0.08     0         --       --            4.81 mm2
Run X1 [24]_                16aa941   detail route  --         --        --        --        15       --            4.81 mm2
Run ECO-F [24]_             0ac9336   ECO repair    --         --        --        --        --       --            4.81 mm2
Run X1 [25]_                16aa941   cleanup       --         --        --        --        0        --            4.81 mm2
Run X1 [25]_                16aa941   ECO stage     -4.32      -382.80   -0.614    --        0        87,140        4.81 mm2
Run X1 [25]_                16aa941   sign-off      -4.32      -382.80   -1.524    --        --       --            4.81 mm2
Run ECO-G [25]_             16aa941   ECO stage     -0.31      -0.89     -0.038    --        0        87,136        4.81 mm2
Run Y1 [25]_                eb904bd   placement     -0.03      -0.03     --        --        --       --            4.81 mm2
Run Y1 [25]_                eb904bd   clock tree    -0.00      -0.00     +0.08     --        --       --            4.81 mm2
Run Y1 [25]_                eb904bd   global route  -0.12      -0.14     +0.08     0         --       --            4.81 mm2
Run ECO-H [25]_             16aa941   ECO stage     -0.34      -1.02     -0.020    --        0        87,203        4.81 mm2
Run Y1 [25]_                eb904bd   detail route  --         --        --        --        145      --            4.81 mm2
Run Y1 [26]_                eb904bd   cleanup       --         --        --        --        0        --            4.81 mm2
Run Y1 [26]_                eb904bd   ECO stage     --         --        --        --        --       --            4.81 mm2
Run Y1-T [26]_              eb904bd   ECO repair    +0.04      --        --        --        --       --            4.81 mm2
Run Y1 [26]_                eb904bd   sign-off      -0.32      -9.52     -0.036    --        --       --            4.81 mm2
Run Z1 [26]_                eb904bd   placement     -0.03      -0.03     --        --        --       --            4.81 mm2
Run Z1 [26]_                eb904bd   clock tree    -0.00      -0.00     +0.08     --        --       --            4.81 mm2
Run Z1 [26]_                eb904bd   global route  -0.12      -0.14     +0.08     0         --       --            4.81 mm2
==========================  ========  ============  =========  ========  ========  ========  =======  ============  ===========

.. [26] Seventeenth round (Run record: sign-off closure, section 4.25).
   Run Y1's route cleanup was run again from its capped database on 12
   threads in a worktree of commit c63fe92 (same RTL and flow to the
   routes); its ECO stage stopped with GRT-0703, and the sign-off row is
   the sign-off command on the routed database after the cleanup and fill,
   without the ECO stage (hold: the worst of every mode, at the fast
   corner in ``shift``); it ended SIGNOFF FAIL. Its ECO stage row has no
   figures: the stage stopped with GRT-0703 in its setup repair. Run Y1-T
   is the trial of that repair from the stage's database after its skew
   step, one thread: without buffer removal it met its margin (+0.037 ns
   on the stage's estimate), with it it stopped the same way. Run Y1-E, the ECO
   stage of commit a5c378c on a copy of run Y1's routed database, was
   routing at landing and has no row. Run Z1 is
   ``make`` in a clean build folder: synthesis to placement at commit
   787dd3f (placement on 3 threads), the tree and global routes at
   8475a37 (3 threads), detailed routing at a5c378c (12 threads); its
   databases equal run Y1's to the tree, and its global routes equal them
   in DEF and guides.
.. [25] Sixteenth round (Run record: sign-off closure, sections 4.22 to
   4.24). Run X1's route cleanup was run again from its capped database
   on 12 threads in the same build folder, and its chain went on through
   the ECO stage of 16aa941 to GDS and the sign-off command. The ECO row
   gives the stage's own extraction after it (hold at the fast corner),
   the sign-off row the sign-off command's figures (hold at the slow
   corner). Run ECO-G is the ECO stage of commit 92565e2 (flow) on a copy
   of run X1's routed database (RTL of 16aa941), on 12 threads; run
   ECO-H the same with a hold margin of 0.08 ns. Run Y1 is commit eb904bd from
   synthesis on 12 threads, whose inputs to the global routes differ from
   later commits' only in the bench list of ``design.json``. Its detail
   route row is the count after the 13 capped passes; it was in its route
   cleanup when the round landed.
.. [24] Fifteenth round (Run record: sign-off closure, section 4.22), on
   a new machine. Run X1 is commit 16aa941 from synthesis on 12 threads,
   with the route stage's antennas repaired in the route cleanup. Its
   detail route row is the count after the 13 capped passes (0 to 12);
   the route cleanup put in 90 diodes for 69 antenna nets, read 0
   violations after pass 19 of its reroute (67 minutes), and was routing
   again after one more diode when the round landed.
   Run ECO-F, of the previous round, took a copy of run W2's global
   routes through the same 13 capped passes (15 violations) and started
   the ECO stage of 0ac9336 on them; the stage's antenna repair put in 90
   diodes and ``repair_design`` then stopped with EST-0104 (Run record:
   ECO stage, section 10), which commit 402dd8b removed.
.. [23] Fourteenth round (``closure.rst``, section 4.21). Run W2 is commit
   0ac9336 from synthesis on 12 threads, started in a checkout of 252a299,
   whose inputs up to the routed database are the same. Its detailed routing had not ended
   when the round landed.
.. [22] Thirteenth round (``closure.rst``, section 4.20), on a new machine.
   Run W1 is commit 252a299 from synthesis on 12 threads: the RTL of
   e38ad44, the constraints of 10c07d0 and the ECO stage back in the chain
   (synthesis to placement ran in a checkout of 2243b00, whose inputs to
   those stages are the same). Its
   detail route row is the count after the 12 capped passes (78,354 after
   pass 0); the reroute after its antenna repair (69 nets, 90 diodes) stood
   at 95 after pass 5, and pass 6 was still running on one
   thread after more than an hour when the machine was replaced.
.. [21] Twelfth round (``closure.rst``, section 4.18). Run V2b is run V2's
   global routes (RTL 3443bf3) through detailed routing again on 8
   threads: the capped passes repeated run V2's counts pass for pass (52
   violations after pass 12), the reroute after the antenna repair ended
   at 80 with 4 antenna nets, and the cleanup stage left none of either.
   Run V3 is commit 115878c (the RTL with the lock point targets off the
   frame start, and the port buffers) from synthesis on 6 threads, routed
   on 8; its detailed routing was ended by the replacement of the machine
   (96 violations in the reroute after the antenna repair), as was run
   V2b's sign-off run before its verdict. Run V3r is commit e38ad44, whose
   layout inputs are run V3's, from synthesis on 12 threads: every figure
   of its placement, tree and global routes, and the 186 port buffers,
   equal run V3's on 6 threads. Its detailed routing on 12 threads, capped at
   12 passes, ended at 37 violations (77,728 after pass 0); the antenna
   repair put in 71 diodes and its reroute ended at 38, and the route
   cleanup left 0 after 16 passes (route stage 3 h 35 min). Its sign-off
   run (``-j 10``, commit 4319a3a, layout inputs those of e38ad44) gave a
   verdict for every view but DRC, whose decks were still running when the
   session ended: slack and electrical open, all others passed (setup in
   ``func`` and ``bist`` at the slow corner -0.865 ns on 151 of 26,205
   endpoints, TNS -20.34 ns, worst ``in_ready``; hold +0.0071 ns at the
   fast corner from ``in_data[58]``, recovery and removal met; slew over
   0.75 ns on 25 pins, worst 0.929 ns).
.. [20] Eleventh round (``closure.rst``, section 4.16). Run V0 is run U3's
   global routes through detailed routing capped at 12 passes (12
   threads), and run V0c that database after the route cleanup stage of
   commit 14f1136 (12 threads). Its sign-off row is the whole sign-off run
   in a checkout of commit 14f1136, whose hold miss is in ``shift`` at the
   fast corner. Run V1 is the RTL of commit 36ae924 with the flow of commit
   1675258 (4 threads), not routed. Run V2 is commit 3443bf3, the RTL of
   this round, from synthesis (12 threads). Run V1r is run V1's global
   routes through the capped detailed routing (4 threads). The detail route
   rows of runs V1r and V2 are the violations after pass 12; both were
   stopped in the rerouting after their antenna repair (83 and 82 nets),
   before the cleanup stage, to land within the session.
.. [19] Tenth round (``closure.rst``, section 4.15), on a new machine:
   every database built again from synthesis. Run U1 is commit 92182b9 (RTL
   f4cfa30, 8 threads), run U2 commit 8a4ae13 and run U3 the RTL and
   constraints of commit c62a862 (6 threads each). Runs U2 and U3 have the
   flow's hold between the two clocks.
.. [9] Runs of the sign-off closure (``closure.rst``), with the wire loads
   fitted to extraction, so their figures read more of each long wire than
   those of the runs above. From run F on the RTL has the crop compares a
   cycle ahead (e98d3e3). Run F2's tree is that of the flow of commit
   94b1f88, its global routing that of ab2ed25. Run F's overflow is that of
   its global routing, which stopped. Run F2's detailed routing was stopped
   after 12 passes with the violations listed.
.. [13] Fifth round of the closure (``closure.rst``, section 4.9). Run
   L4g is run L4's database routed globally again with layer adjustments
   of 0.50, 0.15, 0.15 and 0.05 on Metal2 to Metal5 (10.38 m of wire after
   60 rounds); two more with 0.65 on Metal2 and 0.50 or 0.30 on Metal3
   were stopped after 27 and 30 rounds still over. Run M1 has the overrun
   count a cycle after the refusal (RTL of 42a04f9) and the register port
   box at 35% density (flow of ea90a01). Its RTL differs from 42a04f9 only
   in a comment of ``slot_control``. CI's placement on a clean clone of
   ea90a01 gave the same figures. Run M1's detailed routing is listed with
   the router's count after pass 10, when it was stopped at the end of the
   session. Run M2 adds the line index copies of eabe3ee, which were taken
   out again (commit 0844fcb), on 4 threads.
.. [14] Sixth round of the closure (``closure.rst``, section 4.10), each
   from run M1's tree or floorplan. Run M1p pads the buffers of crowded bins
   before each legalization on the global routes (not committed), run M1f
   feeds a channel only for nets that cross a row (commit 14f480c), and run
   M3 adds the column copies of commit c1fdde0 from placement on. Run M4
   was run M3 with an incremental global placement ahead of legalization,
   which the placer skipped, and was stopped in global routing. Run M3f is
   run M3's detailed routing with the fill placed ahead of it, on 8
   threads, listed with the count after pass 11; it was stopped in pass 12.
   The
   detailed routing counts of runs M1p and M1f are those after pass 0, on
   6 threads; both were stopped in pass 1.
.. [15] Seventh round of the closure (``closure.rst``, section 4.11). Run
   R1 is run M3's detailed routing without fill, with antenna repair after
   routing, on 8 threads: no violation after pass 46, none after the
   antenna repair (92 nets, then 8). Its whole sign-off run (checkout of
   bcccf7c) gave setup -0.67 ns (TNS -10.8 ns) and hold +0.0015 ns, and
   DRC and LVS passed; it ended SIGNOFF FAIL on the outline goals.
   ``make scripts-check`` on its final database, with that sign-off run's
   parasitics and drop (same checkout, 4 threads, 6 minutes), passed scan
   shift (8 chains), BIST (12 macros), the four-state check, TopMetal2
   spacing, the drop maps and the floorplan, and failed the fences (the
   three lost-lock write copies, 278 port registers east of the rows) and
   the clock report (one macro pin 4 ps under its slew margin). ``make
   handoff`` built its 47 views from that run, which names the verdict
   SIGNOFF FAIL.
.. [16] Eighth round of the closure (``closure.rst``, section 4.12), with
   the outline at RTL freeze and the legalization on the global routes
   moving only new and changed cells (commit cb0d59d), on 4 threads. Run
   S1 has the flow of commit cb0d59d with the port buffering on the global
   routes of commit 7d43ba3, whose buffering after global placement came
   too late for the run. Run S2 is run S1 with a register port box
   half as wide and twice as tall (not committed); its global routing
   after design repair ended 43 gcells over at channel 1's mouths and
   stopped (GRT-0116). Run S3 has the RTL with the read wait state
   (commit 5024197) and the flow of commit cd57be5. Runs S4 and S5 start
   from run S3's tree with trials of the timing repair on the global
   routes (not committed): S4 repairs a second time after the routing
   that follows the first, and S5 legalizes after the timing repair
   without holding any cell. Run S3's detailed routing ran on 8 threads
   and had no violation after pass 43; the routing of its antenna diodes
   was stopped at the landing (141 violations after its fifth pass).
   Run S6 has the RTL with the realigner fix (commit f4cfa30) and the flow
   of commit 082c2fa. The ECO stage on run R1 (``eco.rst``,
   section 6) is listed with the count after pass 31, when it was stopped.
.. [17] Ninth round of the closure (``closure.rst``, section 4.13), from
   run S6's placement, on 2 threads (run S8 on 4). Run S7a repairs timing
   on the global routes once with incremental routing of the changed nets
   (not committed), run S7 twice (commit 2b79414), both on run S6's tree.
   Runs S8 and S9 have the tree of commit 07dce05 (``clock_tree.rst``, run
   T9), run S10 run S6's tree; runs S9 and S10 free the neighbours of
   changed cells in legalization (commit 8f0f017). Their overflow is 0
   after the routing of the whole design that precedes the timing repair;
   the incremental routings after it reported none. The detailed routings
   of runs S6 and S7 ran on 8 threads side by side and are listed with
   their counts after pass 50, unchanged up to pass 54, after which both
   were stopped at the end of the session (``closure.rst``, section 4.14).
.. [18] Clock-tree trials on run S6's placement, 4 threads
   (``clock_tree.rst``, runs T1 to T9): T4 (not committed), T5 (commit
   0074154) and T9 (commit 07dce05) with the global routing of commit
   082c2fa, whose whole routing after the repair they share with run S6.
   Runs T1 to T3 and T6 to T8 stopped at the tree and are listed there.
.. [12] Fourth round of the closure (``closure.rst``, section 4.8): the
   crop bounds loaded a cycle ahead and each panel's own configuration
   registers in its read fence (L2, flow of 91acd85), L2b with L2's tree
   routed without design repair on the global routes, L3 with the
   write-side clear copies (flow of 1d8cd76), and L4 with the copies held
   at the channel mouths (flow of 9d8716f, started from L3's floorplan).
   Run L1 had the first form of the bounds change, never committed, and
   was stopped in placement. Run L2b's detailed routing stood at 724
   violations after pass 13 when it was stopped at the end of the session,
   and run K9's (RTL aba5295) was stopped in pass 2 for it.
.. [11] Third round of the closure (``closure.rst``, section 4.7), from
   the flow of a70ad49 with one change each: K1 without the register port
   box, K2 with fences for the write side, K5 with a box of the port's own
   cone, K7 with columns of equal width, K8 with K5's database routed
   again with the feeds made after design repair, K9 with it routed again
   without design repair on the global routes, K10 with K7's database
   routed as K9, and K11 with K5's flow, K8's feeds and each panel's own
   configuration registers in its read fence. Run K11's setup on the global routes is
   that of its timing repair when it was stopped. Where two overflows are
   given, the first is that of the first routing and the second that of
   the routing after design repair. Runs K3, K4 and K6 were stopped in
   placement and are described in the record only.
.. [10] Second round of the closure (``closure.rst``, section 4), the flow
   of commit efc325a: run G4 with the read fences, run G3 without them.
   Runs G and G1 (inclusive fences, then virtual resizing) stopped in
   global placement with RSZ-2008; run G2 held the large nets and finished
   its global placement, from which run G4 continued.
   Run G3's overflow is that of the routing after design repair with
   repeaters on the global routes, which the flow no longer does. Run G4's
   detailed routing was stopped in pass 10 with the violations of pass 9.
   Run H has the register port box of commit 6497bec. Runs J and J2 have
   the RTL of aba5295 and the flow of 6497bec with the tree of b29fb76;
   run J2 adds a fence for the in_data registers.
.. [1] Synthesized cells without ABC buffers and tie cells.
.. [2] Placed cells with tie cells, without ABC buffers.
.. [4] The RTL as it stood before its first commit, at FIFO_DEPTH 32.
.. [5] After the clock tree and its repair. The runs are described in
   ``routing.rst`` and the tree in ``clock_tree.rst``.
.. [6] Channel heights and the clock and scan changes of the second round
   of the routing record. Run D1's clock trunk left six taps without a
   tree, so its timing is not listed.
.. [7] Whole sign-off run on the GDS of run D3 (the flow of commit 794e439),
   extracted, in the specification's constraints: setup in func at the slow
   corner, its total over the missing endpoints, hold in shift at the slow
   corner, and the sign-off DRC check on the kit's rules (``signoff.rst``).
.. [8] The ECO stage on run D3's routed database, on 4 threads
   (``eco.rst``). Its detailed routing was stopped after ten passes with
   the 809 violations listed, so no timing after it was measured. Before
   repair the stage measured -1.04 ns and -22.44 ns of setup and +0.016 ns
   of hold, extracted, in the flow's constraints. The cells are those
   after repair without fill: 191 buffers and 146 diodes added.
.. [3] Placed cells, tie cells and placement buffers included; fill and
   taps excluded. Standard-cell area 1.246 mm2 and macro area 1.379 mm2
   over a core of 4.790 mm2 (2,568.96 by 1,863.54 um, aspect 1.379):
   52% at global placement and 54.8% after placement repair.

The hold figure is the input hold of the SRAMs with ideal clocks, which
the macro clock branch of the clock tree is designed to clear. It is not
repaired at placement.

The records of the runs that changed the design are in
``size_fifo_depth.rst``, ``placement_timing.rst``, ``mutants.rst``,
``routing.rst``, ``clock_tree.rst``, ``rtl_freeze.rst``,
``signoff.rst``, ``ir_drop.rst``, ``handoff.rst``,
``reset_overlap.rst``, ``eco.rst`` and ``closure.rst``.
