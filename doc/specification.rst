=====================================
Twister-OCC depth occluder
=====================================

1 Design
========

Twister-OCC computes, for every display pixel, how much of each navigation
overlay the driver sees. Scene depth arrives as samples binned into 8x8-pixel
bins. Each bin's samples are splatted into a depth bin held in flops, the
overlay triangles of that bin are rasterized against it, and the 64 visibility
bytes of the bin leave in bin order.

The block is one hard macro with two levels. The top ``occ`` holds the bin
dispatcher (``occ_dispatch``), the output merger (``occ_merge``) and the
register ring (``occ_ring``). The tile ``occ_tile`` is hardened once and placed
``TILES`` times. ``TILES`` is set in ``occ_pkg`` and is even, from 6 to 16.

2 Arithmetic
============

2.1 Formats
-----------

The formats below are exact. The reference model and the RTL give the same
bits.

======================= ============================================
Quantity                Format
======================= ============================================
Scene depth             16-bit unsigned, 1/256 m, 0xFFFF empty
Sample position         7-bit unsigned x and y, 1/16 pixel, bin-local
Edge function           24-bit two's complement at pixel centers
Edge step               16-bit two's complement per pixel
Overlay depth           24-bit unsigned, 1/65536 m, at pixel (0, 0)
Overlay depth step      20-bit two's complement per pixel
Slope                   8-bit unsigned
Visibility              8-bit unsigned
======================= ============================================

2.2 Splat
---------

Pixel (i, j) of a bin has its center at (i + 0.5, j + 0.5) pixels. A sample at
(x, y), in 1/16 pixel, covers the pixels i0 and i0 + 1 in x and j0 and j0 + 1
in y, where i0 = floor((x - 8) / 16) and j0 = floor((y - 8) / 16). Footprint
pixels outside 0 to 7 are dropped. A sample at x below 8 therefore covers
column 0 only, and one at x of 120 or more covers column 7 only.

A covered pixel takes the sample's depth when that depth is strictly less than
the stored depth. Every pixel of a bin starts at 0xFFFF, so a sample of depth
0xFFFF never writes. A sample must see the previous sample's write to the same
pixel: the samples of a bin are applied in slot order.

2.3 Raster and visibility
-------------------------

For pixel (i, j) and edge k, the edge value is
E_k = e_k + i * dx_k + j * dy_k, computed in 25-bit two's complement, which
holds every legal beat without wrapping. The pixel is inside when all three
values are zero or above (sign bit of the 25-bit value clear).

The overlay depth is Z = z0 + i * zdx + j * zdy, computed in 26-bit two's
complement. The overlay depth in 1/256 m is floor(Z / 256), an 18-bit signed
value.

For a covered pixel with scene depth D (0xFFFF reads as 65535):

    v = clamp(floor(((D - floor(Z / 256)) * slope) / 256), 0, 255)

The difference is 19-bit signed and the product 27-bit signed; the division by
256 is an arithmetic shift (floor). A pixel's visibility is the maximum of v
over the bin's triangles that cover it, and 0 where none covers it.

3 Interfaces
============

3.1 Top ports
-------------

Every data interface is valid/ready, and a transfer happens on a rising clock
edge where both are high. The top has the ports below.

=================== ===== ====== ========= =====
Port                Dir   Width  Clock     Edge
=================== ===== ====== ========= =====
clk                 in    1                south
rst_n               in    1      async     south
smp_valid           in    1      clk       west
smp_ready           out   1      clk       west
smp_data            in    256    clk       west
tri_valid           in    1      clk       north
tri_ready           out   1      clk       north
tri_data            in    256    clk       north
msk_valid           out   1      clk       east
msk_ready           in    1      clk       east
msk_data            out   128    clk       east
ring_clk            in    1                south
ring_rst_n          in    1      async     south
ring_in_valid       in    1      ring_clk  south
ring_in_data        in    8      ring_clk  south
ring_out_valid      out   1      ring_clk  south
ring_out_data       out   8      ring_clk  south
scan_mode           in    1      static    south
scan_en             in    1      shift     south
scan_in             in    19     shift     south
scan_out            out   19     shift     south
=================== ===== ====== ========= =====

