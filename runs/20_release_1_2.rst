=======================================================
Run 20: release 1.2, the empty-pixel ECO on release 1.1
=======================================================

1 Purpose
=========

Release 1.2 changes one rule of the visibility (specification, section
2.3): a covered empty pixel (scene depth 0xFFFF) gives 255 under a triangle
whose slope is above 0 and 0 under slope 0, whatever the overlay depth. The
change is made as an ECO on release 1.1's routed layouts. The frozen RTL,
testbench and scripts stay on main, the RTL and test changes are patches in
``eco/`` that make applies to a copy under ``build/eco/source``, and the
ECO is a set of scripted stages on the databases that the frozen flow
rebuilds. This record covers the patched benches on the frozen RTL, the
cone copy and its layout rounds, and the release run.

2 The patch
===========

The RTL change is in the clip stage of the z-test (``eco/occ_ztest.patch``).
An empty pixel takes the clipped difference 0xFFFF, which the multiply
already turns into 255 for every slope above 0 and 0 for slope 0. The
register set is unchanged, so no scan chain changes.

The bench patch (``eco/bench.patch``) gives the reference model the new
rule and both benches a directed test of empty pixels: slopes 0, 1, 2 and
255, overlays at 40 m, 200 m and on the deepest legal plane (about 624 m at
pixel (7, 7)), a bin with no samples, one group of four pixels with empty
and measured pixels mixed, and an empty pixel under a slope-0 and a slope-1
triangle. Every mask beat is compared with the model, and the named pixels
are compared with values worked out from the rule (290 in the tile's run,
322 in the top's). The tile runs it as ``+test=empty``. Sign-off allows the
top's bench twelve runs, so at the top the same bins close the ``edges``
run, and ``+test=empty`` runs them alone.

Every run of both patched benches passes on the patched RTL (``make
eco-sim``). On the frozen RTL the empty-pixel runs fail (``make
eco-sim-frozen``), first with these lines:

.. code-block:: text

   occ_tile_tb +test=empty +seed=8 on the frozen RTL
   BENCH FAIL cycle 111: bin 1 beat 0: got 3c3cd7d7d7d7d7d73c3cd7d7d7d7d7d7 expected 3c3cffffffffffff3c3cffffffffffff
   BENCH FAIL cycle 111: bin 1 pixel (0, 0): got 215 expected 255
   occ_tb +test=empty +seed=13 on the frozen RTL
   BENCH FAIL 265.649 ns: bin 0 (lane 2) beat 0: got 00000000d7d7d7d700000000d7d7d7d7 expected ffffffffffffffffffffffffffffffff
   BENCH FAIL 265.649 ns: bin 0 (lane 2) pixel (0, 0): got 215 expected 255

The value 215 is release 1.1's floor(55,295 / 256) for slope 1 at 40 m. On
the frozen RTL the patched random, early, edges and reset runs of the tile
and six runs of the top fail too, on mask beats only, since their bins hold
empty pixels. Three spoiled copies were caught as well: the RTL treating
0xFFFE as empty, the RTL testing for an empty pixel before coverage, and
release 1.1's model against the patched RTL.

3 Cone copy
===========

The frozen RTL is synthesized again to write its operators' choices, and
gives release 1.1's netlist byte for byte. The patched RTL is synthesized
with those choices (172 of 172 operators built as before). A
register-by-register comparison of the two netlists finds the registers
whose next state changed: the 64 bits of ``u_ztest.diff_q``, nothing else.

``flow/eco/cones.py`` then copies their cones into release 1.1's routed
tile. Its first three forms were tried on the netlists before any layout.

=============================================== ======== ======= =======
Form of the copy                                Reused   Added   Swept
=============================================== ======== ======= =======
Whole cones, gates matched by cell function     71       299     320
and inputs
The same, patched RTL synthesized with the      71       299     320
frozen build's choices
Gates matched by function, from simulation of   151      219     134
4,096 patterns at the registers
Each register's new next state joined to its    n/a      88      0
old one by one gate
=============================================== ======== ======= =======

The copies of whole cones were about 300 cells because synthesis rebuilt
the subtractor's carry chain around the new term even with the old
choices (a full adder where release 1.1 has a majority gate and a separate
sum), so no gate downstream of it matched. The new next state of every
changed register is the old one ORed with the pixel's cover and empty
term, which the fourth form finds by the same simulation: it copies the
wide AND of each pixel's 16 depth bits (5 gates), one NOR2 for the term and
one OR2 a register, 88 cells in all. The old cones stay as they are, so
nothing is swept. The final netlist of the ECO tile is proved equal to the
patched RTL by the equivalence checker, and sign-off's equivalence and RTL
checks pass against the patched synthesis and RTL.

4 Layout rounds
===============

``flow/eco/tile.tcl`` takes the fill out of release 1.1's routed tile,
applies the edits inside an incremental global route, places each new cell
at the middle of the cells that it connects to, and legalizes with every
start cell locked. The 132 start nets whose pins changed lose their wires
and are routed again with the 88 new nets. Only paths through the new
cells changed, and the repair takes only the ends under the setup margin,
which are theirs; hold is padded only at the changed registers. A script
check stops the stage if the repair changes a cell off the touched paths.
Fill goes back last.

=================================== ==================== ====================
Figure                              Round 1              Round 2
=================================== ==================== ====================
New cells, largest displacement     88, 1.4 um           88, 1.4 um
Router, first pass / final          6 / 0 violations     6 / 0 violations
Touched ends routed, setup / hold   -17.4 / +48.4 ps     -17.6 / +48.4 ps
Setup repair                        17 Vt swaps          12 Vt swaps
Touched ends after repair, setup    +5.4 ps              +7.4 ps
Tile setup, sign-off                +9.3 ps              +11.3 ps
=================================== ==================== ====================

Round 2 differs from round 1 only by an extraction of the start before the
edits, to report the start's paths into the changed registers, which moved
the repair's choices. Its result repeats exactly at 8 threads. The swaps
are all to faster Vt on the paths from the scene depth registers through
the subtractor to ``diff_q`` (10 start cells and 2 new ones). The OR2 at
each register adds about 29 ps to a path that had +20.2 ps before the ECO,
which is why the repair ran.

The worst setup path through the changed cones is the same before and
after, ``u_ztest.scene_q[0]`` to ``u_ztest.diff_q[14]``, at the slow corner.

=================================== ==================== ====================
Path into the changed registers     Release 1.1          Release 1.2
=================================== ==================== ====================
Setup, slow, flow's extraction      +20.2 ps             +7.4 ps
Setup, slow, sign-off               not read             +11.3 ps
Hold, fast, flow's extraction       +37.3 ps             +48.4 ps
=================================== ==================== ====================

The top takes the ECO tile's abstract, timing views and GDS and keeps its
own database: its final DEF, netlist and parasitics are release 1.1's byte
for byte (own check ``eco_top``, seen to fail on a copy with one cell
moved). The tile's abstract differs from release 1.1's only in the
obstructions of the new wires.

5 Sign-off
==========

Both ECO configurations end in SIGNOFF PASS in ``make signoff``. Their
``[frozen]`` checks pass: the tile keeps its ports, pins, pin order,
outline, placement and clock tree, and the top keeps its ports, netlist and
clock tree. The frozen figures are below.

=================== ============== ==============
Figure              Tile           Top
=================== ============== ==============
``cells_added``     88             0
``cells_removed``   0              0
``cells_resized``   10             0
``cells_moved``     0              not measured
``nets_rerouted``   235            not measured
=================== ============== ==============

The top's start is release 1.1's netlist, since the command refused its
DEF: the first configuration, with release 1.1's final DEF as the start,
ended in ``error run: frozen.start is the final layout itself``, because
the ECO top's DEF is the same file byte for byte. Its layout kinds rest on
the own check ``eco_top``. Release 1.1's database is a layout tool's
database of a newer schema than the command reads, so it could not serve
as the start either.

The table below holds the figures of each level before (run 18, release
1.1) and after (this run). The figures are sign-off's unless the row names
another source.

=================================== ============== ============== ============== ==============
Figure                              Tile, 1.1      Tile, 1.2      Top, 1.1       Top, 1.2
=================================== ============== ============== ============== ==============
Setup slack, SS                     +23.2 ps       +11.3 ps       +1.1 ps        +1.1 ps
Hold slack, FF                      +8.8 ps        +8.7 ps        +5.4 ps        +5.4 ps
Flat setup / hold (own check)                                     +3.1 / +4.2 ps +4.7 / +3.9 ps
Placed cells (targets check)        15,541         15,629         24,248         24,248
Cell area                           3,032.4 um2    3,040.4 um2    3,879.1 um2    3,879.1 um2
Utilization                         66.7%          66.8%          78.4%          78.4%
Wire length                         87,557 um      88,093 um      485,311 um     485,311 um
Power, sustained workload, TT       4.836 mW       4.849 mW       91.87 mW       92.04 mW
Static drop, worst rail             0.50%          0.51%          1.79%          1.79%
Mutants caught, all / control       not recorded   30 / 20        30 / 19        30 / 19
=================================== ============== ============== ============== ==============

The top counts each tile at 4.85 mW, from the ECO tile's sign-off (4.84 mW
in release 1.1). The top's timing does not move, since it times the tiles
by their views, whose boundary arcs the ECO did not touch. The flat check's
worst setup path is the top's sample skid (``smp_data[247]`` to
``u_dispatch.u_skid.head_q[247]``, +4.7 ps); run 18 read +3.1 ps on the same
top layout, and the cause of the difference was not traced. The surviving
mutant of the top's draw is mutant 104 in both releases (``signoff/pending``).

