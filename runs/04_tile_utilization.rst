=====================================
Run 04: utilization of the routed tile
=====================================

1 Purpose
=========

The floorplan sizes the tile's core for the routed cell area at 68%
utilization, from the scan netlist's area and an estimated growth of 15%
for the clock tree and repair. With the clock tree of run 03 the routed
tile stood at 64%, so the growth was measured and the outline sized again.

2 Finding
=========

The scan netlist holds 2,839.6 um2 of cells. The routed tile of run 03 held
3,086 um2 with its taps, clock tree and hold buffers, a growth of 8.7%, so
the core of 4,802.3 um2 was 4 points emptier than planned. The placement had
met setup by 14 ps, and repair after the tree added little area. The growth
is set to 9%, which gives a core of 4,551.8 um2.

3 Result
========

The table below compares the routed tile before and after. The top's outline
follows the tile's and shrinks from 472.500 x 236.250 um to
462.780 x 231.390 um.

================================ ================ ================
Figure                           Growth 15%       Growth 9%
================================ ================ ================
Tile outline                     52.272 x 98.010  50.976 x 95.580
Core area                        4,802.3 um2      4,551.8 um2
Routed cell area                 3,086 um2        3,072 um2
Utilization                      64%              67%
Overflow at placement            0                0
Router violations                0                0
Setup slack, slow                19.4 ps          15.2 ps
Hold slack, fast                 10.1 ps          11.0 ps
Insertion delay, slow            109.3-130.0 ps   105.5-130.1 ps
SLVT share                       6.5%             5.9%
================================ ================ ================

4 Not checked
=============

The slacks are the flow's own, on its extraction. Sign-off's timing of this
tile is recorded in run 05.
