Release 1.3: one alternation toggle, and the power grid beside the macros
==========================================================================

The bank arbiter kept one alternation toggle for each bank. The rescan won a
conflict on any bank whose toggle was set, and only that bank's toggle
flipped. A primitive that touches all 16 regions met the rescan's read of a
new bank in each cycle and lost every time while the rescan moved to banks
whose toggles were set. Commit d5cfc1c replaces the 16 toggles by one that
decides every conflict and flips in every cycle with a conflict. The rescan
reads one bank at a time, so a cycle holds at most one conflict, and the
grant and ready decision gains no logic.

The bench's new ``arbitration`` run (commit 0ee3e88) sends 16 one-region
primitives and 40 whole-window primitives on every second cycle, then 16
one-region primitives and 60 whole-window primitives back to back, and fails
when gs_ready stays low for more than 3 cycles with gs_valid high while the
rescan reads the 16 one-entry regions.

=========================================  ====================  ====================
Arbitration run, second buffer of 16       toggle per bank       one toggle
one-entry regions                          (commit 930c68a)      (commit d5cfc1c)
=========================================  ====================  ====================
Longest gs_ready low with gs_valid high    16 cycles             1 cycle
Whole-window appends during the 16 reads   6                     18
Run                                        fails                 passes
=========================================  ====================  ====================

The shift mode's hold cut across the register crossing now gives its own
reason, that a capture cycle pulses one clock only, which the integration
notes state in section Test (commit b5e430a). The cut itself is unchanged:
sign-off's exception check counts 320 excepted endpoints, as in release 1.0,
and 11 exception lines against 9, since the functional and shift modes now
each carry the two hold cuts.

The new RTL gave 32,433 cells at synthesis (32,840 in release 1.0), and the
outline, which follows the synthesised area, is 0.54 um narrower: a core of
351.162 x 78.300 um and a die of 353.322 x 80.460 um.

First layout: static IR drop over 2%
------------------------------------

``make fix`` in a fresh clone with an empty build folder and an empty HOME,
on the RTL, constraints and flow of commit 48480fd, took 5,438 s at the
pinned 8 threads. Global route ended with no overflow and three
slew repeaters (setup +18.1 ps at SS, hold +8.1 ps at FF); detailed routing
went from 11,725 violations to 0 in seven passes (61 min). The fix stage
printed::

    hold fix after slow: setup 22.5 ps, hold 22.5 ps
    hold fix after fast: setup 229.0 ps, hold 7.8 ps
    hold fix: 57 cells swapped, 0 hold endpoints still below 0 ps, 0 pins over 90 ps
    eco buffer: no pin over 90 ps, database unchanged

``signoff run signoff/binner.toml --record`` on it failed on IR drop alone::

    FAIL  ir           0 of 2 items passed, 391 s
            fail drop/VDD: 2.1084 % (at most 2), 14.8 mV at clock_balance_57_buffer (76.302, 55.35)
            fail drop/VSS: 2.1727 % (at most 2), 15.2 mV at clkbuf_4_10_0_u_fine_test.captured_clock_5 (187.488, 18.36)
    SIGNOFF FAIL binner (not signed off): 26 passed; failed: ir

Release 1.0 dropped 1.74% on the same grid. Its voltage maps showed two
faults of the grid, which the macros' new places on the strap grid exposed:

* The VDD worst cell sits in the pin channel between banks 4 and 5, whose
  rows run from x = 71.0 to 76.8 um. Of the M5 straps at the 5.4 um pitch
  one fell inside the rows (VDD at 71.7 um) and the next (77.1 um) inside
  the macro's halo, where there are no rails. The rails were fed from their
  west end only, and the drop on the rail at y = 55.35 um rose from 7.4 mV
  at x = 71.0 um to 14.8 mV at 76.8 um, under a run of clock buffers.
* The VSS worst cell sits on the top row of the south band. Its upper rail,
  at y = 18.36 um, lies on the edge of the macro grid's halo, and pdngen gave
  it no via to M5: at the strap at x = 185.0 um the rails at 16.20, 16.74,
  17.28 and 17.82 um each had a via stack to M5, and the rail at 18.36 um
  none. That rail was fed only along its length, and its drop rose smoothly
  from 8.6 mV at x = 176 um to 15.2 mV at 188 um, over M5 straps 5.4 um
  apart that it did not touch.

Commit d3f5d74 halves the M5 pitch to 2.7 um, so that each channel's rows,
5.94 um wide, hold at least two straps, and halves the macro grid's halo
above and below a macro, so that the edge rail keeps its vias. Global route
had used 3.7% of M5. The new floorplan has the via stack on the rail at
18.36 um and VDD straps at 71.7, 74.4 and 77.1 um in the channel between
banks 4 and 5. pdngen dropped the M4 to M5 vias of one VSS strap (x = 112.08
um) that lies 0.1 um inside bank 7's east edge (PDN-0195, 55 vias); the
macro keeps its other straps.

Second layout: the base
-----------------------

``make fix`` in the same folder after commit d3f5d74 kept the netlist and ran
again from the floorplan. It took 5,033 s. Global route ended with no
overflow and three slew repeaters (setup +16.2 ps at SS, hold +9.7 ps at FF,
no data pin over 75 ps); detailed routing went from 12,096 violations to 0
in five passes (56 min, 19.3 GB at its peak). The fix stage printed::

    hold fix after slow: setup 25.8 ps, hold 23.6 ps
    hold fix after fast: setup 225.8 ps, hold 7.6 ps
    hold fix: 58 cells swapped, 0 hold endpoints still below 0 ps, 0 pins over 90 ps
    eco buffer: no pin over 90 ps, database unchanged

