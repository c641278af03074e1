=================================================================
Run 25: the 1.5 GHz grade, trial, sample window and first sign-offs
=================================================================

1 Purpose
=========

Release 1.6 adds a 1.5 GHz (667 ps) grade of the sixteen-tile part that the
chip can take in place of release 1.4 (specification, section 15). This
run built the grade from release 1.4's sources under its own constraints
(``sdc/1500``), read the worst paths of each class at both levels, derived
the sample port's window at both corners, and built the cure that the
derivation called for, judged on the routed and extracted top one corner a
session. The flow ran at six threads in ``build/flow/1500``
(``flow/grade/grade.mk``), in the working tree from ``e8735d3`` to
``222515d``.

2 Trial
=======

The first pass put release 1.4's RTL through every stage at both levels.
The tile closed at once. Placed with ideal clocks it read +22.2 ps at the
slow corner, and routed +23.4 ps of setup and +10.1 ps of hold in the flow,
at 68% of its core in release 1.4's outline and 10.9% SLVT. Its whole
sign-off passed (section 5). The tile's classes are in section 15.6 of the
specification, and its layout has not changed since.

The top missed only at the sample port. On the flow's extraction, one corner
a session, the first pass read:

============================ ============= =============
Class                        Setup, slow   Hold, fast
============================ ============= =============
Sample inputs                -44.7 ps      -6.9 ps
``smp_ready``                -1.8 ps       +39.0 ps
Triangle bus                 -11.4 ps
Tile inputs                  +14.8 ps
Dispatch                     +11.7 ps
Mask gather                  +74.6 ps
============================ ============= =============

The triangle bus's miss was the bin order's pointer into the bus's clock
gate enable, and it met in every later build (+12.2 ps in the last) with
no change aimed at it. Release 1.4's own routed top under the grade's
constraints reads -73.2 ps and +1.9 ps at the sample inputs and -25.6 ps at
``smp_ready``.

3 Sample window
===============

Section 15.4 of the specification derives the window from both routed tops.
The input's reference register takes no credit for the clock path that it
shares with the capture flop, so the derates of the whole insertion delay,
about 300 ps at the slow corner and 200 ps at the fast one, stand between
the corners: about 42 ps of setup and 28 ps of hold at the skid. A path of
cells then needs at least 113 ps at the slow corner to meet hold at the
fast one, against 97 to 105 ps of setup budget. Hold buffers only move the
miss. The builds below tried the cures in turn; each row is the worst end
of the sample port, one corner a session on the flow's extraction.

==== ================================================= ========== ==========
Step Change                                            Setup, SS  Hold, FF
==== ================================================= ========== ==========
a    first pass, release 1.4's skid                    -44.7 ps   -6.9 ps
b    entries as a ring, each loading the port through  -25.7 ps   -8.0 ps
     one multiplexer
c    skid's flops LVT                                  -29.8 ps   -8.1 ps
d    skid on a branch of its own, two stages up        -37.6 ps   -3.7 ps
e    hold flags as flops, branch three and four up     -38.7 ps   -4.5 ps
f    port register, valid one gate from the flops,     -25.3 ps   +2.6 ps
     branch by an aim on the placement's wires
g    two branches, buffers at the pins                 -10.1 ps   +8.8 ps
h    window stage on the routed top                    +1.5 ps    +1.9 ps
==== ================================================= ========== ==========

Steps b to e kept a gate between the port and each entry and clocked the
skid at the mean: the branch of step d moved it only some 5 ps, because
its one trunk buffer drove sixteen leaves, and each tap higher moved the
whole tree's balance. Step f removed the gate (the port register), and
step g gave the port register and the three control flops branches of
their own with measured aims, which left every end with setup and hold to
trade (the worst end's setup plus 2.3 times its hold was +16.9 ps) but no
common point where both met. The builds between f and g moved by up to
10 ps from one to the next, because the aims were set on the placement's
wires and the repair rounds padded hold on a different view of the clock.

Step h reads the routed ends as sign-off does, one corner a session, and
moves each end's aims by the difference between that reading and the
stage's own session of both corners, which was up to 5 ps. It gave the data
branch a ``BUFx6f`` and the control branch a ``BUFx3`` in front of their
trunks, then took 37 steps of weakening on the drivers of ends short of
hold (a port buffer one size smaller or a gate one threshold voltage
higher). No hold buffer was needed.
The stage's report:

.. code-block:: text

   before: data     288 ends, worst setup -9.6 ps, worst hold 8.8 ps, each corner alone
   before: control    3 ends, worst setup -10.1 ps, worst hold 11.4 ps, each corner alone
   after: data     288 ends, worst setup 1.5 ps, worst hold 1.9 ps, each corner alone
   after: control    3 ends, worst setup 2.4 ps, worst hold 2.6 ps, each corner alone

The skid's change keeps its ports' behavior. The equivalence checker proves
the new module equal to release 1.4's at its ports from a core reset, the
head compared while the buffer holds a beat, for both of the top's skids
(``make skid-equiv``), and finds the difference when the read slot does not
move on a pop (``make skid-equiv-selftest``). Every run of the top bench
runs release 1.4's top in lockstep and compares every port in every cycle
(``make grade-sim``): all 12 top runs and 9 tile runs pass, and with the
spoiled skid every top run stops on the lockstep.

4 Flow gate and equivalence self-test
=====================================

The flow gate read the grade's sample inputs at -3.6 ps of setup
(``smp_ready``) and -1.6 ps of hold on the final top where one corner a
session on the same wires reads +5.3 and +1.9 ps. It read the constraints
before it extracted the wires, so the port budgets counted from a register
chosen on unextracted arrivals. It now extracts first, as sign-off does;
the gates of the sixteen-tile and twelve-tile builds pass as before.

The equivalence self-test spoiled the tile's first AND gate. In the grade's
tile that gate feeds register enables, and the checker gave no answer
instead of a difference. The test now spoils the last one, which gives a
difference in the grade's tile and in the tiles of releases 1.1 to 1.5.

5 Sign-off
==========

The tile's whole sign-off passed and was recorded (``SIGNOFF PASS
occ_tile_1500``): +29.2 ps of setup and +8.2 ps of hold, 5.48 mW on the
sustained workload at 1.5 GHz, a static drop of 0.65%, 14,104 synthesized
cells.

