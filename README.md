# Biratnagar-BIN

Biratnagar-BIN is the two-level primitive binner of one shader engine of a
desktop GPU. It takes primitives (three edge equations and a bounding box)
from geometry setup, tests each against the 16 regions of its 512 x 512-pixel
window, appends an entry to the list of every region that it touches, and,
once a buffer closes, rescans the lists and sends one beat per entry with the
16-tile mask of its region to the rasterizer. Region lists live in 16
single-port 256x32 SRAMs and the edges in six 256x64 SRAMs, double-buffered.
Registers sit on AHB-Lite on a 500 MHz clock. The block is one flat level,
`binner`, placed on ASAP7 at 1.0 GHz.

![Placed layout](runs/trial_place.png)

## Targets and results

Figures come from the runs named, at commit 3d95ccf unless the run record
says otherwise. The block is not signed off.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS >= 0 | -112.9 ps after placement, ideal clocks | runs/trial_place.rst |
| Primitives accepted per cycle, sustained workload | >= 0.8 | 0.903 | bench `workload` |
| Beats sent per cycle, sustained workload | >= 0.8 | 0.946 | bench `workload` |
| Both rates, workload sorted by region | >= 0.8 | 1.000 and 0.988 | bench `sorted` |
| Rescan latency, grant to beat on the port | <= 8 cycles | 7 (workload), 8 (after a stall) | bench `workload`, `stall` |
| Starting utilisation | 52% | 52.1% | runs/trial_place.rst |
| SLVT share of cells | <= 32% | 9.9% after placement | runs/trial_place.rst |
| Scan | 8 chains, chain 7 on hclk | 7 x about 583 clk flops, 103 hclk flops | runs/trial_place.rst |
| Size (estimate) | about 50,000 cells | 26,829 cells at synthesis | runs/trial_synthesis.rst |
| Hold uncertainty 5 ps, hold buffers <= 8% of cell area | | not yet run (no clock tree) | |
| Max transition 100 ps on data nets | | no violation after placement | runs/trial_place.rst |
| Signal routing M2 to M7, static IR drop <= 2% per rail | | not yet run | |

## Status

Closed: the RTL at full size, its specification, the reference model and the
self-checking testbench (all eleven runs pass), the constraints of both
modes, and the flow through global placement on the designed floorplan with
scan chains stitched.

Open: placed timing misses by 112.9 ps from logic depth in the region test
and the fine test (runs/trial_place.rst gives the paths); the clock tree,
routing, GDS, power and IR drop, the full sign-off run and the ECO revision
have not been run.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test that CI runs: lock, design, bench and mutants in `signoff`, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL under `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun only when its inputs' content changes |
| `make cts`, `make route`, `make final` | clock tree, routing and GDS |
| `make signoff` | the full sign-off run on the final database |

The build goes to `build/`, which is never committed. CI runs `.ci/run`,
which installs what it needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the testbench and the SRAM models |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases and the floorplan check's bad input |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | ORFS settings and hook scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run records and layout pictures |

The block is one level, so flat timing across a hierarchy does not apply.
