=====================================
Twister-OCC integration notes
=====================================

1 Design
========

Twister-OCC is delivered as one hard macro, ``occ``, built on ASAP7 for a
1.35 GHz core clock. It contains 16 copies of the hardened tile
``occ_tile`` in two mirrored rows about an east-west spine, and the top's
own logic in the spine and a center column. The macro has two clocks, two
asynchronous resets, three valid/ready data ports, a byte-wide register
ring and 19 scan chains. Its function, formats and registers are in the
specification (Twister-OCC depth occluder), and the behaviour at its ports
in the interface document (Twister-OCC interface).

Release 1.8 (runs 28 and 31) builds both levels of the sixteen-tile part
afresh from the mended sources (section 1.1). ``make signoff`` on a clean
clone (run 31) passed sign-off at every level of both parts, whole and
under the release bars, and every own check. The sixteen-tile top reads
setup +5.2 ps, hold +4.6 ps, 93.98 mW and a drop of 0.93% on VDD and
1.72% on VSS. Release 1.7 (run 27) was a change of the top's metal layers
on release 1.4 (run 22), which is a change of function in the tile's metal
layers on release 1.3 (run 21), which adds spare cells to release 1.2 (run
20), an ECO on release 1.1 (run 18). The measured figures stand in the tables of sections 3 to 12, each of
which names its run. They describe release 1.7 and the releases before it
unless a section says otherwise. The figures that rest on an estimate, and
two targets that are not met, are listed in section 13.

1.1 Changes in release 1.8
--------------------------

Release 1.8 mends two faults of the top's RTL in both parts, and builds
both levels of the sixteen-tile part afresh from the mended sources with
the flow of the twelve-tile part. Its outline, pins, bumps and tile outline
stay release 1.4's, so it is a drop-in for releases 1.4 and 1.7. The
top's M8 straps are the 1.5 GHz grade's, two of each supply in the pitch of
release 1.4's one, and its M9 straps, the supply pins, are unchanged. Every
cell, wire, netlist, parasitic file, timing view and scan chain of both of
its levels is new, so each view and the test patterns are taken again from
the release's hand-off. The twelve-tile part's tile is release 1.7's, and
its top is new.

* A ring reset never changes the core's ``ERROR.lane``. The ring takes its
  clear generation from the second status transfer after its reset, so
  the reload after a ring reset alone sets ``STATUS.loaded`` within
  15 R + 12 C (under 84 ns) of the rise of ``ring_rst_n``, one status
  transfer later than before (specification, section 6.2). A clear carried
  by a control transfer that the reset cut takes effect only if that
  transfer landed (interface document, section 8.3).
* Consecutive bins overlap at the merger and in the triangle stream
  (specification, sections 5.2 and 5.3), so a lane that owns one tile keeps
  one slot a cycle on the sustained workload. Runs of bins with five to
  seven triangles retire one bin every 28, 44 and 60 cycles, and four
  triangles a bin no longer hold the stream (section 7.1.1).

The figures of sections 3 to 12 come from the runs that each section names,
on release 1.7's and earlier builds. They are not renewed for release
1.8's sixteen-tile build except where this section says so, and the
hand-off's extracts of its sign-off reports stand in for them.

1.2 Changes in release 1.7
--------------------------

Release 1.7 mends three faults of the ring and of the RTL's checks, in the
top's metal layers of release 1.4 and with spare cells that release 1.3
placed (specification, section 13.7). Pins, outline, abstract and the tile
are release 1.4's. The top's timing views hold the same arcs, with new
values at 31 of its 708 pins (the ring's pins, both resets, ``tri_ready``
and some scan pins), whose paths run through the nets that the change
routed again.

* A ring reset no longer clears ``ERROR.lane``. The ring now takes its
  clear generation from the first status transfer after its reset, and
  sends the control registers to the core only then, so the reload after a
  ring reset comes up to one status transfer later (specification, section
  6.2). Writes made before it go with it.
* After a core reset the ring answers the first status transfer that
  carries ``loaded`` clear, so the data ports open within 5 R + 9 C of the
  rise of ``rst_n`` instead of one status transfer later.
* The RTL's assertions are off while ``scan_mode`` is high, so a
  simulation of scan shift no longer stops. The netlist does not change
  for this.

Software starts the block as section 9 says, and changes the enables as
the specification's section 3.9 says. Scan
chain 18, the ring's, gains the spare flop that holds the new state and
an inversion (section 8), so test patterns are generated again from the
release's netlist.

1.3 Changes in release 1.4
--------------------------

Release 1.4 changes one rule of the splat (specification, section 2.2), in
the metal layers of release 1.3's routed tile and with spare gates that
release 1.3 placed (specification, section 13.6). A sample whose depth is
below 256 (nearer than 1.000 m, bits 15:8 of the depth all zero) now writes
no pixel, as a sample of depth 0xFFFF. Such samples come from raindrops and
dirt on the windscreen, which the stereo pair matches. The boundary is
exact. A depth of 255 is dropped, and one of 256 is written. The slot
still opens and closes its lane's bin and takes its place in slot order,
and the tile still takes one slot a cycle without a stall. The flow at the
sample port, the bin order and the stall cycles are therefore those of
release 1.3.

The chip sees the change only in the mask values of pixels that near
samples cover. A pixel that only near samples cover stays empty and takes
the empty-pixel rule of release 1.2 (specification, section 2.3). Its mask
byte is 255 under a covering triangle whose slope is above 0, and 0 under
slope 0 or where no triangle covers it. A pixel that also holds a measured
depth takes that depth. In release 1.3 a near sample wrote its depth as
any other, and a raindrop dimmed or hid the overlays behind it. A
chip-level model that predicts the masks must follow the new rule, and a
scene point nearer than 1.000 m can no longer be measured through the
macro.

Nothing changes at the pins. The ports, the pin places, the outline and
the abstract are those of release 1.3, and the timing views hold the same
arcs. They are written again from the changed layout, and their values
come from the release run. The top's own layout is release 1.3's, and the
macro takes the changed tile. The registers and the scan chains are those
of release 1.3, since no spare flop is used. Test patterns made from
release 1.3's netlist must be made again from release 1.4's, because the
logic in front of two registers of every tile has changed.

