=======================================================
Run 21: release 1.3, spare cells on release 1.2
=======================================================

1 Purpose
=========

Release 1.3 adds a planned set of spare gates and flops to both levels of
release 1.2, so that a later change of function can be made in the metal
layers alone (specification, section 13). It is made as an ECO on release
1.2's routed layouts: make rebuilds release 1.1 from the frozen scripts,
applies release 1.2's patches and ECO, and then runs the spare stage
(``flow/spares/spares.tcl``) on each level's final database. The RTL, the
testbench and the frozen scripts are unchanged. This record covers the
spare stage's rounds, the sign-off of both levels, the before-and-after
figures, the trace of the flat timing difference that release 1.2's review
asked for, and the release run.

2 Spare stage
=============

Each level's plan (``flow/tile/spares.tcl``, ``flow/top/spares.tcl``)
gives the cluster's cells, the tie groups and the points. The stage takes
out the fill, creates each cluster's cells and ties on its point, ties every
input, legalizes the spares with every start cell locked, routes the tie
nets, fills again and writes the final database, DEF and views.

The router moves any routed wire that stands in its way, so the tie nets
are routed with every start wire held: each start net's wire is taken off
the net and kept aside, its shapes stand in as special wires, the tie nets
are routed on M2 and M3, and each start net takes its own wire back. The
stage stops if a start net's wire is not the one it had. The rounds below
led to the stage as it stands (tile unless named).

=============================================== =========== ==============
Round                                           Violations  Farthest spare
                                                left        from its point
=============================================== =========== ==============
All spares legalized, ties routed               42          5.2 um
Spares under a violation legalized again with   0 after 2   25.2 um
their place blocked, wires held                 rounds
The same with the start wires restored while    0 after 7   10.3 um
the spares move                                 rounds
Flops placed first on a stretch of their row    0 after 1   7.5 um (flops),
that no M2 wire crosses                         round       2.4 um (gates)
Top, the same, shut-in pins moved the same way  0 after 4   26.3 um (flops),
                                                rounds      12.7 um (gates)
=============================================== =========== ==============

The first round's 42 violations were shorts and end-of-line spacing on M2
between held wires and the spare flops, whose scan pins and inner nets lie
on M2 across most of the cell (``SDFHx1``: SE, D and SI pins and four
obstructions on M2). The other spares draw only on M1. Legalized while the
wires were held as special nets, the blocked spares went up to 25 um away;
legalized with the start wires restored, they stayed within 10.3 um, and
seven rounds cleared the tile. The stage now places each flop on the
nearest stretch of its row that no start M2 wire crosses, and the tile
routes clean in one round in about 4 s.

At the top eight gate pins were shut in by held wires, which stops the
router before it routes, with an error that names each pin without access
(Twister-OCC tools, section 6). The stage reads the router's log, moves
those spares to the nearest stretch without M2, and routes again; a spot
that held wires close entirely is left to the detailed router by routing
globally with congestion allowed. Four rounds cleared the top. Cluster
``spine_n05``, in the spine's busiest column (x = 171 um, where the spine
cut stands at 80%), has its flop 26.3 um and one gate 12.7 um from its
point. Every other top gate and tie lies within 9.5 um of its point, and
every other top flop within 7.3 um.

Both levels keep every start net's routing: in the final DEF each start net
(16,222 in the tile, 27,028 at the top) reads statement for statement as in
release 1.2's DEF, and only the 24 and 36 tie nets are new (spares check,
``start_wires``).

3 Flat timing from release 1.1 to release 1.2
=============================================

Release 1.2's review asked why the flat check read +3.1 ps of setup in run
18 and +4.7 ps in run 20 on the same top layout. Both releases were timed
again with the flat check and full path reports, and reproduce the logged
figures (setup +3.138 and +4.723 ps, hold +4.248 and +3.863 ps).

The worst path is ``smp_data[247]`` to ``u_dispatch.u_skid.head_q[247]`` in
both, and the next nine ends, all skid entries, gained exactly 1.585 ps.
Nothing on the path moved: the data path from the port (177.945 ps), the
capture clock, the uncertainty, the common-path credit (0 ps) and the setup
time are equal to a thousandth of a picosecond. What moved is the launch
time. The sample port's input delay counts from the clock arrival of the
register nearest the mean clock arrival of all clk registers, which the
sign-off command's timing takes as the port's reference, and in the flat
view 94% of those registers lie in the tiles.

