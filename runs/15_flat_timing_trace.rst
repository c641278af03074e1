===========================================
Run 15: flat timing miss inside the tiles
===========================================

1 Purpose
=========

In run 14 the flat timing check missed setup at the slow corner by 1.9 ps on
``u_raster.row_q[49]`` in tiles 7 and 10, while the tile alone met the same
endpoint. This run traced the path in both views on the run 14 build
(``f1d901e``) before anything was changed. Both views were read in the
layout tool's timer with the slow corner's Liberty and each level's
extraction from the flow, the tile alone with its own functional
constraints and the flat view with the top's.

2 Path in both views
====================

The path starts at ``u_raster.dy_q[16]`` and ends at ``u_raster.row_q[49]``,
both on root ``clk_root_2``. The launch clock passes ``u_params_gate`` and
``clk_leaf_75``, the capture clock ``u_walk_gate`` and ``clk_leaf_67``. The
table below puts the two readings side by side. Clock times are counted from
the edge at the tile's root input in each view.

================================== ============== ==============
Figure                             Tile alone     Flat (tile 7)
================================== ============== ==============
Edge at the clock pin              203.9 ps       64.9 ps at root
Edge at ``clk_root_2`` output      42.9 ps        35.2 ps
Launch clock at the start flop     212.96 ps      315.45 ps
Capture clock at the end flop      174.25 ps      265.68 ps
Common-path pessimism removed      22.75 ps       33.74 ps
Clock pessimism left               15.96 ps       16.03 ps
Derates, cells and wires           0.95 / 1.05    0.95 / 1.05
Data path, start to end            644.06 ps      669.75 ps
Slack                              +23.86 ps      -1.94 ps
================================== ============== ==============

The clocks differ by 0.07 ps once the common path is removed, so neither
the clock pin's driver nor the roots explain the miss. In the tile alone the
pin is driven by the weak port driver of the tile's constraints (203.9 ps),
far slower than the top's tree (64.9 ps), and the data path differs by
25.7 ps. All of it lies on four gates at the end of the path:

============================= =========== ========== ==========
Gate                          Tile alone  Flat       Added
============================= =========== ========== ==========
``_22784_`` MAJx2, A to Y     32.18 ps    40.75 ps   8.57 ps
``_22785_`` FAx1, CI to CON   21.73 ps    31.72 ps   9.99 ps
``_22790_`` XOR2x2, A to Y    46.49 ps    46.82 ps   0.33 ps
``_22791_`` AO331x1, B3 to Y  30.75 ps    37.56 ps   6.81 ps
============================= =========== ========== ==========

The delay calculation of these gates shows the cause. In the flat session
the timer adds a term for inputs that switch together on each of them
(``Inputs that switch together: delay 8.17, slew 1.48`` on ``_22784_``),
and in the tile's own session it adds none, with the same loads, input
slews, parasitics and arrival windows relative to the clock. Sign-off times
the inputs of a gate one by one at each level.

3 Candidates
============

The candidates were ruled in or out as below.

================================== =========================================
Candidate                          Finding
================================== =========================================
Port driver on the tile clock pin  Out for this path: common to launch and
                                   capture. With a 64 ps edge at the pin the
                                   tile alone reads +23.83 ps.
Launch and capture on other roots  Out: both hang on ``clk_root_2``.
Parasitics of each tile copy       Out as the cause: sign-off's extraction
                                   moves the flat worst from -1.94 to
                                   +1.06 ps with the term still in.
Joint switching term               In: with it off the flat view reads
                                   +23.79 ps and the tile alone +23.86 ps.
                                   The open-source timer, which sign-off
                                   runs, reads +23.78 ps flat.
================================== =========================================

4 Fix
=====

The flat check now reads the timer settings in ``TIMING_SETUP``, which time
a gate's inputs one by one as sign-off does, so that it differs from each
level's sign-off by the hierarchy alone.

The tile's constraints drove its clock pin with the chip ports' BUFx2, a
205 to 209 ps edge at the clock roots at the slow corner, against at most
80.9 ps from the top's tree. The top's edge is set by its wire, so it is
nearly alike at both corners (78.9 ps at the fast one), while a driver's
edge halves from the slow corner to the fast one. The clock pin is now
driven by BUFx2_ASAP7_75t_SL, the strongest buffer whose edge at every root
stays slower than the top's at the fast corner, by 12.7 ps at the closest
root (``clk_root_1``). A 90 ps transition in its place was refused by
sign-off, which wants a driving cell on every input. The timer also refuses
a slew limit on the tiles' clock pins in the top's constraints, so the flat
check holds the bound instead: it reads the tile alone under its own
constraints in the same session, before the flat link, and fails where a
root sees a slower edge flat than alone. The self-test now also gives the
roots a 250 ps edge, and both its items failed as they must:

.. code-block:: text

   FAIL  into_tiles_min           worst -93.9 ps at g_tile[11].u_tile/rst_n_q$_DFF_P_/D
   FAIL  tile_clock_edge          64 roots slower than alone; closest g_tile[0].u_tile/clk_root_3/A, 150.0 ps flat against 80.8 ps alone

5 Results
=========

The new check on the unchanged run 14 build gives the figures below.

============================ ================ ================
Figure                       Run 14 check     New check
============================ ================ ================
Setup, slow, worst           -1.9 ps          +2.1 ps
Setup endpoints under 0      2                0
Hold, fast, worst            +4.3 ps          +4.5 ps
Into tiles, setup (slow)     +87.1 ps         +87.1 ps
Out of tiles, setup (slow)   +102.6 ps        +102.6 ps
Closest tile root edge       not checked      80.9 against 149.8 ps (slow),
                                              78.9 against 91.6 ps (fast)
============================ ================ ================

Simultaneous switching of a gate's inputs is now modeled by neither sign-off
nor the flat check. The layout tool's own reading of the tile, which closed
it, did not charge the term either.
