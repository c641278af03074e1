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

========= ==================================== ===================== =========
Stage     Drives                               Cell                  Count
========= ==================================== ===================== =========
Root      taps and wide gates, from the pin    BUFx24 (SLVT)         3
Tap       up to 14 leaf buffers or small gates BUFx24 (SLVT)         15
Leaf      up to 24 plain registers             BUFx16f (SLVT)        133
========= ==================================== ===================== =========

A gate with more than 16 registers takes the place of a tap and drives leaf
buffers of its own (16 registers a leaf up to 48, 40 above), so its
registers are three cells down too. The small gates are sized to ICGx5, the
wide gates with more than three leaves to ICGx8DC. Each gate is first moved
to the middle of its registers, since the placer had put some ztest gates up
to 40 um away from them, by their enables. Groups are formed by halving along
the longer side, then a k-means in which every point goes to the nearest
centre with room, filled to 85% of the limit. Each new cell stands at the
mean of its loads. The tree cells are marked dont_touch so that repair
keeps them.

The pin fans out to three roots. A single root at the tile's middle drove 23
loads across the whole 51 x 96 um tile, and the clock reached the taps 53 ps
after the pin on average. On the same groups a second root took that to
46 ps, and a third took the latest register a further 9 ps lower (estimates
at the clock tree stage).

3 Results
=========

Both columns are the same placement, copied from a clean build of ``220eb19``,
routed to the final stage. Latencies are nominal at the slow corner, read
from the extracted final tile as its view reads them, without the 5%
derates. The table below compares them.

===================================== ================= =================
Figure                                Builder (run 10)  Trunk
===================================== ================= =================
Latency at the clock tree stage       115.9-142.2 ps    83.1-127.5 ps
Latency, routed                       111.3-135.5 ps    78.9-119.6 ps
Latency, routed, derated (view)       105.8-142.3 ps    75.0-125.6 ps
Spread of register clock arrivals     24.2 ps           40.7 ps
Setup, slow, worst                    23.0 ps           21.6 ps
Hold, fast, worst                     11.2 ps           10.3 ps
Clock buffers                         86                151
Hold buffers                          1,706             2,031
Cells                                 16,706            17,105
Area                                  3,130 um2 (69%)   3,190 um2 (70%)
Clock pin capacitance (view)          5.2 fF            17.2 fF
===================================== ================= =================

The latest registers are now pixel registers behind small gates, and the
earliest sit behind the wide gates of the pack beats, which skip the tap
stage:

.. code-block:: text

   78.9   network latency u_pack.g_beat[3].buffer_q[41]$_DFF_P_/CLK
  119.6   network latency u_splat.g_bank[1].u_bank.g_pixel[11].depth_q[0]$_DFF_P_/CLK

4 Open
======

The latest register meets the 120 ps by 0.4 ps only, on nominal delays. With
the 5% late derate the view reads 125.6 ps. The estimate at the clock tree
stage reads 8 ps over the routed figure for this tree, so a change there is
judged only after routing. The spread of clock arrivals rose from 24.2 to
40.7 ps, because the wide gates' registers come 15 ps early. Setup and hold
still close, with 325 more hold buffers. The pin now drives three roots, so
each tile pin loads the top's tree with 17.2 fF instead of 5.2 fF.

The placement is that of ``220eb19``. The checkout had since widened the
depth field, and the stage stamps hash the previous stage's path, so make
would have redone synthesis and placement in a new folder. The earlier
stages were marked old (``make -o``) instead. The tree is built from the
netlist's clock net and gates, not from names, but it has not been run on the
new netlist. Flat timing of the top and sign-off were not run.
