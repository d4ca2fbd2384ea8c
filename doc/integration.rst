.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating Ondioline-CONV into the chip
.. ----------------------------------------------------------------------------

====================================
Ondioline-CONV Integration Notes
====================================

Ondioline-CONV is integrated as one hard block, ``conv_top``, which holds
the four tiles and the sixteen SRAMs. Its die is 2,953.44 x 2,362.50 um. All
signal ports are on the west edge, and the supply pins are TopMetal2 straps
across the whole block. Release 1.4 is release 1.1's tile and routed top
with ECO signed_out (section 8) and the timing ECO kit_closure (section 9)
in the top, and with spare cells in both levels by ECO spares (section
10). The hand-off views are those of the released databases. Sections 9
and 10 and rows that name runs release_1_3 and release_1_4 give the later
releases' figures. Release 1.1's
views stay buildable from its commit, 1bc12e2. The figures below come from
run release_1_2, a clean clone of commit 022379c taken through ``make
signoff``, unless another run is named. Figures of run release_1_1 were
measured on release 1.1's top, and each section says where one of them
stands for the ECO'd top.

1 Clocks
========

The engine takes two clocks from the chip's clock unit. ``clk`` runs at
8.47 ns. ``axil_clk`` is ``clk`` divided by two, with its rising edges
aligned to rising edges of ``clk``. The two clocks are synchronous, so the
register file and the core exchange data on ordinary timed paths with no
synchronizer. The clock ports are listed below with their pin centres in the
routed layout.

=========  ==========  ======  ======================  ======
Port       Functional  Shift   Pin centre (um)         Layer
=========  ==========  ======  ======================  ======
clk        8.47 ns     40 ns   0.36, 913.08            Metal3
axil_clk   16.94 ns    40 ns   0.36, 1,156.68          Metal3
=========  ==========  ======  ======================  ======

1.1 Alignment
-------------

Inside the engine, delay buffers at the root of ``axil_clk`` bring its
registers to the insertion delay of the ``clk`` registers where the two
clocks cross. The clock unit must therefore deliver both edges to the ports
together. The offset that the crossing paths allow is their worst slack,
which is counted beyond the uncertainty of the constraints. A later
``axil_clk`` edge takes from the hold slack of the paths from ``clk`` to
``axil_clk`` and from the setup slack of the paths back, and an earlier edge
from the other two. The slacks below were timed on release 1.1's hand-off
netlist, parasitics and tile models of run release_1_1
(``scripts/timing/clock_offset.tcl``). Run release_1_2 did not repeat them
on the ECO'd top, whose new crossing from ``layer_signed_out`` to
``cfg_signed_out`` carries a hold buffer (section 8.1), so they stand for
the ECO'd top unmeasured (section 7).

======  =================  =================  =========  =========
Corner  clk to axil_clk    axil_clk to clk    Later by   Earlier by
        setup, hold (ns)   setup, hold (ns)   at most    at most
======  =================  =================  =========  =========
slow    2.787, 0.589       2.607, 0.784       0.589 ns   0.784 ns
fast    3.529, 0.182       6.219, 0.328       0.182 ns   0.328 ns
======  =================  =================  =========  =========

The fast corner sets the limit. At the ports the ``axil_clk`` edge may lag
the ``clk`` edge by at most 0.182 ns and lead it by at most 0.328 ns,
including the skew between the clock unit's two outputs. A divider whose
output flop is clocked by ``clk`` lags by that flop's clock-to-output delay,
which the clock unit must balance on its ``clk`` output.

1.2 Scan shift
--------------

In scan shift mode the clock unit must bypass its divider, so that both
clock ports carry the same 40 ns shift clock with aligned rising edges. If
the divider kept dividing, every ``axil_clk`` flop would shift only on every
second pulse and the chains would lose bits.

1.3 Insertion delay and skew
----------------------------

The insertion delay from each clock port to the engine's registers is listed
below. The sign-off columns give the mean arrival at the registers behind
the ports (247 on ``clk``, 83 on ``axil_clk``), midway between early and
late arrival, and the largest distance of any of them from that mean, from
the sign-off run of the ECO'd top. The last column gives the late arrival,
with the 5% derate, at every register of the top and its tiles in the flat
timing of the routed netlists (the eco_flat_timing step, on its own
extraction at sign-off's capacitance scale).

=========  ======  ==============  ==============  ================
Clock      Corner  Port registers  Port register   All registers,
                   mean (ns)       skew (ns)       flat (ns)
=========  ======  ==============  ==============  ================
clk        slow    2.916           0.137           2.623 to 3.207
clk        typ     1.833           0.080           --
clk        fast    1.216           0.049           1.100 to 1.349
axil_clk   slow    2.961           0.032           3.074 to 3.138
axil_clk   typ     1.830           0.024           --
axil_clk   fast    1.218           0.019           1.259 to 1.290
=========  ======  ==============  ==============  ================

The ``clk`` skew at the slow and typical corners is set by the ECO's
``cfg_signed_out``, which lies 0.137 ns from the mean at the slow corner,
against 0.122 ns for the worst port register of release 1.1's top (run
release_1_1).

Each tile's clock pin lies on its spine edge, 370.86 um above the tile's
south edge. The clock reaches the four pins at the times below (late and
early arrival in the flat timing), and each tile's own tree then adds
0.93 to 1.12 ns at the slow corner and 0.37 to 0.45 ns at the fast corner
(section 5.4).

=======  ======================  ================  ================
Tile     Clock pin (um)          slow, late and    fast, late and
                                 early (ns)        early (ns)
=======  ======================  ================  ================
u_tile0  832.92, 1,561.56        1.926, 1.743      0.841, 0.761
u_tile1  2,386.92, 1,561.56      1.842, 1.666      0.790, 0.715
u_tile2  832.92, 813.12          1.884, 1.704      0.816, 0.738
u_tile3  2,386.92, 813.12        1.850, 1.674      0.803, 0.726
=======  ======================  ================  ================

2 Resets
========

``rst_n`` and ``axil_rst_n`` are asynchronous and active low. Each is taken
into its own domain by a synchronizer inside the engine, and each has a
minimum low time: 8 ``clk`` cycles for ``rst_n`` and 4 ``axil_clk`` cycles for
``axil_rst_n``. Both clocks must run while a reset is asserted. The effect of
each reset alone is given in section 6.2 of the specification. In test mode
the synchronizers are bypassed and the reset pins act directly.

3 Ports and pins
================

3.1 Port budgets
----------------

The budgets of every interface are held by the constraints of each mode,
``constraints/conv_top.func.sdc`` and ``constraints/conv_top.shift.sdc``.
Each delay counts from the clock edge as it arrives at the engine's register
nearest the mean insertion delay of that clock, not from the clock port.
With the chip's registers clocked at the engine's insertion delay
(section 1.3) the budgets apply as written. Counted from the clock port,
they move later by that delay. Every minimum delay is 0 ns, and the
constraints drive every input with sg13g2_buf_4 and load every output with
20 fF. The budgets are listed below.

=================  ================================================  =====  ========  ========  ========
Interface          Ports                                             Mode   Clock     Input     Output
=================  ================================================  =====  ========  ========  ========
stream in          ``s_axis_tdata``, ``tkeep``, ``tlast``,           func   clk       3.8 ns    4.2 ns
                   ``tvalid`` in, ``s_axis_tready`` out
stream out         ``m_axis_tdata``, ``tkeep``, ``tlast``,           func   clk       3.8 ns    4.2 ns
                   ``tvalid`` out, ``m_axis_tready`` in
