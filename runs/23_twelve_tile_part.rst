=======================================================
Run 23: the twelve-tile part, first pass and its misses
=======================================================

1 Purpose
=========

Release 1.5 adds a part with twelve tiles beside the sixteen-tile part of
release 1.4 (specification, section 14). Its function is release 1.4's,
with ``TILES`` = 12 set by ``eco/occ_tiles12.patch`` on a copy of release
1.4's sources, and both levels are built afresh by the project's flow in
their own folders (``build/flow/occ12``, ``flow/occ12/occ12.mk``). This
record covers the outline, the first pass through the flow and sign-off
in the working tree of ``d3a19ad`` with the changes that then landed in
``db259d3`` to ``53b2191``, the three misses that it showed, and their
fixes. The release run is run 24.

2 Outline
=========

The tile was sized from the scan netlist's cell area over the core, as the
flow's floorplan stage does for the sixteen-tile part: 2,844.6 um2 of cells,
grown by 1.09 for the tree and repair, at 68% gives a core of 4,559.7 um2.
The stage takes the widest tile that leaves the center column at least
21.6 um in an exact 2:1 die, which gave a tile of 60.048 x 81.000 um and a
die of 404.460 x 202.230 um (81,793.9 um2). The floorplan log reads:

.. code-block:: text

   cell area 2844.6 um2, core 4559.7 um2
   tile 60.048 x 81.000 um, top 404.460 x 202.230 um, center column 22.572 um, spine 35.910 um

The spine keeps the released part's 35.910 um (section 3). The outline was
written into the top's sign-off configuration as a die-area goal of
81,793 to 81,794 um2 before the first routed top was signed off, and did
not move after it. The pin maps of both levels
(``flow/occ12/tile/pins.map``, ``flow/occ12/top/pins.map``) were written
from the first routed pass, and every later pass places the pins from
them. The rebuild with the maps gave the same pins, and the floorplan check
finds every pin on its map.

3 Spine
=======

The placed top's busiest cut is at x = 130.9 um, the west edge of the third
tile column, not beside the center column as at 16 tiles. The flow's
report and the floorplan check read:

.. code-block:: text

   busiest cut: 800 nets, 61.1% of the tracks
   FAIL  spine_cut  busiest cut at x 130.9 um: 814 nets on 1309 M4 and M6 tracks of a 35.91 um spine, 62.2%, limit 50%

The sixteen-tile part reads 81.4% at the same spine height. A trace of the
nets across the cut found the west tiles' masks gathered there in one OR4
gate a bit (tiles 0, 1, 6 and 7), so each mask bit crosses once, beside
the triangle bus, the sample stages and the lane selects. The mask gather
therefore adds no extra nets here, unlike the sixteen-tile part (section
8.2). A spine sized from 800 nets would grow the die, and by the growth of
section 8.2 reach half the tracks only near 57 um. The outline was fixed
with the released spine, so the miss stands as an open item of its own
(``floorplan_occ12_top_spine_cut`` in ``signoff/pending``). The top
routes with no overflow and no router violation.

4 Spares
========

The spares of section 13 are placed by the part's flow between placement
and the clock tree (``flow/occ12/spares.tcl``): 12 clusters of 16 spares
and two ties in the tile (216 cells) and 35 clusters of nine spares and a
tie at the top (350 cells, five points with no register in reach left out).
The gates and tie nets are marked, and the stitcher's removal of unloaded
drivers now keeps marked cells, since the first pass stopped with an error
when it tried to remove the spare inverter ``spare_r0c0_00`` (Twister-OCC
tools, section 6).

The spares check passes at both levels: every spare input on its
cluster's tie, no spare output loaded, gates within 3.0 um of their points
and every register within 22.2 um of a cluster (limit 25 um).

5 First pass
============

Both levels routed with no router violation and passed the flow gate. The
tile's whole sign-off passed every check but the record, which holds no
row for a new configuration until a run with ``--record``: setup +30.0 ps,
hold +6.5 ps, 15,676 cells, power 4.818 mW, static drop 0.44%. Its clock
spread is 19.7 ps at the slow corner, within the tree's 20 ps bound that
the sixteen-tile tile misses at 21.9 ps, from the z-test's
``u_ztest.g_group[6].group_q[23]`` (89.8 ps) to the splat's
``u_splat.g_bank[0].u_bank.g_pixel[2].depth_q[3]`` (109.5 ps).

The top's whole sign-off failed on hold alone:

.. code-block:: text

   fail hold/func/FF: -0.001221 ns (at least 0), smp_data[30] to u_dispatch.u_skid.head_q[272]$_DFFE_PP_/D; 2 of 12809 endpoints miss, by 0.002412 ns in all