The masks below must be made again. The mask comparison compares each
level's GDS with release 1.3's layer by layer.

=================== ======================================= =====================
View                Masks made again                        Masks kept
=================== ======================================= =====================
tile                M1, M2, M3, V1, V2                      every other layer
macro GDS           M1, M2, M3, V1, V2, inside each of the  every other layer
                    16 tiles
=================== ======================================= =====================

In the release run (run 22) it found changes on exactly these five layers
at both levels, and none elsewhere. The hand-off lists
them a layer at a time (``occ_tile_masks.csv``, ``occ_masks.csv``), with
the map of the change (``occ_tile_metal_map.csv``) and the spare lists,
which now mark each spare used or free.

The figures of the changed tile against release 1.3 are below (run 22).
The placed cells, cell area, pins and clock tree are unchanged.

=============================== ==================== ====================
Figure                          Release 1.3          Release 1.4
=============================== ==================== ====================
Tile setup / hold slack         +11.3 / +8.70 ps     +11.3 / +8.68 ps
Top setup / hold slack          +1.1 / +5.4 ps       +1.1 / +5.4 ps
Flat timing, setup / hold       +4.7 / +4.1 ps       +3.0 / +4.0 ps
Tile power, sustained workload  4.850 mW             4.852 mW
Top power, sustained workload   92.04 mW             92.03 mW
Static drop, top and tile       2.29%                2.29%
=============================== ==================== ====================

The flat setup figure counts from the register nearest the mean clock
arrival, which moved with the changed tile to one whose late edge is
1.7 ps later. A chip-level check of the sample port's budget reads the
same move where it anchors to that register.

1.4 Changes in release 1.3
--------------------------

Release 1.3 adds spare cells to both levels of release 1.2, for later
changes of function in the metal layers alone (specification, section 13).
Each tile holds 216 spare cells in 12 clusters and the top 360 in 36
clusters in the spine and the center column. Their inputs are tied low,
their outputs are open, and no spare flop is clocked or on a scan chain, so
the function, the registers, the scan chains and the timing at the boundary
are those of release 1.2. Nothing changes at the ports or pins, and the
macro's abstract is release 1.2's. Its timing views are written again from
the layout with spares, whose slack is in section 6.3. The chip sees the
spares only as area inside the outline, which is unchanged, and as leakage
(section 11). The hand-off lists every spare with its cell, place, cluster
and tie net (``occ_spares.csv``, ``occ_tile_spares.csv``), for a later
change.

1.5 Changes in release 1.2
--------------------------

Release 1.2 changes one rule of the visibility (specification, section
2.3), as an ECO on the layout of release 1.1. The RTL change lies in the
clip stage of the tile's z-test. The chip sees it only in the mask values of
covered empty pixels (scene depth 0xFFFF) under triangles whose slope is
above 0. The mask byte of such a pixel is now 255, where release 1.1 gave
clamp(floor((65535 - overlay depth) x slope / 256), 0, 255) with the overlay
depth in 1/256 m. A chip-level model that predicts the masks must follow the
new rule.

Nothing changes at the ports, pins or registers, or in the timing at the
boundary. The pins and the abstract outline are those of release 1.1.

2 Views delivered
=================

The hand-off (``make handoff``) holds the views below for the macro and,
under the same names with ``occ_tile``, for the tile. The tile's views are
needed only to read the macro's netlist hierarchically or to time it flat.
The hand-off of run 22 also holds extracts of each level's sign-off
reports, the top's flat timing at both corners and a manifest of every file
with its run, commit and checksum.

=================== ===================================================================
File                Content
=================== ===================================================================
occ.gds             the macro with the tiles merged in, ASAP7 layers only
occ.lef             abstract with the outline, signal pins on M4 to M7, supply pins
                    on M9, and obstructions on M1 to M9 over the whole outline
occ_slow.lib        timing view of the ``func`` mode at the slow corner
occ_typical.lib     timing view of the ``func`` mode at the typical corner
occ_fast.lib        timing view of the ``func`` mode at the fast corner
occ.v               Verilog of the routed macro, with ``occ_tile`` as a module
                    that ``occ_tile.v`` defines
occ.spef            parasitics of the top's own nets, one file for every corner,
                    with each tile's in ``occ_tile.spef``
occ_func.sdc        the macro's constraints of the ``func`` mode, as read
occ_shift.sdc       the macro's constraints of the ``shift`` mode, as read
occ_spares.csv      every spare cell of the top with its cell, place, orientation,
                    cluster and tie net, for a later change in the metal layers
=================== ===================================================================

Each Liberty view is written in a session with only its own corner loaded,
from constraints without the port driving cell. Its arcs therefore hold
that corner's values and do not include a driver that the chip will add.
The clocks are propagated when the view is written, so the setup, hold and
clock-to-output arcs at the pins already hold the macro's own clock
insertion delay, counted from the clock pins. The views cover the ``func``
mode only, with ``scan_mode`` and ``scan_en`` held low, so they carry no arc
on those two pins and scan shift is timed against the budgets of section
6.2. ASAP7 has one set of extraction rules, so one SPEF serves every corner.
The two SDC files are the macro's own constraints as the timer read them at
the slow corner, and serve to time the macro alone again. They are not
constraints for the chip.

3 Placing the macro
===================

3.1 Outline
-----------

The macro's outline and its inner regions are below, read from the LEF and
the DEF of run 18 (release 1.1, build of ``ad91036``). The outline was
frozen with the RTL (specification, section 8.4) and is an exact 2:1
rectangle.

=============================== ============================================
Item                            Value
=============================== ============================================
Outline                         464.940 x 232.470 um, origin at (0, 0)
LEF class                       ``CLASS BLOCK``, no symmetry declared
Margin without cells            2.160 um inside every edge
Spine                           y = 98.280 to 134.190 um
Center column rows              x = 221.184 to 243.648 um
North row of tiles              tiles 0 to 7 at y = 134.190 um, R0
South row of tiles              tiles 8 to 15 at y = 2.160 um, MX
=============================== ============================================