``signoff run signoff/binner.toml --record`` on it passed every check and
wrote the base's rows of runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 345 s
    PASS  ir           2 of 2 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 379 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS binner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The drop fell to 1.12% on VDD (7.85 mV, at the same clock buffer in the
channel between banks 4 and 5) and 1.07% on VSS (7.47 mV). ``make own-checks
LEVEL=binner`` passed all seven checks.

The ECO revision
----------------

``make eco`` on that base, in the same folder, took 3,207 s::

    eco: 191 cells resized (40 to another footprint), 57 repeaters, 156 hold buffers, 13 cells of the start moved, 511 nets rewired
    eco route: 19 violations
    eco: attempt 1 left violations, the held nets that they name are routed in the next
    eco route: 0 violations
    eco polish: 6 drivers swapped (1 widened), 0 nets left, 0 hold endpoints below zero, setup 28.0 ps
    eco corners: 65 corner-spacing violations on the ECO's routed nets, 114 nets to route again; 3 between other nets
    ...
    eco corners: 0 corner-spacing violations on the ECO's routed nets, 0 nets to route again; 3 between other nets

The corner rounds went 65, 19, 6, 2 and 0, so the corner patches had
nothing to patch. One net (``_02474_``, 73.3 ps) stayed above the polish
step's 72 ps target and below the revision's 75 ps.
``signoff run signoff/binner_eco.toml --record`` gave SIGNOFF PASS (28
passed) and wrote the revision's rows of runs/signoff.csv.

Release 1.3 run
---------------

``make signoff`` at commit 2589c37, which holds the figures above, in the
same clone and build folder with an empty HOME at the pinned 8 threads
(02:36 to 02:53 UTC, 1,025 s, rc=0). Every flow stage and ``make eco`` found
its inputs unchanged and kept its database, so the run is the sign-off of
the databases built above, from the folder's empty start::

    fix: inputs unchanged, 6_final.gds kept
    PASS  ir           2 of 2 items passed, 392 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    eco: inputs unchanged, 6_final.gds kept
    PASS  frozen       9 of 9 items passed, 150 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS binner_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own check eco-frozen: PASS
    signoff: both revisions signed off, own checks passed

All seven own checks passed on each revision. Each figure that
runs/signoff.csv records equals this run's report.json.

=========================================  ==================  ==================  ==================
Figure                                     release 1.0 base    1.3 ``binner``      1.3 ``binner_eco``
=========================================  ==================  ==================  ==================
Cells at synthesis                         32,840              32,433              32,433
Cells placed, without taps and fill        41,272              40,852              41,065
Setup WNS, func SS                         +27.0 ps            +29.8 ps            +27.8 ps
Hold WNS, FF                               +7.6 ps (5 ps)      +7.6 ps (5 ps)      +1.8 ps (10 ps)
Worst slew, SS                             88.1 ps             89.9 ps             73.3 ps
Static IR drop, worse rail                 1.74%               1.12%               1.12%
Power on the workload (estimate)           44.7 mW             44.5 mW             44.5 mW
Wire                                       233,689 um          232,497 um          232,394 um
Hold buffers, share of the cell area       3.87%               3.66%               3.86%
SLVT share of cells                        10.02%              9.17%               9.26%
clk spread at SS                           105.5 ps            90.0 ps             89.1 ps
Cells changed by the ECO                                                           421, 1.03%
Bench: accepted / rescanned per cycle      0.903 / 0.946       0.896 / 0.940       the same RTL
Bench: conflict cycles on the workload     22                  43                  the same RTL
Scan flops                                 4,545               4,530               4,530
=========================================  ==================  ==================  ==================

signoff's goal for the changed cells reads 1.0165%, since its formula
(signoff/binner_eco.toml) divides by the 41,417 cells of an earlier base;
against the 40,852 of this base the 421 changed cells are 1.03%. The
denominator was not changed in this release.

The workload run counts more conflict cycles (43 against 22), because a
conflict on any bank now decides the next one, so the append loses some
conflicts that it used to win on a bank whose toggle was clear. The accept
rate stays above 0.8.

After the run
-------------

In the same folder:

* ``make views views-check`` (391 s): ``views-check binner: PASS`` and
  ``views-check binner_eco: PASS``. The models' missing earliest
  clock-to-output is up to 83.2 ps before the latest at SS and 47.0 ps at
  FF (rs_valid).
* ``make eco-compare`` (231 s) wrote runs/eco_compare_1_3.rst. The base
  holds +2.6 ps at FF at 10 ps of hold uncertainty, and 138 of its data
  input pins are over 75 ps at SS; the ECO revision has none.
* ``signoff run signoff/binner.toml --only drc --seed 1`` and ``--seed 2`` on
  the base passed. With the sign-off draw they cover 120 of the die's 324
  windows (``scripts/drc_windows.py``).
* ``signoff run --release`` on both databases, with the locked limits
  compared: the base got SIGNOFF PASS (29 passed, lock
  compared) and the ECO revision SIGNOFF PASS (30 passed), each in about 21
  minutes at ``-j 4``, side by side.

CI (``.ci/run``) passed from a clean clone of commit d3f5d74 with an empty
HOME in 650 s, beside the second layout run and at a lower priority than
it.

Not run or not judged: DRC on 204 of the die's 324 windows; a single
``make signoff`` that builds every stage in one invocation (the stages were
built by ``make fix`` and ``make eco`` in the same folder, and the
``make signoff`` run found them current); the SRAM figures rest on the
kit's typical-only views and are estimates.
