=====================================================
Run 24: release 1.5, both parts from a clean clone
=====================================================

1 Purpose
=========

Release 1.5 adds the twelve-tile part (specification, section 14; run 23)
and keeps the sixteen-tile part of release 1.4. This run builds both from
a clean clone of ``a8917fb`` with an empty build folder and an empty home,
signs off every level whole with ``--record``, runs each part's own
checks, signs off the twelve-tile part's levels with ``--release`` and
gathers both hand-offs. Every sign-off command line of the run waited for
the one before it, so no two sign-offs ran at once (design review, D4).

2 Commands
==========

The run was one script on the clone, with these steps and times (UTC).

====================================================== ========== ==========
Step                                                   Start      End
====================================================== ========== ==========
``make signoff``                                       03:05:45   04:34:31
``make check-floorplan``                               04:34:31   04:34:32
``signoff run`` on the twelve-tile tile, ``--release`` 04:34:32   04:40:24
``signoff run`` on the twelve-tile top, ``--release``  04:40:24   05:35:23
``make handoff`` and ``make occ12-handoff``            05:35:23   05:35:42
====================================================== ========== ==========

``make signoff`` built the sixteen-tile chain (release 1.1 to GDS, release
1.2's ECO, release 1.3's spares, release 1.4's metal-only change) and the
twelve-tile part side by side, then signed off release 1.4's tile and top
and the twelve-tile tile and top in turn, then ran release 1.4's checks
and the twelve-tile part's. The hand-offs hold 24 and 25 files for release
1.4's tile and top and 22 and 24 for the twelve-tile part's, each with its
manifest.

3 Sixteen-tile part
===================

The rebuilt layouts of release 1.4 equal run 22's: the final DEFs of the
frozen build, the spares and the metal-only change have the checksums of
the working build that gave run 22's figures. Both whole sign-offs passed
(``SIGNOFF PASS occ_tile_metal``, ``SIGNOFF PASS occ_metal``), and their
``--record`` wrote release 1.4's rows of ``runs/signoff.csv`` again with no
change. Flat timing, the own checks, the floorplan, spares, top and mask
checks and the equivalence of both levels passed as in run 22, and the
top's draw left mutant 104 as before.

4 Twelve-tile part
==================

Both levels were built afresh in the clone and equal the working build of
run 23 with its fixes: the final DEFs of the tile and the top have the
checksums of that build (``42dbe700`` and ``8cd2d6b3``, first eight hex
digits). Every sign-off passed:

.. code-block:: text

   SIGNOFF PASS occ12_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ12: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS occ12_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ12: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock item is not applicable in a clone that has no locked copy beside
it; ``signoff lock`` passes in the project's own checkout. The whole runs
wrote 14 and 20 figures to ``runs/signoff.csv`` under ``occ12_tile`` and
``occ12``, which the release runs read back (record 22 of 22 at the top).
The run took 8,997 s in all, of which the top's release run took 55
minutes. The top's draw of mutants left
the three survivors of run 23 (8 and 16 of 30, 103 of the 20 control
mutants), each in ``signoff/pending``.

The part's own checks passed on the same build. The lines below are from
their logs.

.. code-block:: text

   FLAT TIMING PASS (slow)    max slack worst 4.4 ps
   FLAT TIMING PASS (fast)    min slack worst 1.9 ps
   PASS  link_budget_output   E_out min 7.3 ps at g_tile[2].u_tile/mask_valid, link_min_out 0 ps, 0 of 1608 pins below
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 19 chains
   PASS  tile_clock_skew      19.7 ps at 4849 registers, limit 20 ps, the clock tree's bound
   PASS  occ12_ir_split_total 1.70% on VDD, top and tile added, limit 3.0%
   SPLAT LOOP PASS            worst 93.2 ps
   RESET ARCS PASS (slow)     smp_ready 516.7 ps from rst_n against 741.0 ps
   OPEN  spine_cut            busiest cut at x 130.9 um: 814 nets on 1309 M4 and M6 tracks of a 35.91 um spine, 62.2%, limit 50%
   SPARES CHECK PASS          (both levels, and the self-test fails the spoiled tile as it must)

The equivalence checker proved both levels equal to their patched RTL, and
its verdict lines are quoted in Twister-OCC tools, section 6. The
four-state reset check passed on RTL and netlist at both levels. A run
of ``.ci/run`` on a clean clone of the same commit, with an empty home,
passed in 1,710 s beside this run's builds and first sign-offs.

5 Figures
=========

The twelve-tile part against release 1.4, both from sign-off and from the
project's own checks on each release run's build.

=============================== ======================= =======================
Figure                          Twelve tiles, run 24    Sixteen tiles, run 22
=============================== ======================= =======================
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
Power, tile / top, TT           4.818 / 71.66 mW        4.852 / 92.03 mW
Static IR drop, tile / top      0.44% / 1.26%           0.51% / 1.79%
Spine cut at placement          62.2% (814 nets)        81.4% (1,065 nets)
Tile clock spread, SS           19.7 ps                 21.9 ps
Sustained rate                  7.97 samples a cycle    7.97 samples a cycle
One-pixel burst                 1.0                     1.0
=============================== ======================= =======================

6 Not run
=========

``make signoff-occ12`` was not run on its own; ``make signoff`` runs the
same targets. The sixteen-tile part was not signed off again with
``--release``, since its layouts and figures equal run 22's.
