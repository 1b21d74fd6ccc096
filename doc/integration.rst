Biratnagar-BIN integration notes
================================

Biratnagar-BIN is delivered as one flat hard block, ``binner``, built on the
ASAP7 kit. It is a strip with an aspect ratio of 4.5:1 that holds 22 SRAM
macros in one row on its centre line and 41,272 standard cells without taps
and fill (clean run at commit c714b61, runs/release.rst). Geometry setup lies on
its north long edge and the rasterizer on its south long edge. AHB-Lite and
scan come in on the east short edge. The core clock clk runs at 1.0 GHz and
the AHB clock hclk at 500 MHz.

The ports, formats and registers are specified in "Biratnagar-BIN
interface". These notes give what the chip must provide and what it can rely
on.

Revisions
---------

Two revisions of the block ship. They have the same outline, pins, pin order,
clock tree and supply straps, and a parent built around one takes the other
without a change to its floorplan or grid.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Revision
     - Rules
     - State
     - Stepping
   * - ``binner``, the base
     - 5 ps of hold uncertainty, 100 ps of slew, hold buffers at most 8% of
       the cell area
     - SIGNOFF PASS in the release run (``make signoff`` from a fresh
       checkout of commit 2ed885d, release 1.0, runs/release.rst); earlier
       the clean runs at commits c714b61, 77f7f7c and 2f44d4e and the
       fourth run
     - The first stepping
   * - ``binner_eco``
     - The next stepping's rules (section `ECO revision`_)
     - SIGNOFF PASS in the release run at commit 2ed885d (release 1.0,
       runs/release.rst); earlier made at commit 4ed7607 on the base of
       the clean run at commit c714b61, in an incremental run
     - The next stepping, whose sign-off rules these are, once it is signed
       off

The release run repeated the base of the clean run at commit c714b61 and
the ECO revision of commit 4ed7607 figure for figure (runs/release.rst,
section "Release run: ``make signoff`` at commit 2ed885d"), so the figures
below that name those runs hold for release 1.0 as well.

