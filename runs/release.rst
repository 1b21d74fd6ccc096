Release checks
==============

Release 1.0 needs both revisions to pass ``signoff run --release`` (no item
may stand open in signoff/pending, extra benches do not count, faults marked
for a release are planted too) and a ``make signoff`` from a fresh checkout
of the release commit with an empty build folder. This record holds the
clean run at commit 77f7f7c and the ``--release`` runs on its databases.
signoff was version 1.6d throughout.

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
