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

The picture is drawn from the GDS of run R1 (RTL 42a04f9, flow of commit
c1fdde0, the layout of the sign-off figures below), by `make pictures` in
the checkout of commit bcccf7c: three horizontal bands of two SRAM rows
each (yellow), with the channels between them (193, 178 and 153 um from
the bottom, in the outline that run R1 still grew to), the west and east columns beside them and the south strip
below. Grey squares give the standard-cell density in steps of 20%, fill
cells left out. The clock trunk and every clock buffer are purple, the macro
clock branch red, and the TopMetal1 and TopMetal2 straps of the grid blue and
green. `runs/clock_tree.png` shows the whole clock tree alone.

## Status

The design is **not signed off**, and no release has been made. Each
figure below names the run and commit that produced it.

The last whole sign-off run is still that of run R1: RTL 42a04f9 through
the flow of commit c1fdde0, signed in a checkout of commit bcccf7c. It
ended SIGNOFF FAIL on setup (-0.673 ns at the slow corner in `func` and
`bist`), on 73 pins over the slew limit and 71 ports without a buffer, and
on the outline goals (die 5.147 mm2 against at most 5.085 mm2). Hold in
every mode and corner, DRC, LVS, antenna, equivalence, the bench on the
final netlist, power and static drop passed. On the same layout `make
scripts-check` passed scan shift, BIST, the four-state check, TopMetal2
spacing, the drop maps and the floorplan, and failed the fences and the
clock report, by 4 ps of slew margin at one macro pin. The causes of those
misses were traced and fixed in the last round (`runs/closure.rst`,
section 4.12), but no layout with the fixes has been through the sign-off
command yet.

This round mended eight faults of the RTL and one timing check
(`runs/closure.rst`, section 4.15), each with a testbench case or, for
the asynchronous `HRESETn`, a proof that fails on the RTL before the mend
and passes after it:

- Rate recovery (specification, sections 5.1, 5.3 and 5.5): lock points
  and line starts pair only within one input frame, the queue is flushed
  at the restart frame, a crop line 0 whose input line carries no
  transfer gets a lock point derived from the line period, a panel
  stopped at M = 0 loses lock in every frame, and a jam or disable sends
  the new `rate_m` without the old trim. The design review of the change
  (design review, section 13) found two more faults, a lost `in_sof` and
  a derived lock point taken only at the restart, both mended, and two
  that stay open (`pairing_review`).
- Slot control arms its writes at the start of input line `crop_y`, so a
  restart frame whose crop line 0 brings no word keeps its other lines.
- The register file and the both-resets clear take `HRESETn` through
  HCLK samples, so an `HRESETn` soon after `rst_core_n` no longer clears
  the held copy, and an APPLY cut by an asynchronous `HRESETn` lands whole
  or not at all (`make proof`, target reset-split; design review W3
  closed).
- The shift constraints time `scan_enable` at 25 MHz, and the flow keeps
  hold between the two clocks so that its repairs meet the shift paths
  into the configuration shadow (`scan_enable_timing`).

No layout has this RTL yet, so none of it has been through the sign-off
command (`layout_rtl`). The current RTL reached the global routes in run
U3, at -1.50 ns of setup (TNS -91.00 ns, hold +0.08 ns, no overflow) on
`in_ready` and panel 2's slot control, paths not yet traced, and its
placement fills 53.7% of the frozen core, over the floorplan check's 53%
(`utilization`). Run U2, with the slot control mend and the first rate
recovery mend, read -0.52 ns (TNS -1.92 ns) on `in_ready` (design review
B1), against -0.11 ns (TNS -0.19 ns) for run U1, the RTL of the round
before, which repeated run S9's figures exactly on a new machine. Run
U1's detailed routing had 218 violations after pass 14 and was stopped
at the landing.

