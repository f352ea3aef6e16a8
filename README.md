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

The picture is drawn from the GDS of run Y1 (the current RTL of eb904bd,
its routed database without the ECO stage, the layout of the sign-off
figures below) by `make pictures` in its worktree of commit c63fe92, and
copied from `build/scripts/pictures`:
three horizontal bands of two SRAM rows each (yellow), with the channels
between them, the west and east columns beside them and the south strip
below. Grey squares give the standard-cell density in steps of 20%, fill
cells left out. The clock trunk and every clock buffer are purple, the
macro clock branch red, and the TopMetal1 and TopMetal2 straps of the grid
blue and green. `runs/clock_tree.png` shows the whole clock tree alone.

## Status

The design is **not signed off**, and no release has been made. Each
figure below names the run and commit that produced it.

The current RTL (commits 4da1e08 to eb904bd: the phase detector takes no
line start of a jam cycle, the write check's clear enters at its end and
the skid ready sum counts the offered word) has one layout taken through
a sign-off run, run Y1
(eb904bd from synthesis on 12 threads, the route cleanup and the final
stage at commit c63fe92, whose flow to the routes is the same). Its
sign-off run ended `SIGNOFF FAIL`: 25 views passed (DRC, LVS, routing,
gatesim and IR drop among them), antenna and clocks failed (the latter
only on a stale pending row, now removed), and slack, electrical and
record are open. Its ECO stage stopped with GRT-0703 in its setup repair, so the
sign-off read the routed database after the route cleanup, without the
ECO stage. Setup in `func` and `bist` at the slow corner misses by
0.317 ns on 85 endpoints, within the 0.673 ns listed before the function
mends; recovery misses by 0.112 ns (19 endpoints, the core reset into slot
control), hold at the fast corner by 0.010 ns (`func`, `bist`) and 0.036
ns (`shift`), slew on 28 pins, and one antenna net breaks the ratio
(`runs/closure.rst`, section 4.25). Commit a5c378c takes buffer removal
out of the ECO stage's setup repair, which cleared the stop on a copy of
the database (run Y1-E, whose routing was running at landing); no sign-off run has read an ECO
database of this RTL, and `make signoff` has not been run to its end at
any commit since the ECO stage entered the chain (run Z1, the same chain
by `make` in a clean build folder, was in its detailed routing at
landing).

