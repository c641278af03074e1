=====================================================
Run 17: hold buffers recovered at their causes
=====================================================

1 Purpose
=========

Release 1.0 (run 16) placed 26,361 hold buffers: 1,480 in each of the 16
tiles and 2,681 at the top, about 9% of all placed cells. The run found
where they sit and took away the causes that the implementation, not the
function, had made, in four attempts on one development build, each a
whole flow to the routed repair round with 8 threads. The RTL (``eac048c``)
and the testbench did not change. The release of the result is run 18.

2 Where the hold buffers were
=============================

The flow's reports now count the hold buffers of each stage by the kind of
path they sit on (``<stage>_hold_buffers.txt``). Each buffer is classed by
the fast corner's shortest path through it: a scan link when it runs from a
flop's output to the next flop's scan input, an input port when it starts
at a port, a tile output when it starts at a tile's pin, a register when it
runs between flops, an output port when it ends at a port, and untimed when
no path passes it. On run 16's routed layout, rebuilt from ``a76c922``:

==================== ============ ============
Class                Tile         Top
==================== ============ ============
Scan link            968          846
Input port           314          1,433
Tile output          0            94
Register             139          307
Output port          59           1
Untimed              0            0
All                  1,480        2,681
==================== ============ ============

The tile's scan links came mostly from the chain order: the chains were
stitched after the first placement in a serpentine by location, so
consecutive flops hung on different leaves of the clock tree, whose
arrivals spread about 27 ps, and shift mode at the fast corner adds 10 ps
of uncertainty to each link. The input port class is the spine links into
the tile (minimum input delay 0 at the mean clock arrival) and, at the top,
the sample, triangle and mask ports, whose minimum delay stays 0.

3 Attempts
==========

Each attempt kept the changes of the ones before it. The figures are the
flow's own, from the routed repair round, with the fast corner's hold
buffers by class (scan link / input port / register / output port; the
tile output class was 0 in every tile reading).

====== ==================================== ================================ ==========================
Try    Change (commit)                      Tile                             Top
====== ==================================== ================================ ==========================
A      chains refilled in clock tree order  763 (14 / 373 / 262 / 114)       not run
       after the tree (``a94a7a3``)
B      hold repair pads only ends that      332 (5 / 284 / 43 / 0)           1,591; setup -1.0 ps at
       miss the hold margin (``4058674``)                                    the sample port skid
C      nets between each port and its port  344; setup +15.0 ps, hold        1,785; setup +2.0 ps,
       buffer kept from repair              +10.1 ps                         hold +3.6 ps
       (``bb641de``)
D      tile links count on 11 ps from the   191 (6 / 156 / 29 / 0); setup    1,341 (1 / 1,321 / 19 /
       top for hold (``f0ed70f``), repair   +25.4 ps, hold +10.3 ps          0); setup +2.2 ps, hold
       round trims hold buffers short of                                     +0.9 ps
       setup (``eb80afc``)
====== ==================================== ================================ ==========================

A. With the chains in clock tree order the tile's scan-link buffers fell
from 555 to 4 after the tree and from 968 to 14 when routed. The other
classes rose (input ports 314 to 373, registers 139 to 262), which the
repair log explained: the layout tool's hold repair pads every endpoint
that lies within its own margin, and 229 of the tile's buffers sat on
paths whose ends had not missed the margin at all.

B. Hold repair was told to pad only the ends that miss the margin
(``tools/pnr_setup.tcl``; the flow's own repair rounds take the tool's
options from there). The tile fell to 332. The top's routed round then
ended at -1.0 ps setup on the sample port's skid: a hold buffer had gone
in front of the port buffer and delayed the head entry, short of setup,
for the sake of the tail entry.

C. Placement now keeps the nets between each port and its port buffer from
repair (``dont_touch``), so that hold buffers go on the branches that need
them. The top's round ended at +2.0 ps setup and +3.6 ps hold.

D. The tile had fixed hold on every spine link as if the top contributed
nothing, while the top fixed its own side too: run 16's flat hold was
+40.4 ps into the tiles and +42.3 ps out of them. The specification's
derivation (Twister-OCC specification, the spine link budget) gives the
tile 11 ps from the top for inputs and nothing for outputs: 22.8 ps
measured at the worst link (``g_tile[11]`` ``rst_n``) on release 1.0, less
6 ps for the flat view and 5 ps for a relayout of the top. The tile fell to
191. At the top, the first routed round ended at -7.8 ps setup at the
sample skid, whose registers share only the first two buffers of the
top's tree with the port budget's reference register, so the derates on
the rest narrow its window (section 5); the repair round now
takes out the slowest hold buffer on such a path where the hold slack
through it stays above the margin without it (+3.8 ps setup, -6.6 ps hold
at ``u_dispatch.u_skid.head_q[206]``), then gives each end that repair
leaves short of hold one buffer at its pin, kept only where setup and hold
then both hold: +2.2 ps setup and +0.9 ps hold, 1,341 buffers.

4 First candidate
=================

A clean clone of ``da412de`` (attempt D with the shift constraints' fix
below) ran ``make signoff`` with 8 threads. The flow gave the figures of
attempt D again, 191 hold buffers a tile and 1,341 at the top, 4,397 in
all. Both levels passed sign-off, and the flat check passed at both
corners. The own checks stopped at the targets check of the tile.

