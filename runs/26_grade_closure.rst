==================================================================
Run 26: the 1.5 GHz grade's top, port skew, drop and flat timing
==================================================================

1 Purpose
=========

Run 25 left the grade's top with two sign-off misses: the sample port's
registers stood 38.2 ps from the mean clock arrival, where sign-off allows
a register on a port path 5% of the period (33.35 ps), and the top dropped
2.12% on VSS against its share of 2.0%. Flat timing across both levels
also failed at the slow corner. This run fixes all three in the flow. The
grade's tile is run 25's and was not rebuilt. The top was built at six
threads in ``build/flow/1500`` from commit ``9724141`` to ``6d8d0e2``,
with trials of the window stage in a copy of that folder.

2 Port registers and the mean
=============================

Sign-off compares each port register's clock arrival, midway between its
early and late edges, with the mean arrival of all the top's registers,
the figure of ``mean_clock_arrival``. The port register's 288 flops are
under 5% of them, so moving its branch hardly moves the mean. Run 25's
window stage had taken the branch delay that balanced setup and hold.

Run 25's final top was read again with sign-off's parasitics, with the
branch's delay buffer swapped for each cell in turn:

==================== ============== ============= =============
Delay buffer         From the mean  Setup, slow   Hold, fast
==================== ============== ============= =============
``BUFx6f`` SLVT      -38.2 ps       +0.3 ps       +0.2 ps
``BUFx4f`` LVT       -33.0 ps       +4.7 ps       -2.1 ps
``BUFx3`` LVT        -31.7 ps       +5.7 ps       -2.7 ps
``BUFx2`` LVT        -28.2 ps       +8.8 ps       -4.2 ps
``BUFx4f`` RVT       -27.0 ps       +9.9 ps       -4.3 ps
==================== ============== ============= =============

Each picosecond of arrival at the slow corner costs about 0.43 ps of hold
at the fast one. Read end by end, 205 of the 288 ends had under 3 ps of
hold with 16 to 28 ps of setup, and the only ends short of setup were the
three copies of a slot's valid or last bit, which share one port buffer.
A later branch therefore needs hold from the cells that drive the ends,
which their setup can pay for.

3 Window stage
==============

The window stage (``flow/grade/window.tcl``) was changed in steps. The
table gives the sample port's worst ends after each, one corner a session
on the flow's extraction, with sign-off's reading where one was made. Step
a is the first top with the new grid of section 5.

==== ================================================== ========= ========= ===================
Step Change                                             Setup     Hold      Sign-off
==== ================================================== ========= ========= ===================
a    branch delay among those within 28 ps of the mean, -2.7 ps   -4.3 ps
     run 25's weakening of drivers
b    each driver takes the best port buffer size and    +0.9 ps   +0.8 ps
     threshold voltage for its ends
c    a flag's three copies take a pad each and their    +3.0 ps   +3.6 ps   +0.07 / +1.9 ps
     buffer a stronger cell
d    triangle skid on LVT, six rounds                   +2.1 ps   +3.1 ps   +1.7 / +2.5 ps
e    ``smp_ready`` an end of the control branch         +2.1 ps   +3.1 ps   +1.7 / +2.5 ps
f    grid of section 5 from 2.0 um                      +1.1 ps   +1.7 ps
g    SLVT port buffers, eight rounds                    +1.3 ps   +1.6 ps
h    the best round kept, the buffer in front of each   +2.3 ps   +2.8 ps   +2.8 / +2.2 ps
     driver chosen too
i    aims of 2.5 ps of setup and 4 ps of hold           +1.2 ps   +3.3 ps   +2.3 / +2.6 ps
==== ================================================== ========= ========= ===================

In step a the three copies of a flag bit had 16 ps of setup and -4.3 ps of
hold, and their buffer, ``BUFx3``, could not be weakened: ``BUFx2`` drove
the three flops and their wire about 15 ps slower at the slow corner and
left one copy 2 ps short of its setup aim. Step b chooses among every cell
at once and stopped there too. A pad adds about 1.7 times more delay at
the slow corner than at the fast one, where an end's own trade of setup
for hold is about 2.3, so padding all three copies and making their buffer
stronger again (step c) widens their common window by up to some 9 ps a
pad.

