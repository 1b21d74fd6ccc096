Biratnagar-BIN specification
============================

Biratnagar-BIN is the primitive binner of one shader engine. It owns a
512 x 512-pixel window per pass, split into 16 regions of 128 x 128 pixels,
each split into 16 tiles of 32 x 32 pixels. Binning is done in two levels. A
coarse test finds the regions that a primitive touches as soon as it arrives,
and the primitive is appended to the list of each of those regions. A fine
test later finds the tiles that it touches within each region, when its
buffer is read back for the rasterizer.

The block is one flat level, ``binner``, with 22 SRAM macros, built on ASAP7
for a 1.0 GHz core clock. Its size was estimated at 50,000 cells. Synthesis
at FINE_TILES_PER_CYCLE = 16 gave 32,840 cells at RTL freeze (run record
place_timing_fix), so the estimate is corrected to about 33,000. The RTL of
release 1.3 gives 32,433 (run record arbitration). The ports, formats,
binning rules and registers are specified in "Biratnagar-BIN interface" and
are not repeated here.

Data flow
---------

A primitive accepted on the gs link passes a two-entry skid buffer and a
register that broadcasts it along the block to 16 region testers, one for
each region. Each tester checks the primitive's bounding box and three edges
against its region and finds the primitive's tile range in it. At the append
stage the primitive takes the next slot of the open buffer, and one 32-bit
entry is written to the list of every region that it touches, all in the same
cycle. The primitive's three edges are written once, at its slot, into the
setup store of the open buffer.

Each region's list is kept in its own single-port bank, whose two halves hold
the two buffers. One buffer takes primitives while the other is read. When
the open buffer closes and the other has been sent, the two swap.

The rescan engine walks the closed buffer one region at a time. It reads each
entry from the region's bank, then the primitive's three edges from the setup
store at the entry's slot. The fine tester tests the region's 16 tiles
against the edges and ANDs the result with the entry's tile range, and the
beat goes through the output queue to the rs link.

Edge arithmetic
---------------

An edge is E(x, y) = a x + b y + c, with a and b 16-bit and c 32-bit signed
values and x and y from 0 to 511. A product is below 2^24 in magnitude and c
is at most 2^31, so E fits in 33 signed bits. The block never forms E. It
tests the sign of E divided by the size of the square, which needs fewer bits
at each stage.

A square of side s at (x0, y0) is tested at x = x0 + s - 1 when a >= 0 and at
x0 otherwise, and likewise in y. With a+ equal to a when a >= 0 and 0
otherwise, the value at that corner is::

    E = V + s (a mx + b my)
    V = c - a+ - b+

where mx = x0 / s + (1 when a >= 0) and my likewise. Because the second term
is a multiple of s, E is negative exactly when floor(V / s) + a mx + b my is
negative. mx and my are small constants of each region and tile, so the
products are sums of shifted copies of a and b and no multiplier is needed.

In the coarse test s is 128, and a region starts at x0 = 128 col for region
column col, so mx is col or col + 1. As the primitive enters the broadcast
register, setup_input completes floor(V / 128) for each edge with one
carry-save level and a carry-propagate add, and also forms 3a and 3b. All
three are broadcast. Each region_test selects a mx from 0, a, 2a, 3a and 4a
by the sign of a (and b my likewise), which takes only wiring, and adds the
three terms in one carry-save level. The sign chain is split at bit 13. The
first stage registers the carry out of the low bits and the sign of the high
bits for either carry, and the second stage selects between them.

In the fine test s is 32, and a tile starts at x0 = 32 (4 col + tx) for region
column col and tile column tx, so mx = 4 col + tx + (1 when a >= 0). The
work is spread over three stages.

1. As the edges are captured, fine_test completes floor(V / 32), the
   region's shares a (4 col + [a >= 0]) and b (4 row + [b >= 0]), and 3b.
2. The first fine-test stage adds floor(V / 32), the two shares and ty b,
   for ty from 0 to 3, which gives the value at tile column 0 of each tile
   row. It also forms 3a.
