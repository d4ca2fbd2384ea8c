.. ----------------------------------------------------------------------------
.. conv_top_place.rst  First floorplan and placement of the top
.. ----------------------------------------------------------------------------

===========================================
Run conv_top: first floorplan and placement
===========================================

1 Run
=====

The top was synthesized with the tile as a black box and taken through
floorplan, power grid, global placement, repair and detailed placement with
``make place LEVEL=conv_top``. The tile's abstract and its slow, typical and
fast timing models were written from the tile's detailed placement
(``build/conv_tile/4_3_detail.odb``, no clock tree), one corner a session and
from its functional SDC without ``set_driving_cell``. The Makefile has no rule
for these views yet, so they were written by hand into a scratch folder and
passed as ``conv_top_TILE_VIEWS``. All timing below is at the slow corner with
ideal clocks and estimated wires.

2 Floorplan
===========

The plan sized the core from its cell estimates. The first synthesis and the
tile's own outline replaced them, and the core shrank by about 100 um in each
direction at the same 56% and 1.25:1.

==========================  ===================  ===================
Item                        Plan estimate        This run
==========================  ===================  ===================
top cell area (scan flops)  305,000 um2          340,517 um2
tile outline                570 x 798 um         522.24 x 725.76 um
core                        3,045 x 2,436 um     2,944.80 x 2,354.94 um
die                         (not given)          2,973.60 x 2,377.62 um
utilization at floorplan    56%                  55.8%
==========================  ===================  ===================

The RTL changed between the sizing synthesis and this run (13,080 cells with
3,800 flops, 328,477 um2 with scan flops), which left the floorplan at 55.8%,
inside the 1% band.

The macro plan places every SRAM and tile by its master and instance name.
Positions are the lower-left corners of the placed outlines, in um from the
die origin.

===================================  ======  ========  ========  ===========
Instance                             Orient  x         y         Pins face
===================================  ======  ========  ========  ===========
u_tile0                              R0      311.04    1198.26   east
u_tile1                              MY      2406.72   1198.26   west
u_tile2                              R0      311.04    449.82    east
u_tile3                              MY      2406.72   449.82    west
weight 0, 4 (column A, near)         R270    1089.60   1198.26,  west
                                                       393.12
weight 1, 5 (column B, far)          R90     1300.80   same      east
weight 3, 7 (column C, far)          R270    1748.16   same      west
weight 2, 6 (column D, near)         R90     1959.36   same      east
partial sums 0, 1, 2                 R0      423.36,   2173.50   south
                                             1227.84,
                                             2032.32
window 0, 1                          MX      791.04,   11.34     north
                                             1227.84
gate bits                            MX      1664.64   11.34     north
parameters                           R90     132.48    1757.70   east
pooled sums                          R90     114.24    1035.72   east
===================================  ======  ========  ========  ===========

The west, center and east spine channels came out at 256.0 um each. The
channel between tiles 0 and 2 (1 and 3) is 22.68 um and closed by the 10 um
keep-outs of both tiles. Every port is on the west edge in eight bands.

3 Power grid
============

The grid script joined every supply pin. The stage's check reported::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    supplies: every supply pin on its net

A separate trace of the grid's vias over each macro's supply pin shapes found
at least one via on each of the 95 VDD and 96 VSS Metal5 stripes of every
tile, and on every VDD!, VDDARRAY! and VSS! shape of the sixteen SRAMs, turned
or not. A static drop estimate at the typical corner, with a uniform toggle
rate of 0.2 and the grid fed over all of its TopMetal2 straps, gave 0.36% on
VDD and 0.47% on VSS for 110 mW. The tile's own power is not in that figure,
since its timing model carries none.

4 Placement
===========

The placer ran at a target density of 0.55. Repair buffered the ports and the
high-fanout nets (385 buffers in 343 nets), and the design ended at 20,278
standard cells and 56.7% utilization.

=============  ========  ========  ==========
Step           WNS (ns)  TNS (ns)  Worst hold
=============  ========  ========  ==========
global         +0.795    0.000     -0.64 ns
repair         +0.929    0.000     -0.64 ns
detailed       +0.890    0.000     -0.64 ns
=============  ========  ========  ==========

The worst setup endpoints are the requantizer's product and the partial-sum
field registers::

    u_requantizer.product_high[31]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.87    6.98    0.89 (MET)
    u_psum_path.g_field[2].value[11]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.85    6.93    0.92 (MET)

The hold misses all end at the pooled-sum SRAM's write data, whose hold
requirement at the slow corner is 0.95 ns against a flop output that arrives
at 0.31 ns::

    u_requantizer.u_pool_sram.u_macro/B_DIN[25] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.95    0.31   -0.64 (VIOLATED)

They are left to hold repair after the clock tree, with the margin that IHP's
SRAMs need.

The placed picture (``runs/conv_top_placed.png``) is drawn from the placed
DEF by ``flow/conv_top.picture.tcl``, with the supply nets hidden. Most cells
sit in the west and center spine channels and along the SRAM pin edges. The
east channel holds little more than the capture registers of weight macros 2
and 6.

5 Early sign-off
================

``signoff run signoff/conv_top.toml --early build/conv_top/4_3_detail.def``
failed its sdc check. The ports without a budget in the locked limits (the
scan ports in the functional mode, every functional port in shift, and the
clocks, resets and test controls for their driver and load) have no
``[[timing.port]]`` entry in the configuration. With three such entries added
to a scratch copy of the configuration, and the tile's views pointed at the
ones above, the run reached its best verdict::

    PASS  exceptions   3 of 3 items passed, 13 s
    PASS  constrained  19 of 19 items passed, 13 s
            note: timed by set_max_delay alone, with no port budget: axil_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 13 s
    SIGNOFF PARTIAL conv_top (not signed off): 4 passed; not applicable: placement

6 Not checked
=============

The floorplan check (``make check-floorplan``) stopped on a malformed regular
expression in its DEF reader before judging anything. Hold, clock latencies,
port skew and routability were not judged, since there is no clock tree or
route yet. The tile's views came from a placement without a clock tree, so the
top's slack across the tile pins will move once the tile is routed.