The macro is placed in its R0 orientation, so that the sample port faces
west, the triangle port north, the mask port east, and the ring, clocks,
resets and scan south. The chip's blocks that drive a port are placed on
that edge's side. The sample source (the fusion block) sits across the die
from the macro, so the sample port's 480 ps outside the macro must cover
the chip's wires and repeaters to the west edge.

3.2 Halo and keep-outs
----------------------

The LEF obstructs M1 to M9 and the threshold-voltage layers over the whole
outline. The chip therefore routes no signal over the macro and places no
cell inside its outline, and its own supply straps stop at the outline. The
macro's cells lie at least 2.160 um inside each edge, and its M9 straps end
2.151 um inside the north and south edges. Only the signal pins reach the
outline, each as a short shape on its layer (section 4), so the chip's wires
must reach every pin from outside the macro on the pin's own layer.

The project defines no halo outside the outline, and none was checked. The
macro's DRC ran on the macro alone. The chip must set its own halo from the
kit's rules, and must keep its macros and placement blockages clear of the
four pin spans of section 4, because 258 pins on the west and north edges
lie within 22 um each and need the chip's M4 to M7 tracks in front of them.

4 Pins by edge
==============

The signal pins lie on the edges below, read from the LEF abstract of run
18 (release 1.1, build of ``ad91036``). Spans are the range of pin centres
along the edge. West and east pins lie on the horizontal layers M4 and M6
within the spine, and north and south pins on the vertical layers M5 and M7
within the center column.

====== ========================= ===== ================ ==================== ==============
Edge   Signals                   Pins  Pins by layer    Span (um)            Least pitch
====== ========================= ===== ================ ==================== ==============
west   ``smp_valid``,            258   M4 153, M6 105   y = 105.804 to       0.096 um (M4),
       ``smp_ready``,                                   126.252 at x = 0     0.128 um (M6)
       ``smp_data[255:0]``
north  ``tri_valid``,            258   M5 151, M7 107   x = 221.868 to       0.096 um (M5),
       ``tri_ready``,                                   242.988 at           0.128 um (M7)
       ``tri_data[255:0]``                              y = 232.470
east   ``msk_valid``,            130   M4 73, M6 57     y = 106.640 to       0.096 um (M4),
       ``msk_ready``,                                   127.884 at           0.128 um (M6)
       ``msk_data[127:0]``                              x = 464.940
south  clocks, resets, ring      62    M5 36, M7 26     x = 221.196 to       0.096 um (M5),
       and scan (below)                                 243.600 at y = 0     0.128 um (M7)
====== ========================= ===== ================ ==================== ==============

The track pitches are 48 nm on M4 and M5 and 64 nm on M6 and M7, so the
pins on each layer stand at least two tracks apart. Each pin is a
rectangle at the outline, 0.084 um deep on M4 and M5 (0.024 um wide) and
0.069 um deep on M6 and M7 (0.032 um wide). The bits of a bus are not in
order along the edge and are spread over both layers, so the position of
every pin must be taken from the LEF.

The positions are frozen. The flow places the signal pins of the macro and
of the tile from pin maps written from release 1.1's routed layouts
(``flow/top/pins.map`` and ``flow/tile/pins.map``), and the floorplan check
fails on a pin that differs from its map, so a later build keeps these
positions. A build with the maps gave release 1.1's GDS, netlist and
parasitics unchanged (run 19).

The south edge holds the pins below, in the same run.

================== ===== ===== =======================
Pin                Dir   Layer x of the centre (um)
================== ===== ===== =======================
``clk``            in    M5    222.060
``scan_en``        in    M5    225.612
``ring_in_valid``  in    M7    227.344
``ring_in_data``   in    M5/M7 227.628 to 228.752
``ring_clk``       in    M5    228.108
``ring_out_data``  out   M5/M7 229.260 to 229.740
``ring_out_valid`` out   M7    229.520
``rst_n``          in    M5    232.236
``ring_rst_n``     in    M7    232.464
``scan_mode``      in    M7    242.704
``scan_in``        in    M5/M7 221.196 to 243.180
``scan_out``       out   M5/M7 221.584 to 243.600
================== ===== ===== =======================

Every port was timed with a BUFx2 (``BUFx2_ASAP7_75t_R``) driving each
input, the clock pins included, and a 4 fF load on each pin. A chip that
drives a port more weakly or loads it more heavily must time that port
again with the Liberty view.

5 Supplies
==========

5.1 Pins
--------

The macro has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V
nominal. M8 and M9 carry the macro's grid over the whole outline, and the
supply pins are its M9 straps. M8 holds horizontal straps of both nets at
the same pitch, but it is obstructed in the LEF and has no pin, so the
chip's grid connects to the macro on the M9 pins alone. The pins are below,
read from the LEF of run 18 (release 1.1, build of ``ad91036``).

====== ======= ======= ======== ============ ========================
Net    Layer   Straps  Width    Pitch        Centres of the straps
====== ======= ======= ======== ============ ========================
VDD    M9      42      1.6 um   10.8 um      x = 9.36 to 452.16 um
VSS    M9      43      1.6 um   10.8 um      x = 6.16 to 459.76 um
====== ======= ======= ======== ============ ========================

Every strap runs north to south from y = 2.151 to 230.319 um. A VSS strap
stands 3.2 um west of each VDD strap, and one more VSS strap stands at the
east end. The M8 straps below them (21 of each net) run east to west at
the same pitch.

5.2 Static IR drop
------------------

The static IR drop within the macro is limited to 3% per rail of the
0.7 V supply (21 mV), and the drops of the two levels add. The top's grid
may drop 2.0% and each tile's 1.0% (specification, section 9). The drop was
computed from feed points on the M9 straps that stand for the chip's bumps,
one feed a rail every 50 um in x and y, VSS offset from VDD by half a pitch
in both directions, 36 points a rail, each feeding its nearest strap at one
point. The first VDD point lies at (30.96, 40.70) um and the first VSS
point at (60.16, 65.70) um. The chip must feed the M9 straps at least as
densely, or compute the macro's drop again with its own feed points. The
chip's own drop down to the macro's M9 comes on top of the macro's share
and belongs to the chip's budget.

