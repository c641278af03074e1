=======================================================
Run 13: spine cut, IR drop and sample window of the top
=======================================================

1 Purpose
=========

The run took three open items of the routed top to a decision before the
outline is frozen: the busiest cut of the spine against half of its M4 and
M6 tracks, the top's static IR drop from the bump feed points, and the setup
misses on the sample inputs into the skid buffer at sign-off. The top is the
RTL of commit ``220eb19``, built from a clean clone with the flow of that
commit, with sixteen copies of the tile routed in the same build as
abstracts. The base layout is identical to the last layout of run 09 (the
same cells, area and flow slack to the 0.1 ps), so run 09's sign-off figures
stand for it. The tile was reused for every change below, and rebuilt only
for the spine trials of section 2, which change its aspect; it was then
rebuilt to the same content.

2 Spine cut
===========

The floorplan check counts the nets whose pins lie on both sides of a
vertical line at each tile edge. On the base placement the busiest line is
the west edge of tiles 3 and 11, beside the center column (x = 168.0 um),
and the routed layout confirms the count. The table below compares the
check with the wires that cross that line inside the spine.

=================================== ==============================
Figure at x = 168.0 um               Base layout
=================================== ==============================
Nets, floorplan check (placed)       1,125 of 1,309 tracks, 85.9%
Nets with a wire across (routed)     1,108
Wire pieces across on M4 and M6      487 and 309 (61% of the tracks)
Wire pieces across on M2             397
=================================== ==============================

The nets across that line were traced back through buffers to their
drivers, with scan links counted in the class of their flops. The classes
below add up to the check's count. 429 of the nets span less than 20 um.

==================================================== =======
Nets across x = 168.0 um                             Count
==================================================== =======
mask data of tiles 2, 3, 10 and 11 into the OR gates 259
mask bus stages and their OR gates                   116
sample beat from the slot stages                     292
lane selects and link stages                         121
triangle bus                                         126
dispatcher, skid, resets and other logic             211
Total                                                1,125
==================================================== =======

The mask bus alone exceeds its estimate by some 235 nets. Synthesis gathers
the west tiles' masks as an OR4 of tiles 0, 1, 8 and 9 followed by an OR5
with tiles 2, 10, 3 and 11, so three nets a bit cross the gap between tiles 2
and 3 wherever the OR5 is placed (384 for 128 bits). The
sample beat is 288 bits with its lane routes, not 256.

Two ways to meet the limit were tried at placement, where each trial takes
seconds.

* Registers held to stations. Regions kept each lane select and link stage
  beside its tile and the center stages in the center column, and in a
  second trial also the sample, triangle and mask stages at their planned
  places. The placer then drew the dispatcher and its skid toward the center
  column, and the busiest cut rose to 1,627 and 2,557 nets (124% and 195%),
  with -200.9 ps of setup and 9,921 overflowing places in the second trial.
* The spine sized from the count. Because the tile's aspect follows the
  outline, each trial rebuilt the tile as well.

=================== ========= ================== ========= ======= ===========
SPINE_CUT_NETS      Spine     Die (um)           Busiest   Share   Setup at
                    (um)                         cut                placement
=================== ========= ================== ========= ======= ===========
650 (base)          35.91     462.780 x 231.390  1,125     85.9%   met
900                 49.41     476.820 x 238.410  1,259     69.9%   -44.4 ps
1,150               63.18     492.480 x 246.240  1,431     62.1%   met
=================== ========= ================== ========= ======= ===========

The count grows by about 11 nets for each micron of spine, because the
taller spine holds more logic on each line, while half of the tracks grows
by 18 nets a micron. Extrapolated from these trials, the limit would need a
spine of about 100 um and about a third more die area. Neither way is
taken. The outline stays at 462.780 x 231.390 um with the 35.91 um spine,
which routes with no overflow and no router violation, and the check stays
open. SPINE_CUT_NETS keeps the estimate of 650 nets.

3 Static IR drop
================

The top's rows reach the tiles' spine edges. The outer rail of each row
that touches a tile (VDD at y = 133.65 um, VSS at y = 97.74 um) takes no
via stack up to the M7 straps over the tile, since the tile's obstructions
start at the rail, and the grid joins it only in the channels and the
center column. The VDD rail had its six stacks at x = 166.7 um and east of
it, and none on the 164 um west of them, where every pin over 2% lay in
run 11. Every other rail has 43 stacks.

