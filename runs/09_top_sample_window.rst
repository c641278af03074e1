=====================================
Run 09: the top's sample input window
=====================================

1 Purpose
=========

Run 06 left the top 2.3 ps short of setup at sign-off on 13 ``smp_data``
inputs into the sample skid buffer (``u_dispatch.u_skid``). The run rebuilt
the top with the new dispatcher (RTL ``5536860``), whose issue no longer reads
the skid's data flops, and tried two changes in the flow against the misses
on the skid's inputs. Both levels were built from a clean copy of the
committed tree, since the top's RTL was being edited in the checkout.

2 Cause
=======

The sample inputs are budgeted 480 ps outside, counted from the register
nearest the mean clock arrival, which leaves 261 ps inside the block. The
skid's registers are clocked through its own gates (``u_head_gate``,
``u_tail_gate``), and at neither corner do they meet the reference register.
The lines below are from the worst input path of the new top, derates
included.

.. code-block:: text

   slow  reference u_mask_out.g_entry[2].stored_q[102]/CLK   347.2 ps
         capture   u_dispatch.u_skid.tail_q[79]/CLK          309.4 ps   setup -22.2 ps
   fast  reference u_mask_out.g_entry[2].stored_q[102]/CLK   200.3 ps
         capture   u_dispatch.u_skid.tail_q[79]/CLK          241.1 ps   hold  +26.4 ps

Without the derates the skid is clocked 5.5 ps before the reference at the
slow corner and 18.8 ps after it at the fast one, because the reference's
branch carries a long wire and the skid's one more cell. The 5% derates add
about 34 ps against setup at the slow corner and 22 ps against hold at the
fast one, since the reference and the capture share little of the tree. Hold
then needs some 50 ps of buffers at the fast corner, which are 2.2 to 2.4
times slower at the slow one, and the setup window closes. The path of
``tail_q[79]`` carries five hold buffers (67 ps at the fast corner, 164 ps at
the slow one), 16 ps more than its hold margin asks at the fast corner.

3 Changes
=========

The repair round on the extracted layout now takes hold buffers off paths
that miss setup, one at a time from the endpoint back, while the hold slack
at the endpoint stays above the 10 ps margin without the buffer
(``flow/eco.tcl``). It took out 33 buffers.

The skid's two gates were also moved one stage up the tree, onto the net
that feeds the buffer the tree had hung them on. The flow read -1.1 ps after
it, but sign-off read -24.6 ps on 512 endpoints, worse than without it, and
the change was taken back. The flow judges both corners in one session, and
the register that its port budgets count from need not be the one that
sign-off finds with one corner a session. That was not confirmed in this run.

The table below gives the top's figures. Sign-off ran slack, electrical and
clocks (``build/signoff-flow/occ-sec``).

================================== ============= ============= =============
Figure                             New RTL       Hold trim     Earlier gates
================================== ============= ============= =============
Setup, slow (flow)                 -22.2 ps      -20.3 ps      -1.1 ps
Setup total, slow (flow)           -1,719.5 ps   -1,109.1 ps   -2.2 ps
Hold, fast (flow)                  0.8 ps        -0.1 ps       3.1 ps
Setup, slow (sign-off)             not run       -23.5 ps      -24.6 ps
Setup endpoints under 0 (sign-off) not run       173           512
Hold, fast (sign-off)              not run       3.7 ps        not read
Electrical and clocks (sign-off)   not run       pass          pass
Router violations                  0             0             0
================================== ============= ============= =============

4 Open
======

The top misses setup at sign-off by 23.5 ps on 173 sample inputs into the
skid, all through its gated clock. The flow's own report misjudges these
paths by up to 23 ps, so it cannot steer a repair of them. A cure needs the
skid's registers clocked at the reference at both corners, or a skid whose
head register loads straight from the port buffer, or port budgets that count
from the skid's own clock. The hold trim stays in the flow. The sign-off row
of the last column comes from a run on that layout, which was rebuilt
without the change afterwards.
