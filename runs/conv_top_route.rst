.. ----------------------------------------------------------------------------
.. conv_top_route.rst  Scan, clock trees, routing and GDS of the top
.. ----------------------------------------------------------------------------

==================================================
Run conv_top: scan, clock trees, routing and GDS
==================================================

1 Run
=====

The top was synthesized again from the current RTL, with the routed tile's
abstract and slow and fast timing models, and taken to GDS with ``make final
LEVEL=conv_top``. The floorplan, grid and placement scripts are unchanged.
Scan, clock tree and routing run the top's own stage scripts
(``flow/conv_top.scan.tcl``, ``flow/conv_top.cts.tcl``,
``flow/conv_top.route.tcl``), which ``flow/conv_top.mk`` selects. Fill uses
the generic stage. From the clock tree on, the fast corner reads the SRAMs'
and the tile's fast views. All runs used four threads.

The main figures of each stage are listed below. Slack is the flow's own, at
the slow corner for setup and the fast one for hold.

================  ========  ========  ===========  ==================================
Stage             WNS (ns)  TNS (ns)  Hold (ns)    Note
================  ========  ========  ===========  ==================================
synthesis         --        --        --           13,237 cells, 3,800 flops, 157 gates
detail placement  +0.897    0         -0.659       56.8% of the core
clock tree        -7.530    -3,816    -0.791       before repair, scan_en free
tree repaired     -0.627    -6.9      +0.100       misses are scan_en paths only
global route      +0.101    0         +0.151       after the second hold repair
================  ========  ========  ===========  ==================================

The floorplan is at 55.2% (3,830,688 um2 of cells with scan flops, SRAM and
tile outlines in a 6,934,827 um2 core), inside the band of 55% to 57%. The
outline was not changed.

2 Scan
======

The eight chains enter the tiles straight from their ports, as the RTL wires
them. Each tile exit is followed by a lockup latch, and the top's 3,800 flops
are shared out by location: west and east of the median for the west and
east tiles, then four bands by height. Each share is ordered by nearest
neighbour from the tile exit, clk flops first and axil_clk flops after a
second latch. Each synchronizer's second stage follows its first.

=====  ======  =========  =======  ===============  ============
Chain  Tile    Top flops  Latches  Wire (mm)        Longest step
=====  ======  =========  =======  ===============  ============
0      0       475        2        11.5             2,126 um
1      0       475        1        11.7             2,984 um
2      1       475        1        10.5             2,196 um
3      1       475        1        15.2             4,740 um
4      2       475        1        9.3              778 um
5      2       475        2        11.0             1,745 um
6      3       475        1        12.2             1,819 um
7      3       475        1        10.0             1,745 um
=====  ======  =========  =======  ===============  ============

The longest steps are the returns to the scan_out ports in the south-west.
``scan_en`` reaches 3,961 SCE and tile pins with at most eight loads a net.
No shift test was run on the top's netlist.

3 Clock trees
=============

The tree builder counts the tiles' insertion delay from their timing models.
clk has 3,665 sinks and a mean register latency of 3.01 ns slow and 1.42 ns
fast. axil_clk, built alone, reached its registers 1.91 ns before clk reached
the crossing registers, so 15 buffers were put at its root. The gap is then
0.045 ns, and the mean latency of axil_clk is 2.97 ns slow.

Two ways of clocking the SRAMs were compared. Hung on the register tree
behind a buffer each, their read paths missed setup by 1.09 ns and hold
repair added 2,616 buffers. As sinks of the tree builder, which clocks them
about 2 ns ahead of the registers, setup was met on every real path and hold
repair added 659 buffers. The flow keeps the second.

Hold is repaired with 0.1 ns in hand after the tree. On the global routes
hold into the SRAMs fell to -0.49 ns and is repaired again. With 0.1 and
0.15 ns in hand there, one or two SRAM data pins still missed by 4 to 9 ps at
sign-off, so the margin there is 0.25 ns. That added 3,121 buffers.

====================  ============  ============
Hold buffers          Cells         Area (um2)
====================  ============  ============
after the tree        697           --
on the global routes  3,121         --
total in the layout   3,832         49,950
====================  ============  ============

The hold buffers are 10.7% of the cell area, over the 10% that the tile's
flow allows.

4 Routing and GDS
=================

A diode stands beside each tile input and each gate that a tile output
drives, 1,152 in all. Global routing on Metal1 to Metal5 with 0.5 on Metal2,
0.15 on Metal3 and 0.1 on Metal4 left 7 tracks of overflow on 7 edges at the
mouths of the channels between the tiles, all with free tracks. The tile's
setting (0.65, 0.15, 0.15) left 24 tracks. The detailed router ended with no
violation and the antenna check found none.

==========  ============
Layer       Wire
==========  ============
Metal1      65.5 mm
Metal2      574.0 mm
Metal3      926.8 mm
Metal4      1,173.7 mm
Metal5      923.9 mm
total       3,663.9 mm
==========  ============

The GDS merge reads its cell layouts from a copy of the kit's platform, whose
cell library also holds the five SRAM layouts and the routed tile's. The
SRAM layouts lose their empty subcells, which the merge would take for
missing layouts. The tile keeps its own cells, since renaming them lost its
devices in the top's GDS (``runs/conv_top_signoff.rst``).

5 Open items
============

drc must run again on the GDS with the tile's own cells. The hold
buffers exceed 10% of the cell area, and a hold repair after detailed
routing would need fewer. The scan chains of the top were not shifted in the
simulator. The flow's final report reads the slow macro views at both
corners, so its figures are not sign-off's.
