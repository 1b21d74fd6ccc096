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
route_repair       route       -1.6        -1.6       -109.2 (3)   0           0 (4)      5,346.6
route_repair       repair      -48.1       -840.2     -38.3        0           --         5,433.5
signoff_first      route       -1.6        -1.6       -109.2 (3)   0           0 (4)      5,346.6
signoff_second     route       +28.7       0.0        -1.2 (5)     0           0 (4)      5,345.0
signoff_second     fix         +28.7       0.0        +2.5 (6)     0           0 (4)      5,345.0
clock_tree trunk   cts         +18.3       0.0        +7.0         --          --         5,376.5
clock_tree trunk   grt         +21.6       0.0        --           0           --         --
clock_tree trunk   fix         +16.2       0.0        +4.9 (7)     0           --         --
signoff_third      fix         +28.7       0.0        +5.4 (8)     0           0 (4)      5,345.0
clock_tree trunk   grt         +21.5       0.0        +9.3 (9)     0 (10)      --         --
signoff_fourth     fix         +17.0       0.0        +2.5 (9)     0           0 (4)      5,443.7
grt_overflow       grt         --          --         --           1 (11)      --         --
clean_rebuild      fix         +17.0       0.0        +2.5 (9)     1 (11)      0 (4)      5,443.7
eco (third)        eco         +16.0       0.0        +2.9 (12)    --          17 (13)    5,452.8
eco (fifth)        eco         +16.7       0.0        +2.9 (12)    --          3 (13)     5,452.8
eco (sixth)        eco         +16.7       0.0        +2.9 (12)    --          0 (4)      5,452.8
release base       fix         +17.0       0.0        +2.5 (9)     1 (11)      0 (4)      5,443.7
release eco        eco         +16.7       0.0        +2.9 (12)    --          0 (4)      5,452.8
grt reserve        grt         +20.5       --         +7.5 (9)     0           --         --
clean base         fix         +28.9       0.0        +4.7 (9)     0 (11)      0 (4)      5,431.4
clean eco          eco         +13.3       0.0        +2.4 (12)    --          (14)       5,441.1
eco 5a242f1        eco         +13.3       0.0        +2.4 (12)    --          0 (4)      5,441.1
clean c714b61      fix         +27.0       0.0        +7.6 (9)     0 (11)      0 (4)      5,430.7
clean c714b61 eco  eco         --          --         --           --          (15)       --
eco 1a120cd        eco         +24.4       0.0        -0.6 (12)    --          0 (4)      5,436.9
eco 4ed7607        eco         +24.8       0.0        +1.7 (12)    --          0 (4)      5,447.3
v1.0 2ed885d       fix         +27.0       0.0        +7.6 (9)     0 (11)      0 (4)      5,430.7
v1.0 2ed885d eco   eco         +24.8       0.0        +1.7 (12)    --          0 (4)      5,447.3
1.3 first base     fix         +22.5       0.0        +7.0 (9)     0           0 (4)      5,382.9
1.3 base           fix         +29.8       0.0        +7.6 (9)     0 (11)      0 (4)      5,381.3
1.3 eco            eco         +27.8       0.0        +1.8 (12)    --          0 (4)      5,400.2
=================  ==========  ==========  =========  ===========  ==========  =========  =================

early_signoff_checks records size, structure, crossings and gate-level simulation on
the clock-tree database. signoff_first is runs/signoff_first_pass.rst, the
first full ``signoff`` run. signoff_second is runs/signoff_second_pass.rst,
the run that passed; signoff_third is runs/signoff_third_pass.rst, the same
block after the extended ``make fix``; its figures were in runs/signoff.csv until the fourth run.
The clock_tree trunk rows are the trunk along the strip (runs/clock_tree.rst):
the first three are its first build, which was routed and then set aside;
the repeater that ``make fix`` put on its slow scan-enable net was placed and
globally routed, but detailed routing did not finish, so that run has no
row. The fourth is global route with the slew step, and signoff_fourth is
runs/signoff_fourth_pass.rst, the trunk's full sign-off run, which passed
and whose figures are in runs/signoff.csv. Routed rows give signoff's
figures from its own extraction.

(1) ideal clocks, before the clock tree and hold repair.
(2) the placer's estimate of overflowed tiles, not a global route.
(3) shift mode, rst_n into the reset synchroniser; the functional mode holds
+9.5 ps.
(4) signoff's DRC on 65 of 324 windows, beyond the rules that stock blocks
break too.
(5) shift mode at FF, one endpoint, before ``make fix``.
(6) FF, both modes; the slow corner holds +23.6 ps.
(7) signoff --only timing; two pins over the 100 ps slew limit (104.8 ps).
(8) shift mode at FF; the functional mode holds +7.3 ps.
(9) FF, both modes.
(10) the stage's full global route; the incremental route of the slew
step's three repeaters ended with the router's congestion warning, whose
overflow was measured later (11).
(11) overflowing gcell edges that the router marked in the stage's database
of the fourth run, read by ``make grt-overflow`` (runs/grt_overflow.rst).
(12) FF, both modes, at the ECO revision's 10 ps of hold uncertainty.
(13) corner-to-corner spacing markers (M2.S.6, M3.S.6) between the ECO's
routed nets and held wiring, in signoff/pending (runs/eco.rst); M3.S.6 only
in the fifth run. The sixth run's corner patches closed them.
(14) signoff's routing, LVS and parasitics checks failed on one open net,
the input of a slew repeater that the ECO's polish step had swapped to a
cell with other pin shapes.
(15) the ECO stage stopped in its route step on one violation that named no
held net; the revision was not made.

clean_rebuild is runs/clean_rebuild.rst, ``make signoff`` from a fresh
checkout, whose base reproduced the fourth run. eco is runs/eco.rst, the
ECO revision's runs; its sixth run (corner rounds and corner patches) is the
revision's result, SIGNOFF OPEN on the trunk's slew alone. release is
runs/release.rst: ``make signoff`` from a fresh checkout of commit 77f7f7c,
which rebuilt both revisions with the same figures, and the ``--release``
runs on its databases. grt reserve is global route with the routing reserve
in a scratch variant (runs/grt_overflow.rst). clean base and clean eco are
``make signoff`` from a fresh checkout of commit 2f44d4e (runs/release.rst),
and eco 5a242f1 is the ECO revision made again on that base after the polish
step was mended. clean c714b61 is ``make signoff`` from a fresh checkout of
commit c714b61, whose clock trunk has branch repeaters (runs/release.rst);
its ECO stage stopped in the route step, and eco 1a120cd is the ECO revision made on that base after the route step was
given longer attempts: SIGNOFF FAIL on hold at FF and one slew in shift
mode. eco 4ed7607 is the revision made on the same base with a hold target
of 6 ps: SIGNOFF PASS. v1.0 2ed885d is the release run, ``make signoff`` from
a fresh checkout of commit 2ed885d (release 1.0): the base as in clean
c714b61 and the ECO revision as in eco 4ed7607, both SIGNOFF PASS; the ECO
revision was made in the same folder after the first invocation's ECO route
was killed for memory (runs/release.rst).
The 1.3 rows are runs/arbitration.rst, release 1.3: the RTL with one
alternation toggle. 1.3 first base failed static IR drop (2.17%), which the
denser M5 straps of 1.3 base mended; 1.3 base and 1.3 eco are signed off in
``make signoff`` at commit 2589c37.
