=====================================================================
Run 28: release 1.8, the ring's clear generation and overlapped bins
=====================================================================

1 Purpose
=========

Two faults of release 1.7 were found at the top's ports. A ring reset a
few nanoseconds after a control transfer that carries an ``ERROR`` clear
still cleared the core's ``ERROR.lane`` once more (design review M4), and
the twelve-tile part's sample port stalled inside one-pixel bins of the
sustained workload (design review M6). Release 1.8 mends both in the top's
RTL of both parts (``eco/occ_ring_generation.patch``,
``eco/occ_bin_overlap.patch``) and tests both (``eco/bench_1_8.patch``).
Both levels of the sixteen-tile part are built afresh from the mended
sources by the same flow as the twelve-tile part (``flow/parts.mk``,
``flow/occ16/occ16.mk``), so the chain of ECOs and metal-only changes of
releases 1.2 to 1.7 is no longer part of the build. This record covers the
mends, the tests, the new layouts and their sign-off on the working build.

2 Ring reset after a clear
==========================

Release 1.7's ring took its clear generation from the first status sample
that it loaded after its own reset. The core's status sender holds its
request and data through a ring reset, so that sample can have been taken
before a clear cut by the reset landed in the core. The ring then reloaded
the old generation, and the core read the difference from its echo as a
second clear, dropping a bit set by a stray slot in between. The ring now
counts two status loads after its reset. It takes the generation from the
second, which the core launches only after it has seen the acknowledge of
the first, that is after the reset has ended, and marks the control set
pending at the same edge. The reload after a ring reset alone therefore
sets ``STATUS.loaded`` within 15 R + 12 C (under 84 ns) of the rise of
``ring_rst_n``, against 7 R + 4 C before (specification, section 6.2).
That bound is derived there and no bench run times it; the core reset's
reopening bound of 9 R - 6 C stays timed by the ``core_reset`` run.

The top bench's ``reload`` run sweeps 32 ring resets, 4 to 6 ring cycles
long, over the first 40 ns after the ring edge that takes byte 3 of a
write of 1 to ``ERROR``, with a slot on lane 7 (at or above L) taken once
the clear has landed where the reset leaves room for it, and checks that
``ERROR`` reads 1 after the reload and that a clear written after it
clears. On release 1.7's RTL it fails on both parts:

.. code-block:: text

   BENCH FAIL reload seed 11, 8184.722 ns: ERROR reads 0x0000, expected 0x0001:
   a ring reset 16.11 ns after a clear's byte 3 (25.09 ns long) cleared ERROR.lane,
   which the slot on lane 7 had set 9.46 ns after byte 3, once the clear had landed

The twelve-tile part fails alike, at a reset 15.98 ns after byte 3. On
release 1.8's RTL all 32 resets pass on both parts, 24 of them with the
slot between the clear and the reset.

The sweep catches the fault with little to spare. On release 1.7 exactly
one of the 32 steps fails in each run. Its failing resets lie 10.6 to
20.1 ns after byte 3 in one of the six phases of the status transfer and
10.6 to 15.1 ns in the next, and the 1.25 ns steps with the rotating phase
hit that window at least once. Release 1.7 failed on every one of seeds 1
to 20 at both parts, and release 1.8 passed on all of them.

The two extended runs take the top bench's twelve runs to about 50 s in
the simulator (46.5 s in run 27), above the 40 s that sign-off's help
asks for all runs together. The longest run, ``crossing``, takes about
11 s, and no sign-off check failed on the time.

3 Overlapped bins
=================

At twelve tiles lanes 4 to 7 own one tile, two banks. Bins passed the
triangle stream and the merger one every 11 cycles at best, in bin order:
a list's third triangle waited for the credit of its first, and the merger
requested a bin only after the fourth beat of the one before. After a burst
of closes the last bin therefore held its bank beyond the close of the
lane's next bin, and the bin after that waited whole in the skid buffer.
Three changes of the top overlap consecutive bins:

* the merger requests the next bin once the open bin's first beat has
  arrived (the other three follow on the next cycles, and the next tile's
  first beat cannot arrive before five cycles), and returns the bank with
  that first beat;
* the request and the bank return leave the merger without a flop of
  their own, since each meets a stage flop on its way out, which saves a
  cycle on each;
