The ECO revision binner_eco
===========================

The revision closes the base's signed-off routed database (variant
``base_fix``, the fourth run's block, rebuilt from a clean checkout in
runs/clean_rebuild.rst) under the next stepping's rules: 10 ps of hold
uncertainty at SS and FF in both modes, 75 ps on data nets, hold buffers at
most 10% of the cell area and at most 3% of the cells changed
("Biratnagar-BIN specification", section ECO revision). ``make eco`` writes
it as variant ``base_fix_eco``; ``signoff/binner_eco.toml`` signs it off.

What the ECO changed, and why
-----------------------------

eco/eco.tcl reads the base's database with the base sign-off run's
extraction and the revision's constraints, and judges each change by the
timer before it keeps it. Its log, on the base's database (every run so far
gave the same edits)::

    eco before slow: setup 17.0 ps, hold 14.3 ps
    eco before fast: setup 250.4 ps, hold -2.5 ps
    eco before: 223 nets over 70 ps, 48 hold endpoints under 3 ps
    eco: 186 cells resized (37 wider), 50 repeaters, 34 hold buffers, 9 cells of the start moved, 243 nets rewired

- Slew: 223 nets had a pin over 70 ps (5 ps under the limit, for the wires
  that are routed again). 171 of them were mended by their driver: a faster
  flavour of the same size where that sufficed, else a larger drive. 50 got
  a repeater (BUFx4f): the driver was a register, whose cell stays as the
  frozen tree's sink, or a port, or no stronger cell of its function brought
  the net under 70 ps (6 nets, among them net15659 on a BUFx10 with 23 loads
  and the scan-enable net net21081 on a BUFx16f).
- Hold: 48 endpoints had less than 3 ps at FF. Most are the write-data
  inputs of ``u_setup_store.u_sram_0_1`` (worst -2.5 ps on ``wd_in[27]``),
  whose clock feed hangs on the west spine while the registers that write it
  hang on the centre tap; the tree is frozen, so the delay goes on the data
  side. 15 endpoints were mended by a slower flavour or a smaller drive of
  the last stage, and 34 got a hold buffer (BUFx2 at RVT) in front of the
  pin, each at an endpoint with at least 35 ps of setup slack before it
  (10 ps of floor and about 25 ps for the buffer at SS).
- Only new and widened cells were legalised, every other cell locked; 9
  cells of the start moved in that legalisation.

Route. The 243 nets whose pins changed or moved lost their wires, and only
they were routed: every other net's wiring was held as special wiring
(eco/special.py), since a plain detailed route of the edited database spent
47 minutes in its first pass and left 3,067 violations. The first attempt
left 12 shorts between routed and held nets; the second, with those 12 held
nets routed too, left none.

After the route, eco/finish.tcl fills and connects the supplies and writes
the database before its own extraction, and eco/polish.tcl reads that
extraction and mends each net over 72 ps by a faster flavour of its driver
of the same width, or else a larger drive that a second route round wires
(eco/eco.mk). On this block::

    eco polish before: 5 nets over 72 ps, 0 hold endpoints below zero, setup 16.0 ps
    eco polish: net13666 88.8 -> 64.9 ps, place13675 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
    eco polish: eco_slew_buffer_1_net21457 79.8 -> 70.8 ps, eco_slew_buffer_121466 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
    eco polish: net16700 75.7 -> 70.4 ps, place16709 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
    eco polish: _05025_ 73.7 -> 60.9 ps, _49385_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L
    eco polish: net12996 72.3 -> 69.7 ps, place13005 BUFx3_ASAP7_75t_SL -> BUFx4_ASAP7_75t_L
    eco polish: 2 cells widened or moved, 4 nets to route again
    special: 42295 routed nets held as special wiring, 4 nets left to the router
    eco route: 0 violations
    eco polish before: 0 nets over 72 ps, 0 hold endpoints below zero, setup 16.0 ps

net13666 rose from 67.7 to 88.8 ps without being touched: its 40 um run on
M6 gained 4.6 fF of coupling from net13587, whose widened driver was routed
again beside it. The new repeater on 15 loads (79.8 ps) had been judged with
no wire, since its net is new.

The flow's own extraction in eco/finish.tcl read 8 hold endpoints below zero
at FF (-2.5 ps, on ``u_setup_input.spare[*]`` from the ``gs_data`` ports),
where the same extraction read afresh by eco/polish.tcl, and signoff's own,
read none; the cause of that difference was not found.

Runs
----

