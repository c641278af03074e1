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

The block is built on ASAP7 and runs at 1.35 GHz. A tile takes one sample a
cycle without stalling, and the block takes up to min(8, ``TILES``) samples a
cycle. The behaviour seen at the ports and registers, with the outcome of
every collision, is given in the interface document (Twister-OCC interface).

2 Arithmetic
============

2.1 Formats
-----------

The formats below are exact. The reference model and the RTL give the same
bits.

======================= ============================================
Quantity                Format
======================= ============================================
Scene depth             16-bit unsigned, 1/256 m, 256 to 65534
                        measured, 0 to 255 near, 0xFFFF empty
Sample position         7-bit unsigned x and y, 1/16 pixel, bin-local
Edge function           24-bit two's complement at pixel centers
Edge step               16-bit two's complement per pixel
Overlay depth           26-bit two's complement, 1/65536 m, at pixel (0, 0)
Overlay depth step      20-bit two's complement per pixel
Slope                   8-bit unsigned
Visibility              8-bit unsigned
======================= ============================================

A near depth (0 to 255) lies below 1.000 m and has bits 15:8 all zero.
Section 2.2 gives how release 1.4 treats a sample of near depth.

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

From release 1.4 a near sample, whose depth is below 256, writes no pixel,
as a sample of depth 0xFFFF. The stereo pair behind the windscreen can match
raindrops and dirt on the glass, which lie less than 1 m from the driver's
eyes, and no scene point lies that near. The split is exact at the boundary.
A sample of depth 255 is dropped, and one of depth 256 writes as any
measured depth does. The rule changes nothing else about the slot. A near
sample opens a bin as any sample does, closes its lane's bin when ``last``
is set and takes its place in slot order, and the tile still takes one slot
a cycle without stalling. A near sample therefore counts in the S of the
tile's rate (section 4.5).

A pixel that only near samples cover stays empty (0xFFFF) and takes the
empty-pixel rule of release 1.2 (section 2.3). Under a covering triangle
whose slope is above 0 its visibility is 255, under slope 0 it is 0, and
where no triangle covers it the visibility is 0, as for every pixel. A near
sample never hides a measured depth, whichever of the two comes first.

The cases below show the rule on one pixel, with depths in 1/256 m. Each
triangle covers the pixel with an overlay depth of 40 m (10,240), and its
slope is 8 unless the case gives 0. Release 1.3 applied every sample, so the
near depth entered the formula of section 2.3.

===================== ======================= =========== ======= =======
Case                  Samples on the pixel,   Pixel after Release Release
                      in slot order           the splat   1.3 v   1.4 v
===================== ======================= =========== ======= =======
near over far         15,360 (60 m), then 200 15,360      0       160
far over near         200, then 15,360        15,360      0       160
near alone, slope 8   200                     0xFFFF      0       255
near alone, slope 0   200                     0xFFFF      0       0
boundary, dropped     255                     0xFFFF      0       255
boundary, written     256                     256         0       0
near with ``last``    200 with ``last`` set,  0xFFFF      0       255
                      the bin's only sample
===================== ======================= =========== ======= =======

In release 1.3 the near sample of the first two cases left 200 in the pixel,
and the raindrop hid an overlay that the scene behind it leaves visible. In
the last case the slot closes the bin and the bin is numbered in slot order
(section 3.3), as for any closing slot. Every pixel of that bin stays empty
and takes the empty-pixel rule.

2.3 Raster and visibility
-------------------------

For pixel (i, j) and edge k, the edge value is
E_k = e_k + i * dx_k + j * dy_k, computed in 25-bit two's complement, which
holds every legal beat without wrapping. The pixel is inside when all three
values are zero or above (sign bit of the 25-bit value clear).

The overlay depth is Z = z0 + i * zdx + j * zdy, computed in 27-bit two's
complement. The overlay depth in 1/256 m is floor(Z / 256), a 19-bit signed
value. The start depth z0 is signed, because the plane of a legal triangle can
leave 0 to 256 m at pixel (0, 0) when that pixel lies outside the triangle
(an arrow on row 7 at 220 m that falls 6 m a row is at 262 m there).

For a covered pixel with a measured scene depth D (256 to 65534), the
visibility under one triangle is

    v = clamp(floor(((D - floor(Z / 256)) * slope) / 256), 0, 255)

The difference is 19-bit signed and the product 27-bit signed. The division
by 256 is an arithmetic shift (floor). A pixel's visibility is the maximum of
v over the bin's triangles that cover it, and 0 where none covers it.

An empty pixel, whose scene depth is still 0xFFFF after the splat, holds no
measured depth (the sensors saw nothing there, or nothing within their
range). From release 1.2 a covered empty pixel takes v = 255 under a triangle
whose slope is above 0, and v = 0 under a triangle whose slope is 0,
whatever the overlay depth. The rule before it, in release 1.1, read an
empty pixel as D = 65535 in the formula. The pixel then counted as a surface
at 255.996 m and dimmed or hid overlays that nothing occludes.

The cases below compare the two rules for an empty pixel under one triangle,
with the overlay depth floor(Z / 256) in 1/256 m.

=========== ============================== ========================= =============
Triangle    Overlay depth                  Release 1.1 v             Release 1.2 v
=========== ============================== ========================= =============
slope 1     40 m (10,240)                  floor(55,295 / 256) = 215 255
slope 2     200 m (51,200)                 floor(28,670 / 256) = 111 255
slope 255   beyond 256 m (65,536 or more)  0 (negative difference)   255
slope 0     any                            0                         0
=========== ============================== ========================= =============

2.4 Widths and ranges
---------------------

Every intermediate value has a width that holds its whole range, so no
legal input wraps and the only rounding is the two floors of section 2.3. The
ranges below follow from the field widths with i and j from 0 to 7.

======================= =========== ============================================
Value                   Width       Range
======================= =========== ============================================
i * dx_k + j * dy_k     25 signed   at most 14 x 2^15 = 458,752 in magnitude
E_k                     25 signed   at most 2^23 + 458,752 = 8,847,360 in
                                    magnitude, below 2^24
i * zdx + j * zdy       24 signed   at most 14 x 2^19 = 7,340,032 in magnitude
Z                       27 signed   -40,894,464 to 40,894,463, below 2^26
floor(Z / 256)          19 signed   -159,744 to 159,743
D - floor(Z / 256)      19 signed   -159,743 to 225,279
product with slope      27 signed   -40,734,465 to 57,446,145
floor(product / 256)    19 signed   -159,119 to 224,399, then clamped to 0..255
======================= =========== ============================================

The floors round toward minus infinity for negative values as well. An
overlay behind the scene (floor(Z / 256) above D) gives a negative difference,
and its visibility is clamped to 0. The ranges take D over its whole 16-bit
field, so they also hold for the measured depths to which the formula
applies. From release 1.4 these are 256 to 65534, because a near sample
writes no pixel (section 2.2). The narrower range changes no width. An empty
pixel takes no part in the formula (section 2.3).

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

Every output is driven by a flop, apart from the reset forcing of section 6.2.
No ready depends on the valid of its own port in the same cycle.

3.2 Sample slots and lanes
--------------------------

A sample beat holds eight 32-bit slots. Slot j (bits 32j+31 to 32j) is lane j.
The slot fields are below.

====== ========= ==========================================
Bits   Field     Meaning
====== ========= ==========================================
15:0   depth     1/256 m, 0xFFFF empty, below 256 near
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

The dispatcher applies this rule when it issues a beat to the tiles, with the
L in force in that cycle. A discarded slot takes no tile, and a discarded
closing slot numbers no bin. With all tiles disabled L is 0, and every slot
that is not idle is discarded.

3.3 Bin order
-------------

Bins are numbered in the order in which the dispatcher issues their closing
slots to the tiles. Within one beat, closing slots are numbered lane 0 to
lane 7. The number is given at issue to the tile, not at acceptance by the
port. The triangle stream must bring bins in this order, and the mask stream
returns them in this order. Because only closed bins are numbered, triangle
delivery never waits for the sample port.

Beats are issued in the order in which they were accepted, so the order is the
order of the closing slots in the accepted stream. The upstream can therefore
count it without knowing when a beat is issued.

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
193:168        overlay depth at pixel (0, 0), two's complement
213:194        overlay depth step in x
233:214        overlay depth step in y
241:234        slope
253:242        reserved, zero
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

Bits 6:4 of byte 1 are ignored. The node reads the whole 16-bit register in
the cycle in which byte 1 passes and sends bits 7:0 and 15:8 of that one
value as bytes 2 and 3, so a read is never torn. A read packet that ends after byte 2 still
has byte 2 replaced, because the node cannot know the length in advance. A
short packet therefore changes no register but may carry read data.

After a ring reset the node neither forwards nor parses until it has seen a
cycle with ``ring_in_valid`` low. The rest of a packet that was under way when
the reset ended is dropped, and ``ring_out_valid`` stays low until that gap
has passed. The next node has seen a gap during the reset, so forwarding the
rest would make it read a data byte as a header. The first packet after the
gap is forwarded and answered as usual.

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
4    STATUS      RO     0                0 configuration loaded, 1 bins in flight,
                                         2 tile enable change waiting
5    ERROR       RW1C   0                0 lane: a slot on a lane at or above L
6    TILE_ACT    RO     one bit a tile   t: tile t is enabled in the core now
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

The bits that the table leaves out read as zero and ignore writes. Further
rules for single registers are below.

* ``CTRL`` and ``TILE_EN`` read back from the ring's own copy, so a read
  returns the written value at once, before it takes effect in the core.
* ``TILE_EN`` bits at and above ``TILES`` read as zero and ignore writes. The
  reset value is ``TILE_EN_RESET`` of ``occ_pkg`` (0x0FFF at 12 tiles).
* ``BIN_COUNT`` counts the transfers of a bin's fourth mask beat at the port,
  and wraps from 0xFFFF to 0.
* ``STATUS.loaded`` is set in the core when a control transfer lands, and
  cleared by a core reset and while the core sees a ring reset.
* ``STATUS`` bit 1 is set while the sample skid buffer holds a slot that
  is not idle, while any lane has an open bin, or while any numbered bin has
  not yet sent its fourth mask beat through the port.
* ``STATUS`` bit 2 is set while the core holds a ``TILE_EN`` value that
  differs from the one in force.
* ``TILE_ACT`` is the tile enable mask in force in the dispatcher, which
  ``LANES`` follows. It differs from ``TILE_EN`` while a change waits.
* ``ERROR.lane`` is cleared by writing 1 to bit 0. The ring toggles a clear
  generation bit, which crosses with the control set, and the core clears the
  bit in the cycle in which the new generation lands. If a slot is discarded
  in the same cycle, the new error wins and the bit stays set. Every write of
  1 must clear, also when two such writes wait for the same transfer. After a
  ring reset the ring takes its generation from the echo in the second
  status transfer that lands, which the core samples after the reset has
  ended, so the reset leaves the core's bit as it is, also when it cuts a
  control transfer that carries a clear. A write of 1 made before that
  transfer still clears.
* The read-only registers and ``ERROR`` are read from the ring's copy of the
  last status transfer. After a ring reset they read their reset values until
  the first status transfer lands, and then the core's values, which the ring
  reset did not change. ``ERROR`` can read zero until the second lands.

3.8 Crossing times
------------------

Each crossing is a four-phase handshake. The sender loads a holding register
and raises its request. The receiver sees the request through a two-stage
synchronizer, loads the held data and raises its acknowledge, and each side
then returns its signal low in turn. A change at a synchronizer's input is
seen at its output after at most three edges of the receiving clock (one to
capture, one more when the first stage resolves late, one for the second
stage), and is acted on at the next edge. One step of the handshake therefore
takes at most four edges of the receiving clock. Because four ``clk`` cycles
(2.96 ns) are shorter than one ``ring_clk`` cycle, a whole transfer ends at
most eight ``ring_clk`` cycles after its request rises.

The control set (``CTRL``, ``TILE_EN`` and the ``ERROR`` clear) crosses from
the ring to the core as one transfer, so writes to two registers that share a
transfer take effect in the same ``clk`` cycle. The times from the ring edge
that takes byte 3 of a write to the first ``clk`` edge at which the ports
follow the new value are below. R is the ``ring_clk`` period and C the ``clk``
period.

