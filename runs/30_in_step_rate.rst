=====================================================================
Run 30: rate of the twelve-tile part with every lane's bins in step
=====================================================================

1 Purpose
=========

The specification's section 7.1.1 stated that the block sustains its full
rate for bins of up to three triangles. On the twelve-tile part this does
not hold when the bins of every lane close in the same beat and are short.
Lanes 4 to 7 own one tile each, whose two banks hold that lane's open bin
and its older one. The older bin keeps its bank until the lists and masks
of the bins numbered before it have passed the triangle stream and the
merger, one bin every 11 cycles at best, and the lane's next bin waits for
the bank with the whole beat. This run measures where the rate is lost.
No RTL, bench or layout changes. The section is corrected with the figures
below.

2 Method
========

The top bench of release 1.8 (sources of commit ``9cddb07``, both parts)
was run with a measuring test added by ``runs/30_in_step_rate.patch``,
which applies with ``patch -p1`` to a part's patched sources
(``make occ12-source``, ``make occ16-source``). The test is not part of
the bench's runs. It runs one phase of 24 bins a lane with the lanes in
step (every bin closes on its last sample), S and P fixed, eight lanes
always busy, both sources always ahead, ``msk_ready`` high and bins 4 to 7
of each lane on one pixel. It counts the cycles with ``smp_valid`` high and
``smp_ready`` low and keeps the bench's checks of every mask. Each point
was run as the simulator runs the bench (``make sim``, tools/), with the
plusargs ``+test=in_step_rate +samples=S +triangles=P +bins=24 +seed=N``.

3 Results
=========

Every run ended with a bench pass, 192 bins and 768 mask beats checked.
Seeds 1, 2 and 3 gave the same cycle counts at every point. The table gives
the samples a cycle with all lanes busy, the stalled cycles and the least
slots a cycle of a one-pixel bin.

====== ===== === =============== ========= =============
Tiles  S     P   Samples a cycle Stalls    One-pixel bin
====== ===== === =============== ========= =============
12     96    3   7.147           275       0.793
12     104   3   7.442           187       0.860
12     112   3   7.716           99        0.926
12     120   3   7.970           11        0.992
12     124   3   8.000           0         1.000
12     96    2   7.670           99        0.914
12     104   2   7.965           11        0.990
12     108   2   8.000           0         1.000
12     96    1   8.000           0         1.000
16     96    3   8.000           0         1.000
====== ===== === =============== ========= =============

S was stepped by 4 from 96 to 160 at P = 3 and P = 2, and every point from
S = 124 (P = 3) and S = 108 (P = 2) up keeps one slot a cycle. Over 115
twelve-tile runs with P up to 3, at 12, 24 and 48 bins a lane, the stalls
equal (B / 2 - 1) x max(0, 16P + 73 - S) cycles for B bins a lane, so the
part keeps one slot a cycle from S = 16P + 73: 121 at P = 3, 105 at P = 2
and 89 at P = 1, which single runs at those sizes confirmed. The rate
falls with longer runs (7.217 at 12 bins a lane and 7.112 at 48, both at
S = 96 and P = 3). Runs at P = 4 do not follow that rule (S = 136 stalls
506 cycles and S = 137 stalls 495), and the section makes no claim for
them.

The rate stays above the estimate of section 7.2, which counts each tile
busy for S + 16P + 24 cycles a bin (12 x 96 / 168 = 6.86 samples a cycle at
S = 96 and P = 3). The rate targets' bins (S = 128, P = 2) and the
sustained workload, whose lanes drift apart, keep one slot a cycle.

4 Not covered
=============

The figures come from the RTL only. The test is kept as a patch outside
the bench, so sign-off's bench, coverage and mutant runs do not include
it.