3.2 Sample slots and lanes
--------------------------

A sample beat holds eight 32-bit slots. Slot j (bits 32j+31 to 32j) is lane j.
The slot fields are below.

====== ========= ==========================================
Bits   Field     Meaning
====== ========= ==========================================
15:0   depth     1/256 m, 0xFFFF empty
22:16  x         1/16 pixel within the bin
29:23  y         1/16 pixel within the bin
30     valid     the slot holds a sample
31     last      the slot closes the lane's bin
====== ========= ==========================================

A slot with neither valid nor last set is idle. A bin opens at the first slot
of its lane with valid or last set after the lane's previous bin closed. A
slot with last set and valid clear closes the bin without a sample, so an
empty bin is one such slot.

Each open bin holds one tile, so the upstream uses at most
L = min(8, enabled tiles) lanes. The block reports L in the ``LANES``
register. A slot that is not idle on a lane at or above L is discarded and
sets ``ERROR.lane``. The beat is still accepted, so the port never hangs on
such a slot.

3.3 Bin order
-------------

Bins are numbered in the order in which the dispatcher issues their closing
slots to the tiles. Within one beat, closing slots are numbered lane 0 to
lane 7. The number is given at issue to the tile, not at acceptance by the
port. The triangle stream must bring bins in this order, and the mask stream
returns them in this order. Because only closed bins are numbered, triangle
delivery never waits for the sample port.

3.4 Triangles
-------------

A triangle beat carries one triangle of the bin at the head of the triangle
order. The fields are below.

============== ==========================================================
Bits           Field
============== ==========================================================
56k+23:56k     edge k at the center of pixel (0, 0), k = 0, 1, 2
56k+39:56k+24  edge k step per pixel in x
56k+55:56k+40  edge k step per pixel in y
191:168        overlay depth at pixel (0, 0)
211:192        overlay depth step in x
231:212        overlay depth step in y
239:232        slope
253:240        reserved, zero
254            valid: the beat holds a triangle
255            last: the beat ends the bin's list
============== ==========================================================

A bin's list ends with a beat that has ``last`` set. A bin with no triangle is
one beat with ``valid`` clear and ``last`` set. A beat with both clear is
accepted and ignored.

3.5 Mask
--------

A bin leaves as four 128-bit beats, in bin order. Beat b holds rows 2b and
2b + 1. Byte n of a beat (bits 8n+7 to 8n) is the visibility of pixel
x = n mod 8, y = 2b + n / 8.

3.6 Register ring
-----------------

The ring is a byte stream with a valid bit on ``ring_clk``. A packet is a run
of bytes with valid high, and a cycle with valid low ends it. The node copies
``ring_in`` to ``ring_out`` with one cycle of latency. The packet format is
below.

===== ============================================================
Byte  Content
===== ============================================================
0     node address; this block answers 0x3C
1     bit 7 set for a write, clear for a read; bits 3:0 register
2     data bits 7:0
3     data bits 15:8
===== ============================================================

A write to this node takes effect when byte 3 arrives. For a read addressed to
this node, the node replaces bytes 2 and 3 with the register's value as they
pass. A packet for another node passes unchanged. A packet shorter than four
bytes does nothing, and bytes after byte 3 pass unchanged. After a ring reset
the node starts at the next gap.

3.7 Registers
-------------

The registers are 16 bits wide. Unlisted addresses read as zero and ignore
writes.

