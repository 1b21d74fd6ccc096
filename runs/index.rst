Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner unless a record says otherwise. A dash means that the stage
did not produce the figure.

=================  ==========  ==========  =========  ===========  ==========  =========  =================
Run                Stage       WNS (ps)    TNS (ps)   Hold (ps)    Overflow    DRC        Cell area (um2)
=================  ==========  ==========  =========  ===========  ==========  =========  =================
trial_synthesis    synthesis   --          --         --           --          --         3,502
trial_place        placement   -112.9      -9,621.6   -13.1 (1)    0.44% (2)   --         4,301
place_timing_fix   placement   +36.6       0.0        -13.0 (1)    --          --         4,810
clock_tree         cts         -1.0        -3.1       +3.2         --          --         5,290
clock_tree         grt         -16.0       -60.6      +6.6         0           --         --
=================  ==========  ==========  =========  ===========  ==========  =========  =================

early_signoff_checks records size, structure, crossings and gate-level simulation on
the clock-tree database.

(1) ideal clocks, before the clock tree and hold repair.
(2) the placer's estimate of overflowed tiles, not a global route.