The table names each figure's run. Run Y1 is the current RTL's layout,
taken through one whole sign-off run; runs V3r and V0c are layouts of former RTL; run
R1 is RTL 42a04f9 through the flow of c1fdde0, an older layout whose
hand-off views are the last made (`runs/runs.rst`). This README's
figures are those recorded up to commit bf50422.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Input throughput, virus run | 4 pixels a cycle | 4.0 | `test=virus`, local CI run on c62a862 |
| Virus run length | under 50,000 cycles | 39,735 | `test=virus`, local CI run on c62a862 |
| Size | about 32,000 cells | 107,771 in the synthesized netlist as the sign-off counts it, ABC buffers included; 85,626 placed (run V0c); the size check passes on run V3r | `signoff`, size (runs V0c and V3r) |
| Testbench | all pass | 16 of 16 bench items (169 s of runs, with test=jam_measure and test=skid_stall) and 24 of 24 gate-level items on run Y1's final netlist | `signoff`, bench and gatesim (run Y1) |
| Coverage | 90% lines and branches | 98.86% lines, 96.20% branches (run V0c); the coverage check passes on run V3r, whose figures were not read out | `signoff`, coverage (runs V0c and V3r) |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 on the current RTL; ctl 93 proved equal, all 8, 12, 27 and 30 and ctl 95 and 97 argued, none with a killing test (`mutant_survivors`) | `signoff --only ...,mutants` on commit f8124e5; `make proof` (`runs/mutants.rst`) |
| Outline | die at most 5,084,600 um2 | 5.0845 mm2, core 4.8122 mm2, aspect 1.3745 (run V0c); the goals check passes on run Y1 | `signoff`, goals (runs V0c and Y1) |
| Utilization at global placement | 52% | 53.7% without buffers in the frozen core, listed as `utilization` | `scripts/check_floorplan.tcl` on run U3's placement |
| Global routing overflow | none | 0 on runs V2, V3, V3r and Y1 | `runs/closure.rst`, sections 4.17, 4.18 and 4.23 |
| Detailed routing, DRC, LVS | clean | 0 violations after the route cleanup (145 after the 13 capped passes); routing, DRC and LVS pass | `signoff`, routing, drc and lvs (run Y1) |
| Setup WNS on the global routes, slow corner | met | -0.12 ns (TNS -0.14 ns, hold +0.08 ns) on runs Y1 and Z1 | flow log of run Y1's global routing; `runs/closure.rst`, section 4.23 |
| Setup WNS, func and bist, slow corner | met | -0.317 ns, 85 of 26,213 endpoints, TNS -9.52 ns (worst the read requester's `pointer[8]`); recovery -0.112 ns on 19 endpoints | `signoff`, slack (run Y1, without the ECO stage) |
| Hold WNS, every mode | met | -0.0102 ns at the fast corner in `func` and `bist` (`in_data[60]`, 3 endpoints), -0.0360 ns in `shift` (`scan_in[3]`, 5 endpoints) | `signoff`, slack (run Y1) |
| Slew, load, fanout, port buffers | within Liberty and SDC limits, a buffer at every port | 28 pins over the slew limit at the slow corner (worst 1.729 ns), 3 at the typical one; load, fanout and port buffers pass | `signoff`, electrical (run Y1) |
| Antenna | no violation | one net, ratio 311.93 against 200 (`net45029`, Metal3) | `signoff`, antenna (run Y1) |
| Equivalence, crossings, structure | pass | pass | `signoff` (run Y1) |
| Power, virus run | reported | 102 mW (sign-off's drop analysis; run V0c: 101.03 mW, 34.09 mW of it in clocks) | `signoff`, power and ir (run Y1) |
| Static IR drop at 1.25 times virus power | 24 mV | 3.52 mV on VDD and 3.36 mV on VSS at the virus power (4.4 mV and 4.2 mV scaled to 1.25 times) | `signoff`, ir (run Y1) |
| Setup, hold, slew and load at the macro pins | 0.05 ns of margin (load 5 fF) | 1 of 24 macro clock pins under at each corner: slot 4's 512x64 `A_CLK` at the slow corner (slew margin 0.035 ns), slot 5's 512x64 `A_CLK` at the fast corner (hold 0.028 ns at `A_DIN[56]`) | `scripts/clock_report.tcl` (run V3r) |
| Macro clock lead (design aim), slow | 0.8 to 1.0 ns | 0.774 to 1.067 ns at the `A_CLK` pins | `scripts/clock_report.tcl` (run V3r) |
| clk_core tree, slow corner | about 2 ns, skew at most 0.25 ns | 2.195 ns mean, registers spread over 0.380 ns (fast: 0.162 ns) | `scripts/clock_report.tcl` (run V3r) |
| Clock-path slew | 0.75 ns | 0.232 ns worst | `scripts/clock_report.tcl` (run V3r) |
| Memory BIST on the final netlist | all twelve macros pass | 12 of 12 | `scripts/bist_sim` (run Y1) |
| Scan shift on the final netlist | every chain passes | 8 of 8, 1,538 to 1,539 flops each | `scripts/scan_shift_sim` (run Y1) |
| Timing model against the block | agree | within 0.010 ns at slow and fast; inputs within 0.40 ns under OCV | `make handoff` (run R1) |
| TopMetal2 spacing | 5 um | 5.000 um smallest gap | `scripts/tm2_spacing` (run Y1) |

## Closed and open

Closed:

- Specification, interface and design review, the protocol models, the
  RTL with its testbench and reference model. The RTL was frozen at
  bb89d6c, and each change since is recorded with its reason
  (`runs/rtl_freeze.rst`, `runs/closure.rst`, design review sections 6 to
  13); those before the read wait state are proven against the RTL
  before them by `make proof`.
- Scan in eight chains, memory BIST and the constraints of `func`, `shift`
  (with `scan_enable` timed at 25 MHz) and `bist`, all run on run V3r's
  layout; `bist_enable`'s hold is timed in the flow as in `shift` (commit
  10c07d0). The hand-off views (`make handoff`) were last made on run R1
  from a sign-off run that failed, so they are not a release
  (`runs/handoff.rst`, section 4).
- Routing (no violation after the cleanup stage), DRC, LVS, port buffers
  and the static drop on run Y1, the current RTL's layout; antenna, hold,
  recovery and removal on run V3r, the former RTL's; scan shift, BIST and
  TopMetal2 spacing on both.
- Mutant survivor ctl 93 (formerly ctl 94), proved equal to the design (`make proof`).
- The function faults of the two open function issues, each mended in the
  RTL with a testbench case or a proof that fails before the mend
  (`runs/closure.rst`, sections 4.15 and 4.17), the word 0 flag and the
  lock point targets off the frame start, each proved equal to the RTL
  before it (`make proof`, targets write-first and retime), and no push
  into a full write skid buffer (targets skid-full and crop-rule). `make
  proof` passed on commit e38ad44 in 33 minutes (3 jobs). All of them are
  in run V3r's layout.
- The specification's rule on two lock points less than 10 cycles apart
  (specification, section 5.3, and interface, section 6.3).
- The BIST register's clear at the start of a test (interface, section
  9), read by test=bist during each of its tests; a fault that sets the
  fail bits instead fails it (commit 4b34102).