=================================== ==================== ====================
Figure (ps)                         Release 1.1          Release 1.2
=================================== ==================== ====================
Register that stands for the mean   tile 10,             tile 8,
                                    ``u_tri_queue``      ``u_splat``
                                    ``low_q[84]``        ``footprint_q[3]``
Its clock, early and late           288.777, 337.864     290.637, 336.279
Launch: late arrival + 480          817.864              816.279
Data arrival at the skid entry      995.809              994.224
Mean arrival, every clk register    313.320              313.459
Mean arrival, the tiles' registers  313.098              313.246
Mean arrival, the top's registers   316.740              316.740
=================================== ==================== ====================

Release 1.2's new and rerouted wires in the tile run beside its clock
wires, which are unchanged, and add about 1.5 fF of coupling capacitance to
51 of the tile's 153 clock nets (0.11 fF on the clock pin's net). The tiles'
clocks arrive about 0.15 ps later and the mean 0.139 ps later, and the
choice of the register nearest the mean moved to another register whose
midpoint is the same but whose late edge is 1.585 ps earlier. About 1,900
registers lie within 0.2 ps of the mean with late edges from 334.7 to 338.8
ps, so this choice alone can move these slacks by up to about 4 ps. Had the
first register stayed, release 1.2 would have read +3.07 ps. Hold moved the
same way, from +4.248 to +3.863 ps (``tail_q[192]``), with the reference
register's early edge 0.386 ps earlier.

The top's netlist and parasitics, the tile's clock cells and clock wires
were ruled out: they are equal in both releases. The difference is a
property of how the port budget is anchored, not of either layout, and the
sign-off command, which times each level with its own views, reads the same
top slack (+1.1 ps) in both. Release 1.1's DEFs of both levels were read
from sign-off's copies, since the rebuilt ones carry the pins' FIXED status
of run 19 and the flat check refuses a DEF that sign-off did not time.

4 Sign-off
==========

Each level's configuration (``signoff/occ_tile_spares.toml``,
``signoff/occ_spares.toml``) includes the locked limits and a ``[frozen]``
table whose start is release 1.2's rebuilt DEF of that level, with the
goals of the release note (Twister-OCC release 1.3, section 5). The first
whole runs in the working build, before the release run, found three
things:

* ``equiv``, ``size`` and ``gatesim`` stopped on a missing ``files.synth``:
  the spare build did not yet copy release 1.2's synthesized netlist into
  its folder (now part of ``spares-flow``).
* ``frozen``, item ``clock_tree``, failed on 24 changes, the tile's spare
  flops counted as added sinks although their clock pins are tied. They are
  listed under ``except``, with the reason in the table.
* ``goals``, item ``nets_rerouted``, read 24 against a goal of 0: the
  command counts each new tie net as a rerouted net. The goal now holds the
  count of tie nets exactly (24 and 36), and the spares check compares
  every start net's DEF routing with the start (0 of 16,222 and 0 of 27,028
  changed).

The frozen tables and goals of the release run read as follows (tile, then
top):

.. code-block:: text

   PASS  frozen   ports, pins, pin_order, outline, placement, clock_tree    0 changes each
   PASS  frozen   layer/M4 M5 M6 V3 V4 V5                                    0 changes each
   PASS  frozen   listed    0 frozen.except names that match no change
   PASS  goals    cells_added 216 (at least 216, at most 216); cells_moved, cells_removed, cells_resized 0
   PASS  goals    nets_rerouted 24 (at least 24, at most 24)
   PASS  frozen   layer/M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8                  0 changes each
   PASS  goals    cells_added 360 (at least 360, at most 360); cells_moved, cells_removed, cells_resized 0
   PASS  goals    nets_rerouted 36 (at least 36, at most 36)
   PASS  equiv    registers  4849 of 4849 registers' next states proved equal to the synthesised netlist
   PASS  equiv    registers  5767 of 5767 registers' next states proved equal to the synthesised netlist
   PASS  slack    setup/func/SS  0.011251 ns, u_ztest.scene_q[0]$_DFF_P_/QN to u_ztest.diff_q[14]$_DFF_P_/D
   PASS  slack    setup/func/SS  0.001083 ns, smp_data[247] to u_dispatch.u_skid.head_q[247]$_DFFE_PP_/D
   PASS  mutants  control  95 % (at least 70), 19 of 20 caught   (top; the tile 20 of 20)
   SIGNOFF PASS occ_tile_spares: 28 passed
   SIGNOFF PASS occ_spares: 29 passed

