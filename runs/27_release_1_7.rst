=====================================================================
Run 27: release 1.7, the ring's mends on both parts
=====================================================================

1 Purpose
=========

Three faults were found at the top's ports of releases 1.4 and 1.5. After
an odd number of ``ERROR`` clears a ring reset cleared the core's
``ERROR.lane``. After a core reset the ring answered the second status
transfer with ``loaded`` clear instead of the first. The RTL's assertions
stopped a simulation of scan shift. Release 1.7 mends all three in the RTL
(``eco/occ_ring_reset.patch``, ``eco/occ_scan_checks.patch``) and tests
each (``eco/bench_mend.patch``). The sixteen-tile part takes the change in
the top's metal layers of release 1.4 with spare cells of release 1.3
(``flow/mend/mend.mk``), and its tile stays release 1.4's. The twelve-tile
part is built again by its own flow from the mended sources. This record
covers the mends, the tests, the logic difference and its spare map, the
routing and masks, the twelve-tile part's new layouts, the 1.5 GHz grade
on the mended sources, and the sign-off of both parts on the working
build.

2 Mends
=======

The ring resets its clear generation with the ring, while the core keeps
its echo at the generation of its last clear, so after an odd number of
clears the two no longer pair. The ring then read ``ERROR`` as 0, and the
reload carried generation 0, which the core took as a clear. In release
1.7 the ring takes its generation from the echo of the first status sample
that lands after its own reset, and the control crossing sends nothing
before that sample (``occ_xfer_send``'s ``SEND_AT_RESET``, clear for the
control side). A write before it rides on the first transfer, and a clear
written before it flips that transfer's generation.

The reload request read ``loaded`` from ``status_ring``, the ring's copy,
which is loaded at the same edge at which the capture pulse is high, so it
read the previous sample. It now reads ``status_held[4]``, the held status
that is landing, which stays put while its request is high. Both new reads
of the held status are crossing ends, declared in each top's crossing list
as the held data's other ends are; the SDC bounds every path between the
two clocks by one core period already.

Every assertion of the tile and the top now disarms while ``scan_mode`` is
high and arms again only after reset edges in functional mode, in the ten
modules that hold them. Synthesis drops the arming logic, and both tiles'
synthesized netlists equal release 1.4's and release 1.5's.

3 Testbenches
=============

The top bench is held to twelve runs, so three runs are extended and the
tile bench gains one run (``scan``). ``make mend-sim`` passes all 22 runs
on release 1.7's RTL, and the twelve-tile part's and the grade's benches
pass as well. On the RTL without the mends each of the four runs below
fails on both parts (``make mend-sim-frozen``):

.. code-block:: text

   occ_tile_tb +test=scan +seed=10 without the mends
   ERROR: build/eco/source_1_4/rtl/tile/occ_ztest.sv:249: [ProcAssertFail] immediate assertion failed
   occ_tb +test=core_reset +seed=6 without the mends
   BENCH FAIL core_reset seed 6, 477.575 ns: smp_ready and tri_ready high 50.184 ns after rst_n rose, bound 40.554 ns
   occ_tb +test=ring_reset +seed=7 without the mends
   BENCH FAIL ring_reset seed 7, 5553.046 ns: ERROR.lane after a ring reset (clears before the slot: 1): register 5 reads 00000000, expected 00000001
   occ_tb +test=both_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8 without the mends
   ERROR: build/eco/source_1_4/rtl/tile/occ_ztest.sv:249: [ProcAssertFail] immediate assertion failed

The core reset test times each release of ``rst_n`` against 9 R - 6 C
(40.55 ns, specification section 6.2). Over 100 seeds of eight releases the
mended RTL reopens the ports in 3.8 to 26.4 ns at 16 tiles, and every seed
fails without the mend, where a ring copy with ``loaded`` set delays the
reopening to 48.0 to 55.8 ns. The scan test shifts 40 edges at 10 ns with
one tile mid-raster and its previous bin waiting in the pack buffer, which
is what trips the z-test's check, then applies both resets and checks
traffic again.

4 Logic difference and spare map
================================

The mended top is synthesized with release 1.1's operator choices, and its
netlist is compared with release 1.1's register by register. The new
register ``u_ring.status_seen`` is added to a copy of release 1.1's netlist
with its data pin held low, so that every register has a partner
(``flow/mend/new_register.py``). Exactly three registers change:
``u_ring.generation_q``, ``u_control_send.pending`` and
``u_ring.status_seen``. The difference report lists their cones in both
netlists, and the registers that the map's cut pins reach, with the new
register on its spare flop, are exactly these three.