- No phase measurement from a line start that a jam keeps from the ports
  (commit 4da1e08, test=jam_measure fails on the RTL before it), and the
  write check off the ready register (commits 50ff290 and eb904bd, proved
  by `make proof` targets write-check and skid-full; design review,
  section 14). `make proof` passed whole on commit eb904bd.
- The reset minimum of 40 ns and four periods of each running clock
  (interface, section 8; integration notes, section 1; specification,
  section 6.5).

Open (each stands in `signoff/pending` with its figure):

- Setup, recovery and hold (`slack`) on run Y1, the current RTL's layout
  without the ECO stage: -0.317 ns, -0.112 ns and -0.036 ns; the ECO
  stage stopped on it, and its mended stage (`eco_stage`, run Y1-E) has
  not been signed.
- Slew (`electrical`) on 28 pins and one antenna net (`antenna`) on run
  Y1, and the record figures of the last failing runs (`record`).
- One sign-off run of the layout that `make signoff` builds at this
  commit, with the ECO stage (`layout_rtl`, run Z1).
- The clock-tree aims (`clock_tree`) and the macro pin margins
  (`macro_pins`).
- The fences check and the register port's place (`placement_review`),
  the path from the rate recovery into slot control (`frame_open_path`)
  and the utilization at global placement (`utilization`).
- The late synchronizer edges of the status path, which simulation never
  takes (`overrun_review`), the mutant survivors without a test
  (`mutant_survivors`: all 8, 12, 27 and 30 and ctl 95 and 97 argued, in
  the draw of commit f8124e5),
  what stays argued around the proof that no word is pushed into a full
  skid buffer (`skid_full_push`), the flops that take the asynchronous
  `HRESETn` fall as data (`reset_samples`) and the listed weaknesses of
  the bench cases (`bench_weaknesses`).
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
(`make -C formal -k proof -j 3`). CI passed on the landing of commit
4319a3a (8,284 s).

Other targets:

| Target | Does |
|---|---|
| `make front` | The sign-off command's lock, design and bench checks |
| `make model` | The three Murphi models |
| `make proof` | The module proofs of the RTL changes after freeze, the top-level proof of the counter clear and the miters of the surviving mutants, each with a planted fault that must fail, the reset-split proof of the register port, and the skid buffer and crop rule proofs and the write-check proof (SymbiYosys; needs the git history). Passed on commit eb904bd |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, rerun when their inputs' content changes. `route` runs 13 capped passes of detailed routing, keeps their database (`5_2_route_capped.odb`), and then the cleanup stage (`flow/route_clean.tcl`), which repairs antennas and reroutes from a copy of it in a session of its own; a stopped chain or a changed cleanup script starts again from the capped database |
| `make eco` | The ECO stage on the routed database, in the chain to GDS and outside CI: repair with useful skew (`flow/eco.tcl`, `flow/eco_skew.tcl`), then antennas, the last violations and fill in a session of its own (`flow/eco_clean.tcl`). It fails when its routing is not clean. Its runs on run V3r's routed database used the script of commit c3c70b2 and, with the guides that it clears kept, of commit d77ad3e (`runs/eco.rst`, section 8) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make signoff` | From a clean checkout to GDS, then the whole sign-off run and `scripts-check` |
| `make scripts-check` | Scan shift and BIST on the final netlist, the four-state check, TopMetal2 spacing, drop maps, floorplan, fences and the register port's place (`make fences`) and clock report; verdicts in `build/scripts/results.txt` |
| `make handoff` | From the routed database and its sign-off run (`SIGNOFF_RUN`), into `build/handoff`: GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, fast), the SDC of each mode, the register map (JSON), the virus vector, the IR report with drop maps and supply pin currents, and a `MANIFEST` of checksums, commit and sign-off run |

`build/` holds every result and may be a link to a cache folder. The flow
runs on 8 threads (`FLOW_CORES`). Runs S1 to S6 ran to the global routes on
4 threads and routed on 8; CI's placement on 8 threads gave run S6's
database bit for bit. Runs V0 and V0c routed on 12 threads, and run V3r ran from synthesis to GDS on 12 threads.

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