AXI4-Lite          every ``s_axil_*`` port                           func   axil_clk  8.5 ns    8.5 ns
interrupt          ``irq``                                           func   clk       --        4.2 ns
scan chains        ``scan_in``, ``scan_out``                         func   clk       3.8 ns    4.2 ns
test controls      ``scan_en``, ``test_mode``, held at 0             func   clk       3.8 ns    --
resets             ``rst_n``, ``axil_rst_n``                         func   own       8.47 ns   --
                                                                            clock     at most
scan chains        ``scan_in``, ``scan_out``                         shift  clk       10 ns     10 ns
functional ports   stream, AXI4-Lite, ``irq``                        shift  as func   10 ns     10 ns
test controls      ``scan_en``, ``test_mode``, both resets,          shift  --        --        --
                   held at 1
=================  ================================================  =====  ========  ========  ========

Each reset reaches only the first flop of its own synchronizer. Its
constraint is therefore a maximum delay of one ``clk`` period from the port,
with no hold check, in place of a clocked budget. The chip's constraints
must state the same exceptions, because the timing models do not carry them
(section 5.4).

3.2 Pin plan
------------

Every signal port is a 0.72 x 0.20 um shape on Metal3 whose west end lies on
the die edge. The west edge is cut into eight equal bands of 295.3 um from
south to north, and the pins of each band are spread evenly across it in the
order listed. The bands, as placed in the routed layout, follow.

====  ========================  ==============================================================  ====  ============
Band  y (um)                    Ports                                                           Pins  Pitch (um)
====  ========================  ==============================================================  ====  ============
1     20.58 to 294.84           ``scan_in[7:0]``, ``scan_out[7:0]``                             16    18.06, 18.48
2     308.28 to 591.78          ``s_axis_tdata[31:0]``                                          32    8.82, 9.24
3     599.76 to 885.36          ``s_axis_tdata[63:32]``, ``tkeep``, ``tlast``, ``tvalid``,      43    6.72, 7.14
                                ``tready``
4     913.08 to 1,156.68        ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,                 6     48.72
                                ``axil_rst_n``, ``axil_clk``
5     1,183.98 to 1,471.26      AXI4-Lite write address, write data and write response          56    5.04, 5.46
6     1,476.72 to 1,763.16      AXI4-Lite read address and read data, ``irq``                   51    5.46, 5.88
7     1,770.72 to 2,054.22      ``m_axis_tdata[31:0]``                                          32    8.82, 9.24
8     2,062.20 to 2,347.80      ``m_axis_tdata[63:32]``, ``tkeep``, ``tlast``, ``tvalid``,      43    6.72, 7.14
                                ``tready``
====  ========================  ==============================================================  ====  ============

4 Power feed
============

4.1 Grid
--------

The top carries power on Metal5, TopMetal1 and TopMetal2, and each tile on
Metal5. The grid's layers are listed below, from ``flow/conv_top.pdn.tcl``
and the tile's settings in ``flow/conv_tile.tcl`` (``flow/pdn.tcl``). The
pitch is that of one net, and the other net's stripe lies halfway between.

=====  =========  ==========  ==========  ==============  ==========================================================
Level  Layer      Direction   Width (um)  Pitch (um)      Use
=====  =========  ==========  ==========  ==============  ==========================================================
top    Metal1     horizontal  0.44        7.56            cell rails
top    TopMetal1  vertical    2.20        75.60           straps over the core, joined to the rails, to the tiles'
                                                          Metal5 stripes and to TopMetal2
top    TopMetal2  horizontal  2.20        75.60           straps over the core, the block's supply pins
top    Metal5     horizontal  2.00        15.12           over the unrotated SRAMs, joined to their Metal4 supply
top    TopMetal1  vertical    2.20        15.12           over the rotated SRAMs, stacked down to their Metal4
tile   Metal1     horizontal  0.44        7.56            cell rails
tile   Metal5     horizontal  1.20        7.56            one stripe over every rail, joined to it by Via1 to Via4
                                                          stacks every 23.04 um, the tile's supply pins
tile   Metal4     vertical    1.20        --              one strap of each net at the west edge, joining the stripes
=====  =========  ==========  ==========  ==============  ==========================================================

4.2 Supply pins
---------------

The block's supply pins are the TopMetal2 straps of the top's core grid. In
the abstract (``conv_top.lef``) each supply pin holds one rectangle for each
of its straps and no other shape, as listed below for the ECO'd top of run
release_1_2. The ECO left the straps as they were in release 1.1. The y
range runs from the lower edge of the first strap to that of the last.

=====  =========  ==========  ==========  ===================  ===================  ==========
Pin    Layer      Rectangles  Width (um)  x (um)               y, lower edges (um)  Pitch (um)
=====  =========  ==========  ==========  ===================  ===================  ==========
VSS    TopMetal2  31          2.20        14.40 to 2,939.04    23.84 to 2,291.84    75.60
VDD    TopMetal2  31          2.20        14.40 to 2,939.70    61.64 to 2,329.64    75.60
=====  =========  ==========  ==========  ===================  ===================  ==========

The two nets alternate every 37.80 um. Every strap starts at the core's west
edge. The ``VSS`` straps end at its east edge, and the ``VDD`` straps 0.66 um
beyond it, at the east edge of the last ``VDD`` TopMetal1 strap
(x = 2,937.50 to 2,939.70 um), to which they are joined. The pins of the
routed database and its DEF have the same 31 shapes each. The abstract
obstructs every layer over the whole block, so the chip's grid can meet the
straps only on TopMetal2, with straps of its own on the same tracks. Every
strap must be joined, because the drop analysis of section 4.4 takes each
one as an ideal supply.

4.3 Load current
----------------

The power of the ECO'd top was simulated with the testbench's activity at
the typical corner (1.2 V, 25 C), in the eco_power step of run release_1_2.
The step runs ``make power`` on the ECO'd netlist with the patched
testbench and the ECO's cases, whose full and partial workloads are those
of release 1.1 with ``signed_out`` clear. The current drawn at the supply
pins follows from the total, as listed below.

=========  =============  ============  ============  =============
Workload   Cells (mW)     SRAMs (mW)    Total (mW)    Current (mA)
=========  =============  ============  ============  =============
full       81.577         71.891        153.468       127.9
partial    37.412         44.406        81.818        68.2
idle       3.104          0.702         3.805         3.2
=========  =============  ============  ============  =============

The figures are typical and carry no glitch power, because the simulation
had no cell delays. The slow and fast corners were not powered. Against
release 1.1's top (run release_1_1) the cells take 0.078 mW more in the
full load, 0.056 mW more in the partial load and 0.007 mW more at idle,
most of it in the requantizer, whose new result path for negative sums
switches in unsigned RUNs too.

4.4 Static IR drop
------------------

The specification allows a static drop of 3% per rail. Because the drops of
the two levels add, the limit is shared as 2% within the top and 1% within
each tile. Sign-off analysed each level with ideal supplies at its own pins,
the top at its TopMetal2 straps and the tile at its Metal5 stripes. The
drops measured by sign-off, the top's in the sign-off run of the ECO'd top
and summed by the eco_ir step, are listed below. Release 1.1's top gave
the same figures.

====  =================  =================  =======  =====
Rail  Tile (limit 1%)    Top (limit 2%)     Sum      Limit
====  =================  =================  =======  =====
VDD   0.091%, 1.09 mV    0.129%, 1.55 mV    0.220%   3%
VSS   0.082%, 0.98 mV    0.096%, 1.16 mV    0.178%   3%
====  =================  =================  =======  =====

The drop of the chip's own grid down to the TopMetal2 straps comes on top of
these figures.

5 Hand-off views
================

