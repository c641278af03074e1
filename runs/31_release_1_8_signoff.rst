=====================================================================
Run 31: release 1.8 signed off from a clean clone, with the skid padded
=====================================================================

1 Purpose
=========

Run 29 passed every level's sign-off, but the sixteen-tile top's flat
timing at the fast corner read two hold misses at the sample skid's head
register (-1.6 ps and -0.6 ps). The flat view counts the input port
budgets from a tile register, and read the skid's ends up to 7.7 ps below
the top's input port hold stage, which had left both ends unpadded at
5.6 and 5.9 ps against its aim of 5 ps.

The stage now pads every end behind an input port that it reads under
9 ps (``PORT_HOLD_PAD_SLACK``), keeping a buffer only where it reads 10 ps
of setup with it (``PORT_HOLD_PAD_SETUP``, commit ``359c3ba``). A first
try that kept the old 5 ps setup margin left a padded tail entry at
+1.4 ps of setup at sign-off (5.7 ps in the stage), which set that
margin. 64 buffers are kept, so the top holds 1,566 hold buffers
(1,502 before). Nothing else in either part changes.

This run is ``make signoff`` on a fresh clone of ``359c3ba`` with an empty
home folder, from 08:20 to 12:00, with the 32 GB swap file of run 29.

2 Results
=========

The clone's routed DEF, final netlists and parasitics equal the working
build's (SHA-256). Every level passed both of its whole runs, and
``make signoff`` ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS occ16_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ12_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ16_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS occ12: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS occ12_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ16: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS occ12: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check ran and passed in all eight runs. The record runs wrote
the sixteen-tile top's new rows of ``runs/signoff.csv``; the other levels'
rows are unchanged.

The sixteen-tile top's figures before and after the change:

============================= ============ ============
Figure (sign-off)             Run 29       Run 31
============================= ============ ============
Setup, slow corner            +5.4 ps      +5.2 ps
Hold, fast corner             +2.3 ps      +4.6 ps
Flat hold, fast corner        -1.6 ps      +1.9 ps
Flat setup, slow corner       +12.3 ps     +14.0 ps
Power, sustained, typical     93.97 mW     93.98 mW
Drop, VDD / VSS               0.93 / 1.72% 0.93 / 1.72%
Hold buffers at the top       1,502        1,566
============================= ============ ============

Every own check of both parts passed: flat timing at both corners (the
twelve-tile top +1.4 ps of hold and +16.0 ps of setup), the IR split,
reset, targets, splat loop, reset arcs, scan shift, floorplan and spares
checks with their self-tests failing on their spoiled copies, and the
equivalence checker's proof of all four final netlists against the mended
RTL (``EQUIVALENT``, exit 0). The hand-offs of all four levels were
written (``occ: hand-off of 24 files with MANIFEST.rst`` for the
sixteen-tile top).

3 Not run
=========

* ``.ci/run`` on a clean clone of this commit; CI runs it on landing.
* The 1.5 GHz grade, whose layout flow still stops at its skid clock
  stage.
