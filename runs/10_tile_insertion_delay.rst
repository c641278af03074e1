=====================================
Run 10: the tile's insertion delay
=====================================

1 Purpose
=========

The tile's clock reaches its registers 111.3 to 135.5 ps after its pin at the
slow corner (nominal, as its view carries it), against the 120 ps of the
specification's clock distribution section. Even the mean (123 ps) is over
it. The run looked for the stages that spend the time and tried the tree
builder's settings on the placed tile, judged at the clock tree stage.

2 Diagnosis
===========

Every register sits four cells below the pin: the root buffer, two levels of
tree buffers, and a leaf buffer, or a clock gate and its leaf buffer in place
of the last tree level. Each stage costs 25 to 38 ps at the slow corner. The
latest branch of the routed tile is below (nominal delays, ps).

.. code-block:: text

   clkbuf_0_clk/Y        BUFx24_ASAP7_75t_SL   22.1    22.1   fanout 3
   clkbuf_leaf_0_clk/Y   BUFx16f_ASAP7_75t_SL  31.6    53.7   fanout 10
   clkbuf_leaf_3_clk/Y   BUFx12f_ASAP7_75t_SL  38.2    91.9   fanout 10
   clkbuf_leaf_19_clk/Y  BUFx12f_ASAP7_75t_SL  32.3   124.2   fanout 47

The root is placed 24 um from the pin, which sits in the middle of the spine
edge, and drives only three buffers. One of these rises to 58 um and drives
buffers back down to 33 um. About 100 leaf clusters could be reached with one
level fewer, from a root of fanout ten, but the builder settles its own
levels and none of its options takes one off.

3 Trials
========

The table below gives the nominal latency at the clock tree stage, on
estimated wires, from the same placement (the routed tile reads about 5 ps
less), in ps. The spread is the latest register less the earliest.

=============================================== ============= ======= =======
Settings                                        Latency, slow Buffers Spread
=============================================== ============= ======= =======
As built: clusters of 48, slew 60 ps, skew 20   115.9-142.2   86      26.3
Clusters of 64                                  115.4-141.9   86      26.5
Slew aim 50 ps                                  117.3-143.4   129     26.1
Slew aim 70 ps                                  127.1-148.4   215     21.3
Slew aim 80 ps, clusters of 64                  133.1-158.4   211     25.2
Slew aim 100 ps, clusters of 64                 109.0-140.8   99      31.9
Only BUFx24 in the tree                         157.3-177.6   108     20.3
BUFx16f and BUFx24                              116.4-142.4   83      26.0
Skew limit 40 ps                                136.8-164.6   105     27.8
Cluster span at most 20 um                      114.6-134.9   240     20.3
Cluster span at most 40 um                      113.9-136.2   207     22.4
Buffers at most 20 um apart                     169.9-193.8   250     23.9
Share of the cells' load limit 0.5              115.9-142.2   86      26.3
Share of the cells' load limit 0.3              116.2-147.6   86      31.4
Non-default rule on every level                 115.9-142.2   86      26.3
=============================================== ============= ======= =======

The best, clusters of at most 20 um, takes 7 ps off the latest register at
the cost of 154 more clock buffers, and still leaves it 15 ps over the
budget. It was not taken into the flow.

4 Open
======

The tile's insertion delay stays at 111.3 to 135.5 ps at the slow corner,
15.5 ps over the 120 ps at its latest register. Meeting it needs a tree of
three stages, which the builder does not make on its own. A trunk of the
flow's own (a root of fanout about ten, placed in the tile's middle, with the
builder's trees below each of its buffers) was not tried. The top balances
the tiles by their views, so the excess costs no timing there (run 08), but
it is not within the specification.
