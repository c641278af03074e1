=====================================
Twister-OCC release 1.5
=====================================

1 Release
=========

Release 1.5 holds two parts of the depth occluder ``occ``. The sixteen-tile
part is release 1.4, unchanged, and make rebuilds it and signs it off again
with its recorded figures. The twelve-tile part is new: release 1.4's
function with ``TILES`` = 12, both levels implemented afresh by the
project's flow in an exact 2:1 outline of 404.460 x 202.230 um
(specification, section 14). Its rate is bound by the sample port's eight
lanes as at 16 tiles, so it keeps the 3.66x margin of specification section
7.2 in three quarters of the die area.

Release 1.5 is commit ``bea50af``, signed off at both levels of both parts by
run 24 (``runs/24_release_1_5.rst``), built from a clean clone of
``a8917fb``; the commits between add the documents and the recorded
figures. The outline, the first pass through the flow and the misses that
it showed are in run 23 (``runs/23_twelve_tile_part.rst``). Release
1.4 (commit ``f7bbc9f``, run 22) and the earlier releases stay buildable
from their commits and by ``make signoff-1.3``, ``make signoff-1.2`` and
``make signoff-1.1``.

2 The twelve-tile part
======================

The RTL is release 1.4's with one change, ``TILES`` = 12 in the package
(``eco/occ_tiles12.patch``, applied after release 1.2's and 1.4's patches to
a copy of the frozen tree). ``TILE_EN`` and ``TILE_ACT`` hold 12 bits and
reset to 0x0FFF, ``LANES`` reads 8 after reset, and the scan ports keep
their 19 chains (interface document, section 10). Modes, clocks, port
budgets, layers, the SLVT share, the IR split and the 68% tile utilization
are the sixteen-tile part's.

The tile is sized from its measured cell area over the core and is
re-aspected to 60.048 x 81.000 um, so that six tiles a row, the released
spine of 35.910 um and a center column of 22.464 um make the exact 2:1 die.
The outline is fixed in the specification and held by a die-area goal in
the top's sign-off configuration. Both levels place their pins from maps
written after the part's first routed pass. The spares of specification
section 13 are placed by the part's own flow after placement and before
the clock tree, 216 in a tile and 350 at the top. The supply bumps of the
top's static drop are 8 x 4 a rail on the 50 um pitch (integration notes,
section 14.3).

Three settings differ from the sixteen-tile part, each from a miss of run
23. The top's last repair round keeps 2 ps of setup for hold buffers at end
pins instead of 5 ps, because two flops of the sample skid missed hold at
sign-off by 1.2 ps where a buffer left 3.2 ps of setup in the flow. A stage
after that round pads the top's side of the tile output links under 35 ps
of hold, five ends, because flat timing found tile 2's credit 1.9 ps short
of the output budget that the tile's constraints assume. The top's
equivalence takes an x that the RTL reads as any value that serves,
because its 24-entry bin-order queue can point past its last entry before
the first reset, and the checker found no proof with the x as a free value
(run 23, sections 5 to 7).

3 Targets and results
=====================

The figures below are those of run 24, set against release 1.4's (run
22). Timing, power and drop are sign-off's.

=============================== ======================= =======================
Figure                          Twelve tiles, run 24    Sixteen tiles, run 22
=============================== ======================= =======================
Sign-off, tile / top            PASS / PASS             PASS / PASS
Die                             404.460 x 202.230 um    464.940 x 232.470 um
Die area                        81,793.9 um2            108,084.6 um2
Tile                            60.048 x 81.000 um      50.976 x 96.120 um
Tile utilization, routed        67.5%                   67.4%
Placed cells, tile / top        15,676 / 21,641         15,845 / 24,608
Placed cells, in all            209,753                 278,128
Cell area, tile / top           3,054.6 / 3,555.4 um2   3,065.8 / 3,920.5 um2
Setup slack, tile / top, SS     +30.0 / +3.5 ps         +11.3 / +1.1 ps
Hold slack, tile / top, FF      +6.5 / +3.9 ps          +8.7 / +5.4 ps
Flat timing, setup / hold       +4.4 / +1.9 ps          +3.0 / +4.0 ps
SLVT share, tile / top          7.3% / 3.7%             7.7% / 5.1%
Hold buffers, tile / top        289 / 1,208             230 / 1,591
Power, tile / top, TT           4.818 / 71.66 mW        4.852 / 92.03 mW
Static IR drop, tile / top      0.44% / 1.26%           0.51% / 1.79%
Spine cut at placement          62.2% (814 nets)        81.4% (1,065 nets)
Tile clock spread, SS           19.7 ps                 21.9 ps
Sustained rate                  7.97 samples a cycle    7.97 samples a cycle
One-pixel burst                 1.0                     1.0
=============================== ======================= =======================

The top's power counts each tile at its own sign-off's 4.82 mW. The flat
setup and hold figures count from the register nearest the mean clock
arrival of each interface's port registers (specification, section 10).

4 Open items
============

Each open item stands in ``signoff/pending`` with its figure and cause.

* Spine cut: the twelve-tile top's busiest cut takes 62.2% of its M4 and
  M6 tracks (814 nets), against half, at the released spine's height
  (``floorplan_occ12_top_spine_cut``). The sixteen-tile part's 81.4% stands
  in its own row.
* Tile clock skew: the twelve-tile tile meets the tree's 20 ps bound at
  19.7 ps. The sixteen-tile tile's 21.9 ps stands.
* Mutants of the twelve-tile top's draw: mutant 8 (a low bit of tile 10's
  stored edge) survives the top's testbench and is killed by the tile's,
  mutant 16 cannot be caught by any stimulus, and mutant 103 is the
  sixteen-tile draw's mutant 104 (``mutant_survivor_occ12_8``, ``_16``,
  ``_103``).

5 Review findings mended
========================

The ECO and metal-only builds no longer read the equivalence checker's own
verdict: a script in ``tools/`` reads its report and writes a neutral
result, and releases 1.2 and 1.4 rebuild with their cone and difference
reports unchanged byte for byte. CI runs its benches, the sixteen-tile chain
and the twelve-tile flow in three lanes side by side, and a clean-clone run
of ``a8917fb`` took 1,710 s (29 minutes) beside the release run's builds
and first sign-offs (README, section 2).
