Clock tree and global route
===========================

The netlist of commit b75787d went through ``make cts`` and global routing
with the clock-tree settings of the flow (``flow/backend.mk``): a BUFx12 tree
with the clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), the
SRAM clock pins held out of the tree and tapped back afterwards, timing
repair after the tree in both corners with a hold margin of 10 ps.

Tree options
------------

Trial trees on the trial netlist, built in scratch sessions with the SRAM
clock pins held out and timed with placement parasitics, before any repair:

=====  =========================================================  ====================  =========  ==========
Trial  Options beside sink clustering and clock-net repair        clk latency, slow     Hold WNS   Setup WNS
=====  =========================================================  ====================  =========  ==========
A      BUFx12 only                                                287 to 458 ps         -104.8     -125.7
E      A without sink clustering                                  265 to 400 ps         -65.7      -164.9
H      A with the platform's clock wire RC (51 ohm/um)            299 to 558 ps         -201.7     -184.5
K      A and no insertion delay                                   192 to 484 ps         -221.8     -279.7
=====  =========================================================  ====================  =========  ==========

The spread comes from the 60 clock gates: the builder treats their clock pins
as macro sinks and pads them with delay buffers, so the gated groups land
between 333 and 458 ps while the free registers sit at 383 to 420 ps. A was
kept as the best on setup. A trunk of its own along the strip, as the plan
describes, was not built, and the spread is left to the repair after the
tree.

SRAM clocks
-----------

