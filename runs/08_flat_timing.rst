=====================================
Run 08: flat timing across both levels
=====================================

1 Purpose
=========

The top is timed with each tile as its Liberty view, so its slack leaves out
the paths inside the tiles and reads the boundary through the view's arcs. The
design review asked for flat timing across both levels after the first full
pass, at the slow and fast corners, with the top's hold buffer count. The
check ``check/flat_timing.tcl`` (target ``flat-timing``) reads the routed
netlist of each level, links each of the 16 tile instances to the tile's
netlist, reads the top's parasitics and the tile's once for every instance
(``read_spef -path``), and reads the top's functional constraints with the
tree built. Setup is judged at the slow corner and hold at the fast one, each
in a session of its own. The netlists and parasitics are written from each
level's final database by ``flow/netlist.tcl``, with fill and taps left out.

The check fails on negative slack at any endpoint that is not listed in it
(none is listed), on a boundary direction with negative slack, on a tile
count other than ``TILES`` and on a loaded net without parasitics. Adder
carry outputs that drive nothing (22 to 36 drivers) have no parasitics and are
let pass.

2 Self-test
===========

The target ``flat-timing-selftest`` runs the check with every tile's clock
made 150 ps late at its pin, by an assigned delay on the wire from the top's
clock buffer to the tile's root buffer, as a tile view with a wrong insertion
delay would leave it. Both sessions failed as they must:

.. code-block:: text

   FAIL  max_slack                1038 endpoints under 0, 1038 not listed
   FAIL  out_of_tiles_max         worst -33.1 ps at u_mask_bus.u_west_stage.g_data.data_q[0][120]$_DFF_P_/D
   FAIL  min_slack                1337 endpoints under 0, 1337 not listed
   FAIL  into_tiles_min           worst -85.5 ps at g_tile[6].u_tile/rst_n_q$_DFF_P_/D

3 Results
=========

Two routed tops were timed with the tile of run 06. Layout A is the top RTL of
run 06 (``9822d53``), rebuilt with the flow at ``337d717``. Layout B is the
new dispatcher (``5536860``) with the flow at ``7c56273`` (run 09). The table
below gives the check's figures. Clock arrivals include the 5% derates and are
the mean of early and late at each register.

=================================== ================== ==================
Figure                              Layout A           Layout B
=================================== ================== ==================
Setup, slow, worst                  -12.2 ps           -25.9 ps
Setup, slow, total                  -92.7 ps           -2,202.6 ps
Setup endpoints under 0             47                 235
Hold, fast, worst                   -44.7 ps           -0.7 ps
Hold, fast, total                   -5,027.1 ps        -1.0 ps
Hold endpoints under 0              364                2
Top to tiles, setup (slow)          106.3 ps           114.7 ps
Tiles to top, setup (slow)          119.9 ps           117.6 ps
Top to tiles, hold (fast)           47.9 ps            42.2 ps
Tiles to top, hold (fast)           48.8 ps            41.4 ps
Clock arrival, top, slow (mean)     339.2 ps           327.2 ps
Clock arrival, tiles, slow (mean)   327.6 ps           326.6 ps
Boundary skew, slow                 -11.5 ps           -0.7 ps
Boundary skew, fast                 -11.9 ps           -5.8 ps
Hold buffers at the top             4,306              3,256
Hold buffers in each tile           1,706              1,706
=================================== ================== ==================

The boundary skew is the tiles' mean clock arrival less the top's. The top's
tree meets each tile pin early by the tile's insertion delay, so the tiles'
registers are clocked with the top's, not the 85 ps after them that the review
feared. No path across the boundary comes near a miss in either direction. The
worst boundary paths of layout B are below.

.. code-block:: text

   into_tiles max   114.7 ps  skew  0.7 ps  u_tri_west_stage.g_data.data_q[0][39] -> g_tile[8].u_tile/tri_data_q[39]
   out_of_tiles max 117.6 ps  skew -17.1 ps g_tile[0].u_tile/u_pack.mask_data_q[13] -> u_mask_bus.u_west_stage.g_data.data_q[0][13]
   into_tiles min    42.2 ps  skew  8.1 ps  g_tile[1].u_tile/u_pack.mask_data_q[20] -> g_tile[2].u_tile/u_pack.mask_data_q[63]/SI
   out_of_tiles min  41.4 ps  skew  3.7 ps  g_tile[10].u_tile/u_pack.mask_data_q[63] -> u_mask_bus.u_west_stage.g_data.data_q[0][63]

Hold repair names its cells ``hold<N>``, and the counts are those names in
each netlist. The top's 3,256 of layout B are 13% of its 24,523 cells.

4 Misses
========

Every miss but four lies on the sample skid buffer's inputs
(``u_dispatch.u_skid``: 199 ``head_q`` and 32 ``tail_q`` endpoints at the slow
corner in layout B, both hold misses at the fast one). These are the top's own
port paths, which run 09 deals with. Flat timing reads them a few ps worse
than the top alone, since the mean clock arrival that the port budgets count
from now takes in the tiles' 77,424 registers.

The other four are inside tiles 0 and 12, in both layouts, on the raster's
row step (``u_raster.row_q[73]`` at -12.2 ps and ``row_q[74]`` at -9.5 ps).
The same endpoints meet setup in the other 14 tiles (+40.3 ps in tile 3) and
in the tile alone (+23.0 ps in the flow, +26.6 ps at sign-off). The clock
paths and the loads along the data path are alike in all tiles, and the
slower cells lie after the adder ``_22631_``. The tile pins of the triangle
bus are reached with slews of 160 to 182 ps at the top, against the 4 fF
load and ``BUFx2`` driver that the tile was timed with. The cause of the
difference between tiles was not found in this run.

5 Not checked
=============

Only the functional mode was timed flat. The shift mode, the typical corner,
hold at the slow corner and setup at the fast one were not. The parasitics
are the flow's extraction, not sign-off's.
