.. ----------------------------------------------------------------------------
.. conv_tile_route.rst  Scan, clock tree, routing and GDS of the tile
.. ----------------------------------------------------------------------------

==================================================
Run conv_tile: scan, clock tree, routing and GDS
==================================================

1 Run
=====

The tile was taken from its detailed placement through scan stitching, clock
tree, global and detailed routing, fill and the GDS merge with ``make final
LEVEL=conv_tile`` at commit 6ccc6d8, on four threads. The tile RTL was that
of commit 69f21ea, which puts each lane's enable pipeline and the tile's flag
pipeline behind gates of their own, so the netlist has 38 clock gates. (The
layout was first built from the same RTL before it was committed. Synthesis
of the committed files gave the identical netlist.) ``make views``, ``make
scan-shift scan-broken`` and the whole sign-off run followed. The sign-off results are
recorded in ``runs/conv_tile_signoff.rst``.

From the clock tree on, the flow loads the slow and fast corners together, so
setup is repaired at the slow corner and hold at the fast one. It reads the
functional SDC with the case analysis on ``scan_en`` and ``test_mode``
removed, which leaves the shift paths to hold repair. The tool notes behind
the figures are quoted in ``tools/logs/conv_tile_route.txt``.

2 Scan
======

The 20 clock gates whose enable comes straight from a flop (16 lane gates
and the activation, shadow, threshold and compare gates) were placed in ten
rows beside the clock port with their enable flops, 12 um in from the core
edge. The other 18 gates take their enables from logic and stay where
placement put them. The scan stage then split the 2,200 flops at the median
height into two chains and ordered each one by location, as shown below.

=========================  ==================  ==================
Chain                      0 (south)           1 (north)
=========================  ==================  ==================
ports                      scan_in[0],         scan_in[1],
                           scan_out[0]         scan_out[1]
flops                      1,100               1,100
wire between neighbours    24.3 mm             24.6 mm
longest step               282 um              329 um
=========================  ==================  ==================

Each chain leaves its input pin, runs out to the far edge of its half in
bands of two rows through the eastern half of its flops, and comes back
through the western half. The longest step is the turn at the far edge. The
tile has one clock and no synchronizer, so the chains carry no lockup latch.
The stage checks both, and checks that ``scan_en`` reaches all 2,238 SCE
pins through buffers and inverter pairs with at most eight loads a net.

3 Clock tree
============

The tree was built with clusters of eight sinks at most, 60 um across, and a
skew bound of 0.2 ns. It holds 645 buffers on seven levels, with register
latencies of 1.21 to 1.30 ns. The gates near the port are reached about
0.9 ns before the last register, as the plan intends.

Right after the tree, setup failed by 1.937 ns on 400 endpoints. With
``scan_en`` free, its 5.5 ns input budget and its buffer tree to 2,238 SCE
pins made the worst paths, as the report of the tree shows::

   g_lane[11].u_lane.u_lane_gate.u_cell/SCE (sg13g2_slgcp_1)    8.48   10.42   -1.94 (VIOLATED)
   g_lane[11].u_lane.lane_enable$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    8.90   10.44   -1.54 (VIOLATED)

Setup repair rebuilt that tree (109 buffers removed, 78 inserted, 1,155
cells resized) and closed every path. Hold repair then added 58 buffers.

===============================  ===============  ===============
Clock tree stage                 Before repair    After repair
===============================  ===============  ===============
setup WNS (slow)                 -1.937 ns        +0.423 ns
setup TNS                        -183.4 ns        0
hold WNS (fast)                  +0.024 ns        +0.050 ns
cell area                        249,758 um2      250,756 um2
hold buffers                     --               58 cells, 421 um2
===============================  ===============  ===============

The hold buffers take 0.2% of the cell area, against the target of 10%.

4 Routing
=========

The layer adjustments were chosen at global route. A flat 0.3 on Metal2 to
Metal4 was compared with 0.65 on Metal2 and 0.15 on Metal3 and Metal4, in a
scratch build from the same clock tree. Both closed their overflow and
routed without a violation, but the flat setting started from three times
the overflow. The flow keeps the per-layer setting.

===============================  ===============  ===============
Global route                     0.3 flat         0.65, 0.15, 0.15
===============================  ===============  ===============
first overflow (tracks)          847              244
final overflow                   0                0
global route wire                820.8 mm         815.5 mm
setup WNS at global route        +0.410 ns        +0.403 ns
hold WNS at global route         +0.036 ns        +0.034 ns
detailed route wire              571.4 mm         570.5 mm
router violations                0                0
===============================  ===============  ===============

Antenna repair on the global routes inserted one diode. The detailed router
found 18 more antenna faults and cured them, and ``check_antennas`` found
none afterwards. The signal wire is distributed over the layers as follows.

==========  ============
Layer       Wire
==========  ============
Metal1      9.1 mm
Metal2      155.1 mm
Metal3      319.1 mm
Metal4      87.1 mm
total       570.5 mm
==========  ============

5 Fill and GDS
==============

Fill cells carry only their Metal1 rails, so they are placed after routing.
Decap cells are left out because they break rule M1.b. The routed tile has
13,532 cells and 14,047 fill cells, and its cells cover 68% of the core
(250,761 um2). The GDS merge gives KLayout the LEF files by their full paths,
since paths from the technology file count from the DEF's folder and would
lose the vias. It stops if a cell has no layout.

The flow's own extraction gave the figures below. Both corners are loaded
together, and the nominal rules are used. Sign-off's figures are the ones
that count.

===============================  ===============
Final layout                     Value
===============================  ===============
setup WNS (slow)                 +0.989 ns
hold WNS (fast)                  +0.026 ns
worst setup path                 ``scan_en`` to an SCE pin
worst hold path                  ``w_data`` into lane 14's weight register
===============================  ===============

6 Scan shift test
=================

``make scan-shift`` shifts a pseudo-random stream through both chains of the
routed netlist with the kit's cell models, at 40 ns with ``scan_en`` and
``test_mode`` high, and compares each output bit with the bit that entered
one chain length earlier. Both chains passed 200 bits intact. ``make
scan-broken`` runs the same test with the 500th flop of chain 0 taking its
own output, and fails as it must::

   scan: chain 0 after edge 1100 reads x, expected 0
   ERROR: scripts/scan/scan_tb.sv:104: scan: chain 0 of 1100 flops lost 200 of 200 bits
   scan: chain 1 of 1100 flops passed 200 bits intact

7 Open items
============

The views are written with placement estimates of the wires, because the
views script estimates parasitics from placement at every stage. Hold in
shift mode is judged by sign-off alone, since the flow times both modes in
one SDC with the scan enable free. The placement picture has not been
redrawn for the routed tile.