Only SIGNOFF PASS from ``signoff`` counts as signed off. The base cannot be
signed off under the next stepping's rules, because it misses hold at 10 ps
of uncertainty at FF and has data input pins over 75 ps at SS (runs/eco_compare.rst,
on the fourth run's database).

Outline and pins
----------------

The outline was computed from synthesis and fixed at RTL freeze, as derived
in "Biratnagar-BIN specification", section Floorplan. The core is 351.702 x
78.300 um (runs/place_timing_fix.rst), with a margin of 1.08 um on each side,
which gives a die of 353.862 x 80.460 um (28,471.7 um2 in the fourth run,
runs/signoff.csv).

Signal pins are in M5 on the north and south edges and in M4 on the east
edge. The west edge has no pin. The flow holds clk and rst_n within 3 um of
the centre of the north edge and the rasterizer's pins within 30 um of the
centre of the south edge, and places the rest anywhere on their edge
(flow/pins.tcl). Within those bounds the order was chosen by the flow's pin
placer, and the bits of a bus are not in index order. The LEF gives each pin.

The table gives the order of the pin groups along each edge, with positions
of pin centres in um from the die's south-west corner (x on the north and
south edges, y on the east edge). They are read from the base's final layout
(variant ``base_fix``, rebuilt with the fourth run's figures in
runs/clean_rebuild.rst). The ECO revision has the same pins in the same
places (signoff's frozen check, sixth ECO run, runs/eco.rst). The centre of
the long edges is at x = 176.931 um.

.. list-table::
   :header-rows: 1
   :widths: 10 54 10 13 13

   * - Edge
     - Pins, in order
     - Count
     - First
     - Last
   * - North
     - gs_data, first part
     - 161
     - 44.172
     - 154.092
   * - North
     - clk
     - 1
     - 179.820
     -
   * - North
     - rst_n
     - 1
     - 179.916
     -
   * - North
     - gs_valid
     - 1
     - 216.876
     -
   * - North
     - gs_ready
     - 1
     - 217.068
     -
   * - North
     - gs_data, rest
     - 95
     - 236.652
     - 353.004
   * - South
     - rs_data, first part
     - 38
     - 146.988
     - 204.204
   * - South
     - rs_valid
     - 1
     - 204.300
     -
   * - South
     - rs_ready
     - 1
     - 204.396
     -
   * - South
     - rs_data, rest
     - 26
     - 204.492
     - 206.892
   * - East
     - htrans[0], which the block does not read
     - 1
     - 0.780
     -
   * - East
     - scan_in[6:0], scan_out[6:0], scan_en and scan_mode
     - 16
     - 1.452
     - 62.412
   * - East
     - hclk, the other AHB pins, scan_in[7] and scan_out[7], interleaved
       (hclk at 63.660, scan_in[7] at 64.716, scan_out[7] at 76.524)
     - 89
     - 63.468
     - 79.596

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps of its grid, 1.6 um wide, running north to south from y = 1.07 to
79.39 um at a pitch of 4.32 um on each rail. There are 81 VDD straps from
x = 4.08 to 349.68 um and 82 VSS straps from x = 2.08 to 352.0 um
(flow/pdn.tcl, as placed in the base's final layout). M8 and M9 carry no
signals.

The drop analysis feeds each rail at nine points that model the parent's
grid rather than every strap. They lie on every tenth M9 strap of the rail,
43.2 um apart on the block's horizontal centre line, the last on the rail's
easternmost strap (signoff/binner.common.toml, section ``[power]``). The
parent must reach the M9 straps at least as densely.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Rail
     - Feed points on M9 at y = 40.23 um, x in um
   * - VDD
     - 8.4, 51.6, 94.8, 138.0, 181.2, 224.4, 267.6, 310.8, 349.68
   * - VSS
     - 6.4, 49.6, 92.8, 136.0, 179.2, 222.4, 265.6, 308.8, 352.0

Static IR drop must stay within 2% of the supply on each rail, counted from
the feed points to the worst cell or macro pin. The drop in the parent's grid
down to the feed points adds to the block's, and the parent's grid has 2% of
the supply less the block's own drop. The analysis takes a supply of 0.7 V,
1.2 mW for each active 256x64 macro and 0.7 mW for each active 256x32 macro
(18.4 mW for all 22), and the standard-cell activity of the sustained
workload. The SRAM power is the specification's figure, and the drops below
are therefore estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Revision and run
     - Rail
     - Drop in the block (estimate)
     - Left to the parent
   * - ``binner``, clean run at commit c714b61 (runs/release.rst)
     - Worse rail (VSS)
     - 1.74% (12.1 mV)
     - 0.26% (1.9 mV)
   * - ``binner_eco``, commit 4ed7607 (runs/release.rst)
     - Worse rail (VSS)
     - 1.74% (12.2 mV)
     - 2% less the drop in the block

The base's VDD rail drops 1.69% (11.8 mV). The base draws 44.7 mW on the
workload, 21.5 mW of it in the macros and 9.3 mW in the clock tree, and the
ECO revision 44.8 mW (estimates).

Clocks
------

clk enters on the north edge at x = 179.820 um and hclk on the east edge at
y = 63.660 um. The two clocks are asynchronous, and the chip need not keep
any phase relation between them, because every path between them lies
inside the block. The register bridge needs an hclk period from 0.8 to 3
times the clk period, which holds in both modes.

Each clock enters at one pin, and the block builds its own tree from there.
The clk tree is a trunk on the strip's centre line with taps in the pin
channels of the macro row and local trees below the taps, and hclk has a
tree of its own ("Biratnagar-BIN specification", section Clock tree). The
ECO revision keeps the base's tree unchanged.

The insertion delays below are from ``make clock-report`` on each sign-off
run's extraction, for the base in the clean run at commit c714b61 and for
the ECO revision at commit 4ed7607 (runs/release.rst). They are the late
arrival at the register clock pins, with the 5% derate. The report was not
run at TT.

.. list-table::
   :header-rows: 1
   :widths: 10 10 26 12 26 16

   * - Clock
     - Corner
     - ``binner`` min / mean / max (ps)
     - Spread (ps)
     - ``binner_eco`` min / mean / max (ps)
     - Spread (ps)
   * - clk
     - SS
     - 399.1 / 422.7 / 504.6
     - 105.5
     - 392.9 / 419.7 / 503.9
     - 111.0
   * - clk
     - FF
     - 235.3 / 252.4 / 304.9
     - 69.7
     - 231.5 / 250.6 / 303.7
     - 72.1
   * - hclk
     - SS
     - 69.9 / 94.2 / 99.9
     - 30.0
     - 69.9 / 94.2 / 100.0
     - 30.0
   * - hclk
     - FF
     - 40.6 / 55.2 / 59.3
     - 18.7
     - 40.6 / 55.2 / 59.4
     - 18.8

The port budgets count from signoff's mean arrival of each clock at the
block's registers. It is taken midway between each register's early and late
arrival, and is lower than the clock report's mean. The chip must deliver clk
to the flops of geometry setup and the rasterizer, and hclk to the AHB
fabric, at this mean arrival. The registers at the clk ports are
clocked within 27.7 ps of it at every corner (limit 50 ps), and those at the
hclk ports within 5.3 ps (clean run at commit c714b61).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Mean arrival (ps)
     - SS
     - TT
     - FF
     - Run
   * - clk, ``binner``
     - 396.1
     - 294.2
     - 237.1
     - Clean run at commit c714b61
   * - hclk, ``binner``
     - 87.3
     - 64.3
     - 51.4
     - Clean run at commit c714b61
   * - clk, ``binner_eco``
     - 393.3
     - 292.1
     - 235.4
     - Commit 4ed7607
   * - hclk, ``binner_eco``
     - 87.4
     - 64.3
     - 51.5
     - Commit 4ed7607

The SRAMs take an early clock. Each has a clock buffer of its own, fed from a
stage of the tree that clocks it before the registers that launch into it,
so that the clock rather than a hold buffer on each input covers the SRAM's
50 ps of input hold. In the clean run at commit c714b61 the clock-tree
stage put each SRAM 31.1 to 42.3 ps ahead of the registers that launch into
it at FF, with the estimated wires of that stage (its log's ``macro clock``
lines); where the routed block leaves less, the ECO revision mends hold at
the SRAM's inputs on the data side, since the tree is frozen. The table
gives how far the latest SRAM clock leads the mean of the clk registers, and
the worst SRAM input hold at the ECO revision's 10 ps of hold uncertainty. The
SRAMs have only a typical timing view, which is derated by 10% at SS and FF,
and these figures are therefore estimates. None of this is seen at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Revision and run
     - Lead, SS (ps)
     - Lead, FF (ps)
     - Input hold at 10 ps, SS (ps)
     - Input hold at 10 ps, FF (ps)
   * - ``binner``, clean run at commit c714b61 (runs/release.rst)
     - 48.7
     - 25.4
     - not run at 10 ps; +63.1 at 5 ps
     - not run at 10 ps; +8.1 at 5 ps
   * - ``binner_eco``, commit 4ed7607 (runs/release.rst)
     - 46.1
     - 23.9
     - +55.9
     - +5.6

Timing at the ports
-------------------

The budgets below are the time taken outside the block and are the same in
both revisions. Each is counted from the mean arrival of the clock at the
block's registers (section `Clocks`_). The constraints set each port delay
against the clock pin of the register nearest that mean at all corners.
Every input has a minimum external delay of 0, so hold is checked with the
data changing at the clock edge. Inputs are driven by a BUFx4_ASAP7_75t_R
and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 44

   * - Ports
     - Clock
     - Outside
     - Inside the block
   * - gs_valid, gs_data
     - clk
     - 450 ps
     - Into the skid buffer entries
   * - gs_ready
     - clk
     - 450 ps
     - From a flop through one AND gate
   * - rs_ready
     - clk
     - 400 ps
     - Into the output queue's pointers and the head register
   * - rs_valid, rs_data
     - clk
     - 400 ps
     - From flops, rs_valid through one AND gate
   * - hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hresetn
     - hclk
     - 1.0 ns
     -
   * - hrdata, hreadyout, hresp
     - hclk
     - 1.0 ns
     - From flops
   * - scan_in[6:0], scan_out[6:0], scan_en, scan_mode
     - clk
     - 300 ps
     - In functional mode
   * - scan_in[7], scan_out[7], scan_en, scan_mode
     - hclk
     - 600 ps
     - In functional mode
   * - Every port in shift mode
     - both
     - 3.0 ns
     - 30% of the 10 ns period
   * - rst_n in functional mode
     - none
     - 1.0 ns
     - Maximum delay to the synchroniser

Neighbours
----------

Geometry setup, to the north, must launch gs_valid and gs_data from flops and
take gs_ready within its 450 ps. It must hold a primitive and its valid until
the primitive is taken, and it may send primitives back to back.

The rasterizer, to the south, must drive rs_ready within its 400 ps. Its tile
walker sizes its credits for a rescan latency of at most 8 cycles, which the
block keeps after any stall of rs_ready.

The AHB system, to the east, must issue word accesses only, accept wait
states and drive hresetn synchronously to hclk. The test controller drives
the scan ports from the east edge.

Register map
------------

The block decodes a 4 KB window (haddr[11:0]) and takes word accesses only.
The registers and their reset values are given in "Biratnagar-BIN
interface", section Registers. The chip's AHB decoder drives hsel for the
window, and the base address is the chip's choice. An access to a register
takes several hclk cycles of wait states because it crosses to clk and back.

Resets
------

Both resets must be asserted at power-up. After that either one can be
asserted alone, and the two can be released in any order. What each one
does alone at the ports and registers is given in "Biratnagar-BIN
interface", section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Reset
     - Clock
     - Assertion and release
     - Behaviour
   * - rst_n
     - None at the pin
     - At any time, with no relation to clk. It must stay low for at least
       two clk cycles, so that a clk edge samples it cleanly.
     - Synchronised to clk on both edges. gs_ready and rs_valid change only
       after clk edges, also when the reset is asserted. The ports close
       before the logic behind them is reset and open after it leaves reset
       ("Biratnagar-BIN specification", section Resets).
   * - hresetn
     - hclk
     - On hclk edges, as usual for AHB. It is timed as an AHB input.
     - Resets the AHB slave and its half of the register bridge. The block
       answers the first address phase after hresetn rises, and binning
       goes on.

A register access during a core reset, or in the few cycles after it while
the register bridge still holds the reset, gets an ERROR response, so
software must wait or retry after releasing rst_n. Addresses above 0x028
hold no register and are answered with OKAY even then. With scan_mode high
the core reset synchroniser is bypassed and rst_n acts directly.

Test
----

The block has full scan with 8 chains. Chains 0 to 6 are clocked by clk and
chain 7 by hclk. The two flops of the core reset synchroniser are on no
chain. The chains are stitched in the layout flow. The RTL ties scan_out low,
and only the layout netlist has working chains.

The scan flop has only an inverting output. Data therefore inverts at each
flop, and a chain of odd length delivers its input inverted at scan_out. The
lengths are those of the fourth run, which shifted a pattern through all
4,545 scan flops of the final netlist (runs/signoff_fourth_pass.rst). The
ECO revision has the same chains, and its scan shift passed through all
4,545 flops with the inversions below (sixth ECO run, runs/eco.rst).

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Chains
     - Clock
     - Flops per chain
     - At scan_out
   * - 0 to 5
     - clk
     - 635
     - Inverted
   * - 6
     - clk
     - 632
     - Not inverted
   * - 7
     - hclk
     - 103
     - Inverted

scan_en selects shift and drives the test enable of every clock gate.
scan_mode bypasses the core reset synchroniser, so that rst_n reaches the
reset sequence directly.

In shift mode both clocks run at 100 MHz (10 ns) from one tester edge and
scan_mode is held at 1. scan_en is timed as an input in that mode against
clk, and its paths into the hclk registers are timed from the same budget,
so the tester may change it between shift and capture. In functional mode
scan_en and scan_mode must be held at 0.

A capture cycle must pulse clk or hclk, never both. The register crossing's
hclk registers (the request toggle, the AHB reset hold, and the held word,
direction and write data) feed clk flops (the first stages of the request and
AHB reset synchronisers, and reg_word, reg_write and reg_write_data), and its
clk registers (the acknowledge toggle, the core reset notice and the read
data) feed hclk flops in the same way. The hclk tree is much shorter than the
clk tree (section Clocks), so a capture that pulsed both clocks would load
these flops with the value launched in the same pulse, which ATPG at zero
skew does not predict. The shift mode's constraints therefore cut
hold between the two clocks. Shift cycles may pulse both clocks, since
scan_en selects every flop's scan input and no chain mixes the clocks.

ECO revision
------------

``binner_eco`` closes the base's signed-off layout under the next stepping's
rules, which the first stepping's fast-corner correlation sets
("Biratnagar-BIN specification", section ECO revision). It is made by a
script on a copy of the base's database, and only sizes and buffers of the
logic change. Every limit not listed below is the base's, the port budgets
among them.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Rule
     - ``binner``
     - ``binner_eco``
   * - Hold uncertainty at SS and FF, both modes
     - 5 ps
     - 10 ps
   * - Data slew
     - 100 ps
     - 75 ps on data nets; signoff holds the frozen clock network to it
       as well, and the base's tree meets it (clock trunk inputs up to
       59.2 ps at SS, clean run at commit c714b61)
   * - Hold buffers
     - At most 8% of the cell area
     - At most 10% of the cell area
   * - Changed cells (added, resized or moved)
     -
     - At most 3% of the base's 41,272 cells (1,238)
   * - Frozen
     -
     - Macros, pins, clock tree and power grid

The revision made at commit 4ed7607 on the base of the clean run at
commit c714b61 is its result (runs/release.rst). signoff's frozen check
compares ports, pins, pin order, outline, clock tree, logic and M8, V8 and
M9 with the base, and ``make eco-frozen`` the 22 macros' places and the
supply wiring below M8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``binner``
     - ``binner_eco``
     - Limit of ``binner_eco``
   * - Changed cells
     -
     - 370 (196 added, 167 resized, 7 moved), 0.89%
     - 3%
   * - Setup WNS, func SS
     - +27.0 ps
     - +24.8 ps
     - At least 0
   * - Hold WNS, FF, both modes
     - +7.6 ps at 5 ps of uncertainty
     - +1.7 ps at 10 ps
     - At least 0
   * - Worst slew, SS / TT / FF
     - 88.1 / 82.0 / 84.5 ps
     - 71.1 / 65.0 / 66.2 ps, both modes
     - 75 ps
   * - Hold buffers, share of the cell area
     - 3.87%
     - 4.06% (3,035 cells)
     - 10%

The ``signoff`` run gave SIGNOFF PASS (28 passed), and every own check of
the revision passed. It was made in an incremental run on the clean run's
base, not in a clean ``make signoff``. The same ECO with a hold target of 3
ps (commit 1a120cd) had failed hold at FF by 0.57 ps once routed; the
target is now 6 ps (runs/release.rst).

Hand-off views
--------------

``make views`` writes the views of each revision to a folder of its own,
build/flow/views/binner for the base and build/flow/views/binner_eco for the
ECO revision. The cell is ``binner`` in both, so the file names are the same.
A revision's views are written only if its sign-off run read its current
database, since the parasitics are that run's.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - binner.gds
     - The streamed layout, with the SRAMs as empty cells, since the kit has
       no layout for them
   * - binner.lef
     - Abstract with the 432 signal pins, the VDD and VSS pins and
       obstructions on the layers that the block uses
   * - binner_slow.lib, binner_fast.lib
     - Timing models at SS and FF, each written in a session of its own,
       because with both corners loaded the fast model would take the slow
       corner's clock-to-output
   * - binner.v
     - Final netlist
   * - binner_slow.spef, binner_fast.spef
     - The sign-off run's extraction at SS and at FF
   * - binner_func.sdc, binner_shift.sdc
     - Each mode's constraints as read, with the port budgets resolved
       against the built tree
   * - readback.txt
     - The record of ``make views-check``

The timing models are written in the functional mode from the sign-off
run's extraction at their corner, with no driving cell at the inputs and no
port delay, since the model's arcs stand between the ports and the registers
and a driving cell would be counted into every arc. The ECO revision's SDC
carries its 10 ps of hold uncertainty and its 75 ps limit on data nets.

``make views-check`` reads every view back in a session of its own. It
compares the LEF's and the models' pins with the netlist's ports, the GDS's
top cell and extent with the die, reads each SPEF onto the database and each
SDC onto the netlist, and compares the models' setup, hold and
clock-to-output at every timed port with the block's own timing at the same
corner, within 1 ps. The base's views passed (``views-check binner: PASS``,
``make views-binner views-check-binner`` at commit 1a120cd on the clean run's
base at commit c714b61, runs/release.rst), and so did the ECO revision's
(``views-check binner_eco: PASS``, ``make views-binner_eco
views-check-binner_eco`` at commit 4ed7607). In the release run at commit
2ed885d, ``make views views-check`` wrote and read back both revisions'
views again (348 s): ``views-check binner: PASS`` and ``views-check
binner_eco: PASS``.

Two limits of the models must be allowed for at the parent:

- Each clock-to-output arc carries the latest arrival only. The block's
  earliest clock-to-output is up to 39.1 ps earlier at FF and 71.5 ps at SS
  (rs_valid, base, clean run at commit c714b61), so hold at the parent must
  be timed flat or with that margin.
- VDD and VSS appear in the models as plain inputs, so a parent netlist
  written from the models leaves them to be connected by the grid.

The GDS of the base passed signoff's DRC on 65 of the die's 324 windows in
the clean run at commit c714b61, with the markers of 20 rules that stock
blocks break too left unjudged, and on six further draws of windows
(``--seed`` 1 to 6). On the release run's base, the same database, the
run's own draw and fifteen further ones (``--seed`` 1 to 15) passed, 192
of the 324 windows in all by ``scripts/drc_windows.py``; most of the other
132 lie over the macro row (runs/release.rst). The ECO revision passed
signoff's DRC on its own draw of 65 windows (commit 4ed7607, and again in
the release run).
