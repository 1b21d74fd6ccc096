Biratnagar-BIN integration notes
================================

Biratnagar-BIN is delivered as one flat hard block, ``binner``, built on the
ASAP7 kit. It is a strip with an aspect ratio of 4.5:1 that holds 22 SRAM
macros in one row on its centre line and 40,852 standard cells without taps
and fill (release 1.3, runs/arbitration.rst). Geometry setup lies on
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
     - SIGNOFF PASS in release 1.3 (``make signoff`` at commit 2589c37,
       runs/arbitration.rst)
     - The first stepping
   * - ``binner_eco``
     - The next stepping's rules (section `ECO revision`_)
     - SIGNOFF PASS in release 1.3 (``make signoff`` at commit 2589c37,
       runs/arbitration.rst)
     - The next stepping, whose sign-off rules these are, once it is signed
       off

Figures below that name release 1.3 come from the runs of that release
(runs/arbitration.rst).

Only SIGNOFF PASS from ``signoff`` counts as signed off. The base cannot be
signed off under the next stepping's rules, because 138 of its data input
pins are over 75 ps at SS (worst 89.9 ps), although its hold at 10 ps of
uncertainty holds +2.6 ps at FF (release 1.3, runs/eco_compare_1_3.rst).

Outline and pins
----------------

The outline is computed from the synthesised cell and macro area at the
starting utilisation, as derived in "Biratnagar-BIN specification", section
Floorplan. The core is 351.162 x
78.300 um, with a margin of 1.08 um on each side, which gives a die of
353.322 x 80.460 um (28,428.3 um2, release 1.3, runs/signoff.csv).

Signal pins are in M5 on the north and south edges and in M4 on the east
edge. The west edge has no pin. The flow holds clk and rst_n within 3 um of
the centre of the north edge and the rasterizer's pins within 30 um of the
centre of the south edge, and places the rest anywhere on their edge
(flow/pins.tcl). Within those bounds the order was chosen by the flow's pin
placer, and the bits of a bus are not in index order. The LEF gives each pin.

