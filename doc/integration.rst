=====================================
Twister-OCC integration notes
=====================================

1 Design
========

Twister-OCC is delivered as one hard macro, ``occ``, built on ASAP7 for a
1.35 GHz core clock. It contains ``TILES`` copies of the hardened tile
``occ_tile`` and the top's own logic in a spine and a center column. The
macro has two clocks, two asynchronous resets, three valid/ready data ports,
a byte-wide register ring and 19 scan chains. Its function, formats and
registers are in the specification (Twister-OCC depth occluder), and the
behaviour at its ports in the interface document (Twister-OCC interface).

The figures below that rest on the floorplan are the estimates of the
specification at 12 tiles. The tile count, the outline, the pin coordinates
and the measured latencies are set after the first synthesis and the first
full pass, and are recorded here then.

2 Views delivered
=================

The project's Makefile builds the views below for the macro and for the
tile. The tile's views are needed only to read the macro's netlist
hierarchically or to time it flat.

=============== ===================================================================
View            Content
=============== ===================================================================
GDS             the macro with the tiles merged in, ASAP7 layers only
LEF             abstract with the outline, signal pins on M4 to M7, supply pins
                on M8 and M9, and obstructions over the whole outline
Liberty         one view a corner (slow, typical, fast) for the ``func`` mode
Netlist         Verilog of the routed macro, with the tile as a module
SPEF            parasitics of the routed macro and of the tile
SDC             constraints for the ``func`` and ``shift`` modes
=============== ===================================================================

Each Liberty view is written in a session with only its own corner loaded,
from constraints without the port driving cell. Its clock-to-output arcs
therefore hold that corner's values and do not include a driver that the
chip will add.

3 Placing the macro
===================

The outline is an exact 2:1 rectangle, estimated at 390 x 195 um for
12 tiles (section 8.2 of the specification). The outline is frozen at RTL
freeze, after the tile count is set. The macro's own grid uses M8 and M9
over the whole outline, so the chip routes no signal across it. Every pin
faces outward on its edge, and the chip's blocks that drive a port are
placed on that edge's side.

The sample source (the fusion block) sits across the die from the macro, so
the sample port's 480 ps of outside delay must cover the chip's wires and
repeaters to the west edge. The triangle source is expected on the north
side and the mask sink on the east side.

4 Pins by edge
==============

Pins lie on the edges below. West and east pins lie on the horizontal layers
M4 and M6 within the spine's height at mid height of the west and east
edges. North and south pins lie on the vertical layers M5 and M7 within the
width of the center column.

====== ================================================ ====== ==============
Edge   Signals                                          Pins   Layers
====== ================================================ ====== ==============
west   smp_valid, smp_ready, smp_data[255:0]            258    M4, M6
north  tri_valid, tri_ready, tri_data[255:0]            258    M5, M7
east   msk_valid, msk_ready, msk_data[127:0]            130    M4, M6
south  clk, rst_n, ring_clk, ring_rst_n,                62     M5, M7
       ring_in_valid, ring_in_data[7:0],
       ring_out_valid, ring_out_data[7:0],
       scan_mode, scan_en, scan_in[18:0],
       scan_out[18:0]
====== ================================================ ====== ==============

The 37 um spine has 1,349 M4 and M6 tracks for the 258 west pins, and the
18 um column has 656 M5 and M7 tracks for the 258 north pins. Each pin
therefore has at least two tracks. The exact coordinates are in the LEF.

The ports were timed with a BUFx2 (``BUFx2_ASAP7_75t_R``) driving every input
and a 4 fF load on every output. A chip that drives a port more weakly or
loads it more heavily must time that port again with the Liberty view.

5 Supplies
==========

The macro has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V
nominal. Both are pins on the M8 and M9 straps that cover the outline. The
chip's grid connects to the M9 straps, and the macro's drop was computed
from feed points on M9 that stand for the chip's bumps.