Sign-off of step c read the whole top at +0.07 ps of setup, on the
triangle valid into its skid's ready flop, through four gates, where the
flow's extraction read more than 3.4 ps. Sign-off and the flow extract
with the same rules, but sign-off's parasitics give the top's nets 0.86
times the capacitance and 1.02 times the resistance (median over nets) and
its clock arrivals about 2% later. The triangle skid's flops went to LVT
(step d), which takes about 8 ps off their setup time, and the path left
the worst list. Step d was signed off whole, with ``SIGNOFF PASS
occ_1500``, the port registers 21.0 ps from the mean and VSS at 1.54%.

4 smp_ready and flat timing
===========================

Flat timing of step d failed at the slow corner on ``smp_ready`` alone:

.. code-block:: text

   NOTE  port reference           g_tile[13].u_tile/u_splat.g_bank[0].u_bank.g_pixel[9].depth_q[13]$_DFF_P_/CLK, clock early 300.280, late 348.431 ps
   FAIL  max_slack                1 endpoints under 0, 1 not listed; smp_ready -3.3

Across both levels the budgets count from the register nearest the mean
of all 83,769 registers, a tile's. Its early edge stands about 6 ps before
that of the top's own reference, so the output reads 6.1 ps less than the
+2.8 ps that sign-off gives it. Step e makes ``smp_ready`` an end of the
control branch with a setup aim of 9 ps. The stage then sizes its port
buffer, and the pin reads +8.4 ps each corner alone, limited by the west
reset synchronizer's release on one of the latest leaves. Flat timing of
step e passed at both corners, by 0.1 and 0.3 ps.

Two other changes were tried on the layout of step e and not taken. The
reset synchronizer on a branch of its own, 10 ps before the mean, left the
push and ready flops 1.3 ps of hold. The push and ready flops and their
gates placed beside their pins read -22.8 ps at ``smp_ready`` and -34.2 ps
at the port register, because the flops' outputs then crossed the 48 um to
the skid's logic instead.

Flat timing reads the port's inputs about 2 ps less hold than sign-off
does, and after step h two port register ends read -0.1 and -0.0 ps at the
fast corner. The aims of step i move 0.5 ps from setup to hold, where
sign-off had 0.6 ps more setup than hold left.

5 Power grid
============

Section 15.8 of the specification derives the grade's top grid. The VSS
drop of run 25 stood at the west edge, 60 um from the nearest VSS bump,
with the current running sideways on M8. The grade's M8 straps are 1.7 um
wide, two of each supply in every 10.8 um, 63% of the layer against
release 1.4's 30%, with M9 and the bumps unchanged.

With the first strap at 4.0 um, the last VSS strap stood past the core's
north edge, and the VDD M9 straps ran 0.8 um north to it. The abstract
comparison failed on every VDD pin:

.. code-block:: text

   FAIL  supply_pins  of 2 supply pins: 1 changed (VDD: 42 only in reference (M9 RECT 105.76 2.151 107.36 230.319, ...), 42 only in candidate (M9 RECT 105.76 2.151 107.36 231.11, ...))

From 2.0 um (step f on) the 42 pairs end inside the core and the
comparison passes. The drops at sign-off are below.

==================================== ========== ========== =====================
Top                                  VDD        VSS        Worst place
==================================== ========== ========== =====================
Run 25, release 1.4's grid           1.39%      2.12%      clock leaf, west edge
Step d, M8 from 4.0 um               0.94%      1.54%      clock root, south edge
Step i, M8 from 2.0 um               0.87%      1.77%      clock root, south edge
==================================== ========== ========== =====================

6 Sign-off
==========

The final top (step i, flow of ``6d8d0e2``, final DEF ``f4cfc74b`` in its
first eight hex digits) passed a whole sign-off run, recorded with
``--record``, and then a run with the release bars (record 22 of 22). The
tile is run 25's and passed a run with the release bars beside it (record
16 of 16).