Both ends are flops of the sample skid buffer at the west edge, whose
clock arrives 21 ps after the register that the port budget counts from.
The flow's last repair round had tried a hold buffer at each pin and taken
it out again, because it left 3.2 ps of setup against the 5 ps margin:

.. code-block:: text

   BUFx2_ASAP7_75t_L before u_dispatch.u_skid.head_q[272]$_DFFE_PP_/D: setup 3.2 ps, hold 9.8 ps, taken out

Sign-off read the top's setup 1.3 ps above the flow's (+6.4 against
+5.1 ps) and its hold 1.4 ps below (-1.2 against +0.2 ps). The margin that
such a buffer must leave became a setting of the repair round
(``HOLD_PAD_SETUP_MARGIN``, the setup margin by default), and the
twelve-tile top sets it to 2 ps. The round then kept nine buffers at the
skid's pins, and a sign-off run of the slack and electrical checks on that
layout passed with setup +3.5 ps and hold +3.9 ps.

6 Flat timing
=============

With the repair setting of section 5, the project's flat timing check ran
on the sign-off extraction of both levels. Setup passed, but at the fast
corner one tile output missed the link budget that the tile's constraints
assume of the top (no minimum delay on the top's side of an output):

.. code-block:: text

   FAIL  link_budget_output       E_out min -1.9 ps at g_tile[2].u_tile/tri_credit, link_min_out 0 ps, 1 of 1608 pins below

The credits and mask valids of tiles 2 and 8, beside the center column,
reach their top flops through one gate, and the next lowest readings were
3.4 ps (tile 8's credit) and 7.3 ps (tile 2's mask valid). The top alone
read tile 2's credit path at +29.3 ps of hold and tile 8's at +34.5 ps,
above its 5 ps margin, so no repair of the top's own view pads them. A
stage after the repair round (``flow/occ12/links.tcl``) reads the worst
hold path through each of the 1,608 tile outputs in the top's view and pads
every end under 35 ps, which takes in both credits and three mask data
ends of tile 11:

.. code-block:: text

   link ends under 35 ps: 5 of 1608 tile outputs
   BUFx2_ASAP7_75t_L before g_tile[2].u_link_stage.g_control.control_q[0][2]$_DFF_P_/D: setup 214.8 ps, hold 38.8 ps, kept

Flat timing then passed at both corners, the output budget with 7.3 ps at
tile 2's mask valid, and the top's sign-off slack stayed at +3.5 ps of
setup and +3.9 ps of hold.

7 Equivalence
==============

The equivalence checker proved the tile, but gave no answer for the top,
with the final netlist and with the synthesized one alike, because it
found no relation between the registers of the two designs. The bin-order
queue alone (``occ_bin_order``) reproduced it. At 12 tiles it holds 24
entries behind 5-bit pointers, so before the first reset a pointer can
name an entry that does not exist, where the RTL reads x. The queue passes
at 16 tiles (32 entries) and, at 12, when checked from a reset or when an
x of the RTL may stand for any value that serves. The whole top, checked
from a reset of both clock domains, gave no answer within the 1,800 s
budget, with and without the synthesis stages as hints. The stages had not
been read at all at the top, at either tile count, because they
instantiate the tile without a definition. With the reference's black
boxes added to every stage and the x values taken as any value, the top's
final netlist is proven equal to the RTL in 3.5 s. The sixteen-tile top
keeps the RTL's x as a free value and passes with the stages read as well.
The checker's settings and verdict lines are given in Twister-OCC tools,
sections 4 and 6.

8 Benches
=========

Every run of both benches passes at 12 tiles (``make occ12-sim``, 9 tile
and 12 top runs), with the figures below.

.. code-block:: text

   FIGURE samples_per_cycle 7.970
   FIGURE burst_samples_per_cycle 1.000
   FIGURE six_tile_samples_per_cycle 5.985
   FIGURE tiles 12

9 Figures
=========

The table sets the first pass against the pass with the repair setting
and the link stage, both from the flow's own reports and the sign-off runs
named.

=============================== ==================== ====================
Figure                          First pass           With the setting
=============================== ==================== ====================
Top setup, flow / sign-off      +5.1 / +6.4 ps       +2.7 / +3.5 ps
Top hold, flow / sign-off       +0.2 / -1.2 ps       +5.2 / +3.9 ps
Top hold buffers                1,200                1,208
Top cells                       21,633               21,641
Tile setup / hold, sign-off     +30.0 / +6.5 ps      unchanged
=============================== ==================== ====================

10 Not checked in this run
==========================

The top's whole sign-off was not run again on the layout with the repair
setting and the link stage, only its parasitics, slack and electrical
checks and the flat timing check; the release run (run 24) signs off both
levels whole and with the release bars, and runs every own check.
