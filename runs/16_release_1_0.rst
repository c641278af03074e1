==============================================
Run 16: release 1.0, signed off at both levels
==============================================

1 Purpose
=========

The run is the release of Twister-OCC 1.0. Both levels were built from a
clean clone of commit ``7cf338f`` (RTL ``eac048c``, unchanged since run 14)
with an empty build folder by ``make signoff``: the flow to GDS with 8
threads, the whole sign-off of the tile and then of the top, each with
``--record``, the flat timing check at both corners and the own checks.
``make check-floorplan`` followed, then ``signoff run --release`` on each
level, ``make handoff`` and the layout pictures.

2 Changes since run 14
======================

Three changes reached the layout, each found by a run that failed.

=================================== ================================================ =========
Change                              Cause                                            Commit
=================================== ================================================ =========
Tile clock pin driven by            the chip ports' BUFx2 gave the tile's clock      82adf00,
BUFx2_ASAP7_75t_SL                  roots a 205 ps edge, against at most 81 ps from  1c99b13
                                    the top's tree; the new driver still gives every
                                    root a slower edge than the top at both corners
                                    (run 15)
Hold repair keeps the setup margin  the repair round left a sample input path of the c369f01
                                    top 0.6 ps above zero in the flow's reading,
                                    which sign-off read at -0.4 ps on the first
                                    candidate build
Flat check reads sign-off's         the flow's extraction read the top's clock tree  9641720
extraction and sign-off's timer     about 7 ps apart from sign-off's, which moved
settings                            the sample port's budget; the joint switching
                                    term of the layout tool is off, as run 15 found
=================================== ================================================ =========

The first candidate (``fd3050a`` with the tile driver) failed sign-off's
constraint check, because the tile configuration still named the chip
ports' driver for ``clk``. The second candidate (``c369f01``) passed both
levels and missed flat setup by 1.0 ps on ``u_dispatch.u_skid.head_q[276]``
with the flow's extraction, which the third change cured. Three variants of
the tile's clock tree were tried at the tree stage of the first candidate
and all spread wider than the tree as built, so it stayed (row
``tile_clock_skew``).

3 Sign-off
==========

Both levels end in SIGNOFF PASS. The figures below are sign-off's, unless
the row says otherwise, with run 14 for comparison.

=================================== ============== ============== ============== ==============
Figure                              Tile, run 14   Tile, run 16   Top, run 14    Top, run 16
=================================== ============== ============== ============== ==============
Setup slack, SS                     +19.5 ps       +24.6 ps       +5.2 ps        +3.4 ps
Hold slack, FF                      +10.3 ps       +10.2 ps       +2.6 ps        +1.9 ps
Placed cells                        17,073         16,835         25,520         25,477
Synthesized logic cells             14,164         14,164         18,725         18,620
Utilization                         69%            68.8%          78%            78.5%
SLVT share (targets check)          5.9%           6.7%           3.6%           5.7%
Power, typical corner               4.86 mW        4.85 mW        92.0 mW        91.9 mW
Static drop, worst rail             0.42%          0.53% (VDD)    1.78% (VSS)    1.87% (VSS)
Clock latency, SS (mean)            199 ps         169 ps         302 ps         310 ps
=================================== ============== ============== ============== ==============

The tile's latency fell by 30 ps because its clock pin's driver is now
stronger. The top's setup and hold margins both fell, by 1.8 and 0.7 ps:
the repair round now stops hold repair where it would eat into the 5 ps
setup margin, so the sample input paths, which need hold buffers at the
fast corner and lie within 239 ps at the slow one, end with less of both.
The top's power takes the tile from its configuration at 4.86 mW a tile,
0.3% above the tile's own figure.

4 Flat timing and own checks
============================

The flat check passes at both corners. Its figures are below, with run 14's
reading by the check of that time.

=================================== ================== ==================
Figure                              Run 14             Run 16
=================================== ================== ==================
Setup, slow, worst                  -1.9 ps            +0.3 ps
Hold, fast, worst                   +4.3 ps            +3.7 ps
Into tiles, setup / hold            +87.1 / n/a ps     +117.9 / +40.4 ps
Out of tiles, setup / hold          +102.6 / n/a ps    +115.3 / +42.3 ps
Boundary skew, slow / fast          -1.1 / +2.1 ps     +2.2 / +2.5 ps
Closest tile clock root edge        not checked        82.4 against 148.8 ps (slow),
                                                       80.9 against 91.9 ps (fast)
Hold buffers, top / each tile       2,774 / 1,743      2,681 / 1,480
=================================== ================== ==================

The worst flat setup endpoint is ``u_dispatch.u_skid.tail_q[146]``, a
sample input path of the top, which the top alone reads at +3.4 ps or more.
In the flat view the budget of the sample port counts from the mean clock
arrival at the port registers, and the register that stands for that mean
is one inside a tile, so the port's reference moves with the tiles' clock.

The own checks pass: the scan shift simulation through all 4 tile chains
and 19 top chains, the four-state reset check at both levels on RTL and
netlist, the targets check (tile clock insertion 91.8 to 118.7 ps against
120 ps, SLVT 6.7% and 5.7%), the IR split (1.87% at the top and 0.53% in a
tile, 2.37% added, within 3%) and the splat loop check (worst loop path
+54.7 ps at the slow corner, from ``u_splat.g_bank[1].u_bank.g_pixel[17].depth_q[1]``
to that pixel's clock gate enable, with no exception). The targets check
lists the tile's clock skew, 26.9 ps against the tree's bound of 20 ps. The
floorplan check passes, with the busiest spine cut at 1,063 nets on 1,309
tracks (81.2%) listed.

5 Release runs
==============

After ``make signoff`` (exit 0) and the floorplan check, ``signoff run
--release`` passed at both levels on the same build. Its record check found
every main figure within 2% of the rows that ``make signoff`` had just
written to ``runs/signoff.csv``. The lines below are from the top's release
run, with the verdicts of all four whole runs.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 40 s
   PASS  crossings    8 of 8 items passed, 54 s
   PASS  slack        39 of 39 items passed, 185 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  ir           2 of 2 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS occ_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS occ_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` reads N/A because the clone has no lock folder beside it; ``signoff
lock`` passes in the checkout. ``make handoff`` then gathered 23 files for
the top and 21 for the tile, with their manifests. The manifests name commit
``7cf338f`` with ``runs/signoff.csv`` modified, since the recorded rows were
committed after the run. The layout pictures in ``doc/images`` are from this
build.

6 Not run
=========

The hand-off views were checked by their checksums and by the runs that read
them, not by a chip-level integration. Sign-off's DRC samples the windows of
each layout. The Murphi models were not run again, since the RTL did not
change.
