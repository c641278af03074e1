=====================================
Run 12: the tile's clock trunk
=====================================

1 Purpose
=========

Run 10 left the tile's latest register 135.5 ps after the clock pin at the
slow corner, against the 120 ps of the specification's clock distribution
section. Every register sat four cells below the pin, and none of the tree
builder's settings took a level off. This run builds the tile's tree in the
flow's own script, ``flow/tile/cts.tcl``, with three cell stages, and lets
the builder only keep it.

2 Tree
======

The tile has 884 clock sinks on its ``clk`` net: 729 plain registers and 155
clock gates. 128 of the gates clock 16 registers each, the others 32 to 224.
Three cells below the pin leave room for about 16 x 16 drivers at the last
stage, which holds the 128 small gates and the leaf buffers of the plain
registers. The stages are given in the table below.

========= ========================================== =============== =======
Stage     Drives                                     Cell            Count
========= ========================================== =============== =======
Root      taps (two roots) or wide gates (two roots) BUFx24 (SLVT)   4
Tap       up to 14 leaf buffers or small gates       BUFx24 (SLVT)   15
Leaf      up to 24 plain registers, or 16 to 40      BUFx16f (SLVT)  133
          behind a wide gate
========= ========================================== =============== =======

A gate with more than 16 registers takes the place of a tap and drives leaf
buffers of its own, so its registers are three cells down too. Gates are
sized to ICGx5, except wide gates of more than four leaves, which take
ICGx8DC. Each gate is first moved to the middle of its registers, since the
placer had put some ztest gates up to 40 um away from them, by their
enables. Groups are formed by halving along the longer side, then a k-means
in which every point goes to the nearest centre with room, filled to 85% of
the limit. Each new cell stands at the mean of its loads. The tree cells are
marked dont_touch so that repair keeps them.

The clock pin drives the four roots directly. A single root at the tile's
middle drove 23 loads across the whole 51 x 96 um tile, and the clock
reached the taps 53 ps after the pin on average. The wide gates' registers
skip the tap stage and come early, so they have roots of their own. Sharing
three roots with the taps left them 15 ps ahead of the rest and slowed the
taps, whose small gates clock the latest registers.

3 Results
=========

All columns are the same placement, copied from a clean build of
``220eb19``, and routed to the final stage. Latencies are nominal at the
slow corner, read from the extracted final tile as its view reads them,
without the 5% derates. The table below compares them.

===================================== ================ ================ ================
Figure                                Builder (run 10) Three roots      Four roots
===================================== ================ ================ ================
Latency at the clock tree stage       115.9-142.2 ps   83.1-127.5 ps    88.8-123.0 ps
Latency, routed                       111.3-135.5 ps   78.9-119.6 ps    85.0-116.4 ps
Latency, routed, derated (view)       105.8-142.3 ps   75.0-125.6 ps    80.8-122.2 ps
Spread of register clock arrivals     24.2 ps          40.7 ps          31.4 ps
Setup, slow, worst                    23.0 ps          21.6 ps          15.4 ps
Hold, fast, worst                     11.2 ps          10.3 ps          10.2 ps
Clock buffers                         86               151              152
Hold buffers                          1,706            2,031            1,555
Cells                                 16,706           17,105           16,664
Area                                  3,130 um2 (69%)  3,190 um2 (70%)  3,148 um2 (69%)
Clock pin capacitance (view)          5.2 fF           17.2 fF          20.8 fF
===================================== ================ ================ ================

The four roots are kept. The latest registers are pixel registers behind
small gates, and the earliest sit behind the ztest gates:

.. code-block:: text

   85.0   network latency u_ztest.g_group[3].group_q[2]$_DFF_P_/CLK
  116.4   network latency u_splat.g_bank[1].u_bank.g_pixel[39].depth_q[0]$_DFF_P_/CLK

The worst setup path now runs between ztest registers whose clocks lie
29 ps apart, and keeps 15.4 ps.

4 Open
======

The latest register meets the 120 ps by 3.6 ps on nominal delays. With the
5% late derate the view reads 122.2 ps. Runs of the same tree that differed
only in repair and routing moved the latest register by up to 3 ps. The
estimate at the clock tree stage reads about 7 ps over the routed figure for
this tree, so a change there is judged only after routing. The spread of
clock arrivals rose from 24.2 to 31.4 ps and the worst setup slack fell from
23.0 to 15.4 ps, with 151 fewer hold buffers. The pin now drives four roots,
so each tile pin loads the top's tree with 20.8 fF instead of 5.2 fF.

The placement is that of ``220eb19``. The checkout had since widened the
depth field, and the stage stamps hash the previous stage's path, so make
would have redone synthesis and placement in a new folder. The earlier
stages were marked old (``make -o``) instead. The tree is built from the
netlist's clock net and gates, not from names, but it has not been run on the
new netlist. Flat timing of the top and sign-off were not run.