=================================== ================= ===========
Case                                Bound             Time
=================================== ================= ===========
no transfer under way               1 R + 5 C         under 9 ns
a transfer started at that edge     8 R + 5 C         under 44 ns
=================================== ================= ===========

The first case is one ring cycle to load the holding register and raise the
request, four ``clk`` edges to load the core's copy, and one edge for the
ports' flops. In the second case the write is pending until the running
transfer ends (eight ring cycles), and the new request rises at that edge.
The RTL must meet these bounds. A ``TILE_EN`` change then waits as section
3.9 says. After a ring reset no control transfer leaves before the second
status transfer has landed (section 6.2). A write taken before then waits for
it, and the control set leaves with the write one ring cycle after the edge
that loads the second status transfer.

The core samples the status set (``LANES``, ``BIN_COUNT``, ``STATUS``,
``ERROR`` and ``TILE_ACT``) in one ``clk`` cycle when it raises its request, and the ring loads
all of it in one ``ring_clk`` cycle, so a read never mixes two snapshots. The
ring's copy is at most one transfer plus one load old, that is
12 R + 8 C (under 66 ns). The first transfer after a ring reset can be
older, because the core holds its request through the reset and the ring
then loads a snapshot from the start of the reset.

``ERROR`` reads as zero from the write of a clear until a status transfer
returns the new clear generation from the core. From then on it reads the
core's bit, which is set again if a slot was discarded in the cycle of the
clear or later. The core echoes the generation in the same cycle as it
clears, so the ring never pairs the new generation with an error from before
the clear. The echo arrives within 8 R + 5 C plus 12 R + 8 C of the write
(under 110 ns).

The holding register of each crossing changes only while its request is low
and its acknowledge has been seen low, and it has no reset. A reset of either
side can then never change the data under a receiver that is still loading it.

3.9 Changing the tile enables
-----------------------------

The dispatcher switches to a new ``TILE_EN`` at the end of a cycle after whose
issue no lane has an open bin. Beats issued from the next cycle on are checked
against the new L and open bins on the new set of tiles. A disabled tile keeps
its closed bins, which finish and leave in bin order. Several writes while the
change waits leave the newest value.

Under steady traffic the lanes are rarely all closed at once, so software
changes the enables in the steps below.

1. Write ``TILE_EN``.
2. Let the upstream close the bin on every lane and then send only idle slots.
3. Read ``TILE_ACT``, from 20 R + 13 C (under 110 ns) after the write of
   ``TILE_EN`` on, until it equals ``TILE_EN``, and read ``LANES``.
4. Resume traffic on lanes 0 to L - 1.

4 Tile
======

4.1 Tile ports
--------------

Every functional tile input goes straight to a flop and every tile output is
driven by a flop, so no combinational path crosses the tile's edge. The scan
inputs are the exception: ``scan_en`` drives the test pins of the clock gates
and the scan multiplexers, and ``scan_in`` the first scan flop of each
chain.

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
beats of the port. The top starts with two credits a tile and sends a beat
only when it holds a credit for that tile. The tile pulses ``tri_credit``
once for each beat that leaves its queue, a triangle, a marker or a beat with
both flags clear alike. A triangle leaves the queue when the rasterizer takes
it, at the start of its 16 cycles.

A tile takes triangles in the order of its own bins' closing slots. It
rasterizes a bank only after it has written that bank's closing slot, and a
triangle that arrives earlier waits in the queue.

The first raster read of a bank comes no earlier than the cycle after the
closing slot's write, whichever of the slot and the triangle arrived first.
A triangle and a slot that arrive in the same cycle are both taken.

4.4 Mask beats
--------------

The top pulses ``mask_req`` once for each of the tile's bins, in the tile's
bin order, and never has more than two requests open at one tile. The tile
sends the requested bin's four beats on four consecutive cycles once the bin
is finished, the first no earlier than two cycles after the request reaches
the port. ``mask_data`` is zero while ``mask_valid`` is low, so the top may
combine the tiles' mask outputs with OR. The bank is set to 0xFFFF in the
cycle that the fourth beat leaves, and it can open a new bin from the next
cycle.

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
available, and otherwise holds the beat. The dispatcher appends each closed
bin's tile to the bin-order queue (2 x ``TILES`` entries) when it issues the
closing slot.

Each lane owns a group of tiles. When tile enables take effect, the enabled
tiles are dealt to the L lanes in ascending tile order: the k-th enabled tile
(from k = 0) joins the group of lane k mod L. Every lane therefore owns at
least one tile, and at 16 tiles each of the eight lanes owns two. A tile is
available when it has no open bin and has a free bank by the dispatcher's own
count. A lane that opens a bin takes the lowest-numbered available tile of
its own group. A beat issues only when every lane that opens in it finds
such a tile, and otherwise waits whole in the skid buffer. The dispatcher
issues no beat in the four cycles after tile enables take effect, while the
groups are dealt again.

A tile whose bin closes in a beat is not available in that beat, and is
available from the next beat. A bank that the merger returns in a cycle
counts as free from the next cycle. Because only lane j opens bins on the
tiles of its group, and lane j has at most one open bin, a lane that opens a
bin always finds a tile of its group that is not splatting. It waits only
for a free bank, and banks free through the triangle and mask streams alone,
so the sample port never deadlocks.

The groups replace an earlier rule in which the opening lanes of a beat took
the available tiles of the whole block in ascending order. That rule needs
prefix counts over eight lanes and sixteen tiles and the table updates in one
cycle, and its trial synthesis missed the 741 ps clock by about 315 ps at
the slow corner. The groups need one priority choice a lane, over its own
tiles, and no count across lanes. Tile assignment is not visible at the
ports, so the change moves no port behaviour other than stall cycles.

5.2 Triangle path
-----------------

The triangle path takes ``tri_data`` into a skid buffer in the center column
and sends each beat on the 128-bit broadcast bus, two bus beats a triangle
beat, to the tile of the bin at the head of the triangle order. It waits for a
credit of that tile and for the bin to be numbered. The beat with ``last`` set
moves the triangle order to the next bin.

A beat with ``valid`` and ``last`` both clear is dropped when it reaches the
head of the skid buffer. It waits neither for a credit nor for a numbered bin.

A beat with ``last`` set that finds no credit for its tile moves into a
one-beat park register, and the triangle order moves to the next bin, so
the next bin's beats can pass it. The parked beat is sent first once its
tile has a credit, and a later beat for the same tile waits until it has
left, so every tile still takes its lists in its own bin order. A second
beat that finds no credit waits at the head of the skid buffer while the
park register is full.

A bin numbered in a cycle is seen by the triangle path three cycles later,
after the closing lanes of its beat have been packed into the bin-order
queue. The path takes the tile's credit with a beat's first bus beat, frees
its skid entry with the second, and moves the triangle order to the next bin
with the first bus beat of a beat that has ``last`` set, or when it parks
such a beat. A ``tri_credit``
pulse is added to the top's count two edges after it leaves the tile, after
its spine stage. Both delays only add latency to the rules that the models
checked.

5.3 Merger
----------

The output merger (``occ_merge``) reads the bin-order queue, requests the
head bin's four beats from its tile, and passes them to a credit-counted
output FIFO at the east edge that drives ``msk_valid`` and ``msk_data`` from
flops. It returns the bank to the dispatcher's count when the bin's first
beat arrives, since the other three follow on the next three cycles and the
tile frees the bank as the fourth leaves. It never lets two tiles drive the
mask bus in one cycle.

The merger requests a bin once the open bin's first beat has arrived, and
only while the output FIFO has room for four beats. An earlier request may
go only to the tile that holds the open request. At most two bins are open,
so no tile has more than two requests open. A request reaches the tile's
port in the cycle after it is made, and a beat reaches the merger two cycles
after it leaves the tile, so the next bin's first beat arrives at least five
cycles after the open bin's first, after its fourth. Every numbered bin
holds a bank until the merger returns it, after its request, so the
bin-order queue of 2 x ``TILES`` entries never overflows. ``ERROR.lane`` is
set when the beat that holds the stray slot issues, not when the port takes
it, and a beat whose only slots that are not idle lie on stray lanes still
takes a skid entry.

6 Clocks, resets and scan
=========================

6.1 Clocks
----------

``clk`` runs at 741 ps. ``ring_clk`` runs at 5 ns and is asynchronous to
``clk``. In ``shift`` both run at 10 ns.

6.2 Resets
----------

Each reset asserts asynchronously into reset synchronizers
(``occ_reset_sync``), and every other flop has a synchronous reset or none.
``ring_rst_n`` has one synchronizer, in the south half of the center column.
``rst_n`` has four: the core's, in the south half of the center column, and
one beside each of its data ports (west for ``smp_ready``, north for
``tri_ready`` and east for ``msk_valid``). The core's synchronized reset is
pipelined to each tile in two stages, and one stage toward each end of the
spine. While ``scan_mode`` is high the reset synchronizers are bypassed and
their outputs are held inactive.

The output of each port's reset synchronizer forces that port's handshake
output low without waiting for a clock edge, within one ``clk`` period of the
reset pin (exception E1, section 10.1), and the ring's forces
``ring_out_valid``. The port's own ready or valid flop stays on the core's
pipelined reset, so a port synchronizer that releases a cycle before the
core's cannot open the port early. No port accepts a transfer while the
logic behind it is in reset.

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
crossing again, in answer to a status transfer, with the values it holds.
After a ring reset these are its reset values and any write made since. The
sample and triangle ports stay not ready until that reload has landed.

The reload has landed when the core holds the new values, not when they are
in force. A ``TILE_EN`` value that differs from the one in force waits as
section 3.9 says, and the ports reopen on the old enables meanwhile. Waiting
for the new enables instead would hang the block after a ring reset with bins
open, since no bin could close while the ports stay not ready. ``TILE_ACT``,
``LANES`` and ``STATUS`` bit 2 report the enables in force until the change
is made, so the core never runs on values that the ring does not report.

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

The reload runs as follows. After a ring reset the ring sends no control
transfer until the second status transfer lands. The first can hold a
snapshot from before the reset, since the core holds its request through
it, and the second is sampled after the reset has ended. At the edge that
loads the second, the ring takes its clear generation from the transfer's
echo and marks the control set pending. A write taken before then only
updates the ring's registers and is carried by the reload. Apart from that,
the ring marks the set pending at the edge that loads a status transfer
with ``loaded`` clear while no control transfer is under way, so after a
core reset it answers the core's first status transfer. A reload can therefore repeat once, which is
harmless because it carries the same values. A write that arrives after the
reload has left is pending and follows it, so the ports can run on the
reloaded values for up to one transfer before the written ones land.

With ``CTRL.enable`` set in the ring, the ``clk`` edge that raises
``smp_ready`` and ``tri_ready`` after a core reset comes at most
5 R + 9 C (under 32 ns) after ``rst_n`` rises, or 9 R + 10 C - T (under
41 ns at the minimum length) after a reset of length T shorter than 4 R.
After a ring reset alone, the reload sets ``STATUS.loaded`` in the core at
most 15 R + 12 C (under 84 ns) after ``ring_rst_n`` rises. R and C are the
periods of section 3.8.

The derivations of these lengths and times are below. Both clocks run during
either reset.

* ``rst_n``. The synchronizer's output asserts at once, and the top's flops
  clear at the first ``clk`` edge. The reset reaches the tile's logic through
  two pipeline stages and the tile's input flop, and the tile's flops clear
  at the fourth edge. Every flop that holds a valid bit or control state has a
  synchronous reset, so four edges suffice. The other twelve are margin, and
  cover any data pipeline that is cleared by flushing rather than by a reset,
  which must therefore be at most twelve stages deep. The release comes two or
  three edges after ``rst_n`` rises at the top and three edges later in the
  tiles, and the reload keeps the top from sending to a tile before then.
* ``ring_rst_n``. The ring's flops clear at the first ``ring_clk`` edge, the
  request of the control crossing and the acknowledge of the status crossing
  among them. The core sees the ring's synchronized reset after at most three
  ``clk`` edges (2.2 ns), and while it does, no control transfer sets
  ``loaded``. The ring's request is low one ring cycle after the assertion,
  and the core sees it low three ``clk`` cycles later (7.2 ns in all). Four
  ring cycles (20 ns) cover that with more than two ring cycles of margin, and
  give the core's synchronizer 27 ``clk`` cycles to see the reset. After the
  reset, the ring raises its reload request no earlier than eight ring
  cycles after its own reset ends (two status transfers, each behind a
  two-stage synchronizer, and the launch), which is far longer than the
  core takes to see the end. A control transfer that was under way when the ring reset
  asserted therefore never sets ``loaded``, and only the reload does.
