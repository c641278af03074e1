=======================================================
Run 22: release 1.4, a metal-only change on release 1.3
=======================================================

1 Purpose
=========

From release 1.4 a sample whose depth is below 256 (nearer than 1.000 m)
writes no pixel, as a sample of depth 0xFFFF (specification, section 2.2).
The change is made on release 1.3's routed tile with the spares that
release 1.3 placed, in the metal layers alone: no cell is added, moved,
removed or resized, and every mask from M4 and V3 up is kept. The RTL
change (``eco/occ_splat_near.patch``) and the testbench change
(``eco/bench_near.patch``) are patches that make applies after release
1.2's to a copy of the frozen tree. Make rebuilds releases 1.1, 1.2 and
1.3 and then runs the metal stage (``flow/metal/metal.mk``) on release
1.3's databases. This record covers the logic difference and its mapping
onto spares, the routing, the masks, the timing of the touched paths, the
testbenches, the sign-off of both levels and the release run.

2 Logic difference
==================

The patched RTL is synthesized with release 1.2's operator choices, and its
netlist is compared with release 1.3's register by register. The
comparison finds exactly two registers whose next state changed,
``u_splat.write_q[0]`` and ``u_splat.write_q[1]``, the write enables of the
two banks. In release 1.3 each is an AND3 of the slot's valid bit (an
inverter on the QN output of ``slot_q[30]``), the bank select and the
inverted reset. In the patched synthesis each also takes the term "depth
bits 15:8 all clear" (two AND4 gates of the inverted depth bits into an
AO21 with the inverted valid bit). The difference report
(``reports/difference.txt`` of the metal build) lists both cones in both
netlists.

The change is mapped by hand onto the spares of cluster r1c1, the cluster
nearest the write stage's AND3 gates (13 um from the cluster's cells) and
most of the slot register's flops (``slot_q[8]`` to ``slot_q[14]`` and
``slot_q[30]`` lie 8 to 18 um from them; ``slot_q[15]`` lies 40 um north). The map is the committed table ``flow/metal/map.csv``: each
row joins one pin to one net and names the net that the pin leaves. The
slot register's flops have only a QN output, so the inverted depth bits
are at hand and the logic needs no inverter.

================= ======================== ==============================================
Spare             Cell                     Function (inputs)
================= ======================== ==============================================
``spare_r1c1_04`` ``NAND2x1_ASAP7_75t_R``  bit 8 or 9 set (QN of ``slot_q[8]``, ``[9]``)
``spare_r1c1_05`` ``NAND2x1_ASAP7_75t_R``  bit 10 or 11 set (QN of ``[10]``, ``[11]``)
``spare_r1c1_06`` ``NAND2x1_ASAP7_75t_SL`` bit 12 or 13 set (QN of ``[12]``, ``[13]``)
``spare_r1c1_11`` ``OAI21x1_ASAP7_75t_R``  bit 14 or 15 set (QN of ``[14]`` on A1,
                                           ``[15]`` on B, A2 left on the tie)
``spare_r1c1_07`` ``NOR2x1_ASAP7_75t_R``   bits 8 to 11 clear
``spare_r1c1_08`` ``NOR2x1_ASAP7_75t_R``   bits 12 to 15 clear
``spare_r1c1_10`` ``AOI21x1_ASAP7_75t_R``  valid and not near (the two clear terms,
                                           QN of ``slot_q[30]``)
================= ======================== ==============================================

The AOI21's output (``near_write``) replaces the valid bit (net ``_14286_``)
at the A pins of the AND3 gates ``_23450_`` and ``_23452_``. The cluster has
three NAND2 gates, so the fourth is the OAI21 with its A2 input held low.
The difference report holds the map to the comparison: the registers that
the two cut pins reach are exactly the two changed registers, or the build
stops. The map changes 18 nets: the 7 new nets, the QN nets of depth bits 8
to 15 and of the valid bit (each gains a load), ``_14286_`` (it loses both
loads and keeps its inverter, now without load) and r1c1's gates' tie,
which loses the 15 joined inputs.

3 Routing
=========

