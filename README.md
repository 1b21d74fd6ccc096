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

![Routed layout](runs/route.png)

## Targets and results

The block is signed off: `signoff` gave SIGNOFF PASS on variant `base_fix`
(runs/signoff_third_pass.rst, runs/signoff.csv), with the netlist of commit
b75787d, the routed database of commit c284d23 and `make fix` at commit
16fdf65. Bench and own-check figures are from the same run and database.
`make fix` with the repeater step gave the same final database again (the
.odb byte for byte, the GDS equal in KLayout's layout comparison), since no
pin of this block is over 90 ps after the swaps.
Slow is SS, fast FF.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at 1.0 GHz, 5% OCV, 30 ps uncertainty | WNS >= 0 | func: +28.7 ps SS, +177.3 TT, +255.3 FF; shift: +715.4 ps SS | signoff_third_pass |
| Hold, 5 ps uncertainty | >= 0 | func: +23.6 ps SS, +11.8 TT, +7.3 FF; shift: +23.6 SS, +11.3 TT, +5.4 FF | signoff_third_pass |
| Max transition | 100 ps | worst 89.6 ps at SS, no pin over | signoff_third_pass |
| Clock-pin slew at TT | 60 ps | worst 38.6 ps | signoff_third_pass |
| Port registers around the mean clock arrival | 50 ps | 33.4 ps SS, 28.4 TT, 24.9 FF (clk); 5.3 ps (hclk) | signoff_third_pass |
| clk insertion and spread (extracted) | | SS 311.5 / 362.6 / 475.3 ps, spread 163.8; FF 180.3 / 214.0 / 275.1 ps, spread 94.8 | `make clock-report`, signoff_third_pass |
| Hold buffers | <= 8% of cell area | 4.79% (3,515 cells) | `make hold-buffers` |
| SLVT share of cells | <= 32% | 10.05% | `make vt-share` |
| Starting utilisation | 52% | 51.9%; 55.7% routed | floorplan check, signoff_third_pass |
| Signal routing M2 to M7 | no overflow | 0 overflow, no router marker, 238,153 um of wire | signoff_third_pass |
| Static IR drop | <= 2% per rail | 1.57% VDD, 1.89% VSS | signoff_third_pass |
| Power on the workload | | 42.6 mW (SRAMs at the specification's figures) | signoff_third_pass |
| DRC, LVS | no error beyond a stock block's | DRC 0 judged markers on 65 of 324 windows; LVS pins and ports match | signoff_third_pass |
| Scan | 8 chains, chain 7 on hclk | chains 0 to 5: 635 flops, chain 6: 632, chain 7: 103 hclk flops; a pattern through all 4,545 on the final netlist | `make scan-shift` |
| Primitives accepted per cycle, workload | >= 0.8 | 0.903 (sorted 1.000) | bench `workload`, `sorted` |
| Beats sent per cycle, workload | >= 0.8 | 0.946 (sorted 0.988) | bench `workload`, `sorted` |
| Rescan latency, grant to beat | <= 8 cycles | 7, and 8 after a stall | bench `workload`, `stall` |
| Size (estimate) | about 50,000 cells | 32,840 at synthesis, 41,311 routed without taps and fill | trial_synthesis, signoff_third_pass |

## Status

Closed: the RTL at full size (RTL freeze at commit b75787d; a later RTL change
needs a reason from a report, a review or a failing test), its specification
and interface, the reference model and the self-checking testbench (all
eleven runs pass, coverage above 90% of lines and branches, mutants within
the bars), the constraints of both modes, the flow to GDS on the designed
floorplan with scan chains stitched, and a full `signoff` run in both modes
with `--record` that passes every check. signoff/pending has no row. The
project's own checks pass: scan shift through every chain of the final
netlist, the four-state reset check, hold buffers, SLVT share, the floorplan
check and the clock report. `make views` writes the hand-off views (GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF and each mode's SDC).
`.ci/run` passed from a clean clone of commit e845b97 with an empty HOME in
22.5 minutes.

Open:

- The planned trunk along the strip is not in the flow. It was built and
  routed (commit f62af22, runs/clock_tree.rst): it cut the spread of the
  clk registers at the clock-tree stage from 162.9 to 99.1 ps at SS, and its
  routed block met setup, hold and every clock limit in sign-off's timing,
  but two pins of one scan-enable net stayed over the 100 ps slew limit
  (104.8 ps at SS), which a flavour swap cannot mend. Commit 2f76411 went
  back to the builder's tree, whose clk registers spread over 164 ps at SS.
  `make fix` now has a step that buffers such a net on the routed database
  with incremental routing (flow/eco_buffer.tcl). On the trunk it placed the
  buffer and rebuilt the two nets, but detailed routing did not finish: the
  router's own check marks about 900 places of the untouched wiring, which
  no pass clears; one run stopped at two pins without access point, and the
  next, with the retry for such a stop, left two shorts on the new buffer's
  net, so the stage failed (runs/clock_tree.rst).
- Hold at FF has 5.4 ps to spare in the shift mode and 7.3 ps in the
  functional mode. At the ECO revision's 10 ps of uncertainty no functional
  endpoint misses (shift not measured there), and 206 pins are over its
  75 ps slew limit at SS (runs/signoff_third_pass.rst).
- DRC is judged on 65 of the die's 324 windows, as `signoff` draws them. Its
  unjudged markers rose with the denser M8 and M9 straps (rule V7.M8.AUX.2,
  8,785 to 34,224).
- `make repair`, a repair stage after routing, made timing worse in its one
  run (runs/route_repair.rst) and is not used. `make fix` closes the last
  hold misses by flavour swaps instead.
- The ECO revision has not been started.

The block is one level, so flat timing across a hierarchy does not apply.

Known mutant survivors, each within the bars: the advance term of one region
test's valid flag stuck at 1 (it only clocks a stage-2 register on a bubble,
which nothing reads), bank 0's SRAM enable stuck at 1 (an idle read whose data
nothing takes) and an inverted term of the flush marker's sent flag (it can
send a second marker, which finds an empty buffer and does nothing). No test
at the ports tells them from the design.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test that CI runs: lock, design, bench, coverage and mutants in `signoff`, the four-state check, the flow through global placement, `signoff --early` on the placed database, the floorplan check and the scan shift, with the project's own checks also run on their bad inputs |
| `make bench` | the testbench on the RTL under `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun only when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route and GDS |
| `make fix` | the last hold and slew misses of the routed block, closed by threshold-voltage swaps that move no wire (path buffers, an SRAM's clock feed, launching registers, drivers of slow pins); then a repeater, with incremental routing, on each net with a pin still over 90 ps (none on the signed-off block); then the final database and GDS in variant `base_fix`, which sign-off reads |
| `make views` | the hand-off views in build/flow/views/base: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and each mode's SDC |
| `make repair` | hold, setup, slew and port-skew repair against the routed block's extracted wires, then routing, fill and GDS again in variant `base_repair`; its first run made timing worse, and sign-off does not read it |
| `make clock-report`, `make hold-buffers`, `make vt-share` | the project's own figures on the latest database (`CLOCK_SIGNOFF=build/signoff/binner` reads that run's extracted wires) |
| `make scan-shift SCAN_SHIFT_ODB=...` | the scan shift through every chain, on the placed database unless another is named |
| `make eco-headroom` | hold at 10 ps, slew over 75 ps and free room, for the ECO revision, after `make signoff` |
| `make signoff` | the full sign-off run on the fixed database, with the SRAM views that it reads (`make macro-views`) |

The build goes to `build/`, which is never committed. CI runs `.ci/run`,
which installs what it needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the testbench, the scan and four-state benches, the SRAM and clock-gate models |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases and the bad inputs of the project's own checks |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | ORFS settings and hook scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run records and layout pictures |

