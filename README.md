# Pilotfish-SPL

Pilotfish-SPL is the three-panel display stream splitter of an automotive
cockpit deserializer. It takes the link layer's decoded stream, four RGB888
pixels a cycle, and drives the cluster, the center display and the passenger
display, each with its own crop re-timed to its own raster and frame-locked
to the input. It is one flat level, `pilotfish_spl`, in IHP SG13G2 at
118 MHz, with twelve single-port SRAMs (six 512x64, six 512x32) as six
96-bit line slots, an AHB-Lite register port on its own 100 MHz clock (one
wait state on reads), full scan and memory BIST.

![Layout](runs/layout.png)

The picture is drawn from the GDS of run V0c (RTL and constraints of
commit c62a862, flow of commit 14f1136, the layout of the sign-off figures
below), by `make pictures` in a checkout of commit 14f1136: three
horizontal bands of two SRAM rows each (yellow), with the channels between
them, the west and east columns beside them and the south strip below.
Grey squares give the standard-cell density in steps of 20%, fill cells
left out. The clock trunk and every clock buffer are purple, the macro
clock branch red, and the TopMetal1 and TopMetal2 straps of the grid blue
and green. `runs/clock_tree.png` shows the whole clock tree alone.

## Status

The design is **not signed off**, and no release has been made. Each
figure below names the run and commit that produced it.

The last whole sign-off run is that of run V0c: the RTL and constraints of
commit c62a862 (the mends of the last round) routed by the flow of commit
14f1136, whose detailed routing stops after 12 passes and hands the rest
to a cleanup stage, and signed in a checkout of commit 14f1136. It ended
SIGNOFF FAIL. Slack and electrical are open: setup misses by 1.464 ns at
the slow corner in `func` and `bist` (222 endpoints, TNS -117.99 ns),
hold in `shift` at the fast corner by 0.0075 ns at one endpoint, 51 pins
exceed the slew limit and 48 ports have no buffer. The goals check failed
only because the pending row on the outline had nothing left to fail; its
six items passed (die 5.0845 mm2). Routing (no violation), antenna, DRC,
LVS, equivalence, crossings, the bench on the RTL and on the final
netlist, coverage, mutants, power and static drop passed
(`runs/signoff.rst`). On the same layout `make scripts-check` passed scan
shift, BIST, the four-state check, TopMetal2 spacing, the drop maps and
the floorplan, and failed the fences and the clock report, by 6 ps of hold
margin at one macro pin.

This round added the word 0 flag of the realigner (commit 36ae924), which
takes slot control's compare of the write address with zero off the worst
paths of run V0c, and mended three faults of the derived lock point and
the raster's catch-up (`runs/closure.rst`, section 4.17), each with a
bench case that fails before the mend and passes after it. Run V2 takes
this RTL (commit 3443bf3) from synthesis. Its global routes read -1.67 ns
(TNS -345.16 ns, hold +0.08 ns, no overflow), worst on the derived lock
point's and the lock point queue's targets, which the input port's line
start now reaches across the die through a wider load. Its detailed
routing ended its 12 capped passes with 52 violations and was stopped in
the reroute after the antenna repair, so that this round could land. The
current RTL therefore has no GDS and has not been through the sign-off
command (`layout_rtl`), and the sign-off figures below are those of run
V0c.

