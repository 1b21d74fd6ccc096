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

The block is signed off with the planned clock trunk along the strip:
`signoff` gave SIGNOFF PASS on variant `base_fix`
(runs/signoff_fourth_pass.rst, runs/signoff.csv), built at commit 7cc7d59
from the netlist of commit b75787d (RTL freeze). Bench, own-check and clock
figures are from the same run and database. The block signed off before it,
on the tree builder's own tree (runs/signoff_third_pass.rst), is in the
third column. The last column is the ECO revision `binner_eco` on its own
limits, from its fifth run's `signoff` (SIGNOFF OPEN: three items stand in
signoff/pending, so it is not signed off) and own checks. Slow is SS, fast FF.

| Target | Limit | Measured (trunk, fourth run) | Builder's tree, third run | ECO revision binner_eco (fifth ECO run, commit 4a3ef55, runs/eco.rst) |
| --- | --- | --- | --- | --- |
| Setup at 1.0 GHz, 5% OCV, 30 ps uncertainty | WNS >= 0 | func: +17.0 ps SS, +176.1 TT, +250.1 FF; shift: +719.3 ps SS | +28.7 SS; shift +715.4 | func: +16.7 ps SS, +176.1 TT, +250.0 FF; shift: +718.5 ps SS |
| Hold, 5 ps uncertainty | >= 0 | +20.4 ps SS, +12.8 TT, +2.5 FF, both modes | +23.6 SS, +7.3 FF (func), +5.4 FF (shift) | at 10 ps: +15.3 ps SS, +7.2 TT, +2.9 FF, both modes |
| Max transition | 100 ps | worst 90.0 ps at SS, no pin over | 89.6 ps | 75 ps on data nets: worst data input pin 70.8 ps SS, 64.7 FF, none over (`make data-slew`); OPEN (`tool:` row): signoff's timer holds 5 trunk buffer inputs (frozen tree) up to 86.6 ps to the data-path 75 ps; `make data-slew` stands in (signoff/pending) |
| Clock-pin slew at TT | 60 ps | worst 42.0 ps | 38.6 ps | tree frozen, as the base |
| Port registers around the mean clock arrival | 50 ps | 28.5 ps SS, 26.3 TT, 24.9 FF (clk); 5.3 ps (hclk) | 33.4 ps SS (clk) | passed (signoff timing checks) |
| clk insertion and spread (extracted) | | SS 387.0 / 415.5 / 530.1 ps, spread 143.1; FF 223.9 / 247.3 / 325.3 ps, spread 101.4 | spread 163.8 SS, 94.8 FF | tree frozen; macro lead 15.8 ps at FF |
| SRAM input hold at 10 ps of uncertainty (the ECO revision's) | >= 0 | MISS: -2.5 ps at FF (u_setup_store.u_sram_0_1); +61.6 ps at SS | +6.6 ps at FF | +3.4 ps at FF, +61.6 ps at SS |
| Hold buffers | <= 8% of cell area | 3.93% (2,932 cells) | 4.79% | <= 10%: 3.97% (2,966 cells) |
| SLVT share of cells | <= 32% | 10.08% | 10.05% | passed (own check) |
| Starting utilisation | 52% | 51.9%; 56.0% routed | 55.7% routed | as the base |
| Signal routing M2 to M7 | no overflow | MISS: 1 gcell edge over by 1 after global route's slew step (0 in its full route; runs/grt_overflow.rst); detailed routing with no violation; 237,151 um of wire | 0 overflow, 238,153 um | OPEN: 6 corner-spacing markers on M3 between the ECO's routed nets and held wiring, after 8 corner rounds (33 in the third run; signoff/pending); 236,859 um of wire |
| Static IR drop | <= 2% per rail | 1.83% on the worse rail (12.8 mV) | 1.89% | passed |
| Power on the workload | | 44.9 mW (SRAMs at the specification's figures; clock 9.3 mW) | 42.6 mW (clock 7.1 mW) | 44.9 mW |
| DRC, LVS | no error beyond a stock block's | DRC 0 judged markers on 65 of 324 windows; LVS pins and ports match | the same | OPEN: 3 corner-to-corner markers (M3.S.6; 17 in the third run); LVS passed |
| Scan | 8 chains, chain 7 on hclk | chains 0 to 5: 635 flops, chain 6: 632, chain 7: 103 hclk flops; a pattern through all 4,545 on the final netlist | the same | scan shift through every chain of its netlist passed |
| Primitives accepted per cycle, workload | >= 0.8 | 0.903 (sorted 1.000) | the same (RTL) | the same (RTL) |
| Beats sent per cycle, workload | >= 0.8 | 0.946 (sorted 0.988) | the same | the same (RTL) |
| Rescan latency, grant to beat | <= 8 cycles | 7, and 8 after a stall | the same | the same (RTL) |
| Size (estimate) | about 50,000 cells | 32,840 at synthesis, 41,417 routed without taps and fill | 41,311 routed | 41,501 placed without taps and fill; 285 changed (84 added, 190 resized, 11 moved), 0.69% against 3% |

## Status

Closed: the RTL at full size (RTL freeze at commit b75787d; a later RTL change
needs a reason from a report, a review or a failing test), its specification
and interface, the reference model and the self-checking testbench (all
eleven runs pass, coverage above 90% of lines and branches, mutants within
the bars), the constraints of both modes, the flow to GDS on the designed
floorplan with scan chains stitched and the planned clock trunk along the
strip, and a full `signoff` run in both modes with `--record` that passes
every check. The project's own checks passed on that block (scan shift through every
chain of the final netlist, the four-state reset check, hold buffers, SLVT
share, the floorplan check, the slew check after global route, and the clock
report at the base's 5 ps of hold uncertainty); its report at the ECO
revision's 10 ps is that revision's target (below). `make views` writes the
hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF
and each mode's SDC); it ran on the trunk's signed-off block, and the views
were not read back. `.ci/run` passed from a clean clone of commit 0f61e24 with an empty HOME
in 25.0 minutes (1,498 s), beside the ECO's sign-off runs; later commits
change only docs. The clean rebuild
(runs/clean_rebuild.rst, commit 0c07ddd, 4 h 0 min) gave the base the
fourth run's figures, with SIGNOFF PASS.

Open:

- The ECO revision `binner_eco` (hold uncertainty 10 ps, data slew 75 ps,
  hold buffers at most 10%, at most 3% of cells changed) is not signed off.
  Its fifth run, at commit 4a3ef55 (runs/eco.rst, layout
  runs/eco_route.png), changed 285 cells (84 added, 190 resized, 11 moved:
  0.69% of 41,417), holds +2.9 ps at FF at 10 ps of uncertainty (the base
  -2.5 ps), has setup +16.7 ps at SS and no data pin over 75 ps, and passed
  25 checks of `signoff` (LVS, frozen, goals and slack among them);
  `signoff --record` gave SIGNOFF OPEN and wrote its rows in
  runs/signoff.csv. Three items stand in signoff/pending:
  - electrical, a row marked `tool:`: signoff's timer applies the 75 ps that
    the constraints set on data paths only to the propagated clock network
    too, so it holds the frozen clock trunk's five buffer inputs, up to
    86.6 ps at SS, to it. The project's own `make data-slew` stands in for
    the data nets and found none over 75 ps (worst 70.8 ps at SS).
  - routing and DRC: 6 corner-spacing markers on M3 and 3 M3.S.6 markers,
    between nets that the ECO routed and held wiring, which the router does
    not hold to corner spacing. Three attempts: box-level spacing rounds
    (fourth run, worse: 85 markers), held nets kept as regular wiring or
    obstructions over the violations (copies of the third run's databases,
    stopped with hundreds of router violations or shorts into the
    obstructions), and the corner rounds of eco/corners.tcl (fifth run:
    33, 19, 11, 11, 13, 11, 13, 14, 6), which trade violations after the
    third round.
  Its own checks all passed (hold buffers 3.97%, SRAM input hold at 10 ps
  +3.4 ps at FF, data slew); the before-and-after table is
  runs/eco_compare.rst. Its first run, in the clean rebuild
  (runs/clean_rebuild.rst), also failed routing, DRC and LVS, from the
  wires' patches dropped before the database was written; that is fixed.
- The SRAM input hold at 10 ps of uncertainty is the ECO revision's target,
  met there (+2.9 ps at FF in its fifth run): on the base, -2.5 ps at FF on the inputs of `u_setup_store.u_sram_0_1`,
  whose clock feed hangs on the west spine while the registers that write it
  hang on the centre tap; 5 functional endpoints miss at FF and 202 pins are
  over 75 ps at SS (`make eco-headroom`, runs/signoff_fourth_pass.rst).
- Global route's overflow, measured on the fourth run's database: one gcell
  edge over capacity by 1 (capacity 19, usage 20) at (163.0, 65.0) um, where
  the slew step's rerouted scan-enable net crosses the broadcast clock gates'
  clock nets. Three attempts left the same edge (runs/grt_overflow.rst);
  detailed routing ends with no violation. It stands in signoff/pending as
  `grt-overflow`.
- DRC is judged on 65 of the die's 324 windows, as `signoff` draws them.
- The repeater step of `make fix` (flow/eco_buffer.tcl) is a no-op on the
  signed-off block; on the first trunk route its detailed routing did not
  finish (runs/clock_tree.rst).
- flow/clock_balance.tcl and flow/macro_clock.tcl share a block of the
  same shape (the driver lookup); it stays, since editing either reruns the
  flow from the clock tree.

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
| `make cts`, `make grt`, `make route`, `make final` | clock tree (the trunk along the strip), global route, detailed route and GDS; global route ends with a repeater on each net with a data pin over 75 ps and fails if the written database, read afresh, still has one |
| `make fix` | the last hold and slew misses of the routed block, closed by threshold-voltage swaps that move no wire (path buffers, an SRAM's clock feed, launching registers, drivers of slow pins); then a repeater, with incremental routing, on each net with a pin still over 90 ps (none on the signed-off block); then the final database and GDS in variant `base_fix`, which sign-off reads |
| `make views` | the hand-off views in build/flow/views/base: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and each mode's SDC |
| `make clock-report`, `make hold-buffers`, `make vt-share` | the project's own figures on the latest database (`CLOCK_SIGNOFF=build/signoff/binner` reads that run's extracted wires) |
| `make scan-shift SCAN_SHIFT_ODB=...` | the scan shift through every chain, on the placed database unless another is named |
| `make grt-overflow` | the gcell edges that global route marked as overflowing in its database (fails on any) |
| `make eco` | the ECO revision `binner_eco`: eco/eco.tcl on a copy of the base's signed-off database (variant `base_fix`) with the base sign-off run's parasitics, a route of the rewired nets alone, fill, flavour swaps for the route's slew, corner rounds that route both nets of each corner-spacing violation with held wiring again (eco/corners.tcl, up to `ECO_CORNER_ROUNDS` = 8), and the flow's report and GDS, in variant `base_fix_eco`; needs `build/signoff/binner` from the base's sign-off run |
| `make eco-frozen`, `make eco-frozen-bad` | the ECO revision's macro positions and supply wiring below M8 against the base's, and the same check on a moved macro and a cut strap, which it must reject |
| `make eco-headroom LEVEL=...` | setup, hold at 10 ps, slew against 75 ps and free room on one revision's final database (`binner` or `binner_eco`) with its sign-off run's parasitics |
| `make eco-compare` | the ECO's before-and-after table from both revisions' `eco-headroom` and hold-buffer figures, in build/checks/eco_compare.rst |
| `make own-checks LEVEL=...` | the project's own checks on one revision's final database: scan shift through every chain, the four-state reset check, the clock report on that revision's sign-off parasitics, hold buffers, SLVT share and the floorplan check, and for the base global route's overflow, for the ECO revision its frozen macros and supply wiring and `make data-slew`; logs in build/checks/LEVEL |
| `make data-slew` | the ECO revision's data nets against 75 ps in both modes at SS and FF, on its final database with its sign-off run's parasitics (scripts/data_slew.py); it stands in for signoff's slew items of the revision, whose timer also holds the frozen trunk to that limit; `make data-slew-bad` (in `make ci`) shows it failing on the base's figures |
| `make signoff` | both revisions: the base's `signoff` run on `base_fix` and its own checks, then `make eco`, the ECO revision's `signoff` run (signoff/binner_eco.toml) and its own checks; fails at the end if any of them failed |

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

