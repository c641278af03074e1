=====================================
Run 07: placed timing of the top
=====================================

1 Purpose
=========

The run mended the dispatcher's long paths in the RTL, so that the top meets
the slow corner at placement (scan flops, 5% OCV, 22 ps setup uncertainty,
ideal clocks) with margin for the clock tree and routing. The tiles are the
routed ones of run 06, as abstracts. The RTL before the change is commit
``337d717`` and after it ``5536860``, both placed with the flow and
constraints of commit ``3914ba7``.

2 Cause
=======

Every failing endpoint lay in the dispatcher. The worst started at a slot's
valid or last bit in the head entry of the sample skid buffer, which also
fed the issue register, the busy status and every per-tile term, so the flop
drove up to 20 fF through a slew buffer and its output reached the first
gate after 180 to 260 ps. About 15 levels followed: the lane's opening, the
issue decision, whether all lanes close after the issue, the tile enable
change and a fan-out of 34 to the enables of ``tile_enable``, ``lanes``,
``live`` and ``hold_q``. The bank counts ``free_banks`` hung on the same
issue. The lines below are from the worst path before the change.

.. code-block:: text

   118.3 ^ u_dispatch.u_skid.head_q[158]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   262.6 ^ load_slew6352/Y (BUFx3_ASAP7_75t_R)            20.0 fF
   668.2 ^ _21483_/Y (OR2x6_ASAP7_75t_SL)                 fanout 34
   747.3 ^ u_dispatch.hold_q[2]$_DFFE_PP_/D
   -68.6   slack (VIOLATED)

A second group ended at the rank stage of the lane groups, whose offset for
the last block of four tiles was a chain of three small adders behind the
first stage's counts (-30.8 ps in the recorded placement).

3 Fix
=====

The changes are listed below. None changes a port's behaviour in any
cycle, and the decisions are the ones that section 5.1 of the specification
states.

================================ ============================================
Change                           Effect
================================ ============================================
Each skid entry carries two more The issue reads its own copy, a few gates
copies of every lane's valid and from the flops. The tables and status read
last bits (32 flops an entry)    the other. The slot bits feed only the issue
                                 register. The copies take no logic ahead of
                                 their flops, so the port's inputs still meet
                                 only the entry's multiplexer.
Issue test from flops            A live lane with no open bin and no
                                 available tile blocks a beat in which it is
                                 not idle.
Lanes closed after the cycle     Formed with and without an issue, and the
                                 issue selects, ahead of the enable change.
Bank counts                      The kept and the taken count are formed
                                 first, and the issue selects.
Block offsets                    Counted in the first dealing stage, so the
                                 rank stage is one add. The latency stays
                                 four cycles, inside the hold.
Port ready                       Each skid buffer's ready has a flop of its
                                 own, which drives only the port.
================================ ============================================

The port ready came from an intermediate netlist, whose placement drew the
skid's control flops inward and missed ``smp_ready`` and the triangle
port's valid-to-ready path by 9 and 12 ps. The same paths had 71 and 6 ps
of slack before, so the placement moves port paths by tens of picoseconds
from one netlist to the next.

4 Result
========

The table below compares the two placements. The run recorded in the
flow's own folder, with the scan ports' earlier constraint, gave -54.1 ps
and -1,039 ps on 44 endpoints for the same RTL as the first column.

================================ ================== ==================
Figure                           Before             After
================================ ================== ==================
Worst setup slack                -68.6 ps           +25.4 ps
Total negative slack             -1,754 ps          0
Failing endpoints                64                 0
Worst hold slack, ideal clocks   30.7 ps            30.3 ps
Synthesized cells                17,603             17,716
Registers                        5,653              5,735
Placed cells (taps aside)        20,900             20,994
Placed cells with taps           23,797             23,891
Design area, utilization         81,503 um2, 78%    81,554 um2, 78%
SLVT share                       0.8%               0.8%
Busiest spine cut                1,133 nets, 86.6%  1,109 nets, 84.7%
================================ ================== ==================

The worst endpoints after the change are below. The dispatcher's worst is
now the bank count of a tile at 34.7 ps, and the old worst endpoint
``hold_q[2]`` has 75.7 ps.

============================== ================================ ========
Start                          End                              Slack
============================== ================================ ========
``u_bin_order.merge_ptr[2]``   ``u_merge.credits[3]``           25.4 ps
``u_bin_order.merge_ptr[2]``   ``u_merge.open_count[0]``        25.4 ps
``smp_valid``                  ``u_dispatch.u_skid.ready_q``    26.6 ps
``u_bin_order.merge_ptr[2]``   ``u_merge.open_count[1]``        32.6 ps
``u_dispatch.u_skid.head_q``   ``u_dispatch.free_banks[7][1]``  34.7 ps
============================== ================================ ========

The top's bench passed all 14 runs on the changed RTL, with 7.97 samples a
cycle in the sustained workload, 1.0 in the burst and 5.98 with six tiles.
Lint shows no warning in the top's files.

5 Not checked
=============

The run stops at placement. The clock tree, routing, hold repair and
sign-off timing were not run on the new RTL, nor the equivalence of its
netlist. Run 06 missed sign-off by 2.3 ps on sample inputs into the skid
buffer, and the flag copies add loads to 16 of those inputs (two flops each
in both entries). At placement they show the same slack as the other
sample bits, 44 to 50 ps. The busiest spine cut stays above the half of
the tracks that the floorplan check asks for.