* Reload after a ring reset. The ring holds its status acknowledge low in
  reset, so the core's status request is high and stable within R + 4 C of the
  assertion of a ring reset alone. The ring's internal reset ends at most
  three edges after ``ring_rst_n`` rises, and the status synchronizer takes
  the request at the fourth edge, and the ring loads the transfer two edges
  later (6 R). The core then drops its request within 4 C, the ring drops
  its acknowledge within 4 R, the core samples the second transfer and
  raises its request within 4 C, and the ring loads it within 4 R
  (14 R + 8 C). The ring raises its control request at the next edge, and
  the core loads the set and sets ``loaded`` within four ``clk`` edges
  (15 R + 12 C).
* Reopening after a core reset. The core's synchronizer releases two or
  three edges after ``rst_n`` rises, and the status sender launches its
  first transfer, with ``loaded`` clear, at the next edge (4 C). The ring
  loads it within 4 R and raises its control request one ring cycle later
  (1 R). The core loads the set and sets ``loaded`` within 4 C, and the
  ready flops of both ports take ``run`` at the next edge (1 C). The port
  synchronizers have released long before. A core reset cuts the status
  transfer under way, and the ring's acknowledge of it falls up to C + 4 R
  after ``rst_n`` falls. A reset shorter than 4 R can end before then, and
  the core's first request after the release can take that acknowledge for its
  own and be lost. The core then launches again within 4 C of the
  acknowledge's fall, which gives C + 4 R + 4 C + 4 R + 1 R + 5 C from the
  fall of ``rst_n``, that is 9 R + 10 C - T from its rise.

The ring's internal reset ends two or three ``ring_clk`` edges after
``ring_rst_n`` rises. The node forwards and answers packets once it has seen
a low cycle after that (section 3.6). A
packet whose first byte is taken at the fifth edge after the rise, with
``ring_in_valid`` low until then, is always answered.

6.3 Scan
--------

Every flop is scanned except the asynchronous flops of the reset
synchronizers. The tile has four chains. The top joins the tiles of each
quarter of the floorplan in series, chain by chain, so chain 4q + c runs
through chain c of each tile of quarter q. Chains 16 and 17 hold the top's
core flops and chain 18 the ring's flops. Quarter 0 is north-west, 1
north-east, 2 south-west and 3 south-east. Tiles are numbered west to east,
the north row first. Clock gates take ``scan_en`` on their test input. No
chain mixes clocks. In the RTL the scan outputs are tied low, and the chains
are stitched in the layout. They are first stitched by location after the
first placement. Once the clock tree is built, each chain of a level's own
flops is filled again in the order of the tree, so that the flops of one
clock leaf follow each other and the leaves of one branch lie next to each
other. A link between two flops of one leaf shares their whole clock path and
needs no hold buffer. Each chain keeps its ports and its length, and so its
polarity.

Bit k of ``scan_in`` and ``scan_out`` is chain k. Chain 4q + c enters at the
westmost tile of quarter q and leaves from its eastmost. When ``TILES``/2 is
odd the
west part of each row holds one tile more than the east part (section 8.2),
so quarters 0 and 2 have one tile more than quarters 1 and 3. ASAP7's scan
flop has only an inverting output, so a chain can invert between flops. The
scan shift simulation takes each chain's polarity from the stitched netlist.
No chain ends on a synchronizer's first stage.

The assertions of the RTL, at both levels, are off while ``scan_mode`` is
high, because the open clock gates of a shift break their invariants. They
arm again only after the reset has been seen at four edges in a row at the
top, or eight in the tile, with ``scan_mode`` low. Synthesis drops this
logic, so the netlist does not depend on it.

6.4 Clock distribution
----------------------

Each tile has its own clock tree, with an insertion delay of at most 120 ps
at the slow corner. The top's tree drives each tile's clock pin early by that
tile's insertion delay, so that the tile's flops and the top's flops are
clocked together at every corner. Without this, a tile's flops would
lag the top's by an estimated 85 ps under a stock tree, and some 3,400
boundary bits would then need hold buffers at the fast corner.

The tile's tree has three cell stages below the pin: four roots, then taps
or wide clock gates, then leaf buffers or the pixel clock gates. The pin's
net to the four roots runs up to 79 um from the spine edge, and is routed on
wide metal (0.12 um on M4 and M5, 0.16 um on M6, with the wide-metal
spacing), since at the minimum width its resistance alone brought the
farthest root its edge 14 ps late at the slow corner. The scan chains are
refilled in clock-tree order once the tree is built (section 6.3).

The top's tree starts at the ``clk`` pin in the south half of the center
column, rises to the spine and runs east and west along it. The port
registers of each interface sit on one branch near their edge, because the
port budgets of section 10 count from the mean clock arrival at those
registers. ``ring_clk`` has its own small tree in the south half of the
center column.

7 Throughput
============

7.1 Tile rate
-------------

A tile splats one slot a cycle, so a bin of S samples takes S cycles to
splat. It rasterizes four pixels a cycle, so each of the P triangles takes
64 / 4 = 16 cycles. The constant 24 covers the fill and drain of the
triangle queue, the raster and z-test pipelines (four z-test stages) and the
four mask beats. It is an estimate, and the tile bench measures it. This
gives the retire time of about S + 16P + 24 cycles. At the ports a lone bin
takes S + 16P + 26 to S + 16P + 28 cycles on both parts, counted from the
cycle whose edge takes its first slot to the cycle whose edge takes its
fourth mask beat, both included (measured for S from 1 to 160 and P from 0
to 5).

While one bank is rasterized the other splats the next bin. A tile therefore
sustains one slot a cycle as long as a bin's 16P + 24 cycles, with its wait
for the mask bus, end before the next bin's S cycles of splat. The sustained
workload (S from 96 to 160, P from 1 to 3) needs at most 72 cycles of raster
against at least 96 of splat.

7.1.1 Triangles a bin
~~~~~~~~~~~~~~~~~~~~~

Triangles reach the tiles in one stream, in bin order. A tile holds three
triangles of a list at once (two in its queue and one in the rasterizer),
and takes a further one each 16 cycles. A list's last beat that finds no
credit waits in the park register (section 5.2), so the bin at the head of
the triangle order holds the stream until its tile has taken every beat of
its list but the last. The block therefore sustains its full rate for bins
of up to three triangles, which is 1.5 times the two a bin of the rate
targets, and a fourth triangle does not hold the stream. At twelve tiles a
lane that owns one tile has two banks. When the bins of every lane close
together, its older bin holds a bank until the lists and masks of the bins
numbered before it have passed, so the block keeps full rate only with S of
at least 16P + 73 (121 at P = 3, 105 at P = 2 and 89 at P = 1). At S = 96
and P = 3 it takes 7.15 samples a cycle, against 8.00 at sixteen tiles
(run 30). Lanes whose bins close apart, as in the sustained workload, keep
full rate. Each triangle beyond the fourth holds the stream for 16 cycles,
and the hand-over of the stream from one bin's tile to the next (bus beats,
spine stages and the credit's return of section 5.2) costs 12 cycles a
bin. A run of bins with P above 4
therefore retires at most one bin every 16(P - 4) + 12 cycles whatever the
tile count. On both parts, with eight lanes, S = 128, both sources always
ahead and ``msk_ready`` high, runs of P = 5, 6 and 7 retire one bin every
28, 44 and 60 cycles. A run of P = 4 retires one bin every 16.1 cycles on
the sixteen-tile part, the port's rate, and every 18.8 cycles on the
twelve-tile part, whose tiles then take 216 cycles a bin. The demand of
section 7.2 (one bin every 58.6 cycles) is met for runs of bins with P up
to 6 (run 28).

Because the merger requests a bin only once the open bin's first beat has
arrived (section 5.3), it passes at most one bin every 6 cycles, so L lanes
keep their full rate only with bins of at least 6 L samples (48 at eight
lanes).

The queue depth is a sizing decision. A queue for P = 8 would add five
entries of 242 bits to each tile, about 2,000 cells, which is 12% of the tile
and would move ``TILES`` to 14 by the sizing rule of section 11.

7.2 Aggregate rate
------------------

Each lane carries one bin at a time into one tile at one slot a cycle, and L
lanes are in use. The block therefore takes L = min(8, ``TILES``) samples a
cycle when all tiles are enabled. Beyond eight tiles the extra tiles absorb
the raster and mask waits of the eight that are splatting.

The demand of two 3840x1600 views at 120 Hz is
2 x 3840 x 1600 x 120 = 1.475 x 10^9 pixels a second, or 23.04 million
bins a second. At two samples a pixel and two triangles a bin, S = 128 and
P = 2, so a bin takes 184 cycles by the retire time. The port bound is
L x 1.35 x 10^9 / 128 bins a second, and the tile bound is
``TILES`` x 1.35 x 10^9 / 184, which counts a tile busy for the whole retire
time of each bin without the overlap of its banks. Both are given below as
multiples of the demand.

====== ====== =========== =========== ========
TILES  Lanes  Port bound  Tile bound  Margin
====== ====== =========== =========== ========
6      6      2.75x       1.91x       1.91x
8      8      3.66x       2.55x       2.55x
12     8      3.66x       3.82x       3.66x
16     8      3.66x       5.10x       3.66x
====== ====== =========== =========== ========

The margin is the smaller bound, which meets the targets of about 3.5x at
12 tiles and 1.9x at 6. With the banks overlapped, 6 tiles reach the port
bound of 2.75x.

The row for 12 tiles is the twelve-tile part of section 14, whose margin is
set by the port as at 16 tiles. Its top bench measures 7.970 samples a cycle
on the sustained workload against the goal of 0.95 x 8 = 7.6, 1.000 on the
one-pixel burst and 5.985 with six tiles enabled
(run 23, ``make occ12-sim``).

7.3 Measured figures
--------------------

The sustained workload run of each bench prints the figures below, which the
sign-off goals read. In that run bins have S uniform in 96 to 160 and P
uniform in 1 to 3, all L lanes are busy and ``msk_ready`` stays high. One
segment sends every sample of a bin to one pixel. A second run enables six
tiles and drives six lanes. A third run gives every bin P = 3, the largest
list that section 7.1.1 sustains, and must reach the same samples a cycle.

================================ ============================================ ============================
Figure                           Definition                                   Goal
================================ ============================================ ============================
``burst_samples_per_cycle``      for each bin of the one-pixel segment, its   at least 1.0
                                 slots over the cycles from its first to its
                                 closing slot at the port (at the tile's
                                 input in the tile bench), least over those
                                 bins
``samples_per_cycle``            samples accepted per cycle over the whole    at least 0.95 x
                                 workload (top)                               min(8, ``TILES``)
``tiles``                        ``TILES`` (top)
================================ ============================================ ============================

8 Floorplan
===========

8.1 Tile size
-------------

The tile is sized so that the routed tile, with its clock tree and repair
buffers, stands at 68% utilization. Its cell count is estimated at 17,000
before synthesis. The storage that the units of section 4 need sets the
flop count, and the rest is logic. The estimate is below.

=========================== ======== ================== ===========
Cells                       Count    Area each (um2)    Area (um2)
=========================== ======== ================== ===========
scan flops (SDFHx1)         4,600    0.365              1,677
clock gates (ICGx1)         150      0.262              39
other logic                 12,250   about 0.085        1,041
Total                       17,000                      2,757
=========================== ======== ================== ===========

The flops are the two depth banks (2,048), the triangle queue (512), the
visibility accumulator (512), the output buffer (512), the input registers
(about 160) and about 850 in the raster and z-test pipelines and control.
The mean area of the other logic (two-input gates of 0.058 to 0.087 um2,
full adders of 0.204 um2) is an estimate. Cell area grows by an estimated 8
to 24% from the scan netlist to the routed tile. With the middle value of
16% the tile needs 2,757 x 1.16 / 0.68 = 4,704 um2.

