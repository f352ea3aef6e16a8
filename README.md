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

The picture is the first GDS, from the flow of commit f771046 on the frozen
RTL: three horizontal bands of two SRAM rows each (yellow), with the
channels between them, the west and east columns beside them and the south
strip below. Metal fill covers most of the picture. The layout still holds
routing violations, mostly over the band 0 rows.

## Status

The design is **not signed off**. The RTL is frozen at bb89d6c, and the flow
of commit f771046 takes it through scan, the clock tree of the plan, global
and detailed routing to a GDS. Global routing still ends with overflow over
the band 0 rows, detailed routing was started with it against the rule and
bounded to five passes, and only some sign-off groups have run on the
layout (`runs/signoff_partial.rst`). The figures below come from the runs that `runs/` names, on
RTL bb89d6c unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Input throughput, virus run | 4 pixels a cycle | 4.0 | `test=virus` |
| Virus run length | under 50,000 cycles | 39,733 | `test=virus` |
| Size | about 32,000 cells | 98,394 in the synthesized netlist as the sign-off counts it, ABC buffers included; the size check passes | `signoff --only size` |
| Testbench, twelve runs | all pass | 12 of 12 | `signoff --only bench` |
| Coverage | 90% lines and branches | 98.8% lines, 96.0% branches | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff --only mutants` |
| Utilization at global placement | 52% | 52.1% | RTL freeze, `runs/rtl_freeze.rst` |
| Outline aspect ratio | 1.2 to 1.4 | 1.375 (2,571.84 x 1,871.10 um core) | RTL freeze |
| Global routing overflow | none | 3,836 | `runs/routing.rst` |
| Detailed routing violations | none | 2,452 after 5 passes; the sign-off checker finds 2,737 markers and 357 shorts | `runs/signoff_partial.rst` |
| Antenna | no violation | 398 nets | `runs/signoff_partial.rst` |
| Setup WNS, func, slow corner, extracted | met | -3.62 ns (368 endpoints) | `runs/signoff_partial.rst` |
| Hold WNS, func / shift, slow corner, extracted | met | -1.42 ns / -2.39 ns | `runs/signoff_partial.rst` |
| Macro clock lead, slow / fast | 0.8 to 1.0 ns / at least 0.35 ns | 0.779 to 1.216 ns / 0.344 ns and up (placement parasitics) | `runs/clock_tree.rst` |
| clk_core skew, slow corner | reported | 0.523 ns, insertion 3.62 to 4.14 ns (placement parasitics) | `runs/clock_tree.rst` |
| Memory BIST on the final netlist | all twelve macros pass | 12 of 12 | `scripts/bist_sim` |
| Scan shift on the final netlist | every chain passes | 4 of 8 | `scripts/scan_shift_sim` |
| TopMetal2 spacing | 5 um | 5.000 um smallest gap | `scripts/tm2_spacing` |
| Static IR drop at 1.25 times virus power | 24 mV | not yet measured | no whole sign-off run |
| DRC and LVS | clean | not yet measured | no whole sign-off run |

## Closed and open

Closed:

- Specification, interface and design review, the protocol models, the RTL
  with its testbench and reference model (frozen at bb89d6c).
- Scan in eight chains of 1,456 and 1,457 flops, with a lockup latch at the
  clock change, stitched by placement.
- The clock tree of the plan: a trunk along the south strip and up both
  columns, each channel fed from both ends, and the macro clock branch.
- Constraints for `func`, `shift` and `bist`, the flow from RTL to GDS, the
  hand-off views (`make handoff`) and the project's own checks
  (`make scripts-check`).
- RTL freeze with its outline (`runs/rtl_freeze.rst`).

Open (each stands in `signoff/pending` with its figure):

- Global routing ends with 3,836 of overflow over the band 0 rows, where
  channel 0's own nets leave the channel (`runs/routing.rst`). Detailed
  routing was started with it, against the rule of starting only without
  overflow, with `-allow_congestion` and at most five passes, so that a
  routed layout exists. The repairs after global routing and the antenna
  repairs are skipped in that state.
- The whole sign-off run on the routed layout: gatesim, equivalence,
  crossings, power, static drop, DRC and LVS have not run, and routing,
  antenna, slack, clocks, electrical and constrained fail with the figures
  in `signoff/pending`.
- Two realigner clock gates were cloned by repair although gate cloning is
  off; the clones have no clock, which leaves 155 flops unclocked and fails
  4 of 8 scan chains on the final netlist.
- No ECO stage on the routed database yet.
- The macro clock lead misses its window at both corners, because the
  channel registers' latencies spread by up to 0.4 ns (`runs/clock_tree.rst`).
- The drop maps and the clock report have not yet run on the routed layout.
- Three mutants survive without a test (`runs/mutants.rst`).
- A late HCLK start at power-up leaves the apply state unknown (review
  finding C6); the integration notes require HCLK to run during reset.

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
run --early` on the placed database and the floorplan check. Other targets:

| Target | Does |
|---|---|
| `make front` | The sign-off command's lock, design and bench checks |
| `make model` | The three Murphi models |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, rerun when their inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make signoff` | From a clean checkout to GDS, then the whole sign-off run and `scripts-check` |
| `make scripts-check` | Scan shift and BIST on the final netlist, the four-state check, TopMetal2 spacing, drop maps, floorplan and clock report |
| `make handoff` | GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, fast) and the mode SDCs in `build/handoff` |

`build/` holds every result and may be a link to a cache folder. The flow
runs on 8 threads (`FLOW_CORES`), and its results repeat at that count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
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