The map (``flow/mend/map.csv``) joins 41 pins. It uses eleven spares of the
clusters ``spine_s07`` and ``south_4``, 10 um and 17 um from the ring's
registers (specification, section 13.7): the scan flop, two inverters, a
NAND2, a NOR2, an AOI21 and the AO22 of ``spine_s07``, and an inverter, the
AO22 as an AND2, the NOR2 and the AOI21 as a NOR2 of ``south_4``. Two pins
of release 1.4's cells move, the write term on the AO21 that drives
``pending`` and the ``loaded`` input of the AO331 in front of it. The spare
flop is cut into the ring's chain in front of ``u_status_recv.data_q[17]``,
whose clock leaf and scan enable it joins. The top layout and its picture
of the changed region are below (``make mend-picture``).

.. image:: 27_metal_region.png
   :alt: changed nets of release 1.7 over the top's placement
   :width: 300px

5 Routing and masks
===================

Three of the nets that the change joins run on M4 and M5 in release 1.4:
the ring's reset term ``_07906_`` (28 pins), the clock leaf
``clknet_leaf_3_ring_clk`` (40) and the scan enable ``net118`` (40). The
metal stage (``flow/metal/metal.tcl``, now with its top layer a setting)
therefore routes the 24 changed nets on M2 to M5, with the other 27,046 nets
held as special wires. The router ended with no violation after five
iterations, and no held net changed. The longest new nets are
``pending_next`` (25.2 um), ``written_seen`` (25.2 um), ``seen_n`` (24.8 um)
and ``adopt`` (20.6 um); the reset term grew to 64.0 um.

The mask comparison finds the macro's GDS changed on M1 to M5 and V1 to V4
only (46 layers compared), and fails on a copy with one M6 shape moved. The
tile's DEF, netlist and parasitics equal release 1.4's byte for byte, and
the check fails on a copy with one cell moved.

The paths through the new nets, read with the flow's extraction, keep
+395.2 ps of setup against the crossing's 741 ps bound (from
``u_status_send.data_q[4]`` through the AO331, the AO21, the NOR2 and the
AOI21 into ``pending``) and +39.3 ps of hold (the spare flop's output into
the next chain flop).

6 Twelve-tile part
==================

