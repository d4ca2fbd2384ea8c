.. ----------------------------------------------------------------------------
.. checks.rst  Project checks on the routed tile and top
.. ----------------------------------------------------------------------------

==========================================
Run checks: project checks on both levels
==========================================

1 Run
=====

The checks of the targets that sign-off does not judge were run on the
routed layouts of both levels with the scripts of commit 845ef35::

    make -k checks THREADS=3
    scripts/power/run_power.sh build/checks/conv_top_final/6_final.v build/conv_tile/6_final.v build/power/6_final
    make power POWER_STAGE=6_final THREADS=3

The tile was the routed layout of ``runs/conv_tile_route.rst``, which passed
its whole sign-off. The top was the routed layout written at 01:54 UTC. Its
final DEF has the content stamp ``e1e8ee64`` (MD5) and is the one read by
the top's first whole sign-off run. That layout still misses setup by
1.45 ns and hold by 0.98 ns in the flow's own timing, and its sign-off run
fails crossings, DRC and LVS, so the top's figures below describe a layout
in progress. Because the top was being rebuilt during the work, the first
power run read a copy of its final netlist and DEF in
``build/checks/conv_top_final``. The checks and the second power run read
``build/conv_top``, and its content stamps were the same before and after.

2 Results
=========

The figures of both levels are listed below. Together means the top with
its four tiles, each tile counted once per instance.

==========================  ================  ================  ================  ==============  =======
Check                       Tile              Top               Together          Target          Result
==========================  ================  ================  ================  ==============  =======
utilization, floorplan      62.8%             55.9%             --                62% / 56% +- 1  pass
utilization, routed         68.1%             57.9%             --                70% / 62% max   pass
flops behind clock gates    99.0%             98.4%             98.8%             at least 90%    pass
hold buffer area            0.17%             10.67%            3.51%             under 10%       FAIL
static IR drop, VDD         0.089%            0.113%            0.201%            3% summed       pass
static IR drop, VSS         0.098%            0.105%            0.203%            3% summed       pass
idle power                  --                --                6.3% of full      15%             pass
partial-load power          --                --                47.0% of full     45%             FAIL
==========================  ================  ================  ================  ==============  =======

2.1 Utilization
---------------

Utilization is the standard-cell area plus the SRAM and tile outlines over
the core, with fill and decap cells left out. The floorplan's figure must lie
within one point of the starting target, and the routed one within the
ceiling of the level's settings. Both levels keep the floorplan's core. The
top's routed figure was 57.6% after its clock tree and 57.4% in an earlier
routed build, so it moves little from build to build.

::

    cells        27085, 468166 um2
    macros       20, 3544255 um2
    utilization  57.9%
    limit        starting target 56%, +1.9 points, at most 62%
    UTILIZATION PASS conv_top final 57.9%

2.2 Clock gating
----------------

A flop counts as gated when its clock pin is reached from the flow's clock
gate cell (``sg13g2_slgcp_1``) through buffers and inverters alone. The 16
SRAMs (17 clock pins) are left out. The ungated flops are the tiles' port
registers and ``act_enable`` (23 a tile on ``clk``), and at the top 45 flops
on ``clk`` and 17 on ``axil_clk``, which are the reset synchronizers, the
handshake flops and the command toggles. The figure is the one of the
second synthesis power run (12,450 of 12,600), now 12,450 of 12,604.

2.3 Hold buffers
----------------

Hold repair names its buffers ``hold<N>``, so the check sums the area of
those cells in the final DEF and fails if there are fewer than the clock tree
stage reported. The tile's 58 cells are exactly those of its clock tree
stage. The top's stage report counts 659, but its router stage repairs hold
again after global routing, and the final DEF holds 3,832 cells
(49,950 um2). The top alone misses the target, while the design as a whole
is at 3.51%. An earlier routed build of the top had 1,448 cells (3.90%).

::

    hold         3832 cells, 49950 um2 (659 cells, 8840 um2 at the clock tree)
    cells        468166 um2
    share        10.67%
    blocks       4 x conv_tile, 1684 um2 of hold buffers in 1003044 um2
    together     3.51%
    HOLD FAIL conv_top 10.67% (together 3.51%) of the cell area, under 10% required

2.4 IR drop
-----------

The drop of each rail is read from each level's sign-off result and summed.
Each level is also within its own share (1% in the tile, 2% at the top).
The top's sign-off run failed other checks, but its ``ir`` check ran and
passed. The tile's drop was computed at the power of one tile in the
workload.

3 Power on the routed netlists
==============================

The power script now reads the parasitics of a routed netlist. The tile
took sign-off's typical SPEF, read once for each tile instance. The top had
no sign-off SPEF when the first run started, so its SPEF was extracted from
the final DEF with the flow's rules. The second run, made once the top's
sign-off run had read the same DEF, took that run's SPEF and gave the same
figures to the last digit. All tile drivers and all but 42 of the top's
27,027 drivers were annotated (unread AXI4-Lite data bits, SRAM outputs and
one buffer), and no SPEF line named an object the netlist lacks.

