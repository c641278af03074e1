=====================================
Run 01: first placement of the tile
=====================================

1 Purpose
=========

The run placed the tile from its first complete RTL (commit ``fc777e9``) to
size its outline, and with it the top's outline, and to read the placed
timing at the slow corner with scan flops, clock gates, 5% derates and the
setup uncertainty of 22 ps. Clocks are ideal at this stage.

2 Sizes
=======

The table below gives the figures from synthesis to placement.

=================================== ==============
Figure                              Value
=================================== ==============
Synthesized cells                   13,990
Registers                           4,763
Synthesized cell area               2,472.8 um2
Cell area after the scan swap       2,820.0 um2
Core for 68% after 15% growth       4,769.2 um2
Tile outline                        61.344 x 82.890 um
Placed cells (taps aside)           14,636
Placed area and utilization         2,907 um2, 61%
Scan chains                         4 of 1,190 or 1,191 flops
=================================== ==============

The outline follows from the top: the tile width is the largest on the
0.432 um grid of sites and M5 tracks that still leaves the top's center
column 21.6 um, with two rows of six tiles, 4.32 um channels, a 35.91 um
spine and an exact 2:1 outline of 412.020 x 206.010 um.

3 Timing
========

The placed tile meets the slow corner with 13.7 ps of setup slack and
4.1 ps of hold slack. The derates cost 31.6 ps on the worst path (45.3 ps
of slack without them). The worst endpoints are below.

=========================== ============================ ========
Start                       End                          Slack
=========================== ============================ ========
``u_ztest.scene_q[48]``     ``u_ztest.diff_q[63]``       13.7 ps
``u_ztest.prod_low_q[7]``   ``u_ztest.vis_q[7]``         17.2 ps
``u_raster.dy_q[17]``       ``u_raster.row_q[33]``       20.1 ps
``u_raster.zdx_q[0]``       ``u_raster.overlay_q[70]``   27.3 ps
``u_raster.row_q[2]``       ``u_raster.base_q[18]``      28.8 ps
=========================== ============================ ========

The z-test's difference and clamp stages and the raster's row and plane
steps hold the 20 worst endpoints, each a chain of full adders of about 20
levels. The splat's nearest-wins loop is not among them.

4 Cells by threshold voltage
============================

Synthesis chose RVT for most cells where timing allowed. The SLVT share
stays far under the 28% cap.

====== ======= =======
Vt     Cells   Share
====== ======= =======
LVT    2,661   18.2%
SLVT   884     6.0%
RVT    11,091  75.8%
====== ======= =======

5 Not checked
=============

The run stops at placement: there is no clock tree, routing or extraction
yet, so hold, slew and DRC figures are those of ideal clocks and estimated
wires. The global route of the placed tile showed no overfull place.