``make handoff`` builds the tile and the ECO'd top, writes the abstract and
timing models of each, checks the models against their netlists and
collects every file in ``build/handoff``, one folder a level. The ECO'd top
is built on release 1.1's routed top, which the same target brings up to
date first. Its files come from ``build/conv_top_signed``
(``HANDOFF_TOP_BUILD``) and keep the name ``conv_top``. ``make signoff``
collects them too, right after the layouts. The files are collected only
while every stage of both levels still matches the checkout. The
``MANIFEST`` gives each file's MD5 sum, the run and the commit it came
from, and the build file it was copied from, and its header names the top's
build folder. The run is named by ``RUN`` (``make handoff RUN=name``) and is
the commit by default, so the 30 files of run release_1_2 are recorded
under ``022379c``. A checkout with uncommitted changes is recorded as
``COMMIT-modified``. Release 1.1's top and its views are built in this
checkout by ``make final views LEVEL=conv_top``, and its hand-off by ``make
handoff`` at commit 1bc12e2.

``conv_tile`` is hardened once and placed four times, with tiles 1 and 3
mirrored about the vertical axis. Its views are handed off beside the top's
so that the top can be timed and checked as it was built, but the chip
places only ``conv_top``.

5.1 Files
---------

Each level's folder holds the files below, where ``LEVEL`` is ``conv_tile``
or ``conv_top``.

================================  ==============  =====================================================
File                              Corners         Contents
================================  ==============  =====================================================
``LEVEL.odb``, ``LEVEL.def``      none            routed database, with fill
``LEVEL.gds``                     none            layout with metal fill (section 5.6); the top's
                                                  holds the tile's cell, placed four times
``LEVEL.v``                       none            routed netlist; the top's instantiates ``conv_tile``
``LEVEL_slow.spef``, ``_typ``,    slow, typ,      extracted wires at sign-off's capacitance scale for
``_fast``                         fast            the corner; the top's stop at the tile's outline
``LEVEL.func.sdc``,               none            constraints of the functional and scan shift modes
``LEVEL.shift.sdc``                               as written; they read the sign-off command's helper
                                                  ``/opt/signoff/sdc.tcl``
``LEVEL.routed.sdc``              none            functional constraints written out after routing,
                                                  resolved, with propagated clocks and no helper
``LEVEL.lef``                     none            abstract with the antenna areas of its pins
                                                  (section 5.3)
``LEVEL_slow.lib``, ``_typ``,     slow, typ,      timing models of the functional mode (section 5.4)
``_fast``                         fast
``LEVEL.models.txt``              all three       the model check's figures and the clock insertion
                                                  of each model (section 5.5)
``LEVEL.spares.txt``              none            the level's spare cells with their places and tie
                                                  nets (section 10.2)
================================  ==============  =====================================================

5.2 Corners and cell libraries
------------------------------

The views of each corner rest on the cell libraries and the capacitance
scale below. The standard cells are the views of the OpenROAD flow
platform for IHP SG13G2 (revision 0.1.3), which layout and sign-off read,
and the SRAMs are the kit's. The top is timed on the routed tile's own
models of the same corner. Note that the kit gives the SRAMs' fast corner
at -55 C and the standard cells' at -40 C.

======  ================================  =====================  ======================  ===========
Corner  Standard cells                    SRAMs                  Tile, in the top        Capacitance
======  ================================  =====================  ======================  ===========
slow    sg13g2_stdcell_slow_1p08V_125C    ``*_slow_1p08V_125C``  ``conv_tile_slow.lib``  x 1.12
typ     sg13g2_stdcell_typ_1p20V_25C      ``*_typ_1p20V_25C``    ``conv_tile_typ.lib``   x 1.0
fast    sg13g2_stdcell_fast_1p32V_m40C    ``*_fast_1p32V_m55C``  ``conv_tile_fast.lib``  x 0.88
======  ================================  =====================  ======================  ===========

The kit's own standard-cell views (revision 0.1.4) give a range of input
capacitance to each pin where the platform's give one value, so a chip
timed on them loads setup paths more and hold paths less. The same routed
netlists and parasitics timed flat on both sets compare as follows.

=====================  ===========  ================  ===============  ===============  ==================
Check                  Top          Run               Platform (ns)    Kit (ns)         Difference (ns)
=====================  ===========  ================  ===============  ===============  ==================
setup, slow, func      earlier      kit_views         0.755            0.425            -0.330
hold, fast, func       earlier      kit_views         0.089            0.063            -0.026
setup, slow, func      release 1.1  release_1_1       0.274            -0.082           -0.355
hold, fast, func       release 1.1  release_1_1       0.109            0.092            -0.017
setup, slow, func      ECO'd        release_1_2       0.279            -0.077           -0.356
hold, fast, func       ECO'd        release_1_2       0.109            0.087            -0.022
tile setup, slow       --           release_1_2       0.598            0.357            -0.240
tile hold, fast        --           release_1_2       0.047            0.026            -0.021
=====================  ===========  ================  ===============  ===============  ==================

The first six rows are the top timed flat with its tiles, and the last two
the tile alone against its own port budgets. Run kit_views timed the top of
an earlier commit. In run release_1_2 the probe ran as the eco_kit_timing
step on the ECO'd top and as the kit_timing step (``make kit-timing``) on
release 1.1's top, each on the run's netlists, the tile's sign-off
parasitics and the top's own extraction at sign-off's capacitance scale.
The kit_timing step gave release 1.1's top exactly the figures of run
release_1_1, which had read the top's sign-off parasitics.

