.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating Ondioline-CONV into the chip
.. ----------------------------------------------------------------------------

====================================
Ondioline-CONV Integration Notes
====================================

Ondioline-CONV is integrated as one hard block, ``conv_top``, which holds
the four tiles and the sixteen SRAMs. Its die is 2,953.44 x 2,362.50 um. All
signal ports are on the west edge, and the supply pins are TopMetal2 straps
across the whole block.

These notes describe revision 2, the 125 MHz grade. It has the outline,
pins, ports, memories and function of release 1.5 (commit 9b9994f), the
118 MHz part, and its base layout holds the LAYER field ``signed_out``, the
configuration window and the spare cells that release 1.5 carried as ECOs
(section 8). Revision 2 is not yet laid out, so every measured figure below
is one of the 118 MHz part. It comes from run release_1_5 unless its table
names an earlier run, whose layout release 1.5 keeps in the respect
measured. Each figure is to be measured again on revision 2's layout.
Release 1.5's views stay buildable from its commit.

1 Clocks
========

The engine takes two clocks from the chip's clock unit. ``clk`` runs at
8.00 ns (125 MHz). ``axil_clk`` is ``clk`` divided by two (16.00 ns), with
its rising edges aligned to rising edges of ``clk``. The two clocks are
synchronous, so the register file and the core exchange data on ordinary
timed paths with no synchronizer. The clock ports are listed below with their
pin centres in release 1.5's routed layout, which revision 2's pin plan
keeps.

=========  ==========  ======  ======================  ======
Port       Functional  Shift   Pin centre (um)         Layer
=========  ==========  ======  ======================  ======
clk        8.00 ns     40 ns   0.36, 913.08            Metal3
axil_clk   16.00 ns    40 ns   0.36, 1,156.68          Metal3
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
from the other two. The slacks of release 1.5 at 118 MHz are listed below,
timed on its hand-off netlist and on the extraction that sign-off reads, on
both sets of cell views (``make clock-offset``, run release_1_5).

=========  ======  =================  =================  =========  =========
Views      Corner  clk to axil_clk    axil_clk to clk    Later by   Earlier by
                   setup, hold (ns)   setup, hold (ns)   at most    at most
=========  ======  =================  =================  =========  =========
platform   slow    1.608, 0.636       2.434, 0.653       0.636 ns   0.653 ns
platform   fast    3.467, 0.229       6.184, 0.190       0.229 ns   0.190 ns
kit        slow    1.516, 0.578       2.331, 0.607       0.578 ns   0.607 ns
kit        fast    3.442, 0.197       6.127, 0.163       0.197 ns   0.163 ns
=========  ======  =================  =================  =========  =========

The kit's fast corner sets the limit. At the ports the ``axil_clk`` edge may
lag the ``clk`` edge by at most 0.197 ns and lead it by at most 0.163 ns,
including the skew between the clock unit's two outputs. Both limits come
from hold slacks, which do not depend on the period. At 8.00 ns the setup
columns lose 0.47 ns and stay above the hold columns, so the limits move
only with the hold slacks of revision 2's layout. The worst hold paths are
the channel mask into ``s_axil_rdata`` (later edge) and
``layer_signed_out`` into ``cfg_signed_out`` (earlier edge). A divider whose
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

The insertion delay from each clock port to the engine's registers at
118 MHz is listed below. The sign-off columns give the mean arrival at the
registers behind the ports (247 on ``clk``, 83 on ``axil_clk``), midway
between early and late arrival, and the largest distance of any of them from
that mean, from the sign-off run of release 1.2's top (run release_1_2),
whose clock tree releases 1.3 to 1.5 keep. The last column gives the late
arrival, with the 5% derate, at every register of the top and its tiles in
the flat timing of release 1.5's routed netlists (run release_1_5, on the
flat timing's own extraction at sign-off's capacitance scale).

=========  ======  ==============  ==============  ================
Clock      Corner  Port registers  Port register   All registers,
                   mean (ns)       skew (ns)       flat (ns)
