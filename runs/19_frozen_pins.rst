==========================================
Run 19: pins frozen at release 1.1's places
==========================================

1 Purpose
=========

Until release 1.1 the pin placer placed each level's signal pins from the
synthesized netlist within their edge regions, and nothing froze the
result: the top's pins moved along their edges between releases 1.0 and
1.1, as the tile's new timing views changed the top's netlist. A chip that
routes to the macro's pins needs them to stay put across rebuilds and later
releases. The run freezes the pins of both levels where release 1.1 has
them, and shows that the layout does not change otherwise.

2 Change
========

``flow/pin_map.tcl`` writes a level's pin map from a routed database: every
signal pin with its layer and its box in database units. The maps of both
levels (``flow/tile/pins.map``, 304 pins, and ``flow/top/pins.map``, 708
pins) were written from the routed layouts of release 1.1 (the development
build of ``ad91036`` whose layout matched run 18's, section 6 of run 18)
and are committed as generated files. Each level's pins stage now places
its pins from the map (``flow/pins_frozen.tcl``) with their placement
fixed, in place of the pin placer, which stays in the stage for a level
without a map. ``make pin-maps`` writes the maps again; it gave the
committed maps byte for byte from the same layouts.

The stage stops on a line that it does not parse, a pin given twice, a pin
that the netlist lacks, a signal pin that the map leaves out, or a map in
other units. Each of these five faults was put into a copy of the tile's map
by hand and loaded on the tile's grid database: each stopped the load with
its own message, and the unspoiled map loaded 304 pins.

The floorplan check has a new item, ``pin_map``: every signal pin of the
placed database stands on its map's layer and box, and the map names every
signal pin; a missing or unreadable map fails it. Its self-test moves
``scan_out[0]`` of each level, which ``pin_map`` now reports beside
``pin_sides``.

3 Result
========

Both levels were built again from the pins stage with the maps, on a copy
of the release 1.1 build folder, with 8 threads.

=================================== ===================================
Output                              Against the release 1.1 build
=================================== ===================================
Final netlist, both levels          identical (byte compare)
Parasitics, both levels             identical (byte compare)
GDS, both levels                    identical (KLayout layout compare)
Tile timing views, three corners    identical (byte compare)
Tile abstract                       identical (byte compare)
Final DEF                           differs only in the signal pins'
                                    status, FIXED in place of PLACED
                                    (303 tile pins, the clock pin was
                                    fixed already; 708 top pins)
=================================== ===================================

The floorplan check passed on both levels with ``pin_map`` (0 pins differ),
and its self-test failed on the moved pin at both levels, as it must.

The whole sign-off ran on that build (``signoff run``, no ``--record``), with
the flow of commit ``31728fd``:

.. code-block:: text

   SIGNOFF PASS occ_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=3032.4 wire_length_um=87557 power_mw=4.8357 period_ns=0.741 setup_slack_ns=0.023157 hold_slack_ns=0.008821 ...
   SIGNOFF PASS occ: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=3879.1 wire_length_um=4.8531e+05 power_mw=91.875 period_ns=0.741 setup_slack_ns=0.001083 hold_slack_ns=0.005369 ...

A clean clone of ``e30d553`` with an empty build folder then ran the CI
steps from ``make flow`` on (flow, gate with self-test, equivalence with
self-test, early sign-off, floorplan check with self-test), all passing in
5 minutes; its GDS of both levels was identical to release 1.1's (KLayout
layout compare) and its netlists byte for byte. The bench part of CI on the
same clone passed (coverage and mutants at both levels, survivor 104 as
listed).

``record`` compares the figures with the rows of run 18 in
``runs/signoff.csv`` and passed at both levels: the figures are release
1.1's.

4 Not run
=========

Release 1.1 itself (``ad91036``) is unchanged and was not signed off again;
the run above signs off the same layout with fixed pins. A change of
interface now needs the maps removed and written again (``make pin-maps``),
which was not exercised on a changed interface.