On the kit's views the ECO'd top's functional setup at the slow corner
misses by 0.077 ns (total negative slack 0.149 ns), against 0.082 ns (0.158
ns) for release 1.1's top. The worst path is the same in both. It runs in
the requantizer from ``u_requantizer.operand_sum[5]`` to
``u_requantizer.product_high[30]`` and keeps 0.279 ns on the platform's
views (0.274 ns in release 1.1's top). The probe lists no other failing
endpoint by name. Every other check meets on the kit's views. The worst hold
path of the ECO'd top on the kit's views runs from
``u_requantizer.pool_old[16]`` to ``u_act_feeder.pool_word[18]``. The
hand-off models are made from the platform's views and do not carry the
kit's ranges.

5.3 Abstracts
-------------

Each abstract is the block's outline with its pins as placed, and every
layer that the block uses is obstructed elsewhere. The signal pins are on
Metal3, the tile's 277 on its east edge and the top's 279 on its west edge.
The tile's supply pins are its Metal5 stripes (95 ``VDD``, 96 ``VSS``), which
the top joins with TopMetal1, and the top's are its TopMetal2 straps
(section 4.2), which the chip's grid joins.

Every signal pin carries the gate area of the cell inputs that its net
reaches inside the block (``ANTENNAGATEAREA``) and the diffusion area of
its driver and antenna diodes (``ANTENNADIFFAREA``), so that the parent's
antenna check counts them. The antenna step (``scripts/views/pin_antenna.tcl``)
sums these areas over each pin's net in the routed database, with each
cell's values read from the platform's standard-cell LEF, the kit's SRAM
LEFs and, for the top, the tile's abstract. Where the router's abstract
already gives a pin's areas by layer, their largest must equal the sum, and
the router's statements stay, since they also give the layer at which each
area is joined. Where it gives none, the sum is written on the pin's own
layer. A step that meets a placed cell pin without antenna values, or an
abstract that differs from the sums, fails. Pins with no cell inside carry
no areas. In run release_1_2 these are ``s_axil_wdata[31:27]`` of the
ECO'd top, which the register file does not read, and every pin of the tile
has its areas. ``s_axil_wdata[26]``, which had none in release 1.1, now
carries the gate area of its port buffer (section 8.1). The only other pin
whose statements differ from release 1.1's abstract is
``s_axis_tdata[62]``, whose net the router moved in the ECO, with 1.344 um2
less Metal5 area.

5.4 Timing models
-----------------

The models of both levels are written from the routed database, one corner
a session, on the extracted wires and with propagated clocks. Each session
reads an SDC without ``set_driving_cell``, because a model written with
several corners loaded carries the slow corner's clock-to-output delays into
the fast view and hides hold misses in the parent. The wires are read with
sign-off's capacitance scale for the corner (section 5.2). The models cover
the functional mode alone. ``scan_en`` and ``test_mode`` are held at 0 there,
so the models have no arcs from them. The timing of the scan and test ports
in shift mode is given in section 6.4 instead.

The models' setup and hold values contain the 5% derate of the
constraints, while their clock-to-output arcs and clock insertion do not.
A parent must therefore time them with the same derate on cell delays, and
then sees the netlist's figures (section 5.5). The top's reset ports are
modeled as ordinary setup arcs. The one-period bound from ``rst_n`` and
``axil_rst_n`` to their synchronizers, and the removal of their hold
checks, are exceptions of the top's constraints that no model carries, so
the chip's constraints must state them again.

The clock insertion that the models give at their clock pins is listed
below, earliest to latest register, at the smallest input slew. The top's
rows are those of the ECO'd top.

=========  ==========  ================  ================  ================
Level      Clock       slow (ns)         typ (ns)          fast (ns)
=========  ==========  ================  ================  ================
conv_tile  clk         0.926 to 1.117    0.571 to 0.692    0.368 to 0.450
conv_top   clk         2.374 to 2.936    1.469 to 1.814    0.960 to 1.185
conv_top   axil_clk    2.887 to 2.952    1.771 to 1.816    1.167 to 1.202
=========  ==========  ================  ================  ================

The range of the top's ``clk`` takes in the tiles' registers.

5.5 Model check
---------------

``make model-check`` times each model against the routed netlist that it
came from, at each corner, with OpenSTA. The netlist is timed on the
extraction that the model was written from, and the model in a wrapper with
the same ports. Both read the model's constraints without their port
budgets, driving cells, uncertainty and path delay bounds, and each checked
port then gets a zero delay on each clock in turn. The checked ports are
every bit of every port except the clocks (release 1.3; release 1.2
checked the end bits of each bus). An
input gives its setup and hold time, an output its latest and earliest
arrival after the clock edge.

A model passes when no figure is more than 5 ps easier than the netlist's
(a smaller setup or hold time, an earlier latest arrival or a later earliest
arrival) and none is more than 50 ps harder, the hold uncertainty of the
specification. A figure that only one of the two gives fails too.
``make views-broken`` checks the tile's slow model as its fast one, and the
antenna step with a cell LEF that lacks the areas of ``sg13g2_buf_1``, and
both must fail.

The largest differences of run release_1_2 are listed below, the top's for
the ECO'd top.

=========  ======  =======  =================================  ================================
Level      Corner  Figures  Easier at most                     Harder at most
=========  ======  =======  =================================  ================================
conv_tile  slow    46       0.3 ps (``psum_in[0]`` setup)      1.5 ps (``cmp_below[0]`` late)
conv_tile  typ     46       0.1 ps (``scan_in[0]`` hold)       0.7 ps (``psum_out[0]`` late)
conv_tile  fast    46       0.1 ps (``act_data[7]`` hold)      0.6 ps (``scan_out[0]`` late)
conv_top   slow    74       1.7 ps (``s_axis_tvalid`` setup)   40.0 ps (``s_axil_awvalid`` hold)
conv_top   typ     74       0.8 ps (``s_axis_tlast`` setup)    24.7 ps (``s_axil_awvalid`` hold)
conv_top   fast    74       0.5 ps (``s_axis_tlast`` setup)    16.2 ps (``s_axil_awvalid`` hold)
=========  ======  =======  =================================  ================================

The checked ports leave out ``s_axil_wdata[26]``, the one port whose paths
the ECO changed, because it is neither end bit of its bus. Its arcs in the
top's models were therefore not compared with the netlist (section 7).

5.6 Fill and density
--------------------

Both layouts carry metal fill, which ``flow/fill.py`` draws into the GDS
alone at the end of the final stage. The fill consists of squares of 1 to 5
um on the kit's filler datatype, kept 0.45 um from drawn metal, and squares
of 5 to 10 um kept 3 um from the straps on TopMetal1 and TopMetal2. The tile
fills Metal1 to Metal5 over its die. The top fills every metal outside its
SRAMs and tiles, 1.5 um clear of their outlines, so no fill lies over a tile
or an SRAM and the top metals over the tiles hold the top's straps alone.
Activ and GatPoly are not filled.

The kit's density rules (``run_drc.py --density_only``) are run on a
level's final GDS by ``make density``, which also measures every 800 um
window that they check (``DENSITY_GDS`` and ``DENSITY_TOP`` name the GDS
and its top cell). Run density_1_3 measured release 1.3's layouts, the
released top and release 1.2's tile. At the released top every window rule
passes, the closest being Metal5 at 26.12% against 25% over the weight
SRAMs, and the global minimums fail only for Activ (31.23% against 35%).
The top has room outside its cells for about 110,000 um2 of Activ fill (run
density), less than half of the 263,000 um2 that 35% would need. The tile
misses the global minimums of Metal2 (30.12%), Metal3 (29.30%) and both top
metals (0%), since its wires and via pads leave little free Metal2 and
Metal3, and the top metals above it belong to the top's grid. The global
minimums are therefore left to the chip, whose own fill covers the die
outside this block, and the check reports them without failing. A window
miss or a global maximum miss fails it. The sign-off configurations of both
levels leave the density rules off. Sign-off's drc and lvs passed on both
filled layouts in run release_1_1, and on the ECO'd top's in run
release_1_2.

The global densities of the filled layouts of run density_1_3 are listed
below with the kit's limits. Release 1.1's top differed by 0.07 points at
most.

=========  ==========  ==========  ==========
Layer      Limit       conv_tile   conv_top
=========  ==========  ==========  ==========
Activ      35 to 55%   36.79%      31.23%
GatPoly    15% least   20.74%      24.04%
Metal1     35 to 60%   40.15%      44.08%
Metal2     35 to 60%   30.12%      44.97%
Metal3     35 to 60%   29.30%      44.99%
Metal4     35 to 60%   39.65%      42.91%
Metal5     35 to 60%   54.59%      43.49%
TopMetal1  25 to 70%   0.00%       29.49%
TopMetal2  25 to 70%   0.00%       25.48%
=========  ==========  ==========  ==========

The top's figures include the tiles with their own fill. The tile is
smaller than one 800 um window, so no window lies inside it and its window
rules check nothing. Its area is checked in the top's windows.

6 Test
======

6.1 Test controls
-----------------

Every flop of the engine is a scan flop. Two ports set the test state, as
listed below.

=============  ======================================================================
Port           Function when 1
=============  ======================================================================
``scan_en``    every scan flop takes its chain input, and every clock gate is open
               through its test enable
``test_mode``  the reset synchronizers are bypassed, so ``rst_n`` and ``axil_rst_n``
               reach the reset pins directly, and every SRAM enable is held low
=============  ======================================================================

In shift both are 1, both resets are held high, and both clock ports carry
the 40 ns shift clock (section 1.2). The tiles have no ``test_mode`` pin.
Their resets come from the top's core reset, which ``test_mode`` already
routes from the port, and no tile logic changes in test mode.

6.2 Scan chains
---------------

The top has eight chains. Chain ``c`` runs from ``scan_in[c]`` through chain
``c mod 2`` of tile ``c / 2``, then through a lockup latch and the top's own
flops to ``scan_out[c]``. Ten lockup latches (sg13g2_dllrq_1) sit in the
chains, one behind each tile exit and one more where chains 0 and 5 change
from ``clk`` to ``axil_clk``. Each latch is open while ``clk`` is low, so it
passes its bit at the falling edge and adds no shift cycle. The chains of
the ECO'd top and their lengths in shift cycles follow
(``build/conv_top_signed/6_final.chains``).

=====  =======  ==========  =========  =======  ==========
Chain  Tile     Tile flops  Top flops  Latches  Length
=====  =======  ==========  =========  =======  ==========
0      u_tile0  1,100       487        2        1,587
1      u_tile0  1,100       485        1        1,585
2      u_tile1  1,100       479        1        1,579
3      u_tile1  1,100       477        1        1,577
4      u_tile2  1,100       478        1        1,578
5      u_tile2  1,100       477        2        1,577
6      u_tile3  1,100       478        1        1,578
7      u_tile3  1,100       477        1        1,577
=====  =======  ==========  =========  =======  ==========

Chains 0, 1 and 2 gained the ECO's 19 flops, 10, 8 and 1 of them, and the
other chains are as in release 1.1. The ECO stitches each new flop between
two neighbours of its own clock, or after the last flop of a chain that ends
on that clock, wherever it adds the least wire. The new flops therefore went
to the chains that pass nearest to them on their clock. ``write_data[26]``
and ``layer_signed_out`` joined the ``axil_clk`` segment of chain 0, and the
requantizer's sign flag and ``negative_value[6:0]`` its ``clk`` segment. The
eight ``value[7]`` flops of the result bytes joined chain 1 and
``cfg_signed_out`` chain 2. Chains 0, 1 and 2 now end on ``write_data[26]``,
``g_byte[0].value[7]`` and ``cfg_signed_out``.

In the eco_scan step of run release_1_2 the routed netlists shifted a
pseudo-random sequence through every chain with both clock ports at 40 ns,
and each chain's observed length equalled the length traced in the
netlists. The tile netlist stood for all four instances, and a copy with
``scan_lockup_7`` tied to its own output failed on chain 5 alone, as it
must.

6.3 Memories
------------

The sixteen SRAMs are on no chain. ``test_mode`` holds their enables low, so
their contents and outputs stay unchanged during shift. Each macro's BIST
ports (``A_BIST_*`` and, on the pooled-sum memory, ``B_BIST_*``) are tied to
0 in its wrapper, and ``A_DLY`` (``B_DLY``) to 1. The engine therefore gives
the chip no access for a memory test, and the SRAMs can only be tested
through the engine's own stream and register ports.

6.4 Shift timing
----------------

The timing models carry the functional mode only, so the scan and test
ports are timed here in shift mode, under ``constraints/conv_top.shift.sdc``
with both clocks at 40 ns. ``make shift-ports`` times the routed top one
corner a session, first on the tile's models of the same corner and then
flat, with the routed tile netlist and its SPEF in all four instances. As in
the model check (section 5.5), the constraints' port budgets, driving cells,
clock uncertainty and delay bounds are left out and their 5% derates are
kept, and each port gets a zero delay on each clock in turn. Every figure
therefore counts from the edge at the clock port, and the clock insertion
of section 1.3 lies inside it. ``scan_en`` and ``test_mode``, which the mode
holds at 1, are released one at a time for their own figures. A port that
reaches registers of both clocks is listed once for each clock.

The setup and hold times of the inputs on the tile's models are listed
below. A negative setup time allows the data to change after the clock edge
at the port. In shift mode ``test_mode`` switches the reset pins, so its
figures are recovery and removal times.

==========  ========  =================  =============  =============
Port        Clock     Checks             slow setup,    fast setup,
                                         hold (ns)      hold (ns)
==========  ========  =================  =============  =============
scan_en     clk       setup, hold        0.917, 2.176   0.410, 0.885
scan_en     axil_clk  setup, hold        0.100, 1.825   0.037, 0.771
test_mode   clk       recovery, removal  5.384, 0.653   2.069, 0.283
test_mode   axil_clk  recovery, removal  1.096, 2.171   0.381, 0.890
scan_in[0]  clk       setup, hold        -0.508, 1.148  -0.330, 0.569
scan_in[1]  clk       setup, hold        -0.448, 1.109  -0.308, 0.555
scan_in[2]  clk       setup, hold        -0.432, 0.984  -0.271, 0.484
scan_in[3]  clk       setup, hold        -0.126, 0.761  -0.157, 0.392
scan_in[4]  clk       setup, hold        -1.065, 1.585  -0.512, 0.712
scan_in[5]  clk       setup, hold        -1.042, 1.572  -0.505, 0.710
scan_in[6]  clk       setup, hold        -0.360, 0.995  -0.278, 0.516
scan_in[7]  clk       setup, hold        -0.714, 1.248  -0.387, 0.592
==========  ========  =================  =============  =============

The clock-to-output delays of the scan outputs on the tile's models follow.
Chains 0 and 5 end on ``axil_clk`` flops (section 6.2).

===========  ========  =============  =============
Port         Clock     slow latest,   fast latest,
                       earliest (ns)  earliest (ns)
===========  ========  =============  =============
scan_out[0]  axil_clk  4.588, 4.135   1.808, 1.633
scan_out[1]  clk       4.105, 3.645   1.630, 1.453
scan_out[2]  clk       4.849, 4.257   1.874, 1.652
scan_out[3]  clk       5.059, 4.524   1.937, 1.734
scan_out[4]  clk       4.326, 3.840   1.704, 1.518
scan_out[5]  axil_clk  5.482, 4.747   2.099, 1.824
scan_out[6]  clk       4.679, 4.126   1.788, 1.585
scan_out[7]  clk       5.096, 4.444   1.944, 1.702
===========  ========  =============  =============

Timed flat, one figure moves by more than the 5 ps that a model may be easier
than its netlist, as listed below. The tile's models have no arcs from
``scan_en``, so the tables above leave out the ``scan_en`` paths inside the
tiles, and the flat figure is set by the test enable of the shadow
registers' clock gate (``u_shadow_gate``) in ``u_tile2``. The chip must
meet the flat figure. Every other figure of the flat sessions is within
5 ps of the tables.

=======  =====  ======  ============  ============
Port     Clock  Figure  slow models,  fast models,
                        flat (ns)     flat (ns)
=======  =====  ======  ============  ============
scan_en  clk    setup   0.917, 2.326  0.410, 0.934
=======  =====  ======  ============  ============

The three tables were generated for the ECO'd top by the eco_shift_ports
step of run release_1_2 (``make shift-ports`` with ``SHIFT_TOP_NETLIST``
set to the ECO'd netlist, ``build/shift_ports_signed/table.rst``), with the
method of run shift_ports (``runs/shift_ports.rst``). They must be
generated again whenever the layouts change. The same run's shift_ports
step gave release 1.1's top exactly the figures of run release_1_1, and
section 8.3 lists what the ECO moved.

7 Known limits and open items
=============================

The items below are open or limited in the hand-off. Each gives its figure
and the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Figure
     - For the chip
   * - Partial-load power
     - 45.9% of the full load's cell power against the specification's 45%
       on the ECO'd top (run release_1_2, eco_power step), 45.8% on release
       1.1's top (run release_1_1). The lane-independent part is 11.2% of
       full against a budget of 9.7%.
     - The partial workload takes 0.70 mW more cell power than the target
       allows (section 4.3). Idle is 3.8% of full against 15%. The item
       stays open in ``signoff/pending``.
   * - Configuration writes before a command's acceptance
     - A CONTROL write that arrives during a WEIGHTS or PARAMS packet is
       checked at once and accepted at the packet's TLAST. A configuration
       write between the two goes into the command's copy without a new
       check (interface document, section 2). Release 1.1 has the same
       window, and the RTL does not close it.
     - The host must not write LAYER, BANKS, GATE_THR or OUT_SIZE between
       such a CONTROL write and the command's acceptance. A LAYER write
       there changes the ``signed_out`` of the waiting RUN, and a cin of 0
       written there runs unchecked with all-zero results.
   * - Model accuracy
     - A model may be up to 5 ps easier and 50 ps harder than its netlist.
       The ECO'd top's models were at most 1.7 ps easier and 40.0 ps harder
       (``s_axil_awvalid`` hold, slow) in run release_1_2.
     - Hold at the AXI4-Lite inputs is pessimistic by up to 40 ps on the
       models. Keep 5 ps of margin on the models' hold and setup figures.
   * - ``s_axil_wdata[26]`` in the models
     - Release 1.3's model check compares every bit of every port. The pin's
       setup and hold figures are within 0.2 and 3.8 ps of the netlist at the
       slow corner, and its input capacitance in the slow model fell from
       13.5 fF to 3.1 fF with its first cell moved to the pin (run
       release_1_3).
     - None.
   * - Functional models only
     - No arcs from ``scan_en`` or ``test_mode``, and no reset exceptions.
       On the models the ``scan_en`` setup time on ``clk`` is 1.409 ns
       shorter than flat at the slow corner (run release_1_2).
     - Time the scan and test ports in shift mode with the figures of
       section 6.4, and restate the reset exceptions (section 3.1).
   * - Clock offset of the ECO'd top
     - The offsets that ``axil_clk`` may have against ``clk`` (section 1.1)
       were timed on release 1.1's top (run release_1_1) and not again on
       the ECO'd top.
     - The ECO adds one crossing path, from ``layer_signed_out`` to
       ``cfg_signed_out``, with a hold buffer, so the limits of section 1.1
       may be tighter for the ECO'd top. The hand-off netlist and SPEF
       allow the offset to be timed again
       (``scripts/timing/clock_offset.tcl``).
   * - Kit cell views
     - Release 1.3 meets setup and hold on the kit's views (+0.107 ns setup,
       +0.087 ns hold, sign-off of conv_top_kit in run release_1_3) and on
       the platform's (+0.445 ns flat setup). Release 1.2's top missed setup
       on the kit's views by 0.077 ns (section 9).
     - The tile's models are handed off on both view sets. Time the block
       with the kit-view models when the chip uses the kit's views.
   * - Antenna areas by layer
     - Where the router gives no areas by layer, the sum stands on the pin's
       own layer.
     - The areas joined at the lower layers of a net that first climbs
       higher are overstated, so the chip's antenna check errs on the safe
       side.
   * - Scan capture
     - Shift was simulated through all eight chains with ideal clocks. No
       capture cycle, test pattern or fault coverage was run.
     - Test patterns and their coverage are the chip's to generate, with the
       SRAMs as black boxes held by ``test_mode``.
   * - Memory test
     - BIST ports tied off in every wrapper.
     - No memory test from outside the engine (section 6.3).
   * - Abstract in a parent
     - The top's abstract was read by the antenna step and its models by
       OpenSTA. No parent layout was built on them (run handoff_views).
     - The chip's floorplan is the first layout to place the abstract.
   * - Layout dates
     - The GDS carries its write dates, and the top's copy of the platform is
       remade by file times.
     - A rebuilt GDS differs from the handed-off one in its date fields only
       (run handoff_views).
   * - Metal density
     - The released top misses the kit's global Activ minimum (31.23%
       against 35%), and the tile its global Metal2, Metal3 and top-metal
       minimums. Every 800 um window rule passes at the top (run
       density_1_3).
     - The chip's fill must bring the global densities to the kit's limits
       and keep out of the block (section 5.6).
   * - Fill in the extraction
     - The parasitics of sign-off and of the hand-off SPEF come from the
       database, which holds no metal fill.
     - Wires beside the fill carry more capacitance than the SPEF gives. Its
       effect on the slack (0.598 ns setup in the tile, 0.279 ns in the
       ECO'd top, without fill, run release_1_2) was not analysed.
   * - Not analysed
     - Crosstalk, power at the slow and fast corners, glitch power, and the
       drop of the chip's grid above the straps.
     - These belong to the chip's own analysis.

8 ECO signed_out
================

Release 1.2 adds the LAYER field ``signed_out`` (bit 26), with which a RUN
gives signed result bytes, so that the classifier's last layer can return
signed class scores. The field is specified in sections 3.6 and 3.7 of the
specification and sections 2, 4 and 5 of the interface document. With the
field clear, every result is as in release 1.1.

The block's RTL is release 1.1's with the patch ``eco/signed_out/rtl.patch``
applied. It adds the LAYER bit and its capture flop in the register file,
the core's copy of the bit taken when a command is accepted, and a result
path for negative sums in the requantizer that saturates at -128. The tile
is unchanged. The change was made as an ECO on release 1.1's routed top.
The patched top was synthesized, the fan-in cones of the changed registers
were copied into the routed database, and the new cells were placed on
sites that filler cells held, while every other cell of release 1.1's top
kept its place and size. Section 5 of the design review gives the review of the
change and its findings.

8.1 Cells
---------

The stages of the ECO changed the cells listed below (stage logs in
``build/conv_top_signed/logs``). The route and antenna stages added none.

========  =====  =======  ===========================================================
Stage     Added  Removed  Cells
========  =====  =======  ===========================================================
patch     466    17       446 gates, 19 flops and a tie cell of the patched
                          netlist's cones, and 17 gates removed that fed only the
                          old data pins of changed registers
scan      2      --       a port buffer and a clock buffer, with the 19 new flops
                          changed to scan flops
place     30     --       buffers of the slew, capacitance and fanout repair,
                          with 533 filler cells removed where new cells were
                          placed
repair    1      --       a hold buffer, with the port buffer changed to a delay
                          cell
final     --     --       272 filler cells added in the gaps
total     499    17
========  =====  =======  ===========================================================

Sign-off compares the ECO'd top with release 1.1's routed top in its frozen
check. Its figures are listed below against the goals of
``signoff/conv_top_signed.toml``. Filler cells are not counted.

=================  ===========  ==========
Figure             release_1_2  At most
=================  ===========  ==========
``cells_added``    499          550
``cells_removed``  17           34
``cells_resized``  0            0
``cells_moved``    0            0
``nets_rerouted``  859          1,000
=================  ===========  ==========

The frozen check found no other change to the ports, pins, pin order,
outline, placement or clock tree of release 1.1's top, and the sign-off run
of the ECO'd top ended with SIGNOFF PASS (30 checks passed, the lock,
rebuild, fault and record checks not applicable).

