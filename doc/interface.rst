Biratnagar-BIN interface
========================

The binner takes primitives from geometry setup on the gs link, bins them into
the 16 regions of its 512 x 512-pixel window, and sends one beat for each
(region, primitive) pair to the rasterizer on the rs link. Software reads and
writes its registers over AHB-Lite. This document gives what is seen at the
ports and registers, fully enough to verify the block from it.

Ports
-----

======================  =====  =====  =======  =====================================================
Port                    Dir    Width  Clock    Description
======================  =====  =====  =======  =====================================================
clk                     in     1               Core clock, 1.0 GHz
rst_n                   in     1      async    Core reset, active low
gs_valid                in     1      clk      Primitive valid
gs_ready                out    1      clk      Primitive accepted when high with gs_valid
gs_data                 in     256    clk      Primitive (see `Primitive format`_)
rs_valid                out    1      clk      Beat valid
rs_ready                in     1      clk      Beat taken when high with rs_valid
rs_data                 out    64     clk      Beat (see `Beat format`_)
hclk                    in     1               AHB clock, 500 MHz, asynchronous to clk
hresetn                 in     1      hclk     AHB reset, active low, released on an hclk edge
hsel                    in     1      hclk     AHB-Lite slave select
haddr                   in     12     hclk     Byte address
htrans                  in     2      hclk     Transfer type
hwrite                  in     1      hclk     Write when high
hsize                   in     3      hclk     Transfer size, word (3'b010) only
hready                  in     1      hclk     Previous transfer done
hwdata                  in     32     hclk     Write data
hrdata                  out    32     hclk     Read data
hreadyout               out    1      hclk     Transfer done
hresp                   out    1      hclk     Error response when high
scan_en                 in     1               Scan shift enable, also the clock gates' test enable
scan_mode               in     1               Test mode, bypasses the reset synchroniser
scan_in                 in     8               Scan chain inputs
scan_out                out    8               Scan chain outputs
======================  =====  =====  =======  =====================================================

In functional mode scan_en and scan_mode are held low.

Both links are valid/ready links. A transfer takes place at a rising edge of
clk at which valid and ready are both high. The sender holds valid and the data
unchanged until the transfer. The binner's gs_ready and rs_valid change only
after a rising edge of clk, including when the core reset is asserted, and
neither depends combinationally on an input.

Primitive format
----------------

=========  ===========  ==============================================================
Bits       Field        Description
=========  ===========  ==============================================================
15:0       a0           Edge 0 x coefficient, signed
31:16      b0           Edge 0 y coefficient, signed
63:32      c0           Edge 0 constant, signed
127:64     edge 1       a1, b1, c1 in the same layout
191:128    edge 2       a2, b2, c2 in the same layout
200:192    x_min        Bounding box, inclusive, in pixels, 0 to 511
209:201    x_max
218:210    y_min
227:219    y_max
243:228    tag          Returned in every beat of the primitive
244        end_of_pass  Last primitive of the pass
255:245    reserved     Ignored
=========  ===========  ==============================================================

An edge is E(x, y) = a x + b y + c, evaluated exactly. Every value of E in the
window fits in 33 bits, signed, so it never wraps. A pixel (x, y) is inside the primitive when
E(x, y) >= 0 for all three edges.

Binning rules
-------------

The window holds 16 regions of 128 x 128 pixels, region r at column r[1:0] and
row r[3:2], so its pixels are x0 = 128 r[1:0] to x0 + 127 and y0 = 128 r[3:2]
to y0 + 127. A region holds 16 tiles of 32 x 32 pixels, tile t at column
t[1:0] and row t[3:2] within the region.

A square of side s at (x0, y0) is rejected by an edge when E < 0 at the
square's corner that maximises E, that is at x = x0 + (a >= 0 ? s - 1 : 0) and
y = y0 + (b >= 0 ? s - 1 : 0).

A primitive touches region r when its bounding box overlaps the region
(x_min <= x0 + 127, x_max >= x0 and the same in y) and no edge rejects the
region. A primitive that touches no region is culled. Its tile range in a
touched region is its bounding box clipped to the region, in tiles:

* tile_x0 = (max(x_min, x0) - x0) / 32 and tile_x1 = (min(x_max, x0 + 127) - x0) / 32
* tile_y0 and tile_y1 the same in y.

The rules apply as written to a box whose minimum lies above its maximum.

The tile mask of a beat has bit t set when tile t lies in the tile range and no
edge rejects the tile (s = 32). The mask can be zero.

Buffers
-------

The block holds two buffers, 0 and 1. After a core reset buffer 0 is open and
buffer 1 is free. Primitives that are not culled are added to the open buffer
in the order in which they were accepted, each at the next slot (0, 1, 2 and so
on). Each region of a buffer has a list of at most 128 entries.

The open buffer is closed

1. after a primitive that brings a region's list to 128 entries,
2. after the primitive that takes slot 255,
3. after a primitive with end_of_pass set, culled or not,
4. by a flush (see `Flush`_), if it holds at least one primitive.

A closed buffer is sent on rs once the other buffer has been sent. The buffers
then swap: the closed one is sent while the other one is open and takes
primitives. While a closed buffer waits for the other one to finish sending,
primitives wait at the input and gs_ready falls once its buffer of two is
full. No primitive is lost or reordered.

A culled primitive takes no slot and writes nothing, but its end_of_pass still
closes the open buffer, even when the buffer is empty.

Beat order
----------

A closed buffer is sent as one beat for each entry of each region's list. The
beats of one region are sent together, in the order in which their primitives
were accepted. The order of the regions within a buffer is free: the block
picks it to avoid contending with the appends. Buffers are sent in the order in
which they were closed.

The last beat of a region carries end_of_region. The last beat of a buffer
carries end_of_buffer, and end_of_pass when the buffer was closed by a
primitive with end_of_pass. A closed buffer with no entries is sent as one
marker beat: tile_mask, slot, region and tag zero, end_of_region low,
end_of_buffer high, end_of_pass as above.

Beat format
-----------

=========  ==============  ========================================================
Bits       Field           Description
=========  ==============  ========================================================
15:0       tile_mask       Tiles of the region that the primitive touches
23:16      slot            The primitive's slot in its buffer
27:24      region          Region of this beat
43:28      tag             The primitive's tag
44         buffer          Buffer that the beat comes from
45         end_of_region   Last beat of this region in this buffer
46         end_of_buffer   Last beat of this buffer
47         end_of_pass     Last beat of a buffer closed by end_of_pass
63:48      reserved        Zero
=========  ==============  ========================================================

Rates and latency
-----------------

With no bank conflict the block accepts one primitive in every cycle and sends
one beat in every cycle. A primitive waits at the append stage until every bank
that it touches is granted to it in the same cycle. When the append and the
rescan want one bank, the side that lost the last conflict, on whichever bank
it fell, wins, so each side gets an access at least every second cycle, also
when a primitive touches several regions.

Rescan latency is the number of cycles from a bank grant for a rescan read to
the first cycle in which its beat is on the port (rs_valid high), less the
cycles in between in which the port held a beat that was not taken (rs_valid
high, rs_ready low). It is at most 8 cycles for every beat. To keep that
bound after a stall, the block keeps at most 9 reads granted whose beats have
not yet been taken. The register LATENCY_MAX holds the largest rescan latency
seen.

With FINE_TILES_PER_CYCLE = 16 (the built value) the fine test takes one entry
in every cycle. With 8 it takes one entry in every second cycle.

Flush
-----

A write of 1 to CONTROL.FLUSH requests a flush. When the request reaches the
core, gs_ready falls at the next edge and stays low until the flush has been
applied. The flush covers every primitive accepted before gs_ready fell for
it. Those primitives reach the append stage, and the open buffer is then
closed if it holds at least one primitive. If the open buffer is already
closed and waits to swap, the flush waits for the swap and then applies to the
new open buffer. A flush that meets an empty open buffer does nothing.
STATUS.FLUSH_PENDING is high from the request's arrival until the flush has
been applied. Requests that arrive while a flush is pending are merged into
it.

The request crosses from hclk to clk, so it reaches the core some cycles after
the write's address phase, and the write can complete before or after the
flush is applied. As seen from AHB, a flush therefore covers every primitive accepted
before the write's address phase and none accepted after the write completed.
A primitive accepted during the write's wait states may fall on either side,
and the split lies at one point in the order of acceptance.

Registers
---------

Registers are 32 bits wide, at word addresses. Only word accesses (hsize
3'b010 at an address with haddr[1:0] zero) are accepted. Any other access
completes at once with an ERROR response and has no effect. An access to an
address that holds no register reads zero, ignores a write and completes with
OKAY.

=======  ==============  ======  ===========  =================================================
Offset   Name            Access  Reset        Description
=======  ==============  ======  ===========  =================================================
0x000    ID              RO      0x42494E01   Block identifier
0x004    CONTROL         WO      0            Bit 0 FLUSH: write 1 to request a flush; reads 0
0x008    CONFIG          RW      0x00000001   Bit 0 GS_ENABLE: when 0, gs_ready stays low
0x00C    STATUS          RO      see below    Buffer and flush state
0x010    PRIMITIVES      RW      0            Primitives accepted on gs
0x014    CULLED          RW      0            Primitives culled
0x018    ENTRIES         RW      0            Entries appended to region lists
0x01C    BEATS           RW      0            Beats taken on rs
0x020    BUFFERS         RW      0            Buffers closed
0x024    CONFLICTS       RW      0            Cycles in which a primitive at the append stage
                                              waited for a bank held by the rescan
0x028    LATENCY_MAX     RW      0            Bits 4:0: largest rescan latency seen, in cycles
=======  ==============  ======  ===========  =================================================

Bits that the map does not name read zero and ignore writes.

STATUS fields:

======  ==============  ===========================================================
Bits    Field           Description
======  ==============  ===========================================================
0       OPEN_BUFFER     Index of the open buffer
1       CLOSE_PENDING   The open buffer is closed and waits to swap
2       RESCAN_BUSY     A closed buffer is being read by the rescan. It falls after
                        the buffer's last read, while its beats may still wait on rs.
3       FLUSH_PENDING   A flush was requested and not yet applied
16:8    SLOTS           Primitives in the open buffer, 0 to 256
31:17   reserved        Zero
======  ==============  ===========================================================

The counters are 32 bits and wrap. A write stores the written value. When a
counted event falls in the same cycle as the core's update of the counter by a
write, the written value is stored and that event is not counted.
LATENCY_MAX takes the larger of its value and each new latency. A write stores
the written value (bits 4:0), and a new latency in the same cycle is not kept.

Register accesses cross from hclk to clk and back, so each one takes 9 to 10
hclk cycles of wait states (hreadyout low) at the rated clocks. A read of a
counter returns its value at one core cycle between the address phase and the
response. The crossing is built for an hclk period of 0.8 to 3 times the clk
period.

AHB responses
-------------

An access is taken in an address phase with hsel, htrans[1] and hready high.
IDLE and BUSY transfers get a zero-wait OKAY response. An ERROR response takes
two cycles, hresp high in both and hreadyout low in the first, as AHB-Lite
requires.

Resets
------

The core reset rst_n is asynchronous. It is synchronised to clk, both when it
is asserted and when it is released. One cycle after the synchronised reset is
asserted gs_ready and rs_valid are low, and one cycle later the logic behind
them is reset. On release the logic leaves reset first and gs_ready may rise
one cycle later. The port closes before, and opens after, the logic behind it.
With scan_mode high the synchroniser is bypassed, so gs_ready and rs_valid
are low from the first clk edge after rst_n falls.

A core reset alone clears all core state: both buffers are emptied, the beats
waiting on rs are dropped, primitives accepted but not yet appended are
dropped, the configuration and the counters take their reset values, and
buffer 0 is open again. The AHB side learns of a core reset through a
synchroniser, about 6 hclk cycles after rst_n falls. An access that completes
before then completes as if the reset had come after it. From then on, an
access to a register completes with an ERROR response and has no effect, and
so does an access already waiting for the core. This lasts until about 20 hclk
cycles after rst_n rises, when the first access completes with OKAY again. An
address outside the registers is answered by the AHB slave itself and gets
OKAY during a core reset too.

The AHB reset hresetn is synchronous to hclk. An AHB reset alone resets the
AHB slave and its half of the register crossing: an access in progress is
abandoned, and the core finishes or drops it without side effects on later
accesses. Binning goes on unchanged, and the configuration and counters keep
their values. The AHB slave answers the first address phase after hresetn
rises. A register access taken in the first 7 hclk cycles after hresetn rises
waits until the core side has cleared its half of the crossing, so it takes
about 16 wait states.

Where requests meet
-------------------

====================================================================  ============================================================
Case                                                                  Outcome
====================================================================  ============================================================
Append and rescan on one bank in one cycle                            The side that lost the last conflict wins. Both complete.
                                                                      The beat order is as in `Beat order`_.
An append and a swap in one cycle                                     The swap takes effect first. A primitive waiting to append
                                                                      goes into the newly opened buffer.
A flush and an end_of_pass primitive                                  The end_of_pass closes its buffer. The flush then finds the
                                                                      next buffer empty and does nothing, unless primitives
                                                                      accepted before the flush went into it.
A counter event or a new latency and an AHB write of that register    The written value is stored and the event is not counted.
An AHB access during a core reset                                     ERROR, no effect.
rs_ready low at a buffer end                                          The end_of_buffer beat waits. The next buffer's reads go on
                                                                      while the output queue has room, behind it in order.
A flush while the open buffer waits to swap                           The flush waits for the swap and applies to the new buffer.
GS_ENABLE cleared with primitives in flight                           The accepted primitives are binned; no new one is accepted.
====================================================================  ============================================================
