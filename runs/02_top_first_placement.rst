=====================================
Run 02: first placement of the top
=====================================

1 Purpose
=========

The run placed the top from its first RTL (commit ``cd6391e``), with the
twelve tiles as abstracts written from the placed tile of run 01, to check
the floorplan, the grid, the pins by edge, the top's own scan chains and the
spine's track count. The dispatcher and the merger are not in this RTL yet:
its data ports are tied off, so the top holds the ring, the crossings, the
reset pipeline and the tile input registers only.

2 Floorplan
===========

The table below gives the outline as placed.

=================================== ====================
Figure                              Value
=================================== ====================
Outline                             412.020 x 206.010 um
Tile                                61.344 x 82.890 um
Spine height                        35.910 um
Center column (rows)                17.712 um
Channels                            4.32 um
Synthesized cells                   1,717
Placed cells (taps aside)           3,609
=================================== ====================

The busiest east-west cut carries 167 nets, 12.8% of the spine's 1,309
tracks on M4 and M6, against the plan's 650 once the dispatcher, the
triangle bus and the mask bus are in.

3 Timing and scan
=================

Every path meets the slow corner at placement, with 8.1 ps of hold slack at
the worst endpoint. Chains 16 and 17 hold 295 core flops each and chain 18
the ring's 90; the tile chains are joined in the RTL. The global route shows
no overfull place.

4 Not checked
=============

The top was synthesized from a file list written for the run, since the
top's design configuration does not exist yet. Nothing of the dispatcher,
the merger or the spine pipeline is placed, so the figures say nothing of
the sample path or the spine's congestion.