Six ECO runs were made on the base's database; the fourth, fifth and sixth
have sections of their own below, and the sixth is the revision's result:

1. In the clean rebuild at commit 0c07ddd (runs/clean_rebuild.rst): SIGNOFF
   FAIL on routing, DRC, LVS and slew, from patches dropped before the
   database was written and from slew that the route left.
2. At commit f37e41f: stopped at its polish step, whose script was edited
   while it ran; it gave no database.
3. At commit e9973b5 (``make eco`` in its own checkout, on a copy of the
   clean rebuild's base database and of the base's ``signoff --only timing``
   run on it, which gave the same extraction and figures): 2,960 s. Its
   ``signoff run signoff/binner_eco.toml --record`` gave SIGNOFF FAIL on
   electrical, routing and drc; 25 checks passed, LVS, frozen, goals and
   slack among them. The recorded figures were not kept, since the run did
   not pass.
4. At commit 68f6fb7, with box-level spacing rounds (section "Fourth run").
5. At commit 4a3ef55, with the corner rounds (section "Fifth run"): SIGNOFF
   OPEN, 6 routing and 3 DRC corner-spacing markers and the trunk's slew
   left, each in signoff/pending.
6. At commit 0a255e2, with corner patches after the rounds (section "Sixth
   run: corner patches"): routing and DRC pass, SIGNOFF OPEN on the trunk's
   slew alone.

Result of the third run
-----------------------

Signoff's figures (its own extraction; slow SS, fast FF)::

    cells_added 84, cells_resized 189, cells_moved 11, cells_removed 0, nets_rerouted 254
    eco_changed_pct 0.686 (goal at most 3)

=====  ======  ===================  =====================  ===================  ========================
Mode   Corner  Setup WNS base (ps)  Setup WNS binner_eco   Hold WNS base (ps),  Hold WNS binner_eco (ps),
                                    (ps)                   5 ps uncertainty     10 ps uncertainty
=====  ======  ===================  =====================  ===================  ========================
func   SS      +17.0                +16.0                  +20.4                +15.4
func   TT      +176.1               +176.3                 +12.8                +7.2
func   FF      +250.1               +250.1                 +2.5                 +2.9
shift  SS      +719.3               +718.7                 +20.4                +15.4
shift  TT      +807.7               +807.4                 +12.8                +7.2
shift  FF      +856.3               +856.1                 +2.5                 +2.9
=====  ======  ===================  =====================  ===================  ========================

``make eco-compare`` on both databases (the base's from the clean rebuild,
the revision's from the third run), each with its own sign-off run's
extraction and constraints, wrote runs/eco_compare.rst: setup, hold at 10 ps,
worst data input slew, data input pins over 75 ps, the timer's count of all
pins over 75 ps and the hold-buffer share, for each mode and corner. The
revision takes the worst data input slew from 90.0 to 70.9 ps at SS and
from 81.2 to 64.9 ps at FF, the data input pins over 75 ps from 147 to 0 at
SS and from 7 to 0 at FF, and the hold buffers from 3.93% to 3.97% of the
cell area.

At 10 ps the base held -2.5 ps at FF with 5 endpoints below zero in each
mode (``make eco-headroom``, runs/signoff_fourth_pass.rst); the revision
holds +2.9 ps. No data pin is over 75 ps in signoff's slew check of the
revision (the base had 147 data input pins over it at SS and 7 at FF, 202 and 8 pins in all); the five pins over it are
the frozen trunk's buffer inputs (below). 84 + 189 + 11 = 284 changed
cells, 0.69% of the base's 41,417 cells without macros, taps, fill and decap
(the 3% allows 1,242).

``make own-checks LEVEL=binner_eco`` on the third run's database passed
every check: scan shift through every chain of its netlist, the four-state
reset check, the clock report at 10 ps (SRAM input hold +61.6 ps at SS and
+3.6 ps at FF; the latest macro 15.6 ps before the register mean at FF),
hold buffers 3.97% of the cell area (2,966 cells, 216.2 um2; limit 10%),
SLVT share, the floorplan check and the frozen macros and supply wiring.

What stays open (signoff/pending):

- electrical: clock_spine_west/A 86.6 ps, clock_tap_4/A 83.6, clock_tap_3/A
  79.3, clock_spine_east/A 77.4, clock_tap_2/A 75.5 at SS, the base's trunk,
  which the revision freezes. The revision's constraints limit only data
  paths to 75 ps (``set_max_transition 75 -data_path``), but with propagated
  clocks the timer applies that limit to the trunk buffers' inputs as well;
  a ``-clock_path`` limit of 100 ps did not change that (an OpenROAD
  run on this database, not committed). It is now a ``tool:`` row
  (section "Slew on the frozen trunk").
- routing and drc: 33 corner-spacing markers (17 on M2, 16 on M3) and 17
  corner-to-corner spacing markers of the deck (M2.S.6, M3.S.6), between
  nets that the ECO's router routed and held nets: the router keeps routed
  nets off the held special wiring but not to its corner spacing, and it
  reported no violation.

The layout picture runs/eco_route.png is now the fifth run's.

Slew on the frozen trunk
------------------------

The revision's constraints set 75 ps on data paths only
(``set_max_transition 75 -data_path [all_clocks]``), and the base's 100 ps
stays on the design. signoff's timer, OpenSTA in OpenROAD, applies a
``-clock_path`` limit only to an ideal clock, and with propagated clocks it
holds the clock network's pins to the ``-data_path`` limit. An OpenROAD
run on the base's signed-off database, with its sign-off extraction at
SS and the base's constraints, showed it (not committed): a
``-clock_path`` limit of 30 ps flagged no pin at all, and a ``-data_path``
limit of 30 ps flagged the trunk buffers' inputs (clock_spine_west/A
86.6 ps and the four below) and 20 register clock pins among 63,947 pins.
No form of the constraint gives the trunk the 100 ps that the frozen tree
keeps and the data nets 75 ps, so the item stands in signoff/pending as a
``tool:`` row, and ``make data-slew`` (scripts/data_slew.py) stands in for
the data nets: it reads ``make eco-headroom`` of the revision, counts the
input pins of the data nets (signal nets, not clock nets) over 75 ps in
both modes at SS and FF, and fails on any, or on a missing figure;
``make data-slew-bad`` shows it failing on the base's own figures (147 data
input pins over 75 ps at SS). On the third run's database it passed: no
data input pin over 75 ps, the worst 70.9 ps at SS and 64.9 ps at FF.

