Release checks
==============

Release 1.0 needs both revisions to pass ``signoff run --release`` (no item
may stand open in signoff/pending, extra benches do not count, faults marked
for a release are planted too) and a ``make signoff`` from a fresh checkout
of the release commit with an empty build folder. This record holds the
release run at commit 2ed885d (release 1.0), with further DRC draws on its
base, the clean run at commit c714b61, which rebuilt the clock trunk, with the base's
``--release`` run and views and the ECO revision made on its base at
commits 1a120cd (failed) and 4ed7607 (passed), the clean run at commit
2f44d4e, which added the global-route reserve
(runs/grt_overflow.rst), the ECO revision made again at commit 5a242f1 after
that run found a fault in the ECO's polish step, and the earlier clean run
at commit 77f7f7c with the ``--release`` runs on its databases. signoff was
version 1.6d throughout.

Release run: ``make signoff`` at commit 2ed885d
-----------------------------------------------

A fresh clone of commit 2ed885d with an empty build folder and an empty
HOME, at the pinned 8 threads, on a 15-core machine with 47 GiB of memory
(run script: clone, link ``build`` to an empty folder, ``make signoff``,
then ``make views views-check``). It ran from 02:49 to 04:32 UTC and ended
``rc=2``::

    SIGNOFF PASS binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own check scan-shift: PASS
    ...
    own check grt-overflow: PASS
    bash: line 1: 12634 Killed   .../openroad -exit -no_init -threads 8 -no_splash .../eco/route.tcl
    make[2]: *** [/opt/orfs/flow/Makefile:839: run] Error 137
    signoff: failed: eco binner_eco binner_eco-own

The base, ``binner``, repeated the clean run at commit c714b61 figure for
figure: the same spines and branch repeaters (west spine at x 100.0 um, its
repeater at 134.3 um; east 279.7 and 219.5 um), the same fix-stage lines
(``hold fix after slow: setup 27.0 ps, hold 21.5 ps``, ``after fast: setup
251.4 ps, hold 7.6 ps``, ``eco buffer: no pin over 90 ps, database
unchanged``), 233,689 um of wire and 41,272 cells placed. Detailed routing
took 3,144 s. Its ``signoff`` run passed with the record check within its
bounds against runs/signoff.csv, and all seven own checks passed.