The drops of run 22 (release 1.4) are below, equal to releases 1.2's and
1.3's to the reported digit. They are static, at the typical corner, and rest on the
power estimate of section 11.

=============== ========== ====================== ======================
Level           Limit      VDD                    VSS
=============== ========== ====================== ======================
top grid        2.0%       1.12% (7.87 mV)        1.79% (12.6 mV)
each tile       1.0%       0.51% (3.53 mV)        0.49% (3.46 mV)
macro, summed   3.0%       1.63%                  2.29% (16.0 mV)
=============== ========== ====================== ======================

6 Timing
========

6.1 Corners
-----------

The macro is signed off at the corners below. All timing includes 5% OCV
on cells and nets, and uses the single set of ASAP7 parasitics.

======== ========= ======== ============ ==================================
Corner   Process   Supply   Temperature  Checks
======== ========= ======== ============ ==================================
slow     SS        0.63 V   100 C        setup and hold, both modes
fast     FF        0.77 V   0 C          hold, both modes
typical  TT        0.70 V   25 C         reference and power
======== ========= ======== ============ ==================================

6.2 Port budgets
----------------

The clocks and the port budgets are those of the specification (section
10), repeated below. The ``func`` mode runs ``clk`` at 741 ps and
``ring_clk`` at 5 ns, and the ``shift`` mode runs both at 10 ns. Every
clock has 22 ps of setup and 10 ps of hold uncertainty. Each budget leaves
the period less the outside delay and the 22 ps of setup uncertainty inside
the macro.

============================================== ========= ========== ==========
Interface                                      Period    Outside    Inside
============================================== ========= ========== ==========
``smp_`` data and ready                        741 ps    480 ps     239 ps
``tri_``                                       741 ps    335 ps     384 ps
``msk_``                                       741 ps    300 ps     419 ps
``ring_``                                      5 ns      2.5 ns     2.48 ns
``scan_`` in ``shift``                         10 ns     4.0 ns     5.98 ns
tile ``slot_``, ``tri_``, ``mask_``, ``rst_n`` 741 ps    445 ps     274 ps
============================================== ========= ========== ==========

The outside delays count from the mean clock arrival at each interface's
port registers, not from the clock pin. The chip meets them as given when
its own flops at the far end of a port are clocked together with those
registers, which section 7.2 sets out. The tile's budgets apply inside the
macro and concern the chip only in a flat analysis (section 12). For hold,
a tile input counts on 11 ps from the top's side of its link, and the flat
timing check holds every link to that figure (specification, section 10).
Every minimum delay at the macro's own ports is 0, since the chip gives
none.

The resets and the crossings have no budget at the chip. Both resets are
asynchronous, and the macro bounds each path from ``rst_n`` and
``ring_rst_n`` to its synchronizers by one ``clk`` period (741 ps) inside
itself, so the chip may drive them from any clock or none. The two clocks
are asynchronous to each other, and the chip must time no path between
them. In functional use the chip holds ``scan_mode`` and ``scan_en`` low,
as the ``func`` mode assumes, and the scan chain ends are then timed only
nominally (10 ps outside).

6.3 Sign-off slack
------------------

The slack of the macro in run 22 (release 1.4) is below. Sign-off times
the tiles by their Liberty views. The project's own flat check times both
levels from their netlists in the ``func`` mode, with sign-off's own
extraction of each level at the corner and each input of a gate timed on
its own, as sign-off times each level.

=========================== ==================== ====================
Analysis                    Setup, slow corner   Hold, fast corner
=========================== ==================== ====================
sign-off, ``func``          +1.1 ps              +5.4 ps
sign-off, ``shift``         +520.5 ps            +5.4 ps
flat, ``func``              +3.0 ps              +4.0 ps
=========================== ==================== ====================

The worst paths at sign-off run from the sample port into the skid
buffer. Setup is worst from ``smp_data[247]`` to
``u_dispatch.u_skid.head_q[247]`` and hold from ``smp_data[192]`` to
``u_dispatch.u_skid.tail_q[192]``. The sample port's outside delay of
480 ps therefore leaves about 1 ps to spare at the slow corner. The flat
check reports its worst slack without naming the endpoint. A chip that
times the macro flat will see at least +3.0 ps of setup slack on every
path, the sample port's included. The sample port's budget counts from the
register nearest the mean clock arrival of the whole macro, and a change of
a few tenths of a picosecond in the tiles' clocks can move that choice and
the port's flat slack by up to about 4 ps (run 21, section 3), as it did
by 1.7 ps in release 1.4 (run 22, section 7). Every
path into and out of the tiles meets flat with at least 127 ps of setup
slack and 30 ps of hold slack.

7 Clocks and latency
====================

7.1 Clock structure
-------------------

The clock pins ``clk`` and ``ring_clk`` lie on the south edge, in the
center column (section 4). ``clk`` feeds the top's tree, which rises along
the center column to the spine and runs east and west along it. Each tile
has its own tree, and the top drives each tile's clock pin early by that
tile's insertion delay, so that the tiles' flops and the top's flops are
clocked together. ``ring_clk`` drives only the ring in the south half of
the center column.

Every crossing between the two clocks is a four-phase handshake with
two-stage synchronizers and held data, timed inside the macro with a
maximum delay of one ``clk`` period. The chip may start, stop or phase the
two clocks independently, provided each runs through its own reset
(section 9).

7.2 Latency at the chip level
-----------------------------

At the chip level each clock pin is a sink whose insertion delay is the
mean clock arrival at the macro's port registers, because the port budgets
of section 6.2 count from it. The chip's tree must deliver each clock to
the pin earlier than to the chip's own flops at the far end of the ports by
that latency. The latencies of run 18 (release 1.1, build of ``ad91036``)
are below, from sign-off's clock check, with the spread of the port
registers about their mean and the delay of the BUFx2 that drives each
clock pin in the constraints.