``s_axil_wdata[26]`` had no load in release 1.1 and gains its first in the
ECO. A port buffer (``signed_out_input_s_axil_wdata_26``) takes the pin's
net, as the layout flow does at placement for every other input. The hold
repair changed it from sg13g2_buf_1 to sg13g2_dlygate4sd2_1, because the
hold slack at ``write_data[26]`` was 0.068 ns at the fast corner, and the
ECO's repair keeps the start's own worst hold slack, 0.108 ns, as its
margin. The buffer is placed at the core's west edge about 119 um south of
the pin (its origin at y = 1,273.86 um, the pin at 1,392.72 um), and the net
runs there on Metal4. The pin's input capacitance in the slow model is
therefore 13.5 fF, against 3.1 fF at ``s_axil_wdata[25]``.

One clock buffer was added, ``signed_out_tree_buffer_0`` (sg13g2_buf_8). It
is driven by the requantizer's result clock gate (``u_result_gate``) and
clocks the seven ``negative_value`` flops, because the gate's only leaf
buffer had no load to spare once the new sign flag joined it. The other
twelve new flops joined leaf nets of their own clock that had a load to
spare. The hold buffer of the repair stage lies on the new crossing from
``layer_signed_out`` (``axil_clk``) to ``cfg_signed_out`` (``clk``).

