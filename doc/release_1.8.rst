=====================================
Twister-OCC release 1.8
=====================================

1 Release
=========

Release 1.8 mends two faults of the depth occluder ``occ`` in the top's RTL
of both of its parts. Both levels of the sixteen-tile part are built afresh
from the mended sources, with release 1.4's outline, pins, bumps and tile
outline, so that it stays a drop-in for releases 1.4 and 1.7. The
twelve-tile part is built again by its flow, which gives release 1.7's tile
and a new top.

Release 1.8 is signed off. ``make signoff`` on a clean clone of commit
``359c3ba`` (run 31, ``runs/31_release_1_8_signoff.rst``) passed sign-off
at all four levels, each whole with ``--record`` and with the release
bars, and every own check of both parts, and wrote all four hand-offs.

2 Changes from release 1.7
==========================

* A ring reset never changes the core's ``ERROR.lane``. Release 1.7's ring
  took its clear generation from the first status transfer after its
  reset, which could carry a snapshot taken before a clear cut by the
  reset had landed, and the reload then cleared the bit a second time. The
  ring now takes the generation from the second status transfer, which the
  core samples after the reset has ended, and sends the reload only then
  (specification, sections 3.7 and 6.2). The reload after a ring reset
  alone sets ``STATUS.loaded`` within 15 R + 12 C (under 84 ns) of the rise
  of ``ring_rst_n``. A clear carried by a control transfer that the reset
  cut takes effect only if that transfer landed (interface document,
  section 8.3).
* Consecutive bins overlap at the merger and in the triangle stream. The
  merger requests the next bin once the open bin's first beat has arrived
  and returns the bank with that beat, and a list's last beat that finds no
  credit waits in a park register while the next bin's beats pass
  (specification, sections 5.2 and 5.3). A lane of the twelve-tile part
  that owns one tile now keeps one slot a cycle on the sustained workload.
  Runs of bins with five to seven triangles retire one bin every 28, 44
  and 60 cycles (43 to 75 before), and the merger passes a bin every 6
  cycles (11 before).
* The sixteen-tile part's layouts are new at both levels. Its cells, wires,
  netlists, parasitics, timing views and scan chains differ from release
  1.7's, so every view and the test patterns are taken again from this
  release's hand-off (``make occ16-handoff``).

Nothing changes at the pins of either part.

3 Tests
=======

The top bench's ``reload`` run sweeps 32 ring resets over the first 40 ns
after a clear, with a slot on a stray lane after the clear has landed, and
its ``workload`` run adds the eight lanes in step and two draws of 24 bins
a lane, failing on any stall inside a one-pixel bin. Both fail on release
1.7's RTL (the ``workload`` run at twelve tiles) and pass on release 1.8's
(``make release-sim-frozen``, run 28).

4 Sign-off
==========

================== ====================== ======================
Level              ``--record``           ``--release``
================== ====================== ======================
sixteen-tile tile  PASS, 27 passed        PASS, 28 passed
sixteen-tile top   PASS, 29 passed        PASS, 30 passed
twelve-tile tile   PASS, 27 passed        PASS, 28 passed
twelve-tile top    PASS, 29 passed        PASS, 30 passed
================== ====================== ======================

The table gives each level's verdicts in run 31. The tops read +5.2 ps and
+14.2 ps of setup, +4.6 ps and +1.9 ps of hold, and 93.98 mW and 73.04 mW;
the tiles +29.2 ps and +30.0 ps of setup and +10.1 ps and +6.5 ps of hold.
Flat timing reads the sixteen-tile top at +1.9 ps of hold and +14.0 ps of
setup.

5 Open items
============

* The spine cuts (81.5% and 60.1% of the M4 and M6 tracks, against half),
  the sixteen-tile top's surviving mutant 104 and the twelve-tile top's 16
  and 103 (``signoff/pending``).
* Design review M5, the status holding register that moves during a core
  reset.
* The twelve-tile part's one slot a cycle rests on 1,000 simulated draws of
  the sustained workload, not on a bound for every input.
* The 1.5 GHz grade's layout flow stops at its skid clock stage on these
  sources.
