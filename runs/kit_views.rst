.. ----------------------------------------------------------------------------
.. kit_views.rst  Both routed levels timed on the kit's cell views
.. ----------------------------------------------------------------------------

===========================================================
Run kit_views: both levels on the kit's standard-cell views
===========================================================

1 Run
=====

Layout and sign-off read the standard-cell views of the flow platform
(revision 0.1.3), and chip integration will time with the kit's own views
(revision 0.1.4). This run times the same routed netlists and the same
sign-off parasitics once with each set, so that the difference comes from
the cell views alone. It is a documented probe and gives no sign-off figure.

The top was timed flat, with the routed tile linked into ``u_tile0`` to
``u_tile3``, and the tile was timed alone against its own constraints. Both
are the sessions of the flat timing script (run flat_timing, section 2), each
with one corner loaded, in the functional and shift modes. The SRAM views are
the kit's in both sets. The target ran::

   make kit-timing

The scripts were at commit c1633b7. The run took 39 s for its 16 sessions,
which ran one at a time with 2 threads. The inputs were the following.

===============================  ================================================================
File                             sha256
===============================  ================================================================
``build/conv_top/6_final.v``     d556dc9fc8852b2dfa8648c0be181843927b5af9beed22bba9fae9b409020119
``build/conv_top/6_final.def``   f11b4b475efff19723c70dc59d833a17a8a25bedcaf1808fb19a9960b370a85e
``build/conv_tile/6_final.v``    862d315ca0f2d4f517c59e50dd563a4419ccdd63796d044a6decde2d7c545384
``build/conv_tile/6_final.def``  5756004c95f017584afedf2630da39b607a68fd67ac173b05de386ab61768f8d
===============================  ================================================================

These are the netlists and DEFs of run flat_timing. The SPEFs of both levels
at each corner are those of the sign-off runs, which list the same DEF
stamps. The two sets of cell views are given below.

========  ======================================================  ========  ========================
View      Folder                                                  Revision  Date in the header
========  ======================================================  ========  ========================
platform  ``$FLOW_HOME/platforms/ihp-sg13g2/lib``                 0.1.3     Fri Jun 13 13:26:46 2025
kit       ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``    0.1.4     Tue Nov  4 18:39:49 2025
========  ======================================================  ========  ========================

2 Worst slack
=============

The worst setup slack at the slow corner and the worst hold slack at the fast
corner follow, in ns. The difference is the kit's figure less the platform's.
The top's rows cover every path of the flat session, tiles included. The
tile's rows are the tile alone, over all its paths (ports against their
budgets) and over its register-to-register paths.

=============================  =====  ===========  ========  =======  ==========
Level                          Mode   Check        Platform  Kit      Difference
=============================  =====  ===========  ========  =======  ==========
top with tiles                 func   setup, slow  0.7551    0.4246   -0.3305
top with tiles                 shift  setup, slow  18.3852   18.3259  -0.0593
tile alone                     func   setup, slow  0.5258    0.4246   -0.1012
tile alone                     shift  setup, slow  28.6365   28.5999  -0.0366
tile alone, register only      func   setup, slow  0.7551    0.4246   -0.3305
tile alone, register only      shift  setup, slow  32.2851   31.9544  -0.3307
top with tiles                 func   hold, fast   0.0885    0.0626   -0.0259
top with tiles                 shift  hold, fast   0.0885    0.0626   -0.0259
tile alone                     func   hold, fast   0.1003    0.0798   -0.0205
tile alone                     shift  hold, fast   0.1003    0.0798   -0.0205
tile alone, register only      func   hold, fast   0.1302    0.1113   -0.0189
tile alone, register only      shift  hold, fast   0.1303    0.1113   -0.0190
=============================  =====  ===========  ========  =======  ==========

Every check still meets on the kit's views. The largest loss is 330 ps of
setup in functional mode, on a path inside a tile. It is close to the 370 ps
that an earlier probe, on the layout of commit 5ed7251, found in the
requantizer (run flat_timing, section 8). Hold loses 19 to 26 ps at the fast
corner. At the slow corner hold loses 32 to 49 ps, and at the fast corner
setup loses 21 to 37 ps (``build/kit_views/summary.txt``).

3 Worst paths
=============