=========  ======  ==============  ==============  ================
clk        slow    2.916           0.137           2.623 to 3.214
clk        typ     1.833           0.080           --
clk        fast    1.216           0.049           1.100 to 1.350
axil_clk   slow    2.961           0.032           3.084 to 3.148
axil_clk   typ     1.830           0.024           --
axil_clk   fast    1.218           0.019           1.262 to 1.293
=========  ======  ==============  ==============  ================

The ``clk`` skew at the slow and typical corners is set by
``cfg_signed_out``, which lies 0.137 ns from the mean at the slow corner.

Each tile's clock pin lies on its spine edge, 370.86 um above the tile's
south edge. The clock reaches the four pins at the times below (late and
early arrival in the flat timing of run release_1_2), and each tile's own
tree then adds 0.93 to 1.12 ns at the slow corner and 0.37 to 0.45 ns at
the fast corner (section 5.4).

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
each reset alone is given in section 6.2 of the specification. At 8.00 ns
both minimums are 64 ns. In test mode the synchronizers are bypassed and the
reset pins act directly.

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
resets             ``rst_n``, ``axil_rst_n``                         func   own       8.00 ns   --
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
order listed. The bands, as placed in release 1.5's routed layout, follow.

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
of its straps and no other shape, as listed below for release 1.5's top,
whose straps are those of every release since 1.1 (run release_1_2). The y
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

The power of release 1.5's top was simulated with the testbench's activity
at the typical corner (1.2 V, 25 C) at 118 MHz, in the power step of run
release_1_5. The current drawn at the supply pins follows from the total,
as listed below.

=========  =============  ============  ============  =============
Workload   Cells (mW)     SRAMs (mW)    Total (mW)    Current (mA)
=========  =============  ============  ============  =============
full       81.592         71.891        153.483       127.9
partial    37.421         44.406        81.827        68.2
idle       3.106          0.702         3.808         3.2
=========  =============  ============  ============  =============

The figures are typical and carry no glitch power, because the simulation
had no cell delays. The slow and fast corners were not powered. Switching
power rises with the clock rate, so revision 2 will draw more for the same
workloads. Its figures wait for its layout.

4.4 Static IR drop
------------------

The specification allows a static drop of 3% per rail. Because the drops of
the two levels add, the limit is shared as 2% within the top and 1% within
each tile. Sign-off analysed each level with ideal supplies at its own pins,
the top at its TopMetal2 straps and the tile at its Metal5 stripes. The
drops of release 1.5, measured by its sign-off runs on the kit's views and
summed by the checks step (run release_1_5), are listed below.

====  =================  =================  =======  =====
Rail  Tile (limit 1%)    Top (limit 2%)     Sum      Limit
====  =================  =================  =======  =====
VDD   0.092%, 1.11 mV    0.130%, 1.56 mV    0.222%   3%
VSS   0.083%, 1.00 mV    0.097%, 1.16 mV    0.180%   3%
====  =================  =================  =======  =====

The drop of the chip's own grid down to the TopMetal2 straps comes on top of
these figures.

5 Hand-off views
================

``make handoff`` writes the abstract and timing models of each level from
its routed database, checks the models against their netlists and collects
every file in ``build/handoff``, one folder a level. The build folders that
it reads are ``TILE_BUILD`` and ``HANDOFF_TOP_BUILD``. Release 1.5's are
``build/conv_tile_spare`` and ``build/conv_top_config``, and revision 2's
are ``build/conv_tile_125`` and ``build/conv_top_125``. The top's files keep
the name ``conv_top`` whatever the folder. ``make signoff`` collects them
too, right after the layouts. The files are collected only while every
stage of both levels still matches the checkout. The ``MANIFEST`` gives
each file's MD5 sum, the run and the commit it came from, and the build file
it was copied from, and its header names the top's build folder. The run is
named by ``RUN`` (``make handoff RUN=name``) and is the commit by default,
so the 37 files of run release_1_5 are recorded under ``9b9994f``. A
checkout with uncommitted changes is recorded as ``COMMIT-modified``.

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
                                                  resolved, with propagated clocks, the functional
                                                  mode's case analysis (``scan_en`` at 0, and
                                                  ``test_mode`` at 0 in the top) and no helper