8.2 Die, spine and center column
--------------------------------

The die is an exact 2:1 rectangle. An east-west spine at mid height carries
the samples from the west edge and the masks to the east edge. Two rows of
tiles face it, ``TILES``/2 above and below, with the south row mirrored so
that every tile's pins lie on its spine edge. A center column splits each
row in two. When ``TILES``/2 is odd the column stands half a tile east of the
middle, and the west part of each row holds the extra tile. The north half
of the column holds the triangle input and the start of the broadcast bus,
and the south half holds the ring, the reset synchronizers, the clock root
and the clock, reset and scan pins. The spine and the center column are the
top's logic regions.

The spine's height is set from its track count. The east-west nets at its
busiest cut, beside the center column, are estimated below.

=================================================== =======
Nets across the cut                                 Count
=================================================== =======
sample beat                                         256
lane selects and valids of the six tiles beyond     24
triangle bus with per-tile valids and credits       140
mask bus with per-tile requests and valids          140
bin-order entries and bank returns                  52
control and status from the ring                    40
scan and reset                                      10
Total                                               662
=================================================== =======

These nets may take at most half of the M4 and M6 tracks, so that local
routing and the supply have the rest. ASAP7 has an M4 pitch of 48 nm and an
M6 pitch of 64 nm, which is 20.8 + 15.6 = 36.5 tracks a micron. The 662
nets at half the tracks need 2 x 662 / 36.5 = 36.3 um. The spine is 37 um,
which gives 771 M4 and 578 M6 tracks, so the cut's nets take 49% of them.

The center column is 18 um wide. Its north edge carries the 258 triangle
pins on M5 and M7, which at one pin every second track need
258 x 2 / (20.8 + 15.6) = 14.2 um. Tiles in a row stand apart by plain
channels of 3 um, which hold no cells. Channels may be at most 12 um.

With W = 2H, H = 2h + 37 and W = (``TILES``/2) w + 18 + 3 (``TILES``/2 - 2),
and a tile area w x h of 4,704 um2, the outline and the tile's aspect follow.
The estimates for each even tile count are below.

====== ================ ================
TILES  Tile (um)        Die (um)
====== ================ ================
6      88.5 x 53.1      287 x 143
8      75.1 x 62.6      324 x 162
10     66.2 x 71.0      358 x 179
12     59.8 x 78.7      389 x 194
14     54.9 x 85.7      417 x 208
16     50.9 x 92.4      443 x 222
====== ================ ================

At 12 tiles the tile is taken as 60 x 79 um, so the die is
6 x 60 + 18 + 4 x 3 = 390 um by 2 x 79 + 37 = 195 um. The floorplan rounds
the tile to whole rows (0.27 um) and placement sites (0.054 um), and the
spine and channels take up the difference so that the outline stays exactly
2:1. The tile count, and with it the outline, is set after the first
synthesis and frozen at RTL freeze.

The measured cut is larger than the estimate above. In run 18 (release
1.1, build of ``ad91036``) the placed top carries 1,065 nets across its
busiest cut (81.4% of the tracks), against the estimate of 662, mainly
because synthesis gathers the west tiles' masks in two gate levels, so each
mask bit crosses as up to three nets, and because the sample beat crosses
with its marks as 288 bits. A taller spine spreads the spine's cells and
adds nets to the cut (about 11 for each micron), so sizing the spine from
the measured count does not converge below about 100 um. The spine
therefore stays at the estimate, and the top routes with no overflow and no
router violation. The miss is listed as an open item.

8.3 Links and pipelining
------------------------

The sample port leaves 239 ps inside the block (section 10), so its input
flops and the flop that drives ``smp_ready`` lie within about 30 um of the
west pins. A 30 um M4 wire adds about 2 ps of delay and 6 fF of load. The
input path is then a buffer, the wire and the skid buffer's flops, an
estimated 100 ps at the slow corner, and the path from the ``smp_ready`` flop
to its pin an estimated 110 ps, both against 239 ps.

Flop-to-flop links along the spine are at most about 180 um. From the
slow-corner LVT library, a flop's clock to output is about 70 ps and its
setup about 15 ps, and a 60 um M4 segment with a BUFx4 costs about 50 ps
(these are estimates from the library tables and the kit's layer
resistance). A 180 um link therefore costs about 260 ps with the 22 ps of
uncertainty, and leaves about 470 ps after 5% OCV for the lane multiplexers
and select logic. At 16 tiles the die is about 443 um wide. The sample beat
is registered at the west edge, at a mid-west stage about 110 um in, in the
center column, at a mid-east stage, and at the link stage before each tile.
The mask bus has the same stages on its way to the east edge, and the
triangle bus, the per-tile triangle valids, mask requests and credits and
the bank returns pass a stage on each side of the center column. The
longest flop-to-flop link of these buses is then about 110 um. A few
single-bit control and status nets from the ring's crossing (the enable, the
tile enable request and the status bits) cross up to about 200 um without a
stage, because a stage on the enable would break the write-to-effect bound
of section 3.8, and they have little logic behind them.

Every tile port is driven by a top flop near the tile, or drives one. The
top's side of each link is the flop's clock to output and up to 180 um of
buffered spine wire, about 260 ps, which the tile's constraints round up to
60% of the period. The tile's ports therefore have 445 ps outside the tile
on each side, and 274 ps inside after the setup uncertainty (section 10).

8.4 Frozen outline
------------------

The outline was frozen with the RTL (section 11.1), and the signal pins of
both levels with release 1.1: each level places them from a pin map of that
release's positions, which the floorplan check holds them to. The tiles are
sized for 68% utilization after routing and the die is exactly 2:1. The figures are
below, with the tile's routed utilization from run 18 (release 1.1, build
of ``ad91036``).

=========================== ============================
Item                        Value
=========================== ============================
Die                         464.940 x 232.470 um
Die area                    108,084.6 um2
Tile                        50.976 x 96.120 um, 4,899.8 um2
Tile utilization, routed    66.7%
Spine                       35.910 um
Center column               26.784 um
Plain channels              4.320 um
=========================== ============================

9 Power and layers
==================

Tiles route M1 to M6 and carry M1 rails with M5 and M6 straps, with their
supply pins on M6. Their signal pins lie on M5 along the spine edge. At
12 tiles a tile has 304 signal pins on a 60 um edge, which has 1,250 M5
tracks. The pins stand three tracks apart, so that the top's wires have a
free track on each side of a pin. The top routes signals on M1 to M7. Over the tiles it places M7
straps between its signal tracks, and M8 and M9 carry power over the whole
die.

Static IR drop is limited to 3% per rail, and the drops of the two levels
add. The top may drop 2.0% and each tile 1.0%. The top's drop is computed
from feed points on M9 that stand for the chip's bumps, not from whole
straps.

10 Timing budgets
=================

All timing holds at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
hold also holds at the fast corner (FF, 0.77 V, 0 C). The clocks are below.

========== ======== ============= ============= =============
Clock      Period   Setup uncert. Hold uncert.  Modes
========== ======== ============= ============= =============
clk        741 ps   22 ps         10 ps         func
ring_clk   5 ns     22 ps         10 ps         func
both       10 ns    22 ps         10 ps         shift
========== ======== ============= ============= =============

The port budgets below follow from the input and output delays. Each leaves
the period less the delay and the 22 ps of setup uncertainty inside the
block, counted from the mean clock arrival at the interface's port
registers.

================================ ============= ========== ============
Interface                        Period        Outside    Inside
================================ ============= ========== ============
``smp_`` data and ready          741 ps        480 ps     239 ps
``tri_``                         741 ps        335 ps     384 ps
``msk_``                         741 ps        300 ps     419 ps
``ring_``                        5 ns          2.5 ns     2.48 ns
``scan_`` in ``shift``           10 ns         4.0 ns     5.98 ns
tile ``slot_``, ``tri_``,        741 ps        445 ps     274 ps
``mask_``, ``rst_n``
================================ ============= ========== ============

The tile's links also carry minimum delays, ``link_min`` on its inputs and
``link_min_out`` on its outputs, which set how much of each link's hold
requirement the tile pays. They count from the same reference, the clock
arrival at the tile's reference register midway between early and late. The
top's contribution to an input link is the earliest arrival at the first
cell inside the tile less that reference. Its allowance on an output link is
the largest minimum output delay with which the flat path still meets hold,
that is the flat hold slack less the pin's earliest arrival, plus the
reference and the 10 ps of hold uncertainty. A minimum output delay D lets
the tile's data reach its pin as early as the reference plus 10 ps less D,
so a positive allowance relaxes the tile. The flat timing check measures
both at the fast corner on every tile and link pin, and fails where either
falls below the tile's budget.

The figures below are from release 1.0 (build of ``7cf338f``), flat timing
at the fast corner on sign-off's extraction. The margins are subtracted from
the minimum, and the result is rounded down to whole picoseconds.

=================================== ========================= =========================
Item                                Inputs                    Outputs
=================================== ========================= =========================
Pins measured                       2,512                     2,080
Minimum                             22.8 ps, ``g_tile[11]``   16.8 ps, ``g_tile[14]``
                                    ``rst_n``                 ``mask_data[116]``
1st percentile, median              35.2 ps, 114.9 ps         19.0 ps, 67.6 ps
Flat view against the tile alone    6 ps                      13 ps
Relayout of the top                 5 ps                      14 ps
Minimum delay                       ``link_min`` 11 ps        ``link_min_out`` 0 ps
=================================== ========================= =========================

The 96 input pins without a load (slot bits 16 to 18 and 23 to 25 of each
tile) are not counted. At the worst input the top's link flop is clocked
10.0 ps ahead of tile 11's reference and its early derate takes 15.2 ps
more, against 48.0 ps of clock to output, one inverter and wire. At the
worst output the top's capture flop is clocked 3.1 ps ahead of tile 14's
reference and its late derate adds 15.0 ps, against 28.8 ps from the pin to
the flop, less its hold time and with the common clock path credited.

The timer counts an input delay from the reference's early arrival, so no
input link read worse flat than its contribution predicts, and the 6 ps
seen at most on this kit are kept. It counts a minimum output delay from the
reference's late arrival less the common clock path, while in the flat view
the tile's launching clock is also early-derated along the top's tree, so
an output link read up to 12.2 ps worse flat than its allowance predicts.
For relayout, the shortest top part of any input link (48.0 ps, the worst
link itself) with the greatest lead of any link flop over its tile's
reference (30.1 ps with the derate) would give 17.9 ps. On outputs, the
shortest top part (28.7 ps) with the latest capture flop (25.4 ps after the
reference with the derate) would give 3.3 ps. The flow's hold repair keeps
its own 10 ps in hand against whatever budget the tile is given, so the flat
view has that margin already and it is not taken off again. The outputs are
left nothing, so ``link_min_out`` stays at 0 ps, since a negative value
would make the tile pay for hold that the top already covers.

With these budgets, release 1.1 (run 18, build of ``ad91036``) reads the
figures below in the same check, which now also counts the scan chain ends
of each tile as links, since the ``shift`` mode gives them the same minimum
delays.

=================================== ========================= =========================
Item                                Inputs                    Outputs
=================================== ========================= =========================
Pins measured                       2,576                     2,144
Minimum                             31.1 ps, ``g_tile[11]``   6.6 ps, ``g_tile[12]``
                                    ``rst_n``                 ``tri_credit``
1st percentile, median              42.0 ps, 116.0 ps         14.2 ps, 59.8 ps
Budget left at the minimum          20.1 ps                   6.6 ps
Worst flat hold, release 1.0        +40.4 ps                  +42.3 ps
Worst flat hold, release 1.1        +40.4 ps                  +30.0 ps
=================================== ========================= =========================

The nearest-wins update of section 2.2 is a single-cycle loop with no timing
exception. SLVT cells are at most 28% of the cells of each level, and LVT is
free. Every crossing between ``clk`` and ``ring_clk`` has a maximum delay of
one ``clk`` period (741 ps) from the holding register to the receiving flop,
which section 3.8 relies on.

10.1 Timing exceptions
----------------------

