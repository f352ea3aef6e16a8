# Pilotfish-SPL

Pilotfish-SPL is the three-panel display stream splitter of an automotive
cockpit deserializer. It takes the link layer's decoded stream, four RGB888
pixels a cycle, and drives the cluster, the center display and the passenger
display, each with its own crop re-timed to its own raster and frame-locked
to the input. It is one flat level, `pilotfish_spl`, in IHP SG13G2 at
118 MHz, with twelve single-port SRAMs (six 512x64, six 512x32) as six
96-bit line slots, an AHB-Lite register port on its own 100 MHz clock, full
scan and memory BIST.

![Layout](runs/layout.png)

The picture is drawn from the GDS of run R1 (current RTL 42a04f9, flow of
commit c1fdde0, the layout of the sign-off figures below), by `make
pictures` in the checkout of commit bcccf7c: three horizontal bands of two SRAM
rows each (yellow), with the channels between them (190, 175 and 150 um
from the bottom), the west and east columns beside them and the south strip
below. Grey squares give the standard-cell density in steps of 20%, fill
cells left out. The clock trunk and every clock buffer are purple, the macro
clock branch red, and the TopMetal1 and TopMetal2 straps of the grid blue and
green. `runs/clock_tree.png` shows the whole clock tree alone.

## Status

The design is **not signed off**. The last whole sign-off run is that of
run R1, the current RTL (42a04f9) through the flow of commit c1fdde0,
routed from run M3's global routes and signed in a checkout of commit
bcccf7c. Its log ends SIGNOFF FAIL: slack and electrical are open (listed in
`signoff/pending`), the goals check fails on the outline (die 5.147 mm2
and core 4.873 mm2 against the goals of 5.085 and 4.812 mm2, not yet
traced), and the antenna check failed only because its pending row was
no longer needed, which has since been removed. DRC and LVS pass.
Setup misses by 0.673 ns at the slow corner in `func` and `bist`, and 73
pins are over the slew limit at the slow corner. Hold is met in every mode
and corner, shift included, and antenna, LVS, equivalence, the bench on
the final netlist, power and static drop pass. The table gives run R1's
sign-off figures unless it names another run (run D3: RTL bb89d6c, flow of
794e439).

Since then the flow and the RTL were changed at the causes that the
routed timing showed (`runs/closure.rst`, `runs/rtl_freeze.rst`). In the
flow: wire loads fitted to extraction, HCLK balanced to clk_core, each
panel's raster generator and rate recovery fenced beside its band, the
register port's decode and read mux in a box in the south-west corner
with its pins under it,
repeaters on long wires, no column feeds into the south strip, and a clock
tree whose leaf trees the trunk script builds (2.52 ns, skew 0.21 ns and
161 delay buffers at the tree stage, against 2.96 ns, 0.29 ns and 380). In
the RTL: the next crop bounds come from registers (design review F1), and
the line start and the writes after a jam follow the restart (F8 and F9,
found by new bench cases). Each RTL change is proven against the RTL
before it by k-induction at the module level (`make proof`): equal outside
the jam cases for F8 and F9, and equal with the clocks tied and apart for
F1.

Runs K1 to K11 (RTL of aba5295) found why the flow did not route: the
input port's crop compares read a multiplexer of the configuration shadows,
so the configuration path had no placement that suited both columns. The
four crop bounds are now registers loaded a cycle ahead of the load
decision (commit 91acd85, proven equal to the RTL before by `make proof`,
design review section 9), and each panel's own configuration registers are
placed in its read fence. Runs L2 to L4 then route clean after design
repair on the global routes. Each panel's write side takes its clear from
its own register copies, held at its channel's west mouth (commits 1d8cd76
and 9d8716f). Slot control now counts an overrun a cycle after the refused
word (commit 42a04f9, proven by `make proof`, design review section 10),
and the register port box is sized for its wires at 35% density (commit
ea90a01). Run M1, of that RTL and flow, reads -0.11 ns after the tree and
-0.66 ns (TNS -10.8 ns, hold +0.06 ns) on its global routes with no gcell
over, against -1.22 ns on run L4 (`runs/closure.rst`, section 4.9). Its
misses are the input port's crop registers, reached through line index
gates shared with the rate recoveries in the east column, then `in_ready`
through the write check (design review B1) and the register port's read
data. Run M2 gave the rate recoveries their own copy of the line position
and read -1.40 ns, so that change was taken out again (commit 0844fcb). No
layout of the current RTL has been through the sign-off command: run M1's
detailed routing stood at 1,816 violations after pass 10 (run L2b: 1,394)
when it was stopped at the landing, with its worst clusters moved from the
register port box to channel 1's west mouth and beside panel 0's read
requester.

