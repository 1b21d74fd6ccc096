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

![Routed layout of the base, clean run at commit c714b61](runs/route.png)

## Targets and results

The base column is the clean run of `make signoff` from a fresh checkout of
commit c714b61 with an empty build folder (runs/release.rst, section "Clean
run: `make signoff` at commit c714b61"): SIGNOFF PASS, every own check
passed. That run did not make the ECO revision (its route step stopped on
one violation); the ECO column is `make eco` and the revision's `signoff`
run at commit 4ed7607 on that run's base database, an incremental run
(runs/release.rst, section "The ECO revision at commit 4ed7607"): SIGNOFF
PASS under `--record`, which writes the figures in place of the record
check, and every own check passed. Slow is SS, fast FF.

| Target | Base limit | `binner` (clean run, c714b61) | ECO limit | `binner_eco` (4ed7607) |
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
| DRC, LVS | no error beyond a stock block's | DRC: 0 judged markers on the 65 windows of the run's draw, and on six further draws (134 of the die's 324 windows in all); LVS: pins and ports match | the same | signoff's drc (65 windows) and lvs checks passed |
| Scan | 8 chains, chain 7 on hclk | chains 0 to 5: 635 flops, chain 6: 632, chain 7: 103 hclk flops; a pattern through all 4,545 on the final netlist | the same | shift through every chain of its netlist |
| Primitives accepted per cycle, workload | >= 0.8 | 0.903 (sorted workload 1.000) | the same | the same RTL |
| Beats sent per cycle, workload | >= 0.8 | 0.946 (sorted workload 0.988) | the same | the same RTL |
| Rescan latency, grant to beat | <= 8 cycles | 7, and 8 after a stall | the same | the same RTL |
| Size (estimate) | about 50,000 cells in the requirements; about 33,000 in the specification's corrected estimate ("Biratnagar-BIN specification", introduction) | 32,840 cells at synthesis, 41,272 routed without taps and fill | | 41,468 cells placed without taps and fill |

## Status

The base `binner` is signed off. Closed: the RTL at full size (frozen at
commit b75787d; a later RTL change needs a reason from a report, a review or
a failing test), its specification and interface, the reference model and
the self-checking testbench (all eleven runs pass, coverage above 90% of
lines and branches, mutants within the bars), the constraints of both
modes, the flow to GDS on the designed floorplan with scan chains stitched
and the planned clock trunk along the strip, and `signoff` with SIGNOFF PASS
in the clean run of `make signoff` at commit c714b61, as in the clean runs
at commits 2f44d4e, 77f7f7c and 0c07ddd and the fourth run (commit 7cc7d59).
All its own checks pass there (scan shift through every chain of the final
netlist, the four-state reset check, hold buffers, SLVT share, the
floorplan check, the clock report and global route's overflow). On that
base, `signoff run --release` with the locked limits compared gave SIGNOFF
PASS (29 passed), and `make views-binner views-check-binner` wrote and read
back its views (`views-check binner: PASS`, every port within 0.001 ps;
runs/release.rst). Since
commit c714b61 each spine of the clock trunk hangs on the root through a
branch repeater and stands in the middle of its taps, so every trunk input
lies under the ECO revision's 75 ps (59.2 ps at SS, against 90.9 before):
the `tool:` row on the revision's slew, and the own data-slew check that
stood in for it, are gone, and signoff judges the revision's slew unaided
(runs/clock_tree.rst).

Open at the base:

- DRC is judged on a draw of the die's windows: 65 of 324 in each run, 134
  in the seven draws made on the clean run's base (runs/release.rst).

The ECO revision `binner_eco` is signed off on the base of the clean run at
commit c714b61: SIGNOFF PASS (28 passed) from `signoff run
signoff/binner_eco.toml --record` at commit 4ed7607, with all seven own
checks passed (scan shift, four-state, clock report, hold buffers, SLVT
share, floorplan and the frozen macros and supply wiring), and its views
written and read back (`views-check binner_eco: PASS`). That revision was
made in an incremental run (the clean run's build folder, every stage up to
the fix stage reported unchanged), not in a clean `make signoff`. On the way
(runs/release.rst):

- In the clean run at c714b61 the ECO's first route round ended its three
  attempts on one violation against a VSS strap, which named no held net,
  and the revision was not made. Commits 06aeca0 and 1a120cd follow such
  an attempt with one of up to 30 passes and allow six attempts.
- At 1a120cd the revision failed signoff on hold at FF (-0.57 ps on two
  endpoints; the route took up to 3.6 ps of the 3 ps hold target) and on one
  scan-enable pin at 77.1 ps in shift mode. Commit 4ed7607 repairs hold to
  6 ps before the route: 149 hold buffers instead of 3, and no hold
  endpoint or net over its slew target left after the route.

runs/signoff.csv holds the figures of these two sign-off runs (`--record`
on the base at c714b61 and on the ECO revision at 4ed7607).

Across the project:

- `.ci/run` runs `make ci` with two jobs, the flow beside signoff's bench. From a clean clone of commit 1a120cd with an empty HOME, on the 15-core machine beside an 8-thread ECO run, it passed in 738 s (12.3 minutes), within the 20-minute aim. Later commits change the ECO's hold target (eco/eco.mk, which `make ci` does not run), documents and runs/signoff.csv.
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
inputs are those of commit c714b61, whose clean `make signoff` run signed
it off with every own check passed; the ECO revision's are those of commit
4ed7607, made on that run's base. `signoff run --release` with the locked
limits compared: the base SIGNOFF PASS (29 passed, 1,006 s); the ECO
revision SIGNOFF PASS (30 passed, 509 s) (runs/release.rst). What stands between the project
and a release is a clean `make signoff` from a fresh checkout of one
release commit with both revisions passing. It takes about three hours at
the pinned 8 threads (the base 1 h 33 min in the clean run at c714b61, the
ECO 82 minutes and its sign-off 6 to 16 at commit 4ed7607), and it has not
been run at 4ed7607 or later.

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
| `make own-checks LEVEL=...` | the project's own checks on one revision's final database: scan shift through every chain, the four-state reset check, the clock report on that revision's sign-off parasitics, hold buffers, SLVT share and the floorplan check, and for the base global route's overflow, for the ECO revision its frozen macros and supply wiring; logs in build/checks/LEVEL |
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

