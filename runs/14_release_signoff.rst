=====================================================
Run 14: first full pass of both levels to sign-off
=====================================================

1 Purpose
=========

The run took both levels of the frozen RTL from a clean clone to GDS and ran
the whole sign-off on the tile and then on the top, with the project's own
checks after them. It was repeated until each level passed. The final build
is commit ``f1d901e`` (RTL ``eac048c``, whose only change since the freeze at
``20091db`` is when the tile's assertions arm), built with 8 threads in
about 4 minutes. The tile's sign-off took 5 minutes and the top's 36.

2 Faults found and fixed
========================

Each whole run showed faults that no earlier partial run had reached. They
were fixed in the order below, each with one more build.

=================================== ================================================ =========
Fault                               Cause and fix                                    Commit
=================================== ================================================ =========
tile equivalence, power and gate    the hand-built clock tree named a net like its   abc345f
simulation stopped; 152 clock nets  cell, which the netlist reader refuses; nets
without parasitics                  now take a suffix
236 router violations along the     tile pins two M5 tracks apart left no room for   b870540
north row's pin edge (M4 line       the jogs into them; the pins now stand three
ends, minimum areas)                tracks apart
top crossings unlisted (74)         the top's configuration had no crossing table;   35a382a
                                    the handshakes, held data and resets are listed
LVS and DRC: all 16 tiles off their the GDS merge read the tile LEF by a relative    6c7cb8b
places in the GDS                   path, which the DEF reader takes from the DEF's
                                    folder; the south row landed one tile too low
58,242 V6 spacing violations in the the rail-to-M7 via stacks of the top grid used   f1d901e
spine                               the default cut pitch; now 78 nm
gate simulation of the top's        the tile's assertions armed on one reset edge    eac048c
both-reset run failed in tile 7     of a random start; they now need eight in a row
=================================== ================================================ =========

The router's own count stayed at zero at both levels throughout, except for
the pin-edge case, so only sign-off's DRC deck found the via spacing.

3 Result
========

Both levels end in SIGNOFF PASS. The lines below are from the top's run
(``build/signoff/occ``); ``lock`` reads N/A there only because the clone has
no lock folder beside it, and ``signoff lock`` passes in the checkout.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 77 s
   PASS  crossings    8 of 8 items passed, 87 s
   PASS  slack        39 of 39 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 728 s
   PASS  clocks       16 of 16 items passed, 763 s
   PASS  gatesim      24 of 24 items passed, 1181 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 1674 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS occ: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS occ_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The main figures are below, from sign-off unless marked as the flow's.

=================================== ================= =================
Figure                              Tile              Top
=================================== ================= =================
Setup slack, SS                     +19.5 ps          +5.2 ps
Hold slack, FF                      +10.3 ps          +2.6 ps
Flow's final slack, setup / hold    +12.2 / +10.4 ps  -1.1 / +7.6 ps
Placed cells                        17,073            25,520
Synthesized logic cells             14,164            18,725
Cell area, utilization (flow)       3,180 um2, 69%    82,458 um2, 78%
SLVT share                          5.9%              3.6%
Power, typical corner               4.86 mW           92.0 mW
Static drop, worst rail             0.42%             1.78% (VSS)
Router violations                   0                 0
=================================== ================= =================

The flow's top slack reads both corners in one session, which mixes the
reference register of the port budgets; sign-off reads one corner a session.
The flow gate now does the same (``c8c9494``). The global route of the top
leaves 2,272 tracks over the adjusted capacity on 2,033 gcell edges, all
within the real capacity, and detailed routing closes with no violation.

4 Own checks
============

On the same build, the scan shift simulation returned every bit of all 4
tile chains and all 19 top chains, and the four-state reset check found no
unknown control output at either level, on RTL and netlist. The targets
check passed but for the tile's clock skew (24.9 ps against the tree's bound
of 20 ps, listed), with the insertion delay at 93.4 to 118.3 ps against
120 ps. The drop of both levels adds to 2.20%, within 3%. Flat timing passes
hold at the fast corner (+4.3 ps) and every boundary path, and fails setup
by 1.9 ps on ``u_raster.row_q[49]`` inside tiles 7 and 10, which is listed.

5 Not run
=========

The hand-off views were gathered from this build (``make handoff``, 20 s)
but not checked beyond their checksums.
Sign-off's DRC ran on 226 of the top's 1,128 windows and 36 of the tile's 60,
as it samples them.