The rows that touch a tile's spine edge are now cut with the other rows
under the tiles (a vertical halo of half a row in ``tapcell``), so no rail
lies on a tile edge. The tiles now count with the 4.32 mW of their own
sign-off power run on the tile's workload (``macro_mw.occ_tile``), 69.1 mW
of the 83.7 mW in all. On the base layout the worst VDD pin is then a clock
leaf buffer on the north edge rail at x = 43.3 um (176 mV). With the edge
rows cut the grid itself dropped over 2%, and its straps were made denser in
two steps. The bump feed points then moved to the nearest strap of the
denser M9.

========================================= ========== ========== ==========
Grid                                      VDD drop   VSS drop   Folder
========================================= ========== ========== ==========
Base layout, tiles counted                25.2%      2.49%      ir-0
Edge rows cut, tiles counted              2.88%      2.77%      ir-1
M8 and M9 straps every 10.8 um, not 21.6  2.53%      2.44%      ir-2
M7 straps every 5.4 um, not 10.8          1.19%      1.45%      ir-3
Bumps on the nearest strap of the new M9  1.14%      1.74%      ir-4
========================================= ========== ========== ==========

In the last row the worst VDD pin is a flop beside a clock leaf buffer at
the spine's north edge in the center column (7.95 mV), and the worst VSS
pin a clock buffer in the west of the spine (12.2 mV), 28 um from the
nearest VSS feed point. The sign-off folders are under
``build/h6-signoff``, and the tile's power run is ``tile-power``.

4 Sample window
===============

The skid buffer's two entries were clocked through their own clock gates,
a tree stage away from the other port registers, so their inputs met the
port budget only with hold buffers that the slow corner could not afford
(run 09). The entries now take the ungated clock and hold through a data
multiplexer, and the gates and their clock nets are gone. The skid in the
triangle path uses the same module and changed alike. No port's behaviour
changes in any cycle.

The table below gives sign-off's slack (one corner a session) on the
routed top, before the grid's M7 change and after it.

================================= ============= ============= =============
Figure                            Run 09        M7 at 10.8    Final grid
================================= ============= ============= =============
Setup, slow                       -23.5 ps      +7.8 ps       +7.1 ps
Setup endpoints under 0           173           0             0
Hold, fast                        +3.7 ps       +2.1 ps       -1.9 ps
Hold endpoints under 0            0             0             2
Setup and hold, flow              -20.3, -0.1   +1.0, +2.9    -2.1, +2.1
Hold buffers at the top           3,256         not counted   3,381
Sign-off folder                   (run 09)      slack-1       slack-2
================================= ============= ============= =============

The worst paths of the final grid are below. The skid's flops are still
clocked about 40 ps before the register that the budgets count from at the
slow corner and 34 ps after it at the fast one, derates included. The west
edge lies ten buffers down the tree, and the two clock paths share only the
first two, so the 5% derates part them by some 30 ps. The window between
setup and hold is now about 5 ps wide, where it was closed by 20 ps before.

.. code-block:: text

   setup SS  +7.1 ps  smp_data[62] -> u_dispatch.u_skid.head_q[62]
             reference u_mask_out.g_entry[2].stored_q[26]/CLK  339.7 ps
             capture   u_dispatch.u_skid.head_q[62]/CLK        299.4 ps
   hold  FF  -1.9 ps  smp_data[77] -> u_dispatch.u_skid.tail_q[77]
             reference u_mask_bus.u_out_stage.data_q[0][13]/CLK 201.2 ps
             capture   u_dispatch.u_skid.tail_q[77]/CLK         235.0 ps

The top's bench passed all 16 runs with the change, on commit ``f821ba5``
(``build/h6-signoff/bench``).

5 Not checked
=============

The layouts carry the top RTL, the tile and the flow of ``220eb19``, not
the later status and ring changes nor the tile's own clock tree. Sign-off
ran only bench, slack, power, ir, grid and routing on them. Clocks,
electrical, equivalence, DRC and flat timing were not run. The placement trials
of section 2 were judged at placement only. ``make sim`` stops after the
top's first run, with or without the change, because the simulator prints
a warning after ``BENCH PASS`` and the target reads only the last line.

6 Open
======

* The busiest spine cut holds 1,163 nets (88.8%) on the final layout
  against a limit of half, and 1,131 nets cross it on wires, 750 of them on
  M4 and M6 (57% of the tracks). The mask bus's gathering and the sample
  beat's width account for most of the excess over the estimate, and the
  count grows with the spine. Meeting the limit needs the mask bus
  gathered tile by tile along the spine in the RTL, or a limit that counts
  the wires across the cut.
* Hold at the fast corner misses by 1.9 ps on two sample inputs into the
  skid's tail. The sample port keeps a window of about 5 ps between setup
  and hold at sign-off, inside the few picoseconds that a layout moves them.