3. Each tile adds tx a, with tx from 0 to 3, and takes the sign.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Bits needed
     - Bits carried
   * - V
     - 33
     - 33
   * - floor(V / 128) + a mx + b my
     - 26
     - 26
   * - floor(V / 32)
     - 28
     - 28
   * - a (4 col + [a >= 0]), b (4 row + [b >= 0])
     - 20
     - 20
   * - floor(V / 32) + a mx + b my
     - 28
     - 28

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Unit
     - Clock
     - Function
   * - setup_input
     - clk
     - gs link with a two-entry skid buffer, the flush marker, and the
       broadcast register with floor(V / 128), 3a and 3b of each edge
   * - region_test (16)
     - clk
     - Coarse test of one region: bounding-box overlap, three edge rejects
       and the tile range, in two stages
   * - append_engine
     - clk
     - Primitive pipeline beside the region tests, slot and list counts of
       both buffers, close conditions and the write of each touched bank
   * - bank_arbiter
     - clk
     - Grant of all 16 banks with one alternation toggle for both sides,
       the all-or-nothing append decision, buffer state and swap
   * - bank_port (16)
     - clk
     - Registered SRAM inputs loaded from the grant, around one sram_256x32
   * - setup_store
     - clk
     - Six sram_256x64, one for each edge of each buffer
   * - rescan_engine
     - clk
     - Region pick and walk of the closed buffer, read requests under grant
       and credit, read-return capture, marker beat and buffer release
   * - fine_test
     - clk
     - Tile test of one entry against three edges, ANDed with the tile range
   * - output_queue
     - clk
     - Head register on the rs link, eleven entries behind it, and the
       latency time base
   * - ahb_slave
     - hclk
     - AHB-Lite slave for word accesses
   * - register_bridge
     - both
     - Toggle handshake that carries one register access between hclk and
       clk, and the stretched resets of both sides
   * - register_file
     - clk
     - Configuration, status, counters and LATENCY_MAX
   * - sram_256x32, sram_256x64
     - clk
     - Wrappers of the macros fakeram7_256x32 and fakeram_256x64
   * - clock_gate
     - any
     - Wrapper of the integrated clock gate ICGx1
   * - sync_cell
     - any
     - Two-flop synchroniser
   * - reset_sync
     - clk
     - Core reset synchroniser with its scan bypass

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 22 26

   * - Memory
     - Macro
     - Count
     - Address
     - Word
   * - Region list, one bank per region
     - fakeram7_256x32, 8.36 x 42 um
     - 16
     - {buffer, index[6:0]}
     - One entry
   * - Setup store, one macro per edge and buffer
     - fakeram_256x64, 16.72 x 42 um
     - 6
     - slot[7:0]
     - One edge

A list holds at most 128 entries for each buffer, and a buffer holds at most
256 primitives. The setup-store word has the layout of an edge in the
primitive (a in bits 15:0, b in 31:16, c in 63:32), so each edge is written as
it arrives. The append side writes the open buffer's three setup-store macros
and the rescan reads the closed buffer's three, so the setup store has no
conflicts.

.. list-table:: Entry word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 7:0
     - slot
     - Slot of the primitive in its buffer
   * - 9:8
     - x0
     - First tile column of the tile range
   * - 11:10
     - x1
     - Last tile column
   * - 13:12
     - y0
     - First tile row
   * - 15:14
     - y1
     - Last tile row
   * - 31:16
     - tag
     - Tag of the primitive

The macros are single-port. Their read data is defined only in the cycle
after a read, so it is always captured in that cycle. The kit's simulation
models do not serve (one is a black box and the other ORs data on a write),
so the testbench uses its own models, which invert the read data in every
cycle that does not follow a read.

Pipeline
--------

On the append side a primitive accepted at edge 1 moves as follows when
nothing stalls it.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Register
     - Place
   * - 1
     - Skid buffer entry
     - setup_input, north
   * - 2
     - Broadcast register, with floor(V / 128), 3a and 3b
     - setup_input, north
   * - 3
     - First region-test stage: overlap, split sign sums of the rejects,
       tile range
     - Beside each region
   * - 4
     - Second region-test stage: touched bit and tile range
     - Centre
   * - 5
     - Grant into the bank's SRAM inputs, and the setup-store write
     - Pin channels, centre
   * - 6
     - Bank write
     - Region banks

The append decision is made in the cycle after edge 4. Its stall
(``advance`` low) holds every stage from the skid buffer to the append stage,
and reaches gs_ready only through the skid buffer's registered ready.

