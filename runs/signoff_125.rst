.. ----------------------------------------------------------------------------
.. signoff_125.rst  Port buffers and the first make signoff of revision 2
.. ----------------------------------------------------------------------------

===========================================================
Run signoff_125: port buffers and revision 2's make signoff
===========================================================

1 Fault
=======

``make signoff`` from a clean checkout of fe45f01 failed at the top on one
item that ``signoff/pending`` does not hold::

   conv_top_125_kit:electrical:port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tdata[63]

Both levels were laid out here from fe45f01 in an empty build folder with
four threads (``make final views kit-tile-views LEVEL=conv_tile``, then
``make final views LEVEL=conv_top``). The stage DEFs of that top show where
the port's buffer went:

=============  ====================================================================
Stage          Loads of ``s_axis_tdata[63]``
=============  ====================================================================
2_floorplan    ``_16259_`` A1, ``_15155_`` B, ``u_stream_in.spare_data[63]`` D
4_1_global     ``rebuffer1530`` A
4_2_repair     ``_16259_`` A1, ``u_stream_in.spare_data[63]`` D, ``_15155_`` B
6_2_route      ``_16259_`` A1, ``_15155_`` B, ``hold12883`` A
6_final        as 6_2_route
=============  ====================================================================

The timing-driven global placement left ``rebuffer1530`` alone on the
port's net. The placement stage's ``buffer_ports`` (139 input buffers)
passes over an input that meets buffers only, so the port got none of its
own, and the setup repair that follows then took ``rebuffer1530`` out. From
there the port met two gates and a flop; the routing stage's hold repair
put ``hold12883`` ahead of the flop only.

2 Fix
=====

``flow/place.tcl`` and ``flow/cts.tcl`` run ``buffer_ports -inputs`` after
their setup repair, and ``flow/eco.tcl`` after its setup repair, before
detailed placement and before hold repair (commit f52bbd7). An input left
without a buffer gets one; an input that meets buffers only is passed
over, so the call adds nothing where the repair kept the buffers. Outputs
are not buffered again, since ``buffer_ports -outputs`` adds a buffer to
every output each time it runs: a trial with both on the tile added 64
more output buffers at placement and 66 at the clock tree stage.

Both levels were laid out again at f52bbd7 with four threads: the tile in
1 min 47 s with its views, the top in 18 min 46 s with its views. The
second calls added these input buffers:

=========  ===========  ===============================================
Level      Stage        Input buffers added, port
=========  ===========  ===============================================
conv_tile  placement    0
conv_tile  clock tree   1, ``scan_en`` (it met a flop's SCE and
                        ``rebuffer1`` until then)
conv_top   placement    0
conv_top   clock tree   2, ``axil_rst_n`` (the stage's setup repair
                        took ``rebuffer7608`` out) and ``scan_en``
=========  ===========  ===============================================

In this layout ``s_axis_tdata[63]`` meets ``rebuffer7613`` alone at every
stage from the repair on. Sign-off's electrical group alone
(``--only electrical``, own ``--out``) passed at ``conv_tile_125_kit`` and
``conv_top_125_kit``, 19 of 19 items each, with ``port_buffers`` at "0
ports meet logic with no buffer or pad between".

The ECO stage's report at the top (router figures on the platform views,
not sign-off): setup 0.317 ns and hold 0.113 ns after its repair, against
0.261 ns and 0.097 ns in the layout of fe45f01.

3 make signoff at f52bbd7
=========================

``make signoff THREADS=4 SIGNOFF_JOBS=6`` ran in the checkout above,
whose layouts the stage stamps kept, in 2 h 15 min.
``build/signoff/logs/summary.txt``:

==================  =========  ===================================================
Step                Result     Reason
==================  =========  ===================================================
tile_layout         FAIL       ``make spare-list``: the tile's final database
                               holds no spare cell
top_layout          FAIL       the same at the top
handoff             FAIL       model checks of both levels and both tile view
                               sets passed; the collection stopped on the
                               missing ``build/conv_tile_125/spares.txt``
top_floorplan       pass
tile_equivalence    pass
top_equivalence     pass
tile_signoff        pass       SIGNOFF PASS conv_tile_125
tile_kit_signoff    pass       SIGNOFF PASS conv_tile_125_kit
top_kit_signoff     pass       SIGNOFF PASS conv_top_125_kit
power               FAIL       idle workload stopped (section 4)
power_broken        FAIL       no idle table to damage
shift_ports         pass
clock_offset        pass
tile_scan           pass
top_scan            pass
fourstate           pass
antenna             pass
monitors            pass
bench_broken        pass
checks              pass       utilization, gating, hold buffers, IR drop
flat_timing         pass
flat_timing_kit     pass
kit_timing          pass
density             pass       every 800 um window of the top within its
                               limits, global minimums left to the chip