Fourth run
----------

At commit 68f6fb7, ``make eco`` with the corner-spacing rounds
(eco/spacing.py), in its own checkout on the same base: 4,796 s. The edits,
the first two route rounds and the polish gave the third run's lines. Then::

    spacing: 145 close pairs, 223 nets to route again
    eco route: 0 violations
    eco polish: 0 drivers swapped (0 widened), 0 nets left, 0 hold endpoints below zero, setup 19.5 ps
    spacing: 227 close pairs, 310 nets to route again
    eco route: 0 violations
    eco polish: _02472_ at 78.4 ps is left, its driver keeps its cell

So the own check's count of close pairs rose from 145 to 227 over the two
rounds, instead of falling: each round puts more nets under the router,
whose new wires meet other held wiring. The second round also left a data
net driven by a register (``_02472_``, 78.4 ps), which the ECO does not
resize. Its ``signoff run signoff/binner_eco.toml`` (without --record)
confirmed it: 85 corner-spacing markers (28 on M2, 57 on M3) against the
third run's 33, 46 corner-to-corner markers of the deck (16 M2.S.6, 30
M3.S.6) against 17, and 8 pins over 75 ps at SS against 5; 25 checks
passed. The spacing rounds do not converge as written; they were set to none and
then replaced by the corner rounds of the fifth run, the revision's best
result (below).

Corner spacing: the corner rounds
---------------------------------

The router holds its nets off the held special wiring but does not hold them
to its corner spacing: its checker does not measure corner spacing against
special wiring. ``drt::check_drc`` on the third run's routed scratch database (held
nets special) found no marker in a window where the same check on its
released database (every net regular) found five. Three ways to let the
router see the held corners were tried on copies of the third run's
databases (none committed as a stage):

1. Held nets within 1 um of a routed net's pins kept as regular wiring
   without route guides, so that the router could not rip them up (21,448
   of them): its first pass took 22 minutes and left 2,367 violations,
   shorts and spacing among them, since a net without guides is rerouted
   badly once it is touched; stopped.
2. An obstruction over each of the 31 violations that the checker named,
   with only the routed net of each routed again: the obstructions met the
   routed nets' own pin access (shorts and end-of-line keep-out with an
   obstruction), and three route attempts left 5 to 6 violations; stopped.
3. The same held nets as in 1 within 0.5 um of the 58 nets of a corner
   round, kept regular with global route's guides (10,905 of them): 620
   violations at 30% of the first pass; stopped.