* a list's last beat that finds no credit waits in a one-beat park
  register and the triangle order moves on, so the next bin's beats pass
  it; a later beat for the parked tile waits until it has left.

Each step was judged on draws of the sustained workload at twelve tiles
with 24 bins a lane and bins 4 to 7 of each lane on one pixel, in a copy of
the top bench (the committed bench runs two such draws, section 4). The
figure is the least ``burst_samples_per_cycle`` of each draw.

================================================ ============ ==============
RTL                                              Draws        Below 1.000
================================================ ============ ==============
release 1.7                                      200          8 (0.872 to 0.991)
merger requests on the first beat                360          2 (0.940, 0.944)
and the bank returned with the first beat        360          2 (0.965, 0.967)
and the park register                            360          1 (0.982)
and request and return without their flops       1,000        0
================================================ ============ ==============

The rates of runs of long lists were measured in the same copy, with eight
lanes, S = 128, both sources ahead and ``msk_ready`` high, as the mean
interval of the merger's fourth beats over the middle half of 96 bins. The
merger's own rate is the shortest interval between fourth beats with
``msk_ready`` low 2% of the time for 150 cycles, so that finished bins
queue up. The new rates stand in specification sections 7.1.1 and 5.3.

======================================== ============ ============
Case                                     Release 1.7  Release 1.8
======================================== ============ ============
P = 4, sixteen tiles                     27.0         16.1
P = 4, twelve tiles                                   18.8
P = 5, both parts                        43.0         28.0
P = 6, both parts                        59.0         44.0
P = 7, both parts                        75.0         60.0
merger, S = 24, P = 1, sixteen tiles     11           6
======================================== ============ ============

4 Testbenches
=============

The top bench is held to twelve runs, so the patch extends two. The
``reload`` run adds the sweep of section 2. The ``workload`` run keeps its
first phase for ``samples_per_cycle`` and adds the eight lanes in step
(S = 128, P = 2, every bin closing in the same beat) and two draws of 24
bins a lane, and fails on any cycle in which the port holds a slot of an
open one-pixel bin. ``make occ16-sim`` and ``make occ12-sim`` pass every
run of both benches on release 1.8's RTL. On release 1.7's RTL (``make
release-sim-frozen``) the ``reload`` run fails on both parts and the
``workload`` run at twelve tiles:

.. code-block:: text

   BENCH FAIL workload seed 1, 1296.380 ns: smp_ready low with smp_valid high inside a
   one-pixel bin on lane 0, at beat 514 of 3072: the sample port must take one slot a cycle there
   BENCH FAIL workload seed 1, 3329.684 ns: lanes in step, S = 128 and P = 2: the sample
   port stalled 10 cycles inside one-pixel bins, least 0.962 slots a cycle

The sixteen-tile part passes the new ``workload`` run on release 1.7's RTL
as well.

5 Layouts
=========

The sixteen-tile part is built afresh at both levels with release 1.4's
tile outline and both levels' pin maps, so outline, pins and bumps stay
release 1.4's. Three flow faults were found on the way and fixed for both
parts: the links stage padded every end of the top when no tile output was
under its aim (1,476 hold buffers, setup from +5.6 to -0.8 ps), the tile's
stages took the top's hold margin when a top target was made alone, and a
source folder was not rebuilt when its patch list changed. The sixteen-tile
top also gains a hold round at the input ports with one corner to a
session, since both corners together read the sample inputs' hold about
5 ps better than sign-off does. The twelve-tile part is built again by its
flow, whose tile comes out as release 1.7's.

============================== =========== =========== =========== ===========
Flow, final stage              16 tile     16 top      12 tile     12 top
============================== =========== =========== =========== ===========
Setup, slow corner             +27.1 ps    +5.2 ps     as 1.7      +10.1 ps
Hold, fast corner              +10.9 ps    +4.4 ps     as 1.7      +5.0 ps
Area, utilization              3,077 um2   82,544 um2  as 1.7      62,084 um2
                               67%         79%                     78%
Router violations              0           0           0           0
============================== =========== =========== =========== ===========