``LEVEL.lef``                     none            abstract with the antenna areas of its pins
                                                  (section 5.3)
``LEVEL_slow.lib``, ``_typ``,     slow, typ,      timing models of the functional mode (section 5.4)
``_fast``                         fast
``LEVEL.models.txt``              all three       the model check's figures and the clock insertion
                                                  of each model (section 5.5)
``LEVEL.spares.txt``              none            the level's spare cells with their places and tie
                                                  nets (section 5.7)
``conv_tile_kit_slow.lib``,       slow, typ,      the tile's timing models on the kit's cell views,
``_typ``, ``_fast``               fast            in a folder of their own (section 5.2)
``conv_top.changes.txt``          none            release 1.5 only: the change list of its metal-only
                                                  ECO, one line a pin (section 8)
================================  ==============  =====================================================

The layout flow times the stages after placement with ``scan_en`` free, so
that the shift paths get hold repair, and its final stage puts the
functional mode's case analysis back before it writes the routed SDC. The
hand-off compares every ``set_case_analysis`` of ``LEVEL.routed.sdc`` with
those of ``LEVEL.func.sdc`` and the files it sources, and stops on one that
is missing, extra or different.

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
timed on them loads setup paths more and hold paths less. Revision 2 is
signed off on both sets, each level with one configuration per set
(specification, section 1). Release 1.5's figures on both sets are listed
below, the tile's from its sign-off runs and the top's from flat timing of
the top with its routed tiles (run release_1_5, 118 MHz).

===========================  ==============  ==========
Check                        Platform (ns)   Kit (ns)
===========================  ==============  ==========
tile setup, slow corner      +0.597          +0.358
tile hold, fast corner       +0.047          +0.028
top setup, slow, func        +0.445          +0.107
top hold, fast, func         +0.109          +0.085
===========================  ==============  ==========

On the kit's views the top's worst setup path runs in the requantizer from
``u_requantizer.operand_sum[5]`` to ``u_requantizer.product_high[30]``, one
of the two stages that revision 2 splits (specification, section 10). The
hand-off models of each level are made from the platform's views, and the
tile's are also handed off on the kit's views. The top's models do not
carry the kit's ranges.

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
no areas. These are ``s_axil_wdata[31:27]`` of the top, which the register
file does not read. Every pin of the tile has its areas.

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

The clock insertion that release 1.5's models give at their clock pins is
listed below, earliest to latest register, at the smallest input slew (run
release_1_5).

=========  ==========  ================  ================  ================
Level      Clock       slow (ns)         typ (ns)          fast (ns)
=========  ==========  ================  ================  ================
conv_tile  clk         0.926 to 1.117    0.571 to 0.692    0.368 to 0.450
conv_top   clk         2.375 to 2.944    1.470 to 1.818    0.960 to 1.186
conv_top   axil_clk    2.895 to 2.961    1.776 to 1.821    1.170 to 1.205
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
every bit of every port except the clocks. An input gives its setup and
hold time, an output its latest and earliest arrival after the clock edge.

A model passes when no figure is more than 5 ps easier than the netlist's
(a smaller setup or hold time, an earlier latest arrival or a later earliest
arrival) and none is more than 50 ps harder, the hold uncertainty of the
specification. A figure that only one of the two gives fails too.
``make views-broken`` checks the tile's slow model as its fast one, and the
antenna step with a cell LEF that lacks the areas of ``sg13g2_buf_1``, and
both must fail.

The largest differences of release 1.5's models (run release_1_5) are
listed below.

=========  ======  =======  ==================================  ================================
Level      Corner  Figures  Easier at most                      Harder at most
=========  ======  =======  ==================================  ================================
conv_tile  slow    550      0.5 ps (``cmp_below[4]`` early)     2.0 ps (``cmp_below[6]`` late)
conv_tile  typ     550      0.4 ps (``w_data[35]`` hold)        1.2 ps (``cmp_below[6]`` late)
conv_tile  fast    550      0.2 ps (``cmp_below[4]`` early)     0.7 ps (``cmp_below[3]`` late)
conv_top   slow    514      1.7 ps (``scan_in[2]`` setup)       40.1 ps (``s_axil_awvalid`` hold)
conv_top   typ     514      0.8 ps (``s_axis_tlast`` setup)     24.5 ps (``s_axil_awvalid`` hold)
conv_top   fast    514      0.5 ps (``s_axis_tlast`` setup)     16.2 ps (``s_axil_awvalid`` hold)
=========  ======  =======  ==================================  ================================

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
filled layouts of release 1.5 (run release_1_5), whose density step found
the released top's 35 windows within their limits again, the closest being
Metal5 at 26.12%.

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

