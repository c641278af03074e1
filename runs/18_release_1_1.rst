==============================================
Run 18: release 1.1, signed off at both levels
==============================================

1 Purpose
=========

The run is the release of Twister-OCC 1.1, which recovers the hold buffers
of release 1.0 at their causes (run 17). Both levels were built from a
clean clone of commit ``ad91036`` (RTL ``eac048c``, unchanged since run 14;
testbench unchanged) with an empty build folder by ``make signoff``: the
flow to GDS with 8 threads, the whole sign-off of the tile and then of the
top, each with ``--record``, the flat timing check at both corners and the
own checks. ``make check-floorplan`` followed, then ``signoff run
--release`` on each level, ``make handoff`` and the layout pictures.

2 Changes since run 16
======================

=================================================== ==========================================
Change                                              Commit
=================================================== ==========================================
Hold buffers counted by class in every stage's      ``d7fed21``
reports
Scan chains refilled in clock tree order after the  ``a94a7a3``
tree
Hold repair pads only ends that miss its margin     ``523490e``, ``4058674``
Nets between each port and its port buffer kept     ``bb641de``
from repair
Tile links count on 11 ps from the top for hold     ``f0ed70f``, ``222adf6``, ``0ea5e15``
(inputs) and 0 ps (outputs), in both modes
Repair round trims hold buffers on late paths,      ``eb80afc``, ``aeab0f8``, ``ad91036``
shared ones in any case, pads remaining ends at
their pins, and pads again on the routed wires
Hold repair on the global routes keeps the setup    ``a493da6``
margin
Tile clock pin's net on wide metal                  ``6415cb7``
Hold margin 10 ps in the tile, 5 ps at the top      ``ceb8c94``
Reset arcs check and the flat check's link budget   ``9f3974f``, ``f5d6fb2``, ``4c317ce``
=================================================== ==========================================

3 Hold buffers
==============

The counts below are the flow's class report of the routed layout
(``final_hold_buffers.txt``), run 16 rebuilt from ``a76c922`` and run 18.

==================== ============ ============ ============ ============
Class                Tile, 16     Tile, 18     Top, 16      Top, 18
==================== ============ ============ ============ ============
Scan link            968          5            846          0
Input port           314          167          1,433        1,583
Tile output          0            0            94           0
Register             139          58           307          8
Output port          59           0            1            0
All                  1,480        230          2,681        1,591
==================== ============ ============ ============ ============

In all, 16 x 230 + 1,591 = 5,271 hold buffers, against 26,361 in run 16
(target at most 13,000). The scan-link class fell below a tenth of run 16
at both levels. The top's input port class is the sample, triangle and
mask ports, whose minimum delay stays 0, and it rose by 150: the repair
round now pads the skid's entries at their pins, where it had padded nets
that the head and tail entries share.

4 Sign-off
==========

Both levels end in SIGNOFF PASS. The figures are sign-off's unless the row
names another source.

=================================== ============== ============== ============== ==============
Figure                              Tile, run 16   Tile, run 18   Top, run 16    Top, run 18
=================================== ============== ============== ============== ==============
Setup slack, SS                     +24.6 ps       +23.2 ps       +3.4 ps        +1.1 ps
Hold slack, FF                      +10.2 ps       +8.8 ps        +1.9 ps        +5.4 ps
Placed cells (targets check)        16,835         15,541         25,477         24,248
Cell area                           3,131.5 um2    3,032.4 um2    3,978.9 um2    3,879.1 um2
Utilization                         68.8%          66.7%          78.5%          78.4%
Wire length                         82,488 um      87,557 um      483,105 um     485,311 um
Power, sustained workload, TT       4.845 mW       4.836 mW       91.94 mW       91.87 mW
Static drop, worst rail             0.53%          0.50%          1.87%          1.79%
=================================== ============== ============== ============== ==============

Placed cells fell by 1,294 a tile and 1,229 at the top, 21,933 in all
(294,837 to 272,904). The top's cell area is its own cells, without the
tiles. Utilization is the targets check's in the tile and the placer's at
the top, with the tiles counted. Power fell at both levels; the top counts each tile at 4.84 mW from
its configuration, against 4.86 mW in run 16. The tile's wire grew by 6%,
since the chains now follow the clock tree's leaves and not a serpentine
by location.