::

    Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
    full         78572     84.205   100.0%       71.891   156.096
    partial      78574     39.543    47.0%       44.406    83.949
    idle         20000      5.298     6.3%        0.702     6.000

    Check                          Share   Limit  Result
    idle target                     6.3%   15.0%  pass
    partial target                 47.0%   45.0%  FAIL
    idle budget                     6.3%    9.0%  within
    lane-independent budget        13.0%    9.7%  over

The synthesized netlists of the second power run (``runs/power_synth.rst``)
are compared with the routed ones below, in mW of standard-cell power.

==============  ==========  ==========  ==========  ==========  ==========  ==========
Group           full,       full,       partial,    partial,    idle,       idle,
                synthesis   routed      synthesis   routed      synthesis   routed
==============  ==========  ==========  ==========  ==========  ==========  ==========
sequential      51.957      45.627      22.302      20.096      0.910       0.790
combinational   12.373      18.606      5.189       8.215       0.006       0.008
clock           4.091       19.973      2.065       11.232      0.554       4.499
total cells     68.419      84.205      29.556      39.543      1.470       5.298
==============  ==========  ==========  ==========  ==========  ==========  ==========

The miss comes from the clock tree. Its buffers add about 16 mW at full
load, and they run at 56% of that in the partial load and at 23% in idle,
because every gate's clock pin is fed from the tree whatever its enable.
Wire capacitance adds 6 mW of combinational power at full load. The
lane-independent part rises from 6.8% to 13.0% of the full load. No fix was
made in this run.

4 Failing inputs
================

Every script was run on bad inputs and exited 1 each time, with the lines
below.

=================  ==================================================  ==================================================================================
Script             Input                                               Output
=================  ==================================================  ==================================================================================
utilization.tcl    a DEF path that does not exist                      ``UTILIZATION ERROR missing build/checks/bad/none.def``
utilization.tcl    the top's floorplan checked as the tile             ``UTILIZATION FAIL conv_tile start: core is not the floorplan's 512.64 x 718.20 um;
                                                                       55.9% is off the starting target 62% +- 1``
utilization.tcl    the tile's DEF cut after 300,000 bytes              ``UTILIZATION ERROR build/checks/bad/cut.def: ODB-0421``
gating.tcl         the tile's netlist with every flop on one root net  ``GATING FAIL conv_tile 0.0% (together 0.0%), at least 90%``
gating.tcl         a netlist path that does not exist                  ``GATING ERROR missing build/checks/bad/none.v``
gating.tcl         the tile's result without its ``gated`` line        ``GATING ERROR build/checks/bad/tile_gating.result has no gated line``
hold_buffers.tcl   a clock tree report without its hold buffer line    ``HOLD ERROR build/checks/bad/5_2_cts_noline.txt has no hold buffer line``
hold_buffers.tcl   a report counting 100 buffers for the tile's 58     ``HOLD ERROR 58 hold buffers in build/conv_tile/6_final.def, fewer than the 100
                                                                       of the clock tree stage``
ir_levels.py       the top's result before its sign-off run            ``IR ERROR build/signoff/conv_top.full/report.json: No such file or directory``
ir_levels.py       a drop item whose text was reworded                 ``IR ERROR build/checks/bad/ir_text.json: cannot read '0.08875 percent, 1.06 mV'
                                                                       of drop/VDD``
ir_levels.py       a second level without its VSS item                 ``IR ERROR conv_top has no drop on VSS``
ir_levels.py       a second level at 2.95% on VSS                      ``IR FAIL 1 rail(s) above 3% over 2 levels``
run_power.sh       a routed netlist copied without its DEF             ``POWER ERROR missing build/checks/bad/nodef/6_final.def beside
                                                                       build/checks/bad/nodef/6_final.v``
power_table.py     the tile's SPEF read for the top                    ``POWER ERROR ... idle.power.rpt: 18165 of 27027 drivers in - have no parasitics``
power_table.py     the top's SPEF read with its clock tree netlist     ``POWER ERROR ... partial.power.rpt: 44617 warnings on reading the parasitics``
=================  ==================================================  ==================================================================================

The first version of the hold check asked for exactly the clock tree stage's
count. On the top it failed with ``HOLD ERROR 1448 hold buffers in
build/conv_top/6_final.def, 664 inserted by the clock tree stage``, which led
to the router stage's second repair, and the check now accepts more. Before
that, a DEF and a clock tree report from two different builds of the top
(2,729 against 2,616) failed the same way.

5 Not checked
=============

- The top's layout was not final. Setup, hold, crossings, DRC and LVS still
  fail there, and every top figure will change with the next build.
- The combined hold and gating figures count each tile by its own routed
  layout. The top's view of the tile is a timing model and holds no cells.
- Power is at the typical corner only, and the zero-delay simulation counts
  no glitches.
