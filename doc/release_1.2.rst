=====================================
Twister-OCC release 1.2
=====================================

1 Release
=========

Release 1.2 is the depth occluder ``occ`` of release 1.1 with one changed
rule of the visibility, made as an ECO on release 1.1's routed layouts. It
is commit ``7496e57``, and its figures come from run 20 on the build of
``9c0832a``, whose flow, ECO and sign-off configurations it keeps (it adds
a fix of the hand-off's file names). Make rebuilds release 1.1's databases
from the frozen RTL, testbench and scripts, applies the RTL and test patches
of ``eco/`` to a copy, and runs the ECO's stages on the rebuilt databases.
Both levels of the ECO pass the sign-off command (SIGNOFF PASS), also under
the release bars, with the same locked limits as release 1.1, and every
check of the project's own passes on the ECO build. The run's record is
``runs/20_release_1_2.rst``.

Release 1.1 (commit ``ad91036``, run 18) and release 1.0 (commit
``7cf338f``, run 16) stay buildable from their commits. At this release's
commit, ``make signoff-1.1`` builds and signs off release 1.1 alone.

2 Changes from release 1.1
==========================

A covered empty pixel (scene depth 0xFFFF) now gives a visibility of 255
under a triangle whose slope is above 0, and 0 under slope 0, whatever the
overlay depth (specification, section 2.3). Release 1.1 read it as a
surface at 255.996 m, which dimmed or hid overlays that nothing occludes.
Pixels with a measured depth keep the formula exactly. Nothing changes at
the ports, pins or registers, or in the timing at the boundary (integration
notes, section 1.4).

The change is in the clip stage of the tile's z-test, and keeps the
register set, so the scan chains are those of release 1.1. In the tile, 88
cells were added in free sites and no start cell moved or was removed. The
repair swapped 10 start cells on the changed paths to a faster threshold
voltage, and 235 nets were routed again. The top keeps its netlist,
placement, pins, clock tree and wires: its DEF, netlist and parasitics are
release 1.1's byte for byte, and it takes the ECO tile's abstract, timing
views and GDS.

The documents also correct two findings of release 1.1. The specification
had the direction of a negative difference wrong (an overlay behind the
scene gives a negative difference), and the interface now gives the bound
of one ``clk`` period after which the handshake outputs are low once
``rst_n`` asserts, with the outcome of a handshake at an edge inside it
(interface document, section 8.1).

3 Contents
==========

``make handoff`` gathers the views and reports of the ECO build under
``build/handoff/occ`` and ``build/handoff/occ_tile``, as for release 1.1:
GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode,
with extracts of each level's sign-off reports, the top's flat timing and a
manifest of every file with its run, commit and SHA-256 checksum. Every
file carries the level's name, and each manifest names the ECO's sign-off
run (``occ_eco``, ``occ_tile_eco``). ``make handoff-1.1`` gathers release
1.1's under ``build/handoff/1.1``.

4 Targets and results
=====================

The table below sets the specification's targets against run 20, with
release 1.1's figures (run 18) for comparison.

=============================== =================== =============================== ===============================
Target                          Limit               Tile, 1.2 (1.1)                 Top, 1.2 (1.1)
=============================== =================== =============================== ===============================
Sign-off verdict                SIGNOFF PASS        PASS (PASS)                     PASS (PASS)
Setup slack, SS 0.63 V 100 C    >= 0                +11.3 ps (+23.2 ps)             +1.1 ps (+1.1 ps)
Hold slack, FF                  >= 0                +8.7 ps (+8.8 ps)               +5.4 ps (+5.4 ps)
Flat timing, setup / hold       >= 0                                                +4.7 / +3.9 ps (+3.1 / +4.2 ps)
Splat loop, single cycle, SS    >= 0, no exception  +47.6 ps (+47.6 ps)
Reset pin to handshake output   <= 741 ps           n/a                             547.0 ps slow, 271.9 ps fast
SLVT share                      <= 28%              7.5% (7.5%)                     5.1% (5.1%)
Utilization                     68% a tile          66.8% routed (66.7%)            78.4% with tiles (78.4%)
Router violations, DRC, LVS     none                0, pass, pass                   0, pass, pass
Outline                         2:1                 50.976 x 96.120 um              464.940 x 232.470 um
Placed cells                    about 275,000       15,629 a tile (15,541)          24,248 (24,248); 274,312 in all
Static IR drop                  1.0% / 2.0% (3%)    0.51% (0.50%)                   1.79% (1.79%), 2.29% added
Tile clock insertion, SS        <= 120 ps           86.8 to 108.7 ps
Sustained rate                  >= 0.95 x 8         n/a                             7.97 samples/cycle
One-pixel burst                 >= 1.0              1.0                             1.0
Power, sustained workload, TT   estimate            4.849 mW (4.836 mW)             92.04 mW (91.87 mW)
=============================== =================== =============================== ===============================

The tile's setup margin fell from +23.2 to +11.3 ps. Its worst path is now
the changed one, from a scene depth register through the subtractor and
the new OR gate into ``u_ztest.diff_q``, which had +20.2 ps before the ECO
in the flow's extraction. The top's sign-off figures are those of release
1.1, since its layout is. The flat check's worst setup path is the top's
sample skid (``smp_data[247]`` to ``u_dispatch.u_skid.head_q[247]``), as
at sign-off, and reads +4.7 ps against +3.1 ps in run 18 on the same top
layout; the cause of the difference was not traced. Power is an estimate,
read at the typical corner from one bench run without cell delays, and the
top counts each tile at 4.85 mW, from the ECO tile's sign-off.

5 Sign-off of the ECO
=====================

Each level has its own sign-off configuration (``signoff/occ_tile_eco.toml``,
``signoff/occ_eco.toml``), which includes the same locked limits as release
1.1 and a ``[frozen]`` table whose start is release 1.1's rebuilt
database. The tile keeps its ports, pins, pin order, outline, placement
and clock tree, and its goals hold no start cell moved or removed. The top
keeps its ports, netlist and clock tree, with no cell added, removed or
resized. The sign-off command refuses a start layout that equals the final
one (``frozen.start is the final layout itself``), and the top's DEF is
release 1.1's byte for byte, so the top's start is release 1.1's netlist.
Its placement, pins, pin order, outline and wires rest on the own check
``eco_top``, which compares the ECO top's DEF, netlist and parasitics with
release 1.1's. The ECO tile's final netlist is proved equal to the patched
RTL by the equivalence checker.

6 Open items
============

The items below stay open, each with its figure and cause in
``signoff/pending``. None of them is a check of the sign-off command, and
the ECO changed none of them.

* The busiest cut of the spine takes 81.4% of its M4 and M6 tracks at
  placement, against the plan's half. The top routes with no overflow and
  no router violation.
* The tile's clock arrivals spread 21.9 ps against the 20 ps bound of its
  tree. Setup and hold are met at both levels and flat.
* Mutant 104 of the top's draw survives the top's testbench, because no
  stimulus at the top's ports can reach the state that shows it. The tile's
  testbench kills it.

7 Not run
=========

The hand-off views were checked by their checksums and by the sign-off runs
that read them, not by a chip-level integration. Sign-off's DRC samples the
layout's windows. The Murphi models (``make model``) were not run again,
since the bin protocol did not change.
