Global route overflow
=====================

Global route ends with a slew step (flow/grt_slew.tcl): a repeater on each
net with a data pin over 75 ps, and an incremental route of the repeaters'
nets, which the router allows to end congested and only reports (GRT-0115).
On the trunk's signed-off block (variant ``base``, fourth run) it reported
the warning, and the overflow had not been measured.

Measurement
-----------

The router marks each overflowing gcell edge in the database that the stage
writes. ``make grt-overflow`` (scripts/grt_overflow.py) reads those markers
from 5_1_grt.odb::

    Horizontal congestion: capacity:19 usage:20 overflow:1 at (163.02, 64.98) - (163.59, 65.55) um
    FAIL global route overflow: 1 overflowing gcell edges marked in .../base/5_1_grt.odb

On the clock-tree database, which has no global route, it passes with 0. The
stage's congestion report names the 18 nets on that edge: data nets of the
broadcast and store registers, and the clock nets of the broadcast clock
gates in ``u_region_test_*`` and ``u_append_engine``, among them a trunk net
(``clock_balance_124``). The gcell lies on the path of the scan-enable net
``net21082``, whose repeater moved its driving point from (220.3, 68.8) um to
(177.4, 65.3) um; the net runs west from there to its loads at 131 to 161 um,
so it must cross that column of gcells.

Attempts
--------

Each ran global route again from the base's clock-tree database in a scratch
variant (about 12 minutes each).

===========================================  ==============================================
Attempt                                      Result
===========================================  ==============================================
repeaters in an increment of their own,      GRT-0115, the same edge (capacity 19, usage 20)
after the stage's last one (the flow's
step, with a congestion report)
repeaters inside the stage's last            GRT-0116, the router stops on the same edge
increment, by wrapping the flow's
power-recovery step, so that the
router's stop on overflow covers them
the flow's own ``repair_design`` (slew       GRT-0116, the same edge; it buffered 4 nets
margin 25) inside that increment, in place
of the repeaters
a stronger driver first (faster flavour of   two of the three nets were mended by a
the same size), a repeater only where that   flavour swap (68.1 and 71.4 ps); net21082,
is not enough                                driven by a BUFx16f, still needs a
                                             repeater, and the timer stopped on stale
                                             parasitics (EST-0104) before the route
===========================================  ==============================================

An increment that changes no net ends clean, and a full new global route of
the repaired netlist has no overflow but moves other nets (43 nets over
75 ps, FF hold -1.7 ps, runs/clock_tree.rst), so it stays rejected.

Where the marker comes from
---------------------------

Later runs, each in a scratch variant from the same clock-tree database,
showed that the slew step is not the cause:

- A repeater on the net's own global route (its buffer at (177.0, 69.0) um,
  on the route's row, in place of (177.0, 65.2)): net21082 no longer crossed
  the gcell, and the same edge was marked, capacity 19, usage 20.
- After the slew step's increment, the 12 signal nets with a guide through the
  marked gcell, marked for the router by taking one load pin off each and
  putting it back, routed again in three further increments; then the same
  with the 6 clock nets too (18 nets): the same edge, usage 20, after every
  increment.
- The stage with no slew step at all (no POST_GLOBAL_ROUTE_TCL) wrote the
  same marker.
- A wrapper around ``global_route`` that counted the router's markers after
  each call: none after the full route (whose report gives no overflow),
  none after repair_design's increment, and the one marker, capacity 19,
  usage 20, after the increment that follows repair_timing, whose hold
  repair put in 344 buffers and resized 52 cells. The marker stays through
  every later increment.

The router's per-layer figures saved with the database for that gcell are
within capacity on each horizontal layer (M2 14 of 15, M4 11 of 12, M6 5 of
8), and the saved guides cross the gcell's west edge with 17 nets, one with a
double-spacing rule, against the edge's capacity of 19. The marker is the
router's own count after the hold repair's increment, and routing the nets on
the edge again did not lower it.

One more idea was rejected on measurement: the slew step in a session of its
own, from the stage's saved routes, with the stage's markers removed. Its
increment ended with no marker, but it cannot find an overflow: with every
layer's capacity cut by 80% and by 99% it also wrote none, since a router
started from saved routes counts only the nets that it routes again.

The reserve
-----------

The fix keeps a reserve where the full route left the edges full
(flow/grt_reserve.tcl): before the full route, the horizontal layers M2, M4
and M6 over (155, 62) to (172, 68) um get an adjustment of 0.35 in place of
the platform's 0.25, for the full route and every increment after it. In the
scratch variant:

=================================  ==============  ===================  ===================
Stage result (global route)        fourth run      reserve, LVT         reserve, SLVT
                                                   repeaters            repeaters
=================================  ==============  ===================  ===================
overflow markers                   1               0                    0
hold buffers of the stage's        344             201                  201
repair
nets over 75 ps before the         3               3 (up to 118.5 ps)   3 (up to 118.5 ps)
slew step
repeaters                          3               4 (two passes)       3 (one pass)
setup, SS / FF (ps)                +21.5 / +254.3  +4.5 / +250.1        +20.5 / +250.1
hold, SS / FF (ps)                 +15.1 / +9.3    +20.2 / +7.5         +20.2 / +7.5
worst data pin after the step      75.0 ps         75.0 ps              75.0 ps
=================================  ==============  ===================  ===================

The reserve moved the scan-enable nets into the clock gates (net21073,
net21076, net21077), which then needed repeaters on longer spans, and with
the flow's LVT repeaters one repeater's own net stayed over 75 ps. The step
now runs again on such a net (up to ``GRT_SLEW_PASSES`` = 3). With four LVT
repeaters in series on scan_en's path to ``u_append_engine.u_first_gate.u_icg_2/SE``,
that path set the setup slack at +4.5 ps; SLVT repeaters of the same size
(``GRT_SLEW_BUFFER`` = BUFx4f_ASAP7_75t_SL) need one pass and leave
+20.5 ps, whose worst path then starts at gs_valid.

Result
------

Commit 2f44d4e adds the reserve (flow/grt_reserve.tcl), the repeated passes
and the SLVT repeaters. In the clean run of ``make signoff`` from a fresh
checkout of that commit (runs/release.rst) the global route stage printed
the scratch variant's lines::

    grt slew: 3 repeaters in 1 passes
    grt slew check slow: setup 20.5 ps, hold 20.2 ps
    grt slew check fast: setup 250.1 ps, hold 7.5 ps
    grt slew check: worst data input pin 75.0 ps, 0 nets over 75 ps

and ``make grt-overflow`` on its database::

    PASS global route overflow: 0 overflowing gcell edges marked in .../base/5_1_grt.odb

Detailed routing ended with no violation (11,290 to 0 over seven passes, 46
minutes), and the base passed ``signoff`` with setup +28.9 ps at SS and hold
+4.7 ps at FF (the fourth run: +17.0 and +2.5). The row ``grt-overflow``
left signoff/pending.

The ECO revision on that base first failed on an open net that its polish
step made (runs/release.rst); commit 5a242f1 mends the step, and the
revision made again there is recorded in runs/release.rst, section "The ECO
revision at commit 5a242f1".
