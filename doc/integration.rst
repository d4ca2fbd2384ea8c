.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating Ondioline-CONV into the chip
.. ----------------------------------------------------------------------------

====================================
Ondioline-CONV Integration Notes
====================================

1 Clock unit
============

The engine takes two clocks from the chip's clock unit. ``clk`` runs at
8.47 ns. ``axil_clk`` is ``clk`` divided by two, with its rising edges aligned
to rising edges of ``clk``. The two clocks are synchronous: the register file
and the core exchange data on ordinary timed paths with no synchronizer, so
the divider must not add a phase offset beyond the clock tree's balance at the
crossing registers.

In scan shift mode the clock unit must bypass its divider, so that both clock
ports carry the same 40 ns shift clock. If the divider kept dividing, every
``axil_clk`` flop would shift only on every second pulse and the chains would
lose bits.

2 Resets
========

``rst_n`` and ``axil_rst_n`` are asynchronous and active low. Each is taken
into its own domain by a synchronizer inside the engine, and each has a
minimum low time: 8 ``clk`` cycles for ``rst_n`` and 4 ``axil_clk`` cycles for
``axil_rst_n``. Both clocks must run while a reset is asserted. The effect of
each reset alone is given in section 6.2 of the specification. In test mode
the synchronizers are bypassed and the reset pins act directly.

3 Power feed
============

The top carries power on Metal5, TopMetal1 and TopMetal2. The chip's grid
connects to the top's TopMetal2 stripes. The static IR-drop limit of 3% per
rail is shared as 2% within the top and 1% within each tile, because the drops
of the two levels add.

4 Tile views
============

``conv_tile`` is hardened once and placed four times, with tiles 1 and 3
mirrored about the vertical axis. Its hand-off views are a LEF abstract and
Liberty timing models for the slow, typical and fast corners. Each timing model
is written in a session of its own from an SDC without ``set_driving_cell``,
because a model written with several corners loaded carries the slow corner's
clock-to-output delays into the fast view and hides hold misses at the top.
The models of the routed tile are timed on its extracted wires, read with
sign-off's capacitance scale for their corner (1.12 slow, 1.0 typical, 0.88
fast), and carry the propagated clock tree. The tile's supply pins are its Metal5 stripes, which the top joins with
TopMetal1.

5 Hand-off views
================

``make handoff`` builds both levels, writes the abstract and timing models
of each, checks the models against their netlists and collects every file
in ``build/handoff``, one folder a level. ``make signoff`` collects them too,
right after the layouts. The files are collected only while every stage of
both levels still matches the checkout. The ``MANIFEST`` gives each file's
MD5 sum, the run and the commit it came from, and the build file it was
copied from. The run is named by ``RUN`` (``make handoff RUN=name``) and is
the commit by default. A checkout with uncommitted changes is recorded as
``COMMIT-modified``.

5.1 Files
---------

Each level's folder holds the files below, where ``LEVEL`` is ``conv_tile``
or ``conv_top``.

================================  ==============  =====================================================
File                              Corners         Contents
================================  ==============  =====================================================
``LEVEL.odb``, ``LEVEL.def``      none            routed database, with fill
``LEVEL.gds``                     none            layout; the top's holds the tile's cell, placed
                                                  four times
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
================================  ==============  =====================================================

5.2 Corners and cell libraries
------------------------------

The views of each corner rest on the cell libraries and the capacitance
scale below. The standard cells are the views of the OpenROAD flow
platform for IHP SG13G2, which layout and sign-off read, and the SRAMs are
the kit's. The top is timed on the routed tile's own models of the same
corner. Note that the kit gives the SRAMs' fast corner at -55 C and the
standard cells' at -40 C.

======  ================================  =====================  ======================  ===========
Corner  Standard cells                    SRAMs                  Tile, in the top        Capacitance
======  ================================  =====================  ======================  ===========
slow    sg13g2_stdcell_slow_1p08V_125C    ``*_slow_1p08V_125C``  ``conv_tile_slow.lib``  x 1.12
typ     sg13g2_stdcell_typ_1p20V_25C      ``*_typ_1p20V_25C``    ``conv_tile_typ.lib``   x 1.0
fast    sg13g2_stdcell_fast_1p32V_m40C    ``*_fast_1p32V_m55C``  ``conv_tile_fast.lib``  x 0.88
======  ================================  =====================  ======================  ===========

5.3 Abstracts
-------------

Each abstract is the block's outline with its pins as placed, and every
layer that the block uses is obstructed elsewhere. The signal pins are on
Metal3, the tile's on its east edge and the top's on its west edge. The
tile's supply pins are its Metal5 stripes, which the top joins, and the
top's are its TopMetal2 straps, which the chip's grid joins.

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
no areas: ``act_valid`` and ``test_mode`` of the tile and
``s_axil_wdata[31:26]`` of the top.

5.4 Timing models
-----------------

The models of both levels are written as section 4 describes for the tile,
from the routed database, one corner a session, on the extracted wires and
with propagated clocks. They model the functional mode alone. ``scan_en``
and ``test_mode`` are held at 0 there, so the models have no arcs from them,
and the scan shift mode of the chip must be timed with the netlists.

The models' setup and hold values contain the 5% derate of the
constraints, while their clock-to-output arcs and clock insertion do not.
A parent must therefore time them with the same derate on cell delays, and
then sees the netlist's figures (section 5.5). The top's reset ports are
modeled as ordinary setup arcs. The one-period bound from ``rst_n`` and
``axil_rst_n`` to their synchronizers, and the removal of their hold
checks, are exceptions of the top's constraints that no model carries, so
the chip's constraints must state them again.

The clock insertion that the models give at their clock pins is listed
below, earliest to latest register, at the smallest input slew (run
handoff_views).

=========  ==========  ================  ================  ================
Level      Clock       slow (ns)         typ (ns)          fast (ns)
=========  ==========  ================  ================  ================
conv_tile  clk         1.066 to 1.195    0.656 to 0.734    0.426 to 0.476
conv_top   clk         2.815 to 3.320    1.723 to 2.049    1.117 to 1.334
conv_top   axil_clk    3.226 to 3.262    1.982 to 2.003    1.309 to 1.333
=========  ==========  ================  ================  ================

5.5 Model check
---------------

``make model-check`` times each model against the routed netlist that it
came from, at each corner, with OpenSTA. The netlist is timed on the
extraction that the model was written from, and the model in a wrapper with
the same ports. Both read the model's constraints without their port
budgets, driving cells, uncertainty and path delay bounds, and each checked
port then gets a zero delay on each clock in turn. The checked ports are
both end bits of every bus and every single port except the clocks. An
input gives its setup and hold time, an output its latest and earliest
arrival after the clock edge.

A model passes when no figure is more than 5 ps easier than the netlist's
(a smaller setup or hold time, an earlier latest arrival or a later earliest
arrival) and none is more than 50 ps harder, the hold uncertainty of the
specification. A figure that only one of the two gives fails too.
``make views-broken`` checks the tile's slow model as its fast one, and the
antenna step with a cell LEF that lacks the areas of ``sg13g2_buf_1``, and
both must fail.