What stands is eco/corners.tcl: after the polish, the router's checker runs
on the whole released database, where every net is regular wiring again, on
a 1.87 um grid (about a minute at 8 threads); each corner-spacing violation
that names a net the ECO's router routed sends both of its nets to the next
route round, so that the router sees the two together, and the round's
finish and polish follow, up to ``ECO_CORNER_ROUNDS`` (8) rounds, with one
check after the last. In the fifth run the checker's count on the ECO's
routed nets went, check by check::

    33 19 11 11 13 11 13 14 6

(63, 34, 17, 19, 22, 18, 21 and 23 nets routed again in rounds 1 to 8).
Most violations of a round are new pairs between a net routed again and
another held net, not the old pair: after the third round the rounds
trade violations rather than remove them, and a further attempt needs a
different way for the router to see held corners. The checker also names
3 violations between nets that the ECO did not route, on the base's
wiring, which the base's own sign-off passed; they are counted, not routed
again. Each round took about 7 minutes at 8 threads.

Fifth run
---------

At commit 4a3ef55, ``make -o fix eco`` in its own checkout on a copy of the
clean rebuild's base database and of the base's ``signoff --only timing``
run on it (as the third run): 6,312 s at 8 threads. The edits, the first
route round (two attempts), the polish and its widening round gave the
third run's lines; the eight corner rounds followed (section "Corner
spacing: the corner rounds"), each with its finish and polish, which swapped
one driver in round 5 and left no net over 72 ps and no hold endpoint below
zero, with setup 16.7 ps at the flow's own extraction.

Its ``signoff run signoff/binner_eco.toml`` (604 s): 25 checks passed, LVS,
frozen, goals and slack among them; electrical, routing and drc are open
(signoff/pending), and record failed for want of a row, since no run of
the revision had recorded one. Signoff's figures::

    cells_added 84, cells_resized 190, cells_moved 11, cells_removed 0, nets_rerouted 362
    eco_changed_pct 0.688 (goal at most 3)
    setup +16.7 ps SS func, hold +2.9 ps FF at 10 ps, both modes
    routing: 6 corner-spacing markers, all on M3 (33 in the third run)
    drc: 3 M3.S.6 markers on the 65 windows drawn (17 in the third run)
    electrical: the same 5 trunk pins over 75 ps at SS (the tool: row)

84 + 190 + 11 = 285 changed cells, 0.69% of the base's 41,417 cells
without macros, taps, fill and decap. The corner rounds moved no cell; the
one more resized cell is round 5's flavour swap. The layout of this run's
database is runs/eco_route.png.

``make own-checks LEVEL=binner_eco`` on its database passed every check
(1,535 s, most of it the floorplan check's own placement run): scan shift
through all 4,545 flops of the 8 chains of its netlist, the four-state reset
check, the clock report at 10 ps (SRAM input hold +61.6 ps at SS and
+3.4 ps at FF; the latest macro 15.8 ps before the register mean at FF),
hold buffers 3.97% of the cell area (2,966 cells, 216.2 um2; limit 10%),
SLVT 10.29% of cells (limit 32%), the floorplan check, the frozen macros and
supply wiring, and ``make data-slew``: no data input pin over 75 ps, the
worst 70.8 ps at SS and 64.7 ps at FF. ``make eco-compare`` on the same two
databases wrote runs/eco_compare.rst. A second ``signoff run
signoff/binner_eco.toml --record`` (759 s) gave the same items, SIGNOFF
OPEN (all that failed stands in signoff/pending), and wrote the revision's
rows in runs/signoff.csv; the revision is not signed off.

Sixth run: corner patches
-------------------------

Each of the fifth run's six markers is a pair of wire ends on adjacent M3
tracks, one end of a net that the ECO routed and one of a held net, whose
convex corners stand 18 nm apart across the tracks and 0 to 8 nm apart along
them, under the 20 nm of the corner rule. At least four of the six routed
ends are patches that the router added beyond a via's enclosure, 2 to 28 nm
long (the DEF's RECTs of ``net15322``, ``_20938_`` twice and ``net13472``).
The router sees no convex corner of held special wiring, so its ends land
there unchecked.

``eco/corner_patch.py`` therefore carries the routed net's end along its
track past the held net's end, so that the two ends overlap by
``ECO_PATCH_OVERLAP`` (10 nm) and face each other as parallel edges at the
18 nm track spacing. The patch is a RECT on the routed net's wire, as the
router writes its own. Each pass checks the whole die again (the checker of
eco/corners.tcl) and keeps a patch only where its marker is gone and no new
violation lies within 0.1 um; a rejected patch would be tried on the other
net, then left out. The patch was first tried on a copy of the fifth run's
database, where signoff's routing and drc then failed only for the two
pending rows that had nothing left under them, and lvs passed.

At commit 0a255e2, ``make -o fix eco`` in its own checkout on a copy of the
base's database and sign-off run: 8,943 s at 8 threads, slower than the
fifth run's 6,312 s because it shared the machine with CI and sign-off
runs. Every line up to the last corner round equals the fifth run's (33, 19,
11, 11, 13, 11, 13, 14 and 6 markers), and then::

    corner patch: M3 238.8420 68.2430 238.8600 68.2460 routed net15322 M3 (238824, 68233, 238842, 68251)
    ...
    corner patch: 6 of 6 corners patched
    eco corners: 0 corner-spacing violations on the ECO's routed nets, 0 nets to route again; 3 between other nets
    corner judge: 6 patches kept

The checker's other 64 markers on its 1.87 um grid (3 corner spacing, 42
end-of-line keep-out, 5 end-of-line spacing, 10 metal spacing, 4 minimum
width) name no net that the ECO routed and are the same before and after
the patches; signoff's routing check, which judges the layout on the
router's own grid, found none of them.

