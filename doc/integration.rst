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

``make handoff`` builds both levels and collects their views in
``build/handoff``, one folder a level, with a ``MANIFEST`` that gives each
file's MD5 sum and the build file it came from. ``make signoff`` collects
them too, right after the layouts.

==============================  ===================================================================
File                            Contents
==============================  ===================================================================
``LEVEL.odb``, ``LEVEL.def``    routed database, with fill
``LEVEL.gds``                   layout; the top's holds the tile's cell, placed four times
``LEVEL.v``                     routed netlist; the top's instantiates ``conv_tile``
``LEVEL_slow.spef``, ``_typ``,  extracted wires at sign-off's capacitance scale for the corner
``_fast``                       (1.12, 1.0, 0.88); the top's stops at the tile's outline
``LEVEL.func.sdc``,             constraints of the functional and scan shift modes as written; they
``LEVEL.shift.sdc``             read the sign-off command's helper ``/opt/signoff/sdc.tcl``
``LEVEL.routed.sdc``            functional constraints written out after routing, resolved, with
                                propagated clocks and no helper
``conv_tile.lef``               the tile's abstract
``conv_tile_slow.lib``,         the tile's timing models (section 4)
``_typ``, ``_fast``
==============================  ===================================================================
