==============================
The tile count
==============================

1 Decision
==========

The sizing parameter ``TILES`` was set from the first synthesis and
placement of the full tile. The block should hold about 275,000 placed
cells. ``TILES`` is now 16, the top of the accepted range of 6 to 16.

2 Figures
=========

The tile counts below come from run 01 (commit ``fc777e9``) and from the
synthesis of the tile RTL at commit ``0ebf1d5``, whose raster forms three
times the x step when a triangle is loaded.

=============================== ================ =============
Tile RTL                        Synthesized      Placed
=============================== ================ =============
``fc777e9`` (run 01)            13,990           14,636
``0ebf1d5``                     15,341           not placed
=============================== ================ =============

The placed count of run 01 is 4.6% above its synthesized count, so the
current tile places at about 16,000 cells. The top's own logic was not yet
complete when the count was taken; its estimate is 12,000 cells before hold
repair, and its limit 24,000.

=============== ============================ =====================
TILES           Placed cells, whole block    Distance to 275,000
=============== ============================ =====================
12              204,000 to 212,000           63,000 or more
14              236,000 to 244,000           31,000 or more
16              268,000 to 276,000           7,000 at most
=============== ============================ =====================

Sixteen tiles stay nearest 275,000 for any top count below 34,000 cells,
which is above the top's limit, so the top's final count cannot change the
choice.

3 Not checked
=============

The top's own count rests on its estimate, not on a synthesis. Cells added
by the clock tree and by repair after placement are not in these figures.