The table gives the order of the pin groups along each edge, with positions
of pin centres in um from the die's south-west corner (x on the north and
south edges, y on the east edge). They are read from the base's final layout
(variant ``base_fix``) of release 1.3. The ECO revision has the same pins in
the same places (signoff's frozen check, runs/arbitration.rst). The centre of
the long edges is at x = 176.661 um.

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
     - 162
     - 48.204
     - 154.956
   * - North
     - clk
     - 1
     - 179.532
     -
   * - North
     - rst_n
     - 1
     - 179.628
     -
   * - North
     - gs_valid
     - 1
     - 217.260
     -
   * - North
     - gs_ready
     - 1
     - 217.548
     -
   * - North
     - gs_data, rest
     - 94
     - 223.404
     - 352.524
   * - South
     - rs_data, first part
     - 35
     - 146.700
     - 203.628
   * - South
     - rs_valid
     - 1
     - 203.724
     -
   * - South
     - rs_ready
     - 1
     - 203.820
     -
   * - South
     - rs_data, rest
     - 29
     - 203.916
     - 206.604
   * - East
     - htrans[0], which the block does not read
     - 1
     - 0.780
     -
   * - East
     - scan_in[6:0], scan_out[6:0], scan_en and scan_mode
     - 16
     - 1.452
     - 63.756
   * - East
     - hclk, the other AHB pins, scan_in[7] and scan_out[7], interleaved
       (hclk at 64.716, scan_in[7] at 64.140, scan_out[7] at 72.300)
     - 89
     - 64.044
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
   * - ``binner``, release 1.3 (runs/arbitration.rst)
     - Worse rail (VDD)
     - 1.12% (7.9 mV)
     - 0.88% (6.1 mV)
   * - ``binner_eco``, release 1.3 (runs/arbitration.rst)
     - Worse rail (VDD)
     - 1.12% (7.9 mV)
     - 2% less the drop in the block

The base's VSS rail drops 1.07% (7.5 mV). The base draws 44.5 mW on the
workload, 21.5 mW of it in the macros and 9.1 mW in the clock tree, and the
ECO revision 44.5 mW (estimates).

Clocks
------

clk enters on the north edge at x = 179.532 um and hclk on the east edge at
y = 64.716 um. The two clocks are asynchronous, and the chip need not keep
any phase relation between them, because every path between them lies
inside the block. The register bridge needs an hclk period from 0.8 to 3
times the clk period, which holds in both modes.

Each clock enters at one pin, and the block builds its own tree from there.
The clk tree is a trunk on the strip's centre line with taps in the pin
channels of the macro row and local trees below the taps, and hclk has a
tree of its own ("Biratnagar-BIN specification", section Clock tree). The
ECO revision keeps the base's tree unchanged.

The insertion delays below are from ``make clock-report`` on each sign-off
run's extraction in release 1.3 (runs/arbitration.rst). They are the late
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
     - 406.3 / 430.7 / 496.4
     - 90.0
     - 406.3 / 430.5 / 495.4
     - 89.1
   * - clk
     - FF
     - 240.5 / 259.5 / 300.1
     - 59.6
     - 240.4 / 259.3 / 299.2
     - 58.7
   * - hclk
     - SS
     - 69.2 / 93.7 / 100.0
     - 30.7
     - 69.2 / 93.7 / 99.9
     - 30.6
   * - hclk
     - FF
     - 40.0 / 54.5 / 58.0
     - 18.1
     - 39.9 / 54.5 / 58.0
     - 18.0

The port budgets count from signoff's mean arrival of each clock at the
block's registers. It is taken midway between each register's early and late
arrival, and is lower than the clock report's mean. The chip must deliver clk
to the flops of geometry setup and the rasterizer, and hclk to the AHB
fabric, at this mean arrival. The registers at the clk ports are
clocked within 15.3 ps of it at every corner (limit 50 ps), and those at the
hclk ports within 5.8 ps (base, release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Mean arrival (ps)
     - SS
     - TT
     - FF
     - Run
   * - clk, ``binner``
     - 403.8
     - 301.4
     - 243.9
     - Release 1.3
   * - hclk, ``binner``
     - 87.0
     - 63.8
     - 50.8
     - Release 1.3
   * - clk, ``binner_eco``
     - 403.6
     - 301.2
     - 243.7
     - Release 1.3
   * - hclk, ``binner_eco``
     - 87.0
     - 63.8
     - 50.8
     - Release 1.3

The SRAMs take an early clock. Each has a clock buffer of its own, fed from a
stage of the tree that clocks it before the registers that launch into it,
so that the clock rather than a hold buffer on each input covers the SRAM's
50 ps of input hold. In release 1.3 the clock-tree stage put each SRAM 30.8
to 45.8 ps ahead of the registers that launch into it at FF, with the estimated wires of that stage (its log's ``macro clock``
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
   * - ``binner``, release 1.3 (runs/arbitration.rst)
     - 54.4
     - 27.9
     - not run at 10 ps; +64.8 at 5 ps
     - not run at 10 ps; +10.4 at 5 ps
   * - ``binner_eco``, release 1.3 (runs/arbitration.rst)
     - 54.3
     - 27.7
     - +55.6
     - +5.3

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
lengths are those of release 1.3, whose scan shift passed a pattern through
all 4,530 scan flops of each revision's final netlist with the inversions
below (runs/arbitration.rst).

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Chains
     - Clock
     - Flops per chain
     - At scan_out
   * - 0 to 5
     - clk
     - 633
     - Inverted
   * - 6
     - clk
     - 629
     - Inverted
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
       as well, and the base's tree meets it (``binner_eco``'s electrical
       check in release 1.3)
   * - Hold buffers
     - At most 8% of the cell area
     - At most 10% of the cell area
   * - Changed cells (added, resized or moved)
     -
     - At most 3% of the base's 40,852 cells (1,225)
   * - Frozen
     -
     - Macros, pins, clock tree and power grid

The revision of release 1.3 is made on that release's base
(runs/arbitration.rst). signoff's frozen check compares ports, pins, pin
order, outline, clock tree, logic and M8, V8 and M9 with the base, and
``make eco-frozen`` the 22 macros' places and the supply wiring below M8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``binner``
     - ``binner_eco``
     - Limit of ``binner_eco``
   * - Changed cells
     -
     - 421 (213 added, 195 resized, 13 moved), 1.03%
     - 3%
   * - Setup WNS, func SS
     - +29.8 ps
     - +27.8 ps
     - At least 0
   * - Hold WNS, FF, both modes
     - +7.6 ps at 5 ps of uncertainty
     - +1.8 ps at 10 ps
     - At least 0
   * - Worst slew, SS / TT / FF
     - 89.9 / 75.2 / 75.2 ps
     - 73.3 / 64.5 / 64.0 ps, both modes
     - 75 ps
   * - Hold buffers, share of the cell area
     - 3.66%
     - 3.86% (2,859 cells)
     - 10%

Both revisions got SIGNOFF PASS in the same ``make signoff`` run, and every
own check of each passed. signoff's goal for the changed cells reads
1.0165%, because its formula divides by the 41,417 cells of an earlier base.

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
corner, within 1 ps. In release 1.3, ``make views views-check`` after the
``make signoff`` run at commit 2589c37 wrote and read back both revisions'
views: ``views-check binner: PASS`` and ``views-check binner_eco: PASS``
(runs/arbitration.rst).

Two limits of the models must be allowed for at the parent:

- Each clock-to-output arc carries the latest arrival only. The block's
  earliest clock-to-output is up to 47.0 ps earlier at FF and 83.2 ps at SS
  (rs_valid, release 1.3, worse of the two revisions), so hold at the
  parent must be timed flat or with that margin.
- VDD and VSS appear in the models as plain inputs, so a parent netlist
  written from the models leaves them to be connected by the grid.

The GDS of release 1.3's base passed signoff's DRC on its sign-off draw of
65 of the die's 324 windows and on two further draws (``--seed`` 1 and 2),
120 windows in all by ``scripts/drc_windows.py``, with the markers of 20
rules that stock blocks break too left unjudged. The other 204 windows were
not judged. The ECO revision passed signoff's DRC on its own draw of 65
windows (runs/arbitration.rst).
