Release checks
==============

``signoff run --release`` applies the release bars: no item may stand open
in signoff/pending, extra benches do not count, and faults marked for a
release are planted too. It was run on each revision's final database as it
stood in the build folder, not from a fresh checkout of a release commit.

The base, ``binner``
--------------------

At commit 0a255e2, on the fourth run's database (variant ``base_fix``, the
same file as the clean rebuild's, sha256 e23e8c5b...), 8-thread runs of
another checkout beside it: 1,107 s. ::

    PASS  routing      5 of 5 items passed, 686 s
    PASS  drc          3 of 3 items passed, 990 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
            note: 57812 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed here (2 of 2 items), since this machine holds the
locked limits. The project's own pending row ``grt-overflow`` is not a
signoff item, and its check, ``make grt-overflow``, still fails on the one
gcell edge (runs/grt_overflow.rst).

The ECO revision, ``binner_eco``
--------------------------------

At commit 0a255e2, on the sixth ECO run's database, in a checkout beside
the base's run: SIGNOFF FAIL after 1,465 s, 28 checks passed and
electrical failed, on the same five trunk buffer inputs as the ``tool:``
row in signoff/pending (up to 86.6 ps at SS against the 75 ps that the
revision sets on data paths). Under ``--release`` a pending row does not
hold an item open, so the row's item fails. Routing and drc passed. The
lock check had nothing to compare in that checkout, which holds no locked
limits. Its log was lost with the machine that ran it; this record is
written from the run's summary line.

A release therefore cannot be made while signoff's timer holds the frozen
clock trunk to the data-path limit; the fix that would pass it, faster
trunk buffers, breaks the ECO's rule that the clock tree stays as built.
