# Pilotfish-SPL

Pilotfish-SPL is the three-panel display stream splitter of an automotive
cockpit deserializer. It takes the link layer's decoded stream, four RGB888
pixels a cycle, and drives the cluster, the center display and the passenger
display, each with its own crop re-timed to its own raster and frame-locked
to the input. It is one flat level, `pilotfish_spl`, in IHP SG13G2 at
118 MHz, with twelve single-port SRAMs (six 512x64, six 512x32) as six
96-bit line slots, an AHB-Lite register port on its own 100 MHz clock, full
scan and memory BIST.

![Placed design](runs/placed.png)

The picture shows a placement of the design on its floorplan, from a flow
run on the RTL of commit b35bce0: three horizontal bands of two SRAM rows
each, the input stream on the west edge, the panel outputs on the east
edge, and the register port, test pins and clocks on the south edge. The
power grid is drawn over the cells.

## Status

The design is **not signed off**. The RTL, its testbench, the protocol
models and the flow through placement are in place. The clock tree,
routing, GDS and the full sign-off run are open. The figures below come
from commit 417aa7f (RTL) and 2409159 (flow) and the runs that `runs/` names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Input throughput, virus run | 4 pixels a cycle | 4.0 | `test=virus` |
| Virus run length | under 50,000 cycles | 39,733 | `test=virus` |
| Size | about 32,000 cells | 46,600 without buffers and ties | synthesis of 417aa7f |
| Testbench, twelve runs | all pass | 12 of 12 | `signoff --only bench` |
| Coverage | 90% lines and branches | 98.8% lines, 95.9% branches | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Placed WNS, func and bist, slow corner | no worse than -0.42 ns | -0.01 ns | placement |
| Utilization at placement | 52% | 52% at global placement | placement |
| Outline aspect ratio | 1.2 to 1.4 | 1.379 | floorplan |
| clk_core setup, all modes | 8.474 ns, met | open | not routed |
| Static IR drop at 1.25 times virus power | 24 mV | open | not routed |
| DRC and LVS | clean | open | not routed |

## Closed and open

Closed in this commit:

- Specification, interface and design review, with the review of the
  changed plan (`doc/`).
- Three Murphi models of the line-slot protocol (`make model`, outside CI).
  Each counterexample they found is a bench test.
- The full RTL at FIFO_DEPTH 16, the self-checking testbench (twelve runs)
  and the Python reference model.
- Constraints for the `func`, `shift` and `bist` modes, and the flow through
  placement with the designed floorplan, power grid, pins and scan chains.

Open:

- Clock tree with the macro clock branch (its lead is not yet inside
  0.8 to 1.0 ns), routing, GDS and a whole sign-off run. Every check that
  needs the routed database stands in `signoff/pending`.
- Hold at placement is -0.70 ns with ideal clocks, the SRAM input hold
  that the clock tree's macro branch is designed to clear.
- The size is about 46,600 cells against the planned 32,000, with
  FIFO_DEPTH at its smallest accepted value of 16 (`runs/size_fifo_depth.rst`).
- The project's scan shift and BIST simulations have run on the placed
  netlist only, and the drop map only as a vectorless estimate.
- Four mutants survive; they are argued invisible at the ports in
  `runs/mutants.rst`.
- A late HCLK start at power-up leaves the apply state unknown (review
  finding C6); the integration notes require HCLK to run during reset.
- RTL freeze has not been declared.

## Tools

The project needs OpenROAD-flow-scripts with the IHP SG13G2 platform, the
IHP SG13G2 PDK, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, rumur (for `make model` only) and the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS is signed off.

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
| `make synth`, `make floorplan`, `make place` | The flow stages, rerun when their inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |

`build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench |
| `model/` | Python reference model |
| `models/` | Murphi models of the line-slot protocol |
| `constraints/` | SDC by mode |
| `flow/` | Flow settings and Tcl hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `tests/cases/` | Test inputs that the project generates |
| `doc/` | Specification, interface, design review, integration notes, protocol models |
| `runs/` | Run table, run records and pictures |
