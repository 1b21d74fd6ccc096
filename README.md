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

![Routed layout of the base, release run at commit 2ed885d](runs/route.png)

## Targets and results

Both columns are the release run: `make signoff` from a fresh checkout of
commit 2ed885d (release 1.0) with an empty build folder (runs/release.rst,
section "Release run: `make signoff` at commit 2ed885d"). The first
`make signoff` signed off the base and stopped when the kernel killed the
ECO's router for memory, beside other jobs; in the same folder the ECO
revision was made again by `make views` and by a second `make signoff`,
which passed both revisions and every own check. The figures equal those
of the clean run at commit c714b61 (base) and of the ECO revision at commit
4ed7607 on its base, which runs/signoff.csv holds. Slow is SS, fast FF.

| Target | Base limit | `binner` (release run, 2ed885d) | ECO limit | `binner_eco` (release run, 2ed885d) |
| --- | --- | --- | --- | --- |
| Setup at 1.0 GHz, 5% OCV, 30 ps uncertainty | WNS >= 0 | func +27.0 ps SS, +172.7 TT, +251.5 FF; shift +719.1 ps SS | WNS >= 0 | func +24.8 ps SS, +172.4 TT, +252.0 FF; shift +719.1 ps SS |
| Hold | >= 0 at 5 ps uncertainty | +21.5 ps SS, +12.7 TT, +7.6 FF, both modes | >= 0 at 10 ps | +18.0 ps SS, +8.4 TT, +1.7 FF, both modes |
| Max transition | 100 ps | worst pin 88.1 ps at SS (place13643/A), 82.0 TT, 84.5 FF; the clock trunk's inputs up to 59.2 ps at SS | 75 ps | worst pin 71.1 ps at SS (rs_valid), 65.0 TT, 66.2 FF, both modes, the clock trunk's inputs included |
| Clock-pin slew at TT | 60 ps | worst 38.9 ps | 60 ps | tree frozen, as the base |
| Port registers around the mean clock arrival | 50 ps | 27.7 ps SS, 20.7 TT, 16.4 FF (clk); 5.3 ps (hclk) | 50 ps | 29.5 ps SS, 22.1 TT, 17.7 FF (clk); 5.3 ps (hclk) |
| clk insertion, min / mean / max (extracted) | | SS 399.1 / 422.7 / 504.6 ps, spread 105.5; FF 235.3 / 252.4 / 304.9 ps, spread 69.7 | frozen | SS 392.9 / 419.7 / 503.9 ps, spread 111.0; FF 231.5 / 250.6 / 303.7 ps, spread 72.1 |
| SRAM input hold (estimate: typical-only SRAM timing) | | at 5 ps of uncertainty: +8.1 ps at FF, +63.1 ps at SS | >= 0 at 10 ps | +5.6 ps at FF, +55.9 ps at SS; latest macro 23.9 ps before the register mean at FF |
| Hold buffers | <= 8% of cell area | 3.87% (2,886 cells) | <= 10% | 4.06% (3,035 cells) |
| SLVT share of cells | <= 32% | 10.02% | <= 32% | 10.11% |
| Cells changed by the ECO | | | <= 3% | 370 (196 added, 167 resized, 7 moved), 0.89% of 41,272 |
| Starting utilisation | 52% | 51.9%; 56.0% routed | frozen | as the base |
| Signal routing M2 to M7 | no overflow | no overflow marker after global route (`make grt-overflow`; runs/grt_overflow.rst); detailed routing with no violation; 233,689 um of wire | no violation | signoff's routing check: no violation; 233,872 um of wire |
| Static IR drop | <= 2% per rail | 1.74% on the worse rail (12.1 mV) | <= 2% | 1.74% (12.2 mV) |
| Power on the workload (estimate: the SRAMs at the specification's figures) | | 44.7 mW, clock 9.3 mW | | 44.8 mW, clock 9.3 mW |
| DRC, LVS | no error beyond a stock block's | DRC: 0 judged markers on the 65 windows of the run's draw, and on fifteen further draws (192 of the die's 324 windows in all, by scripts/drc_windows.py); LVS: pins and ports match | the same | signoff's drc (65 windows) and lvs checks passed |
| Scan | 8 chains, chain 7 on hclk | chains 0 to 5: 635 flops, chain 6: 632, chain 7: 103 hclk flops; a pattern through all 4,545 on the final netlist | the same | shift through every chain of its netlist |
| Primitives accepted per cycle, workload | >= 0.8 | 0.903 (sorted workload 1.000) | the same | the same RTL |
| Beats sent per cycle, workload | >= 0.8 | 0.946 (sorted workload 0.988) | the same | the same RTL |
| Rescan latency, grant to beat | <= 8 cycles | 7, and 8 after a stall | the same | the same RTL |
| Size (estimate) | about 50,000 cells in the requirements; about 33,000 in the specification's corrected estimate ("Biratnagar-BIN specification", introduction) | 32,840 cells at synthesis, 41,272 routed without taps and fill | | 41,468 cells placed without taps and fill |

## Status

Both revisions are signed off at release 1.0, commit 2ed885d, in the
release run (runs/release.rst).

The base `binner`: closed are the RTL at full size (frozen at commit
b75787d; a later RTL change needs a reason from a report, a review or a
failing test), its specification and interface, the reference model and
the self-checking testbench (all eleven runs pass, coverage above 90% of
lines and branches, mutants within the bars), the constraints of both
modes, the flow to GDS on the designed floorplan with scan chains stitched
and the clock trunk along the strip (each spine on a branch repeater, every
trunk input within the ECO revision's 75 ps: 59.2 ps at SS), and `signoff`
with SIGNOFF PASS in the release run, as in the clean runs at commits
c714b61, 2f44d4e, 77f7f7c and 0c07ddd and the fourth run (commit 7cc7d59).
All its own checks pass there (scan shift through every chain of the final
netlist, the four-state reset check, hold buffers, SLVT share, the
floorplan check, the clock report and global route's overflow).
`signoff run --release` with the locked limits compared gave SIGNOFF PASS
(29 passed) on the release run's base.

The ECO revision `binner_eco`: SIGNOFF PASS (29 passed) in the
release run, with all seven own checks passed (scan shift, four-state,
clock report, hold buffers, SLVT share, floorplan and the frozen macros and
supply wiring); `signoff run --release` gave SIGNOFF PASS (30 passed).
Both revisions' views were written and read back in the release run's
folder (`views-check`: PASS for each).

Open:

- DRC is judged on a draw of the die's windows: 65 of 324 in each run, 192
  in the sixteen draws made on the release run's base; most of the other
  132 lie over the macro row (runs/release.rst).
- The Liberty models carry the latest clock-to-output only; the earliest is
  up to 71.5 ps earlier at SS and 39.2 ps at FF (rs_valid), so hold at the
  parent must allow for it (doc/integration.rst).
- The SRAMs' timing and power are the kit's typical-only figures; every
  figure that rests on them is marked as an estimate.

Across the project:

- `.ci/run` runs `make ci` with two jobs, the flow beside signoff's bench. From a clean clone of commit 1a120cd with an empty HOME, on the 15-core machine beside an 8-thread ECO run, it passed in 738 s (12.3 minutes), within the 20-minute aim. Later commits change the ECO's hold target and input hash (eco/eco.mk, which `make ci` does not run), documents, runs/signoff.csv and scripts/drc_windows.py, which `make ci` does not run either.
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

Release 1.0 is commit 2ed885d, tagged v1.0. It rests on the release run,
`make signoff` from a fresh checkout of that commit with an empty build
folder and an empty HOME at the pinned 8 threads (runs/release.rst, section
"Release run: `make signoff` at commit 2ed885d"):

- The first `make signoff` (02:49 to 04:32 UTC, 6,182 s) made the base
  and signed it off (SIGNOFF PASS, 28 passed, the record check within its
  bounds) with all seven own checks passed, and then failed: the kernel
  killed the ECO's router (34.8 GB at its peak) while a `--release` run
  and three DRC draws ran beside it.
- `make views views-check`, the run's next step, made the ECO revision
  in the same folder (80 minutes, the lines of the revision at commit
  4ed7607) and wrote the base's views; it stopped at the ECO revision's
  views, which need that revision's sign-off.
- A second `make signoff` in the same folder (6,259 s, rc=0) signed off the base
  again and made the ECO revision a third time, since the input hash of
  `make eco` took in the date line of the base's new parasitics (fixed
  after the release in commit 07fa3ed); the revision got SIGNOFF PASS and
  all seven own checks passed. `make views views-check` then passed for
  both revisions.
- `signoff run --release` with the locked limits compared: the base
  SIGNOFF PASS (29 passed, 2,143 s at `-j 2`), the ECO revision SIGNOFF
  PASS (30 passed, 650 s at `-j 6`).

So every stage was built by make from the empty folder of one checkout, but
not in a single uninterrupted `make signoff`. The commits after 2ed885d
change the ECO's input hash (07fa3ed), add scripts/drc_windows.py and
update documents and run records; none changes the design, the
constraints or the flow's steps.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3. Only SIGNOFF PASS from `signoff` counts as
signed off. At the pinned 8 threads the ECO's route needs about 35 GB of
memory in the last pass of its first attempt (a peak of 34.8 GB in the
release run); the base's detailed route peaked at 19.7 GB.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test that CI runs: lock, design, bench, coverage and mutants in `signoff`, the four-state check, the flow through global placement, `signoff --early` on the placed database, the floorplan check and the scan shift, with the project's own checks also run on their bad inputs |
| `make bench` | the testbench on the RTL under `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun only when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make final` | clock tree (the trunk along the strip), global route, detailed route and GDS; global route keeps a routing reserve over one region (flow/grt_reserve.tcl), ends with SLVT repeaters on each net with a data pin over 75 ps, again on a repeater's own net, and fails if the written database, read afresh, still has one |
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
| `make own-checks LEVEL=...` | the project's own checks on one revision's final database: scan shift through every chain, the four-state reset check, the clock report on that revision's sign-off parasitics, hold buffers, SLVT share and the floorplan check, and for the base global route's overflow, for the ECO revision its frozen macros and supply wiring; logs in build/checks/LEVEL |
| `$PYTHON_EXE scripts/drc_windows.py GDS RUN...` | the die's windows that the DRC draws of the named `signoff` run folders ran on (`--only drc --seed N` gives another draw), counted from their cut layouts, with a map of the die |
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