The table names each figure's run. Run R1 is RTL 42a04f9 through the flow
of c1fdde0, signed in a checkout of bcccf7c; runs S1 and S2 are RTL
42a04f9 through the flow of cb0d59d with the port buffering on the global
routes of 7d43ba3; run S3 is RTL 5024197 through the flow of cd57be5; run
S6 is RTL f4cfa30 through the flow of 082c2fa; run S7 is run S6's tree
through the global routing of 2b79414, and run S9 run S6's placement
through the tree and global routing of 8f0f017; run T9 is the tree of
07dce05 on run S6's placement. Run U1 is commit 92182b9 built again from
synthesis on a new machine, run U2 commit 8a4ae13, and run U3 the RTL and
flow of commit c62a862, the current ones (`runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Input throughput, virus run | 4 pixels a cycle | 4.0 | `test=virus`, local CI run on c62a862 |
| Virus run length | under 50,000 cycles | 39,735 | `test=virus`, local CI run on c62a862 |
| Size | about 32,000 cells | 104,040 in the synthesized netlist as the sign-off counts it, ABC buffers included; the size check passes | `signoff`, size (run R1) |
| Testbench | all pass | 13 of 13 bench items (18 tests in 9 runs) on the current RTL; 24 of 24 gate-level runs on run R1's final netlist, an older RTL | `signoff --only` bench in a local CI run on a clean clone of c62a862; `signoff`, gatesim (run R1) |
| Coverage | 90% lines and branches | 98.9% lines, 96.2% branches | local CI run on c62a862 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20; ctl 94 proved equal, all 7 and all 10 argued, four more without a test (`mutant_survivors`) | local CI run on c62a862; `make proof` (`runs/mutants.rst`) |
| Outline | die at most 5,084,600 um2 | 2,632.32 x 1,931.58 um (5.0846 mm2) on runs S1 to S3; 5.147 mm2 on run R1 | floorplans of runs S1 to S3; `signoff`, goals (run R1) |
| Utilization at global placement | 52% | 53.7% without buffers in the frozen core on the current RTL (placement at -0.01 ns, TNS -0.01 ns, ideal clocks), listed as `utilization`; 52.8% on the RTL before this round | `scripts/check_floorplan.tcl` on run U3's placement; on run U1's |
| Global routing overflow | none | 0 on runs U1 to U3, S3, S6, S7 and S9; 43 on run S2 | `runs/closure.rst`, sections 4.12, 4.13 and 4.15 |
| Setup WNS on the global routes, slow corner | met | -1.50 ns (TNS -91.00 ns, hold +0.08 ns) on run U3, the current RTL; -0.52 ns (TNS -1.92 ns) on run U2; -0.11 ns (TNS -0.19 ns, hold +0.08 ns) on runs U1 and S9, the RTL before this round | `runs/closure.rst`, sections 4.13 and 4.15 |
| Detailed routing, DRC, LVS | clean | run S3 (read wait state RTL, current flow): none after pass 43, its antenna diodes not yet routed; run R1: none after pass 46 and after its antenna repair, DRC and LVS pass in its sign-off run | `runs/closure.rst` |
| Setup WNS, func and bist, slow corner | met | -0.673 ns, 59 endpoints | `signoff`, slack (run R1) |
| Hold WNS, every mode | met | +0.0015 ns worst (fast), +0.030 ns slow, shift included | `signoff`, slack (run R1) |
| Slew, load, fanout, port buffers | within Liberty and SDC limits, a buffer at every port | 73 pins over the slew limit at the slow corner (worst 1.10 ns), 1 at typical; load and fanout within; 71 ports without a buffer | `signoff`, electrical (run R1) |
| Antenna | no violation | none | `signoff`, antenna (run R1) |
| Equivalence, crossings, structure | pass | pass | `signoff` (run R1) |
| Power, virus run | reported | 98.77 mW, 32.4 mW of it in 2,645 clock drivers | `signoff`, power (run R1); `runs/ir_drop.rst`, section 5 |
| Static IR drop at 1.25 times virus power | 24 mV | 4.33 mV on VDD, 4.09 mV on VSS | `scripts/drop_map` on run R1's sign-off |
| Setup, hold, slew and load at the macro pins | 0.05 ns of margin (load 5 fF) | 1 of 24 macro clock pins under, by 4 ps of slew margin at slot 1's `A_DIN[7]`; setup 0.517 ns, hold 0.061 ns and up | `scripts/clock_report.tcl` (run R1) |
| Macro clock lead (design aim), slow / fast | 0.8 to 1.0 ns / at least 0.35 ns | 0.754 to 1.233 ns / 0.357 to 0.478 ns | `scripts/clock_report.tcl` (run R1) |
| clk_core tree, slow corner | about 2 ns, skew at most 0.25 ns | 2.33 ns mean, registers spread over 0.69 ns on routed parasitics (run R1); current tree 2.39 ns mean, spread 0.19 ns on the tree's estimate and 0.33 ns on the global routes, 113 delay buffers (run T9) | `scripts/clock_report.tcl` (run R1); `runs/clock_tree.rst`, runs T1 to T9 |
| Clock-path slew | 0.75 ns | 0.308 ns worst | `scripts/clock_report.tcl` (run R1) |
| Memory BIST on the final netlist | all twelve macros pass | 12 of 12 | `scripts/bist_sim` (run R1) |
| Scan shift on the final netlist | every chain passes | 8 of 8 | `scripts/scan_shift_sim` (run R1) |
| Timing model against the block | agree | within 0.010 ns at slow and fast; inputs within 0.40 ns under OCV | `make handoff` (run R1) |
| TopMetal2 spacing | 5 um | 5.000 um smallest gap | `scripts/tm2_spacing` (run R1) |

## Closed and open

Closed:

- Specification, interface and design review, the protocol models, the
  RTL with its testbench and reference model. The RTL was frozen at
  bb89d6c, and each change since is recorded with its reason
  (`runs/rtl_freeze.rst`, `runs/closure.rst`, design review sections 6 to
  12); those before the read wait state are proven against the RTL
  before them by `make proof`.
- Scan in eight chains, memory BIST, the constraints of `func`, `shift`
  and `bist`, and the hand-off views (`make handoff`), all run on run R1's
  layout. Its views come from a sign-off run that failed, so they are not
  a release (`runs/handoff.rst`, section 4).
- Hold in every mode and corner, DRC, LVS, antenna, the static drop at
  1.25 times the virus power and TopMetal2 spacing, on run R1.
- The outline kept at RTL freeze, global routing without overflow with
  the current flow (runs S9 and U3), and the plan's placement regions.
- Mutant survivor ctl 94, proved equal to the design (`make proof`).
- The eight function faults and the untimed scan enable of this round,
  each mended with a testbench case or a proof that fails before the mend
  (`runs/closure.rst`, section 4.15), and design review W3: an APPLY cut
  by an asynchronous `HRESETn` lands whole or not at all (`make proof`,
  target reset-split). These are closed in the RTL and the constraints;
  their layout is open (`layout_rtl`).

Open (each stands in `signoff/pending` with its figure):

- Setup (`slack`): run R1's sign-off misses by 0.673 ns. The current
  RTL's global routes (run U3) read -1.50 ns (TNS -91.00 ns) on `in_ready` and panel 2's slot control; run U2's read -0.52 ns on
  `in_ready`. Run S9's, the RTL before this round, read -0.11 ns, on the input port's
  `crop_hit` and `in_ready` (design review B1, `overrun_review`), panel
  1's realigner and the rate recoveries' start registers. The ECO stage
  met every path but the register port's read data on run R1's routed
  database, but its routing stopped at 21 violations in channel 0's east
  mouth (`eco_stage`, `runs/eco.rst`, section 6), so it is out of the
  chain to GDS.
- Slew and port buffers (`electrical`) and the outline (`goals`): fixed in
  the flow, measured only on run R1.
- Routing time (`routability`): detailed routing takes three to four
  hours on 8 threads, so routing, antenna repair and sign-off together do
  not yet fit one session.
- The clock-tree aims (`clock_tree`), which the tree alone cannot reach
  under the macro lead, and the macro pin margins (`macro_pins`).
- The fences check and the register port's place (`placement_review`)
  and the path from the rate recovery into slot control (`frame_open_path`,
  -0.11 ns on run R1).
- The late synchronizer edges of the status path, which simulation never
  takes (`overrun_review`), the seven mutant survivors, of which only
  ctl 94 is proved and all 7 and all 10 are argued (`mutant_survivors`),
  a push into a full skid buffer (`skid_full_push`), and the listed
  weaknesses of the bench cases (`bench_weaknesses`).
- No layout with a GDS has the current RTL (`layout_rtl`), so the RTL and
  constraint changes of this round have not been through the sign-off
  command.
- Two findings of the review of the event pairing (`pairing_review`): the
  loop gains across the vertical blanking for short crops, and a new
  `h_active_start` taken in the middle of an active line.
- Shift timing with `scan_enable` free (`scan_enable_timing`): on the
  clock tree of the current flow the enable meets 25 MHz, but hold from
  the HCLK configuration copy into its clk_core shadow misses by 0.050 ns
  at the fast corner on 32 registers, with the enable free or held. The
  flow now keeps hold between the clocks, so its repairs see these paths,
  but no run with that change has been routed. Run R1's shift figures
  above were taken with `scan_enable` held at 1.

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
proof`, with the survivor proofs and the reset-split proof, passed on
commit c62a862 in 58 minutes.
Other targets:

| Target | Does |
|---|---|
| `make front` | The sign-off command's lock, design and bench checks |
| `make model` | The three Murphi models |
| `make proof` | The module proofs of the RTL changes after freeze, the top-level proof of the counter clear and the miters of the surviving mutants, each with a planted fault that must fail, and the reset-split proof of the register port (SymbiYosys; needs the git history). Passed on commit c62a862 |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, rerun when their inputs' content changes |
| `make eco` | The ECO stage on the routed database (open: the full repair's routing does not converge) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make signoff` | From a clean checkout to GDS, then the whole sign-off run and `scripts-check` |
| `make scripts-check` | Scan shift and BIST on the final netlist, the four-state check, TopMetal2 spacing, drop maps, floorplan, fences and the register port's place (`make fences`) and clock report; verdicts in `build/scripts/results.txt` |
| `make handoff` | From the routed database and its sign-off run (`SIGNOFF_RUN`), into `build/handoff`: GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, fast), the SDC of each mode, the register map (JSON), the virus vector, the IR report with drop maps and supply pin currents, and a `MANIFEST` of checksums, commit and sign-off run |

`build/` holds every result and may be a link to a cache folder. The flow
runs on 8 threads (`FLOW_CORES`). Runs S1 to S6 ran to the global routes on
4 threads and routed on 8; CI's placement on 8 threads gave run S6's
database bit for bit.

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