On the rescan side the latency is counted from the cycle in which a bank is
granted to a read to the first cycle in which its beat is on the port. The
read request is loaded into a register at the centre one cycle before it can
be granted.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 1
     - The grant and address are registered at the bank's SRAM inputs.
   * - 2
     - The bank is read.
   * - 3
     - The entry is captured at the centre from the bank's output. Its slot
       addresses the setup store directly.
   * - 4
     - The setup store is read.
   * - 5
     - The edges are captured, with floor(V / 32) and the region's shares
       formed on the way in.
   * - 6
     - The first fine-test stage is registered.
   * - 7
     - The tile mask is tested on the way into the head register of the
       output queue, which drives the port. A beat is written to the head
       directly when no beat waits in the queue.

The latency is therefore 7 cycles, one below the bound of 8 given in
"Biratnagar-BIN interface", section Rates and latency. With
FINE_TILES_PER_CYCLE = 8 the second pass adds one edge, and the latency is 8.

Arbitration and append
----------------------

In every cycle bank_arbiter grants each bank to the append write or to the
rescan read. The rescan requests one bank at a time, so a cycle holds at most
one conflict, on the bank that the rescan wants and the append touches. One
toggle decides every conflict, whichever bank it falls on: the rescan wins
when the toggle is set and the append when it is clear, and the toggle flips
in every cycle with a conflict. A side that loses a conflict therefore wins
the next one, and each side gets its banks at least every second cycle, also
when a primitive touches several regions and the rescan moves from bank to
bank. A primitive appends only when every bank that it touches is granted to
it in the same cycle. Otherwise it waits at the append stage, and the cycle
is counted in CONFLICTS.

The touched bits come from the second region-test stage, which is placed at
the centre, and the rescan's request register is there too. The decision
therefore starts from registers at the centre and runs outward over half the
strip, to the bank ports' SRAM input registers and to the stage enables.

Buffers
-------

The conditions that close the open buffer are given in "Biratnagar-BIN
interface", section Buffers. They are found at the append stage: a touched
region whose list count is 127, a slot count of 255, the end_of_pass flag, or
a flush marker with at least one slot used. A primitive that touches no
region takes no slot and writes nothing, and only its end_of_pass can close
the buffer.

A closing append swaps the buffers in the same cycle if the rescan is idle or
releases the other buffer in that cycle. Otherwise the buffer waits, marked
by CLOSE_PENDING, and the append stage holds its next primitive until the
rescan releases the other buffer. The rescan releases a buffer in the cycle
after edge 3 of its last read, when the bank reads are over and the last
setup-store read is under way. The first append to the reopened buffer
writes its setup store one edge later, so no memory is read and written by
the two sides at once. On a swap the list counts of the newly opened buffer
are cleared and its slot count returns to zero.

The rescan starts on the swap. It picks the non-empty regions of the closed
buffer one at a time and reads each list from index 0, and when a region's
last read is loaded it goes straight on to the next, with no idle cycle
between regions. A buffer with no entries gets one marker request instead,
which passes the read pipeline without touching a memory and becomes the
marker beat. The last request of a buffer carries end_of_buffer, and
end_of_pass when the buffer was closed by a primitive with end_of_pass.

Region pick
~~~~~~~~~~~

The order of regions within a buffer is free, so the rescan picks the next
region away from the append. Among the regions of the buffer that hold entries
and have not been sent, it prefers one whose bank index is more than three
away from every region that the primitive at the append stage touches, then
one that this primitive does not touch, and then any. Within the preferred
group the lowest index is taken. The pick is registered every cycle and used
at each change of region. The rule serves a workload sorted by region (16
primitives with one region each for every region, in region order), on which
a fixed order would make the append and the rescan meet on every bank.

Flush
~~~~~

A write of 1 to CONTROL.FLUSH raises FLUSH_PENDING in setup_input and lowers
gs_ready. When the skid buffer is empty, a flush marker is sent down the input
pipeline behind the last accepted primitive. At the append stage the marker
closes the open buffer if it holds a slot, and it waits like a primitive while
a closed buffer waits to swap. The flush is then done, FLUSH_PENDING falls and
gs_ready can rise again. Every primitive accepted before gs_ready fell is
ahead of the marker, which covers all those accepted before the write
completed on AHB.