The ECO revision was not made in that invocation: the kernel killed the
ECO's router (SIGKILL, make's Error 137) in the fifth and last pass of its
first attempt, at 26.1 GB and growing. In the rerun below that pass took
the router from 12.2 GB to a peak of 34.8 GB (the router's own peak figure)
at 8 threads, and no other attempt's peak went over 13.1 GB. Beside it the
machine was running a ``--release`` run of the base and three DRC draws
(below); together they passed the 47 GiB. Nothing of the design or the
flow was changed after the kill.

The run script's next step, ``make views views-check`` in the same folder,
found the base's stages unchanged and made the ECO revision again, alone on
the machine from 05:14 (04:32 to 05:52 UTC, 80 minutes). It printed the
lines of the ECO revision at commit 4ed7607 (runs/release.rst, section "The
ECO revision at commit 4ed7607"): 165 cells resized, 47 repeaters, 149 hold
buffers, 7 cells of the start moved, 463 nets rewired; route attempts with
28, 2, 1, 1 and 0 violations; corner rounds 53, 15, 6, 8, 2 and 0. It then
stopped, as it must, at ``views-binner_eco``, since the revision's
``signoff`` run had not read the new database. The base's views were
written.

A second ``make signoff`` in the same folder (from 06:20 UTC) ran the
base's ``signoff`` again (SIGNOFF PASS, 28 passed, the record check passed)
and its own checks (all seven PASS). The new sign-off run writes its
parasitics with a new ``*DATE`` line, and the ECO's input hash took that
line in, so ``make eco`` made the revision a third time instead of keeping
it. Commit 07fa3ed hashes the parasitics without that line (a copy of the
same files with another date now gives the same hash, one with a changed
line another). The third ECO had the machine to itself through its first
route attempt; the DRC draws for seeds 1 to 6 ran beside the rest:

``make eco`` took from about 06:31 to 07:57 UTC (86 minutes) and printed
the lines of the revision at commit 4ed7607 again::

    eco: 165 cells resized (33 to another footprint), 47 repeaters, 149 hold buffers, 7 cells of the start moved, 463 nets rewired
    eco route: 28 violations
    eco route: 2 violations
    eco route: 1 violations
    eco: attempt 3 left violations that name no held net, the next runs to pass 30
    eco route: 1 violations
    eco route: 0 violations
    ...
    eco corners: 0 corner-spacing violations on the ECO's routed nets, 0 nets to route again; 4 between other nets

with corner rounds of 53, 15, 6, 8, 2 and 0. ``signoff run
signoff/binner_eco.toml``::

    PASS  frozen       9 of 9 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 188 s
    PASS  drc          3 of 3 items passed, 317 s
    PASS  ir           2 of 2 items passed, 352 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS binner_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

All seven own checks passed (scan-shift, four-state, clock-report,
hold-buffers, vt-share, check-floorplan, eco-frozen), and the second
``make signoff`` ended ``signoff: both revisions signed off, own checks
passed``, rc=0 after 6,259 s (06:20 to 08:05 UTC). Each of the figures
that runs/signoff.csv records (27 of the base, 28 of the ECO revision) is
the same in this run's report.json to six significant digits: setup +24.8
ps at SS, hold +1.7 ps at FF at 10 ps of uncertainty, 41,468 cells placed,
233,872 um of wire, IR drop 1.74%, 44.8 mW; the own checks gave hold
buffers 4.06% (3,035 cells), SLVT 10.11%, clk insertion at SS 392.9 /
419.7 / 503.9 ps (spread 111.0) and at FF 231.5 / 250.6 / 303.7 ps (spread
72.1), the latest macro 46.1 ps (SS) and 23.9 ps (FF) before the register
mean, and SRAM input hold at 10 ps of uncertainty +55.9 ps at SS and +5.6
ps at FF. The base's report.json likewise equals its 27 recorded figures.

Then, in the same folder, ``make views views-check`` (348 s) wrote and
read back both revisions' views: ``views-check binner: PASS`` and
``views-check binner_eco: PASS``. ``signoff run --release`` with the
locked limits there to compare, on this run's build folder, from the
checkout at commit 2ed885d for the base and at commit 03803ea for the ECO
revision (the same signoff/, constraints/, rtl/, tb/ and flow/ as 2ed885d): the base SIGNOFF PASS, 29 passed, 2,143 s at
``-j 2`` (beside the first invocation's ECO and three DRC draws); the ECO
revision SIGNOFF PASS, 30 passed, 650 s at ``-j 6``. Release 1.0 is commit
2ed885d, tagged v1.0.

Further DRC draws on this base. ``signoff run signoff/binner.toml --only
drc --seed N -j 2`` for N = 7 to 15, three at a time beside the base's
sign-off and the run's next steps (984 to 1,106 s each), and for N = 1 to 6
beside the third ECO once its first route attempt was over (922 to 983 s
each), each passed with no judged marker (the markers in each draw's
violations.txt are of the rules that stock blocks break). ``python
scripts/drc_windows.py`` names each draw's windows from the vias of its cut
layouts (commits eb5fb63 and 03803ea); on the base sign-off run's own draw
and the fifteen others, with the map of the die (north up, ``#`` judged)::

    sign-off run: 65 windows, 65 distinct so far
    seed1: 65 windows, 102 distinct so far
    seed2: 65 windows, 121 distinct so far
    seed3: 65 windows, 131 distinct so far
    seed4: 65 windows, 145 distinct so far
    seed5: 65 windows, 155 distinct so far
    seed6: 65 windows, 159 distinct so far
    seed7: 65 windows, 168 distinct so far
    seed8: 65 windows, 172 distinct so far
    seed9: 65 windows, 177 distinct so far
    seed10: 65 windows, 177 distinct so far
    seed11: 65 windows, 181 distinct so far
    seed12: 65 windows, 183 distinct so far
    seed13: 65 windows, 185 distinct so far
    seed14: 65 windows, 192 distinct so far
    seed15: 65 windows, 192 distinct so far
    drc windows: 192 of the die's 324 windows
    #.#.#############################.##
    .#..##############################.#
    .......#..##.##..##...#####.####...#
    ..#.####.##..##..##...#..#######.#..
    ...###.####..#.#.##...#..#...###..#.
    ..#.#..#.##..#..###...#..####.##.#..
    ..###..#####.##.###..##.###.#..#....
    ............###############.#..#.#..
    ......#....###############......#.#.

The draw favours windows with more signal wires, so the draws overlap;
most of the 132 windows that no draw took lie over the macro row, and the
rest at the ends of the south edge. The same method gives 159 windows for
the run's own draw and seeds 1 to 6, where the clean run at commit c714b61
(same database, same seeds) reported 134 from the extents of the cut
layouts: that earlier count was low.

Clean run: ``make signoff`` at commit c714b61
---------------------------------------------

Commit c714b61 puts a branch repeater between the clk root and each spine
and centres each spine on its taps (runs/clock_tree.rst, section "Branch
repeaters for the ECO revision's slew"), and removes the ``tool:`` row and
the own data-slew check that stood in for it. A fresh clone with an empty
build folder and an empty HOME, at the pinned 8 threads; from the base's sign-off
on, six further DRC draws ran beside it, three at a time (below). ``make
signoff`` took 7,411 s and ended::

    signoff: failed: eco binner_eco binner_eco-own

The base, ``binner``. The clock-tree stage placed the west spine at x 100.0
um with its branch repeater at 134.3 um and the east spine at 279.7 um with
its repeater at 219.5 um. Global route ended with no overflow marker and
nine slew repeaters in three passes; detailed routing went from 11,711
violations to 0 in seven passes (56 min 37 s). The fix stage printed::

    hold fix after slow: setup 27.0 ps, hold 21.5 ps
    hold fix after fast: setup 251.4 ps, hold 7.6 ps
    hold fix: 54 cells swapped, 0 hold endpoints still below 0 ps, 0 pins over 90 ps
    eco buffer: no pin over 90 ps, database unchanged

``signoff run signoff/binner.toml``::

    PASS  electrical   13 of 13 items passed, 83 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 170 s
    PASS  routing      5 of 5 items passed, 263 s
    PASS  clocks       16 of 16 items passed, 277 s
    PASS  drc          3 of 3 items passed, 344 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 382 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +27.0 ps at SS (u_region_test_2.touched to
u_setup_input.u_broadcast_gate.u_icg/ENA), +172.7 at TT, +251.5 at FF, and
+719.1 ps in shift mode at SS; hold +21.5 ps at SS, +12.7 at TT, +7.6 at FF
in both modes (hwdata[27] at FF); worst slew 88.1 ps at SS (place13643/A, a
data pin), 82.0 at TT, 84.5 at FF; clock-pin slew 38.9 ps at TT; port
registers within 27.7 ps of the mean arrival at SS, 20.7 at TT, 16.4 at FF
(clk) and 5.3 ps (hclk); IR drop 1.74% (12.1 mV on VSS); 44.7 mW on the
workload, 9.3 mW of it in the clock; 233,689 um of wire; 41,272 cells placed
without taps and fill; 56.0% utilisation. The record check passed within
its bounds against runs/signoff.csv (the fourth run's figures). All seven
own checks passed (scan-shift, four-state, clock-report, hold-buffers,
vt-share, check-floorplan, grt-overflow), with hold buffers 3.87% of the
cell area (2,886 cells), SLVT 10.02%, clk insertion at SS 399.1 / 422.7 /
504.6 ps (spread 105.5) and at FF 235.3 / 252.4 / 304.9 ps (spread 69.7),
the latest SRAM clock 48.7 ps (SS) and 25.4 ps (FF) before the register
mean, and SRAM input hold at 5 ps of uncertainty +63.1 ps at SS and +8.1 ps
at FF.

The trunk's inputs on this base, read with the sign-off run's libraries,
SPEF and functional constraints in OpenROAD's timer, one corner a session:
worst clock_branch_west/A 59.2 ps at SS, 52.0 at TT, 49.1 at FF (the root
net), and clock_tap_1/A 48.7 ps at SS on a spine net.

The ECO revision, ``binner_eco``, was not made. ``make eco`` printed::

    eco: 131 cells resized (21 to another footprint), 47 repeaters, 3 hold buffers, 6 cells of the start moved, 147 nets rewired
    eco route: 12 violations
    eco: attempt 1 left violations, the held nets that they name are routed in the next
    eco route: 2 violations
    eco: attempt 2 left violations, the held nets that they name are routed in the next
    eco route: 1 violations
    Error: route.tcl, 38 eco route: 1 violations, 0 held nets named by them

The third and last attempt kept one violation from pass 3 to pass 5, and it
named no held net, so there was nothing to release and the step failed;
the revision's ``signoff`` run then failed for want of its database.
Commit 06aeca0 follows such an attempt with one of up to 30 passes. The run
script's ``make views views-check`` started ``make eco`` again; its first
attempt repeated the figures above (257, 37, 23, 16, 16 and 12 violations)
and it was stopped.

Further DRC draws on this base. ``signoff run signoff/binner.toml --only
drc --seed N`` for N = 1 to 6 (``-j 2`` each, 956 to 1,132 s) each passed
with no judged marker. By the extents of their cut layouts, the seven draws
together took 134 of the die's 324 windows; the draw favours windows with
more wires, so they overlap.

``--release`` and views on the clean run's base
-----------------------------------------------

From the checkout at commit 1a120cd (whose flow files equal c714b61's),
reading the clean run's build folder with the locked limits there to
compare, at ``-j 4`` beside ``make eco``, 1,006 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 954 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/binner.toml --record`` on the same base (SIGNOFF PASS,
27 passed) wrote the base's rows of runs/signoff.csv. ``make views-binner
views-check-binner`` at commit 1a120cd wrote and read back the base's views
in 216 s: ``views-check binner: PASS``, every compared port within 0.001
ps; the earliest clock-to-output, which the models lack, is up to 71.5 ps
before the latest at SS and 39.1 ps at FF (rs_valid).

The ECO revision at commit 4ed7607
----------------------------------

Commit 4ed7607 sets the ECO's hold target (``ECO_HOLD_TARGET``) to 6 ps,
from 3. The revision was first made with ``make eco ECO_HOLD_TARGET=6`` at
commit 1a120cd in a copy of the clean run's build folder (every stage up to
the fix stage reported its inputs unchanged); at commit 4ed7607, whose
default is that value, ``make eco`` then reported ``eco: inputs unchanged,
6_final.gds kept``, so the database below is the revision of commit 4ed7607.
``make eco`` took 4,913 s at 8 threads, beside the run at commit 1a120cd for
most of it, and printed::

    eco: 165 cells resized (33 to another footprint), 47 repeaters, 149 hold buffers, 7 cells of the start moved, 463 nets rewired
    eco route: 28 violations
    eco: attempt 1 left violations, the held nets that they name are routed in the next
    eco route: 2 violations
    eco: attempt 2 left violations, the held nets that they name are routed in the next
    eco route: 1 violations
    eco: attempt 3 left violations that name no held net, the next runs to pass 30
    eco route: 1 violations
    eco: attempt 4 left violations, the held nets that they name are routed in the next
    eco route: 0 violations
    eco polish before: 6 nets over 72 ps, 0 hold endpoints below zero, setup 14.8 ps
    eco polish: 6 drivers swapped (2 widened), 0 nets left, 0 hold endpoints below zero, setup 14.8 ps
    ...
    eco corners: 53 corner-spacing violations on the ECO's routed nets, 102 nets to route again; 4 between other nets
    ...
    eco polish: 0 drivers swapped (0 widened), 0 nets left, 0 hold endpoints below zero, setup 15.2 ps
    eco corners: 0 corner-spacing violations on the ECO's routed nets, 0 nets to route again; 4 between other nets

The corner rounds went 53, 15, 6, 8, 2 and 0. ``signoff run
signoff/binner_eco.toml`` at commit 1a120cd on this database passed every
check but the record (``fail eco_changed_pct: 0.89335, recorded as 0.68812
(within 0.0138)``; 28 passed), since the hold target changes the count of
changed cells. At commit 4ed7607, ``signoff run signoff/binner_eco.toml
--record`` (939 s, ``-j 4``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS binner_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures: 370 cells changed (196 added, 167 resized, 7 moved), 0.89% of the
base's 41,272; setup +24.8 ps at SS (u_region_test_2.touched to
u_setup_input.u_broadcast_gate.u_icg/ENA), +172.4 at TT, +252.0 at FF,
+719.1 in shift mode at SS; hold at 10 ps of uncertainty +18.0 ps at SS,
+8.4 at TT, +1.7 at FF in both modes (u_region_test_14.first_sign_clear[2]
to the scan input of u_region_test_5.first_sign_clear[2]); worst slew
71.1 ps at SS (rs_valid), 65.0 at TT, 66.2 at FF in both modes; port
registers within 29.5 ps of the mean arrival at SS, 22.1 at TT, 17.7 at FF
(clk) and 5.3 ps (hclk); IR drop 1.74% (12.2 mV); 44.8 mW; 233,872 um of
wire; 41,468 cells placed. ``make own-checks LEVEL=binner_eco`` (99 s)::

    own check scan-shift: PASS
    own check four-state: PASS
    own check clock-report: PASS
    own check hold-buffers: PASS
    own check vt-share: PASS
    own check check-floorplan: PASS
    own check eco-frozen: PASS

with hold buffers 4.06% of the cell area (3,035 cells), SLVT 10.11%, clk
insertion at SS 392.9 / 419.7 / 503.9 ps (spread 111.0) and at FF 231.5 /
250.6 / 303.7 ps (spread 72.1), the latest SRAM clock 46.1 ps (SS) and
23.9 ps (FF) before the register mean, and SRAM input hold at 10 ps of
uncertainty +55.9 ps at SS and +5.6 ps at FF. ``make views-binner_eco
views-check-binner_eco`` (200 s): ``views-check binner_eco: PASS``; the
earliest clock-to-output is up to 71.5 ps before the latest at SS and
39.2 ps at FF (rs_valid).

``signoff run signoff/binner_eco.toml --release`` from the checkout at
commit 4ed7607 with these records and the locked limits there to compare:
SIGNOFF PASS, 30 passed, the record check included, 509 s at ``-j 8``.

The ECO revision at commit 1a120cd
----------------------------------

In the clean run's checkout moved to commit 1a120cd, with its build folder
(every stage up to the fix stage reported its inputs unchanged), ``make
eco`` took 4,532 s at 8 threads, for much of it beside other runs. It
printed::

    eco: 131 cells resized (21 to another footprint), 47 repeaters, 3 hold buffers, 6 cells of the start moved, 147 nets rewired
    eco route: 12 violations
    eco: attempt 1 left violations, the held nets that they name are routed in the next
    eco route: 2 violations
    eco: attempt 2 left violations, the held nets that they name are routed in the next
    eco route: 1 violations
    eco: attempt 3 left violations that name no held net, the next runs to pass 30
    eco route: 1 violations
    eco: attempt 4 left violations, the held nets that they name are routed in the next
    eco route: 0 violations
    eco polish before: 3 nets over 72 ps, 2 hold endpoints below zero, setup 17.1 ps
    eco polish: 3 drivers swapped (2 widened), 0 nets left, 2 hold endpoints below zero, setup 17.1 ps
    ...
    eco corners: 32 corner-spacing violations on the ECO's routed nets, 60 nets to route again; 4 between other nets
    ...
    eco polish: net21068 at 77.1 ps is left, no faster or larger BUFx6f_ASAP7_75t_L mends it
    eco polish: 0 drivers swapped (0 widened), 1 nets left, 2 hold endpoints below zero, setup 17.4 ps
    eco corners: 0 corner-spacing violations on the ECO's routed nets, 0 nets to route again; 4 between other nets

The third attempt's one violation was a spacing of the ECO's net
eco_slew_buffer_34_net21346 to a VSS strap on M3; 30 passes turned it into
a short with the held net net17805 on M2, which the fifth attempt routed.
The corner rounds went 32, 13, 5, 4, 2, 1 and 0. The route's new wires left
two hold endpoints below zero after the ECO had repaired hold to 3 ps, and
no later step repairs hold.

``signoff run signoff/binner_eco.toml --record``, 526 s::

    FAIL  electrical   12 of 13 items passed, 89 s
            fail slew/shift/SS: 1 pins over; worst u_region_test_1.u_first_gate.u_icg_1/SE 0.07705 ns (at most 0.075)
    FAIL  slack        34 of 36 items passed, 93 s
            fail hold/func/FF: -0.000574 ns (at least 0), u_bank_8.address[3]$_DFF_P_/QN to u_region_test_1.first_sign_clear[2]$_DFF_P_/SI; 2 of 10337 endpoints miss, by 0.000781 ns in all
            fail hold/shift/FF: -0.000574 ns (at least 0), u_bank_8.address[3]$_DFF_P_/QN to u_region_test_1.first_sign_clear[2]$_DFF_P_/SI; 2 of 15017 endpoints miss, by 0.000781 ns in all
    PASS  frozen       9 of 9 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 233 s
    PASS  routing      5 of 5 items passed, 318 s
    PASS  drc          3 of 3 items passed, 510 s
    PASS  ir           2 of 2 items passed, 517 s
    SIGNOFF FAIL binner_eco (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures: 188 cells changed (50 added, 132 resized, 6 moved; 0.454% by
signoff's count); setup +24.4 ps at SS, +174.0 at TT, +252.7 at FF, +718.7
in shift mode at SS; hold at 10 ps of uncertainty +11.5 ps at SS, +2.9 at
TT, -0.57 at FF; worst slew in the functional mode 71.1 ps at SS (rs_valid);
port registers within 30.3 ps of the mean arrival at SS (clk); IR drop
1.74% (12.1 mV); 44.7 mW; 233,681 um of wire; 41,322 cells placed. The
figures this run wrote to runs/signoff.csv were not kept, since the run
failed. Own checks (``make own-checks LEVEL=binner_eco``)::

    own check scan-shift: PASS
    own check four-state: PASS
    own check clock-report: FAIL
    own check hold-buffers: PASS
    own check vt-share: PASS
    own check check-floorplan: PASS
    own check eco-frozen: PASS

The clock report fails on ``fast macro input hold at 10 ps uncertainty:
worst slack -0.2 ps`` (u_setup_store.u_sram_0_1, wd_in[12]). Hold buffers
3.87% (2,889 cells), SLVT 10.14%, clk insertion at SS 393.0 / 419.9 / 504.3
ps (spread 111.4) and at FF 231.5 / 250.7 / 304.3 ps (spread 72.7).
``--release``, ``make views-binner_eco`` and its check were not run on this
revision.

At commit 06aeca0 (four attempts, the fourth of up to 30 passes) the same
``make eco`` had failed after 1,913 s, the fourth attempt ending on the short
with net17805 described above. The ``signoff --record`` of the revision that
followed it in the same script read no ECO database, so it wrote only the
bench figures to that checkout's runs/signoff.csv; that file was not kept.

Clean run: ``make signoff`` at commit 2f44d4e
---------------------------------------------

A fresh clone of commit 2f44d4e with an empty build folder and an empty
HOME, at the pinned 8 threads on the 15-core machine; for most of the base's
global route, scratch variants of 4 to 8 threads ran beside it. ``make
signoff`` took 8,962 s (2 h 29 min) and ended::

    signoff: failed: binner_eco

The base, ``binner``. Global route kept the reserve and ended with no
overflow marker (runs/grt_overflow.rst); detailed routing went from 11,290
violations to 0 in seven passes (46 minutes). The fix stage printed::

    hold fix after slow: setup 28.9 ps, hold 15.6 ps
    hold fix after fast: setup 251.7 ps, hold 4.7 ps
    hold fix: 53 cells swapped, 0 hold endpoints still below 0 ps, 0 pins over 90 ps
    eco buffer: no pin over 90 ps, database unchanged

``signoff run signoff/binner.toml``::

    PASS  electrical   13 of 13 items passed, 78 s
    PASS  slack        36 of 36 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 149 s
    PASS  routing      5 of 5 items passed, 229 s
    PASS  drc          3 of 3 items passed, 295 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 304 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +28.9 ps at SS (u_region_test_3.touched to
u_setup_input.u_broadcast_gate.u_icg_1/ENA), +175.1 at TT, +252.8 at FF;
hold +15.2 ps at SS, +10.4 at TT, +4.7 at FF in both modes; worst slew
90.9 ps at SS (clock_spine_west/A); clock-pin slew 39.5 ps at TT; port
registers within 22.6 ps of the mean arrival at SS (clk) and 5.3 ps (hclk);
IR drop 1.76% (12.3 mV); 44.8 mW on the workload; 236,109 um of wire; 41,260
cells placed without taps and fill. The record check passed within its
bounds against runs/signoff.csv, which still holds the fourth run's
figures. All seven own checks passed::

    own check scan-shift: PASS
    own check four-state: PASS
    own check clock-report: PASS
    own check hold-buffers: PASS
    own check vt-share: PASS
    own check check-floorplan: PASS
    own check grt-overflow: PASS

with hold buffers 3.74% of the cell area (2,789 cells), SLVT 10.12%, clk
insertion at SS 388.2 / 413.0 / 510.5 ps (spread 122.2) and at FF 223.5 /
245.9 / 310.3 ps (spread 86.8), the latest SRAM clock 55.6 ps (SS) and
25.8 ps (FF) before the register mean, and SRAM input hold at 5 ps of
uncertainty +65.8 ps at SS and +5.1 ps at FF.

The ECO revision, ``binner_eco``, failed. ``make eco`` ran eight corner
rounds (52, 25, 11 and on) and one corner patch, kept by the judge, but
``signoff run signoff/binner_eco.toml`` gave::

    FAIL  parasitics   0 of 3 items passed, 78 s
            fail SS: 1 of 42155 loaded nets have no or partial parasitics (unrouted or open?): net15659
    FAIL  lvs          5 of 7 items passed, 222 s
            fail shorts: 1 shorts: net15659 to the inside of eco_slew_buffer_021308
            fail opens: 1 of 42197 nets open: net15659 (eco_slew_buffer_021308/A on M1 at 77.040 72.018 um does not reach _54198_/A)
    FAIL  routing      3 of 7 items passed, 378 s
    SIGNOFF FAIL binner_eco (not signed off): 25 passed; failed: routing, lvs, parasitics; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults

The polish step had swapped the ECO's slew repeater eco_slew_buffer_021308
from BUFx4f_ASAP7_75t_L to BUFx5_ASAP7_75t_SL as a faster flavour of the same
width and kept its wires; the two cells have other pin shapes, so the routed
wire missed the new input pin and ran into the cell. Commit 5a242f1 keeps
wire-keeping swaps within one cell name and reroutes a resize to another
name. Its own checks passed; they do not trace wires. ``make views
views-check`` (412 s) passed the base (``views-check binner: PASS``) and
failed the ECO revision on the same net: ``FAIL binner_slow.spef: 2 drivers
of nets with a load left without parasitics ... (eco_slew_buffer_021308/A,
place15668/Y)``, and the same at FF.

The ECO revision at commit 5a242f1
----------------------------------

In the checkout at commit 5a242f1, with the clean run's build folder copied
in (every stage up to the fix stage reported its inputs unchanged), ``make
eco``, ``signoff run signoff/binner_eco.toml`` and ``make own-checks
LEVEL=binner_eco`` ran one after the other at 8 threads (4230 s in
all). ``make eco`` printed::

    eco: 179 cells resized (32 to another footprint), 47 repeaters, 50 hold buffers, 10 cells of the start moved, 261 nets rewired
    eco after slow: setup 10.6 ps, hold 13.6 ps
    eco after fast: setup 258.0 ps, hold -0.3 ps
    eco polish: eco_slew_buffer_0_net21299 84.2 -> 66.7 ps, eco_slew_buffer_021308 BUFx4f_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
    eco polish: eco_slew_buffer_2_net21301 76.0 -> 66.2 ps, eco_slew_buffer_221310 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
    eco polish: net15331 at 73.8 ps is left, no faster or larger BUFx16f_ASAP7_75t_SL mends it
    eco polish: 2 drivers swapped (1 widened), 1 nets left, 0 hold endpoints below zero, setup 10.6 ps
    eco polish: 1 cells widened or moved, 2 nets to route again
    eco after slow: setup 10.7 ps, hold 13.6 ps
    eco after fast: setup 258.0 ps, hold -0.3 ps
    eco polish: net15331 at 73.8 ps is left, no faster or larger BUFx16f_ASAP7_75t_SL mends it
    eco polish: 0 drivers swapped (0 widened), 1 nets left, 0 hold endpoints below zero, setup 10.7 ps
    ...
    eco after fast: setup 260.2 ps, hold -0.4 ps
    eco polish: 0 drivers swapped (0 widened), 0 nets left, 0 hold endpoints below zero, setup 13.3 ps
    eco corners: 1 corner-spacing violations on the ECO's routed nets, 2 nets to route again; 2 between other nets
    corner patch: 1 of 1 corners patched
    eco corners: 0 corner-spacing violations on the ECO's routed nets, 0 nets to route again; 2 between other nets
    corner judge: 1 patches kept
    corner patch: 1 of 1 corners patched
    eco corners: 0 corner-spacing violations on the ECO's routed nets, 0 nets to route again; 2 between other nets
    corner judge: 1 patches kept
    corner patch: 1 of 1 corners patched
    eco corners: 0 corner-spacing violations on the ECO's routed nets, 0 nets to route again; 2 between other nets
    corner judge: 1 patches kept

``signoff run signoff/binner_eco.toml``::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 78 s
    OPEN  electrical   7 of 13 items passed, 79 s
            fail slew/func/SS: 2 pins over; worst clock_spine_west/A 0.09091 ns (at most 0.075), clock_spine_east/A 0.07873 ns (at most 0.075) [open: tool: signoff'
            fail slew/func/TT: 1 pins over; worst clock_spine_west/A 0.0801 ns (at most 0.075) [open: tool: signoff's timer (OpenSTA in OpenROAD) takes a pin's cloc
            fail slew/func/FF: 1 pins over; worst clock_spine_west/A 0.07529 ns (at most 0.075) [open: tool: signoff's timer (OpenSTA in OpenROAD) takes a pin's clo
            fail slew/shift/SS: 2 pins over; worst clock_spine_west/A 0.09091 ns (at most 0.075), clock_spine_east/A 0.07873 ns (at most 0.075) [open: tool: signoff
            fail slew/shift/TT: 1 pins over; worst clock_spine_west/A 0.0801 ns (at most 0.075) [open: tool: signoff's timer (OpenSTA in OpenROAD) takes a pin's clo
            fail slew/shift/FF: 1 pins over; worst clock_spine_west/A 0.07529 ns (at most 0.075) [open: tool: signoff's timer (OpenSTA in OpenROAD) takes a pin's cl
    PASS  slack        36 of 36 items passed, 84 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  crossings    9 of 9 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  macros       11 of 11 items passed, 92 s
    PASS  corners      11 of 11 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  frozen       9 of 9 items passed, 136 s
    PASS  gatesim      22 of 22 items passed, 194 s
    PASS  rtl          6 of 6 items passed, 199 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  routing      5 of 5 items passed, 271 s
    PASS  clocks       16 of 16 items passed, 285 s
    PASS  exceptions   3 of 3 items passed, 285 s
    PASS  constrained  19 of 19 items passed, 285 s
    PASS  sdc          23 of 23 items passed, 286 s
    PASS  power        4 of 4 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 338 s
    PASS  drc          3 of 3 items passed, 374 s
    PASS  ir           2 of 2 items passed, 391 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF OPEN binner_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults

Figures: 286 (97 added, 179 resized, 10 moved), 0.69% of the base's 41,260 cells changed, 363 nets
rerouted; setup +13.3 ps at SS, +174.3 at TT, +254.9 at
FF; hold at 10 ps of uncertainty +16.3 ps at SS, +8.4 at TT,
+2.4 at FF; IR drop 1.76% (12.3 mV); 44.8 mW; 235,975 um of wire. Own
checks::

    own check scan-shift: PASS
    own check four-state: PASS
    own check clock-report: PASS
    own check hold-buffers: PASS
    own check vt-share: PASS
    own check check-floorplan: PASS
    own check eco-frozen: PASS
    own check data-slew: PASS

``--release`` on the clean run's databases
------------------------------------------

From the checkout at commit 5a242f1, reading the clean run's build folder
with the locked limits there to compare, at ``-j 7``. The base took 611 s,
beside ``make eco``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 116 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  routing      5 of 5 items passed, 428 s
    PASS  drc          3 of 3 items passed, 550 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO revision, after its ``signoff`` run, beside the views, 660 s::

    PASS  lock         1 of 1 items passed, 0 s
    FAIL  electrical   7 of 13 items passed, 94 s
    PASS  frozen       9 of 9 items passed, 112 s
    PASS  routing      5 of 5 items passed, 310 s
    PASS  drc          3 of 3 items passed, 615 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL binner_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

``make views views-check`` at commit 5a242f1 then wrote and read back both
revisions' views in 423 s: ``views-check binner: PASS`` and ``views-check
binner_eco: PASS``, with no FAIL line. The earliest clock-to-output, which
the models lack, is up to 39.5 ps (ECO) before the latest at FF and 72.2 ps
at SS, at rs_valid.

Under ``--release`` the ``tool:`` row holds nothing open, so electrical
fails on the frozen trunk's buffer inputs: clock_spine_west/A 90.9 ps and
clock_spine_east/A 78.7 ps at SS, clock_spine_west/A 80.1 ps at TT and
75.3 ps at FF, against the 75 ps that the revision sets on data paths.

Clean run: ``make signoff`` at commit 77f7f7c
---------------------------------------------

A fresh clone of commit 77f7f7c with an empty build folder and an empty
HOME, at the pinned 8 threads (NUM_CORES = 8) on a 15-core machine. For its
first 21 minutes signoff's bench, coverage and mutants and the short checks
of ``make ci`` ran in another checkout beside it; after that it had the
machine alone. ``make signoff`` took 9,222 s (2 h 34 min) and ended::

    signoff: failed: binner-own

that is, with the base's own check ``grt-overflow``, the one row of
signoff/pending that is the project's own. ``make views views-check`` then
took 393 s and passed.

The base, ``binner``. The flow rebuilt every stage from synthesis, and its
fix stage printed the fourth run's lines (runs/signoff_fourth_pass.rst)::

    hold fix after slow: setup 17.0 ps, hold 19.3 ps
    hold fix after fast: setup 250.4 ps, hold 2.5 ps
    hold fix: 55 cells swapped, 0 hold endpoints still below 0 ps, 0 pins over 90 ps

``signoff run signoff/binner.toml``::

    PASS  routing      5 of 5 items passed, 230 s
    PASS  drc          3 of 3 items passed, 272 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``python3 scripts/figure_diff.py build/signoff/binner/report.json binner``:
22 of the 27 recorded figures equal runs/signoff.csv, and the other five
(cell, core and die area, power, wire length) differ by 0.0001% or less, the
file's rounding. Setup +17.0 ps at SS and hold +2.5 ps at FF: the fourth
run's block again. Own checks::

    own check scan-shift: PASS
    own check four-state: PASS
    own check clock-report: PASS
    own check hold-buffers: PASS
    own check vt-share: PASS
    own check check-floorplan: PASS
    own check grt-overflow: FAIL, see build/checks/binner/grt-overflow.log

with hold buffers 3.93% (2,932 cells), SLVT 10.08%, clk insertion at SS
387.0 / 415.5 / 530.1 ps, and the one gcell edge of runs/grt_overflow.rst::

    Horizontal congestion: capacity:19 usage:20 overflow:1 at (163.02, 64.98) - (163.59, 65.55) um

The ECO revision, ``binner_eco``. ``make eco`` gave the sixth ECO run's
lines (runs/eco.rst): corner rounds 33, 19, 11, 11, 13, 11, 13, 14 and 6,
then ``corner patch: 6 of 6 corners patched`` and ``corner judge: 6
patches kept``, with 0 corner-spacing violations left on the ECO's nets.
``signoff run signoff/binner_eco.toml``::

    OPEN  electrical   7 of 13 items passed, 71 s
            fail slew/func/SS: 5 pins over; worst clock_spine_west/A 0.08661 ns (at most 0.075), clock_tap_4/A 0.084 ns (at most 0.075) [open: tool: ...]
            fail slew/func/TT: 2 pins over; worst clock_tap_4/A 0.0784 ns (at most 0.075), clock_spine_west/A 0.07534 ns (at most 0.075) [open: tool: ...]
            fail slew/func/FF: 1 pins over; worst clock_tap_4/A 0.07671 ns (at most 0.075) [open: tool: ...]
    PASS  routing      5 of 5 items passed, 222 s
    PASS  drc          3 of 3 items passed, 346 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF OPEN binner_eco (not signed off): 28 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults

The shift mode fails on the same pins. ``figure_diff.py`` against the
revision's rows: 22 of 28 figures equal, six differ by the file's rounding
only; 285 cells changed (84 added, 190 resized, 11 moved, 0.688%), 362 nets
rerouted, setup +16.7 ps at SS, hold +2.9 ps at FF at 10 ps, IR drop 1.83%
(12.8 mV), 236,859 um of wire. Own checks, all eight passed::

    PASS hold buffers: 3.97% of cell area, limit 10%
    PASS SLVT cells: 10.29% of cells, limit 32%
    PASS macros: 22 macros in the same places and orientations
    PASS supply wiring: VDD, 31600 shapes unchanged
    PASS supply wiring: VSS, 31930 shapes unchanged
    PASS data slew: func SS: 0 data input pins over 75 ps, worst 70.8 ps
    PASS data slew: func FF: 0 data input pins over 75 ps, worst 64.7 ps
    PASS data slew: shift SS: 0 data input pins over 75 ps, worst 70.8 ps
    PASS data slew: shift FF: 0 data input pins over 75 ps, worst 64.7 ps

and scan shift, four-state, clock report (clk at SS 387.5 / 415.6 / 530.1 ps,
spread 142.7) and the floorplan check.

Views. ``make views views-check`` wrote and read back both revisions'
views: ``views-check binner: PASS`` and ``views-check binner_eco: PASS``.
Every view read without a warning, the LEF's and models' 432 ports match the
netlist, the GDS's top cell and the LEF's outline match the die to 0.0000 um,
and the models' setup, hold and clock-to-output at every timed port are
within 0.001 ps of the block's own timing at the same corner. The record
names what it did not compare: the earliest clock-to-output, which the
models lack, is up to 39.0 ps before the latest at FF and 71.3 ps (base) or
71.4 ps (ECO) at SS, at rs_valid.

``--release`` on the clean run's databases
------------------------------------------

Both revisions, side by side at ``-j 7`` each, from a checkout at commit
0ce0528 (which changes only documents beyond 77f7f7c) reading the clean
run's build folder, where the locked limits were there to compare. Each took
654 s. The base::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  routing      5 of 5 items passed, 271 s
    PASS  drc          3 of 3 items passed, 599 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO revision::

    PASS  lock         1 of 1 items passed, 0 s
    FAIL  electrical   7 of 13 items passed, 123 s
    PASS  frozen       9 of 9 items passed, 125 s
    PASS  routing      5 of 5 items passed, 356 s
    PASS  drc          3 of 3 items passed, 592 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL binner_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Under ``--release`` the ``tool:`` row in signoff/pending holds nothing open,
so its item fails: the same five buffer inputs of the frozen clock trunk,
up to 86.6 ps at SS against the 75 ps that the revision sets on data paths.
signoff 1.6d's timer treats them as the earlier version's did. The change
that would pass it, faster trunk buffers, breaks the revision's rule that
the clock tree stays as built, so the release waits on the timer.

Earlier ``--release`` runs
--------------------------

At commit 0a255e2, on the fourth run's database and the sixth ECO run's,
each in the build folder it was made in: the base SIGNOFF PASS (29 passed,
1,107 s), the ECO revision SIGNOFF FAIL on electrical alone (28 passed,
1,465 s; no locked limits in that checkout, its log lost with the machine
that ran it).
