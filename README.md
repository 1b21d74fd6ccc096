# Biratnagar-BIN

Biratnagar-BIN is the two-level primitive binner of one shader engine of a
desktop GPU. It takes primitives (three edge equations and a bounding box)
from geometry setup, tests each against the 16 regions of its 512 x 512-pixel
window, appends an entry to the list of every region that it touches, and,
once a buffer closes, rescans the lists and sends one beat per entry with the
16-tile mask of its region to the rasterizer. Region lists live in 16
single-port 256x32 SRAMs and the edges in six 256x64 SRAMs, double-buffered.
Registers sit on AHB-Lite on a 500 MHz clock. The block is one flat level,
`binner`, placed on ASAP7 at 1.0 GHz. It ships in two revisions: the base
`binner`, and the ECO revision `binner_eco`, which closes the same layout at
the next stepping's hold and slew rules.

![Routed layout of the base](runs/route.png)

## Targets and results

The base column is the fourth run (runs/signoff_fourth_pass.rst), built at
commit 7cc7d59 from the RTL frozen at commit b75787d: SIGNOFF PASS. The ECO
column is the sixth ECO run at commit 0a255e2 (runs/eco.rst): SIGNOFF OPEN,
with one item in signoff/pending whose cause is the sign-off timer. `make
signoff` from a fresh checkout of commit 77f7f7c with an empty build folder
rebuilt both revisions with the same figures, to the rounding of
runs/signoff.csv, and the same verdicts; `signoff run --release` on its
databases passed the base and failed the ECO revision on that item alone
(runs/release.rst). Each figure is from the run that heads its column
unless the cell names another. Slow is SS, fast FF.

