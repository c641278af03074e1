=====================================
Twister-OCC release 1.0
=====================================

1 Release
=========

Release 1.0 is the depth occluder ``occ`` as a signed-off hard macro on
ASAP7 at 1.35 GHz, with ``TILES`` = 16 copies of the hardened tile
``occ_tile`` and an outline of 464.940 x 232.470 um. It is built from commit
``7cf338f`` (RTL ``eac048c``). Both levels pass the sign-off command
(SIGNOFF PASS) and every check of the project's own, on run 16: a clean
clone of that commit with an empty build folder, through ``make signoff``,
``make check-floorplan``, ``signoff run --release`` on each level and
``make handoff``. The run's record is ``runs/16_release_1_0.rst``.

2 Contents
==========

``make handoff`` gathers the views and reports below for each level under
``build/handoff/occ`` and ``build/handoff/occ_tile``. Each file carries the
level's name. ``MANIFEST.rst`` in each folder names every file with its
content, corner or mode, run and commit and its SHA-256 checksum, and
``SHA256SUMS`` lists the checksums alone.

=============================== ============================================================
File                            Content
=============================== ============================================================
``.gds``                        layout, with the tiles merged into the top
``.lef``                        abstract, with the pins, layers and obstructions that the
                                top's router used for the tile
``_slow.lib`` and the typical   timing views of the functional mode, each written from the
and fast views                  final database in a session of its own corner
``.v``                          routed netlist
``.spef``                       parasitics of the flow's extraction
``_func.sdc``, ``_shift.sdc``   constraints of each mode, as the timer reads them
``_setup_*_slow.rpt``           setup at the slow corner in each mode, from sign-off
``_hold_*_fast.rpt``            hold at the fast corner in each mode, from sign-off
``_electrical_*.rpt``           slew, capacitance and fanout by mode and corner
``_ir.rpt``, ``_power.rpt``     static drop of each rail, power at the sustained workload
``_drc.rpt``, ``_lvs.rpt``      DRC and LVS summaries
``flat_timing_*.log``           flat timing across both levels at each corner (top only)
=============================== ============================================================

The integration notes (Twister-OCC integration notes) describe the outline,
pins, supplies, clocks, resets, scan chains and budgets that a chip needs
from these views.

3 Targets and results
=====================

The table below sets the specification's targets against run 16.

=============================== =================== ==================== ====================
Target                          Limit               Tile                 Top
=============================== =================== ==================== ====================
Sign-off verdict                SIGNOFF PASS        PASS                 PASS
Setup slack, SS 0.63 V 100 C    >= 0                +24.6 ps             +3.4 ps
Hold slack, FF                  >= 0                +10.2 ps             +1.9 ps
Flat timing, setup / hold       >= 0                                     +0.3 / +3.7 ps
Splat loop, single cycle, SS    >= 0, no exception  +54.7 ps
SLVT share                      <= 28%              6.7%                 5.7%
Utilization                     68% a tile          68.8% routed         78.5% with tiles
Router violations, DRC, LVS     none                0, pass, pass        0, pass, pass
Outline                         2:1                 50.976 x 96.120 um   464.940 x 232.470 um
Placed cells                    about 275,000       16,835 a tile        25,477 (294,837 in all)
Static IR drop                  1.0% / 2.0% (3%)    0.53%                1.87% (2.37% added)
Tile clock insertion, SS        <= 120 ps           91.8 to 118.7 ps
Sustained rate                  >= 0.95 x 8         n/a                  7.97 samples/cycle
One-pixel burst                 >= 1.0              1.0                  1.0
Power, sustained workload, TT   estimate            4.85 mW              91.9 mW
=============================== =================== ==================== ====================

Power is an estimate: it is read at the typical corner from the activity of
one bench run without cell delays, and the top takes each tile at 4.86 mW.

4 Open items
============

The items below stay open, each with its figure and cause in
``signoff/pending``. None of them is a check of the sign-off command.

* The busiest cut of the spine takes 81.2% of its M4 and M6 tracks, against
  the plan's half. Three attempts missed it, and the top routes with no
  overflow and no router violation.
* The tile's clock arrivals spread 26.9 ps (24.1 ps in sign-off's reading)
  against the 20 ps bound of its tree. Setup and hold are met at both
  levels and flat.
* Mutant 104 of the top's draw survives the top's testbench, because no
  stimulus at the top's ports can reach the state that shows it. The tile's
  testbench kills it (run ``test=edges,seed=5``).
* No check times the path from a reset pin to the handshake outputs that
  the reset forces low. The timer skips the flops' clear arcs, so only the
  testbench, without delays, shows that the outputs fall.

5 Not run
=========

The hand-off views were checked by their checksums and by the sign-off runs
that read them, not by a chip-level integration. Sign-off's DRC samples the
layout's windows. The Murphi models (``make model``) were not run again for
this release.