5 Before and after
==================

Release 1.2's figures are those of run 20, release 1.3's those of the
release run below. Leakage and power are sign-off's, at the typical corner
at the sustained workload; the top's leakage is its own logic's, with each
tile counted at its fixed power.

=============================== ================ ================ ================ ================
Figure                          Tile, 1.2        Tile, 1.3        Top, 1.2         Top, 1.3
=============================== ================ ================ ================ ================
Placed cells                    15,629           15,845           24,248           24,608
Cell area                       3,040.4 um2      3,065.8 um2      3,879.1 um2      3,920.5 um2
Utilization                     66.8%            67.4%            78.4%            78.4%
SLVT share                      7.5%             7.7%             5.1%             5.1%
Leakage, TT                     32.0 uW          32.3 uW          28.6 uW          28.7 uW
Power at the workload, TT       4.849 mW         4.850 mW         92.035 mW        92.036 mW
Setup, SS                       +11.3 ps         +11.3 ps         +1.1 ps          +1.1 ps
Hold, FF                        +8.7 ps          +8.7 ps          +5.4 ps          +5.4 ps
Flat setup / hold                                                 +4.7 / +3.9 ps   +4.7 / +4.1 ps
Static IR drop                  0.51%            0.51%            1.79%            1.79%
Wire length                     88,093 um        88,275 um        485,311 um       485,574 um
=============================== ================ ================ ================ ================

The flat hold figure moved from +3.9 to +4.1 ps. Its path was not traced
again; the mechanism of section 3, the register that stands for the mean
arrival, can move such a figure by a few picoseconds when the tiles' clock
wires gain coupling, as beside the new tie wires.

6 Release run
=============

The release run took a clean clone of ``fb674e5`` with an empty build
folder (``build`` a link to an empty folder, an empty home). Its steps, with
what stopped and what followed, were these:

=========================================== ================ ==============================
Step                                        Time (UTC)       Outcome
=========================================== ================ ==============================
``make signoff``: releases 1.1 and 1.2      14:08 to 14:22   the tile with spares SIGNOFF
rebuilt, spares added, tile signed off                       PASS; the top's run was
                                                             stopped by hand by mistake,
                                                             with a trial run of the same
                                                             command in the working tree
Top with spares, ``--record``               14:22 to 14:49   SIGNOFF FAIL, ``rtl`` only:
                                                             the reader was killed for
                                                             memory while CI ran beside it
The same again                              14:55 to 15:20   SIGNOFF PASS
``spares-checks``                           15:20            flat timing stopped: it read
                                                             the frozen table's start DEF
                                                             for the tile's sign-off hash
The same, after ``05c3660``                 15:24            scan shift stopped on the 24
                                                             spare flops, on no chain
The same, after ``c681f32``                 15:28            targets stopped: no clock
                                                             arrival at the spare flops
The same, after ``2cb7236``                 15:31 to 15:32   every own check passes
``make check-floorplan``                    15:32            pass
``signoff run --release``, tile             15:32 to 15:42   SIGNOFF PASS, record 16 of 16
``signoff run --release``, top              15:42 to 17:01   SIGNOFF PASS, record 22 of 22
``make handoff``                            17:01            24 files at the top and 22
                                                             in the tile, each level with
                                                             its manifest and checksums
=========================================== ================ ==============================