===================================== ============ ============ ============
Figure                                Slow         Typical      Fast
===================================== ============ ============ ============
``clk`` latency, 1,236 registers      316.9 ps     248.9 ps     213.9 ps
``ring_clk`` latency, 64 registers    117.7 ps     87.7 ps      72.0 ps
``clk`` spread, bound 37 ps           8.0 ps       6.8 ps       8.2 ps
``ring_clk`` spread, bound 250 ps     1.8 ps       1.5 ps       1.5 ps
BUFx2 at ``clk``, early to late       20.4 to      13.3 to      9.6 to
                                      24.5 ps      15.9 ps      11.4 ps
BUFx2 at ``ring_clk``, early to late  25.2 to      16.5 to      11.8 to
                                      29.8 ps      19.5 ps      14.0 ps
===================================== ============ ============ ============

Sign-off counts these latencies from the input of that BUFx2, which gives
the ``clk`` pin an edge of about 54 ps and the ``ring_clk`` pin one of
about 65 ps at the slow corner. The buffer at ``ring_clk`` is slower
because that pin loads it with about 1.4 fF more (section 7.3). Counted
from the pin itself, each latency is less by about its buffer's mean delay
(22 ps, 15 ps and 10.5 ps at ``clk``, and 27.5 ps, 18 ps and 13 ps at
``ring_clk``).

7.3 Insertion delay
-------------------

The Liberty views carry each clock's insertion delay from the pin to the
earliest and the latest register of the macro, the tiles' registers
included, as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of the clock pin. Their values at a rising edge with zero transition at
the pin are below, from the views of run 18 (release 1.1, build of
``ad91036``).

========= ===================== ===================== =====================
Clock     Slow                  Typical               Fast
========= ===================== ===================== =====================
clk       249.8 to 294.1 ps     197.0 to 236.4 ps     169.6 to 207.4 ps
ring_clk  74.2 to 81.9 ps       59.6 to 65.9 ps       52.3 to 58.0 ps
========= ===================== ===================== =====================

The arcs grow with the transition at the pin, by about 9 ps at 40 ps for
``clk`` at the slow corner. The clock pins load the chip's tree with
2.66 fF (``clk``) and 4.05 fF (``ring_clk``) in the slow view.

8 Scan chains
=============

The macro has 19 scan chains, shifted at 100 MHz (10 ns on both clocks) in
the ``shift`` mode. ``scan_mode`` is high for the whole test and bypasses
the reset synchronizers, and ``scan_en`` selects shift. Every clock gate
takes ``scan_en`` on its test input. In functional use both are low and
``scan_in`` is ignored (interface document, section 9). ``scan_mode`` may
rise at any time, and the block's state is then lost. Functional use after
test starts with both resets, as after power-up. No chain mixes
clocks, and none ends on a synchronizer's first stage. Chain k runs from
``scan_in[k]`` to ``scan_out[k]`` (``scan_in[18:0]``, ``scan_out[18:0]``),
and chain 4q + c runs through chain c of every tile of quarter q.

The chains are below, with the length and polarity that the scan shift
check of run 18 (release 1.1, build of ``ad91036``) traced in the stitched
netlist and shifted through. The tile chains of a quarter are joined in
series from its westmost tile to its eastmost. Inside each chain of a tile,
and in chains 16 to 18, the flops follow the order of the clock tree
(specification, section 6.3), so the halves of chains 16 and 17 are taken in
that order and not by location. The longest chains take
4,852 shift cycles (48.5 us at 100 MHz).

========= ========== ========================================= ======== ============
Chains    Clock      Contents                                  Flops    Polarity
========= ========== ========================================= ======== ============
0 to 2    clk        tile chains 0 to 2 of tiles 0 to 3        4,848    true
3         clk        tile chain 3 of tiles 0 to 3              4,852    true
4 to 6    clk        tile chains 0 to 2 of tiles 4 to 7        4,848    true
7         clk        tile chain 3 of tiles 4 to 7              4,852    true
8 to 10   clk        tile chains 0 to 2 of tiles 8 to 11       4,848    true
11        clk        tile chain 3 of tiles 8 to 11             4,852    true
12 to 14  clk        tile chains 0 to 2 of tiles 12 to 15      4,848    true
15        clk        tile chain 3 of tiles 12 to 15            4,852    true
16        clk        the top's core flops, first half          2,814    true
17        clk        the top's core flops, second half         2,815    inverted
18        ring_clk   the ring's flops                          129      inverted
========= ========== ========================================= ======== ============

Tiles 0 to 3 form quarter 0 (north-west), 4 to 7 quarter 1 (north-east),
8 to 11 quarter 2 (south-west) and 12 to 15 quarter 3 (south-east). Chain
18 is the only chain on ``ring_clk``. Every flop is scanned except the ten
asynchronous flops of the five reset synchronizers.

9 Resets
========

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low, assert asynchronously and are released through the macro's own
reset synchronizers. Both clocks must run during either reset, and the core
also needs ``clk`` during a ring reset, because it watches the ring's
reset. The minimum lengths are below (specification, section 6.2). A
shorter pulse is not supported.

=============== ========================== ===================================
Reset           Minimum length             Clears
=============== ========================== ===================================
``rst_n``       16 ``clk`` cycles          the core, every bin inside, the
                                           core's copies of the registers
``ring_rst_n``  4 ``ring_clk`` cycles      the ring's registers and any packet
                                           in progress
=============== ========================== ===================================

After power-up both resets are asserted together. The block is then
started in the steps below (interface document, section 6.3).

1. Release ``ring_rst_n`` and ``rst_n``, with both clocks running.
2. Write ``TILE_EN`` if not every tile is to be used.
3. Write 1 to ``CTRL``.
4. Read ``TILE_ACT`` until it equals ``TILE_EN``, and read ``LANES``.
5. Start traffic on lanes 0 to L - 1.

After a ring reset the ring sends the control registers to the core once
the second status transfer has arrived, and writes made before then go with
them. The data ports stay not ready after either reset until the ring has
reloaded the control registers into the core. The ring node needs a cycle
with ``ring_in_valid`` low after its reset ends, and a packet whose first
byte is taken at the fifth ``ring_clk`` edge after ``ring_rst_n`` rises,
with ``ring_in_valid`` low before it, is always answered (interface
document, section 8.2).