The last round (`runs/closure.rst`, section 4.10) found that those
clusters are the channel mouths, where feeds, wire repeaters and buffers
of design repair fill 97 to 98% of the area. Channel feeds now serve only
nets that cross a row (commit 14f480c), and every gate whose loads stand
in both columns gets a copy for the far column after the first global
placement (commit c1fdde0), which ends the crop path's detour to the east.
Run M3, of the current RTL and flow, reads -0.04 ns at placement and
-0.47 ns (TNS -3.9 ns, hold +0.04 ns) on its global routes with no gcell
over, on the register port's read data, one BIST compare and `in_ready`.
Run R1, the detailed routing of run M3's global routes on 8 threads,
ended without a violation after pass 46, 4 hours 17 minutes after it
started, and its antenna repair after routing (92 nets, then 8) left none
(`runs/closure.rst`, section 4.11). Its last violations lay at channel 0's
east mouth, whose cell area the legalizations after design repair on the
global routes raise from 62% to 92%. The worst setup path passes through
a gate that they moved 98 um into that box.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Input throughput, virus run | 4 pixels a cycle | 4.0 | `test=virus` |
| Virus run length | under 50,000 cycles | 39,733 | `test=virus` |
| Size | about 32,000 cells | 104,040 in the synthesized netlist as the sign-off counts it, ABC buffers included; the size check passes (run D3: 98,394) | `signoff`, size (run R1) |
| Testbench, twelve runs | all pass | 12 of 12 on the RTL and on run D3's final netlist; 16 of 16 bench items on the current RTL | `signoff`, bench and gatesim (run D3); CI's `signoff --only` bench on a clean clone of c1fdde0 (RTL of 42a04f9, bench with the B3 case) |
| Coverage | 90% lines and branches | 99.1% lines, 96.5% branches | CI's `signoff --only` coverage on a clean clone of c1fdde0 (current RTL and bench) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | CI's `signoff --only` mutants on a clean clone of c1fdde0 (current RTL and bench; `runs/mutants.rst`, eleventh run) |
| Utilization at global placement | 52% | 52.1%; 52.2% on the current RTL and flow | RTL freeze, `runs/rtl_freeze.rst`; CI floorplan check on a clean clone of c1fdde0 (placement -0.04 ns, TNS -0.08 ns) |
| Outline aspect ratio | 1.2 to 1.4 | 1.375 (2,571.84 x 1,871.10 um core) | RTL freeze |
| Global routing overflow | none | run M3 (current RTL and flow): 0 (8.80 m); run D3: 0 (7.54 m of wire); runs F2 and G4: 0 after each repair (G4: 8.38 m); run J: 16 at the first routing (9.87 m); run K8: 22 after design repair; runs L2 to L4: 0 after design repair (9.15 to 9.24 m); run M1 (current RTL and flow): 0 (9.35 m) | `runs/routing.rst` (run D3, flow of 794e439); `runs/closure.rst` (run M3, flow of c1fdde0; run F2, flow of ab2ed25; run G4, flow of efc325a, RTL e98d3e3; run J, flow of 6497bec; run K8, flow of 4f9cf0e, RTL aba5295; runs L2 to L4, flows of 91acd85 to 9d8716f; run M1, flow of ea90a01) |
| Setup WNS on the global routes, slow corner | met | run M3 (current RTL and flow): -0.47 ns (TNS -3.9 ns), after the tree -0.51 ns; run M1: -0.66 ns (TNS -10.8 ns), after the tree -0.11 ns; run L4: -1.22 ns (TNS -85.9 ns); run M2: -1.40 ns; run G4: -1.52 ns | `runs/closure.rst` (run M3: flow of c1fdde0, RTL 42a04f9; run M1: flow of ea90a01, RTL 42a04f9; run L4: flow of 9d8716f; run M2: commit eabe3ee; run G4: flow of efc325a, RTL e98d3e3) |
| clk_core tree, slow corner, placement estimate | about 2 ns, delay buffers in the tens | run J: taps at 2.53 ns after 165 delay buffers (run F2: 2.96 ns, 326; run D3: 2.77 ns, 432); skew 0.21 ns on run F2's placement, 0.575 ns on its global routes | `runs/closure.rst` (run J: flow of 6497bec with the tree of b29fb76; tree skew: flow of b29fb76) |
| Detailed routing, DRC, LVS | clean | run R1 (current RTL and flow, run M3's global routes): none after pass 46 and after its antenna repair; DRC and LVS pass in its sign-off run (run D3 also);  run M3f: 229 after pass 11, stopped; run M1: 1,816 after pass 10, stopped; run L2b: 724 after pass 13, stopped | `runs/signoff.rst` (run D3); `runs/closure.rst` (runs R1 and M3f, flow of c1fdde0; run M1, flow of ea90a01; run L2b, RTL 91acd85) |
| Equivalence, crossings, structure | pass | pass | `signoff` (run R1; run D3 also, `runs/signoff.rst`) |
| Antenna | no violation | none (run D3: 90 nets) | `signoff`, antenna (run R1) |
| Setup WNS, func and bist, slow corner | met | -0.673 ns, 59 of 25,443 endpoints (run D3: -1.04 ns) | `signoff`, slack (run R1); `runs/closure.rst`, section 4.11 |
| Hold WNS, func and bist | met | +0.0015 ns worst (fast corner), +0.030 ns slow | `signoff`, slack (run R1) |
| Hold WNS, shift | met | +0.0015 ns fast, +0.030 ns slow (run D3: -1.02 ns slow) | `signoff`, slack (run R1) |
| Slew, load, fanout | within Liberty and SDC limits | 73 pins over the slew limit at the slow corner (worst 1.10 ns) and 1 at typical; load and fanout within; 71 ports meet logic without a buffer (run D3: 958 slew pins, 15 over their load, 4 over the fanout) | `signoff`, electrical (run R1) |
| Power, virus run | reported | 98.77 mW (run D3: 111.28 mW) | `signoff`, power (run R1) |
| Static IR drop at 1.25 times virus power | 24 mV | 4.68 mV (3.74 mV at the measured power) on run D3; run R1's sign-off reads 3.46 mV on VDD and 3.27 mV on VSS at its own power, and its drop maps at 1.25 times were not made | `runs/ir_drop.rst`, `scripts/drop_map` (run D3); `signoff`, ir (run R1) |
| Setup, hold, slew and load at the macro pins, every mode, slow and fast | 0.05 ns of margin (load 5 fF) | 12 of 24 macro clock pins under at slow, 6 at fast: slew -0.190 ns, load -45.4 fF, hold +0.016 ns worst | `scripts/clock_report.tcl`, `runs/clock_tree.rst` (run D3; not yet run on run R1) |
| Macro clock lead (design aim), slow / fast | 0.8 to 1.0 ns / at least 0.35 ns | 0.855 to 1.149 ns / 0.363 to 0.494 ns | `scripts/clock_report.tcl` (run D3; not yet run on run R1) |
| Clock-path slew | 0.75 ns | 0.203 ns worst | `scripts/clock_report.tcl` (run D3; not yet run on run R1) |
| Memory BIST on the final netlist | all twelve macros pass | 12 of 12 | `scripts/bist_sim` (run D3; not yet run on run R1) |
| Scan shift on the final netlist | every chain passes | 8 of 8 | `scripts/scan_shift_sim` (run D3; not yet run on run R1) |
| Timing model against the block, every stream, panel and register port | agree | within 3 ps at slow and fast; inputs 0.32 ns optimistic under OCV, given as chip margin | `runs/handoff.rst` (run D3; not yet run on run R1) |
| TopMetal2 spacing | 5 um | 5.000 um smallest gap | `scripts/tm2_spacing` (run D3; not yet run on run R1) |

## Closed and open

Closed:

- Specification, interface and design review, the protocol models, the RTL
  with its testbench and reference model. The RTL was frozen at bb89d6c and
  changed since, each change proven at the module level against the RTL
  before it (`runs/rtl_freeze.rst`, `runs/closure.rst`; all but the first by
  `make proof`): the crop compares a cycle ahead; the line start and the
  writes after a jam follow the restart (design review, section 6, F8 and
  F9, found by bench cases that now run in `test=apply`); the next crop
  bounds selected from registers (F1); the bounds as registers loaded a
  cycle ahead (section 9); the write side's clear from its own register
  copies; and the overrun count a cycle after the refused word (section
  10).
- Tests for mutants 95, 110 and 30 of an earlier draw, control mutant 92
  and the M = 0 loss of lock, and the reset minimums with a judged late-HCLK
  case in the four-state check (`runs/mutants.rst`, `runs/reset_overlap.rst`).
- Scan in eight chains of 1,456 and 1,457 flops, each ending on a clk_core
  flop after one lockup latch, stitched by placement.
- The channels resized within the frozen outline (design review, section
  5), and global routing without overflow on runs D3, F2 and G4, after
  design repair on runs L2 to L4, and with the current RTL and flow on runs
  M1 and M3.
- Placement of the plan's regions: each panel's raster generator and rate
  recovery in the east column at its band, the stream controls at their
  pins, and the register port's decode and read mux in the south-west
  corner under its pins (`runs/closure.rst`, section 4).
- On run D3: detailed routing, fill and the GDS, with DRC, LVS,
  equivalence, the bench on the final netlist, crossings, power and static
  drop passing in the whole sign-off run (`runs/signoff.rst`,
  `runs/ir_drop.rst`).
- Constraints for `func`, `shift` and `bist`, the hand-off views (`make
  handoff`) and the project's own checks (`make scripts-check`), run on run
  D3's layout. The hand-off of run D3 comes from its sign-off run, which is
  OPEN, so it is not a release (`runs/handoff.rst`).

Open (each stands in `signoff/pending` with its figure):

- Setup: run R1's sign-off misses by 0.673 ns at the slow corner (59
  endpoints), on panel 0's read requester pointer through a gate moved
  into channel 0's crowded east mouth, the register port's read data
  (-0.48 ns), slot 1's overrun count and `in_ready` through the write
  check (`slack`). A register read now takes one wait state, which takes
  the read multiplexer out of the `HADDR` path (specification section
  6.1), and no layout of that RTL has been timed yet.
