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

![Routed layout of the base, clean run at commit 2f44d4e](runs/route.png)

## Targets and results

Both columns come from one build. The base column is the clean run of `make
signoff` from a fresh checkout of commit 2f44d4e with an empty build folder
(runs/release.rst): SIGNOFF PASS, every own check passed. The ECO column is
`make eco` and the revision's `signoff` run at commit 5a242f1 on that run's
base database (runs/release.rst, section "The ECO revision at commit
5a242f1"): SIGNOFF OPEN. Slow is SS, fast FF.

| Target | Base limit | `binner` (clean run, 2f44d4e) | ECO limit | `binner_eco` (5a242f1) |
| --- | --- | --- | --- | --- |
| Setup at 1.0 GHz, 5% OCV, 30 ps uncertainty | WNS >= 0 | func +28.9 ps SS, +175.1 TT, +252.8 FF; shift +718.5 ps SS | WNS >= 0 | func +13.3 ps SS, +174.3 TT, +254.9 FF; shift +718.4 ps SS |
| Hold | >= 0 at 5 ps uncertainty | +15.2 ps SS, +10.4 TT, +4.7 FF, both modes | >= 0 at 10 ps | +16.3 ps SS, +8.4 TT, +2.4 FF, both modes |
| Max transition on data nets | 100 ps | worst pin 90.9 ps at SS (a trunk buffer input, clock_spine_west/A) | 75 ps | worst data input pin 71.5 ps at SS, 70.1 at FF, none over (`make data-slew`); OPEN, a `tool:` row: signoff's timer holds the frozen trunk's buffer inputs to the data-path 75 ps: clock_spine_west/A 90.9 ps and clock_spine_east/A 78.7 at SS, clock_spine_west/A 80.1 at TT and 75.3 at FF, both modes |
| Clock-pin slew at TT | 60 ps | worst 39.5 ps | 60 ps | tree frozen, as the base |
| Port registers around the mean clock arrival | 50 ps | 22.6 ps SS, 21.1 TT, 19.9 FF (clk); 5.3 ps (hclk) | 50 ps | signoff's clocks check |
| clk insertion, min / mean / max (extracted) | | SS 388.2 / 413.0 / 510.5 ps, spread 122.2; FF 223.5 / 245.9 / 310.3 ps, spread 86.8 | frozen | SS 388.6 / 413.1 / 509.8 ps, spread 121.2; FF 223.5 / 245.9 / 310.0 ps, spread 86.5 |
| SRAM input hold (estimate: typical-only SRAM timing) | | at 5 ps of uncertainty: +5.1 ps at FF, +65.8 ps at SS | >= 0 at 10 ps | +2.9 ps at FF, +60.8 ps at SS; latest macro 25.9 ps before the register mean at FF |
| Hold buffers | <= 8% of cell area | 3.74% (2,789 cells) | <= 10% | 3.80% (2,839 cells) |
| SLVT share of cells | <= 32% | 10.12% | <= 32% | 10.30% |
| Cells changed by the ECO | | | <= 3% | 286 (97 added, 179 resized, 10 moved), 0.69% of 41,260; 363 nets rerouted |
| Starting utilisation | 52% | 51.9%; 56.0% routed | frozen | as the base |
| Signal routing M2 to M7 | no overflow | no overflow marker after global route (`make grt-overflow`; runs/grt_overflow.rst); detailed routing with no violation; 236,109 um of wire | no violation | signoff's routing check; 235,975 um of wire |
| Static IR drop | <= 2% per rail | 1.76% on the worse rail (12.3 mV) | <= 2% | 1.76% (12.3 mV) |
| Power on the workload (estimate: the SRAMs at the specification's figures) | | 44.8 mW, clock 9.3 mW | | 44.8 mW, clock 9.3 mW |
| DRC, LVS | no error beyond a stock block's | DRC: 0 judged markers on 65 of 324 windows; LVS: pins and ports match | the same | signoff's drc and lvs checks (runs/release.rst) |
| Scan | 8 chains, chain 7 on hclk | chains 0 to 5: 635 flops, chain 6: 632, chain 7: 103 hclk flops; a pattern through all 4,545 on the final netlist | the same | shift through every chain of its netlist |
| Primitives accepted per cycle, workload | >= 0.8 | 0.903 (sorted workload 1.000) | the same | the same RTL |
| Beats sent per cycle, workload | >= 0.8 | 0.946 (sorted workload 0.988) | the same | the same RTL |
| Rescan latency, grant to beat | <= 8 cycles | 7, and 8 after a stall | the same | the same RTL |
| Size (estimate) | about 50,000 cells in the requirements; about 33,000 in the specification's corrected estimate ("Biratnagar-BIN specification", introduction) | 32,840 cells at synthesis, 41,260 routed without taps and fill | | 41,357 cells placed without taps and fill |

## Status

The base `binner` is signed off. Closed: the RTL at full size (frozen at
commit b75787d; a later RTL change needs a reason from a report, a review or
a failing test), its specification and interface, the reference model and
the self-checking testbench (all eleven runs pass, coverage above 90% of
lines and branches, mutants within the bars), the constraints of both
modes, the flow to GDS on the designed floorplan with scan chains stitched
and the planned clock trunk along the strip, and `signoff` with SIGNOFF PASS
in the clean run of `make signoff` at commit 2f44d4e and under `signoff run
--release` on its database, with the locked limits compared (SIGNOFF PASS,
29 passed; runs/release.rst), as earlier in the fourth run (commit 7cc7d59)
and in the clean runs at commits 0c07ddd and 77f7f7c. All its own checks pass there (scan shift through
every chain of the final netlist, the four-state reset check, hold buffers,
SLVT share, the floorplan check, the clock report and global route's
overflow). Global route's one overflowing gcell edge is closed: it came
from the increment after the flow's hold repair, not from the slew step,
and a routing reserve over that region removed it (runs/grt_overflow.rst).
The base's views were written and read back in that run (`views-check
binner: PASS`, every port within 0.001 ps).

Open at the base:

- DRC is judged on 65 of the die's 324 windows, as `signoff` draws them.
- runs/signoff.csv still holds the fourth run's figures; the record check
  passed within its bounds on this build, which was not recorded.

The ECO revision `binner_eco` is not signed off. In the clean run at commit
2f44d4e it failed signoff's routing, LVS and parasitics checks on one net:
the ECO's polish step had swapped a slew repeater to a cell of another name
and the same width (BUFx4f to BUFx5) and kept its wires, which then missed
the new pin. Commit 5a242f1 keeps wire-keeping swaps within one cell name.
The revision made again there on the same base: SIGNOFF OPEN (29 passed,
all eight own checks passed), with
the `tool:` row on electrical in signoff/pending. signoff's timer takes a
pin's clock or data slew limit by whether its clock is ideal, so with
propagated clocks it holds the frozen trunk's buffer inputs, up to 90.9 ps
at SS and within the base's 100 ps, to the 75 ps that the constraints set
on data paths only. The project's own `make data-slew` stands in for the
data nets (worst data input pin 71.5 ps at SS). `make views views-check`
on both revisions at commit 5a242f1 passed (`views-check binner: PASS`,
`views-check binner_eco: PASS`, 423 s; runs/release.rst).

Across the project:

- `.ci/run` runs `make ci` with two jobs, the flow beside signoff's bench.
  From a clean clone of commit 5a242f1 with an empty HOME, on the 15-core
  machine beside an 8-thread ECO run, it passed in 509 s (8.5 minutes),
  within the 20-minute aim; at commit 0ce0528 with nothing else running it
  took 537 s. Later commits change documents only.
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

Release 1.0 is not made, and no commit is tagged v1.0. The base's build
inputs are those of commit 2f44d4e, whose clean `make signoff` run (8,962 s,
2 h 29 min, at the pinned 8 threads) signed the base off with every own check
passed; the ECO revision's are those of commit 5a242f1. Two items stand
between them and a release:

- The ECO revision's trunk slew (the `tool:` row). The release bar cannot
  be met without changing the frozen clock tree, so it waits on signoff's
  timer applying a clock-path limit to propagated clocks.
- A clean `make signoff` from a fresh checkout of one release commit with
  both revisions passing. The clean run at commit 2f44d4e passed the base,
  also under `--release` (29 passed, 611 s), and failed the ECO revision on
  the open net that commit 5a242f1 mends; the revision made at 5a242f1 on
  that base gave SIGNOFF OPEN, and under `--release` SIGNOFF FAIL on electrical alone (29 passed)
  (runs/release.rst).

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

