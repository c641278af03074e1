=====================================
Twister-OCC release 1.4
=====================================

1 Release
=========

Release 1.4 is the depth occluder ``occ`` of release 1.3 with one changed
rule of the splat, made in the metal layers of release 1.3's routed tile
with spare gates that release 1.3 placed. Make rebuilds release 1.3 from
the frozen RTL, testbench and scripts with release 1.2's patches and ECO
and release 1.3's spares, applies release 1.4's RTL and test patches to a
copy of the frozen tree, and joins the spare map into the tile's routed
database. The top's own layout is release 1.3's and takes the changed tile.

Release 1.4 is commit ``f7bbc9f``, signed off at both levels by run 22
(``runs/22_release_1_4.rst``), built from a clean clone of ``ba19f1b``.
The commits between add the documents, the recorded figures and a fix of
the hand-off's list of known files (``108529f``).
Release 1.3 (commit ``da6d407``, run 21) and the earlier releases stay
buildable from their commits and by ``make signoff-1.3``, ``make
signoff-1.2`` and ``make signoff-1.1``.

2 Changes from release 1.3
==========================

A sample whose depth is below 256 (nearer than 1.000 m, bits 15:8 of the
depth all zero) now writes no pixel, as a sample of depth 0xFFFF
(specification, section 2.2). The stereo pair behind the windscreen can
match raindrops and dirt on the glass, and no scene point lies that near.
The split is exact, so 255 is dropped and 256 is written. The slot still
opens and closes its lane's bin and takes its place in slot order, and the
tile still takes one slot a cycle without a stall. A pixel that only near
samples cover stays empty and takes release 1.2's empty-pixel rule
(specification, section 2.3), which gives 255 under a covering triangle
with a slope above 0 and 0 under slope 0. A near sample no longer hides a
measured depth in its pixel. Nothing changes at the ports, pins or
registers, and the timing views hold the same arcs (integration notes,
section 1.2).

In the RTL the splat unit clears its write enable for a near sample, in the
slot's cycle into the write stage. The testbench's reference model drops
near samples in the same way. Both levels' testbenches gain a ``near``
test with directed cases (a near sample over and before a far one, 255
against 256, near-only bins under slopes 0 and above 0, a near sample with
``last``) and random bins in which about a tenth of the samples are near.
The testbench's idle slots now carry a depth of 256 or 257, because an idle
slot of all zeros would read as a near sample and write nothing whether the
tile took it or not. The ``near`` runs fail on release 1.3's RTL and pass
on release 1.4's.

3 How the change is made
========================

The change uses seven spare gates of the tile's cluster r1c1, the cluster
nearest the slot register and the write stage (specification, section
13.6). Three NAND2 gates and an OAI21, whose A2 input stays on the tie so
that it serves as a NAND2, take the inverted depth bits 8 to 15 in pairs
from the slot register's QN outputs. Two NOR2 gates give "bits 8 to 11
clear" and "bits 12 to 15 clear", and an AOI21 with the inverted valid bit
gives "valid and not near". That signal replaces the slot valid at the A
inputs of the two AND3 gates that drive ``u_splat.write_q[0]`` and
``u_splat.write_q[1]``. The map is the committed table
``flow/metal/map.csv``.

No cell is added, moved, removed or resized, and no fill changes. The map
changes 18 nets of the tile, each routed again on M2 and M3 with every
other wire held. The patched RTL is synthesized with the frozen RTL's
choices, its netlist is compared with release 1.3's register by register,
and the registers that the map's cut pins reach are exactly the two that
changed. The equivalence checker proves both final netlists equal to
release 1.4's patched RTL. The top keeps its netlist, placement, pins,
clock tree and wires, and its DEF, netlist and parasitics equal release
1.3's byte for byte. A tile keeps 185 of its 192 spares free, and the top's
360 spares are all free.

4 Masks
=======

The mask comparison compares each level's GDS with release 1.3's, layer by
layer, and finds changes on M1, M2, M3, V1 and V2 only, in the tile and
inside each of the macro's 16 tiles. These are the masks to make again.
Every other mask is release 1.3's. The comparison fails where a layer
outside these five differs, as its self-test shows with one M4 shape moved.
The hand-off holds the list of each level (``occ_tile_masks.csv``,
``occ_masks.csv``).

5 Sign-off
==========

Each level has its own sign-off configuration, with the same locked limits
as release 1.3 and a frozen table. The tile starts from release 1.3's
routed tile and keeps its ports, pins, pin order, outline, base layers,
placement and clock tree, and every wire and via of M4 to M6 (V3 to V5).
Its goals hold no cell added, moved, removed or resized and exactly 18
nets routed again. The top starts from release 1.3's netlist, because its
DEF is release 1.3's byte for byte and the sign-off command refuses a start
layout equal to the final one. It keeps ports, netlist and clock tree, and
its layout rests on the project's own comparison with release 1.3.

6 Targets and results
=====================

The figures below are those of run 22, set against release 1.3's (run 21).

=============================== ==================== ====================
Figure                          Tile                 Top
=============================== ==================== ====================
Sign-off verdict                PASS                 PASS
Setup slack, SS                 +11.3 ps             +1.1 ps
Hold slack, FF                  +8.7 ps              +5.4 ps
Touched paths, setup / hold     +347.5 / +36.9 ps
                                (+429.6 / +35.0)
Flat timing, setup / hold                            +3.0 / +4.0 ps
                                                     (+4.7 / +4.1)
Placed cells                    15,845               24,608
Cell area                       3,065.8 um2          3,920.5 um2
Power, sustained workload       4.852 mW (4.850)     92.03 mW (92.04)
Static IR drop                  0.51%                1.79% (2.29% added)
Masks made again                M1 to M3, V1, V2     M1 to M3, V1, V2
=============================== ==================== ====================

The flat setup figure counts from the register nearest the mean clock
arrival, and that register moved with the changed tile to one whose late
edge is 1.7 ps later (run 22, section 7). The worst slacks of both levels
are release 1.3's.

7 Open items
============

The open items of release 1.3 (Twister-OCC release 1.3, section 6) are not
touched by the change, since the top's layout and the tile's clock tree are
release 1.3's: the spine cut, the tile's clock skew and the top's mutant
104, each in ``signoff/pending``. Sign-off's coverage counts lines and
branches, and the near term has neither, so the testbench's own counts of
near, 255 and 256 samples stand in for it.