The constraints of the two levels hold the exceptions below and no others.
The tile has none but its mode settings, so every path inside a tile, the
splat loop among them, is a plain single-cycle check of ``clk``. Every path
exception of the top starts at an asynchronous reset pin or crosses between
the two clocks, so each is backed by crossings that sign-off's crossings
check finds and the top's sign-off configuration lists, and none lies inside
one clock. Sign-off's exceptions check counts 10 at the top and 4 in the
tile, the mode settings included, each with a reason and each matching paths
(run 16, release 1.0, build of ``7cf338f``). The endpoint counts are of run
16's top in ``func``. The path exceptions of the top are below.

==== =============================== ======= ================================== ====================================
No.  Exception                       Modes   Reason                             Evidence
==== =============================== ======= ================================== ====================================
E1   maximum delay 741 ps from       func,   Both resets assert asynchronously  The crossings check finds 8 reset
     ``rst_n`` and ``ring_rst_n``,   shift   into their synchronizers, and one  crossings from ``rst_n`` and 2 from
     clock latency ignored                   ``clk`` period bounds each path    ``ring_rst_n``, each listed
                                             from the pin. It binds the reset   (run 16). The top bench checks every
                                             pins of the 10 synchronizer        handshake output low 10 ps after
                                             flops. In ``shift`` the bypass     each assertion of its reset.
                                             gates stop the paths.
E2   false path for hold from        func,   An asynchronous event has no       The crossings of E1. The benches
     ``rst_n`` and ``ring_rst_n``    shift   hold. A release near an edge can   release each reset at a random point
                                             upset only a first stage, since    between edges (tests ``core_reset``,
                                             the second still holds 0.          ``ring_reset``, ``both_reset`` and
                                                                                ``crossing``).
E3   maximum delay 741 ps from       func,   The clocks are asynchronous.       The crossings check finds the
     ``ring_clk`` to ``clk``, clock  shift   Control crosses through request    control request and status
     latency ignored                         and acknowledge synchronizers      acknowledge synchronizers, 18
                                             with the data held stable, so one  control bits qualified by the
                                             ``clk`` period bounds each path,   request and the ring's synchronized
                                             which section 3.8 relies on        reset, 21 crossings in all, each
                                             (21 endpoints).                    listed (run 16). The top bench's
                                                                                ``ring`` test checks the times of
                                                                                section 3.8, and its ``crossing``
                                                                                test a reset in each cycle of a
                                                                                transfer.
E4   maximum delay 741 ps from       func,   As E3, for the status direction    The crossings check finds the
     ``clk`` to ``ring_clk``, clock  shift   (43 endpoints).                    control acknowledge and status
     latency ignored                                                            request synchronizers and 41 status
                                                                                bits qualified by the request, 43
                                                                                crossings in all, each listed
                                                                                (run 16).
E5   false path for hold from        func,   Hold has no meaning between        The crossings of E3.
     ``ring_clk`` to ``clk``         shift   unrelated edges.
E6   false path for hold from        func,   As E5.                             The crossings of E4.
     ``clk`` to ``ring_clk``         shift
==== =============================== ======= ================================== ====================================

Each level holds its scan pins constant in each mode, as below.

==== =============================== ======= ================================== ====================================
No.  Case analysis                   Mode    Reason                             Evidence
==== =============================== ======= ================================== ====================================
M1   ``scan_mode`` and ``scan_en``   func    Scan is off and the chains hold    Every bench runs with both low. The
     at 0, top and tile                      functional data. Inside the tile   equivalence of each final netlist
                                             ``scan_mode`` drives nothing.      with its RTL holds ``scan_en`` at 0.
M2   ``scan_mode`` and ``scan_en``   shift   Scan mode bypasses the reset       The scan shift check shifts a
     at 1, top and tile                      synchronizers, and every chain     pattern through every chain of the
                                             shifts.                            tile (4) and the top (19) with
                                                                                both high.
==== =============================== ======= ================================== ====================================

The layout's electrical repair lifts M1 while it buffers the trees of
``scan_en`` and ``scan_mode``, and sets it again from the functional
constraints before timing.

The timer leaves paths through the flops' clear arcs out by default, so in
sign-off E1 bounds the synchronizers' reset pins but not the paths on through
the clear arcs to the handshake outputs. The reset arcs check (``make
reset-arcs``) times these arcs at both corners, on the routed top with
sign-off's extraction of the same layout, under the functional constraints.
Each path runs from the fall of the reset pin through the second stage of
its port's synchronizer to the fall of the output. With the arcs timed, E1
applies to these paths, and the check holds the time from the pin to the
output to its bound of one ``clk`` period. The timer also takes the
output's own output delay off the bound. That delay counts from a clock
edge, and an asynchronous assertion has none, so the check prints the
timer's slack beside its judgement but does not judge it.

The figures below were measured by the check in run 18 (release 1.1, build
of ``ad91036``). The slack is the timer's, with the output delay taken off.

================== ============== ============ =========== =========== =========== ===========
Output             Reset pin      Output delay Delay, slow Slack, slow Delay, fast Slack, fast
================== ============== ============ =========== =========== =========== ===========
``smp_ready``      ``rst_n``      480 ps       503.3 ps    -242.3 ps   283.7 ps    -22.7 ps
``tri_ready``      ``rst_n``      335 ps       494.2 ps    -88.2 ps    247.7 ps    +158.3 ps
``msk_valid``      ``rst_n``      300 ps       426.3 ps    +14.7 ps    231.2 ps    +209.8 ps
``ring_out_valid`` ``ring_rst_n`` 2500 ps      547.0 ps    -2306.0 ps  271.9 ps    -2030.9 ps
================== ============== ============ =========== =========== =========== ===========

Every output falls within one ``clk`` period of its reset pin at both
corners, so the check passes. A block that samples these outputs can still
see one high at the first edge after the reset asserts, and, counting its
own input budget, ``smp_ready`` and ``tri_ready`` can reach it after the
second. The ring's output delay (2.5 ns of ``ring_clk``) is larger than the
bound itself. In release 1.0 the slowest output was ``smp_ready`` at
518.6 ps, whose reset crosses from the south pins to the west synchronizer.

10.2 Measured figures
---------------------

The splat loop check (``make splat-loop``) times every bank's stored-depth
flops back to the enable of the clock gate that clocks them, in the routed
tile at the slow corner, under the tile's functional constraints and on the
sign-off extraction of the same layout. In run 18 (release 1.1, build of
``ad91036``) all 128 gate enables are timed as plain single-cycle setup
checks with no exception, and the worst path is below.

================== =========================================================
Item               Value
================== =========================================================
Start point        ``u_splat.g_bank[1].u_bank.g_pixel[7].depth_q[1]$_DFF_P_``
End point          ``u_splat.g_bank[1].u_bank.g_pixel[7].u_gate.u_icg``,
                   enable pin ``ENA``
Setup slack        +47.6 ps
Worst of bank 0    +54.1 ps, pixel 33
Corner             slow (SS, 0.63 V, 100 C), 5% OCV
Parasitics         sign-off extraction of the tile
Constraints        the tile's functional constraints at ``ad91036``, with
                   ``BUFx2_ASAP7_75t_SL`` driving the clock pin
Build              run 18 (release 1.1, build of ``ad91036``)
================== =========================================================

The path is the flop's clock to output (114.6 ps) and the compare and
enable logic in eleven cells (484.0 ps). The gate is clocked ahead of the
flops that it drives, so the capture edge reaches the gate 58.4 ps before
the launch edge reaches the flop, and the common part of the tile's tree
gives 25.9 ps of that back. Release 1.0 read +54.7 ps on the same check.

11 Sizing
=========

The cell estimates before synthesis were 17,000 a tile and 12,000 for the
top's own logic before hold repair. The sign-off limits carry twice each
estimate, 34,000 for the tile and 24,000 for the top.

The first synthesis of the full tile, at the slow corner with the scan flops
swapped in and placed, gave the counts below.

=============================== ================ =============
Run                             Synthesized      Placed
=============================== ================ =============
tile, first placement           13,990           14,636
tile, RTL with 3 x dx at load   15,341           about 16,000
=============================== ================ =============

The placed count grows by about 4.5% over the synthesized one. With 16,000
placed cells a tile and the top's own logic at its estimate of 12,000 to
20,000 cells, the block holds the counts below.

====== ==================== ===================
TILES  Placed cells         Distance to 275,000
====== ==================== ===================
12     204,000 to 212,000   63,000 or more
14     236,000 to 244,000   31,000 or more
16     268,000 to 276,000   7,000 at most
====== ==================== ===================

``TILES`` is therefore 16, the top of the accepted range. Sixteen tiles give
two rows of eight, four tiles a quarter, and a center column at the middle
of each row. The port still bounds the aggregate rate at eight samples a
cycle, so the margin of section 7.2 stays 3.66x.

11.1 RTL freeze
---------------

The RTL was frozen at commit ``20091db``, after the first full pass of both
levels to GDS and sign-off, with ``TILES`` = 16. The outline of section 8.4
follows from it. A later change to the RTL needs a reason from a report, a
review or a failing test. Since the freeze, commit ``eac048c`` changed only
when the tile's assertions arm, for sign-off's gate-level run of the
both-reset test from a random start, and the synthesized netlist is
unchanged by it.

12 Protocol models
==================

The bin protocol was model-checked in Murphi before the dispatcher and
merger RTL was written, and again after the lane groups of section 5.1
replaced the block-wide tile choice (``make model``, outside CI). The message
model lets the units exchange messages with any delay and treats a message
that a state does not expect as an error. The pipeline model steps the
dispatcher, the triangle path and the merger cycle by cycle with their
tables. Both check bank ownership, mask data, bin order, credits, deadlock
and that a lane opens bins only on tiles of its own group. The
configurations, with the lane groups, are below.

==================== ==================== ============ =========== ========
Configuration        Lanes, tiles, L      Groups       States      Time
==================== ==================== ============ =========== ========
messages, 2 lanes    2, 2, 2              {0} {1}      4,192,944   110 s
messages, 3 lanes    3, 2, 2 (lane 2 on)  {0} {1}      3,552,000   172 s
pipeline, 2 tiles    2, 2, 2              {0} {1}      3,000,560   99 s
pipeline, 3 tiles    2, 3, 2              {0, 2} {1}   6,247,488   129 s
==================== ==================== ============ =========== ========

Every configuration has two banks a tile, one credit a tile and a bin-order
queue of four entries. The three-lane configuration ends every run with
``ERROR.lane`` set and never hangs (R1). To stay under five minutes a run,
the models hold one-beat buffers and one-beat triangle lists and two mask
beats a bin. The three-lane configuration has one mask beat and no empty
bin, and the three-tile configuration has one mask beat, a one-beat output
FIFO and no empty bin. The models leave out the extra pipeline stages of the
spine, the tile enables and the dealing of groups after a change, the ring,
the resets and the dropped triangle beats with both flags clear. The
pipeline model has no liveness check and relies on its deadlock check. Each
property was seen to fail on a broken copy of a model.

No fault was found in the protocol as this specification states it. Broken
copies showed the hazards that the rules close: a merger that requests a
second tile early receives that tile's beats out of order, a bank rasterized
before its closing slot is written reads an unnumbered bin (R6), three lanes
on two tiles without the lane limit deadlock (R1), and a lane that ignores
its group takes another lane's tile.

With lane groups, only lane j opens bins on the tiles of its group, and only
while it has no open bin. The open-bin term of availability and the rule
that a closing tile is unavailable in its own beat therefore decide nothing,
and no test at the ports can tell whether they are kept. The groups also
bring stalls that the block-wide rule did not have. A lane waits for a bank
of its own group while another group has a free tile, and one lane that
waits holds the whole beat. With 9 to 15 enabled tiles the groups are
unequal, some lanes owning two tiles and the rest one. The rate margins of
section 7.2 count tiles busy for the whole retire time, so they hold for
any group of at least one tile as long as the lane's bins are no shorter
than the tile's raster time, and the sustained workload measures the rate
with the groups in place.

13 Spare cells
==============

From release 1.3 both levels hold a planned set of spare gates and flops, so
that a later change of function can be made in the metal layers alone. This
section gives their mix, their count, where they stand, how they are tied
off and which of them release 1.4 uses. The spares change no function, and
the pins of both levels are those of release 1.2.

13.1 Mix
--------