==== =========== ====== ================ ========================================
Addr Name        Access Reset            Bits
==== =========== ====== ================ ========================================
0    CTRL        RW     0                0 enable
1    TILE_EN     RW     one bit a tile   t enables tile t
2    LANES       RO     min(8, TILES)    3:0 L, from the tile enables in force
3    BIN_COUNT   RO     0                15:0 bins whose last mask beat has left
4    STATUS      RO                      0 configuration loaded, 1 bins in flight,
                                         2 tile enable change waiting
5    ERROR       RW1C   0                0 lane: a slot on a lane at or above L
==== =========== ====== ================ ========================================

With ``CTRL.enable`` clear, ``smp_ready`` and ``tri_ready`` stay low, and the
bins already in the tiles finish and leave. A change of ``TILE_EN`` takes
effect only at a cycle in which no lane has an open bin. ``LANES`` then
changes with it.

Writes cross from ``ring_clk`` to ``clk`` through a request and acknowledge
handshake with the data held stable. A write that arrives while a transfer is
under way marks the register set pending, and the newest values are sent when
the acknowledge returns. Status crosses back the same way, one transfer after
another, so a read returns a value at most one status transfer old.

4 Tile
======

4.1 Tile ports
--------------

Every tile input goes straight to a flop and every tile output is driven by a
flop, so no combinational path crosses the tile's edge.

=============== ===== ====== ==================================================
Port            Dir   Width  Function
=============== ===== ====== ==================================================
clk             in    1      core clock
rst_n           in    1      synchronous reset, active low, from the top
slot_data       in    32     one slot a cycle, slot format of section 3.2
tri_valid       in    1      a triangle bus beat for this tile
tri_data        in    128    triangle bus
tri_credit      out   1      one triangle queue entry freed, one-cycle pulse
mask_req        in    1      send the oldest finished bin, one-cycle pulse
mask_valid      out   1      a mask beat on mask_data
mask_data       out   128    mask beat
scan_mode       in    1      scan mode, static
scan_en         in    1      scan shift enable
scan_in         in    4      chain inputs
scan_out        out   4      chain outputs
=============== ===== ====== ==================================================

4.2 Slots
---------

The tile takes one slot each cycle and never stalls. An idle slot does
nothing. The tile holds two banks. The first non-idle slot after a close opens
a bin on the free bank, and the slot with ``last`` set closes it. The top
sends a bin's first slot only when the tile has a free bank and no open bin,
so the tile never sees a slot that it cannot take.

4.3 Triangles and credits
-------------------------

Each triangle beat of the port travels as two bus beats on consecutive cycles
with ``tri_valid`` high: bits 127:0 first, then bits 255:128. The marker beat
of a bin with no triangle travels the same way. The tile's queue holds two
triangles. The top starts with two credits a tile and sends a triangle only
when it holds a credit for that tile. The tile pulses ``tri_credit`` once for
each triangle that leaves its queue.

A tile takes triangles in the order of its own bins' closing slots. It
rasterizes a bank only after it has written that bank's closing slot, and a
triangle that arrives earlier waits in the queue.

4.4 Mask beats
--------------

The top pulses ``mask_req`` once for each of the tile's bins, in the tile's
bin order, and never has more than two requests open at one tile. The tile
sends the requested bin's four beats on four consecutive cycles once the bin
is finished, the first no earlier than two cycles after the request reaches
the port. The bank is set to 0xFFFF in the cycle that the fourth beat leaves,
and it can open a new bin from the next cycle.

4.5 Rate
--------

A tile retires a bin of S samples and P triangles in about S + 16P + 24
cycles. It rasterizes a 4x1 pixel group a cycle, 16 cycles a triangle, in the
order row 0 x 0 to 3, row 0 x 4 to 7, row 1 x 0 to 3 and so on.

5 Top
=====

5.1 Dispatcher
--------------