=================================== ============== ==============
Figure (sign-off's)                 Tile           Top
=================================== ============== ==============
Verdict                             SIGNOFF PASS   SIGNOFF PASS
Setup slack, SS                     +30.9 ps       +1.0 ps
Hold slack, FF                      +7.8 ps        +6.6 ps
Cell area                           3,032.2 um2    3,838.2 um2
Power, sustained workload           4.828 mW       91.66 mW
=================================== ============== ==============

Before that run, a development sign-off of the tile had failed slack in
shift mode by 2.7 ps of hold at ``scan_in[2]`` to ``slot_q[8]``'s scan
input, because the shift constraints still gave the scan inputs a minimum
delay of 0 while the layout's repair reads the functional constraints,
where the chain ends are spine links with 11 ps. The shift constraints now
give them the spine links' minimum delays (``0ea5e15``), and the tile's
sign-off configuration the same window; the layout did not change.

The flat check read +31.2 ps of hold into the tiles and +35.0 ps out of
them (run 16: +40.4 and +42.3 ps), and the top's contribution at each tile
link at least 26.2 ps on inputs (budget 11 ps) and 10.0 ps on outputs
(budget 0 ps).

The targets check failed ``tile_clock_insertion``: 94.3 to 120.9 ps
against the limit of 120 ps, where run 16, rebuilt from ``7cf338f`` on the
same machine, read 91.8 to 118.7 ps. Every stage of the tree had moved
later by 1.5 to 3 ps, and most of it came in front of the roots: the clock
pin's net, 100.9 um long with 79 um of it on M5 at the minimum width, about
2.2 kOhm, had 13.06 fF against 12.60 fF in run 16 (the neighbouring wires
had changed with the chains), and from the ideal edge at the pin it brought
the farthest root, ``clk_root_1``, its edge 13.9 ps late with a 43.9 ps
slew. The latest registers are those behind the pixel clock gates of that
root's taps.

5 The tile's clock trunk and the top's closure
==============================================

The pin's net now takes a rule of its own after the tree is built: 0.12 um
on M4 and M5 and 0.16 um on M6, the next widths that the technology's
width table allows (the grid's own M5 straps are 0.12 um), with the
wide-metal spacing (``6415cb7``). On the development build the tile then
read 86.8 to 108.7 ps, its arrivals spread 21.9 ps (run 16: 26.9 ps), and
it routed with no violation. It had 230 hold buffers (5 / 167 / 58 / 0),
since its registers are clocked earlier against the spine links' budgets,
and setup +20.1 ps, hold +10.4 ps in the flow. A development sign-off of
this tile passed every check but the record (cell area 3,032.4 um2, power
4.836 mW, setup +23.2 ps, hold +8.8 ps).

With the new tile view the top's routed round ended at -10.1 ps setup, at
the sample skid's head entries again. The fast corner's shortest path to
``u_dispatch.u_skid.head_q[217]`` showed the cause: the port budget's
reference register (``u_mask_bus.u_east_stage.g_data.data_q[0][18]``, the
one nearest the mean arrival) lies at the east edge, and its clock path
parts from the skid's after two of the ten buffers on the way, so the early
and late derates on about 250 ps of unshared tree narrow the skid's window
at both corners. Setup repair on the global routes pads hold too, and
buffers on nets shared by the head and tail entries delayed the head entry
for the tail entry's hold. Three changes followed, each judged on the
routed round:

====================================== ==========================================
Change (commit)                        Top, routed round
====================================== ==========================================
hold repair on the global routes keeps -9.6 ps setup, +3.3 ps hold; no effect on
the setup margin (``a493da6``)         the tile
hold margin 5 ps at the top, 10 ps in  -0.3 ps setup, +1.9 ps hold, with the tile
the tile (``ceb8c94``)                 built at 5 ps as well, since make had
                                       passed the top's setting to the tile; the
                                       tile then keeps its own 10 ps
a hold buffer that drives more than    +3.3 ps setup, +0.7 ps hold, 1,565 hold
one load is taken out of a late path,  buffers (0 / 1,557 / 8 / 0), with the
and up to three buffers at an end's    tile at 10 ps
pin (``aeab0f8``)
====================================== ==========================================

The top's margin of 10 ps had been set for the flat view of a tile, which
reads a tile's hold a few ps worse than the tile alone. With both margins
at 10 ps the round ended at -2.1 ps setup and -1.0 ps hold.

A second candidate, a clean clone of ``ab34e7c`` with these changes, passed
sign-off at both levels (top setup +1.1 ps, hold +1.0 ps) and the flat
check at the slow corner, and missed it at the fast corner by 0.3 ps of
hold at ``u_dispatch.u_skid.head_q[274]``, which the flow had left at
+0.7 ps with 39.5 ps of setup to spare. The flow's repair had judged that
end on global routes, where it read past the 5 ps margin. The repair round
now takes a second pass on the routed wires as extracted, which pads each
end still under the hold margin at its pin within the setup margin
(``ad91036``). On the development build the round then ended at +3.2 ps
setup and +1.6 ps hold with 1,591 hold buffers, sign-off's slack read
+1.1 ps and +5.4 ps, and the flat check +3.1 ps and +4.2 ps. A second pass
at a 10 ps top margin ended at -1.2 ps setup, so the top keeps 5 ps. The
release of this state is run 18.
