=====================================
Run 05: routed tile at sign-off
=====================================

1 Purpose
=========

The routed tile of run 04 (RTL ``093d719``) was taken through sign-off's
slack, electrical and clocks checks, the ones that a layout change can move.
The first attempt failed two electrical items, and the run records their
cause, the fix and the second attempt.

2 Failures
==========

Sign-off reported these two items:

.. code-block:: text

   fail slew/func/SS: 41 pins over; worst rebuffer5/A 0.3449 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The 41 pins are the loads of one net of the scan enable's tree, an INVx2
that drives 45 fF. Both modes hold ``scan_en`` and ``scan_mode`` constant by
case analysis, so the flow's timer gave that tree no slew (15.7 ps at
``rebuffer5/A``), and neither repair nor the flow's limit report saw it.
With the case analysis lifted the flow reads 350.8 ps there, as sign-off
does.

The scan outputs were joined straight to the last flop of each chain when
the chains were stitched, which left a flop driving each pin.

3 Fixes
=======

Electrical repair and the flow's limit report now lift the case analysis on
the mode ports for their duration and set it again from the constraint
file's own lines. The stitching puts a buffer (``BUFx4f``) between each
chain's last flop and its scan output port, at both levels.

4 Result
========

The table below gives sign-off's figures for the second attempt; all three
checks pass.

================================ ==========================
Figure                           Value
================================ ==========================
slack                            PASS, 30 of 30
electrical                       PASS, 13 of 13
clocks                           PASS, 10 of 10
Setup slack, func, SS            17.0 ps
Hold slack, func, FF             9.4 ps
Hold slack, func, SS and TT      28.3 ps, 16.4 ps
Setup slack, shift, SS           4.78 ns
Clock latency, SS (sign-off)     158.1 ps
Clock skew                       12.2 ps
Port skew                        6.5 ps
Clock slew, TT                   35.2 ps
================================ ==========================

Sign-off's clock latency counts from the driving cell of the port
(``BUFx2_ASAP7_75t_R``) with the 5% derates. The flow's nominal figure
from the clock pin, which the tile's view carries to the top, is 103.0 to
127.5 ps at the slow corner (mean 115 ps). The flow's own figures for the
same layout are 13.6 ps of setup slack at the slow corner, 10.4 ps of hold
slack at the fast corner, no router violation, 67% utilization and 8.2%
SLVT cells.

5 Not checked
=============

Only slack, electrical and clocks were run. Routing, antenna, placement,
DRC, LVS, power and IR were not run in this record; the fanout limit is set
neither by the Liberty files nor by the constraints, as sign-off notes.