The top gave 2.3 ps of setup margin away, and the tile 1.4 ps of each. At
the top the sample port's skid binds both ways: its window is narrowed by
the derates on the clock path that it does not share with the port
budget's reference register at the east edge (run 17), and the 3.5 ps of
hold gained there came from setup. The tile's hold repair now pads only
ends under its 10 ps margin.

5 Flat timing and own checks
============================

The flat check passes at both corners.

=================================== ================== ==================
Figure                              Run 16             Run 18
=================================== ================== ==================
Setup, slow, worst                  +0.3 ps            +3.1 ps
Hold, fast, worst                   +3.7 ps            +4.2 ps
Into tiles, setup / hold            +117.9 / +40.4 ps  +127.2 / +40.4 ps
Out of tiles, setup / hold          +115.3 / +42.3 ps  +139.2 / +30.0 ps
Top's part of a tile input link     not measured       31.1 ps at least, budget 11 ps
Top's allowance on a tile output    not measured       6.6 ps at least, budget 0 ps
Boundary skew, slow / fast          +2.2 / +2.5 ps     -3.8 / -0.9 ps
=================================== ================== ==================

The tiles now count on 11 ps of the top's part of each input link, and the
flat check finds that part to be 31.1 ps at least (``rst_n`` of tile 11),
so 20.1 ps of it stay unused at the worst link. The worst input endpoint
still reads +40.4 ps flat, as in run 16, at tile 11's ``rst_n_q``. Out of
the tiles the worst endpoint fell from +42.3 to +30.0 ps, with the outputs'
budget still 0 ps.

The own checks pass: the scan shift simulation through all 4 tile chains
and 19 top chains, the four-state reset check at both levels on RTL and
netlist, the targets check (tile clock insertion 86.8 to 108.7 ps against
120 ps, SLVT 7.5% and 5.1%, utilization 66.7%), the IR split (1.79% at the
top and 0.50% in a tile, 2.28% added), the splat loop check (worst +47.6 ps)
and the reset arcs check at both corners. The targets check lists the
tile's clock skew, 21.9 ps against the tree's bound of 20 ps (run 16:
26.9 ps). The floorplan check passes, with the busiest spine cut at 1,065
nets on 1,309 tracks (81.4%) listed.

The reset arcs check reads these times from each reset pin to the
handshake output that it forces low, against one ``clk`` period (741 ps).

================== ============== ============ ============
Output             Reset pin      Slow         Fast
================== ============== ============ ============
``smp_ready``      ``rst_n``      503.3 ps     283.7 ps
``tri_ready``      ``rst_n``      494.2 ps     247.7 ps
``msk_valid``      ``rst_n``      426.3 ps     231.2 ps
``ring_out_valid`` ``ring_rst_n`` 547.0 ps     271.9 ps
================== ============== ============ ============

6 Release runs
==============

After ``make signoff`` (exit 0) and the floorplan check, ``signoff run
--release`` passed at both levels on the same build. Its record check found
every main figure within its tolerance of the rows that ``make signoff``
had just written to ``runs/signoff.csv``. The lines below are from the
top's release run, with the verdicts of all four whole runs.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 52 s
   PASS  crossings    8 of 8 items passed, 62 s
   PASS  slack        39 of 39 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  gatesim      24 of 24 items passed, 826 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  drc          3 of 3 items passed, 1186 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS occ_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS occ_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` reads N/A because the clone has no lock folder beside it; ``signoff
lock`` passes in the checkout. ``make handoff`` then gathered 23 files for
the top and 21 for the tile, with their manifests. The manifests name commit
``ad91036`` with ``runs/signoff.csv`` modified, since the recorded rows were
committed after the run. The layout pictures in ``doc/images`` are from this
build. The self-tests of the own checks and of the flat check, the flow
gate and the equivalence checks with their self-tests were run on a
development build of the same commit, whose layout matched this one (the
same hold buffer counts and flow slack at every stage), and passed.

The top's pins moved along their edges against run 16, on the same edges
and layer pairs, since the pin placer places them from the synthesized
netlist, which the tile's new timing views changed. No check or file
freezes their positions.

7 Not run
=========

The hand-off views were checked by their checksums and by the runs that read
them, not by a chip-level integration. Sign-off's DRC samples the windows of
each layout. The Murphi models were not run again, since the RTL did not
change.