- The outline goals: run R1's die is 5.147 mm2 against at most
  5.085 mm2, a growth since the freeze outline not yet traced (`goals`).
- Detailed routing of the current flow: run R1 routed run M3's design
  without a violation after 46 passes (4 h 17 min on 8 threads), but its
  antenna repair after routing had not ended at the landing, so no routed
  layout of the current RTL has reached the sign-off command
  (`routability`). Its last violations lay at channel 0's east mouth, which
  the legalizations after design repair on the global routes fill from 62%
  to 92% by pushing the channel's gates into the column.
- Design review section 10: B1 (the write check still reads the read
  side's position in the same cycle, `overrun_review`). B2 is fixed. The
  bench checks at every read of ERRORS that no count falls without an apply
  that enables the panel, and `make proof` proves on the top level that a
  counter clear comes only in a cycle that clears the panel's write side,
  after a disabled one. B3 is fixed by a case in `test=regs` that reads
  ERRORS back to back, one read every two HCLK cycles since a read takes
  one wait state. The worst-case status latency (15.1 HCLK cycles,
  specification section 6.6) needs late synchronizer edges that simulation
  never takes.
- Detailed routing of earlier flows: run G4's (flow of efc325a) converged
  more slowly than run F2's and was stopped in pass 10 (1,513 violations
  after pass 9, against 857 on run F2).