The fixes change only the project's own checks. The flat timing, splat
loop, reset arcs and IR split checks take the sign-off run's hash of this
build's DEF exactly, since a report with a ``[frozen]`` table also names
the start DEF, and for the tile that key sorted first (``05c3660``,
``2cb7236``). The splat loop check had fallen back to the flow's
extraction on it without failing. The scan shift and targets checks leave
the spare flops out of the chains' coverage and of the insertion delay
(``c681f32``, ``2cb7236``), as the floorplan check does. The rebuilt
layouts and the sign-off runs of the clone stand: the clone was brought to
``2cb7236`` before the own checks ran again on the same build. The figures
of this record and of the README come from this build. The hand-off's
manifests name ``2cb7236`` with ``runs/signoff.csv`` modified, since the
rows that the runs recorded were committed after them.

Own checks on the build with spares (``make spares-checks``):

.. code-block:: text

   FLAT TIMING PASS (slow)   worst 4.7 ps;  FLAT TIMING PASS (fast)   worst 4.1 ps
   SCAN SHIFT PASS: 4 chains; SCAN SHIFT PASS: 19 chains (24 and 36 spare flops apart)
   RESET X PASS (tile and top, RTL and netlist)
   PASS  tile_slvt_share        7.7% SLVT, 1213 of 15845 cells, limit 28%
   PASS  tile_clock_insertion   86.8 to 108.7 ps, mean 100.2 ps, at 4849 registers, limit 120 ps
   OPEN  tile_clock_skew        21.9 ps at 4849 registers, limit 20 ps, the clock tree's bound
   PASS  top_slvt_share         5.1% SLVT, 1264 of 24608 cells, limit 28%
   PASS  ir_split_total         2.29% on VSS, top and tile added, limit 3.0%
   PASS  slack            worst 47.5 ps (splat loop, slow corner, the sign-off extraction)
   RESET ARCS PASS (slow)  547.0 ps;  RESET ARCS PASS (fast)
   PASS  utilization            67.4% of the core in cells, fill aside, band 50% to 68%
   OPEN  spine_cut              busiest cut at x 168.0 um: 1050 nets on 1309 M4 and M6 tracks, 80.2%
   PASS  reach          5004 registers, farthest 19.7 um from a cluster's point (limit 25.0)
   PASS  reach          5776 registers, farthest 24.3 um from a cluster's point (limit 25.0)
   PASS  start_wires    16222 start nets, 0 changed or missing ; 16246 nets in the final DEF
   PASS  start_wires    27028 start nets, 0 changed or missing ; 27064 nets in the final DEF
   SPARES CHECK FAIL: 2 items   (spoiled copy: a floating input and cluster r1c1 moved 40 um)
   equivalence checker: equal, tile and top, against release 1.2's patched RTL

The self-tests of the own checks then ran on the same build (``make
flat-timing-selftest own-checks-selftest`` in the build with spares): each
check failed on its spoiled input as it must, the flat check at both
corners, scan shift on two crossed chains, targets on inflated cell area,
the IR split with no reports, the splat loop on a multicycle, a false path
and a larger uncertainty, and the reset arcs on a spoiled bound and spoiled
arcs. The reset check's self-test could not build its spoiled copy there,
since it named the frozen tree's source inside the patched copy's path; it
now takes the design's own source (``4a5fde5``) and fails on the
spoiled copy in both the frozen build and the build with spares.

``make signoff-1.2`` ran on a second clone, brought to ``2cb7236``, from
15:35: it rebuilt releases 1.1 and 1.2 and signed off release 1.2's tile
(SIGNOFF PASS). Its top's run lost the ``rtl`` check's reader to the memory
limit while the release run's top ran beside it (16:14), and ran again
alone from 17:05 to 17:30 with SIGNOFF PASS, followed by release 1.2's own
checks, which passed. The recorded figures of both levels equal run 20's
rows, and the flat check read +4.7 and +3.9 ps as in run 20. ``make
signoff-1.1`` was not run in this release.

A clean clone of ``3a90de1`` ran ``.ci/run`` with an empty home beside the
release run and passed in 2,069 s, with the spare build, the equivalence of
both levels and the spares check in it.

7 Not run
=========

No change was made with the spares, so their use in the metal layers is
planned (specification, section 13) and not tried. The layout picture
around a cluster was not drawn: the picture script renders every layer, and
the clusters were read from the spares check, the router's reports and the
DEF instead. The Murphi models were not run again, since the protocol did
not change.