The static IR drop within the macro is limited to 3% per rail, split as
2.0% in the top's grid and 1.0% in each tile's. The chip's own drop down to
the macro's M9 comes on top of these and belongs to the chip's budget.

6 Timing views by corner
========================

The macro is signed off at the corners below. All timing includes 5% OCV on
cells and nets, and uses the single set of ASAP7 parasitics.

======== ========= ======== ============ ==================================
Corner   Process   Supply   Temperature  Checks
======== ========= ======== ============ ==================================
slow     SS        0.63 V   100 C        setup and hold, both modes
fast     FF        0.77 V   0 C          hold, both modes
typical  TT        0.70 V   25 C         reference and power
======== ========= ======== ============ ==================================

The ``func`` mode has ``clk`` at 741 ps and ``ring_clk`` at 5 ns, and the
``shift`` mode runs both at 10 ns. The input and output delays of each port,
and the time they leave inside the macro, are in section 10 of the
specification. They are counted from the mean clock arrival at each
interface's port registers. The Liberty views give the resulting setup, hold
and clock-to-output times at the pins, relative to the clock pins, and the
chip times its side of each port with them.

7 Clocks and latency
====================

The clock pins ``clk`` and ``ring_clk`` lie on the south edge, in the
center column. ``clk`` feeds the top's tree, which rises along the center
column to the spine and runs east and west along it. Each tile has its own
tree with an insertion delay of at most 120 ps at the slow corner, and the
top drives each tile's clock pin early by that delay, so that the tiles'
flops and the top's flops are clocked together. ``ring_clk`` drives only
the ring in the south half of the center column.

The two clocks are asynchronous to each other. Every crossing between them
is a four-phase handshake with two-stage synchronizers and held data, timed
with a maximum delay of one ``clk`` period. The chip may start, stop or
phase the two clocks independently, provided each runs through its own
reset (section 9).

The insertion delays below are measured on the routed macro and recorded
after the first full pass.

========== ============================ ============================
Clock      Slow corner                  Fast corner
========== ============================ ============================
clk        to be measured               to be measured
ring_clk   to be measured               to be measured
========== ============================ ============================

8 Scan chains
=============

The macro has 19 scan chains, shifted at 100 MHz in the ``shift`` mode.
``scan_mode`` is high for the whole test and bypasses the reset
synchronizers. ``scan_en`` selects shift, and every clock gate takes it on
its test input. No chain mixes clocks, and none ends on a synchronizer's
first stage. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, with the
contents below.

========= ========== ==========================================================
Chains    Clock      Contents
========= ========== ==========================================================
0 to 3    clk        tile chains 0 to 3 of quarter 0 (north-west), west to east
4 to 7    clk        tile chains 0 to 3 of quarter 1 (north-east)
8 to 11   clk        tile chains 0 to 3 of quarter 2 (south-west)
12 to 15  clk        tile chains 0 to 3 of quarter 3 (south-east)
16, 17    clk        the top's core flops
18        ring_clk   the ring's flops
========= ========== ==========================================================

At 12 tiles, quarter 0 holds tiles 0 to 2, quarter 1 tiles 3 to 5, quarter 2
tiles 6 to 8 and quarter 3 tiles 9 to 11. ASAP7's scan flop has only an
inverting output, so a chain can invert between flops. The length and
polarity of each chain are read from the stitched netlist and recorded here
after the first full pass.

9 Resets
========

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low, assert asynchronously and are released through the macro's own
reset synchronizers, so the chip may drive them from any clock or none. The
minimum lengths are in section 6.2 of the specification, and the clock of
each domain must run through its reset. The core also needs ``clk`` to run
during a ring reset, because it watches the ring's reset.

The data ports stay not ready after either reset until the ring has
reloaded the control registers into the core. After power-up both resets
are asserted together, and the start-up sequence is in section 6.3 of the
interface document.

The blocks on the other side of the sample, triangle and mask ports must
share ``rst_n``. A core reset discards every bin inside the macro, and a
source or sink that kept its state would then be out of step with it.