The top's whole sign-off on the layout of step h gave ``SIGNOFF FAIL``
with 26 checks passed. Setup and hold are met at every corner of both
modes, by little at the sample port:

.. code-block:: text

   setup_slack_func_SS_ns 0.000366   hold_slack_func_FF_ns 0.0002
   fail port_skew/func/SS/clk: 0.038166 ns (at most 0.03335), u_dispatch.u_skid.in_q[78]$_DFF_P_/CLK at 0.268, mean 0.3062; 266 of 689 port registers over
   fail drop/VSS: 2.1203 % (at most 2), 14.8 mV at clkbuf_leaf_22_clk (7.236, 116.1)

The slack check failed only on the two rows of ``signoff/pending`` that had
listed the sample port's misses, under which nothing failed any more; they
are removed. The record check found no recorded row for the top, since the
top was not run with ``--record``. Bench, coverage, mutants, netlist
simulation, equivalence, DRC, LVS, routing, power and the goals passed. The
top draws 106.3 mW on the sustained workload at 1.5 GHz (87.7 mW in its
tiles), against release 1.4's 92.0 mW at 1.35 GHz.

Two misses remain, each in its own row of ``signoff/pending``:

* The port register's branch stands 38.2 ps from the mean arrival at the
  slow corner, against sign-off's bound of 5% of the period (33.35 ps) for
  a register on a port path. The window stage chose the branch's delay for
  setup and hold alone. Bounded to 32 ps, as tried on the same repair
  round, it kept the bound but left three flag bits of the port register
  0.4 ps short of hold one corner a session. Those bits feed three copies
  each, so their buffers are the slowest to weaken. Giving each copy a
  port buffer of its own, with the bound, moved the top's placement and
  tree from the repair round on, and the port's data then read 12.1 ps
  short of setup before the window stage and 6.0 ps short of hold after
  its branch; that build was not finished and is not in the flow.
* The top's static drop on VSS is 2.12% against its 2.0%, at a clock leaf
  buffer in the west of the spine, among the port's new branches. The grid
  is release 1.4's; its M8 and vias were not derived again for the grade's
  current.

6 Own checks
============

On the grade's build, with sign-off's extraction where a check reads it:

==================================== ==========================================
Check                                Result
==================================== ==========================================
Equivalence, both final netlists     proved equal to the grade's RTL
Abstract against release 1.4's       equal in size, pins, supply pins, obstructions
Flat timing, slow                    fails: three flag bits of the port register,
                                     worst -2.6 ps (4 ends, -6.3 ps)
Flat timing, fast                    passes; link budgets 25.6 and 18.4 ps
Scan shift                           4 tile and 19 top chains pass
Four-state reset                     passes at both levels
Splat loop at 667 ps                 +78.5 ps, 128 gate enables, no exception
Reset arcs at 667 ps                 575.2 ps at the slow corner (``ring_out_valid``)
Tile insertion and spread            86.0 to 106.0 ps; spread 20.0 ps, fails
IR split                             top 2.12% on VSS, fails; tile 0.65%
Floorplan                            the spine cut, 1,088 nets (83.1%), open
Spares, both levels, and self-test   pass
==================================== ==========================================

Flat timing counts the port budgets from the register nearest the mean of
all 83,769 registers of both levels, a tile's, where sign-off counts from
the top's own, and so reads the three slowest flag bits 2.6 ps short where
sign-off reads the top +0.4 ps. Each miss has its row in
``signoff/pending``.

7 Twelve-tile part
==================

The top bench's triangles run of the twelve-tile part now also walks each
tile alone, with bins whose triangles put each edge through pixel centres
at every bit weight of its value (``eco/occ12_bench_walk.patch``). Sign-off's
bench, coverage and mutants checks on the part's top with the walk
(``build/signoff/occ12-bench``) passed: 100% of lines and branches, 29 of
30 mutants and 19 of 20 control mutants caught. Mutant 8 is now caught;
16 and 103 survive. Mutant 16 changes nothing: the equivalence checker
proves the queue with the mutant equal to the part's queue from a reset
(``make occ12-mutant16``). The part's layouts were rebuilt with the new
bench and keep their final DEFs. Those checks' rows of
``runs/signoff.csv`` are renewed in the part's next release run.

8 Not run
=========

The top was not signed off with ``--record`` or ``--release``, and the
release run from a clean clone was not made. The hand-off of the grade was
not gathered. The grid of section 15 of the specification was not derived
again.