| Target | Base limit | `binner` (fourth run, 7cc7d59; rebuilt at 77f7f7c) | ECO limit | `binner_eco` (sixth ECO run, 0a255e2; rebuilt at 77f7f7c) |
| --- | --- | --- | --- | --- |
| Setup at 1.0 GHz, 5% OCV, 30 ps uncertainty | WNS >= 0 | func +17.0 ps SS, +176.1 TT, +250.1 FF; shift +719.3 ps SS | WNS >= 0 | func +16.7 ps SS, +176.1 TT, +250.0 FF; shift +718.5 ps SS |
| Hold | >= 0 at 5 ps uncertainty | +20.4 ps SS, +12.8 TT, +2.5 FF, both modes | >= 0 at 10 ps | +15.3 ps SS, +7.2 TT, +2.9 FF, both modes |
| Max transition on data nets | 100 ps | worst 90.0 ps at SS | 75 ps | worst data input pin 70.8 ps at SS, 64.7 at FF, none over (`make data-slew`, clean run at 77f7f7c); OPEN, a `tool:` row: signoff's timer holds 5 buffer inputs of the frozen trunk, up to 86.6 ps at SS, to the data-path 75 ps |
| Clock-pin slew at TT | 60 ps | worst 42.0 ps | 60 ps | tree frozen, as the base |
| Port registers around the mean clock arrival | 50 ps | 28.5 ps SS, 26.3 TT, 24.9 FF (clk); 5.3 ps (hclk) | 50 ps | passed (signoff's clocks check) |
| clk insertion, min / mean / max (extracted) | | SS 387.0 / 415.5 / 530.1 ps, spread 143.1; FF 223.9 / 247.3 / 325.3 ps, spread 101.4 | frozen | frozen: SS 387.5 / 415.6 / 530.1 ps, spread 142.7; FF 223.8 / 247.3 / 325.3 ps, spread 101.5 |
| SRAM input hold at 10 ps of uncertainty | | -2.5 ps at FF (the base is held at 5 ps); +61.6 ps at SS | >= 0 | +3.4 ps at FF, +61.6 ps at SS; latest macro 15.8 ps before the register mean at FF (estimate: typical-only SRAM timing) |
| Hold buffers | <= 8% of cell area | 3.93% (2,932 cells) | <= 10% | 3.97% (2,966 cells) |
| SLVT share of cells | <= 32% | 10.08% | <= 32% | 10.29% |
| Cells changed by the ECO | | | <= 3% (1,242) | 285 (84 added, 190 resized, 11 moved), 0.69% of 41,417 |
| Starting utilisation | 52% | 51.9%; 56.0% routed | frozen | as the base |
| Signal routing M2 to M7 | no overflow | MISS: 1 gcell edge over by 1 after global route's slew step (0 in its full route; runs/grt_overflow.rst), in signoff/pending; detailed routing with no violation; 237,151 um of wire | no violation | no violation in signoff's routing check; 6 corner patches on M3 (eco/corner_patch.py); 236,859 um of wire |
| Static IR drop | <= 2% per rail | 1.83% on the worse rail (12.8 mV) | <= 2% | 1.83% on the worse rail (12.8 mV) |
| Power on the workload (estimate: the SRAMs at the specification's figures) | | 44.9 mW, clock 9.3 mW | | 44.9 mW, clock 9.3 mW |
| DRC, LVS | no error beyond a stock block's | DRC: 0 judged markers on 65 of 324 windows; LVS: pins and ports match | the same | DRC: 0 judged markers on 65 of 324 windows; LVS: pins and ports match |
| Scan | 8 chains, chain 7 on hclk | chains 0 to 5: 635 flops, chain 6: 632, chain 7: 103 hclk flops; a pattern through all 4,545 on the final netlist | the same | shift through every chain of its netlist passed |
| Primitives accepted per cycle, workload | >= 0.8 | 0.903 (sorted workload 1.000) | the same | the same RTL |
| Beats sent per cycle, workload | >= 0.8 | 0.946 (sorted workload 0.988) | the same | the same RTL |
| Rescan latency, grant to beat | <= 8 cycles | 7, and 8 after a stall | the same | the same RTL |
| Size (estimate) | about 50,000 cells in the requirements; about 33,000 in the specification's corrected estimate ("Biratnagar-BIN specification", introduction) | 32,840 cells at synthesis, 41,417 routed without taps and fill | | 41,501 cells placed without taps and fill |

## Status

The base `binner` is signed off. Closed: the RTL at full size (frozen at
commit b75787d; a later RTL change needs a reason from a report, a review or
a failing test), its specification and interface, the reference model and
the self-checking testbench (all eleven runs pass, coverage above 90% of
lines and branches, mutants within the bars), the constraints of both
modes, the flow to GDS on the designed floorplan with scan chains stitched
and the planned clock trunk along the strip, and `signoff` with SIGNOFF PASS
in the fourth run (commit 7cc7d59), in the clean rebuild (commit 0c07ddd,
runs/clean_rebuild.rst), in the clean run of `make signoff` at commit
77f7f7c and under `--release` on that run's database, with the locked
limits compared (runs/release.rst). Its own checks pass (scan shift through every
chain of the final netlist, the four-state reset check, hold buffers, SLVT
share, the floorplan check and the clock report) except `grt-overflow`
below. Its views are written and read back (`make views-check`
in the clean run at 77f7f7c, every port of the models within 0.001 ps of
the block's own timing).

Open at the base:

- Global route's overflow, measured on the fourth run's database and again in the
  clean run at commit 77f7f7c: one gcell
  edge over capacity by 1 (capacity 19, usage 20) at (163.0, 65.0) um, where
  the slew step's rerouted scan-enable net crosses the broadcast clock gates'
  clock nets. Three attempts left the same edge (runs/grt_overflow.rst), and
  detailed routing ends with no violation. It stands in signoff/pending as
  `grt-overflow`, so `make signoff` exits with a failure.
- DRC is judged on 65 of the die's 324 windows, as `signoff` draws them.

The ECO revision `binner_eco` is not signed off. Its sixth run, at commit
0a255e2 (runs/eco.rst, layout runs/eco_route.png), changed 285 cells (84
added, 190 resized, 11 moved: 0.69% of 41,417), holds +2.9 ps at FF at
10 ps of uncertainty (the base -2.5 ps), has setup +16.7 ps at SS and no
data pin over 75 ps, and passed 27 checks of `signoff`, routing, DRC, LVS,
frozen, goals and slack among them. The six corner-spacing markers that the
fifth run left between its routed nets and held wiring are closed by corner
patches (eco/corner_patch.py). `signoff --record` gave SIGNOFF OPEN, with
one item in signoff/pending, electrical, a row marked `tool:`. signoff's
timer takes a pin's clock or data slew limit by whether its clock is ideal,
so with propagated clocks it holds the frozen trunk's five buffer inputs,
up to 86.6 ps at SS and within the base's 100 ps, to the 75 ps that the
constraints set on data paths only. The project's own `make data-slew`
stands in for the data nets and found none over 75 ps (worst 70.8 ps at
SS). The clean run at commit 77f7f7c made the revision again, line for
line, with the same verdict; all eight of its own checks passed there, and
its views were written and read back, every port within 0.001 ps
(runs/release.rst). signoff 1.6d, tried again on the trunk's slew, gives
the same five pins. The before-and-after table is runs/eco_compare.rst.

Across the project:

- `.ci/run` runs `make ci` with two jobs, the flow beside signoff's bench.
  From a clean clone of commit 0ce0528 with an empty HOME, on a 15-core
  machine with nothing else running, it passed in 537 s (9.0 minutes),
  within the 20-minute aim; earlier clean clones beside other 8-thread runs
  took 1,245 s and 1,212 s.
- The repeater step of `make fix` (flow/eco_buffer.tcl) is a no-op on the
  signed-off block; on the first trunk route its detailed routing did not
  finish (runs/clock_tree.rst).
- flow/clock_balance.tcl and flow/macro_clock.tcl share a block of the
  same shape (the driver lookup); it stays, since editing either reruns the
  flow from the clock tree.
- The block is one level, so flat timing across a hierarchy does not apply.

Known mutant survivors, each within the bars: the advance term of one region
test's valid flag stuck at 1 (it only clocks a stage-2 register on a bubble,
which nothing reads), bank 0's SRAM enable stuck at 1 (an idle read whose data
nothing takes) and an inverted term of the flush marker's sent flag (it can
send a second marker, which finds an empty buffer and does nothing). No test
at the ports tells them from the design.

