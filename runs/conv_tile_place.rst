.. ----------------------------------------------------------------------------
.. conv_tile_place.rst  First synthesis and placement of the tile
.. ----------------------------------------------------------------------------

==============================================
Run conv_tile: first synthesis and placement
==============================================

1 Run
=====

The tile RTL of commit 61d9823 was taken through synthesis, floorplan, power
grid, global placement, repair and detailed placement with ``make place
LEVEL=conv_tile`` from a clean clone of commit 7977d28, with four threads.
``make check-floorplan equivalence early`` followed. Timing is at the slow
corner (1.08 V, 125 C) with ideal clocks, estimated wires, the functional
SDC's 5% derates and 0.25 ns setup uncertainty, and every flop is a scan
flop. The tool notes behind the figures are quoted in
``tools/logs/conv_tile_first_layout.txt``.

2 Synthesis
===========

The first synthesis gave the figures below. Synthesis cannot map a register
to a scan flop, so it maps to ``sg13g2_dfrbpq_1`` and the floorplan step
replaces each flop by ``sg13g2_sdfrbpq_1``. The area with scan flops is the
one that sizes the floorplan. Synthesis aimed 0.2 ns tighter than the SDC to
leave room for the scan mux.

==============================  ==============
Figure                          Value
==============================  ==============
cells                           11,471
flops                           2,200
clock gates (sg13g2_slgcp_1)    21
cell area as synthesized        197,883 um2
cell area with scan flops       229,838 um2
setup slack by its estimate     +0.031 ns
==============================  ==============

The plan estimated 2,200 flops and 14,200 other cells of 10 um2, 282,000 um2
in all. The flop count matches, and the logic is smaller: 9,250 cells besides
the flops and clock gates, of 9.7 um2 on average.

3 Floorplan
===========

The core was sized from an earlier synthesis of the same RTL draft, with
228,330 um2 of cells including scan flops. The derivation is given below.

===========================================  ====================
Step                                         Value
===========================================  ====================
cell area with scan flops                    228,330 um2
core area at 62%                             368,270 um2
width at 1.4:1 (sqrt(area / 1.4))            512.9 um
core (1068 sites x 190 rows)                 512.64 x 718.20 um
die (4.80 and 3.78 um margins)               522.24 x 725.76 um
utilization of this run's netlist            62.4%
===========================================  ====================

All 279 signal pins are on Metal3 on the east edge, in 17 bands of 42.2 um
from south to north: lanes 0 to 7, the shared controls at mid-height, then
lanes 8 to 15. The floorplan check passed every item on the placed layout.

4 Power grid
============

The grid generator joins two parallel layers with one via array over their
whole overlap. Over a Metal1 rail and the Metal5 stripe above it, that array
ran the full length of the rail with some 1,250 cuts a level, and its Metal2
to Metal4 enclosures closed every vertical track above every rail. The flow
replaces those arrays by single-cut stacks every 23.04 um, whose pads are
0.20 x 0.72 um on each metal.

The stripes of one net then met only through the cells, and OpenROAD's grid
check, which sign-off runs, found each net in many pieces. One Metal4 strap
of each net, 1.2 um wide at the west edge of the core, now joins the stripes.

=======================================  ================  ================
Grid                                     Before            After
=======================================  ================  ================
Metal1 to Metal5 joins on each rail      one array         22 stacks
Metal2 and Metal4 tracks closed a rail   all               1 in 48
VDD pieces found by the grid check       95                1
VSS pieces found by the grid check       96                1
=======================================  ================  ================

5 Placement
===========

Each stage's timing and size are given below. Setup slack and area are read
after the stage's own repair. Hold is timed with ideal clocks and means
little before the clock tree.

==================  ===========  ===========  ===========  ============  =======
Stage               Setup WNS    Setup TNS    Hold WNS     Cell area     Cells
==================  ===========  ===========  ===========  ============  =======
global placement    +1.160 ns    0            +0.199 ns    236,946 um2   12,363
repair              +1.149 ns    0            +0.295 ns    238,996 um2   12,688
detailed placement  +1.075 ns    0            +0.295 ns    238,996 um2   12,688
==================  ===========  ===========  ===========  ============  =======

The placed cells fill 64.9% of the core. Timing-driven global placement
built the reset and scan enable trees within the fanout limit of 8, and the
port buffers added 206 input and 64 output buffers. The worst paths are the
accumulator adds of lane 14 and the reset recovery at lane 5:

::

   g_lane[14].u_lane.acc[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.85    6.78    1.08 (MET)
   g_lane[5].u_lane.acc[7]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    7.99    6.84    1.14 (MET)

The placed netlists after global and detailed placement are equivalent to the
RTL with ``scan_en`` held low.

Commit 4f4c9d9 then wrote the tile's signal layers, Metal1 to Metal4, into the
floorplan, so that placement estimates wires on those layers alone. The
figures moved as follows, and the placement check and equivalence passed
again. The picture ``runs/conv_tile_placed.png`` is drawn from this detailed
placement by ``make picture``.

==================================  ==============  ==============
Detailed placement                  All layers      Metal1 to 4
==================================  ==============  ==============
setup WNS after global placement    +1.160 ns       +0.925 ns
setup WNS after detailed placement  +1.075 ns       +0.972 ns
cell area                           238,996 um2     238,621 um2
placed utilization                  64.9%           64.8%
==================================  ==============  ==============

6 Lane strips
=============

The lanes do not keep to their bands. Each lane's flops spread over 100 to
150 um of height, two to three times its 42 um band, and some lanes sit far
from the east edge (lane 4's flops average 97 um from the west edge). Timing
has 1 ns to spare, so the weight wires are not yet a problem.

Strips were tried in a scratch build. Synthesis kept each lane as a module,
so that every cell of a lane carries its name (1% more area), and the
floorplan fenced each lane into 11 whole rows across the core beside its
pins. The placer closes every region to cells outside it, so the port and
repair buffers and the shared logic all had to fit in the 14 rows of the
control band, and legalization moved cells far. The flow keeps the lanes
unfenced.

=================================  ==============  ==============
Detailed placement                 Without fences  Lane fences
=================================  ==============  ==============
setup WNS                          +1.075 ns       +0.612 ns
average displacement               2.2 um          12.6 um
largest displacement               12.3 um         380.7 um
wire length added by legalization  3%              28%
=================================  ==============  ==============

7 Open items
============

The early sign-off run passed lock, constrained and exceptions, and failed
sdc in shift mode only: the sign-off configuration has no port entry for the
shift mode, while the shift SDC gives every port a delay, driver and load.

Not run yet: clock tree, routing, extraction, the fast corner, IR drop, DRC
and LVS. The scan chains are not stitched, so every scan input still takes
its own flop's output.