- Slew (run R1: 73 pins at the slow corner, worst 1.10 ns; run D3: 958)
  and 71 ports without a buffer (`electrical`). Load, fanout and antenna
  pass on run R1.
- The project's own checks (`make scripts-check`: scan shift and BIST on
  the final netlist, clock report, drop maps, fences) and the hand-off
  views have not yet run on run R1's layout.
- The clock-tree aims (`clock_tree`): 2.52 ns and 161 delay buffers at the
  tree stage against about 2 ns and tens, and on the global routes the
  tree's skew reads 0.575 ns, so it must be balanced on routed parasitics.
- The ECO stage (`eco_stage`): a hold-only ECO on run D3 routes clean, the
  full repair stops at 20 to 25 violations at channel 0's mouths, which
  rounds of rip-up of the nets at and beside them did not move, and the
  stage has not run end to end, so it is out of the chain to GDS
  (`runs/eco.rst`).
- Setup, hold, slew and load at the macro pins (`macro_pins`): 12 of 24
  macro clock pins under the 0.05 ns margin on run D3.
- Design review sections 7 and 8 of the placement regions: P1 to P5 and
  B1 and B3 open (`placement_review`). `make fences` fails on run M3's
  placement on the three `lock_lost_write` registers, which the read
  fences claim while they are held at the west mouths, and on 278 of the
  register port's 947 registers east of the macro rows. P1 (configuration nets from the
  south-west corner across the rows) is high; the routing overflow that it
  explained is gone on runs L2 to L4, but the nets remain.