Each SRAM's clock pin gets its own buffer, fed first from its leaf stage and
then moved one stage up the tree per round until it leads its registers by
30 ps at the fast corner (``MACRO_CLOCK_LEAD``). The lead covers 50 ps of
SRAM hold and 10 ps of uncertainty (the ECO revision's) against about 30 ps
of clock-to-output of the fastest bank-port flop. A first attempt fed many
macros from one level-1 net spread over 170 um and missed hold by 345.8 ps at
the fast corner; one buffer per macro cured it.

A second finding: the post-tree hook first read the constraints, and with
them the port budgets' reference register nearest the mean clock arrival,
before the SRAM taps loaded the trunk. The taps moved the arrivals, so the
repair worked against a reference that sign-off would not pick (hold
+9.2 ps in the flow against -31.6 ps in a fresh session). The hook now reads
the constraints after the taps.

Results on the netlist of commit b75787d
----------------------------------------

===========================================  ==============  ==============  ==============
Figure                                       Placed          After the tree  Global route
===========================================  ==============  ==============  ==============
Setup WNS, slow (ps)                         +36.6 (ideal)   -1.0            -16.0
Setup TNS, slow (ps)                         0               -3.1            -60.6
Setup WNS, fast (ps)                                         +240.8
Hold WNS, slow / fast (ps)                   -13.0 (ideal)   +3.2 / +4.9     +6.6 (worst)
Overflow                                                                     0
Standard cells, taps included                41,636          46,584          47,407
Cell area, no taps (um2)                     4,810           5,290
Utilisation, cells and macros                54%             55%             55.7%
Hold buffers (by name)                       0               4,100, 5.65%
SLVT cells                                                   10.09%
===========================================  ==============  ==============  ==============

Clock report (``make clock-report`` on ``4_cts.odb``)::

    corner  clk insertion min/mean/max  spread  SRAM clock min/mean/max  SRAM lead  SRAM in setup  SRAM in hold at 10 ps
    slow    317.1 / 383.0 / 494.4 ps    177.3   217.8 / 258.7 / 319.9    63.1 ps    +40.4 ps       +115.8 ps
    fast    179.1 / 221.8 / 291.5 ps    112.4   125.7 / 154.6 / 194.4    27.5 ps    +427.0 ps      +32.4 ps

hclk's insertion is 77.9 ps (slow) and 44.5 ps (fast). Global route found no
overflow on M2 to M7 (M2 25.8%, M3 17.0%, M4 17.4%, M6 16.2% used) and its
repair added 51 buffers for 27 slew misses and 422 hold buffers. With no
overflow and WNS within -30 ps, detailed routing was started.

Unchecked here: the clock-tree spread of 177 ps at the slow corner is above
what sign-off allows at the port registers unless the port budgets' reference
registers lie near the mean, and the trunk of the plan was not built.

Detailed routing
----------------

Detailed routing of the global-route database was started with 8 threads
(``make final``). Its first pass ended with 11,064 violations after about
24 minutes, and the first repair pass brought them to 1,279 after about 40
more minutes::

    [INFO DRT-0199]   Number of violations = 11064.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1279.

Routing then finished with no marker from the router and no antenna
violation, and the GDS was streamed (``make final``, 111.5 minutes in all on
a shared machine).

.. image:: route.png
   :width: 100%

==================================  ================================
Figure (flow's final report)        Routed
==================================  ================================
Setup WNS / TNS, worst corner       -1.6 / -1.6 ps
Hold WNS                            +0.2 ps
Cells, no taps or fill              41,981
Cell area                           5,346.6 um2
Utilisation, cells and macros       55.7%
Hold buffers                        6.37% of cell area
SLVT cells                          10.31%
clk insertion, slow                 199.8 / 242.8 / 284.0 ps (spread 84.2)
SRAM input hold at 10 ps, fast      +15.4 ps
==================================  ================================

These figures are not sign-off's. A fresh session that extracts the routed
database and reads the constraints again shows hold at -38.9 ps (slow) and
-24.8 ps (fast), worst on port paths (scan_in[5] into an output-queue flop)
and -10.4 ps on u_region_test_8.tile_range, because the extracted clock is
about 140 ps shorter than the estimate that the tree was built with. This
database also predates commit cddd59b, so its SRAM clock buffers still share
their nets' names and sign-off cannot read its netlist; ``make final`` rebuilds
from the clock tree. KLayout DRC and LVS were not run, and no sign-off run
was made on it.

The fresh-session figures above did not repeat. The same route, rebuilt with
the new buffer names and judged by ``signoff`` with its own extraction, has
hold at +9.5 ps (func, SS) and +4.5 ps (func, FF), and a mean clk insertion
of 360.5 ps at the slow corner, close to the estimate
(runs/signoff_first_pass.rst).

Trunk along the strip
---------------------

The plan's trunk was built at commit f62af22 (flow/clock_trunk.tcl,
flow/clock_balance.tcl), on the same netlist and placed database as the
signed-off block of runs/signoff_second_pass.rst. Trials came first on a
scratch copy of the placed database, timed with placement parasitics right
after the tree builder, before any SRAM feed, leaf split or repair:

=====  ====================================================  ======================  ========
Trial  Structure                                             clk insertion, slow     Spread
=====  ====================================================  ======================  ========
T1     trunk and taps only, gates where placement left them  236.7 / 435.7 / 540.3   303.6
T2     T1 with each gate copied for each channel (8 or more  253.5 / 358.1 / 479.3   225.8
       registers a copy)
=====  ====================================================  ======================  ========

T1 showed the cause of the old spread: 43 of the 60 clock gates stood nearest
one channel, 43 um east of the centre, and their registers lay up to 190 um
along the strip (a region test's 18 first-stage registers spread over 46 to 233 um),
so each gated tree crossed half the strip. With copies (T2), each subtree
was tight (most within 5 ps), but the subtrees' means lay between 255 and
466 ps: a gate adds its delay, the tree builder balances no subtree against
another, and the centre tap arrived 57 ps before the others. The flow now
copies gates down to groups of four registers and puts buffers in front of
the early subtree roots.

Figures of ``make cts`` and ``make grt`` in variant ``base`` (a run of the
stage in a scratch variant gave the same figures), against the builder's tree
of the signed-off block, built on the same placed database (its archived
databases, read by the same scripts):

===========================================  ==================  ==================
Figure                                       Builder's tree      Trunk
===========================================  ==================  ==================
clk insertion, slow (ps)                     329.6 / 381.9 /     411.7 / 426.5 /
                                             492.5               510.8
clk spread, slow / fast (ps)                 162.9 / 94.3        99.1 / 69.4
SRAM clock lead, slow / fast (latest, ps)    62.7 / 35.0         66.9 / 35.7
SRAM input hold at 10 ps, fast (ps)          +15.2               +4.4
Clock-gate copies                            --                  74 (134 gates)
Balancing buffers                            --                  438
Hold buffers after the tree                  3,320, 4.56%        2,588, 3.51%
Setup WNS after the tree, slow (ps)          +19.5               +18.3
Setup WNS at global route, slow (ps)         +19.3               +21.6
Overflow at global route                     0                   0
Slew misses repaired at global route         122 (214 buffers)   194 (378 buffers)
===========================================  ==================  ==================

The balancing stopped after its four rounds with 49 roots still more than
15 ps early, since each round's buffers also load the nets above them and
the latest root moved from 407.1 to 429.9 ps. The slew repair at global route
added 378 buffers against 214 on the builder's tree. 70 buffers of the
repairs (named wire* and load_slew*) drive a clock gate's enable or test
enable directly, nets that now reach copies along the strip; where the rest
of the new buffers stand was not traced. With no overflow and setup met at global
route, detailed routing was started.

The routed trunk
~~~~~~~~~~~~~~~~

Detailed routing took 2 h 20 min on 8 threads and ended with no violation
(11,632 after the first pass). ``make fix`` at first closed no hold miss:
12 endpoints at FF, all on the inputs of ``u_setup_store.u_sram_0_1``, missed
by up to 6.3 ps, since that SRAM's feed hangs on the west spine while the
registers that write it hang on the centre tap, which the routed wires made
earlier. The fix stage was extended (flow/hold_fix.tcl): where no buffer is
left to slow, an SRAM's own clock buffers take a faster flavour and then the
launching register a slower one, and the driver of a pin over 90 ps of slew
takes a faster flavour. ``signoff run signoff/binner.toml --only timing`` on
the result:

==============================  ==============================================
Item                            Trunk, routed and fixed
==============================  ==============================================
Setup WNS, func SS / TT / FF    +16.2 / +172.7 / +246.3 ps
Hold WNS, SS / TT / FF          +20.3 / +13.0 / +4.9 ps (both modes)
clk latency, SS                 389.0 ps mean (signoff's figure)
clock skew                      134.5 ps (signoff's figure)
port skew, clk                  26.5 ps SS, 24.4 TT, 23.0 FF (limit 50)
clock-pin slew, TT              44.6 ps (limit 60)
slew                            FAIL: wire21090/A 104.8 ps and
                                u_setup_input.u_broadcast_gate.u_icg_4/SE
                                104.1 ps at SS (limit 100)
==============================  ==============================================

The two slow pins lie on one net of scan_en, driven by a BUFx16f 89 um east
of its four loads, two of them clock-gate copies. The driver was already
taken to SLVT, where the flow's own timing still read 103.1 ps; a stronger
cell or a buffer nearer the loads needs routing again. The flow therefore
went back to the builder's tree (commit 2f76411 reverts f62af22), whose block
passed sign-off; the trunk's databases were kept out of the build's variant
``base`` and no full sign-off run was made on them. Buffering such a net on
the routed database needs an ECO stage with incremental routing, which the
project does not have yet.

A repeater on the routed trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix stage got a second step (flow/eco_buffer.tcl): for each net with a
pin still over 90 ps after the swaps, a buffer goes halfway between the
driver and the centroid of the slow pins and takes the loads nearer that
centroid; only the new buffer is legalised, the split net and the new one
lose their wires, and global and detailed routing run incrementally. On the
trunk's swapped database it found the same net (102.5 and 103.1 ps in the
flow's extraction), put a BUFx4f (LVT) at (177.44, 65.34) um for all four
loads, and global routing rebuilt the two nets. Detailed routing did not
come through:

============================  ==============================================
Run                           Detailed routing after the buffer
============================  ==============================================
first, scratch variant        pass 0: 928 markers, pass 1: 916 when stopped
                              by hand, about 30 minutes a pass
second, ``make fix`` with     pass 0: 928, pass 1: 907, then DRT-1231 (no
three passes                  access point) on the SE pins of
                              ``u_setup_input.broadcast_tag[8]`` and
                              ``u_rescan_engine.current_onehot[8]``, nets
                              that the buffer did not touch; ``make fix``
                              failed after 2 h 1 min
============================  ==============================================

The second run was meant to retry after such an error, with the named pins'
nets unrouted, but the router's error carries only its number, so the retry
never started; the stage now reads the pins from the router's output, which
it keeps (Tcl ``tee``), and stops after pass 1. That version (commit
05e786c) was run on the same swapped database in a scratch variant: passes 0
and 1 ended with 928 and 907 markers and no stop at a pin, and the stage
failed as it should, on two shorts on M3 between the new buffer's output net
and two other nets, at (161.50, 66.49) and (133.99, 62.30) um. The other
905 markers were metal spacing. So the repeater's net needs a clean route
before the trunk can be signed off: the router's passes did not clear the
shorts, and what causes them was not examined.

The markers do not come from the buffer. The router's own check
(``drt::check_drc``, in eight slices of the die, since the whole die ran out
of memory) on the trunk's routed database before any change, whose full
route had ended with no marker, gave 591: 404 end-of-line keep-out, 107 metal
spacing, 36 end-of-line spacing, 32 corner spacing and 12 minimum width,
365 on M2 and 182 on M3, most at three heights (y = 3.96, 67.84 and
75.78 um). It therefore marks the wiring as read back from the database, and
no pass clears those marks. The stage fails only on a marker of a net that
it rebuilt and counts the rest. Whether sign-off's DRC sees anything at
these places was not checked.

The stage runs in ``make fix`` and leaves a block with no pin over 90 ps
unchanged, as on the signed-off block.

The trunk with a slew step at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow net was already slow before detailed routing. Read afresh from the
trunk's global-route database (commit f62af22), with parasitics from its
global routes, three nets had data pins over 75 ps, the aim of the flow's
slew repair: the scan-enable net at 80.8 and 81.4 ps, a net into
``_46325_/C`` at 81.6 ps and a two-load net at 77.8 ps. Global route's slew
repair runs before its timing repair and the incremental routes that follow
each repair; which of these moved the nets above its aim was not traced.
Routed, the scan-enable net read 103.1 ps in the
flow's extraction, about a quarter more than its global-route figure. The
same check on the signed-off block's global-route database (builder's tree)
finds two nets over 75 ps, the worst at 91.9 ps (``place13595/A``), and that
block's worst routed slew was 89.6 ps, so the ratio from global route to
extraction differs from net to net.

Global route therefore ends with a slew step (flow/grt_slew.tcl): each net
with a data pin over 75 ps gets a repeater (BUFx4f, LVT) halfway between its
driver and its slow pins, the new nets are globally routed incrementally,
and a check reads the written database afresh and fails the stage on any
data pin over 75 ps (flow/grt_slew_check.tcl). On the trunk's first
global-route database the check fails, listing the five pins of the three
nets (``make``'s exit status 2). Trials on the way, each a run of the global-route
stage on the trunk's clock-tree database in a scratch variant:

========================================  ==========================================
Trial at the end of global route          Result
========================================  ==========================================
repeaters, incremental route              the router stops on congestion (GRT-0116)
repeaters, the whole block routed again   no overflow, but the other nets' routes
                                          change: 43 nets over 75 ps (up to
                                          111.2 ps), hold at FF -1.7 ps (was +9.3)
repeaters first, then the stage's own     GRT-0116
placement and incremental route
the stage's own ``repair_design`` again   GRT-0116 after 5 buffers on 4 nets
(75 ps), then its incremental route
an incremental route changing no net      no congestion (trunk and builder's tree)
one increment for each repeater           GRT-0116 on the first, a two-load net
========================================  ==========================================

So any net changed after the stage's last increment made the router stop,
also with the tool's own repair, while an increment that changed nothing
found no congestion; splitting a net adds no crossing. The stop is taken for
the router's own accounting of the resources that a rerouted net releases,
which OpenROAD's pull request "Grt: Fix the resources updates post-DRT"
names as wrong, and the slew step routes its nets with ``-allow_congestion``
and reports the router's warning (GRT-0115). The size of that overflow is
not reported by the router and was not measured: an incremental route in a
fresh session never reported congestion, even with 90% of every layer's
resources taken away, so it cannot serve as a check. Detailed routing
decides; its result follows below. The insertion also showed that
``insert_buffer`` crashes in a session whose placer is not set up, and that
with a single load its new cell's arcs are left out of that session's timing
graph; the repeater code now sets up the placer first, and the slews are
judged by the fresh check.

``make grt`` at commit 5385c5b (10 min 51 s on 8 threads, then the check):
the same five pins, repeaters at (252.94, 52.38), (198.99, 17.82) and
(177.44, 65.34) um, the router's warning after the increment, and in the
check no data pin over 75 ps (worst 75.0 ps), setup +21.5 ps at SS and
+254.3 ps at FF, hold +15.1 ps at SS and +9.3 ps at FF (global-route
parasitics). Detailed routing was started on this database.

``make route`` then took 2 h 56 min on 8 threads (the first hour beside
other runs) and ended with no violation: 11,643 after the first pass, then
1,471, 897, 29, 2, 2 and 0, close to the first trunk route's 11,632, 1,506,
946, 27, 1, 1 and 0. So the router's warning at global route left nothing
that detailed routing could not clear.

``make final``, ``make fix`` (55 flavour swaps, no repeater) and a full
``signoff`` run followed on this route: SIGNOFF PASS, with setup +17.0 ps
and hold +2.5 ps (FF), the worst data slew 90.0 ps and the clk registers'
extracted spread 143.1 ps at SS against 163.8 ps on the builder's tree
(runs/signoff_fourth_pass.rst). The flow now builds the trunk.

Branch repeaters for the ECO revision's slew
--------------------------------------------

The ECO revision keeps the clock tree and holds every pin to 75 ps, which
signoff's timer also applies to the trunk (runs/eco.rst). With the root
driving the three spines alone, over up to 102 um of wire, the clean run at
commit 2f44d4e read 90.9 ps at clock_spine_west/A and 78.7 ps at
clock_spine_east/A at SS after extraction, and earlier runs up to 83.6 ps at
clock_tap_4/A, the west spine's farthest tap (62 um away, the spine then
standing at the mean of all its side's channels).

Commit c714b61 puts a branch repeater between the root and each spine, in
the channel nearest the midpoint, and places each spine in the channel
nearest the middle of its remaining taps (flow/clock_trunk.tcl). On the same
placed database the clock-tree stage put the west spine at x 100.0 um (taps
from 48.2 to 134.3 um) with its repeater at 134.3 um, and the east spine at
279.7 um (taps from 219.5 to 331.5 um) with its repeater at 219.5 um. Trunk
input slews at SS with the estimates of global route (the database of the
stage, the same libraries and constraints, before and after the change):

===============================  ================  ================
Trunk input                      before (2f44d4e)  after (c714b61)
===============================  ================  ================
spine inputs, root net           75.9 ps (east)    --
branch repeater inputs, root     --                53.1 ps (west)
spine inputs, branch nets        --                29.2 ps (east)
west spine's taps                70.6 ps (tap_4)   41.5 ps (tap_1)
east spine's taps                64.7 ps (tap_10)  63.2 ps (tap_10)
===============================  ================  ================

The extraction read the old root net 21% over this estimate at the west
spine (90.9 against 75.2 ps) and the east spine's taps 20% under it (52.1
against 64.7 ps). The clock-tree stage's balancing ended with the latest
subtree mean at 428.6 ps (was 429.9) and 435 balancing buffers (was 438),
global route with no overflow marker, setup +20.1 ps at SS and hold +9.9 ps
at FF (was +20.5 and +7.5).

In the clean run at commit c714b61 (runs/release.rst), on the base's
sign-off parasitics, the worst trunk input is clock_branch_west/A at 59.2 ps
at SS, 52.0 at TT and 49.1 at FF; the worst spine tap is clock_tap_1/A at
48.7 ps at SS (read with the sign-off run's libraries, SPEF and functional
constraints in a session of OpenROAD's timer, one corner a session). The
clk registers' extracted spread fell from 122.2 to 105.5 ps at SS and from
86.8 to 69.7 ps at FF.
