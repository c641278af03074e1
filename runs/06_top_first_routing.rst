=====================================
Run 06: first routing of the top
=====================================

1 Purpose
=========

The run took the top with its dispatcher, bin-order queue, triangle path
and merger (RTL ``9822d53``) from placement to the final GDS, with sixteen
routed tiles (run 05, rebuilt with the port buffers below) as abstracts. It
checked that the top's tree clocks each tile's pin early by the tile's
insertion delay, and that the top routes with no router violation.

2 Failures and fixes
====================

Each fault below was met in this order, and each fix holds for both levels
unless it says otherwise.

======================================= ==========================================
Fault                                   Fix
======================================= ==========================================
34 router violations, all shorts of the The tile's abstract leaves M1 and M2 open
top's spine rails with the tiles'       in half the core margin along its spine
M1 and M2 obstructions (the rails       edge, where the tile has no M1 or M2 shape
overlap the tile by 9 nm)               (its lowest M2 wire is 1.03 um in)
SLVT at 36% of the top's cells, from    The top's repairs may not use SLVT buffers
1,731 SLVT repair buffers               or inverters; its logic may still be sized
                                        to SLVT
Repair at global route added 13,340     The layout tool's repair against
buffers to nets into or over the        crosstalk is turned off; the same step
tiles, for sharper edges, and the       then added 39 buffers
detailed route stopped at 6,182
violations
A clock gate's enable setup of 119 ps   The top's tree may not size its gates to
at the slow corner, after the tree      the DC cells, whose enable setup is about
sized it to ``ICGx8DC``                 twice the others'
Inputs into logic and outputs from      Every port with loads or a driver meets a
logic or tile pins (sign-off's          buffer of its own, which repair may not
``port_buffers``)                       remove
======================================= ==========================================

The layout tool's report lines of the repair and the detailed route are
quoted in Twister-OCC tools, section 6. Sign-off reported the clock gate
as follows:

.. code-block:: text

   fail setup/func/SS: ... to u_dispatch.u_skid.u_head_gate.u_icg ...
        library setup time -119.3 (ICGx8DC_ASAP7_75t_R)

3 Result
========

The table below gives the routed figures of both levels after the fixes, the
flow's on its own extraction and sign-off's (slack, electrical and clocks).

================================ ================== ==================
Figure                           Tile               Top
================================ ================== ==================
Outline                          50.976 x 95.580    462.780 x 231.390
Cells (taps and fill aside)      16,706             26,132
Utilization                      69%                79% (tiles in)
SLVT share                       7.5%               3.4%
Router violations                0                  0
Setup slack, slow (flow)         23.0 ps            -0.1 ps
Hold slack, fast (flow)          11.2 ps            10.1 ps
Setup slack, slow (sign-off)     26.6 ps            -2.3 ps, 13 ends
Hold slack, fast (sign-off)      10.6 ps            9.7 ps
Clock skew (sign-off)            10.4 ps            17.3 ps
Clock slew, typical (sign-off)   36.2 ps            33.0 ps
Sign-off checks                  all three pass     slack fails
================================ ================== ==================

The tile's insertion delay at the slow corner is 111.3 to 135.5 ps from its
clock pin (nominal, as its Liberty view gives it), over the 120 ps budget by
up to 15 ps; run 03 explains the limit.

The top's tree meets the tiles early by their insertion delay. The table
below compares, on the routed top without derates, the mean clock arrival
at the top's registers with that at the tiles' pins plus the tile's mean
insertion delay from its view.

============ ================= ================ =====================
Corner       Top registers     Tile pins        Tile registers
============ ================= ================ =====================
slow         311.7 ps          185.1-194.7 ps   about 315 ps
fast         205.8 ps          117.8-127.3 ps   about 206 ps
============ ================= ================ =====================

4 Open
======

Sign-off misses setup by 2.3 ps at the slow corner on 13 paths from
``smp_data`` into the sample skid buffer (``u_dispatch.u_skid``). The skid's
gated clock reaches its flops 37 ps before the register that the port
budgets count from, and the same inputs carry hold buffers, so the 239 ps
inside the block do not cover the port buffer, the hold buffers and the
skid's logic. The flow inserted 5,152 hold buffers at the top, most of them
on the sample and triangle skid inputs and on scan links in the mask output;
boundary paths to the tiles took few. A top hold margin of 5 ps in place of
10 was tried and gave -7.7 ps on 106 of these paths, so it was dropped.

The busiest cut of the spine carries 1,054 nets, 80.5% of its 1,309 M4 and
M6 tracks, where the floorplan planned 650 nets at half the tracks. The top
routed clean all the same, with M2, M3 and M7 taking the rest.

Static IR drop was not run: sign-off's configuration names no feed points
for the bumps yet.