The worst paths of each row follow, with the platform's first. In shift
mode the functional setup paths are timed against the 40 ns shift clock, so
the tile's register-only rows name the same paths as in functional mode::

   top, func, setup     platform  0.7551  u_tile0/g_lane[7].u_lane.acc[1]$_DFFE_PN0P_    ->  u_tile0/g_lane[7].u_lane.acc[11]$_DFFE_PN0P_
                        kit       0.4246  u_tile3/g_lane[7].u_lane.shadow[1]$_DFF_PN0_   ->  u_tile3/g_lane[7].u_lane.acc[1]$_DFFE_PN0P_
   top, shift, setup    both              u_tile0/g_lane[7].u_lane.acc[14]$_DFFE_PN0P_   ->  scan_lockup_0
   top, hold            both              s_axil_wdata[22]                               ->  u_axil_regs.write_data[22]$_DFFE_PN0P_
   tile, setup          platform  0.7551  g_lane[7].u_lane.acc[1]$_DFFE_PN0P_/Q          ->  g_lane[7].u_lane.acc[11]$_DFFE_PN0P_/D
                        kit       0.4246  g_lane[7].u_lane.shadow[1]$_DFF_PN0_/Q         ->  g_lane[7].u_lane.acc[1]$_DFFE_PN0P_/D
   tile, hold           both              g_lane[6].u_lane.weight[5]$_DFF_PN0_/Q         ->  g_lane[6].u_lane.ce_b$_DFF_PN0_/SCD

The kit's worst setup path is the 0.7691 ns path of the platform's list in
the same lane, so the order of the lane's accumulator paths changed and the
path itself lost 345 ps. The four tiles give the same figure on both
views, and each report names one of them.

4 Cause
=======

The two sets differ in the input capacitance ranges of 199 of the 206
input pins. The platform's views give each range one value, the pin's
nominal capacitance. The kit's views keep that nominal value but spread the
range, by a median of 10% below it and 9% above it, and by up to 65% above
it at the enable pins of some latches and clock gates. The ``A`` pin of
``sg13g2_inv_1`` in the slow view is an example::

   platform  rise_capacitance_range (0.00275916, 0.00275916);
   kit       rise_capacitance_range (0.0024003, 0.00303269);

The timer loads a late path with the top of each range and an early path with
the bottom. On the kit's views the pin load of each net on a setup path is
therefore about 9% higher, and on a hold path about 10% lower. On the worst lane path
the shared 35 stages from ``_16470_`` to ``_16508_`` take 5.2606 ns on the
platform's views and 5.5090 ns on the kit's, and the load of ``_16470_/Y``
grows from 0.0103 to 0.0114 pF. The delay tables of the two sets agree
within 0.2%, and a few setup and recovery tables of the reset flops differ
by up to 13% at the edges of their index range.

A copy of the kit's views with the capacitance ranges removed, passed as
``KIT_CELL_LIBS``, gave the platform's figures within 0.2 ps in every row
(``build/kit_views_norange``), so the ranges account for the whole
difference.

No change follows from the probe, because every slack stays positive. Note
that the tile's hand-off timing models are made from the platform's views,
so they do not carry the kit's capacitance ranges.

5 Bad inputs
============

The script failed on each of the inputs below. The first ran through the
target with ``KIT_CELL_LIBS`` set to an empty folder, and the second without
the router's command. The others ran the comparison on edited copies of this
run's folder::

   KIT ERROR missing /tmp/kit_empty/sg13g2_stdcell_slow_1p08V_125C.lib
   KIT ERROR flat timing failed on the platform views at slow:func, see build/kit_views_nolayout/platform/slow_func.log
   KIT ERROR .../kit/slow_func/slow_func.rpt: 'n/a' is not a number
   KIT ERROR .../kit/fast_shift/tile_fast_shift.rpt: no end section, so the session stopped early
   KIT ERROR .../kit/fast_func/fast_func.rpt: a path without its slack under '-- worst hold overall'
   KIT ERROR .../platform/fast_func/tile_fast_func.rpt: unreadable line in 'paths hold inside': count 10
   KIT ERROR the slow:func runs of the two views read different inputs
   KIT ERROR .../kit/fast_func/tile_fast_func.rpt: read .../sg13g2_stdcell_fast_1p32V_m40C.lib, not the kit views in ...

The edits were, in order: a total replaced by ``n/a``, the end section
removed, one slack line removed from the worst hold paths, a path count whose
tab was a space, another SPEF named in the inputs of one view, and the
platform's library named in a session that read the kit's. The unedited copy
passed.

Negative slack is reported and does not stop the probe. A copy of the kit's
views whose slow-corner delay tables were scaled by 1.15 gave -0.7396 ns on
the same lane path, and the target ended with ``Negative slack in 3 rows``
(``build/kit_views_slower``).

6 Not covered
=============

The following were not timed or not named:

- The tile alone's worst path over all paths is named only when it is a
  register-to-register path. On the platform's views its worst setup and
  hold paths are port paths against the tile's budgets, which the flat
  timing report does not list.
- The typical corner.
- The kit's standard-cell LEF, which differs from the platform's. Only the
  Liberty views were exchanged, and the parasitics come from the layout as
  routed on the platform's LEF.
- Crosstalk, and slew, capacitance and fanout limits.
