Workload run: fine tiles per cycle from the build
==================================================

The workload run judges the rescan rate against 0.8 x FINE_TILES_PER_CYCLE /
16. It used to infer the tile count from the busiest 32 cycles of beats (24
beats or more gave 16, 12 or more gave 8, fewer gave half the peak), so a
build of 16 whose rescan lost reads was judged as a build of 8, and its bar
fell to 0.4 in the bench and in the goal ``rescan_rate_scaled``.

Since commit 7c21f74 the run takes the count from ``+fine_tiles_per_cycle``,
which design.json gives as 16, the value that the RTL and the flow build.
It fails unless the busiest 32 cycles carry twice that many beats, which is
a full-rate burst.

Bad input
---------

tests/cases/rescan_half_rate.patch holds the rescan to one read in two
cycles in a build of 16. ``make workload-tiles-bad`` builds the bench with
Verilator on the patched RTL and runs the workload. At commit 7c21f74 it
printed::

    BENCH FAIL at 2607.890 ns (cycle 2608, test workload, stream 0): 16 beats in the busiest 32 cycles, where a build of 16 fine tiles per cycle sends 32
    workload-tiles-bad: the half-rate rescan was rejected

The same patched RTL under the bench of release 1.0 (commit 2ed885d), in
``signoff run --only bench``, printed ``FIGURE fine_tiles_per_cycle 8`` and
``FIGURE rescan_rate 0.492`` in the workload run. Judged as a build of 8,
its rescan bar was 0.4, which 0.492 clears. The run stopped first on the
accept rate (0.567), ahead of the rescan check, and the sorted run failed
on its own bar of 0.8.

Runs at commit 7c21f74
----------------------

``signoff run signoff/binner.toml --only lock,design,bench,coverage,mutants``
in a checkout outside the project's usual folder, so that no locked limits
were there to compare (lock: not applicable; the limits file is the one of
release 1.0)::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 254 s

The workload run printed ``32 beats in the busiest 32 cycles``,
``FIGURE fine_tiles_per_cycle 16`` and ``FIGURE rescan_rate 0.946``, as in
release 1.0. Coverage was 100% of lines (481) and branches (220). Mutants:
28 of 30 caught in the whole draw and 19 of 20 in control logic, the
survivors being the three that the README lists.

The next sign-off run, the ``make signoff`` of release 1.3 on the RTL with
one alternation toggle, gives the rescan figure of that release
(runs/arbitration.rst).
