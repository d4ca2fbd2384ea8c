.. ----------------------------------------------------------------------------
.. flat_timing.rst  Flat timing run of the top with its tiles
.. ----------------------------------------------------------------------------

=========================================================
Run flat_timing: the routed top with its tiles linked in
=========================================================

1 Run
=====

The routed top netlist was timed with the routed tile netlist linked into
``u_tile0`` to ``u_tile3``. Each tile instance was annotated with the tile's
SPEF and the top with its own, both from the sign-off runs of run
freeze_signoff. The slow and fast corners were timed in the functional and
shift modes, one session each with propagated clocks, because with several
corners loaded the clock latencies of one session mix. The tile was then
timed alone in the same way against its own constraints. The sign-off target
ran::

   make flat-timing flat-timing-broken

The scripts were at commit 263eecb. The step took 15 s with its bad inputs,
with 2 threads a session, and each flat session held 322,514 instances. The
inputs were the following, with the content stamps that the run recorded.

===============================  ================================================================
File                             sha256
===============================  ================================================================
``build/conv_top/6_final.v``     d556dc9fc8852b2dfa8648c0be181843927b5af9beed22bba9fae9b409020119
``build/conv_top/6_final.def``   f11b4b475efff19723c70dc59d833a17a8a25bedcaf1808fb19a9960b370a85e
``build/conv_tile/6_final.v``    862d315ca0f2d4f517c59e50dd563a4419ccdd63796d044a6decde2d7c545384
``build/conv_tile/6_final.def``  5756004c95f017584afedf2630da39b607a68fd67ac173b05de386ab61768f8d
===============================  ================================================================

Both sign-off runs list the same DEF stamps among their inputs, so their
SPEFs were used. The corners were set up as follows.

======  =====================  =====================  ===========
Corner  Standard cells         SRAMs                  Capacitance
======  =====================  =====================  ===========
slow    ``slow_1p08V_125C``    ``slow_1p08V_125C``    x 1.12
fast    ``fast_1p32V_m40C``    ``fast_1p32V_m55C``    x 0.88
======  =====================  =====================  ===========

The standard cells are the flow platform's views, which layout and sign-off
read. The SRAM views are the kit's for the five macros of the top.

2 Method
========

Each session reads the mode's SDC as sign-off does. It reads the SPEF before
the SDC, whose port budgets ask for clock arrivals, and again after it. The
SDC sets the clock uncertainties (0.25 ns setup, 0.05 ns hold) and the 5%
early and late derates on cells and nets. The session adds on-chip variation,
recovery and removal checks and gated-clock checks. The summary reads back
the constraints that the timer held and fails when a derate or an
uncertainty is below sign-off's.

A driver without parasitics passes only when nothing else is on its net. In
every flat session there were 41 such drivers, all unloaded:
``s_axil_wdata[31:26]``, ``A_DOUT[23:21]`` of the parameter SRAM and the 32
``B_DOUT`` pins of the pooled-sum SRAM's write port.

Each session also measures the clock arrival at the registers of several
groups: every clock's sinks, the registers on paths from input ports and to
output ports, the top's registers that launch into or capture from each tile
against the tile's own port registers, and the registers on either side of
the crossings between ``axil_clk`` and ``clk``. The arrival is counted from
the clock's source port. These figures are measured, not judged: sign-off
judges port skew against its own limit.

3 Totals
========

The worst slack of each session follows, beside the top's own sign-off,
which sees each tile only through its timing model.

======  =====  =========  =========  ========  ========  ========  ========
Corner  Mode   Setup WNS  Setup TNS  Sign-off  Hold WNS  Hold TNS  Sign-off
======  =====  =========  =========  ========  ========  ========  ========
slow    func   0.7551     0.0000     0.8957    0.2968    0.0000    0.2964
slow    shift  18.3852    0.0000     18.3906   0.3110    0.0000    0.3141
fast    func   3.1301     0.0000     3.2039    0.0885    0.0000    0.0888
fast    shift  19.2294    0.0000     19.2294   0.0885    0.0000    0.0900
======  =====  =========  =========  ========  ========  ========  ========

Every check is met in every session. The worst setup path at the slow corner
lies inside a tile, which the top's sign-off cannot see, and equals the
tile's own register-to-register slack. Hold agrees with the top's sign-off
to within 4 ps.

4 Across the tile boundary
==========================

The worst slack of the paths that cross a tile's edge is given below, sorted
by where they start and end. No path runs from a tile to a port or from one
tile to another. The paths from ports are the scan inputs, whose chains start
inside the tiles.

======  =====  =====  ===========  ===========  ============
Corner  Mode   Check  Top to tile  Tile to top  Port to tile
======  =====  =====  ===========  ===========  ============
slow    func   setup  1.5180       2.6203       1.9224
slow    func   hold   0.4515       0.6649       0.9408
slow    shift  setup  35.5784      18.3852      27.2524
slow    shift  hold   0.4516       0.6649       0.9408
fast    func   setup  5.5467       3.4891       3.4901
fast    func   hold   0.1553       0.2334       0.3157
fast    shift  setup  38.3180      19.2542      28.8201
fast    shift  hold   0.1553       0.2334       0.3157
======  =====  =====  ===========  ===========  ============