The table names each figure's run. Run V0c is described above; run R1 is
RTL 42a04f9 through the flow of c1fdde0, an older layout whose hand-off
views are the last made (`runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Input throughput, virus run | 4 pixels a cycle | 4.0 | `test=virus`, local CI run on c62a862 |
| Virus run length | under 50,000 cycles | 39,735 | `test=virus`, local CI run on c62a862 |
| Size | about 32,000 cells | 107,771 in the synthesized netlist as the sign-off counts it, ABC buffers included; 85,626 placed; the size check passes | `signoff`, size (run V0c) |
| Testbench | all pass | 13 of 13 bench items (18 tests in 9 runs, 50 s of runs) and 18 of 18 gate-level items on run V0c's final netlist; on the current RTL 14 of 14 bench items (21 tests in 10 runs, 84 s of runs) | `signoff`, bench and gatesim (run V0c); `signoff --only` lock, design, bench on commit d7a1879 |
| Coverage | 90% lines and branches | 98.86% lines, 96.20% branches | `signoff`, coverage (run V0c) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 on the current RTL (the same on run V0c's); ctl 94 proved equal, all 8, all 11 and all 30 argued, three more without a test (`mutant_survivors`) | `signoff --only` mutants on the RTL of commit 3443bf3 with the bench before 479344a; `make proof` (`runs/mutants.rst`) |
| Outline | die at most 5,084,600 um2 | 5.0845 mm2, core 4.8122 mm2, aspect 1.3745 | `signoff`, goals (run V0c) |
| Utilization at global placement | 52% | 53.7% without buffers in the frozen core, listed as `utilization` | `scripts/check_floorplan.tcl` on run U3's placement |
| Global routing overflow | none | 0 on runs U3, V1 and V2 | `runs/closure.rst`, sections 4.15 to 4.17 |
| Detailed routing, DRC, LVS | clean | 0 violations after the cleanup stage (22 after the 12 capped passes); DRC and LVS pass. Run V2: 52 after the capped passes, stopped before the cleanup | `signoff`, routing, drc and lvs (run V0c); run V2's flow log |
| Setup WNS on the global routes, slow corner | met | -1.67 ns (TNS -345.16 ns, hold +0.08 ns) on run V2, the current RTL; -0.50 ns on run V1 (the word 0 flag alone) | flow log of run V2's global routing; `runs/closure.rst`, sections 4.16 and 4.17 |
| Setup WNS, func and bist, slow corner | met | -1.464 ns, 222 of 25,912 endpoints, TNS -117.99 ns | `signoff`, slack (run V0c) |
| Hold WNS, every mode | met | -0.0075 ns in shift at the fast corner (`bist_enable` into its synchronizer); +0.013 ns func fast, +0.075 ns shift slow | `signoff`, slack (run V0c) |
| Slew, load, fanout, port buffers | within Liberty and SDC limits, a buffer at every port | 51 pins over the slew limit at the slow corner (worst 1.112 ns); load and fanout within; 48 ports without a buffer | `signoff`, electrical (run V0c) |
| Antenna | no violation | none | `signoff`, antenna (run V0c) |
| Equivalence, crossings, structure | pass | pass | `signoff` (run V0c) |
| Power, virus run | reported | 101.03 mW, 34.09 mW of it in clocks | `signoff`, power (run V0c) |
| Static IR drop at 1.25 times virus power | 24 mV | 4.64 mV on VDD, 4.15 mV on VSS (3.71 mV, 0.309%, at the virus power) | `scripts/drop_map` and `signoff`, ir (run V0c) |
| Setup, hold, slew and load at the macro pins | 0.05 ns of margin (load 5 fF) | 1 of 24 macro clock pins under: slot 1's 512x64 `A_CLK`, hold 0.044 ns at `A_DIN[60]` at the fast corner | `scripts/clock_report.tcl` (run V0c) |
| Macro clock lead (design aim), slow / fast | 0.8 to 1.0 ns / at least 0.35 ns | 0.792 to 1.081 ns / 0.304 to 0.463 ns | `scripts/clock_report.tcl` (run V0c) |
| clk_core tree, slow corner | about 2 ns, skew at most 0.25 ns | 2.160 ns mean, registers spread over 0.488 ns (fast: 0.197 ns) | `scripts/clock_report.tcl` (run V0c) |
| Clock-path slew | 0.75 ns | 0.222 ns worst | `scripts/clock_report.tcl` (run V0c) |
| Memory BIST on the final netlist | all twelve macros pass | 12 of 12 | `scripts/bist_sim` (run V0c) |
| Scan shift on the final netlist | every chain passes | 8 of 8, 1,519 to 1,520 flops each | `scripts/scan_shift_sim` (run V0c) |
| Timing model against the block | agree | within 0.010 ns at slow and fast; inputs within 0.40 ns under OCV | `make handoff` (run R1) |
| TopMetal2 spacing | 5 um | 5.000 um smallest gap | `scripts/tm2_spacing` (run V0c) |

## Closed and open

Closed:

- Specification, interface and design review, the protocol models, the
  RTL with its testbench and reference model. The RTL was frozen at
  bb89d6c, and each change since is recorded with its reason
  (`runs/rtl_freeze.rst`, `runs/closure.rst`, design review sections 6 to
  13); those before the read wait state are proven against the RTL
  before them by `make proof`.
- Scan in eight chains, memory BIST and the constraints of `func`, `shift`
  (with `scan_enable` timed at 25 MHz) and `bist`, all run on run V0c's
  layout. The hand-off views (`make handoff`) were last made on run R1
  from a sign-off run that failed, so they are not a release
  (`runs/handoff.rst`, section 4).
- Routing (no violation with the cleanup stage, under two hours on 12
  threads), DRC, LVS, antenna, the outline goals, the static drop at 1.25
  times the virus power and TopMetal2 spacing, on run V0c.
- Mutant survivor ctl 94, proved equal to the design (`make proof`).
- The eight function faults and the untimed scan enable of the last
  round, each mended with a testbench case or a proof that fails before
  the mend (`runs/closure.rst`, section 4.15), laid out in run V0c and
  through the whole sign-off.
- The three faults of the derived lock point after `rst_core_n` and
  beyond 65,536 cycles and of the catch-up at its largest value, each
  mended with a bench case that fails before the mend (`runs/closure.rst`,
  section 4.17), and the word 0 flag, proved equal to the RTL before it
  (`make proof`, target write-first). `make proof` passed on commit
  b12f4b0 in 83 minutes. These are closed in the RTL; their layout and
  sign-off are open (`layout_rtl`).
- The specification's rule on two lock points less than 10 cycles apart
  (specification, section 5.3, and interface, section 6.3).
- The lock point targets of rate recovery loaded off the frame start
  (commit cbeaae5), proved equal at the unit's outputs to the RTL before
  it (`make proof`, target retime), and no push into a full write skid
  buffer (targets skid-full and crop-rule). `make proof` passed on commit
  e38ad44 in 33 minutes (3 jobs).

Open (each stands in `signoff/pending` with its figure):

- The layout of the current RTL and its sign-off (`layout_rtl`): run V2
  was stopped in detailed routing, and its setup paths need the RTL
  change described in `runs/closure.rst`, section 4.17.
- Setup and hold (`slack`): run V0c misses setup by 1.464 ns, on paths
  that the word 0 flag of commit 36ae924 takes off (run V1: -0.50 ns on
  the global routes, not routed), and hold in `shift` by 0.0075 ns at
  `bist_enable`. Run V2, with the flag and the mends of the derived lock
  point, reads -1.67 ns on its global routes, on the derived lock point's
  and the queue's targets (`runs/closure.rst`, section 4.17). The ECO stage is out of the chain to GDS (`eco_stage`,
  `runs/eco.rst`).
- Slew and port buffers (`electrical`).
- The clock-tree aims (`clock_tree`) and the macro pin margins
  (`macro_pins`).
- The fences check and the register port's place (`placement_review`),
  the path from the rate recovery into slot control (`frame_open_path`)
  and the utilization at global placement (`utilization`).
- The late synchronizer edges of the status path, which simulation never
  takes (`overrun_review`), the mutant survivors without a test (ctl 94
  proved equal, all 8, all 11, all 30 and ctl 98 argued; ctl 96 and
  ctl 109 now have bench cases, not yet through the mutant check with
  them, `mutant_survivors`), what stays argued around the proof that no
  word is pushed into a full skid buffer (`skid_full_push`), the flops
  that take the asynchronous `HRESETn` fall as data (`reset_samples`) and
  the listed weaknesses of the bench cases (`bench_weaknesses`).
- Two findings of the review of the event pairing (`pairing_review`): the
  loop gains across the vertical blanking for short crops, and a new
  `h_active_start` taken in the middle of an active line.

## Tools

The project needs OpenROAD-flow-scripts with the IHP SG13G2 platform, the
IHP SG13G2 PDK, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, rumur (for `make model` only) and
the `signoff` command, which is the project's sign-off: only its SIGNOFF
PASS is signed off.

## Use

The test command, which CI runs on every landing:

    bash .ci/run

It runs `signoff run signoff/pilotfish_spl.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, `signoff
run --early` on the placed database and the floorplan check, which
reports a miss listed in `signoff/pending` under its item as open and
fails on any other. On a clean clone of commit c62a862 with an empty HOME
its first step passed: 13 of 13 bench items, 98.9% of lines and 96.2% of
branches, 27 of 30 and 16 of 20 mutants. The flow through placement
and `signoff run --early` passed (run on 8 threads beside other runs, 80
minutes in all), and the floorplan check of that commit failed on the
utilization (53.7%). The check and the pending row of commit bd64f45 then
read the same placed database as OPEN, with that one listed miss. `make
proof`, with the survivor proofs, the reset-split proof and the
write-first proof, passed on commit b12f4b0 in 83 minutes, and with the
retime, skid-full and crop-rule targets on commit e38ad44 in 33 minutes
(`make -C formal -k proof -j 3`). CI passed on
the landing of commit 14f1136.
Other targets:

| Target | Does |
|---|---|
| `make front` | The sign-off command's lock, design and bench checks |
| `make model` | The three Murphi models |
| `make proof` | The module proofs of the RTL changes after freeze, the top-level proof of the counter clear and the miters of the surviving mutants, each with a planted fault that must fail, the reset-split proof of the register port, and the skid buffer and crop rule proofs (SymbiYosys; needs the git history). Passed on commit e38ad44 |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, rerun when their inputs' content changes. `route` runs 12 passes of detailed routing and then the cleanup stage (`flow/route_clean.tcl`) on the routed database |
| `make eco` | The ECO stage on the routed database, outside the chain to GDS and CI (open: the full repair's routing does not converge). The script of commit c18fd6d ran on run R1's routed database (`runs/eco.rst`, section 6); the margins of commit 882b8a4 have not been run |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make signoff` | From a clean checkout to GDS, then the whole sign-off run and `scripts-check` |
| `make scripts-check` | Scan shift and BIST on the final netlist, the four-state check, TopMetal2 spacing, drop maps, floorplan, fences and the register port's place (`make fences`) and clock report; verdicts in `build/scripts/results.txt` |
| `make handoff` | From the routed database and its sign-off run (`SIGNOFF_RUN`), into `build/handoff`: GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, fast), the SDC of each mode, the register map (JSON), the virus vector, the IR report with drop maps and supply pin currents, and a `MANIFEST` of checksums, commit and sign-off run |

`build/` holds every result and may be a link to a cache folder. The flow
runs on 8 threads (`FLOW_CORES`). Runs S1 to S6 ran to the global routes on
4 threads and routed on 8; CI's placement on 8 threads gave run S6's
database bit for bit. Runs V0 and V0c routed on 12 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `formal/` | Miters and proofs of the RTL changes after freeze, the counter clear checker and the surviving mutants |
| `tb/` | Testbench |
| `model/` | Python reference model |
| `models/` | Murphi models of the line-slot protocol |
| `constraints/` | SDC by mode |
| `flow/` | Flow settings and Tcl hooks |
| `scripts/` | The project's own checks and hand-off views |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `tests/cases/` | Test inputs that the project generates |
| `doc/` | Specification, interface, design review, integration notes, protocol models |
| `runs/` | Run table, run records and pictures |