Rates
-----

At full rate the block accepts one primitive and rescans one entry in every
cycle. On a sustained workload that averages one region per primitive, each
must hold 0.8 per cycle, and so must each on the region-sorted workload.
With about one entry for each primitive the double buffer ties the two rates
together, so a loss on either side shows on both.

Output queue and latency
------------------------

The output queue is the head register and eleven entries behind it. The rescan
holds 9 credits. A credit is taken when a read request is loaded and returned
in the cycle after its beat is taken on rs, markers included. A credit can
therefore be used again 9 cycles after it was taken (the load cycle, the
grant cycle and 7 more to the cycle in which the beat is taken), so 9 credits
keep one read per cycle with rs_ready high. At most 9 beats are ever in
flight, so the queue never fills and needs no full signal.

The credits also bound the latency after a stall. A read is granted with at
most 8 other beats ahead of it. Each of them leaves the port in a counted
cycle, so the read's beat reaches the port within 8 counted cycles whatever
the queue depth.

output_queue keeps a 5-bit time base that advances in every cycle except one
in which the port holds a beat that is not taken. The rescan stamps each read
with the time base in its grant cycle. When a beat first appears on the port,
the difference between the time base and its stamp is the latency, which
register_file keeps in LATENCY_MAX when it is larger. Marker beats are not
measured.

Fine tiles per cycle
--------------------

FINE_TILES_PER_CYCLE is the number of tiles that the fine tester evaluates in
one cycle, 16 or 8. The built value is 16, at which the fine test takes one
entry in every cycle. At 8 the first pass tests tile rows 0 and 1 and the
second pass rows 2 and 3, the rescan leaves a cycle idle after every read, and
the rescan is bound at 0.5 entry per cycle. The rescan target then scales to
0.8 x FINE_TILES_PER_CYCLE / 16, and the primitive rate of 0.8 cannot hold on
the one-region workload because the double buffer ties it to the rescan.

Both values are synthesised at trial synthesis and their cell counts
recorded. If the count at 16 is far from the estimate, the estimate is
corrected and the parameter is kept.

Clocks
------

clk clocks every unit except ahb_slave and the hclk half of register_bridge.
hclk runs at 500 MHz, asynchronous to clk. The only crossing is
register_bridge, and every path between the two clocks is bounded by a
maximum delay of 1.0 ns with no hold check.

ahb_slave registers the address phase and starts an access to a word from
0x000 to 0x028. It answers other word addresses itself with a zero-wait OKAY
and read data zero, and other sizes and offsets with ERROR. Write data is
taken from hwdata, which the master holds during the wait states.

register_bridge carries the access as follows.

1. The hclk side registers the direction, word address and write data, then
   flips the request toggle.
2. The toggle passes a sync_cell and two more flops into clk. When it differs
   from the acknowledge toggle, the clk side copies the held fields and
   makes one register access.
3. register_file registers the read data at the next edge. One edge later
   the bridge holds it and flips the acknowledge toggle.
4. The acknowledge passes a sync_cell and two more flops into hclk, where it
   ends the access, and ahb_slave returns the held read data.

The held fields are stable from the toggle until the access ends, so they
cross as data under the maximum delay. The held address, write data and
read data are never reset.

Clock gates (ICGx1 behind clock_gate) enable the skid entries and the output
queue entries by write, the broadcast, region-test, append and fine-test
stages by valid, and the counters, LATENCY_MAX, configuration and read data by
event or access. The enable of every clock gate includes its domain's reset.

Resets
------

rst_n is synchronised to clk both when it is asserted and when it is
released, so the handshake outputs change only after clk edges. The ports
close one cycle before the logic enters reset and open one cycle after it
leaves.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - clk edge
     - After rst_n falls, or rises
   * - 1, 2
     - The reset synchroniser follows rst_n.
   * - 3
     - gs_ready and rs_valid are forced low. On release they stay low.
   * - 4
     - The core logic reset (core_reset) is asserted, or released.
   * - 5
     - Flops with a synchronous reset take their reset values. On release
       this is the first edge out of reset, after which the ports are open
       and gs_ready rises.

All flops other than the synchronisers have a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous one. Flops without a reset hold
data that a valid bit qualifies. The SRAM contents are not cleared, because
the list and slot counts are.

