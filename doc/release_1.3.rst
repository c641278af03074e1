=====================================
Twister-OCC release 1.3
=====================================

1 Release
=========

Release 1.3 is the depth occluder ``occ`` of release 1.2 with a planned set
of spare cells in both levels, the base for later changes of function in
the metal layers alone. It is commit ``da6d407``, and its figures come from
run 21 (``runs/21_release_1_3.rst``). Make rebuilds release 1.1's databases
from the frozen RTL, testbench and scripts, applies release 1.2's patches
and ECO, and then adds the spares to each level's routed database. Both
levels with spares pass the sign-off command (SIGNOFF PASS), also under the
release bars, with the same locked limits as release 1.2, and every check of
the project's own passes on the build with spares.

Release 1.2 (commit ``7496e57``, run 20), release 1.1 (commit ``ad91036``,
run 18) and release 1.0 (commit ``7cf338f``, run 16) stay buildable from
their commits. At this release's commit, ``make signoff-1.2`` and ``make
signoff-1.1`` build and sign off those releases alone; run 21 ran ``make
signoff-1.2`` on a clean clone, which gave release 1.2's recorded figures
again.

2 Changes from release 1.2
==========================

Each tile holds 12 clusters of 16 spare cells and two tie cells, 216 cells
in all, and the top 36 clusters of nine spares and a tie, 360 cells, in the
spine and the center column (specification, section 13). The spares are
NAND2, NOR2, AOI21, OAI21, AO22 and XOR2 gates, inverters, a buffer in the
tile and RVT scan flops, mostly RVT, with an SLVT inverter, NAND2 and NOR2
in each tile cluster and an SLVT NAND2 in each top cluster. Every register
lies within 25 um of a cluster's point. Every spare input is tied low to a
tie cell of its cluster, no spare output is connected, and the spare flops'
clock pins are tied, so they load no clock tree and are on no scan chain.

The function, the registers, the scan chains, the pins and the timing at the
boundary are those of release 1.2. No start cell moved, was removed or was
resized, and every start net keeps its wires: the tie nets were routed on M2
and M3 while the start wires were held, and the layers from M4 up are
unchanged at both levels. The cost is area and leakage (section 4). The
hand-off lists every spare with its cell, place, cluster and tie net.

The release also traces the difference in the flat check between runs 18
and 20 (+3.1 ps against +4.7 ps of setup on the same top layout). Nothing on
the worst path moved. The sample port's budget counts from the register
nearest the mean clock arrival of the whole block, and release 1.2's wires
in the tile, beside unchanged clock wires, made the tiles' clocks about
0.15 ps later, which moved that choice to a register whose late edge is
1.585 ps earlier (run 21, section 3).

3 Contents
==========

``make handoff`` gathers the views and reports of the build with spares
under ``build/handoff/occ`` and ``build/handoff/occ_tile``, as for release
1.2: GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each
mode, the list of spares (``occ_spares.csv``, ``occ_tile_spares.csv``),
extracts of each level's sign-off reports, the top's flat timing and a
manifest of every file with its run, commit and SHA-256 checksum. Each
manifest names the sign-off run of the level with spares (``occ_spares``,
``occ_tile_spares``). ``make handoff-1.2`` and ``make handoff-1.1`` gather
the earlier releases' under ``build/handoff/1.2`` and ``build/handoff/1.1``.

4 Targets and results
=====================

The table below sets the specification's targets against run 21, with
release 1.2's figures (run 20) in parentheses where they differ.

=============================== =================== =============================== ===============================
Target                          Limit               Tile, 1.3 (1.2)                 Top, 1.3 (1.2)
=============================== =================== =============================== ===============================
Sign-off verdict                SIGNOFF PASS        PASS                            PASS
Setup slack, SS 0.63 V 100 C    >= 0                +11.3 ps                        +1.1 ps
Hold slack, FF                  >= 0                +8.7 ps                         +5.4 ps
Flat timing, setup / hold       >= 0                                                +4.7 / +4.1 ps (+4.7 / +3.9 ps)
SLVT share                      <= 28%              7.7% (7.5%)                     5.1%
Utilization                     68% a tile          67.4% routed (66.8%)            78.4% with tiles (78.4%)
Router violations, DRC, LVS     none                0, pass, pass                   0, pass, pass
Placed cells                    about 275,000       15,845 a tile (15,629)          24,608 (24,248); 278,128 in all
Cell area                                           3,065.8 um2 (3,040.4 um2)       3,920.5 um2 (3,879.1 um2)
Leakage, TT                                         32.3 uW (32.0 uW)               28.7 uW (28.6 uW), top's own
Static IR drop                  1.0% / 2.0% (3%)    0.51%                           1.79%, 2.29% added
Power, sustained workload, TT   estimate            4.850 mW (4.849 mW)             92.04 mW
=============================== =================== =============================== ===============================

The spares add 25.4 um2 of cells to a tile (0.8%) and 41.5 um2 to the top
(1.1%), and 0.3 uW of leakage to a tile and 0.2 uW to the top's own logic
at the typical corner, about 5 uW for the whole macro. Power at the
workload moves by under 0.001 mW at either level, since the spares do not
switch. Sign-off's setup, hold and drop figures are release 1.2's to the
reported digit. Power is an estimate, read at the typical corner from one
bench run without cell delays, and the top counts each tile at 4.85 mW.

5 Sign-off of the spares
========================

Each level has its own sign-off configuration
(``signoff/occ_tile_spares.toml``, ``signoff/occ_spares.toml``), which
includes the same locked limits as release 1.2 and a ``[frozen]`` table
whose start is release 1.2's rebuilt DEF of that level. Both keep the
ports, pins, pin order, outline, placement and clock tree, and every wire
and via from M4 (V3) up. The spare flops are listed under ``except``, since
the command counts every added flop as a change of the clock tree although
their clock pins are tied. The goals hold exactly the planned count of
added cells (216 and 360), no start cell moved, removed or resized, and a
count of rerouted nets equal to the new tie nets (24 and 36), since the
command counts each new net as rerouted. The spares check compares every
start net's wires with release 1.2's DEF and finds none changed. The
equivalence checker proves both final netlists equal to release 1.2's
patched RTL.

6 Open items
============

The items below stay open, each with its figure and cause in
``signoff/pending``. None of them is a check of the sign-off command, and
the spares changed none of them.

* The busiest cut of the spine takes 81.4% of its M4 and M6 tracks at
  placement (80.2% routed), against the plan's half. The top routes with no
  overflow and no router violation.
* The tile's clock arrivals spread 21.9 ps against the 20 ps bound of its
  tree. Setup and hold are met at both levels and flat.
* Mutant 104 of the top's draw survives the top's testbench, because no
  stimulus at the top's ports can reach the state that shows it. The tile's
  testbench kills it.

7 Not run
=========

No change was made with the spares: their use is planned (specification,
section 13) but not tried. The hand-off views were checked by their
checksums and by the sign-off runs that read them, not by a chip-level
integration. Sign-off's DRC samples the layout's windows. The Murphi models
were not run again, since the bin protocol did not change.
