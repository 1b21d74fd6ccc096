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

![Routed layout of the base, release 1.3](runs/route.png)

## Targets and results

Both columns are release 1.3: `make signoff` at commit 2589c37 in a clone
whose build folder began empty, at the pinned 8 threads (runs/arbitration.rst,
section "Release 1.3 run"). runs/signoff.csv holds the same figures. Slow is
SS, fast FF.

| Target | Base limit | `binner` (release 1.3) | ECO limit | `binner_eco` (release 1.3) |
| --- | --- | --- | --- | --- |
| Setup at 1.0 GHz, 5% OCV, 30 ps uncertainty | WNS >= 0 | func +29.8 ps SS, +159.4 TT, +225.8 FF; shift +744.4 ps SS | WNS >= 0 | func +27.8 ps SS, +159.5 TT, +224.6 FF; shift +744.4 ps SS |
| Hold | >= 0 at 5 ps uncertainty | +23.6 ps SS, +15.0 TT, +7.6 FF, both modes | >= 0 at 10 ps | +15.2 ps SS, +8.2 TT, +1.8 FF, both modes |
| Max transition | 100 ps | worst pin 89.9 ps at SS (_45769_/B), 75.2 TT, 75.2 FF | 75 ps | worst pin 73.3 ps at SS (place16634/A), 64.5 TT, 64.0 FF, both modes, the clock trunk's inputs included |
| Clock-pin slew at TT | 60 ps | worst 43.3 ps | 60 ps | tree frozen, as the base |
| Port registers around the mean clock arrival | 50 ps | 15.2 ps SS, 14.5 TT, 14.3 FF (clk); 5.7 ps (hclk) | 50 ps | 15.3 ps SS, 14.7 TT, 14.4 FF (clk); 5.6 ps (hclk) |
| clk insertion, min / mean / max (extracted) | | SS 406.3 / 430.7 / 496.4 ps, spread 90.0; FF 240.5 / 259.5 / 300.1 ps, spread 59.6 | frozen | SS 406.3 / 430.5 / 495.4 ps, spread 89.1; FF 240.4 / 259.3 / 299.2 ps, spread 58.7 |
| SRAM input hold (estimate: typical-only SRAM timing) | | at 5 ps of uncertainty: +10.4 ps at FF, +64.8 ps at SS | >= 0 at 10 ps | +5.3 ps at FF, +55.6 ps at SS; latest macro 27.7 ps before the register mean at FF |
| Hold buffers | <= 8% of cell area | 3.66% (2,703 cells) | <= 10% | 3.86% (2,859 cells) |
| SLVT share of cells | <= 32% | 9.17% | <= 32% | 9.26% |
| Cells changed by the ECO | | | <= 3% | 421 (213 added, 195 resized, 13 moved), 1.03% of the base's 40,852; signoff's goal reads 1.0165%, since its formula divides by the 41,417 cells of an earlier base |
| Starting utilisation | 52% | 51.8%; 55.9% routed | frozen | as the base |
| Signal routing M2 to M7 | no overflow | no overflow marker after global route (`make grt-overflow`); detailed routing with no violation; 232,497 um of wire | no violation | signoff's routing check: no violation; 232,394 um of wire |
| Static IR drop | <= 2% per rail | 1.12% on the worse rail (VDD, 7.9 mV) | <= 2% | 1.12% (VDD, 7.9 mV) |
| Power on the workload (estimate: the SRAMs at the specification's figures) | | 44.5 mW, clock 9.1 mW | | 44.5 mW, clock 9.1 mW |
| DRC, LVS | no error beyond a stock block's | DRC: 0 judged markers on the 65 windows of the run's draw; LVS: pins and ports match | the same | signoff's drc (65 windows) and lvs checks passed |
| Scan | 8 chains, chain 7 on hclk | chains 0 to 5: 633 flops, chain 6: 629, chain 7: 103 hclk flops; a pattern through all 4,530 on the final netlist | the same | shift through every chain of its netlist |
| Primitives accepted per cycle, workload | >= 0.8 | 0.896 (sorted workload 1.000) | the same | the same RTL |
| Beats sent per cycle, workload, at 16 fine tiles per cycle | >= 0.8 | 0.940 (sorted workload 0.988) | the same | the same RTL |
| Rescan latency, grant to beat | <= 8 cycles | 7, and 8 after a stall | the same | the same RTL |
| Append against the rescan, whole-window primitives | each side every second cycle | gs_ready low for at most 1 cycle while the rescan reads 16 one-entry regions (bench `arbitration`) | the same | the same RTL |
| Size (estimate) | about 50,000 cells in the requirements; about 33,000 in the specification's corrected estimate ("Biratnagar-BIN specification", introduction) | 32,433 cells at synthesis, 40,852 placed without taps and fill | | 41,065 cells placed without taps and fill |

## Status

Both revisions are signed off at release 1.3, commit 2589c37, in the
`make signoff` run at commit 2589c37 (runs/arbitration.rst).

The base `binner`: closed are the RTL at full size, its specification and
interface, the reference model and the self-checking testbench (all twelve
runs pass, coverage 100% of lines and branches, mutants within the bars),
the constraints of both modes with a written reason for every exception in
each mode that reads it, the flow to GDS on the designed floorplan with scan
chains stitched and the clock trunk along the strip, and `signoff` with
SIGNOFF PASS. All its own checks pass there (scan shift through every chain
of the final netlist, the four-state reset check, hold buffers, SLVT share,
the floorplan check, the clock report and global route's overflow).

The ECO revision `binner_eco`: SIGNOFF PASS in the same run, with all seven
own checks passed (scan shift, four-state, clock report, hold buffers, SLVT
share, floorplan and the frozen macros and supply wiring).
`signoff run --release` with the locked limits compared gave SIGNOFF PASS
on both databases (29 and 30 passed), and `make views views-check` passed
for both revisions (runs/arbitration.rst, section "After the run").

Open:

- DRC is judged on a draw of the die's windows: 65 of 324 in each run,
  and 120 on release 1.3's base in the sign-off draw and two more
  (`--only drc --seed 1` and `--seed 2`, counted by scripts/drc_windows.py);
  the other 204 were not judged.
- Release 1.3's stages were built by `make fix` and `make eco` in the
  clone's empty build folder, and the `make signoff` run at commit 2589c37
  found them current; no single invocation built every stage.
- signoff's goal for the ECO's changed cells (signoff/binner_eco.toml)
  divides by the 41,417 cells of an earlier base, so it reads 1.0165%
  where the 421 changed cells are 1.03% of this base's 40,852; both lie
  far under 3%.
- The Liberty models carry the latest clock-to-output only, so hold at the
  parent must allow for the earlier one (doc/integration.rst).
- The SRAMs' timing and power are the kit's typical-only figures; every
  figure that rests on them is marked as an estimate.

Across the project:

- `.ci/run` runs `make ci` with two jobs, the flow beside signoff's bench.
  From a clean clone of commit d3f5d74 with an empty HOME, on the 15-core
  machine beside an 8-thread layout run and at a lower priority than it,
  it passed in 650 s (10.8 minutes), within the 20-minute aim. Later
  commits change documents and run records only.
- The repeater step of `make fix` (flow/eco_buffer.tcl) is a no-op on the
  signed-off block; on the first trunk route its detailed routing did not
  finish (runs/clock_tree.rst).
- flow/clock_balance.tcl and flow/macro_clock.tcl share a block of the
  same shape (the driver lookup); it stays, since editing either reruns the
  flow from the clock tree.
- The block is one level, so flat timing across a hierarchy does not apply.

Known mutant survivors, each within the bars: bank 0's SRAM enable stuck at
1 (an idle read whose data nothing takes) and an inverted term of the flush
marker's sent flag (it can send a second marker, which finds an empty buffer
and does nothing). No test at the ports tells them from the design.

## Releases

A release is named by its commit. Each rests on the `make signoff` run
named here.

- Release 1.0 is commit 2ed885d. It rests on the release run, `make signoff`
  from a fresh checkout of that commit with an empty build folder and an
  empty HOME at the pinned 8 threads, made in two invocations in one folder
  (runs/release.rst, section "Release run: `make signoff` at commit
  2ed885d").
- Release 1.1 is commit f16684d: the interface states six outcomes that it
  had left open (RESCAN_BUSY after a buffer's last read, end_of_pass on the
  last beat only, boxes whose minimum lies above their maximum, a write of
  LATENCY_MAX against a new latency, the ERROR response of a non-word access
  at once, unnamed bits). It changes doc/interface.rst alone, so it rests on
  release 1.0's run at commit 2ed885d.
- Release 1.2 is commit 7c21f74: the workload run takes the fine tiles per
  cycle from the build (`+fine_tiles_per_cycle`) and fails when the busiest
  32 cycles disagree with it; `make workload-tiles-bad` shows it failing on
  a half-rate rescan (runs/bench_tiles.rst). It changes the bench, its case
  list and a check, and neither the RTL nor the layout, so its layout rests
  on release 1.0's run at commit 2ed885d; its bench, coverage and mutants
  passed under `signoff` at commit 7c21f74 (rescan 0.946 entries per cycle
  at 16 tiles). The next sign-off run, release 1.3's, gives 0.940.
- Release 1.3 is commit 2589c37: one alternation toggle for all banks, so
  that a primitive of several regions wins every second conflict with the
  rescan, with the bench's `arbitration` run; the shift mode's hold cut
  across the register crossing with the reason that a capture cycle pulses
  one clock only; and the power grid's M5 straps at 2.7 um with vias on
  the rails beside the macros' top and bottom edges, which the first layout
  of the new RTL needed for its IR drop (2.17% before). It rests on `make
  signoff` at commit 2589c37 (runs/arbitration.rst, section "Release 1.3
  run").
  The ECO's corner patches (eco/corner_patch.py) found nothing to patch
  in this run, since the corner rounds left no violation (65, 19, 6, 2,
  0), as in release 1.0. They stay in `make eco` as its last step, which
  acts only on a violation that the rounds leave; they last changed wiring
  in the clean run at commit 77f7f7c (runs/release.rst).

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
| `make workload-tiles-bad` | the workload run on the RTL with tests/cases/rescan_half_rate.patch (a rescan held to half rate at 16 fine tiles per cycle), built with Verilator; passes only when the run fails on its busiest 32 cycles |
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