## Release

Release 1.0 is not made, and no commit is tagged v1.0. Its candidate is
commit 77f7f7c, the build inputs of every later commit so far being the
same. `make signoff` from a fresh checkout of it, with an empty build
folder and an empty HOME at the pinned 8 threads, took 9,222 s (2 h 34 min)
and rebuilt both revisions with the figures of the table above: the base
SIGNOFF PASS, the ECO revision SIGNOFF OPEN on its `tool:` row, every own
check passed but the base's `grt-overflow`, and `make views views-check`
passed on both (runs/release.rst). `signoff run --release` on those
databases, with the locked limits compared, gave:

| Revision | `--release` | Time |
| --- | --- | --- |
| `binner` | SIGNOFF PASS, 29 passed | 654 s |
| `binner_eco` | SIGNOFF FAIL, 29 passed, electrical failed: the frozen trunk's five buffer inputs against the data-path 75 ps (the `tool:` row) | 654 s |

Two items stand between the candidate and a release:

- The ECO revision's trunk slew. The release bar cannot be met without
  changing the frozen clock tree, so it waits on signoff's timer applying a
  clock-path limit to propagated clocks.
- The base's `grt-overflow`, one gcell edge over by one after global route's
  slew step, a miss of the target "no overflow" (runs/grt_overflow.rst),
  which makes `make signoff` end with `signoff: failed: binner-own`.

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
| `make views` | the hand-off views of each revision in build/flow/views/binner and build/flow/views/binner_eco: GDS, LEF, Liberty at SS and FF (each corner in its own session), netlist, the sign-off run's SPEF at each corner and each mode's SDC |
| `make views-check`, `make views-check-bad` | every view read back in a session of its own and judged against the netlist's ports, the die and the block's own port timing at the same corner (within 1 ps), with a record in readback.txt; the bad case renames a LEF pin and scales a model's table, which the check must reject |
| `make clock-report`, `make hold-buffers`, `make vt-share` | the project's own figures on the latest database (`CLOCK_SIGNOFF=build/signoff/binner` reads that run's extracted wires) |
| `make scan-shift SCAN_SHIFT_ODB=...` | the scan shift through every chain, on the placed database unless another is named |
| `make grt-overflow` | the gcell edges that global route marked as overflowing in its database (fails on any) |
| `make eco` | the ECO revision `binner_eco`: eco/eco.tcl on a copy of the base's signed-off database (variant `base_fix`) with the base sign-off run's parasitics, a route of the rewired nets alone, fill, flavour swaps for the route's slew, corner rounds that route both nets of each corner-spacing violation with held wiring again (eco/corners.tcl, up to `ECO_CORNER_ROUNDS` = 8), corner patches that carry the routed net's wire end past the held one where a violation is left (eco/corner_patch.py), and the flow's report and GDS, in variant `base_fix_eco`; needs `build/signoff/binner` from the base's sign-off run |
| `make eco-frozen`, `make eco-frozen-bad` | the ECO revision's macro positions and supply wiring below M8 against the base's, and the same check on a moved macro and a cut strap, which it must reject |
| `make eco-headroom LEVEL=...` | setup, hold at 10 ps, slew against 75 ps and free room on one revision's final database (`binner` or `binner_eco`) with its sign-off run's parasitics |
| `make eco-compare` | the ECO's before-and-after table from both revisions' `eco-headroom` and hold-buffer figures, in build/checks/eco_compare.rst |
| `make own-checks LEVEL=...` | the project's own checks on one revision's final database: scan shift through every chain, the four-state reset check, the clock report on that revision's sign-off parasitics, hold buffers, SLVT share and the floorplan check, and for the base global route's overflow, for the ECO revision its frozen macros and supply wiring and `make data-slew`; logs in build/checks/LEVEL |
| `make data-slew` | the ECO revision's data nets against 75 ps in both modes at SS and FF, on its final database with its sign-off run's parasitics (scripts/data_slew.py); it stands in for signoff's slew items of the revision, whose timer also holds the frozen trunk to that limit; `make data-slew-bad` (in `make ci`) shows it failing on the base's figures |
| `make signoff` | both revisions: the base's `signoff` run on `base_fix` and its own checks, then `make eco`, the ECO revision's `signoff` run (signoff/binner_eco.toml) and its own checks; fails at the end if any of them failed |

The build goes to `build/`, which is never committed. CI runs `.ci/run`,
which installs what it needs and calls `make ci` with two jobs.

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