5.7 Spare lists
---------------

The spare cells of each level (specification, section 7.5) are listed in
``conv_tile.spares.txt`` and ``conv_top.spares.txt``, written from the
routed database. Each line gives the instance, its cluster, the cell, the
lower left corner in um, the orientation and every pin with its net
(``open`` for an output). The hand-off script checks that the list was
written from the handed-off database and that it names exactly the
``spare_`` cells of the level's netlist. Every spare's name starts with
``spare_`` followed by its cluster's number, and each tie net is
``spare_NN_low_K``.

The spares join no functional net, no clock net and no scan chain. A later
metal-only change that moves loads onto a tie net must hold it to eight
loads, because the timer skips constant pins and no sign-off check counts
them. A change that uses the spare flop must join its CLK to a clock leaf
net with room under the fanout limit and its RESET_B to the domain's
synchronized reset, and must time the new sink at both corners. In release
1.5, 15 of the top's 486 spares carry the configuration window's logic, and
its list shows their logic nets. In revision 2 every spare is tied.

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
release 1.5's top and their lengths in shift cycles follow
(``build/conv_top_config/6_final.chains`` of run release_1_5).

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

In release 1.5 the 19 flops of ``signed_out`` sit at the ends of chains 0,
1 and 2, where ECO signed_out stitched them into release 1.1's chains. The
scan stage of revision 2's layout stitches every flop of the top, so its
chain lengths will differ from the table by a few shift cycles. Revision 2
writes its own chain list, which the shift test reads.

In the top_scan step of run release_1_5 the routed netlists shifted a
pseudo-random sequence through every chain with both clock ports at 40 ns,
and each chain's observed length equalled the length traced in the
netlists. The tile netlist stood for all four instances, and a copy with a
lockup latch of chain 5 tied to its own output failed on chain 5 alone, as
it must.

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
below (run release_1_5). A negative setup time allows the data to change
after the clock edge at the port. In shift mode ``test_mode`` switches the
reset pins, so its figures are recovery and removal times.

==========  ========  =================  =============  =============
Port        Clock     Checks             slow setup,    fast setup,
                                         hold (ns)      hold (ns)
==========  ========  =================  =============  =============
scan_en     clk       setup, hold        0.899, 2.244   0.389, 0.964
scan_en     axil_clk  setup, hold        0.119, 1.854   0.058, 0.799
test_mode   clk       recovery, removal  5.285, 0.675   2.016, 0.336
test_mode   axil_clk  recovery, removal  1.120, 2.196   0.390, 0.917
scan_in[0]  clk       setup, hold        -0.530, 1.177  -0.365, 0.610
scan_in[1]  clk       setup, hold        -0.501, 1.166  -0.357, 0.606
scan_in[2]  clk       setup, hold        -0.438, 1.000  -0.281, 0.505
scan_in[3]  clk       setup, hold        -0.103, 0.747  -0.149, 0.393
scan_in[4]  clk       setup, hold        -1.104, 1.627  -0.556, 0.762
scan_in[5]  clk       setup, hold        -1.078, 1.612  -0.548, 0.757
scan_in[6]  clk       setup, hold        -0.415, 1.049  -0.325, 0.566
scan_in[7]  clk       setup, hold        -0.762, 1.299  -0.427, 0.635
==========  ========  =================  =============  =============

The clock-to-output delays of the scan outputs on the tile's models follow.
Chains 0 and 5 end on ``axil_clk`` flops (section 6.2).

===========  ========  =============  =============
Port         Clock     slow latest,   fast latest,
                       earliest (ns)  earliest (ns)