The blocks on the other side of the sample, triangle and mask ports must
share ``rst_n``. A core reset discards every bin inside the macro, and a
source or sink that kept its state would then be out of step with it.

Each reset forces the handshake outputs of its domain low without waiting
for a clock, through the clear arcs of its synchronizers. The macro
guarantees each output low within one ``clk`` period (741 ps) of the fall of
its reset pin at every corner (specification, section 10.1). The times
below were measured through those arcs by the reset arcs check in run 18
(release 1.1, build of ``ad91036``). The top of release 1.2 is that of
release 1.1 unchanged.

================== ============== ============ ============
Output             Reset pin      Slow corner  Fast corner
================== ============== ============ ============
``smp_ready``      ``rst_n``      503.3 ps     283.7 ps
``tri_ready``      ``rst_n``      494.2 ps     247.7 ps
``msk_valid``      ``rst_n``      426.3 ps     231.2 ps
``ring_out_valid`` ``ring_rst_n`` 547.0 ps     271.9 ps
================== ============== ============ ============

A block that samples these outputs can therefore still see one high at the
first clock edge after the reset asserts, and ``smp_ready`` or ``tri_ready``
at the second where its own input takes the port's whole budget. At every
edge later than 741 ps after ``rst_n`` falls, ``smp_ready``, ``tri_ready``
and ``msk_valid`` are low at the pins. The core is in reset from the
assertion on, so no beat offered on the sample or triangle port at an edge
after the fall of ``rst_n`` enters a bin, even where ready is seen high. The
sources must not count such a beat as taken, and the mask sink must not
count a beat seen with ``msk_valid`` high at an edge after ``rst_n`` falls
(interface document, section 8.1).

10 Register ring
================

The macro is one node of the chip's register ring. Its node address is
0x3C. The node copies ``ring_in`` to ``ring_out`` with one ``ring_clk``
cycle of latency, passes packets for other nodes unchanged, and answers a
read addressed to it by replacing bytes 2 and 3 as they pass. A packet is
a run of bytes with ``ring_in_valid`` high, and the ring has no ready. The
packet format is below.

===== ============================================================
Byte  Content
===== ============================================================
0     node address (0x3C)
1     bit 7 set for a write, clear for a read, bits 3:0 register
2     data bits 7:0
3     data bits 15:8
===== ============================================================

The register map is in the specification (Twister-OCC depth occluder),
section 3.7, with the packet rules in section 3.6 and the times for a write
to take effect in section 3.8. What a read returns and when, with a read
and a write shown cycle by cycle, is in the interface document
(Twister-OCC interface), section 6.

11 Power
========

The power of the macro at the sustained workload is below, from sign-off's
power check in run 22 (release 1.4). It is an
estimate. It is taken at the typical corner, from the activity of one
zero-delay run of the top's sustained workload (1,125 ns, bins of 96 to 160
samples and 1 to 3 triangles, all eight lanes busy, 7.97 samples a cycle),
so glitch power is left out. Each tile counts with a fixed power from the
tile's own sign-off on the tile's workload, not with the top's activity.

=================================== ============
Part                                Power
=================================== ============
the top's own logic and clock tree  14.4 mW
of which clock power                4.4 mW
of which leakage                    0.03 mW
16 tiles at 4.85 mW                 77.6 mW
macro                               92.0 mW
energy over the workload            103.6 nJ
=================================== ============

The top's sign-off configuration holds 4.85 mW a tile. The tile's own
sign-off in run 22 reads 4.852 mW, so the tiles' share above is within
0.1 mW. The spares add about 5 uW of leakage to the macro at the typical
corner (0.3 uW a tile and 0.2 uW in the top's own logic), and switch no
power.

12 Tile
=======

The tile's own facts are below, for a chip flow that reads the macro's
netlist hierarchically or times it flat. The tile is placed only inside the
macro, so none of them constrains the chip's floorplan. The figures are
from run 18 (release 1.1, build of ``ad91036``).

=================================== =================================================
Item                                Value
=================================== =================================================
Outline                             50.976 x 96.120 um, ``CLASS BLOCK``
Signal pins                         304 on M5 along the south edge (the spine edge),
                                    x = 1.116 to 49.644 um, three tracks (0.144 um)
                                    apart, ``clk`` at mid edge (x = 25.500 um) one
                                    track from ``rst_n`` and two from ``tri_credit``
Supply pins                         horizontal M6 straps, 18 ``VDD`` and 18 ``VSS``,
                                    0.288 um wide, 5.4 um pitch, across the tile
                                    from x = 1.080 to 49.896 um
Obstructions                        M1 to M6 over the whole tile, but for a 0.27 um
                                    strip of M5 along the pin edge and 0.54 um of M1
                                    and M2 along it. In the strip M5 is obstructed
                                    from x = 1.104 to 26.088 um and 29.328 to
                                    47.640 um, and M2 is obstructed down to 0.108 um
                                    from x = 31.315 to 33.079 um and down to
                                    0.072 um from x = 33.079 to 43.727 um
Routing layers                      M1 to M6
Clock insertion, slow corner        86.8 to 108.7 ps, mean 100.2 ps, limit 120 ps
Liberty clock tree arcs             81.0 to 108.7 ps (slow), 63.8 to 87.5 ps
                                    (typical), 54.5 to 76.9 ps (fast)
Clock pin load                      30.4 fF (slow view)
Timing views                        ``func`` mode, slow, typical and fast, without
                                    the port driver
Scan chains                         4, of 1,212, 1,212, 1,212 and 1,213 flops, the
                                    last inverted
Power at its workload               4.852 mW (estimate, typical corner, run 22)
IR drop                             0.51% on ``VDD``, 0.49% on ``VSS``, limit 1.0%
                                    (run 22)
Spare cells                         216 in 12 clusters, 7 of them used by release
                                    1.4, the rest tied with outputs open, listed
                                    in ``occ_tile_spares.csv`` (run 22)
=================================== =================================================

The insertion delay in the table is the targets check's, at nominal delay
on the extracted wires from an ideal edge at the pin, to the late arrival
at each register. The Liberty arcs span the earliest to the latest register
at zero transition at the pin. In the macro the north row stands in R0 and
the south row in MX, so every tile's pins face the spine. The tile's ports
are each a flop-to-flop link with the top, with the budgets of section 6.2
(445 ps outside, 274 ps inside), and its scan chain ends take 5.0 ns
outside in the ``shift`` mode.

The tile is signed off with a BUFx2 (``BUFx2_ASAP7_75t_R``) at every input
but its clock pin, which is driven by ``BUFx2_ASAP7_75t_SL`` in the tile's
constraints and in its sign-off configuration. In the macro the clock pin
takes the edge of the top's tree, which its wire sets, so that edge is
nearly alike at both corners, while a buffer's edge is about twice as slow
at the slow corner as at the fast one. ``BUFx2_ASAP7_75t_SL`` is the
strongest buffer that still gives every tile clock root a slower edge in
the tile alone than the top's tree gives it, at both corners. The flat
timing check fails where a root sees a slower edge flat than in the tile
alone. In run 22 the root with the least margin (``clk_root_1`` of tile 6)
saw the edges below.

======== ============ ================
Corner   Flat         The tile alone
======== ============ ================
slow     67.9 ps      159.7 ps
fast     66.2 ps      101.2 ps
======== ============ ================

In the same flat check the tiles' registers were clocked on average 3.7 ps
(slow corner) and 0.8 ps (fast corner) earlier than the top's, so the early
drive of the tile clock pins holds the two levels together.

13 Estimates and unchecked items
================================

The figures below rest on an estimate, or on a check that covered part of
the macro.

* Power (section 11) is an estimate, at the typical corner only, from the
  activity of one workload without cell delays, with each tile counted at
  a fixed power from its own bench's workload (4.85 mW, where the tile's
  own sign-off in run 22 reads 4.852 mW).
