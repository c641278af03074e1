=====================================
Twister-OCC release 1.1
=====================================

1 Release
=========

Release 1.1 is the depth occluder ``occ`` as a signed-off hard macro on
ASAP7 at 1.35 GHz, with ``TILES`` = 16 copies of the hardened tile
``occ_tile`` and an outline of 464.940 x 232.470 um, as in release 1.0. It
is built from commit ``ad91036`` with the same RTL (``eac048c``) and
testbench. Both levels pass the sign-off command (SIGNOFF PASS) and every
check of the project's own, on run 18: a clean clone of that commit with an
empty build folder, through ``make signoff``, ``make check-floorplan``,
``signoff run --release`` on each level and ``make handoff``. The run's
record is ``runs/18_release_1_1.rst``, and the work that led to it is in
``runs/17_hold_buffer_recovery.rst``.

Release 1.0 (commit ``7cf338f``, run 16) stays buildable from its commit.

2 Changes from release 1.0
==========================

The function, ports and outline are those of release 1.0, and every pin
stays on its edge and layer pair. The pins' positions along each edge
moved, because the pin placer places them from the synthesized netlist,
which the tile's new timing views changed: a chip that routed to release
1.0's pins must route to this release's abstract (integration notes,
section 4). After the release the flow was changed to place the pins of
both levels from maps of this release's positions, so later builds keep
them; that build gives this release's layout, with the pins' placement
fixed (run 19). The layout changed as below.

* Hold buffers fell from 26,361 to 5,271 (1,480 to 230 a tile, 2,681 to
  1,591 at the top), and placed cells from 294,837 to 272,904.
* The scan chains are refilled in clock-tree order once the tree is built.
  Every chain keeps its ports, length and polarity.
* The tile's spine inputs count on 11 ps of minimum delay from the top for
  hold, in both modes, and its outputs on none. The flat timing check holds
  every link to these budgets.
* The tile's clock pin net to its roots is on wide metal, and its clock
  insertion at the slow corner is 86.8 to 108.7 ps (release 1.0: 91.8 to
  118.7 ps).
* The reset arcs check times each reset pin through its synchronizer's
  clear arcs to the handshake outputs at both corners.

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

The table below sets the specification's targets against run 18, with
release 1.0's figures (run 16) for comparison.

=============================== =================== =============================== ===============================
Target                          Limit               Tile, 1.1 (1.0)                 Top, 1.1 (1.0)
=============================== =================== =============================== ===============================
Sign-off verdict                SIGNOFF PASS        PASS (PASS)                     PASS (PASS)
Setup slack, SS 0.63 V 100 C    >= 0                +23.2 ps (+24.6 ps)             +1.1 ps (+3.4 ps)
Hold slack, FF                  >= 0                +8.8 ps (+10.2 ps)              +5.4 ps (+1.9 ps)
Flat timing, setup / hold       >= 0                                                +3.1 / +4.2 ps (+0.3 / +3.7 ps)
Splat loop, single cycle, SS    >= 0, no exception  +47.6 ps (+54.7 ps)
Reset pin to handshake output   <= 741 ps           n/a                             547.0 ps slow, 283.7 ps fast
SLVT share                      <= 28%              7.5% (6.7%)                     5.1% (5.7%)
Utilization                     68% a tile          66.7% routed (68.8%)            78.4% with tiles (78.5%)
Router violations, DRC, LVS     none                0, pass, pass                   0, pass, pass
Outline                         2:1                 50.976 x 96.120 um              464.940 x 232.470 um
Placed cells                    about 275,000       15,541 a tile (16,835)          24,248 (25,477); 272,904 in all
Hold buffers                    <= 13,000 in all    230 a tile (1,480)              1,591 (2,681); 5,271 in all
Static IR drop                  1.0% / 2.0% (3%)    0.50% (0.53%)                   1.79% (1.87%), 2.28% added
Tile clock insertion, SS        <= 120 ps           86.8 to 108.7 ps
Sustained rate                  >= 0.95 x 8         n/a                             7.97 samples/cycle
One-pixel burst                 >= 1.0              1.0                             1.0
Power, sustained workload, TT   must not rise       4.836 mW (4.845 mW)             91.87 mW (91.94 mW)
=============================== =================== =============================== ===============================

Power is an estimate: it is read at the typical corner from the activity of
one bench run without cell delays, and the top takes each tile at 4.84 mW.
The top gave 2.3 ps of setup away for 3.5 ps of hold at the sample port's
skid, whose window the port budget's distant reference register narrows
(run 17). The tile gave 1.4 ps of each, since its hold repair now pads only
the ends under its 10 ps margin. The utilization of 66.7% is within the
targets check's band of 68% +/- 2.

4 Open items
============

The items below stay open, each with its figure and cause in
``signoff/pending``. None of them is a check of the sign-off command.

* The busiest cut of the spine takes 81.4% of its M4 and M6 tracks, against
  the plan's half. The top routes with no overflow and no router violation.
* The tile's clock arrivals spread 21.9 ps against the 20 ps bound of its
  tree (26.9 ps in release 1.0). Setup and hold are met at both levels and
  flat.
* Mutant 104 of the top's draw survives the top's testbench, because no
  stimulus at the top's ports can reach the state that shows it. The tile's
  testbench kills it (run ``test=edges,seed=5``).

The reset paths through the clear arcs, open in release 1.0, are now timed
by the reset arcs check, and every output falls within one ``clk`` period.

5 Not run
=========

The hand-off views were checked by their checksums and by the sign-off runs
that read them, not by a chip-level integration. Sign-off's DRC samples the
layout's windows. The Murphi models (``make model``) were not run again for
this release.