The mix follows the block's own change history. Release 1.2's change was a
16-input AND tree, a NOR2 and an OR2 per register, 88 cells in the z-test
unit, and its cones joined a new term to each register's next state. A
cluster therefore holds NAND2 and NOR2 gates for AND and OR trees, AOI21 and
OAI21 gates for a term joined to a next state, inverters for polarity and for
driving a new load, an AO22 gate with an inverter as a 2:1 multiplexer (the
library's permitted drives hold no multiplexer), an XOR2 for a compare or a
counter bit, and scan flops for new state. The cells are below, a cluster at
each level.

======================== ====== ===== ======================================
Cell                     Tile   Top   Use
======================== ====== ===== ======================================
``INVx2_ASAP7_75t_R``    2      2     polarity, a new load, a select's
                                      complement
``INVx2_ASAP7_75t_SL``   1      0     the same on a path near its limit
``BUFx2_ASAP7_75t_R``    1      0     a repeater or a hold delay
``NAND2x1_ASAP7_75t_R``  2      1     AND trees, gating terms
``NAND2x1_ASAP7_75t_SL`` 1      1     the same on a path near its limit
``NOR2x1_ASAP7_75t_R``   2      1     OR trees, clear terms
``NOR2x1_ASAP7_75t_SL``  1      0     the same on a path near its limit
``AOI21x1_ASAP7_75t_R``  1      1     a term joined to a next state
``OAI21x1_ASAP7_75t_R``  1      1     the same, other polarity
``AO22x1_ASAP7_75t_R``   1      1     a 2:1 multiplexer
``XOR2x2_ASAP7_75t_R``   1      0     a compare or a counter bit
``SDFHx1_ASAP7_75t_R``   2      1     new state, a scan flop
``TIELOx1_ASAP7_75t_R``  2      1     tie of the cluster's inputs
Cells a cluster          18     10
======================== ====== ===== ======================================

The spares are RVT, the flavor of 79% of the tile's cells and 82% of the
top's, because RVT leaks least and a spare leaks for the life of the part.
A metal-only change cannot alter a cell's threshold, so each tile cluster
holds an SLVT inverter, NAND2 and NOR2 for a fix on a path with little
margin. At the top the constraints bar SLVT inverters and buffers to hold
the SLVT share, so its one fast gate is a NAND2. The flops are the RVT scan
flop that the levels use for 4,642 of the tile's 4,849 flops. The gates take
the x1 and x2 drives, the smallest that the flow does not bar.

13.2 Count
----------

The tile holds 12 clusters of 16 spares and two ties, 216 cells, and the top
36 clusters of nine spares and a tie, 360 cells. Against release 1.2's
placed cells (15,629 a tile and 24,248 at the top) that is 1.38% and 1.48%.
Their cost, as sign-off measured it on release 1.3 (run 21), is below.

=============================== ===================== =====================
Cost                            Tile                  Top, own logic
=============================== ===================== =====================
Cell area                       25.4 um2 (0.8%)       41.5 um2 (1.1%)
Utilization                     66.8% to 67.4%        78.4%, unchanged
Leakage, typical corner         0.3 uW (1.0%)         0.2 uW (0.6%)
SLVT share after the spares     7.7% (from 7.5%)      5.1% (unchanged)
=============================== ===================== =====================

For the whole macro the leakage rises by about 5 uW. The spares do not
switch, so the power at the sustained workload moves by under 1 uW at
either level.

13.3 Placement
--------------

A fix pays for a spare's distance in wire. The new net runs from the path
to the spare and back, about twice the distance in M2 and M3 at 0.17 fF/um.
At the slow corner an x1 RVT gate drives about 5 ps/fF, so each micron
between a register and its cluster costs about 1.7 ps, and the spare's own
delay is about 20 ps. Every register lies within 25 um of a cluster's
point, which puts a one-gate fix at about 20 + 43 = 63 ps. In release 1.2,
95.5% of the tile's registers and 90.9% of the top's have at least 60 ps of
setup slack at their data pins (slow corner, sign-off parasitics). The paths
of the worst margins, +11.3 ps in the tile and +1.1 ps at the top, cannot
take an added gate at any distance. A fix there must replace logic, or use
an SLVT spare, whose NAND2 is 6 to 7 ps faster at a light load.

The tile's units share the whole core, so the tile's grid follows the core:
three columns and four rows of points at the centers of equal cells, 16.3 um
by 23.5 um. A corner of the core lies 19.7 um from its point. The top's
logic lies in its regions between the tiles, and no spare stands over a
tile's footprint. The spine takes two rows of 15 points, a quarter of its
height from each edge (9 um), 30.7 um apart. Each half of the center column
takes five points on its middle line, the south half around the ring and
the reset synchronizers. A point with no register within 25 um is left out,
which drops the spine's two easternmost points and one point in each half of
the center column, and leaves 36.

Each cluster's gates and tie are legalized into the free sites nearest its
point and must lie within 15 um of it. A spare flop draws its scan pins and
inner nets on M2 across most of its width, so it takes the nearest stretch
of a row that no M2 wire of the start crosses, within 30 um of its point.
Gates whose pins the start's wires shut in move the same way. The spares
check (``make spares-check``) holds the counts by cluster and cell, the ties,
the outputs, these distances and each register's reach, and compares every
start net's wires with the start.

13.4 Tie-off
------------

Every spare input is on a tie cell of its own cluster (``TIELOx1``), and no
spare output is connected. In the tile one tie holds the gates and one the
flops, so that a change which opens a flop's pins leaves the gates' tie as
it is. A spare flop's clock, scan input, scan enable and data pins are all
tied low. A tied clock keeps the spare off the tree: it loads no leaf now,
adds nothing to the tile's skew (21.9 ps against the tree's bound of 20 ps)
and draws no clock power. The cost falls on the change that uses it, which
adds one sink, about 0.5 fF, to the nearest leaf and must time that leaf
again. A spare flop's scan enable joins the level's ``scan_en`` net at the
nearest flop.

Full scan stays a requirement. A change that uses a spare flop cuts the
chain between two neighbouring chain flops, A and B, where A's QN drives B's
SI. A's QN then drives the spare's SI, and the spare's QN drives B's SI. The
chain gains a flop and an inversion, since the scan flop has only QN. The
scan shift check traces the chains from the netlist, so it follows the new
order, and the test patterns are written again from the changed netlist.

13.5 Masks
----------

A metal-only change is planned to touch M1 to M3 and the vias V1 and V2.
The ties are routed on M2 and M3, and each reaches its pin on M1 through V1,
so opening a tie removes its stub at the pin, and the new net reaches the
same pin through V1 from M2 or M3. The flops stand where no start wire
crosses their M2 shapes, and the other spares where the router reached
every pin, so every spare pin is reachable within these layers. Sign-off's
frozen check keeps every wire and via of M4 and above (V3 and above) of
release 1.2 in release 1.3. A change whose net must cross a busy region
on M4 or above needs those masks too, and is then no longer a change of
these layers alone.

13.6 Use in release 1.4
-----------------------

Release 1.4 makes the near rule of section 2.2 with seven spare gates of the
tile's cluster r1c1. No cell is added, moved, removed or resized, only M1 to
M3, V1 and V2 change, and no spare of the top is used. The top's own layout
stays that of release 1.3 and takes the changed tile. The gates are below,
in the order of the logic.

================= ======================== ==============================================
Spare             Cell                     Function
================= ======================== ==============================================
``spare_r1c1_04`` ``NAND2x1_ASAP7_75t_R``  depth bit 8 or 9 set, from the QN outputs of
                                           ``slot_q[8]`` and ``slot_q[9]``
``spare_r1c1_05`` ``NAND2x1_ASAP7_75t_R``  depth bit 10 or 11 set, from the QN outputs
                                           of ``slot_q[10]`` and ``slot_q[11]``
``spare_r1c1_06`` ``NAND2x1_ASAP7_75t_SL`` depth bit 12 or 13 set, from the QN outputs
                                           of ``slot_q[12]`` and ``slot_q[13]``
``spare_r1c1_11`` ``OAI21x1_ASAP7_75t_R``  depth bit 14 or 15 set, from the QN outputs
                                           of ``slot_q[14]`` and ``slot_q[15]`` on A1
                                           and B, with A2 held low on the gates' tie so
                                           that the gate serves as a NAND2
``spare_r1c1_07`` ``NOR2x1_ASAP7_75t_R``   depth bits 8 to 11 clear
``spare_r1c1_08`` ``NOR2x1_ASAP7_75t_R``   depth bits 12 to 15 clear
``spare_r1c1_10`` ``AOI21x1_ASAP7_75t_R``  valid and not near, from the two clear terms
                                           and the QN output of the valid bit
                                           (``slot_q[30]``)
================= ======================== ==============================================

The output of ``spare_r1c1_10`` replaces the slot valid at the A inputs of
the two AND3 gates (``_23450_`` and ``_23452_``) that drive the D inputs of
``u_splat.write_q[0]`` and ``u_splat.write_q[1]``. A near sample's write
enable is therefore cleared in the slot's cycle into the write stage, with
no added cycle, while the close path and the bank toggle are untouched. The
inverted depth and valid bits come from the slot register's QN
outputs, so the change needs no inverter. The OAI21's A2 input stays on
the gates' tie of r1c1, so a later change must keep that tie in place.

The spares that stay free in each cluster of the tile are below. Only r1c1
changes, and the other eleven clusters keep the whole mix of section 13.1.

======================== ====== ==================
Cell                     r1c1   Each other cluster
======================== ====== ==================
``INVx2_ASAP7_75t_R``    2      2
``INVx2_ASAP7_75t_SL``   1      1
``BUFx2_ASAP7_75t_R``    1      1
``NAND2x1_ASAP7_75t_R``  0      2
``NAND2x1_ASAP7_75t_SL`` 0      1
``NOR2x1_ASAP7_75t_R``   0      2
``NOR2x1_ASAP7_75t_SL``  1      1
``AOI21x1_ASAP7_75t_R``  0      1
``OAI21x1_ASAP7_75t_R``  0      1
``AO22x1_ASAP7_75t_R``   1      1
``XOR2x2_ASAP7_75t_R``   1      1
``SDFHx1_ASAP7_75t_R``   2      2
Free spares              9      16
======================== ====== ==================

A tile thus keeps 185 of its 192 spares free, with both ties of every
cluster in place. A later change in r1c1's reach that needs a NAND2, a
NOR2 of RVT, an AOI21 or an OAI21 takes it from a neighbouring cluster,
whose point lies 16.3 um or 23.5 um away (section 13.3). The top's 36
clusters are all free, with their nine spares each.

13.7 Use in release 1.7
-----------------------

Release 1.7 makes the ring's mends of sections 3.7 and 6.2 at the top of
release 1.4 with eleven spares of the clusters ``spine_s07`` and
``south_4``, the two nearest the ring (10 um and 17 um from its registers).
No cell is added, moved, removed or resized, and the tile stays release
1.4's. The change joins three nets that release 1.4 routes on M4 and M5:
the ring's reset term (``_07906_``), a leaf of the ring clock's tree
(``clknet_leaf_3_ring_clk``) and a scan enable (``net118``). Its nets are
therefore routed again on M2 to M5, and the masks M1 to M5 and V1 to V4
change, two metal layers more than section 13.5 plans. The spares are below,
in the order of the logic.

====================== ======================== ============================================
Spare                  Cell                     Function
====================== ======================== ============================================
``spare_spine_s07_08`` ``SDFHx1_ASAP7_75t_R``   ``status_seen``, on the clock leaf and scan
                                                enable of ``u_status_recv.data_q[17]``
``spare_spine_s07_00`` ``INVx2_ASAP7_75t_R``    status capture inverted
``spare_spine_s07_05`` ``AOI21x1_ASAP7_75t_R``  next ``status_seen``: seen or capture, out of
                                                reset
``spare_spine_s07_02`` ``NAND2x1_ASAP7_75t_R``  not the first capture after a ring reset
``spare_spine_s07_01`` ``INVx2_ASAP7_75t_R``    the first capture after a ring reset
``spare_spine_s07_04`` ``NOR2x1_ASAP7_75t_R``   the held echo out of reset, from the QN output
                                                of ``u_status_send.data_q[0]``
``spare_spine_s07_07`` ``AO22x1_ASAP7_75t_R``   next ``generation_q``: the held echo at the
                                                first capture, else release 1.4's next state
