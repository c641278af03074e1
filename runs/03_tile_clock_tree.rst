=====================================
Run 03: clock tree of the tile
=====================================

1 Purpose
=========

The first routed tile (RTL ``093d719``, 16 tiles, outline 52.272 x
98.010 um) met timing at both corners, but its clock tree took 125 to 153 ps
from the clock pin to the registers at the slow corner, against the 120 ps
that the tile may take. The run found where the tree spent that time and
which settings of the tree builder take it back.

2 Diagnosis
===========

Latencies below are nominal, without the 5% derates and without the driving
cell of the port, on the routed tile with extracted wires, as the tile's
Liberty view carries them. The longest branch of the first tree had five
buffer stages below the pin:

.. code-block:: text

   clkbuf_0_clk/Y        (BUFx24_ASAP7_75t_SL)   19.4   19.6   fanout 1
   clkbuf_1_0__f_clk/Y   (BUFx12f_ASAP7_75t_SL)  19.7   43.3
   clkbuf_2_0__f_clk/Y   (BUFx12f_ASAP7_75t_SL)  26.6   73.8
   clkbuf_leaf_8_clk/Y   (BUFx12f_ASAP7_75t_SL)  35.0  112.4   fanout 17
   clkbuf_leaf_42_clk/Y  (BUFx16f_ASAP7_75t_SL)  27.9  144.9   fanout 24

The upper stages drove light loads (the root a single buffer of 6.6 fF), and
sink clusters of 24 registers gave some 200 leaf buffers, which took two
more levels to reach. The slew at the registers was 37 ps at the slow
corner, far inside the 60 ps that sign-off allows at the typical corner.

3 Fix
=====

The tree builder was given a slew aim of 60 ps at the slow corner and
clusters of 48 registers, so that each stage drives more and the tree has
one level less. A tighter skew bound of 20 ps then cost nothing at the
longest branch. Building trees only on the clock and the large gated nets,
with the small clock gates sized to drive their registers, was tried and
dropped: the gated branches were not balanced (127 to 294 ps), and 443 ps
of hold went missing at the fast corner.

The table below compares the routed tile before and after.

================================ ============ ============
Figure                           Before       After
================================ ============ ============
Clock buffers                    166          102
Tree levels                      6            5
Insertion delay, slow, min       125.5 ps     109.3 ps
Insertion delay, slow, max       153.3 ps     130.0 ps
Skew, slow                       27.9 ps      20.7 ps
Worst register clock slew, slow  37 ps        55 ps
Setup slack, slow                18.6 ps      19.4 ps
Hold slack, fast                 10.1 ps      10.1 ps
================================ ============ ============

4 Open
======

The mean insertion delay (120 ps) is at the budget, but the longest branch
is 10 ps over it. That branch passes a clock gate and a leaf buffer below
it, and the tree builder does not let the gate drive its registers without
losing the balance. The top takes the tile's latency from its Liberty view,
so the excess is balanced there and costs no hold, but it is not within the
specification. The clock slew at the typical corner is left to sign-off.