==================  =========  ===================================================

The three sign-off runs each ended SIGNOFF PASS; no item failed, so no
pending row applied. Their figures went to ``runs/signoff.csv``
(``conv_tile_125``, ``conv_tile_125_kit``, ``conv_top_125_kit``). Slacks
in ns, setup at the slow corner and hold at the fast corner, functional
mode:

=========================  ==========  ==========  ================================
Configuration              Setup       Hold        Worst hold end
=========================  ==========  ==========  ================================
conv_tile_125              +0.582      +0.066      ``psum_in[38]``
conv_tile_125_kit          +0.236      +0.048      ``psum_in[38]``
conv_top_125_kit           +0.279      +0.061      ``s_axis_tdata[51]``
flat, kit views            +0.236      +0.025      (``make flat-timing``, kit cells)
flat, platform views       +0.311      +0.059      (``make flat-timing``)
=========================  ==========  ==========  ================================

Other figures of the runs: the top's die 6,977,502 um2, 24,602 placed
cells, 58.2% utilization at the end (56.7% at the start), 0 DRC and router
violations, IR drop 0.216% on VDD and 0.193% on VSS over tile plus top,
clock gating 98.8% of both levels' flops, hold buffers 0.74% of the tile's
cell area and 3.16% of the top's; the tile 14,135 placed cells, 69.5% at
the end. Mutants 27 of 30 and coverage 99.75% lines, 99.36% branches at
the top.

4 Power workloads
=================

The power step stopped in its idle workload on the routed netlists::

   BENCH FAIL: test=idle cycle 144 time 1152.0 ns: operation 18: read of 010 gave 073f7f7f, expected 033f7f7f

The step read its cases from ``tests/cases``, release 1.0's locked cases,
whose idle case writes ones to LAYER and expects bit 26 to read back as 0.
Since the field ``signed_out`` holds that bit, the netlist is right and the
case is not for this design. ``make power`` now reads
``tests/cases/signed_out`` unless told otherwise (commit 286432e), as the
release step did up to release 1.5. The power and power_broken steps were
run again on the same netlists with the release step's settings::

   make power power-broken THREADS=4 POWER_STAGE=6_final \
       POWER_TOP_NETLIST=build/conv_top_125/6_final.v \
       POWER_TILE_NETLIST=build/conv_tile_125/6_final.v \
       POWER_FOLDER=build/power/release POWER_PARASITICS=extract

All three workloads passed the bench. Standard-cell power at the typical
corner on the extracted wires:

==========  ==========  =========  =============
Workload    Cells mW    Of full    Target
==========  ==========  =========  =============
full        91.049      100.0%
partial     41.472      45.5%      45%, missed
idle        3.068       3.4%       15%, met
==========  ==========  =========  =============

``make power`` ended POWER FAIL on the partial-load target, the open item
``power_partial`` in ``signoff/pending``, whose figure is now this one.
``make power-broken`` then saw all five damaged tables fail on their own
messages.

5 Not run, and open
===================

- ``make signoff THREADS=4 SIGNOFF_JOBS=6`` in a clean clone of 286432e
  laid both levels out again: their final DEFs, the top's netlist and GDS
  have the MD5 sums of the layouts above (tile DEF ``f38dcd69...``, top
  DEF ``75282028...``). Its summary: SIGNOFF PASS at all three
  configurations, the lock check not applicable in that folder (it holds
  no lock beside it); tile_layout, top_layout and handoff FAIL on the
  missing spare lists; power FAIL on the partial-load target alone (the
  same 45.5%, 41.472 mW); power_broken and every other step pass, density
  pass; 2 h 37 min in all, beside a CI run.
- The spare lists and the hand-off collection: revision 2's layouts place
  no spare cells, so ``make spare-list`` fails at both levels and the
  hand-off stops on it. That is work of revision 2 that this run did not
  take on.
- ``make release-check`` was not run.
- The pictures ``runs/conv_tile_125_routed.png`` and
  ``runs/conv_top_125_routed.png`` are drawn by ``make picture-routed`` from
  the final DEFs of f52bbd7.