The table holds the sixteen-tile top of its second build, on the grade's
M8 straps (section 6). That build moved the sample skid's registers, and
the flow gate read the tail entry of ``smp_data[103]`` 3.4 ps short of
setup behind a hold buffer of the clock tree stage. The input port hold
stage now also takes out such a buffer where the slow corner alone reads
its end short of setup and every end that it reaches keeps 5 ps of hold at
the fast corner alone, counting half the buffer's slow delay there. Two
came out, and the flow gate passed at every corner and mode. The top's
busiest spine cut carries 1,067 nets (81.5%, row
``floorplan_occ16_top_spine_cut``), and its tile's clock arrivals spread
18.8 ps, within the tree's 20 ps bound.

The 1.5 GHz grade takes release 1.8's patches through its sources. Its
benches pass, with the grade's top in lockstep with release 1.8's
sixteen-tile top, but its layout flow stops at the skid clock stage (no
clock tap reaches the data branch's aim of 7 ps). The grade was not closed
again, and its layout is no longer built in CI.

6 Sign-off
==========

Both tiles passed a whole run with ``--record`` on the working build and a
run with the release bars:

.. code-block:: text

   SIGNOFF PASS occ16_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ16_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ12_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ12_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The sixteen-tile tile reads +29.2 ps of setup, +10.1 ps of hold, 4.804 mW,
0.47% and 0.42% of drop, 100% of 291 lines and 99 branches and 30 of 30
and 20 of 20 mutants. The twelve-tile tile's run wrote its rows of
``runs/signoff.csv`` again with no change, since its layout is release
1.7's.

The first whole run of the sixteen-tile top, on release 1.4's M8 straps,
failed two checks and passed the other 27:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.0653 % (at most 2), 14.5 mV at clkbuf_8_7__f_clk (222.102, 175.5)
   ERROR rtl          0 of 1 items passed
           error run: read_slang: yosys exited with -9: no output
   SIGNOFF FAIL occ16 (not signed off): 27 passed; failed: rtl, ir

The RTL read (12.8 GB) was killed when the machine ran out of memory with
the twelve-tile part's checks and test builds beside it, so it says
nothing of the design. The
drop is local: the 23 pins above 12 mV lie at row ends beside the tiles
and the center column, the worst at a clock buffer of the tree's eighth
level, while the mean drop on VSS is 4.8 mV. The top then took the
grade's M8 straps (section 5), and its second whole run gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.93086 % (at most 2), 6.52 mV at clkbuf_leaf_2_clk
           pass drop/VSS: 1.7229 % (at most 2), 12.1 mV at clkbuf_8_7__f_clk (222.102, 175.5)
   PASS  mutants      2 of 2 items passed
           note: survivor 104 (control): g_tile[9].u_tile.u_ctrl.pop inverted as the condition of 'read_ptr_q <= ~read_ptr_q;'
   SIGNOFF PASS occ16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The grade's straps take the drop on VSS from 2.07% to 1.72% and on VDD
from 1.32% to 0.93%, with the worst point still at the same clock buffer.
The top reads +5.4 ps of setup, +2.3 ps of hold and 93.97 mW (release
1.7's top: +1.1 ps, +5.6 ps, 92.03 mW), with coverage of 100% of 833 lines
and 322 branches, 30 of 30 mutants caught (one more proved equivalent) and
19 of 20 control mutants, the survivor being mutant 104 of the triangle
queue as in releases 1.1 to 1.7 (row ``mutant_survivor_occ16_104``). Its
rows of ``runs/signoff.csv`` are this run's.

Two top runs side by side do not fit in the machine's 47 GB: each run's
own process holds 13 to 17 GB, and the RTL read and the mutants' proofs
take 8 to 14 GB more. The twelve-tile top's whole run was therefore
stopped at 21:04, after its layout checks had passed (slack, corners,
crossings, routing, LVS, grid, RTL read), so that the sixteen-tile top's
could finish; it was not run again. A run of its bench, coverage and
mutants groups on release 1.8's RTL before the bench patch passed (29 of
30 and 19 of 20 mutants caught, survivors 16 and 103 as in run 27).

7 Not run
=========

* The tops' runs with the release bars and a release run from a clean
  clone (``make signoff``), which now runs the eight level runs one after
  the other, and the hand-offs.
* The own checks that read sign-off's reports (flat timing across both
  levels, the IR split) and the scan shift, reset and splat loop
  simulations and arcs checks on the new layouts.
* ``.ci/run`` on a clean clone of the release's commit.

Run 29 (``runs/29_release_1_8_signoff.rst``) made the release run from a
clean clone, with the tops' runs with the release bars, the own checks and
the hand-offs.