* The static IR drop (section 5.2) rests on that power and on feed points
  that stand for the chip's bumps.
* The macro's timing at sign-off (section 6.3) times the tiles by their
  abstract Liberty views, and the macro's own Liberty views are abstracts
  too. The flat timing check times both levels from their netlists, in the
  ``func`` mode only.
* The latencies counted from the pin (section 7.2) are derived from
  sign-off's figures less the delay of its port driver, and were not
  measured on their own.
* Sign-off's DRC ran on 226 of the macro's 1,128 windows and 36 of the
  tile's 60, as it samples them. ASAP7 has no LVS deck, so LVS traced the
  metal and vias to the cells' pins and extracted no device, and the tiles
  were traced to their pins only.
* The hand-off views of run 22 were checked only by their checksums.

The outline, pin positions and layers are read from the LEF and DEF and
are exact. No halo outside the outline was derived or checked (section
3.2).

Two of the project's own targets are not met in runs 18, 20 and 21 and are
listed as open items. The busiest cut of the spine carries 1,065 nets on
1,309 M4 and M6 tracks (81.4%) against a limit of half, and the tile's clock
arrivals spread 21.9 ps against the 20 ps bound of its tree. Neither changes a
figure of these notes, because the top routes with no overflow and no
router violation, and both levels meet setup and hold at sign-off and
flat.

14 Twelve-tile part
===================

Release 1.5 adds a twelve-tile macro beside the sixteen-tile one. It has the
function, ports, clocks, resets, register ring, scan chains, port budgets,
layers and supplies of the sections above, with 12 tiles in two mirrored
rows of six (specification, section 14). Its tile enable registers hold 12
bits (interface document, section 10). Both levels are built afresh, so the
part has its own outline, pin places, supply bumps and views, which this
section gives. The outline and pin figures are read from the LEF and DEF
of run 23, the first pass of the part through the flow, which run 24, the
release run, built again unchanged. The static drop is sign-off's in run
24. Other sign-off figures of the part (slack, power, latencies, reset
times) are in the release note of release 1.5, and those of sections 5 to
12 belong to the sixteen-tile macro only.

14.1 Outline
------------

The macro's outline and its inner regions are below (run 23). The outline
is fixed by the specification (section 14.3) and is an exact 2:1 rectangle.

=============================== ============================================
Item                            Value
=============================== ============================================
Outline                         404.460 x 202.230 um, origin at (0, 0)
LEF class                       ``CLASS BLOCK``, no symmetry declared
Margin without cells            2.160 um inside every edge
Spine                           y = 83.160 to 119.070 um
Center column rows              x = 193.104 to 211.248 um
North row of tiles              tiles 0 to 5 at y = 119.070 um, R0
South row of tiles              tiles 6 to 11 at y = 2.160 um, MX
Tile                            60.048 x 81.000 um
=============================== ============================================

The macro is placed in its R0 orientation, with its ports on the edges of
section 3.1, and the halo and keep-outs of section 3.2 apply. Its M9 straps
end 2.151 um inside the north and south edges.

14.2 Pins by edge
-----------------

The signal pins lie on the edges below, read from the DEF of run 23. Spans
are the range of pin centres along the edge. As in section 4, west and east
pins lie on M4 and M6 within the spine, and north and south pins on M5 and
M7 within the center column, with the pin shapes of that section.

====== ========================= ===== ================ ==================== ==============
Edge   Signals                   Pins  Pins by layer    Span (um)            Least pitch
====== ========================= ===== ================ ==================== ==============
west   ``smp_valid``,            258   M4 150, M6 108   y = 89.964 to        0.096 um (M4),
       ``smp_ready``,                                   112.332 at x = 0     0.128 um (M6)
       ``smp_data[255:0]``
north  ``tri_valid``,            258   M5 149, M7 109   x = 193.164 to       0.096 um (M5),
       ``tri_ready``,                                   211.020 at           0.128 um (M7)
       ``tri_data[255:0]``                              y = 202.230
east   ``msk_valid``,            130   M4 85, M6 45     y = 88.908 to        0.096 um (M4),
       ``msk_ready``,                                   111.948 at           0.128 um (M6)
       ``msk_data[127:0]``                              x = 404.460
south  clocks, resets, ring      62    M5 35, M7 27     x = 193.164 to       0.096 um (M5),
       and scan (below)                                 211.216 at y = 0     0.128 um (M7)
====== ========================= ===== ================ ==================== ==============

