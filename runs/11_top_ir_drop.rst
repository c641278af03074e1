=====================================
Run 11: the top's static IR drop
=====================================

1 Purpose
=========

The specification lets the top drop 2.0% of the supply, computed from feed
points on M9 that stand for the chip's bumps. Sign-off's IR check now reads
such points from the ``[power]`` table of the top's configuration, and the
run took the routed top of the committed RTL of run 06 (``9822d53``, flow at
``337d717``) through sign-off's power and IR checks
(``build/signoff-flow/occ-ir``, 6 minutes).

2 Feed points
=============

Each rail has a bump every 50 um in x and y, and the VSS bumps sit half a
pitch from the VDD bumps in both directions, which gives 36 bumps a rail over
the 462.780 x 231.390 um die. A bump feeds the M9 strap of its own net
nearest its center, at one point. The straps are 1.6 um wide and repeat every
21.6 um for each net, so a point lies at most 10.8 um from its bump.

3 Result
========

The table below gives sign-off's figures at the typical corner.

========================== ==============================
Figure                     Value
========================== ==============================
Power                      12.9 mW (clock 3.8 mW)
Workload                   1,125 ns
Worst drop, VDD            32.3 mV, 4.62%
Worst drop, VSS            11.5 mV, 1.65%
Average drop, VDD          2.8 mV
Pins over 2% of VDD        1,485 of 590,660
========================== ==============================

.. code-block:: text

   Worstcase IR drop: 3.23e-02 V
   Percentage drop  : 4.62 %

Every pin over 2% lies on one row, at y = 133.65 um, from the west edge to
x = 210 um, with nearly the same voltage along its whole length. That row
sits at the north edge of the spine, where the rails of the top's rows meet
the tiles' edge. A voltage so even along 200 um points to a rail that is
joined to the grid at few places, but the cause was not traced in this run.
The rest of the die stays under 1.7%.

4 Open
======

IR fails at 4.62% against 2.0%. The tiles' power was counted as zero in this
run (``macro_power_mw`` 0), so their current through the top's grid is not in
these figures, and the drop with it will be larger. Current density was not
judged. The run was on the top before the new dispatcher and was not repeated.