8.2 Timing
----------

The sign-off figures of release 1.1's top and of the ECO'd top from the
same run are listed below with the flat timing and the kit-views probe of
each (sections 1.3 and 5.2). Every figure is from run release_1_2.

========================================  ===========  =========
Figure (ns)                               Release 1.1  ECO'd top
========================================  ===========  =========
sign-off setup slack, slow, func          0.274        0.279
sign-off hold slack, fast                 0.112        0.111
flat setup slack, slow, func              0.274        0.279
flat hold slack, fast, func               0.109        0.109
kit views setup slack, slow, func         -0.082       -0.077
kit views total negative slack            -0.158       -0.149
kit views hold slack, fast, func          0.092        0.087
port register skew, ``clk``, slow         0.122        0.137
========================================  ===========  =========

Both tops meet setup and hold in both modes at every corner. The worst
setup path is the requantizer's product path from ``operand_sum[5]`` to
``product_high[30]`` in both, and it gained 5 ps. The worst hold path of the
ECO'd top runs from ``u_requantizer.pool_old[16]`` to
``u_act_feeder.pool_word[18]``. The tile
and its sign-off figures (0.598 ns setup, 0.047 ns hold) are as in release
1.1.

8.3 Scan and shift ports
------------------------

Chains 0, 1 and 2 grew by 10, 8 and 1 shift cycles (section 6.2). They now
end on new flops, so the clock-to-output delays of ``scan_out[0]`` to
``scan_out[2]`` changed, and two of the new flops set the worst ``scan_en``
and ``test_mode`` figures on ``axil_clk``. The shift-port figures on the
tile's models that moved by more than 10 ps at either corner are listed
below, release 1.1's top first and the ECO'd top second (shift_ports and
eco_shift_ports steps of run release_1_2). Every other figure moved by
7 ps at most, and the flat sessions moved alike.