The part's flow ran again on its mended sources. The tile's synthesized
netlist is release 1.5's, and its final DEF kept its checksum
(``42dbe700``, first eight hex digits). The top is new (final DEF
``72c9310e``; release 1.5's was ``8cd2d6b3``). Its busiest spine cut
carries 829 nets (63.3% of the tracks, 814 and 62.2% in release 1.5).

7 The 1.5 GHz grade on the mended sources
=========================================

The grade takes the same patches after its own, and its top bench runs in
lockstep with release 1.7's top. The window stage of its routed top stopped
in its third round: a port buffer in front of a gate had no end within
two cells, and the minimum over no ends failed. Such a buffer is now left
as it is. The rebuilt top then reads ``smp_ready`` at -2.3 ps of setup at
the slow corner in the flow, with the stage's best round at -11.3 ps
against its aims, where run 26's top read +2.3 ps at sign-off. The miss is
listed in ``signoff/pending`` (``occ_1500:slack:output_setup/func/SS``), so
the flow gate reads it as open. No closure attempt was made on the mended
sources, and the grade was not signed off again.

8 Sign-off
==========

Every run below is on the working build, whose layouts were made from the
committed sources and scripts of this run. Before the tops' runs with the
release bars, ``make -j 2 mend occ12`` at commit ``f780dab`` found every
stage up to date, since each stage is stamped with its inputs' content.
Each of the four levels passed a whole run with ``--record`` and a run
with the release bars:

.. code-block:: text

   SIGNOFF PASS occ_tile_mend: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ_tile_mend: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ12_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occ12_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_mend: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS occ_mend: 31 passed; not applicable: antenna, rebuilt, faults

The sixteen-tile top's figures, against release 1.4's (run 22):

======================== ================ ================
Figure                   Release 1.4      Release 1.7
======================== ================ ================
Setup slack, SS          +1.083 ps        +1.121 ps
Hold slack, FF           +5.369 ps        +5.578 ps
Power, sustained, TT     92.03 mW         92.03 mW
IR drop, VSS / VDD       1.79%            1.79% / 1.12%
Cells added, moved       0, 0             0, 0
Nets routed again        0                24
======================== ================ ================

Its frozen table held every kind it names, the clock tree with the spare
flop as its one exception, and M6 to M9 unchanged. Coverage is 100% of 812
lines and 304 branches. The mutants check caught 30 of 30 (one more proved
equivalent) and 19 of 20 control mutants; the survivor is mutant 104 of the
triangle queue, as in releases 1.1 to 1.4 (``signoff/pending``). The tiles'
coverage is 100% of lines and branches, and their mutants check caught 30
of 30 and 20 of 20.

The twelve-tile top passed its whole run and its run with the release
bars too:

.. code-block:: text

   SIGNOFF PASS occ12: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS occ12: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against release 1.5's top (run 24) it reads +4.2 ps of setup (+3.5), +8.2 ps
of hold (+3.9), 71.23 mW (71.66) and 1.19% of drop on VDD (1.26%), with
23,793 placed cells (21,641), of them 2,931 hold buffers (1,208): 900 on
scan links and 1,932 behind the input ports. Coverage is 100% of lines and
branches, and the mutants check caught 29 of 30 and 19 of 20 with the
triangle walk, mutant 8 among them; 16 and 103 survive as in run 23.

Each top's run with the release bars compared its figures with its
``--record`` run's rows in ``runs/signoff.csv``: the sixteen-tile top's
record check passed 22 of 22 (setup +1.121 ps, hold +5.578 ps, 92.034 mW,
as recorded) in 139 minutes on seven threads, and the twelve-tile top's passed 22 of
22 (+4.211 ps, +8.164 ps, 71.233 mW) in 114 minutes on eight. The two
runs did not fit in memory side by side in their first stages (the free
memory fell to 1 GB), so the twelve-tile run started again once the
sixteen-tile run had reached its mutants.

A run of ``.ci/run`` on a clean clone of ``71d9130``, with an empty home
and nothing else running, passed in 1,824 s. It builds every layout from
the committed files, and its final DEFs equal the working build's byte
for byte (first eight hex digits of their SHA-256):

================== ============ ============
Level              Tile         Top
================== ============ ============
sixteen-tile part  ``57670a30`` ``11932bde``
twelve-tile part   ``42dbe700`` ``72c9310e``
================== ============ ============

9 Own checks
============

On the sixteen-tile part's build every own check passed:

.. code-block:: text

   FLAT TIMING PASS (slow)    max slack worst 4.0 ps
   FLAT TIMING PASS (fast)    min slack worst 3.8 ps
   PASS  link_budget_output   E_out min 6.7 ps at g_tile[12].u_tile/tri_credit, link_min_out 0 ps, 0 of 2144 pins below
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 19 chains
   PASS  chain 18  256 bits back after 129 cycles, inverted
   RESET X PASS               (both levels, RTL and netlist)
   TARGETS PASS (tile), TARGETS PASS (top)
   PASS  ir_split_total       2.29% on VSS, top and tile added, limit 3.0%
   SPLAT LOOP PASS            worst 47.5 ps
   RESET ARCS PASS (slow)     smp_ready 503.7 ps from rst_n against 741.0 ps
   SPARES CHECK PASS          (both levels with their maps; the self-test fails the spoiled tile)
   PASS  mend_tile_def        build/flow/mend/occ_tile/final.def equals release 1.4's
   MASKS PASS: 46 layers compared, changes only on M1,M2,M3,M4,M5,V1,V2,V3,V4

The floorplan check passes but the spine cut (80.2%, open as before). Run
22's reset arcs check read 547.0 ps for ``smp_ready``; the path's cells and
wires are release 1.4's, so the difference lies in the check's reading
since then, not in the layout. The twelve-tile part's build passes every
own check: flat timing (+2.1 ps slow, +9.4 ps fast, link budgets met),
scan shift, the four-state reset check, the targets check (tile clock
spread 19.7 ps), the IR split (1.63% added), the splat loop (+93.2 ps),
reset arcs (460.4 ps), the floorplan check (spine cut 63.3% open), both
spares checks, the flow gate, early sign-off and the equivalence of both
levels. ``make handoff`` gathered release 1.7's sixteen-tile part on the
working build: 23 files for the tile and 26 for the top.

10 Weaknesses and what was not run
==================================

* A ring reset that follows a control transfer carrying a clear by less
  than about 4 R + 4 C can still clear ``ERROR.lane`` once more: the first
  status sample after the reset may have left before the clear landed, the
  ring takes its older generation, and the reload clears the lane again,
  dropping an error set in between (specification, section 3.7).
* ``occ_xfer_send`` launches at every edge of its own reset, so during a
  core reset the status holding register moves while the ring may still be
  loading the transfer that the reset cut. A probe saw the ring load a
  sample about 3 ns after the register moved. In silicon that can give one
  mixed snapshot; the status crossing's later transfers correct it. The RTL
  is not changed for it in this release.
* A write before the first status transfer after a ring reset cannot be
  produced from the pins, since that transfer lands before the ring node can
  answer a packet, so the hold-off of such writes is not exercised.
* The top's scan test is tuned to today's pipeline depths; the runs that
  must fail without the mends would show if it stopped provoking the
  assertion.
* No release run from a clean clone was made for release 1.7. The sign-off
  and own checks above ran on the working build, which make found up to
  date at commit ``f780dab``; a clean clone's CI run rebuilt the same
  final DEFs (section 8), but no sign-off ran on that clone.