The metal stage (``flow/metal/metal.tcl``) reads release 1.3's final
database of the tile, joins the map's pins, and removes the wires of the
18 changed nets. Before it does, it checks that each of them lies on M1 to
M3 alone, since a net routed again in full would otherwise change a mask
that must be kept: all 11 start nets among them were routed on M1 to M3 in
release 1.3 (the depth bits' QN nets run to an inverter and a scan input
nearby, unlike the inverted nets that cross the tile on M4 and M5 to the
write stage's depth register). Every other net is held as a special net,
its shapes standing in for its wire, while the changed nets are routed on
M2 and M3, and then takes its own wire back; the stage stops if one
differs. No fill, cell or tie moves. One round routed the change with no
router violation and no pin shut in.

The table below gives the routing figures of the tile from sign-off and
the stage's reports.

=================================== =========== ===========
Figure                              Release 1.3 Release 1.4
=================================== =========== ===========
Nets routed again by the change                 18
Held start nets changed                         0
Router violations                   0           0
Wire length (um)                    88,275      88,399
Vias                                177,863     177,926
=================================== =========== ===========

The routed lengths of the changed nets are below, with what each added
micron costs at the slow corner (section 5). The depth bits' QN nets keep
their inverter and scan input and gain a spare's input in r1c1. The net of
``slot_q[15]`` is the longest, since release 1.1's placement put that flop
at y = 72.9 um, 46 um north of the other depth bits.

====================== ============ ============ ========================
Net                    Release 1.3  Release 1.4  Added wire, about
====================== ============ ============ ========================
``_04143_`` (bit 8)    4.86 um      10.71 um     5.9 um, 5 ps
``_04144_`` (bit 9)    4.18 um      11.93 um     7.8 um, 7 ps
``_04145_`` (10)       4.77 um      8.41 um      3.6 um, 3 ps
``_04146_`` (11)       7.81 um      18.77 um     11.0 um, 9 ps
``_04147_`` (12)       3.74 um      14.33 um     10.6 um, 9 ps
``_04148_`` (13)       6.80 um      13.23 um     6.4 um, 5 ps
``_04149_`` (14)       6.70 um      13.14 um     6.4 um, 5 ps
``_04150_`` (15)       5.60 um      46.57 um     41.0 um, 35 ps
``_04711_`` (valid)    3.78 um      17.42 um     13.6 um, 12 ps
``near_write``         (new)        11.93 um     11.9 um, 10 ps
six inner nets         (new)        9.03 um      9.0 um, 1 to 3 ps each
``_14286_``            1.73 um      0            removed
``spare_r1c1_gates``   6.61 um      4.73 um      1.9 um less
====================== ============ ============ ========================

The picture below shows the changed nets (M2 blue, M3 red) over the
placement, with the used spares in green, the cut AND3 gates in magenta and
the registers at the ends in orange (``make metal-picture``). The long M3
wire runs north to ``slot_q[15]``, which the placement of release 1.1 put
46 um from the other depth bits.

.. image:: 22_metal_region.png
   :alt: changed nets of release 1.4 over the tile's placement
   :width: 300px

4 Masks
=======

The mask comparison (``flow/metal/masks.py``, KLayout's Python module)
compares every layer and datatype of each level's GDS with release 1.3's,
cell by cell: the shapes of each cell by XOR, its texts and its instances as
sets. Layers outside M1, M2, M3, V1 and V2 that differ fail it. Its
self-test moves one M4 shape of the tile's GDS by 36 nm, and the comparison
fails on it (``MASKS FAIL: changed outside M1,M2,M3,V1,V2: M4 drawing``).

Both levels differ from release 1.3 on M1, M2, M3, V1 and V2 only (34
layers compared in the tile and 46 in the macro's GDS, whose tiles are the
changed tile). The mask list goes to the hand-off as
``occ_tile_masks.csv`` and ``occ_masks.csv``, a row a layer and datatype.

========= ======================================== =====================
Level     Masks made again                         Layers compared
========= ======================================== =====================
tile      M1, M2, M3, V1, V2                       34
top       M1, M2, M3, V1, V2 (inside the 16 tiles) 46
========= ======================================== =====================

5 Timing of the touched paths
=============================

The touched paths run from the slot register's flops through the spares and
the AND3 gates into the write stage's registers. They are read with the
flow's extraction, one corner a session (``make metal-paths``), on release
1.3's and release 1.4's databases.

========================= =========== =========== ============
Touched paths (ps)        Release 1.3 Release 1.4 Change
========================= =========== =========== ============
Setup, slow corner        +429.6      +347.5      -82.1
Hold, fast corner         +35.0       +36.9       +1.9
========================= =========== =========== ============

In release 1.3 the worst setup path ran from ``slot_q[30]`` through its
inverter and an AND3 into ``u_splat.write_q``. In release 1.4 it runs from
``slot_q[15]`` through the OAI21, the NOR2, the AOI21 and the AND3
(QN at 338.8 ps, data at 506.8 ps against 854.2 ps required, the flow's
report with both corners loaded). The change adds three gate levels, about
110 ps, and 41 um of wire, which the 430 ps in hand take easily, so one
round was enough and no SLVT spare or other cluster was needed. The
tile's worst paths (+11.3 ps setup, +8.7 ps hold) lie elsewhere and did
not move.

Each micron of new wire costs about 0.85 ps at the slow corner (0.17 fF/um
at about 5 ps/fF for an x1 gate, specification, section 13.3). The worst
touched path, from ``slot_q[15]``, carries the longest wire.

6 Testbenches
=============

The patched model drops a near sample as an empty one. Both benches gain a
``near`` test: directed bins (a near sample over and before a far one,
depths 255 and 256 in both orders, 255, 256, 257, 0x01FF and each upper bit
alone, near-only bins under slopes 0, 1 and 255, a near sample that opens
and closes its bin, and a near sample with ``last`` over a measured pixel),
then random bins in which about a tenth of the samples are near. At the
top, whose bench is held to twelve runs, the ``edges`` run now runs the
edges, empty and near tests. Existing runs that relied on depths below 256
keep what they tested with measured depths of 256 and 257: the random bins'
edge depths, the plane bins' clamp, the edge probes, the closing slot of an
empty bin and the idle slots, which an all-zero depth would now make near.

On release 1.3's RTL both ``near`` runs fail (``make metal-sim-frozen``), as
they must:

.. code-block:: text

   occ_tile_tb +test=near +seed=9 on release 1.3's RTL
   BENCH FAIL near seed 9, cycle 44: bin 0 pixel (0, 0): got 0 expected 100
   occ_tb +test=near +seed=14 on release 1.3's RTL
   BENCH FAIL near seed 14, 251.570 ns: bin 0 (lane 2) pixel (3, 3): got 0 expected 255

On the patched RTL all 21 runs pass (9 in the tile, 12 at the top). The
tile's ``near`` run sent 631 near samples (13 of them closing a bin), 4,786
measured ones, 56 of depth 255 and 24 of depth 256, and the ``near`` test
fails where any of these counts is zero (seen once, on a copy of the
stimulus without depth 255). Sign-off's coverage counts lines and branches,
and the near term is a plain assignment with neither, so the bench's counts
stand in for it. A build of the tile by hand with toggle coverage showed
``slot_near`` rising 567 times and falling 566 times on the ``near`` run.
Sign-off's mutants of the patched design did not fall on the new lines; 18
mutants of them made by hand (stuck at 0 and 1, each bit of the constant,
shifted and narrowed ranges, the valid bit left out, either bank's enable)
were each killed by the tile's ``near`` run. At the top one control
mutant survives, the known mutant 104 in tile 9's triangle queue, which no
stimulus at the top's ports can show and the tile's bench kills
(``signoff/pending``).

7 Sign-off
==========

``signoff/occ_tile_metal.toml`` starts its ``[frozen]`` table from release
1.3's final DEF of the tile and keeps ports, pins, pin order, outline,
base layers, placement and clock tree, and every wire and via of M4 to M6
and V3 to V5. Its goals are no cell added, moved, removed or resized and
exactly 18 nets routed again, the 18 nets of section 2. No spare flop is
used, so nothing is excepted. ``signoff/occ_metal.toml`` starts from
release 1.3's top netlist, since the top's DEF stays release 1.3's byte for
byte and the command refuses a start layout equal to the final one. It
keeps ports, netlist and clock tree, and the top's layout rests on the own
check ``metal_top``, which compares the top's DEF, netlist and parasitics
with release 1.3's and fails on a copy with one cell moved.

Both levels passed whole (``--record``) in the release run, and again with
``--release``. The tile's frozen check found no change of ports, pins, pin
order, outline, base layers, placement or clock tree, and none on M4 to M6
or V3 to V5; its figures were 0 cells added, moved, removed or resized and
18 nets routed again, the 18 of the map. The equivalence checker proves the
tile's final netlist equal to release 1.4's patched RTL and the top's to
its RTL with the tiles as boxes, and sign-off's ``equiv`` and ``rtl``
checks pass at both levels. Every own check passed on the build of release
1.4: scan shift through 4 tile and 19 top chains, the reset checks, the
targets, the IR split, the splat loop (+47.5 ps), the reset arcs, the
floorplan check, the spares check with the map, the top's layout against
release 1.3 and the mask comparison, each self-test failing on its spoiled
input.

The flat check now names the register that the top's port budgets count
from, the register nearest the mean clock arrival that the sign-off
command's timing takes as the port's reference. Its late edge moves the
flat setup figure one for one (run 21, section 3).

========================= ================================================ ============
Flat timing               Reference register, clock early and late         Worst slack
========================= ================================================ ============
Release 1.2, setup, slow  tile 8, ``u_splat.footprint_q[3]``,              +4.7 ps
                          290.637 and 336.279 ps (run 21, section 3)
Release 1.3, setup, slow  tile 13, ``tri_data_q[66]``, 290.631 and            +4.7 ps
                          336.292 ps
Release 1.4, setup, slow  tile 10, ``u_tri_queue.g_entry[1].low_q[3]``,    +3.0 ps
                          288.912 and 338.008 ps
Release 1.3, hold, fast   tile 12, ``u_splat.g_bank[0].u_bank``                +4.1 ps
                          ``.g_pixel[17].depth_q[5]``, 197.609 and
                          228.794 ps
Release 1.4, hold, fast   tile 12, ``u_splat.g_bank[1].u_bank``            +4.0 ps
                          ``.g_pixel[36].depth_q[6]``, 197.493 and
                          228.908 ps
========================= ================================================ ============

The register nearest the mean moved to one whose late edge is 1.716 ps
later than release 1.3's, and the flat setup figure fell by as much, from
+4.72 to +2.99 ps. At the fast corner the reference's early edge is
0.116 ps earlier, and flat hold moved from +4.1 to +4.0 ps. Release 1.3's
registers were read by the same check in the second clone's ``make
signoff-1.3`` (section 9). This is the mechanism that run 21 traced for release
1.2, whose new tile wires also ran beside the tile's clock nets. It was not
traced path by path again here.

8 Before and after
==================

The figures below are sign-off's (``runs/signoff.csv``) for each level,
release 1.3 from run 21 and release 1.4 from this run, with the touched
paths from section 5 and the flat check's figures.

=============================== ==================== ====================
Tile                            Release 1.3          Release 1.4
=============================== ==================== ====================
Placed cells                    15,845               15,845
Cell area                       3,065.8 um2          3,065.8 um2
Leakage (TT)                    32.34 uW             32.34 uW
Power, sustained workload       4.8497 mW            4.8523 mW
Setup slack, SS                 +11.3 ps             +11.3 ps
Hold slack, FF                  +8.70 ps             +8.68 ps
Touched paths, setup / hold     +429.6 / +35.0 ps    +347.5 / +36.9 ps
Static drop                     0.505%               0.505%
Wire length                     88,275 um            88,399 um
=============================== ==================== ====================

=============================== ==================== ====================
Top                             Release 1.3          Release 1.4
=============================== ==================== ====================
Placed cells                    24,608               24,608
Cell area                       3,920.5 um2          3,920.5 um2
Leakage of the top's cells (TT) 28.74 uW             28.74 uW
Power, sustained workload       92.036 mW            92.033 mW
Setup slack, SS                 +1.1 ps              +1.1 ps
Hold slack, FF                  +5.4 ps              +5.4 ps
Flat timing, setup / hold       +4.7 / +4.1 ps       +3.0 / +4.0 ps
Static drop (with the tile's)   1.79% (2.29%)        1.79% (2.29%)
=============================== ==================== ====================

The tile's power rose by 2.6 uW, from the new gates and wires and from the
workload itself, whose idle slots now carry a depth of 256 or 257 in place
of zeros. The top's power counts each tile at the configured 4.85 mW, so it
moves only with its own cells' activity under that workload. The top's
cells, netlist and parasitics are release 1.3's byte for byte, so its cell
area and leakage are unchanged by construction.

9 Release run
=============

The release run took a clean clone of ``ba19f1b`` with an empty build
folder and an empty home. Its sign-off runs took turns under a lock with
those of a second clean clone of the same commit that ran ``make
signoff-1.3``, so that no two top-level runs shared the memory.

=========================================== ================ ==============================
Step                                        Time (UTC)       Outcome
=========================================== ================ ==============================
``make signoff``: releases 1.1 to 1.3       20:29 to 21:18   the changed tile and the top
rebuilt, the metal-only change made, both                    SIGNOFF PASS with
levels signed off with ``--record``, then                    ``--record``; every own check
``metal-checks``                                             and self-test passes
``make check-floorplan``                    21:18            pass
``signoff run --release``, tile             21:18 to 21:28   SIGNOFF PASS, record 16 of 16
``signoff run --release``, top              21:28 to 22:51   SIGNOFF PASS, record 22 of 22
``make handoff``                            22:51            stopped: the hand-off did not
                                                             know the mask lists and the
                                                             spare map
The same, after ``108529f``                 23:00            24 files in the tile and 25 at
                                                             the top, each level with its
                                                             manifest and checksums
=========================================== ================ ==============================

The lines below are from the release run, the verdicts of the four whole
runs and the tile's frozen figures.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 48 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS occ_tile_metal: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS occ_tile_metal: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
   cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 18

``lock`` reads N/A because the clone has no lock folder beside it;
``signoff lock`` passes in the checkout. The DEF of the changed tile in the
release clone equals the one of the working build byte for byte. The fix
``108529f`` adds the mask lists and the spare map to the hand-off's known
parts; the clone took it and ran ``make handoff`` again on the same build.
The manifests name ``108529f`` with ``runs/signoff.csv`` modified (the
recorded rows). The top's release run took 83 minutes with ``-j 4``,
against 31 for its whole run in ``make signoff``.

The second clean clone of ``ba19f1b`` ran ``make signoff-1.3`` from 20:55
to 23:16: it rebuilt releases 1.1 and 1.2 and the spares, and both levels
of release 1.3 passed sign-off whole with ``--record`` (SIGNOFF PASS, 27
and 29 checks), with ``runs/signoff.csv`` unchanged, so release 1.3's
recorded figures came out again. Its flat timing, own checks, floorplan
and spares checks and the equivalence of both levels passed. Its first
start at 20:29 was stopped by hand after its tile's sign-off, so that its
top would not take turns ahead of the release run; it was started again
from nothing at 20:55, with its top held until the release run's top had
finished.

A run of ``.ci/run`` on a clean clone of ``793c385`` with an empty home
passed in 2,132 s (36 minutes), beside release 1.3's top sign-off in the
second clone. It runs release 1.4's design checks, benches in the
simulator and their failure on release 1.3's RTL, and the metal-only
change with its equivalence, spares, top and mask checks.

10 Not run and open
===================

The open rows of ``signoff/pending`` are release 1.3's, unchanged: the
spine cut (80.2% routed, the top's layout is release 1.3's), the tile's
clock skew (21.9 ps, the tree is release 1.3's) and the top's mutant 104,
which survives the top's bench in this release's draw too (19 of 20
control mutants caught, 30 of 30 of all) and which the tile's bench kills.

* Sign-off's coverage counts lines and branches only, and the near term is
  a plain assignment, so the bench's own counts stand in for its coverage
  (section 6). The toggle count was read once, by hand, outside the flow.
* No spare flop is used, so the scan chains and the clock tree are
  release 1.3's and nothing of them was changed or timed again.
* The top's own layout was not rebuilt: its DEF, netlist and parasitics
  are release 1.3's files, compared byte for byte.
* The touched paths' figures come from the flow's extraction, one corner a
  session; sign-off's timing of the whole tile reads the same worst slacks
  as release 1.3.
* No cut point had to leave M1 to M3: every start net of the map was
  routed on M1 to M3 alone in release 1.3, so no further mask was needed
  and no attempt was spent.