===========  ========  =============  =============
scan_out[0]  axil_clk  4.602, 4.149   1.837, 1.659
scan_out[1]  clk       4.175, 3.709   1.712, 1.528
scan_out[2]  clk       4.946, 4.342   1.969, 1.737
scan_out[3]  clk       5.126, 4.584   2.026, 1.815
scan_out[4]  clk       4.354, 3.869   1.771, 1.579
scan_out[5]  axil_clk  5.514, 4.774   2.132, 1.853
scan_out[6]  clk       4.795, 4.228   1.885, 1.671
scan_out[7]  clk       5.170, 4.506   2.021, 1.769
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
scan_en  clk    setup   0.899, 2.313  0.389, 0.920
=======  =====  ======  ============  ============

The three tables are release 1.5's, generated by the shift_ports step of
run release_1_5 (``build/shift_ports_release/table.rst``) with the method of
run shift_ports (``runs/shift_ports.rst``). They must be generated again on
revision 2's layout. The shift clock stays at 40 ns, but the figures move
with the new placement, clock tree and chains.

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
   * - Revision 2 layout
     - Revision 2 is not yet laid out. Every slack, offset, insertion delay,
       model figure, power, drop and chain length in these notes is the
       118 MHz part's (release 1.5 or the run named).
     - Plan with release 1.5's figures and take revision 2's from its
       release run. Its setup slacks cannot be derived from release 1.5's,
       because its layout and the requantizer's split change the paths.
   * - Queued WINDOW packet in release 1.5
     - Release 1.5's top takes a WINDOW packet that arrives during a RUN
       whose passes all have their windows. No pass reads it, the next
       RUN's acceptance drops it, and that RUN never completes (STATUS.busy
       stays set until a core reset). Revision 2 holds such a packet until
       the next RUN is accepted (interface document, section 5).
     - With release 1.5, start a RUN's WINDOW packets only after the
       previous RUN has completed (STATUS.done).
   * - Routed SDC of release 1.5
     - Release 1.5's ``conv_tile.routed.sdc`` leaves ``scan_en`` free: the
       tile's final stage wrote it from the flow's constraints, and its
       spare ECO copied it. The top's was written by its kit-views ECO from
       the whole functional constraints, so it holds ``scan_en`` and
       ``test_mode`` at 0. Both follow from release 1.5's scripts at commit
       9b9994f; its files were not checked.
     - Add ``set_case_analysis 0`` on the tile's ``scan_en`` before timing
       release 1.5's tile in the functional mode with that file.
   * - Partial-load power
     - 45.9% of the full load's cell power against the specification's 45%
       on release 1.5's top (run release_1_5). The lane-independent part is
       11.2% of full against a budget of 9.7%.
     - The partial workload takes 0.70 mW more cell power than the target
       allows (section 4.3). Idle is 3.8% of full against 15%. The item
       stays open in ``signoff/pending``.
   * - Configuration writes while a command is pending
     - A write to LAYER, BANKS, GATE_THR or OUT_SIZE that commits while a
       command waits for a packet's TLAST is refused and sets STATUS.error
       (interface document, section 2).
     - Software that waits for STATUS.done before it writes the next
       layer's configuration never meets the window. Software that writes
       earlier sees the write refused and an error interrupt when
       IRQ_ENABLE[1] is set.
   * - Model accuracy
     - A model may be up to 5 ps easier and 50 ps harder than its netlist.
       Release 1.5's top models were at most 1.7 ps easier and 40.1 ps
       harder (``s_axil_awvalid`` hold, slow) in run release_1_5.
     - Hold at the AXI4-Lite inputs is pessimistic by up to 40 ps on the
       models. Keep 5 ps of margin on the models' hold and setup figures.
   * - Functional models only
     - No arcs from ``scan_en`` or ``test_mode``, and no reset exceptions.
       On the models the ``scan_en`` setup time on ``clk`` is 1.414 ns
       shorter than flat at the slow corner (run release_1_5).
     - Time the scan and test ports in shift mode with the figures of
       section 6.4, and restate the reset exceptions (section 3.1).
   * - Kit cell views
     - Release 1.5 meets setup and hold on the kit's views (+0.107 ns setup,
       +0.085 ns hold) and on the platform's (+0.445 ns flat setup), run
       release_1_5 (section 5.2).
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
     - Release 1.5's GDS files carry fixed dates, so a clean build repeats
       their MD5 sums (``runs/release_1_5.md5``). Revision 2's final stage
       fixes the dates of both levels' GDS (``flow/eco/gds_dates.py``).
     - The tile's and top's GDS of revision 2 have not yet been rebuilt
       twice to compare their sums.
   * - Metal density
     - The released top misses the kit's global Activ minimum (31.23%
       against 35%), and the tile its global Metal2, Metal3 and top-metal
       minimums. Every 800 um window rule passes at the top (runs
       density_1_3 and release_1_5).
     - The chip's fill must bring the global densities to the kit's limits
       and keep out of the block (section 5.6).
   * - Fill in the extraction
     - The parasitics of sign-off and of the hand-off SPEF come from the
       database, which holds no metal fill.
     - Wires beside the fill carry more capacitance than the SPEF gives. Its
       effect on the slack (+0.597 ns setup in the tile and +0.107 ns in the
       top on the kit's views, without fill, run release_1_5) was not
       analysed.
   * - Not analysed
     - Crosstalk, power at the slow and fast corners, glitch power, and the
       drop of the chip's grid above the straps.
     - These belong to the chip's own analysis.

8 Releases 1.2 to 1.5
=====================

Releases 1.2 to 1.5 changed release 1.1's layouts (commit 1bc12e2) only by
ECOs on the routed databases, each with its own sign-off configuration, a
frozen check against its start and a run record, while the RTL and the flow
scripts of release 1.1 stayed frozen. Revision 2 builds all four changes into its own sources
and base layout, so none of them is an ECO there. The releases are listed
below.

=======  =======  ===============================================  ===============================================  ============================
Release  Commit   Change                                           How                                              Records
=======  =======  ===============================================  ===============================================  ============================
1.2      022379c  LAYER field ``signed_out`` (bit 26) and the      ECO signed_out on release 1.1's routed top: the  ``runs/eco_signed_out.rst``,
                  requantizer's signed result path                 patched RTL's cones placed on fill sites, 499    ``runs/release_1_2.rst``
                                                                   cells added (19 of them flops), a port buffer
                                                                   for ``s_axil_wdata[26]``, the new flops at the
                                                                   ends of chains 0 to 2
1.3      e9a0b24  Setup met on the kit's cell views (revision      ECO kit_closure on release 1.2's top: four       ``runs/eco_kit_closure.rst``,
                  0.1.4) as well as the platform's; the tile's     cells of the requantizer's product path sized    ``runs/release_1_3.rst``
                  models on both view sets                         in place, the first cell of
                                                                   ``s_axil_wdata[26]`` moved to its pin
1.4      d63edb7  Spare cells in the base layers of both levels    ECO spares on release 1.2's tile and release     ``runs/eco_spares.rst``,
                  (specification, section 7.5)                     1.3's top: 10 and 27 clusters placed over fill   ``runs/release_1_4.rst``,
                                                                   cells, every input tied, spare lists handed off  ``runs/review_1_4_items.rst``
1.5      9b9994f  Configuration writes refused while a command is  ECO config_window on release 1.4's top, metal    ``runs/eco_config_window.rst``,
                  pending (interface, section 2)                   only: 15 spares of the top reconnected, 32 nets  ``runs/release_1_5.rst``
                                                                   rerouted, every base layer, Metal5 and the
                                                                   power masks equal to release 1.4's
=======  =======  ===============================================  ===============================================  ============================

Before release 1.5 the engine took a configuration write in the window into
the waiting command's copy without a new check, and the host had to keep
out of it. Release 1.5's hand-off also carries the ECO's change list
(``conv_top.changes.txt``: instance, cell, pin, old net and new net of each
changed pin), which revision 2 does not need. The earlier releases stay
buildable from their commits, and their layouts' MD5 sums are recorded in
``runs/release_1_2.md5`` to ``runs/release_1_5.md5``.