=================  ========  ============  ==============  ==============
Port               Clock     Figure        slow (ns)       fast (ns)
=================  ========  ============  ==============  ==============
``scan_en``        clk       hold          2.154, 2.176    0.882, 0.885
``scan_en``        axil_clk  setup         -0.060, 0.100   -0.073, 0.037
``test_mode``      clk       recovery      5.247, 5.384    2.020, 2.069
``test_mode``      axil_clk  recovery      1.080, 1.096    0.376, 0.381
``test_mode``      axil_clk  removal       2.208, 2.171    0.903, 0.890
``scan_out[0]``    axil_clk  latest        5.224, 4.588    2.046, 1.808
``scan_out[0]``    axil_clk  earliest      4.703, 4.135    1.841, 1.633
``scan_out[1]``    clk       latest        4.597, 4.105    1.794, 1.630
``scan_out[1]``    clk       earliest      4.142, 3.645    1.620, 1.453
``scan_out[2]``    clk       latest        4.878, 4.849    1.868, 1.874
``scan_out[2]``    clk       earliest      4.407, 4.257    1.690, 1.652
=================  ========  ============  ==============  ==============

The ``scan_en`` setup time on ``axil_clk`` is now set by
``layer_signed_out`` and the ``test_mode`` removal time on ``axil_clk`` by
``write_data[26]``. The flat ``scan_en`` setup time on ``clk`` (section
6.4) is unchanged at 2.326 ns.

8.4 Models and other checks
---------------------------

The model check of the ECO'd top passed at every corner, at most 1.7 ps
easier and 40.0 ps harder than the netlist (section 5.5), against 1.5 ps
and 39.3 ps for release 1.1's top in run release_1_1. The clock insertion
of the top's models moved by less than 10 ps (section 5.4).

Run release_1_2 also proved the ECO'd netlist equal to the patched RTL, held
the ECO'd layout to release 1.1's floorplan, found every control output of
the patched RTL and of the ECO'd netlist known after reset in the four-state
simulation, and found no marker in the strict antenna check of the ECO'd
GDS. Sign-off's bench ran the two signed cases (``signed`` and
``signed_edges``) beside the ten runs of release 1.1, all on the patched RTL
and the ECO's cases, and its mutants and coverage ran on the patched RTL
(90% of mutants caught, 99.7% of lines and 99.4% of branches covered). The
power of the ECO'd top is given in section 4.3.

9 ECO kit_closure
=================

Release 1.3 is release 1.2's tile and ECO'd top with the timing ECO
``kit_closure`` on the top, so that the block meets timing on the kit's own
standard-cell views (revision 0.1.4) as well as on the flow platform's
(revision 0.1.3). The function, the ports, the pins, the outline, the clock
tree and every register are those of release 1.2. The hand-off views of the
top are those of the ECO'd database, and the tile's timing models are
handed off on both sets of cell views (section 5.2).

9.1 Cells
---------

On the kit's views release 1.2's top had two endpoints with less than
0.05 ns of setup slack at the slow corner, ``u_requantizer.product_high[30]``
(-0.077 ns) and ``product_high[31]`` (-0.072 ns), both on the requantizer's
product path from ``u_requantizer.operand_sum[5]``. The path has 36 stages
of mostly single-drive cells on short nets, where pin capacitance is most
of each load, and the kit's late pin capacitance raises every load on it by
4 to 11% (``runs/eco_kit_closure.rst``, section 2). The ECO sized four
cells of these paths in place, each over the fill cells beside it, and
moved the first cell of ``s_axil_wdata[26]`` beside its pin.

==============================================  ==================  ==================
Cell                                            Release 1.2         Release 1.3
==============================================  ==================  ==================
``_17489_``                                     sg13g2_inv_1        sg13g2_inv_2
``_18539_``                                     sg13g2_a21oi_1      sg13g2_a21oi_2
``_17177_``                                     sg13g2_a21oi_1      sg13g2_a21oi_2
``_18505_``                                     sg13g2_a21oi_1      sg13g2_a21oi_2
``signed_out_input_s_axil_wdata_26``            132.9 um from pin   16.2 um from pin
==============================================  ==================  ==================

The distances are counted along x and y from the cell's centre to the
pin's. The port cell stays a delay cell (sg13g2_dlygate4sd2_1), so the hold
of the port's paths is as in release 1.2, and the first cell of every other
input stands 16 to 18 um from its pin. The pin's input capacitance in the
slow model fell from 13.5 fF to 3.1 fF, that of ``s_axil_wdata[25]``.

Sign-off's frozen check compares the ECO'd top with release 1.2's routed
top. Its figures are listed below with the goals of
``signoff/conv_top_kit.toml`` (run release_1_3).

=================  ===========  ==========
Figure             release_1_3  Bound
=================  ===========  ==========
``cells_added``    0            2 at most
``cells_removed``  0            0
``cells_resized``  4            8 at most
``cells_moved``    1            1 at most
``nets_rerouted``  17           68 at most
=================  ===========  ==========