6 Flat timing and own checks
============================

Every own check passes on the ECO build: the scan shift simulation through
all 4 tile chains and 19 top chains, the four-state reset check at both
levels on the patched RTL and the ECO netlists, the targets check (tile
SLVT 7.5%, utilization 66.8%, clock insertion 86.8 to 108.7 ps), the IR
split (1.79% at the top and 0.51% in a tile, 2.29% added), the splat loop
check (worst +47.6 ps, as in release 1.1), the reset arcs check at both
corners (547.0 ps slow and 271.9 ps fast at the worst output, as in release
1.1), the floorplan check on both ECO layouts and the ``eco_top`` check.
The targets check lists the tile's clock skew, 21.9 ps against 20 ps, as
before. The flat check passes at both corners; the tiles' inputs count on
11 ps of the top's part of each link, and the check finds 31.0 ps at least.

The floorplan check reads the routed layouts in the ECO build, and counts
the tile's cells with the fill aside (66.8%). The frozen build's check
reads its placed layouts, as before (spine cut 81.4% at placement, 80.2% on
the routed top).

7 Release runs
==============

The release run is a clean clone of ``23e36e1`` with an empty build folder
and an empty home. ``make signoff`` rebuilt release 1.1 with the frozen
scripts (its final DEF of both levels equal to the development build's),
applied the ECO and signed off
the ECO tile and then the ECO top whole with ``--record``, both SIGNOFF
PASS. Its flat timing, scan shift, reset and targets checks passed, and
its IR split failed, because it looked for the ECO's reports one folder too
high (``no sign-off report of occ_eco with an ir check under
build/signoff*``). The clone then took ``9c0832a``, which fixes only that
check's arguments and CI, and on the same build ran ``make eco`` (nothing
to rebuild), ``make eco-checks`` (every check of section 6 passed, the IR
split among them), ``make check-floorplan`` on release 1.1, and ``signoff
run --release`` on both ECO configurations. ``make handoff`` then stopped
on a folder named after the configuration, fixed in ``7496e57``, and with
that fix gathered 21 files for the tile and 23 for the top.

The lines below are from the top's release run, with the verdicts of the
four whole runs.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 30 s
   PASS  lvs          7 of 7 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 4492 s
   PASS  drc          3 of 3 items passed, 5041 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS occ_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS occ_tile_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` reads N/A because the clone has no lock folder beside it;
``signoff lock`` passes in the checkout. The top's release run took 85
minutes, against about 31 for its run in ``make signoff``, because CI ran
beside it. Sign-off's bench check of the patched top took 20 minutes in
``make signoff``, most of it the simulator's build. The hand-off manifests
name commit ``9c0832a`` with ``Makefile``, ``flow/handoff.py`` and
``runs/signoff.csv`` modified (the hand-off fix and the recorded rows).

A run of ``.ci/run`` on a clean clone of ``2920bef`` with an empty home
passed in 33 minutes, beside the top's release run.

8 Not run
=========

The hand-off views were checked by their checksums and by the runs that
read them, not by a chip-level integration. The self-tests of the flow
gate, the equivalence check, the flat check and the own checks other than
``eco_top`` and the floorplan check were not run on the ECO build; CI runs
the flow gate and its self-test on release 1.1's build only. The ECO's
release 1.1 path into the changed registers was read with the flow's
extraction, not sign-off's. The Murphi models were not run again.