At the slow corner the closest paths into the tiles are the recovery checks
from the core reset synchronizer, and the closest paths out are the tiles'
scan outputs into the top's lockup latches. At the fast corner the closest
holds are the activation bus into the tiles and the shadow chain out to the
partial-sum path::

   1.5180  u_core_reset.release_pins$_DFF_P_/Q  ->  u_tile1/g_lane[3].u_lane.lane_enable$_DFF_PN0_/RESET_B
   2.6203  u_tile0/g_lane[7].u_lane.acc[14]$_DFFE_PN0P_/Q  ->  scan_lockup_0/D
   0.1553  u_act_feeder.g_tile[0].value[3]$_DFF_PN0_/Q  ->  u_tile0/activation[3]$_DFF_PN0_/D
   0.2334  u_tile0/g_lane[8].u_lane.shadow[0]$_DFF_PN0_/Q  ->  u_psum_path.g_capture[0].value[24]$_DFF_PN0_/D

5 Inside the tiles
==================

The worst register-to-register slack inside a tile is compared below with the
tile alone, timed the same way, and with the tile's sign-off. The sign-off
columns give its register-to-register paths and all its paths, ports
included.

======  =====  =====  =======  =======  =======  ============  ============
Corner  Mode   Check  In top   Alone    Change   Sign-off reg  Sign-off all
======  =====  =====  =======  =======  =======  ============  ============
slow    func   setup  0.7551   0.7551   +0.0000  0.7558        0.5271
slow    func   hold   0.3834   0.3834   +0.0000  0.3834        0.2945
slow    shift  setup  32.2851  32.2851  +0.0000  32.2858       28.7354
slow    shift  hold   0.3835   0.3835   +0.0000  0.3835        0.2945
fast    func   setup  5.2187   5.2187   +0.0000  5.2189        1.8390
fast    func   hold   0.1302   0.1302   +0.0000  0.1302        0.1003
fast    shift  setup  36.7487  36.7487  +0.0000  36.7489       29.3676
fast    shift  hold   0.1302   0.1303   -0.0001  0.1302        0.1003
======  =====  =====  =======  =======  =======  ============  ============

No tile is worse inside the top than alone by more than 0.1 ps. The clock
reaches each tile through the top's tree, and its pessimism is removed on
the common path, so the four copies give the same worst paths.

6 Clock arrival
===============

The late clock arrival at the slow corner in functional mode is listed below
for the main groups, in ns. Spread is the maximum less the minimum.

======================================  ========  =====  ======  ======  ======
Group                                   Clock     Count  Min     Mean    Spread
======================================  ========  =====  ======  ======  ======
top, all sinks                          clk       12477  3.0541  3.4256  0.5413
top, all sinks                          axil_clk  166    3.4232  3.4414  0.0451
top, input registers                    clk       177    3.3228  3.4301  0.2488
top, output registers                   clk       74     3.3168  3.3474  0.2548
top, input registers                    axil_clk  82     3.4232  3.4320  0.0173
``clk`` launch into ``axil_clk``        clk       78     3.3480  3.5000  0.2207
``clk`` to ``axil_clk``, capture        axil_clk  41     3.4361  3.4427  0.0322
``axil_clk`` launch into ``clk``        axil_clk  80     3.4379  3.4503  0.0303
``axil_clk`` to ``clk``, capture        clk       82     3.3212  3.4362  0.2504
tile alone, input registers             clk       208    1.2318  1.2883  0.1302
tile alone, output registers            clk       66     1.2576  1.2803  0.0491
======================================  ========  =====  ======  ======  ======

The crossing registers of the two clocks lie within 0.06 ns of each other
in the mean, after the route stage's balance on the extracted wires. Each
tile's clock pin sees 2.13 to 2.26 ns at the slow corner, and the tile's
own tree adds 1.245 ns inside the top against 1.288 ns alone, where its
clock port is driven through a model buffer. The mean arrival of the
registers that capture across a tile's edge lies 0.04 to 0.12 ns after that
of the launching ones into the tile, and within 0.08 ns out of it, so the
top's tree allows for the tiles' insertion delay.

7 Bad inputs
============

``make flat-timing-broken`` times four bad inputs at the slow corner in
functional mode, and each failed on its own check::

   flat-broken: missing-tile failed, as it must: slow_func.log: FLAT ERROR u_tile3 is not an instance of conv_top
   flat-broken: wrong-spef failed, as it must: FLAT ERROR build/signoff/conv_top.full/parasitics/slow_1p08V_125C.spef is the SPEF of conv_top, not of conv_tile
   flat-broken: partial-spef failed, as it must: FLAT ERROR build/flat/broken/partial-spef.run/slow_func.rpt: 27856 of 27897 unannotated drivers have loads, ...
   flat-broken: virtual-clock failed, as it must: slow_func.log: FLAT ERROR clocks: axil_clk, which the constraints define, reaches no register

The first is a copy of the top netlist without the instance ``u_tile3``, the
second gives the top's SPEF in place of the tile's, the third cuts the
tile's SPEF after half of its nets, and the fourth is a copy of the
constraints in which ``axil_clk`` is created on no port. The summary's checks
of a missing section, a missing clock group, a cut report and an unreadable
figure were each seen to fail once on an edited copy of a report.

8 Kit cell views
================

An earlier run of this script on the layout of commit 5ed7251 read the
kit's standard-cell views (revision 0.1.4), while the flow platform holds
revision 0.1.3, which layout and sign-off read. There the worst setup path,
inside the requantizer (``u_requantizer.product_low[0]`` to
``u_requantizer.total[38]``), lost 370 ps to the newer views and kept 14 ps.
The default was then set to the flow's views, and this run did not repeat
the comparison.

9 Not modelled
==============

The following were not modelled or not run:

- Crosstalk. Coupling capacitance is grounded, as in sign-off.
- Coupling between the levels. The top's extraction sees each tile as a
  block and the tile's extraction sees none of the top's wires.
- The typical corner, which sign-off also times.
- Slew, capacitance and fanout limits, pulse width and clock checks, which
  sign-off judges at each level.
- Every list gives each endpoint's worst path only.
