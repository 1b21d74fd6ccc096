Biratnagar-BIN integration notes
================================

Biratnagar-BIN is delivered as one hard block, ``binner``, a strip with an
aspect ratio of 4.5:1 that holds its 22 SRAM macros and about 33,000 cells.
It is placed between geometry setup on its north long edge and the rasterizer
on its south long edge. AHB-Lite and scan come in on the east short edge. The
outline is computed from synthesis and fixed at RTL freeze. Derived in
"Biratnagar-BIN specification", section Floorplan, it is a core of
351.7 x 78.3 um with a margin of 1.08 um on each side (die 353.9 x 80.5 um).

The ports, formats and registers are specified in "Biratnagar-BIN interface".
These notes add what the chip must provide and what it can rely on.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 34

   * - Interface
     - Ports
     - Clock
     - Placement
   * - Core clock and reset
     - clk, rst_n
     -
     - North edge, within 3 um of the centre
   * - Geometry setup
     - gs_valid, gs_ready, gs_data[255:0]
     - clk
     - North edge, spread over its length
   * - Rasterizer
     - rs_valid, rs_ready, rs_data[63:0]
     - clk
     - South edge, within 30 um of the centre
   * - AHB-Lite
     - hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hready, hwdata,
       hrdata, hreadyout, hresp
     - hclk
     - East edge
   * - Scan
     - scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - see Test
     - East edge

Pins on the north and south edges are in M5 and pins on the east edge in M4.
The supply pins are the M9 straps of the block's grid.

Clocks
------

clk is the core clock at 1.0 GHz and hclk the AHB fabric clock at 500 MHz.
The two are asynchronous, and the chip need not keep any phase relation
between them. Every path between them lies inside the block. The register
bridge needs an hclk period from 0.8 to 3 times the clk period, which holds in
both modes. Each clock
enters at one pin and the block builds its own tree from there. The port
budgets count from the mean arrival of the clock at the block's registers, so
the chip must deliver clk to the flops of geometry setup and the rasterizer,
and hclk to the AHB fabric, at the block's mean insertion delay.

Resets
------

rst_n may be asserted and released at any time, with no relation to clk. The
block synchronises both edges, and its handshake outputs gs_ready and
rs_valid change only after clk edges, also when the reset is asserted. The
ports close before the logic behind them is reset and open after it leaves
reset, as listed edge by edge in "Biratnagar-BIN specification", section
Resets. rst_n must stay low for at least two clk cycles so that a clk edge
samples it cleanly.

hresetn must be asserted and released on hclk edges, as usual for AHB. It is
timed as an AHB input, and the block answers the first address phase after it
rises.

Both resets must be asserted at power-up. After that either one can be
asserted alone, and the two can be released in any order. What each one does
alone is given in "Biratnagar-BIN interface", section Resets. An access to a
register during a core reset, or in the few cycles after it while the
register bridge still holds the reset, gets an ERROR response, so software
must wait or retry after releasing rst_n. Addresses above 0x028 hold no
register and are answered with OKAY even then.

Register map
------------

The block decodes a 4 KB window (haddr[11:0]) and takes word accesses only.
The registers and their reset values are given in "Biratnagar-BIN interface",
section Registers. The chip's AHB decoder drives hsel for the window, and the
base address is the chip's choice. An access to a register takes several hclk
cycles of wait states because it crosses to clk and back.

Test
----

The block has 8 scan chains. Chains 0 to 6 are clocked by clk and chain 7 by
hclk. The scan flop has only an inverting output, so data inverts at each flop
along a chain. The two flops of the core reset synchroniser are not on any
chain. The chains are stitched in the layout flow, so the RTL ties scan_out
low and only the layout netlist has working chains. Their lengths will be
given once a full run has stitched them.

In shift mode both clocks run at 100 MHz (10 ns) from one tester edge and
scan_mode is held at 1, which bypasses the core reset synchroniser so that
rst_n acts directly. scan_en is timed as an input in that mode against clk,
and its paths into the hclk registers are timed from that budget, so the
tester may change it between shift and capture. In functional mode scan_en and
scan_mode must be held at 0.

Timing at the ports
-------------------

The budgets below are the time taken outside the block, counted from the
mean arrival of the clock at the block's registers. Every input has a minimum
external delay of 0, so hold is checked with the data changing at the clock
edge. Inputs are driven by a BUFx4_ASAP7_75t_R and every output drives 5 fF.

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

Power and IR drop
-----------------

The block has one supply pair, VDD and VSS. Static IR drop inside the block
must stay within 2% of the supply on each rail, counted from the supply pins
to the worst cell or macro pin. That 2% is the block's own share, and the
block holds 1.57% on VDD and 1.89% on VSS (runs/signoff_second_pass.rst). The
analysis feeds each rail at nine points on the block's horizontal centre line,
on every tenth M9 strap of the rail, which model the parent's grid rather
than every strap. The drop in the parent's grid down to those points adds to
the block's, so the parent must budget its own drop on top of it and reach
the block's M9 straps at least as densely.

The analysis uses 1.2 mW for each active 256x64 macro and 0.7 mW for each
active 256x32 macro, 18.4 mW for all 22, with the standard-cell activity of
the sustained workload.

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

Hand-off views
--------------

The views for chip integration are GDS, LEF, Liberty, the gate-level netlist,
SPEF and SDC. ``make views`` runs the flow to the finished layout and writes
them to build/flow/views/base:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - binner.gds
     - The streamed layout, with the SRAMs as empty cells, since the kit
       has no layout for them
   * - binner.lef
     - Abstract with pins and obstructions on every layer the block uses
   * - binner_slow.lib, binner_fast.lib
     - Timing models at the slow and the fast corner, each written in a
       session of its own
   * - binner.v
     - Final netlist
   * - binner.spef
     - Parasitics of the final layout
   * - binner_func.sdc, binner_shift.sdc
     - Each mode's constraints as read, with the port budgets resolved
       against the built tree

The timing models are written from constraints/views.sdc, the functional
clocks with no driving cell at the inputs, since a driving cell would be
counted into every arc of the model.