.. code-block:: text

   SIGNOFF PASS occ_1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/clk: 0.021468 ns (at most 0.03335), u_dispatch.u_skid.in_q[82]$_DFF_P_/CLK at 0.3069, mean 0.3284; 0 of 690 port registers over
   drop/VSS: 1.7714 % (at most 2), 12.4 mV at clkbuf_0_clk (222.102, 2.16)
   SIGNOFF PASS occ_tile_1500: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The table sets the grade against release 1.4 (run 22), each on sign-off's
figures.

=============================== ==================== ====================
Figure                          Release 1.4          Grade, run 26
=============================== ==================== ====================
Clock                           741 ps               667 ps
Setup, tile / top               +11.3 / +1.1 ps      +29.2 / +2.3 ps
Hold, tile / top                +8.7 / +5.4 ps       +8.2 / +2.6 ps
Flat timing, setup / hold       +3.0 / +4.0 ps       +5.4 / +0.4 ps
SLVT, tile / top                7.7% / 5.1%          10.9% / 4.2%
Placed cells, tile / top        15,845 / 24,608      15,745 / 24,716
Tile utilization                67.4%                67.0%
Hold buffers in all             5,271                4,536
Power, tile / top               4.852 / 92.03 mW     5.48 / 106.2 mW
Static drop, tile / top         0.51% / 1.79%        0.65% / 1.77%
Port registers off the mean     within 5% of 741 ps  21.5 ps (5% is 33.35)
Tile clock insertion            86.8 to 108.7 ps     86.0 to 106.0 ps
Sustained rate, burst           7.97, 1.0            7.97, 1.0
=============================== ==================== ====================

The grade's power is at 1.5 GHz and release 1.4's at 1.35 GHz, both on the
sustained workload at the typical corner.

7 Own checks
============

The project's own checks ran on the final build, with sign-off's
extraction where a check reads it.

==================================== ==========================================
Check                                Result
==================================== ==========================================
Equivalence, both final netlists     proved equal to the grade's RTL
Abstract against release 1.4's       equal in size, pins, supply pins, obstructions
Flat timing, slow / fast             +5.4 / +0.4 ps, link budgets met
Scan shift                           4 tile and 19 top chains pass
Four-state reset                     passes at both levels, RTL and netlist
Splat loop at 667 ps                 +78.5 ps, no exception
Reset arcs at 667 ps                 567.0 ps at the slow corner (``ring_out_valid``)
Targets                              pass; the tile's spread of 20.0 ps is open
IR split                             top 1.77%, tile 0.65%, 2.41% added
Floorplan                            passes but the spine cut, 1,088 nets (83.1%), open
Spares, both levels, and self-test   pass
==================================== ==========================================

The rows ``occ_1500:clocks:port_skew/func/SS/clk``, ``occ_1500:ir:drop/VSS``,
``flat_timing_1500_sample_inputs`` and ``1500_ir_split_top`` are removed
from ``signoff/pending``. The grade's hand-off was gathered from this build
(``make grade-handoff``): 25 files at the top and 23 in the tile, with the
pin maps and a manifest for each.

8 Other parts
=============

The run's changes to shared files (the grid's M8 settings, the grid stage's
settings and the hand-off's pin maps) leave the other parts as they were.
``make metal occ12`` in the working tree with the flow of ``bd71075``
rebuilt release 1.4's chain and the twelve-tile part, and every final DEF
kept its checksum: the sixteen-tile top and tile of releases 1.1 to 1.4
and the twelve-tile part's (``8cd2d6b3`` and ``42dbe700``, first eight hex
digits, as in run 24).

9 Not run
=========

The release run from a clean clone (``make signoff`` with all three
parts, then the grade's runs with the release bars) was not made, so the
twelve-tile part's bench, coverage and mutant rows are not yet renewed, and
the grade's hand-off above comes from the working build. The spare plan's
reach (specification, section 15.7) was counted again on the new top by a
probe of the flow's extraction, not by an own check of the project: 93.4%
of the 6,276 top registers with a timed data pin keep 60 ps of setup
(88.7% on run 25's top).
Steps d and i were signed off whole. Steps c, e and h were read by
sign-off's timing check alone (with its clock check for c and h), and
steps a, b, f and g by the flow alone.