The south edge holds the pins below, in the same run.

================== ===== ===== =======================
Pin                Dir   Layer x of the centre (um)
================== ===== ===== =======================
``clk``            in    M7    207.120
``scan_en``        in    M7    195.216
``ring_in_valid``  in    M5    193.644
``ring_in_data``   in    M5/M7 193.168 to 193.552
``ring_clk``       in    M5    193.164
``ring_out_data``  out   M5/M7 193.680 to 194.064
``ring_out_valid`` out   M5    194.124
``rst_n``          in    M5    194.220
``ring_rst_n``     in    M7    194.192
``scan_mode``      in    M5    195.180
``scan_in``        in    M5/M7 194.316 to 210.828
``scan_out``       out   M5/M7 194.704 to 211.216
================== ===== ===== =======================

The flow's pin placer placed the pins of the part by interface and edge in
its first routed pass, and each level's pin map now holds them there
(``flow/occ12/top/pins.map``, ``flow/occ12/tile/pins.map``), which the
floorplan check holds every later build to. The part's sign-off
configuration drives and loads every port as section 4 gives.

14.3 Supplies
-------------

The macro's supply pins are its M9 straps, as in section 5.1. They are
below, read from the DEF of run 23.

====== ======= ======= ======== ============ ========================
Net    Layer   Straps  Width    Pitch        Centres of the straps
====== ======= ======= ======== ============ ========================
VDD    M9      37      1.6 um   10.8 um      x = 9.36 to 398.16 um
VSS    M9      37      1.6 um   10.8 um      x = 6.16 to 394.96 um
====== ======= ======= ======== ============ ========================

Every strap runs north to south from y = 2.151 to 200.079 um, and a VSS
strap stands 3.2 um west of each VDD strap. The M8 straps below them (18 of
each net) run east to west.

The static drop of the part is computed from feed points on the M9 straps
that stand for the chip's bumps. Each rail has a bump every 50 um in x and
y, VSS offset from VDD by half a pitch in both directions, and the array of
both rails is centered on the die with every bump at least a quarter pitch
(12.5 um) inside its edges (specification, section 14.5). That gives 8 x 4
bumps a rail, each feeding the strap of its net nearest its center at one
point. The first VDD point lies at (9.36, 13.61) um and the first VSS point
at (38.56, 38.61) um. The chip must feed the M9 straps at least as densely,
or compute the macro's drop again with its own feed points, as section 5.2
says for the sixteen-tile macro.

The drops of run 24 are below. They are static, at the typical corner, and
rest on sign-off's power estimate of the sustained workload.

=============== ========== ====================== ======================
Level           Limit      VDD                    VSS
=============== ========== ====================== ======================
top grid        2.0%       1.26%                  1.23%
each tile       1.0%       0.44%                  0.43%
macro, summed   3.0%       1.70%                  1.66%
=============== ========== ====================== ======================

14.4 Views
----------

``make occ12-handoff`` gathers the part's views under
``build/handoff/occ12``, the macro's in ``occ`` and the tile's in
``occ_tile``. The files have the names and contents of section 2, with the
extracts of each level's sign-off reports, the top's flat timing and a
manifest, and each level's spare list (``occ_spares.csv``,
``occ_tile_spares.csv``). The part has no mask lists and no spare map,
since it is built afresh and not changed in its metal layers. The target
reads each level's sign-off report, so it runs after the part's sign-off.
Run 24 gathered it from the release run's build.

The file names and the module names (``occ``, ``occ_tile``) equal those of
the sixteen-tile macro, so one chip can hold only one of the two parts.

15 1.5 GHz grade
================

Release 1.6 is to add a 1.5 GHz grade of the sixteen-tile macro that the
chip can take in place of release 1.4 with no change around it
(specification, section 15). It keeps release 1.4's outline, pin places,
abstract, supply straps and bump feed points, and its ports behave as
release 1.4's in every cycle, with the port delays outside the block of
section 4 in picoseconds. Its core clock runs at 667 ps, so every bound of
one ``clk`` period is 667 ps (interface document, section 11). The figures
below are from run 26, on the grade's working build, where both levels pass
sign-off whole and with the release bars. The grade's release run from a
clean clone is still to come.

15.1 Drop-in
------------

The grade's top abstract is compared with release 1.4's, field by field
(``make lef-compare`` in the grade's build), and is equal in size, class,
origin, every signal and supply pin's layer and shapes, and obstructions.
The tile keeps its outline, 50.976 x 96.120 um, and the top places its
sixteen copies where release 1.4 does. The grade has timing views of its
own, at 667 ps, which replace release 1.4's.

15.2 Power and drop
-------------------

The power below is sign-off's estimate of the sustained workload at the
typical corner, as in section 11, with the clock at 1.5 GHz.

=================================== ============ ============
Part                                Release 1.4  Grade
=================================== ============ ============
the top's own logic and clock tree  14.4 mW      18.5 mW
16 tiles                            77.6 mW      87.7 mW
macro                               92.0 mW      106.2 mW
=================================== ============ ============

The static drops of the grade's levels are 0.65% in each tile and, at the
top from the bumps of section 5.2, 0.87% on VDD and 1.77% on VSS, within
the top's share of 2.0%, and 2.41% summed with a tile's. The grade's top
takes M8 straps of 1.7 um, two of each supply in every 10.8 um, where
release 1.4 has one of 1.6 um, and keeps release 1.4's M9 straps, which
are the supply pins, and their bump feed points (specification, section
15.8). The worst point is the clock tree's root buffer at the south edge.
The chip's feed to the M9 straps must stay at least as dense as section
5.2 asks.

15.3 Views
----------

``make grade-handoff`` gathers the grade's views under
``build/handoff/1500``, the macro's in ``occ`` and the tile's in
``occ_tile``, with the names and contents of section 2, the extracts of
each level's sign-off reports, the top's flat timing, each level's spare
list and each level's pin map (``occ_pins.map``, ``occ_tile_pins.map``,
release 1.4's maps, which place every pin). The module names equal release
1.4's, so a chip holds one of the two. Run 26 gathered the hand-off from
the grade's working build.