``spare_south_4_00``   ``INVx2_ASAP7_75t_R``    ``status_seen``
``spare_south_4_07``   ``AO22x1_ASAP7_75t_R``   the register write term once a status has
                                                landed, with B1 and B2 on the tie so that
                                                the gate serves as an AND2
``spare_south_4_04``   ``NOR2x1_ASAP7_75t_R``   neither an update nor a pending transfer, from
                                                release 1.4's next state and the first capture
``spare_south_4_05``   ``AOI21x1_ASAP7_75t_R``  next ``pending`` out of reset, with A1 and A2
                                                joined so that the gate serves as a NOR2
====================== ======================== ============================================

Two pins of release 1.4's cells move. The AO21 ``_33540_`` takes the write
term on A2, and the AO331 ``_33539_`` takes ``loaded`` from the held status
(the QN output of ``u_status_send.data_q[4]``) on B3 in place of the ring's
copy. The AO331 keeps the reset on C, since the last AOI21 clears
``pending`` in reset and the old set term then has no effect. The spare
flop's QN output drives the scan input of ``u_status_recv.data_q[17]``, so
its ring chain gains a flop and an inversion (section 13.4), and its clock
pin adds one sink to the leaf, as the tree's frozen check allows for that
flop alone. ``spine_s07`` keeps its SLVT NAND2 and its OAI21 free,
``south_4`` an inverter, both NAND2 gates, the OAI21 and the flop, and the
other 34 clusters keep all nine spares.

14 Twelve-tile part
===================

Release 1.5 adds a part with twelve tiles beside the sixteen-tile part, which
stays as release 1.4 has it. The part has release 1.4's function with
``TILES`` = 12, and its outline is derived as section 8 derives the
sixteen-tile outline, from measured figures where the flow gives them. Both
levels are implemented afresh by the project's flow, with the spares of
section 13 placed before the clock tree. The figures of this section are
from run 23, the first full pass of the part through the flow. Release 1.7
builds both levels again from sources with its mends (sections 3.7 and
6.2). The tile's netlist and layout do not change, and the top's new
layout is in run 27.

14.1 Function and sizes
-----------------------

The RTL is release 1.4's with one change, ``TILES`` = 12 in ``occ_pkg``, and
every value derived from ``TILES`` follows. The modes, clocks, port
prefixes, port budgets, SLVT share, layers, IR split, pin edges, channel
limit and 68% tile utilization are those of the sixteen-tile part. The
sizes of the two parts are below.

=========================== ===================== =====================
Item                        16 tiles              12 tiles
=========================== ===================== =====================
Tiles a row                 8                     6
Tiles a quarter             4                     3
``TILE_EN``, ``TILE_ACT``   bits 15:0             bits 11:0
``TILE_EN_RESET``           0xFFFF                0x0FFF
``LANES`` after reset       8                     8
Lane groups, all enabled    2 tiles every lane    2 tiles for lanes 0 to
                                                  3, 1 for lanes 4 to 7
Bin-order queue             32 entries            24 entries
Scan chains                 19, chains 0 to 15    19, chains 0 to 15
                            through 4 tiles each  through 3 tiles each
Rate margin (section 7.2)   3.66x                 3.66x
=========================== ===================== =====================

Each row holds three tiles on each side of the center column, so the column
stands at the middle of the row and the west part holds no extra tile
(section 8.2).

14.2 Tile
---------

The tile is sized from its measured cell area, and its utilization is
counted over the core, not over the outline. The scan netlist's cell area of
2,844.6 um2, grown by 1.09 for the clock tree and the repair buffers, stands
at 68% in a core of 2,844.6 x 1.09 / 0.68 = 4,559.7 um2. The flow then takes
the widest tile, in steps of 0.432 um (the common grid of sites and M5
tracks), that still leaves the center column at least 21.6 um in an exact
2:1 die. The core's height is the core area over its width, rounded up to
whole rows, and a core margin of 1.08 um on each side gives the outline.

The result is a tile of 60.048 x 81.000 um (4,863.9 um2). Its core of
57.888 x 78.840 um holds 292 rows of 0.270 um with 1,072 sites of 0.054 um
in each row, 4,563.9 um2. A tile one step wider (60.480 um) would leave the
column 17.8 um. In run 23 the routed tile holds 15,676 cells, and its
3,080.2 um2 of cells with the taps stand at 67.5% of the core.

The tile's 304 signal pins lie on M5 along its spine edge, three tracks
(0.144 um) apart as section 9 sets, from x = 1.116 to 58.860 um, with
``clk`` at x = 30.012 um in the middle of the edge. The edge has 1,251 M5
tracks, of which the pins at three tracks each take 912.

14.3 Die, spine and center column
---------------------------------

The die has the arrangement of section 8.2 with six tiles a row. Its height
is two tiles, the spine and two margins, 2 x 81.000 + 35.910 + 2 x 2.160 =
202.230 um, and its width is exactly twice that, 404.460 um. The die area of
81,793.9 um2 is 75.7% of the sixteen-tile die. The width holds six tiles,
four plain channels of 4.320 um and the center column. The column takes
what the row leaves, 22.572 um, rounded down to the tile grid of 0.432 um,
which gives 22.464 um. The 0.108 um left over widens the east margin to
2.268 um, and every other margin is 2.160 um.

The spine is 35.910 um, the released part's height, which the flow derives
from an estimate of 650 nets at half of the M4 and M6 tracks, rounded up to
whole rows. In run 23 the placed top carries 800 nets across its busiest
cut, at x = 130.9 um between the second and third tiles of the west half.
That is 61.1% of the spine's 1,309 M4 and M6 tracks, against 81.4% for the
sixteen-tile part (section 8.2), and still above half.

A taller spine would not bring the cut to half without a larger die. A
spine sized from the 800 nets would be 44.010 um, and with the growth of
section 8.2, about 11 nets for each micron, its cut would carry about 890
nets on 1,604 tracks (55%) in a die about 5% larger. By the same growth the
cut reaches half of the tracks only at a spine of about 57 um, in a die
about 12% larger. These are estimates by
the floorplan's rule and were not run. The spine therefore stays at the
released part's height, and the outline follows from it.

The outline of this section is fixed. The top's sign-off holds its die area
to 81,793 to 81,794 um2, so a build whose outline moves fails sign-off. The
figures are below, with the tile's routed utilization from run 23.

=========================== ===================================
Item                        Value
=========================== ===================================
Die                         404.460 x 202.230 um
Die area                    81,793.9 um2
Tile                        60.048 x 81.000 um, 4,863.9 um2
Tile utilization, routed    67.5%
Spine                       35.910 um
Center column               22.464 um
Plain channels              4.320 um
Margin                      2.160 um, 2.268 um at the east edge
=========================== ===================================

14.4 Spare cells
----------------

Both levels hold the spare plan of section 13, with its mix, ties, points,
reach and spread. The flow places the spares after placement and before the
clock tree, whereas release 1.3 added them to routed layouts. The
cells of each cluster are legalized into the free sites nearest its point,
and the placed logic stays where it is. Every spare is then fixed in place,
and the spare gates and the tie nets are marked don't-touch, so that repair
and the tree leave them as placed. The spare flops are not marked, because
the tree builder stops on a marked flop. Their clock pins are tied, so the
tree never reaches them.

The tile's grid follows its core, with three columns and four rows of
points at the centers of equal cells of 19.3 um by 19.7 um. That gives 12
clusters of 16 spares and two ties, 216 cells. The top has two rows of 15
points in the spine and five points in each half of the center column. A
point with no register within 25 um is left out, which drops both spine
points at x = 282.3 um, beside the second tile of the east half, and the three
northern points of the south half of the center column. That leaves 35
clusters of nine spares and a tie, 350 cells.

Counted by the targets check in run 23, without taps and fillers, the spares
are 216 of the tile's 15,676 cells (1.38%) and 350 of the top's 21,633 cells
(1.62%).

14.5 Supply bumps
-----------------

The top's static drop is read from bumps that stand for the chip's (section
9). As in the sixteen-tile part, each rail has a bump every 50 um in x and
y, VSS half a pitch from VDD in both directions, and each bump feeds the M9
strap of its net nearest its center at one point. The twelve-tile part
centers the array of both rails on the die, and takes as many columns and
rows as keep every bump a quarter pitch (12.5 um) inside the die's edges.
That gives 8 x 4 bumps a rail, whose feed points the top's sign-off
configuration lists.

The sixteen-tile part's rule centers its VDD array alone. At the twelve-tile
height that would put the north row of VSS bumps at y = 201.1 um, beyond the
north ends of the M9 straps at y = 200.079 um.

14.6 Clock tree
---------------

The tile's tree builder clusters the registers of the placed tile, so its
taps follow the new tile's rows without a change to the builder. In run 23
the targets check reads an insertion delay of 89.8 to 109.5 ps, mean
99.3 ps, at 4,849 registers (slow corner, nominal, from an ideal edge at the
pin), within the limit of 120 ps. The spread of 19.7 ps meets the tree's
bound of 20 ps, which the sixteen-tile tile misses at 21.9 ps (run 18,
section 5).

15 1.5 GHz grade
================

Release 1.6 adds a faster grade of the sixteen-tile part, which the chip can
take in place of release 1.4 with no change around it. The grade has release
1.4's function, cycle behavior at the ports, outline, pins, bumps and
abstract, and its core clock runs at 667 ps (1.5 GHz). Both levels are built
afresh by the project's flow from release 1.4's sources, under the grade's
own constraints, with the spares of section 13 placed before the clock
tree as in the twelve-tile part (section 14.4). The figures of this section
are from run 25, which took the grade from its first pass through the flow
to its final tile, and from run 26, which closed its top. The grade's
sources now take release 1.7's mends after its own patches, and its top
bench runs in lockstep with release 1.7's top. Built from them, the top
misses ``smp_ready``'s setup by 2.3 ps in the flow (run 27), and the grade
has not been closed or signed off on them.

15.1 Function and outline
-------------------------

The RTL is release 1.4's patched tree with ``TILES`` = 16. A change for
timing is a patch on that tree, and it must keep every port's cycle
behavior, so that no change adds latency at a port. A change that keeps
every register's next-state function is proven by the equivalence checker
against release 1.4's RTL. A change that moves a register across logic is
proven at its unit's ports sequentially from reset against release 1.4's
unit, and every bench run of the top also compares each port in lockstep
with release 1.4's RTL.

The tile keeps release 1.4's outline, 50.976 x 96.120 um, which the flow
takes as given in place of the outline of section 8.1, and the die stays at
464.940 x 232.470 um with the same spine, center column and channels. The
pins of both levels are placed from release 1.4's pin maps, and the top's
sign-off reads the same bump table. The grade's top abstract is compared
with release 1.4's (``make lef-compare`` in the grade's build), which must
find the same size, signal and supply pins, shapes and obstructions.

15.2 Budgets
------------

The clocks, uncertainties, derates and corners are those of section 10,
with ``clk`` at 667 ps. The port delays outside the block keep their values
in picoseconds, so the time inside the block falls by 74 ps on every
interface, as below.

================================ ============= ========== ============
Interface                        Period        Outside    Inside
================================ ============= ========== ============
``smp_`` data and ready          667 ps        480 ps     165 ps
``tri_``                         667 ps        335 ps     310 ps
``msk_``                         667 ps        300 ps     345 ps
``ring_``                        5 ns          2.5 ns     2.48 ns
``scan_`` in ``shift``           10 ns         4.0 ns     5.98 ns
tile ``slot_``, ``tri_``,        667 ps        400 ps     245 ps
``mask_``, ``rst_n``
================================ ============= ========== ============

Every crossing between ``clk`` and ``ring_clk`` and every path from an
asynchronous reset is bounded by one core period, 667 ps, in the grade's
constraints (exceptions E1 to E3 of section 10.1 with 667 ps), and the
reset arcs check holds the grade's top to 667 ps.

15.3 Links between the levels
-----------------------------

Each spine link keeps section 8.3's split, 60% of the period outside the
tile, which is 400 ps, and leaves the tile 245 ps after the setup
uncertainty. The top's side of a link is the flop's clock to output (about
70 ps at the slow corner) and up to 180 um of buffered spine wire (about
190 ps), about 260 ps in all, well inside 400 ps. The tile's side is a
flop and its pin, so both levels close against the same figure. The hold
budgets (``link_min`` of 11 ps, ``link_min_out`` of 0) are release 1.4's,
because the fast corner's clock and link delays do not follow the period.