9.2 Timing
----------

The released top's figures on both sets of cell views are listed below
beside release 1.2's top, from the kit-views release step and sign-off of
run release_1_3 (flat timing of the top with the routed tiles, in ns).

=====================================  ===========  ===========
Figure                                 Release 1.2  Release 1.3
=====================================  ===========  ===========
platform views, setup, slow, func      0.279        0.445
platform views, hold, fast             0.109        0.109
kit views, setup, slow, func           -0.077       0.107
kit views, setup, slow, shift          18.271       18.271
kit views, hold, fast                  0.087        0.087
sign-off on the kit's views, setup     --           0.107
sign-off on the kit's views, hold      --           0.087
=====================================  ===========  ===========

Hold across the tile boundary on the kit's views is judged by the flat
timing, which fails on any negative slack. The tile's kit-view models were
held to their netlist within 5 ps on both their late and early figures
(section 5.5), so their early figures are not late-only. The offsets that
``axil_clk`` may have against ``clk`` were timed again on the released top
(section 1.1): 0.197 ns later and 0.162 ns earlier at the fast corner on the
kit's views, and 0.228 ns and 0.188 ns on the platform's, tighter than
release 1.1's 0.182 and 0.328 ns in the earlier direction because of the
new crossing to ``cfg_signed_out``.

10 Spare cells
==============

Release 1.4 adds spare cells to the base layers of the tile and the top by
ECO spares on release 1.2's tile and release 1.3's top, so that a later
logic fix needs new metal and via masks only. The plan is in the
specification, section 7.5. Each cluster holds 18 cells (244.94 um2): two
each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and ``sg13g2_inv_2``, one
each of ``sg13g2_buf_4``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_and2_2`` and
``sg13g2_or2_2``, one ``sg13g2_sdfrbpq_1`` flop and four ``sg13g2_tielo``
tie cells. Every spare's name starts with ``spare_``, followed by its
cluster's number, and each tie net is ``spare_NN_low_K``.

10.1 Counts and places
----------------------

The clusters stand on a regular grid over each level's rows, never over an
SRAM, a tile, a halo or the plain channels between tiles. The counts below
are from the ECO's plan and final stages (run eco_spares).

=====  ========  =====  ===========  ================  ===========================
Level  Clusters  Cells  Spare area   Share of cells    Utilization, routed
=====  ========  =====  ===========  ================  ===========================
tile   10        180    2,449 um2    0.98%             68.0% before, 68.67% after
top    27        486    6,613 um2    1.49%             58.26% before, 58.35% after
=====  ========  =====  ===========  ================  ===========================

The top's count does not include the tiles' spares, so the block holds 67
clusters in all. In the top a column of clusters stands in the west band,
beside the stream interfaces, the AXI4-Lite register block and the
sequencer's control, where the configuration window of interface section 2
would be fixed.

10.2 Spare lists
----------------

The hand-off holds a list of each level's spares, ``conv_tile.spares.txt``
and ``conv_top.spares.txt``, written from the routed database by
``eco/spares/list.tcl``. Each line gives the instance, its cluster, the
cell, the lower left corner in um, the orientation and every pin with its
net (``open`` for an output). The hand-off script checks that the list was
written from the handed-off database and that it names exactly the
``spare_`` cells of the level's netlist.

10.3 Ties and the flop
----------------------

Every input of a spare is tied low. A cluster's 31 inputs are spread over
its four tie cells with 8, 8, 8 and 7 loads, because the kit's Liberty gives
a tie output no fanout limit of its own and the library's default of 8
applies. The timer skips constant pins, so the sign-off command's fanout
check does not cover tie nets. The ECO's tie stage holds every tie net to
eight loads and stops on a ninth. A later change that moves loads onto a
tie net must hold that bound itself.

The spare flop's D, SCD, SCE, CLK and RESET_B are all low. It is held in
reset with its output at 0, its clock pin is no clock sink, and it is on no
scan chain, so the clock tree and the chains are those of the start. A
change that uses the flop must join its CLK to a clock leaf net with room
under the fanout limit and its RESET_B to the domain's synchronized reset,
and must time the new sink at both corners.

10.4 Effect on the block
------------------------

The spares join no functional net, so the logic, scan chains, ports,
abstracts and clock trees are those of the start, and the tile keeps
release 1.2's abstract byte for byte. The router moved the wires of some
neighbouring nets while it routed the tie nets, which the frozen figures
of sign-off count as rerouted nets. The project's checks treat the spares
as listed in ``runs/checks.rst``, section 5.

The released top's timing equals release 1.3's to 0.1 ps on both sets of
views, and the spares add 0.218 uW of leakage to the block (run
release_1_4). The clock offsets of section 1.1 measured on the released
top are 0.152 ns later and 0.207 ns earlier at the fast corner on the
kit's views. Its hand-off SPEF is the router's own extraction, as for the
tile, where release 1.3's top was extracted by OpenROAD, so the two
releases' offsets differ by up to 45 ps. On the extraction that sign-off
reads, release 1.4's top gives release 1.3's offsets to 0.1 ps, and the
clock leaf net that ECO spares rerouted moves them by 0.0 ps (run
review_1_4_items). Release 1.5's top is handed off with that extraction
(section 11).

11 Configuration window
=======================

Release 1.5 refuses a write to LAYER, BANKS, GATE_THR or OUT_SIZE that
commits while a command waits for a WEIGHTS or PARAMS packet's TLAST, and
sets STATUS.error for it (interface, section 2). The host rule of earlier
releases is gone: software that wrote the configuration in that window now
sees its write refused, the command run with the configuration checked at
its CONTROL write, and an error interrupt if IRQ_ENABLE[1] is set. Software
that waits for the command's completion before it writes the next layer's
configuration sees no change.

The fix is ECO config_window, a metal-only change of release 1.4's routed
top (``runs/eco_config_window.rst``). Fifteen of the top's 486 spares are
used: eight in cluster 14 beside the register block, six in cluster 18 and
one in cluster 13. The other 471 and all 180 spares of the tile stay tied,
and the hand-off's ``conv_top.spares.txt`` gives each spare's nets, so the
used ones show their logic nets. The hand-off carries the ECO's change
list as ``conv_top.changes.txt``, one line a pin: instance, cell, pin, old
net and new net.

11.1 Masks
----------

No cell is added, removed, moved or resized, so every base layer stays as
release 1.4 has it. The change is wired in Metal1 to Metal4 and Via1 to
Via3. Metal5, Via4 and the power masks (TopVia1, TopMetal1, TopVia2,
TopMetal2) are held exactly, and the release run's mask comparison of the
final GDS with release 1.4's finds every held layer equal. Metal1 to Metal4
keep release 1.4's fill, less the squares that the new wires displace, with
new squares only in the area those leave. The tile's GDS is release 1.4's,
and the top's abstract and pins are release 1.4's byte for byte.

11.2 Views
----------

The hand-off SPEF of the top is the extraction that sign-off's timing reads
(OpenROAD's, on the kit's rules), not the router's own, so the clock
offsets of section 1.1 are measured on the same parasitics that sign-off
judges: ``axil_clk`` may arrive 0.197 ns later or 0.163 ns earlier than
``clk`` at the kit's fast corner, and 0.578 ns later or 0.607 ns earlier at
its slow corner (run release_1_5). Setup slack is +0.107 ns and hold slack
+0.085 ns on the kit's views, and the full load takes 81.592 mW of
standard-cell power, partial load 45.9% of it. The released GDS files carry fixed dates, so their MD5 sums in
``runs/release_1_5.md5`` repeat from a clean build.