hresetn is asserted and released by the AHB system on hclk edges, so
ahb_slave and the hclk half of register_bridge use it directly as a
synchronous reset. ahb_slave answers the first address phase after it rises.

Each reset reaches the other domain only through register_bridge, stretched
by a fixed count so that a pulse of any length is seen there.

* After hresetn rises, the hclk side of the bridge stays idle for 7 more hclk
  cycles. A synchronised copy of this hold keeps the clk side idle too.
* After core_reset falls, the core reset notice to hclk stays high for 8 more
  clk cycles, and the clk side of the bridge stays idle for 15.

The counts hold for an hclk period from 0.8 to 3 times the clk period. While
the core reset notice is high in hclk, no access is sent and an access in
progress ends with ERROR. In each receiving domain the request or
acknowledge toggle passes two more flops than the other side's reset signal.
A toggle that a reset cleared therefore arrives after that signal, and it is
never taken as a new request or a completed access.

What each reset alone does at the ports and registers is given in
"Biratnagar-BIN interface", section Resets.

Test
----

The block has full scan with 8 chains. Chains 0 to 6 hold the clk flops and
chain 7 the hclk flops, so no chain mixes clocks. Every flop is replaced by
its scan twin (SDFH) after the floorplan, except the two flops of the core
reset synchroniser. The chains are stitched by placement, the clk flops in
seven slices of the strip from west to east, and no chain ends on the first
stage of a synchroniser. The scan flop has only an inverting output, so data
inverts at each flop of a chain.

scan_mode bypasses the reset synchroniser, so that rst_n reaches the reset
sequence directly, and scan_en drives the test enable of every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Mode
     - clk period
     - hclk period
     - scan_mode
     - scan_en
   * - func
     - 1.0 ns
     - 2.0 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - Timed as an input, so that its change between shift and capture is
       timed and the shift paths get hold repair

Floorplan
---------

The outline is a 4.5:1 strip. Geometry setup lies on the north long edge and
the rasterizer on the south. AHB-Lite and scan come in on the east short edge.

The 22 macros stand in one row on the centre line, so that data flows from
north to south through the row. Banks 0 to 7 are placed west of the centre,
the six setup-store macros at the centre and banks 8 to 15 east of it. The
macros stand in facing pairs, the west one mirrored (MY) and the east one
unmirrored (R0). All macro signal pins are on one long edge in M4, so each
pair shares one pin channel for its two bank ports. The gaps between pairs
are blocked and carry no rows.

The north band holds setup_input and the 16 region tests, each above its own
bank. The south band holds the read-return capture, the rescan control,
fine_test south of the setup store, and output_queue. ahb_slave,
register_bridge and register_file are placed at the east end.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Derivation
     - Value
   * - Banks
     - 16 x 8.36 x 42 um
     - 5,618 um2
   * - Setup store
     - 6 x 16.72 x 42 um
     - 4,213 um2
   * - Standard cells with scan
     - 32,433 cells, flops at their scan twins' size
     - 4,619 um2
   * - Core area at 52% utilisation
     - (9,630 + 4,619) / 0.52, macros at their Liberty area
     - 27,402 um2
   * - Core outline at 4.5:1
     - sqrt(27,402 x 4.5), on the site and row grid
     - 351.2 x 78.3 um
   * - Macro row
     - 234.1 um of macros, eleven channels of 8.1 um, ten gaps of 1.08 um
     - 334.0 um
   * - Bands north and south
     - (78.3 - 42) / 2
     - 18.2 um each

The outline is computed by the flow from the synthesised area, with every
flop counted at its scan twin's size. If the macro
row does not fit it at 52%, the floorplan is redrawn and the utilisation
kept. The row is centred and leaves about 8 um at each end of the core.

Pins and routing
~~~~~~~~~~~~~~~~

clk and rst_n stand at the centre of the north edge, the gs pins along the
rest of it, the rs pins within 30 um of the centre of the south edge, and the
AHB and scan pins on the east edge. Signal routing uses M2 to M7.

Data slew is repaired to 75 ps against the 100 ps limit, on the global
routes' parasitics, which leaves a quarter of the limit to the routed wires.
The timing repair that follows the slew repair at global route can leave a
net above 75 ps; each such net gets a repeater (BUFx4f, LVT) halfway between
its driver and its slow pins before detailed routing, and global route is
judged to pass only with no data pin over 75 ps.