In run 25 the tile's worst input link has +75.5 ps and its worst output
link +37.6 ps on the flow's extraction, and the top's worst path into a
tile pin has +14.8 ps and out of one +83.7 ps.

15.4 Sample port window
-----------------------

The sample inputs are budgeted 480 ps outside, counted from the register
nearest the mean clock arrival of the top's registers (section 10). At the
slow corner the capture flop's early clock edge is compared with the
reference's late one, and at the fast corner the capture flop's late edge
with the reference's early one. The timer gives an input's reference no
credit for the clock path that it shares with the capture flop, so both
terms carry the 5% derates of the whole insertion delay, about 300 ps at
the slow corner and 200 ps at the fast one.

Let C\ :sub:`s` be the reference's late arrival less the skid's early
arrival at the slow corner, and C\ :sub:`h` the skid's late arrival less the
reference's early arrival at the fast corner. The skid's data input then
has a setup budget of 667 - 22 - 480 - C\ :sub:`s` - t\ :sub:`setup` at the
slow corner and needs at least 10 + C\ :sub:`h` + t\ :sub:`hold` at the fast
one. The table below gives the terms on two routed tops under the grade's
constraints: release 1.4's, on its sign-off extraction, and the grade's
first pass, on the flow's extraction.

====================================== ================ ================
Term                                   Release 1.4      Grade, run 25
====================================== ================ ================
Mean arrival, slow and fast            316.9, 213.9 ps  295.7, 195.6 ps
Reference, slow                        ``u_mask_out``   ``g_tile[8]``
                                       entry 1          lane register
Reference, fast                        ``u_tri_path``   ``u_bin_order``
                                       skid             entry 28
C\ :sub:`s`                            41.5 ps          38.0 ps
C\ :sub:`h`                            33.1 ps          33.3 ps
Setup time at the slow corner          18.5 ps          30.3 ps
Hold time at the fast corner           7.9 ps           7.9 ps
Setup budget of the data path, slow    105.0 ps         96.7 ps
Hold need of the data path, fast       51.0 ps          51.2 ps
Worst setup, slow                      -73.2 ps         -44.7 ps
Worst hold, fast                       +1.9 ps          -6.9 ps
====================================== ================ ================

The skid's data path is the pin, the port buffer and a three-way multiplexer
(the new beat, the tail entry or the entry's own value), 42.6 ps at the fast
corner and 141.4 ps at the slow one in run 25. A cell's delay at the slow
corner is 2.2 to 2.4 times its delay at the fast corner, so a path of cells
that meets the hold need of 51 ps takes at least 113 ps at the slow corner,
more than the setup budget of 97 to 105 ps. No window therefore exists with
the released skid and tree, whatever the sizing or threshold voltage, and
hold buffers only move the miss from one corner to the other.

A path of cells therefore cannot serve both corners, and the window can
only come from the clock, whose tree stages carry much wire and slow down
about 1.4 times from the fast corner to the slow one, against 2.2 to 2.6
for a cell. Clocking the port's capture registers earlier than the mean by
one picosecond at the fast corner costs about 1.4 ps of setup at the slow
one and gains 1 ps of hold, where a hold buffer costs 2.4 ps for the same
gain. The grade takes three steps, built as section 15.5 describes.

* The port's data is registered in every cycle, straight from the port
  buffers, in a port register of its own ahead of the skid's two entries.
  No gate stands between a sample input's buffer and its flop, so the data
  path is the pin and the buffer alone, about 50 ps at the slow corner and
  22 ps at the fast one.
* The port's valid reaches the push flop and the two ready flops through
  one gate. Each next value is formed from flops for either level of the
  valid, which only selects.
* The port register and the three control flops take clock branches of
  their own, a few ps earlier than the mean at the fast corner and within
  the 5% of the period that sign-off allows a port register at both. The
  hold that remains is made up by the cells that drive the ends and by
  pads (section 15.5).

``smp_ready`` comes from its own flop beside the pin, through one gate that
the port's reset synchronizer forces low. In the first pass of run 25 it
missed setup by 1.8 ps at the slow corner with +39.0 ps of hold at the fast
one, and its flop's early branch gives it the setup that it lacked.

15.5 Sample skid and its clock
------------------------------

The skid keeps its ports and its behavior at them in every cycle, so the
dispatcher and the block's ports see release 1.4's skid. Inside it, the
port register (``in_q``) takes the port's data in every cycle, and
``pushed_q`` records that a beat was taken at that edge. A taken beat is
the newest one held, in the port register, for one cycle. It then moves to
the free entry unless it leaves at once, so the port register and the two
entries never hold more than the two beats that release 1.4 holds. The
head is the entry at the read slot while an entry holds a beat, and the
port register otherwise, which also gives release 1.4's head in every cycle
after the first beat. A free entry takes the port register in every cycle,
so its enable comes from its own hold flag alone.

The skid's module is proved equal to release 1.4's at its ports,
sequentially from a core reset, with the head compared while the buffer
holds a beat (``make skid-equiv``). With none held, the grade's head shows
the port register and release 1.4's what its last reset left in its head.
Every run of the top testbench also runs release 1.4's top beside the
grade's, from the same inputs, and compares every port in every cycle
(``make grade-sim``).

The flow places each sample input's buffer at its pin and gives the
buffers of a slot's valid and last bits, which feed three copies, a
stronger cell. The skid's flops are LVT, whose setup at the slow corner is
about 8 ps shorter than RVT's, and so are those of the triangle port's
skid, whose valid reaches its ready flop through four gates. After the clock tree, the port register and
the control flops leave the tree's leaves for branches of their own, each
a trunk buffer at their centroid and leaves below it, tapped higher in the
tree and brought back with delay buffers to an aim before the mean arrival
(``flow/grade/skid_clock.tcl``). After the repair round, a stage of its own
(``flow/grade/window.tcl``) reads the routed ends as sign-off does, one
corner a session, and adjusts them in two steps.

* Each branch takes the delay buffer in front of its trunk that leaves its
  ends the best margin, among those that keep every register of the branch
  within 28 ps of the mean clock arrival at both corners. Sign-off allows a
  register on a port path 5% of the period, 33.35 ps. The RVT buffers move
  a branch about 2.3 times more at the slow corner than at the fast one,
  the ratio at which an end trades setup for hold.
* The cell that drives each end short of its aims takes, among the port
  buffers of every size at LVT and RVT (or its own cell at each threshold
  voltage), the one that leaves the ends it drives the best of their worst
  setup and hold margins. A slot's valid and last bits each drive three
  copies of the port register from one buffer, and no single cell then
  serves all three. Their ends take an SLVT pad each, about 1.7 times
  slower at the slow corner than at the fast one, and their buffer a
  stronger cell again. The buffer in front of each such driver, such as
  the valid's port buffer in front of the push and ready gates, is chosen
  the same way. The aims are 2.5 ps of setup and 4 ps of hold at the port's
  ends and 9 ps of setup at ``smp_ready``, which flat timing across both
  levels reads about 2 ps and 6 ps worse than sign-off of the top alone.
  A resized driver's wire moves its ends by a few ps when it is routed
  again, so the work repeats over up to eight rounds of routing, and the
  layout of the round whose ends stand best against their aims is kept.

The table below gives the sample port's worst ends on the grade's final
top of run 26, one corner a session on the flow's extraction. Sign-off
reads the top's worst setup and hold, both at these ends, as +2.3 ps and
+2.6 ps.

==================================== ============= =============
End                                  Setup, slow   Hold, fast
==================================== ============= =============
Port register (288 flops)            +1.2 ps       +3.3 ps
Push and ready flops                 +2.8 ps       +3.3 ps
``smp_ready``                        +10.4 ps      +24.5 ps
==================================== ============= =============

The port register stands 21.5 ps from the mean clock arrival at the slow
corner and 16.8 ps at the fast one at sign-off, inside 33.35 ps.

15.6 Paths by class
-------------------

The worst setup path of each class on the grade's final layouts is below,
at the slow corner on the flow's extraction: the tile of run 25 and the top
of run 26. The tile closes on threshold voltage and sizing alone, with
10.9% SLVT against release 1.4's 7.7%, and its outline and utilization are
release 1.4's. The port register's branch stands about 17 ps later than in
run 25 (section 15.5), and its copies that feed the dispatcher's bank
counts launch that much later, which takes the dispatch class from the
+18.3 ps of run 25 to +7.4 ps.

================ ========== ==============================================
Class            Slack      Worst path
================ ========== ==============================================
Splat loop       +37.3 ps   stored depth to the pixel's clock gate enable
Subtractor       +27.3 ps   scene depth through release 1.2's rule
Z-test           +25.6 ps   difference into the product register
Raster           +23.4 ps   depth plane step into the row register
Tile links       +37.6 ps   tile output to ``scan_out``; inputs +75.5 ps
Tile inputs      +36.7 ps   spine stage into a tile's lane register
Tile outputs     +103.9 ps  mask data into the west mask stage
Mask gather      +67.5 ps   ``msk_ready`` into the mask output's gate
Triangle bus     +17.4 ps   bin order into the broadcast bus's gate
Dispatch         +7.4 ps    a port register copy into a bank count
Sample inputs    +1.2 ps    section 15.5
================ ========== ==============================================

15.7 Spares at 667 ps
---------------------

Section 13.3 puts a one-gate fix from a spare cluster at about 63 ps at the
slow corner. On the grade's final layouts of run 25, 96.3% of the tile's
registers (4,668 of 4,849) and 88.8% of the top's (5,605 of 6,315) keep at
least 60 ps of setup at their data pins, against 95.5% and 90.9% in release
1.2 at 741 ps. Counted again over the 6,276 top registers with a timed
data pin, 93.4% of them keep at least 60 ps on the top of run 26, against
88.7% on run 25's top by the same count. The spare plan's reach therefore stands at the grade's
period, and the paths under 60 ps, the sample port and the classes above,
cannot take an added gate.


15.8 Power grid
---------------

The grade keeps the bumps and the M9 straps of release 1.4, since the M9
straps are the block's supply pins and each bump feeds the strap of its
net nearest it. Its top draws more current than release 1.4's: 106.3 mW on
the sustained workload at 1.5 GHz against 92.0 mW at 1.35 GHz, 1.16 times
as much, so release 1.4's grid, which drops 1.79%, gives about 2.07%
against the top's share of 2.0%. Run 25's routed top read 2.12% on VSS and
1.39% on VDD.

The drop gathers at the west edge. Binned in 40 um squares, VSS reads 14 to
15 mV in the west column, where the sample port's registers, their clock
branches and the port buffers stand, and 5 to 10 mV elsewhere. The VSS
bumps stand half a pitch east of the VDD bumps, so the nearest VSS bump is
60 um from the west edge and the nearest VDD bump 31 um. M9 runs north to
south, so the current reaches the west edge sideways on M8, and the 5 to 6
mV of excess there is mostly M8's.

Release 1.4's M8 straps are 1.6 um wide, one of each supply in every 10.8
um, 30% of the layer. The deck allows M8 straps up to 2.0 um wide and asks
1.0 um between wide straps that run side by side. The grade's top takes
straps of 1.7 um, one of each supply in every 5.4 um, 63% of the layer,
which more than halves M8's resistance across the die and doubles the M7
to M8 crossings that carry via arrays. Halving the west edge's excess
brings the drop to about 12 mV (1.7%). The first strap stands 2.0 um into
the core, so that the last pair ends inside it: a strap past the core's
edge draws the M9 straps, the block's supply pins, out to it. The table
below gives the top's drop in the flow's own analysis, which gives M8 and
M9 the resistance of M7, and at sign-off, on run 25's top and on the
grade's final top of run 26.

==================== ========= ========= ============= =============
Top                  VDD, flow VSS, flow VDD, sign-off VSS, sign-off
==================== ========= ========= ============= =============
Release 1.4's grid   1.54%     2.30%     1.39%         2.12%
Grade's grid         1.27%     1.94%     0.87%         1.77%
==================== ========= ========= ============= =============

The worst place moved from the west edge to the clock tree's root buffer at
the south edge, which draws the tree's current from the first row.