- The F9 fix's `frame_open` crosses the die from the east column into the
  write side; timed only at run J's tree stage, not on routes
  (`frame_open_path`).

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
run --early` on the placed database and the floorplan check. On a clean
clone of commit c1fdde0 with an empty HOME it passed 4 of 4 steps, which
took 5,423 s together while run M3's detailed routing shared the machine;
the placed database read -0.04 ns of setup (TNS -0.08 ns) with ideal
clocks and 52.2% utilization without buffers, as on run M3. The later
commits change the bench (a check of the counter clears in the bus
monitor), the proofs, the project's own checks and documents, but no flow
or RTL file. CI was not run on them. The sign-off command's design, bench,
coverage and mutants checks on commit f0e3466 (not a clean clone, 4
cores) passed: 16 of 16 bench items, 99.1% of lines and 96.5% of
branches, and 27 of 30 and 18 of 20 mutants with the tenth run's
survivors. `make proof` on the same commit passed in 18 minutes on 2
cores. Other targets:

| Target | Does |
|---|---|
| `make front` | The sign-off command's lock, design and bench checks |
| `make model` | The three Murphi models |
| `make proof` | The module proofs of the RTL changes after freeze and the top-level proof of the counter clear (SymbiYosys; needs the git history) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, rerun when their inputs' content changes |
| `make eco` | The ECO stage on the routed database (open: the full repair's routing does not converge) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make signoff` | From a clean checkout to GDS, then the whole sign-off run and `scripts-check` |
| `make scripts-check` | Scan shift and BIST on the final netlist, the four-state check, TopMetal2 spacing, drop maps, floorplan, fences and the register port's place (`make fences`) and clock report; verdicts in `build/scripts/results.txt` |
| `make handoff` | From the routed database and its sign-off run (`SIGNOFF_RUN`), into `build/handoff`: GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, fast), the SDC of each mode, the register map (JSON), the virus vector, the IR report with drop maps and supply pin currents, and a `MANIFEST` of checksums, commit and sign-off run |

`build/` holds every result and may be a link to a cache folder. The flow
runs on 8 threads (`FLOW_CORES`), and its results repeat at that count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `formal/` | Miters and proofs of the RTL changes after freeze, and the counter clear checker |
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