The dispatcher (``occ_dispatch``) takes the sample beat into a two-entry skid
buffer at the west edge, so ``smp_ready`` comes from a flop. It keeps each
lane's tile, opens bins on available tiles, and sends each tile its lane's
slot. It can open a bin on every lane of one beat when enough tiles are
available, and otherwise holds the beat. A tile is available when it is
enabled, has no open bin and has a free bank by the dispatcher's own count.
Lanes that open in one beat take the available tiles in ascending tile order,
lane 0 first. The dispatcher appends each closed bin's tile to the bin-order
queue (2 x ``TILES`` entries) when it issues the closing slot.

5.2 Triangle path
-----------------

The triangle path takes ``tri_data`` into a skid buffer in the center column
and sends each beat on the 128-bit broadcast bus, two bus beats a triangle
beat, to the tile of the bin at the head of the triangle order. It waits for a
credit of that tile and for the bin to be numbered. The beat with ``last`` set
moves the triangle order to the next bin.

5.3 Merger
----------

The output merger (``occ_merge``) reads the bin-order queue, requests the
head bin's four beats from its tile, and passes them to a credit-counted
output FIFO at the east edge that drives ``msk_valid`` and ``msk_data`` from
flops. It returns the bank to the dispatcher's count after the fourth beat
arrives. It never lets two tiles drive the mask bus in one cycle.

6 Clocks, resets and scan
=========================

6.1 Clocks
----------

``clk`` runs at 741 ps. ``ring_clk`` runs at 5 ns and is asynchronous to
``clk``. In ``shift`` both run at 10 ns.

6.2 Resets
----------

Each reset asserts asynchronously into its own reset synchronizer
(``occ_reset_sync``), and every other flop has a synchronous reset or none.
The synchronized core reset is pipelined to each tile in two stages. While
``scan_mode`` is high the reset synchronizers are bypassed and their outputs
are held inactive.

The output of each reset synchronizer forces its domain's handshake outputs
low at once, without waiting for a clock edge: ``smp_ready``, ``tri_ready``
and ``msk_valid`` for ``rst_n``, and ``ring_out_valid`` for ``ring_rst_n``.
No port accepts a transfer while the logic behind it is in reset.

A reset of one domain clears that domain only.

* ``rst_n`` alone discards every bin in the dispatcher, the tiles and the
  merger, clears ``BIN_COUNT`` and ``ERROR``, and returns the core's copies
  of ``CTRL`` and ``TILE_EN`` to their reset values. The bench's sources on
  the sample and triangle ports and its sink on the mask port share
  ``rst_n``.
* ``ring_rst_n`` alone returns the ring's registers to their reset values and
  drops any packet in progress. The core sees the ring reset through a
  synchronizer and holds its data ports not ready. Bins in flight continue.

After either reset ends, the ring sends every control register across the
crossing again: after a ring reset its reset values, after a core reset the
values it holds. The core detects the reload need through the status
crossing (``STATUS.loaded`` clear). The sample and triangle ports stay not
ready until that reload has landed.

The minimum lengths are below. A shorter pulse is not supported.

=========== =================== ===============================================
Reset       Minimum length      Reason
=========== =================== ===============================================
rst_n       16 ``clk`` cycles   two synchronizer stages, two pipeline stages
                                to the tiles, the tile's input flop and the
                                deepest pipeline it must clear
ring_rst_n  4 ``ring_clk``      two synchronizer stages, then the core's
            cycles              synchronizer must see the reset
=========== =================== ===============================================

6.3 Scan
--------

Every flop is scanned except the asynchronous flops of the reset
synchronizers. The tile has four chains. The top joins the tiles of each
quarter of the floorplan in series, chain by chain, so chain 4q + c runs
through chain c of each tile of quarter q. Chains 16 and 17 hold the top's
core flops and chain 18 the ring's flops. Quarter 0 is north-west, 1
north-east, 2 south-west and 3 south-east. Tiles are numbered west to east,
the north row first. Clock gates take ``scan_en`` on their test input. No
chain mixes clocks. In the RTL the scan outputs are tied low; the chains are
stitched in the layout.