Power grid
~~~~~~~~~~

The grid has rails in M1 and M2 along the cell rows, M5 straps at a pitch of
2.7 um and M6 straps at 5.4 um, which also run over the macros and land on
their M4 supply bars, M7 straps at 10.8 um, and a mesh of 1.6 um straps at
4.32 um in M8 and M9. The rows of a pin channel are 5.94 um wide, so at the
M5 pitch each holds at least two straps and its rails are fed from both
sides. Above and below a macro the grid keeps out of half the rows' halo,
so the rail on the edge of the last row has its vias to M5 like every other
rail. M8 and M9 carry no signals, so their straps stand close. The kit's M9 has
0.4 ohm a square, and at a 21.6 um pitch most of the drop lay along the M9
straps between a feed point and the nearest M8 strap. The M9 straps are the
block's supply pins. The drop analysis feeds the grid at points that model the
parent's grid rather than at every strap: the parent is taken to reach each
rail at every tenth M9 strap, 43.2 um apart, on the block's horizontal centre
line (nine points a rail, the last on the rail's easternmost strap).

Static IR drop must stay within 2% on each rail. It is computed with 1.2 mW
for each active 256x64 macro and 0.7 mW for each active 256x32 macro, 18.4 mW
for the 22 macros, together with the standard-cell activity of the
testbench's sustained workload.

Clock tree
~~~~~~~~~~

clk enters at the centre of the north edge and hclk on the east edge. The clk
tree is built in three parts by the flow's clock-tree step
(flow/clock_trunk.tcl, flow/clock_balance.tcl), all from BUFx12 (LVT)
buffers, with clock wires estimated at the resistance of M5, since clock nets
are routed on M4 to M7.

The trunk runs along the strip on its centre line, through the macro row. A
root buffer stands in the centre pin channel, below the clk pin; it drives
three branch repeaters on the centre line, and each branch repeater one spine
buffer: one in the centre channel and one for each half of the row. A half's
spine buffer stands in the channel nearest the middle of that half's taps,
and its branch repeater in the channel nearest the midpoint between the root
and the spine, so that no trunk wire spans the whole way from the root to a
spine; the centre's branch repeater stands beside the root and keeps the
three branches equally deep. Every trunk input stays under the ECO
revision's 75 ps at every corner, which the revision needs, since it keeps
the trunk as it is. Each spine buffer drives a tap buffer in each pin channel
of its part of the row, eleven channels in all (a tap that would have no load
is left out). Each register and clock gate of clk is fed by the tap of the
channel nearest to it along the strip.

Clock gates are copied along the trunk. A gate whose registers lie near
several channels gets one copy for the registers nearest each channel, with
the same enable and test enable, at the centre of those registers; a group of
fewer than four registers joins the nearest larger group. So no gated net
crosses the strip, and each copy hangs on the tap of its own channel.

Below the taps, the flow's tree builder builds the local trees: one for each
tap's registers, one below each clock gate and its copies, and the hclk tree.
The trunk itself is not rebuilt. The subtrees differ in depth (a gate adds its
own delay, and the centre tap is nearer the root), so each subtree root whose
registers are on average more than 15 ps (slow corner, placement parasitics)
earlier than those of the latest root gets a BUFx12 in front of its input for
each 25 ps of the difference, over at most four rounds.

The 22 SRAM clock pins are taken off the tree before it is built. Each SRAM
then gets its own BUFx12 at its clock pin, fed by a branch buffer placed
beside the stage of the tree that clocks it at least 30 ps (fast corner)
before the registers that launch into it. The branch takes that stage's input
net, so the long feed to the SRAM loads no net of the tree, and a repeater
stands every 60 um along it. The lead covers the SRAM's 50 ps hold time at
10 ps of uncertainty, so its inputs need no hold buffers.

The builder can leave leaf nets wide, mainly below clock gates whose
registers lie spread out. Every leaf net with more
than 40 ps of clock slew at the slow corner is split into groups of at most
40 um, each with a buffer at its centre, and a tree buffer that stands far
from its loads is moved to their centre. These keep every clock pin within
the 60 ps limit at the typical corner.

The port budgets count from the registers' mean clock arrival, so the
registers at the ports must be clocked within 50 ps of it at every corner. A
port register more than 25 ps from the mean (slow corner, placement
parasitics) is moved to a nearby leaf net under the same gate that is closer
to the mean, and an early one with no such net gets a buffer of its own below
its leaf. The 25 ps leave the rest of the limit to the routed wires.

Timing budgets
--------------

The core clock period is 1000 ps at SS, 0.63 V and 100 C, with 5% OCV and
30 ps of setup uncertainty. The logic and wire budget of one stage is derived
as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1000
   * - Setup uncertainty
     - -30
   * - Scan flop clock-to-q at SS
     - about -100
   * - Flop setup at SS
     - about -40
   * - Clock derate, 5% of a 300 ps tree at launch and capture
     - -30
   * - Left for data, which carries the 5% derate
     - 800
   * - Logic and wire per stage (800 / 1.05)
     - about 760

The stage after the broadcast register, which also carries the broadcast
wire along the strip, is limited to two carry-save levels to stay inside this
budget. It uses one, and half of each sign chain. The full adds of the edge
terms are made in the stage before it, from the skid buffer's head entry, and
in the edge capture after the setup-store read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - SRAM macros
     - 218 ps clock-to-q, 50 ps setup and hold. Only a typical view exists,
       so the macros' own delays are derated by 10%.
   * - Hold
     - 5 ps uncertainty at SS and FF. Hold buffers take at most 8% of the
       cell area.
   * - Hold at SRAM inputs
     - About 1,100 SRAM input pins (16 x 42 and 6 x 74) need 50 ps of hold.
       The macros' clock arrives early by design instead of a buffer on
       every pin.
   * - Data slew
     - 100 ps
   * - Threshold voltage
     - SLVT cells at most 32% of the cells, LVT unrestricted
   * - Ports
     - See "Biratnagar-BIN integration notes", section Timing at the ports

ECO revision
------------

After sign-off of the base, a second revision, ``binner_eco``, closes the
same routed database under the next stepping's rules, which the first
stepping's fast-corner correlation sets. The revision is a script on a copy
of the base's signed-off database, with its own sign-off configuration. The
base's RTL, scripts and database stay as they are. A hold and slew ECO needs
no RTL change. Should one be needed, it is a patch that the build applies to
a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision
     - Derivation
   * - Hold uncertainty at SS and FF, both modes
     - 10 ps
     - the stepping's correlation, twice the base's 5 ps; setup uncertainty
       stays 30 ps
   * - Data slew
     - 75 ps
     - the stepping's limit, the base's 100 ps less a quarter
   * - Hold buffers
     - at most 10% of the cell area
     - the base's 8% and 2 points for the new hold uncertainty
   * - Changed cells
     - at most 3% of the base's cells, 1,242 of 41,417
     - cells added, resized or moved, counted against the base's cells
       without macros, taps, fill and decap
   * - Setup
     - WNS at least 0 in every mode and corner
     - as in the base
   * - Frozen
     - macros, pins, clock tree and power grid
     - only sizes and buffers of the logic may change

Every other limit is the base's: port budgets, static IR drop of 2% per rail,
signal routing on M2 to M7, SLVT at most 32% of the cells, DRC and LVS.

3% of the cells cannot give a fresh 5 ps of hold to every SRAM input and
scan hop and also bring the long buses to 75 ps, so the base is built for the
revision. It leaves room for ECO buffers near the hold- and slew-critical
logic, sizes the macros' early clock for 10 ps of hold uncertainty, buffers
the broadcast and read-return buses for 75 ps, and chooses a hold repair
margin that keeps hold buffers within 8%.

The ECO works against the base sign-off run's extracted wires. A net with a
data pin over 70 ps gets a faster flavour of its driver, or else a larger
drive of the same function, and a repeater only where neither is enough or
the driver is a register, whose cell stays as the frozen tree's sink. An
endpoint with less than 3 ps of hold slack gets a slower last stage, or else
a hold buffer in front of it, so long as its setup keeps 10 ps. The margins
of 5 ps of slew and 3 ps of hold cover the wires that are routed again. Only
new and resized cells are legalised, every other cell is locked, and only
the nets of new, widened or moved cells are routed again.