``signoff run signoff/binner_eco.toml --record`` (1,406 s, beside the
``--release`` run): SIGNOFF OPEN, 27 checks passed, electrical open::

    PASS  routing      5 of 5 items passed, 843 s
    PASS  drc          3 of 3 items passed, 1389 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    OPEN  electrical   7 of 13 items passed, 245 s
    SIGNOFF OPEN binner_eco (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures equal the fifth run's to the csv's rounding: 285 changed cells
(84 added, 190 resized, 11 moved, 0.688%), 362 nets rerouted, setup
+16.7 ps at SS, hold +2.9 ps at FF at 10 ps, 236,859 um of wire, IR drop
1.83% (12.8 mV) and 44.9 mW; runs/signoff.csv is unchanged. The layout picture runs/eco_route.png of this run
is byte-for-byte the fifth run's at its resolution.

``make own-checks LEVEL=binner_eco`` on this database: scan-shift,
four-state, clock-report, hold-buffers and vt-share passed, with the fifth
run's figures. check-floorplan, eco-frozen and data-slew had not finished
when the machine that ran them stopped, and their logs were lost with it;
the figures for data nets were then the fifth run's.

The clean run from a fresh checkout at commit 77f7f7c (runs/release.rst)
made this revision again: the same corner rounds and six kept patches, the
same sign-off items (SIGNOFF OPEN on electrical alone, 28 passed, record
30 of 30) and all eight own checks passed, ``make data-slew`` with no data
input pin over 75 ps (worst 70.8 ps at SS, 64.7 ps at FF) and ``make
eco-frozen`` with the 22 macros and the supply wiring below M8 unchanged.


Made again on a new base
------------------------

The base was rebuilt from global route at commit 2f44d4e (a routing reserve,
runs/grt_overflow.rst). The ECO made on it in that commit's clean run failed
signoff on one open net, left by the polish step's swap of a repeater to a
cell with other pin shapes; commit 5a242f1 mends the step, and the revision
made there is the one that ships. Both are recorded in runs/release.rst.

A trunk within the revision's slew
----------------------------------

Commit c714b61 rebuilt the base's clock trunk with a branch repeater before
each spine (runs/clock_tree.rst), so that every trunk input lies under 75
ps at every corner (59.2 ps at SS). signoff's timer, which holds clock pins
to the revision's data-path limit, then has nothing to flag on the trunk:
the ``tool:`` row on electrical and the own ``make data-slew`` that stood in
for it were removed in that commit. On the new base the ECO's first route
round ended its three attempts on one violation against a VSS strap that
named no held net, so the step failed (clean run at commit c714b61);
commits 06aeca0 and 1a120cd follow such an attempt with one of up to 30
passes and allow six attempts. At commit 1a120cd the revision then failed
hold at FF by 0.57 ps on two endpoints, since the route took up to 3.6 ps of
the 3 ps hold target, and one scan-enable pin reached 77.1 ps in shift mode;
commit 4ed7607 repairs hold to 6 ps before the route, and the revision made
there passed signoff. All of this is recorded in runs/release.rst.
