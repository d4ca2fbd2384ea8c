.. ----------------------------------------------------------------------------
.. power_units.rst  Routed power by top unit and clock branch
.. ----------------------------------------------------------------------------

==============================================================
Run power_units: routed power by top unit and clock branch
==============================================================

1 Run
=====

The partial load of the routed top takes 47.2% of the full load against a
target of 45% (``runs/checks.rst``, section 3.1). This run splits that power
by top unit and by clock branch to show where the 1.81 mW above the target
is spent, and sets up a power loop on the clock tree stage that needs no
routing.

The scripts of commit 3fa1ed1 were run on the build of run release_signoff
(a clean clone of commit 547acd6, which has the same RTL, constraints and
flow as 3fa1ed1), with four threads::

    make power POWER_STAGE=6_final
    make power POWER_STAGE=5_2_cts
    make power-compare POWER_STAGE=5_2_cts
    make power-broken POWER_STAGE=6_final

The routed run read sign-off's typical SPEF of each level, as before. Both
runs ended in ``BENCH PASS`` for every workload, with the marks on the same
cycles as in run power_synth, and both exit 1 because the partial target is
missed. On a machine shared with other jobs the routed run took 13 min 56 s
and the clock tree run 4 min 46 s. Simulation takes most of both, so the
difference is not taken as a property of the loop.

2 Attribution rules
===================

A register, clock gate, memory or logic cell whose name starts with a unit's
instance name (``u_weight_feeder.``) belongs to that unit. The reset
synchronizers, the ``g_tile_clock`` gates and drain counters, the scan
lockups and their tie cells, and the port buffers (``inputN``, ``outputN``)
form the row "other". A register or gate that matches none of these stops
the table.

Logic with a flat name (``_12345_``, ``rebufferN``, ``holdN``, ``fanoutN``)
is attributed by connectivity in the top's netlist. Its output is followed
through other flat logic to the first named cells it reaches. If these
belong to one unit, the cell takes that unit. Otherwise its inputs are
followed back in the same way, and a single unit there is taken. Otherwise
the one unit found on both sides is taken. Tile pins, ports, tree buffers
and fill cells carry no unit. The rest is counted as unattributed.

Tree buffers take the row of their clock branch. A branch is found by
walking each clock from its port: buffers before the first gate form the
root, and a gate opens the branch of its unit (of its tile for
``g_tile_clock[i]``). The top's ``clk`` and ``axil_clk`` roots form the row
"clock root", and the four tile branches belong to "other".

The 15,796 flat logic cells of the routed top split as follows.

===================================  ======
Rule                                 Cells
===================================  ======
output reaches one unit              13,742
inputs come from one unit            1,359
one unit shared by both sides        87
unattributed                         608
===================================  ======

The 608 unattributed cells are decoders that read several units and feed
several others. They take 0.002 mW at full load.

3 Power by unit
===============

Every row below adds up, with the four tiles (17.48 to 17.50 mW each at
full load, ``runs/checks.rst``), to the design's standard-cell power within
0.1%. Figures in mW.

=================  ======  =======  =====  ============
Unit               Full    Partial  Idle   Partial/full
=================  ======  =======  =====  ============
u_weight_feeder    6.928   3.202    0.144  46.2%
clock root         3.018   3.018    3.018  100.0%
u_requantizer      1.596   1.245    0.086  78.1%
u_act_feeder       0.781   0.716    0.053  91.6%
u_psum_path        0.770   0.540    0.030  70.2%
other              0.454   0.407    0.082  89.6%
u_sequencer        0.443   0.437    0.033  98.6%
u_stream_in        0.124   0.124    0.054  99.8%
u_axil_regs        0.086   0.087    0.082  101.2%
u_stream_out       0.040   0.037    0.019  91.6%
u_chan_sched       0.036   0.036    0.017  99.7%
unattributed       0.002   0.003    0.000  --
top                14.278  9.851    3.618  69.0%
=================  ======  =======  =====  ============

The split by class was printed by the script as follows (physical cells
take under 1 nW).

::

    Unit              Class          full mW  partial mW     idle mW  Partial/full
    u_sequencer       tree             0.108       0.108       0.000        100.0%
                      gate             0.039       0.039       0.027        100.0%
                      register         0.263       0.256       0.005         97.3%
                      logic            0.033       0.034       0.000        102.5%
    u_act_feeder      tree             0.095       0.084       0.000         88.7%
                      gate             0.043       0.040       0.022         92.4%
                      register         0.398       0.348       0.031         87.4%
                      logic            0.245       0.244       0.000         99.5%
    u_weight_feeder   tree             0.998       0.612       0.000         61.3%
                      gate             0.351       0.214       0.123         61.1%
                      register         4.978       2.097       0.021         42.1%
                      logic            0.601       0.279       0.001         46.4%
    u_psum_path       tree             0.123       0.094       0.000         76.9%
                      gate             0.037       0.035       0.029         94.8%
                      register         0.428       0.293       0.000         68.3%
                      logic            0.182       0.118       0.000         65.0%
    u_requantizer     tree             0.280       0.224       0.000         80.0%
                      gate             0.068       0.068       0.049        100.4%
                      register         0.792       0.624       0.036         78.8%
                      logic            0.456       0.329       0.001         72.3%
    u_chan_sched      tree             0.002       0.002       0.000        100.0%
                      gate             0.016       0.016       0.016        100.0%
                      register         0.016       0.014       0.000         88.2%
                      logic            0.001       0.003       0.000        232.7%
    u_stream_in       tree             0.009       0.009       0.000        100.0%
                      gate             0.008       0.008       0.007        100.0%
                      register         0.083       0.083       0.047         99.9%
                      logic            0.024       0.024       0.000         99.1%
    u_stream_out      tree             0.003       0.003       0.000        100.0%
                      gate             0.004       0.004       0.004        100.0%
                      register         0.032       0.029       0.016         90.8%
                      logic            0.001       0.001       0.000         66.6%
    u_axil_regs       tree             0.000       0.000       0.000        100.0%
                      gate             0.005       0.005       0.005        100.0%
                      register         0.080       0.081       0.078        101.0%
                      logic            0.001       0.001       0.000        119.3%
    other             tree             0.275       0.247       0.000         90.1%
                      gate             0.020       0.019       0.007         92.7%
                      register         0.150       0.132       0.075         88.1%
                      logic            0.009       0.009       0.000         92.2%
    clock root        tree             3.018       3.018       3.018        100.0%
    unattributed      logic            0.002       0.003       0.000        176.1%

4 Clock tree by branch
======================

The top's branches are listed below with their buffers, the gates that open
them and the sinks that they reach. Figures are the buffers' power in mW.
The 161 gates take another 0.591, 0.448 and 0.288 mW.

========================  =======  =====  =====  =======  =====  ===================================
Branch                    Buffers  Gates  Full   Partial  Idle   Sinks
========================  =======  =====  =====  =======  =====  ===================================
clk root                  354      --     2.858  2.858    2.858  158 gates, 41 registers, 10 scan
                                                                 lockups, 17 macro clock pins
u_tile0 branch            15       1      0.063  0.063    0.000  tile pin, 4 registers
u_tile1 branch            15       1      0.082  0.082    0.000  tile pin, 4 registers
u_tile2 branch            15       1      0.077  0.074    0.000  tile pin, 4 registers
u_tile3 branch            12       1      0.053  0.029    0.000  tile pin, 4 registers
u_sequencer               169      15     0.108  0.108    0.000  447 registers
u_act_feeder              92       12     0.095  0.084    0.000  287 registers
u_weight_feeder           257      68     0.998  0.612    0.000  862 registers
u_psum_path               229      16     0.123  0.094    0.000  607 registers
u_requantizer             212      27     0.280  0.224    0.000  551 registers
u_chan_sched              150      9      0.002  0.002    0.000  445 registers
u_stream_in               62       4      0.009  0.009    0.000  191 registers
u_stream_out              33       2      0.003  0.003    0.000  130 registers
u_axil_regs, clk          20       1      0.000  0.000    0.000  73 registers
u_axil_regs, axil_clk     35       3      0.000  0.000    0.000  149 registers
axil_clk root             34       --     0.159  0.159    0.159  3 gates, 17 registers
========================  =======  =====  =====  =======  =====  ===================================

Each tile's internal tree is the same in all four instances and runs the
same at full load and in idle. Its branches are given below in mW, with the
partial load of each tile instance. The 38 gates of a tile take 0.174 mW at
full load.

==================  =======  =====  =====  =====  =========  =========  =========  =========
Branch              Buffers  Gates  Full   Idle   Partial 0  Partial 1  Partial 2  Partial 3
==================  =======  =====  =====  =====  =========  =========  =========  =========
trunk               44       --     0.364  0.000  0.361      0.362      0.351      0.199
lane gates          301      16     2.662  0.000  1.669      1.669      0.832      0.000
pipeline gates      41       16     0.355  0.000  0.223      0.223      0.092      0.000
shadow gate         124      1      0.057  0.000  0.057      0.057      0.057      0.006
threshold gate      94       1      0.000  0.000  0.000      0.000      0.000      0.000
capture gate        19       1      0.007  0.000  0.007      0.007      0.007      0.000
compare gate        18       1      0.000  0.000  0.000      0.000      0.000      0.000
activation gate     2        1      0.013  0.000  0.013      0.013      0.013      0.000
flag gate           2        1      0.002  0.000  0.002      0.002      0.002      0.000
==================  =======  =====  =====  =====  =========  =========  =========  =========

The buffers and gates of all branches add up to the report's clock group
(20.039, 11.483 and 3.307 mW) within 0.1%.

5 Where the partial load goes
=============================

The clock root is the largest item that does not follow the lanes. Its 354
buffers serve 158 gates, 41 ungated registers, 10 scan lockups and 17 macro
clock pins, and take 2.86 mW in every workload, 3.4% of the full load. The
unit branches behind the top's gates hold 1,259 buffers and take only 1.62
mW at full load. The root alone is 1.6 times the 1.81 mW of the miss, so a
shorter root is the change with the largest single effect. The padding
suspected in ``runs/checks.rst``, section 3.1, would lie on this part. Its
topology was not examined in this run.

The top's units that do not follow the schedule are the sequencer (99%),
the activation feeder (92%), the requantizer (78%) and the partial-sum path
(70%). Together they take 2.94 mW in the partial load. Only the weight
feeder (46%) follows the lanes.

Tile 3 has no scheduled lane in the partial load, yet its branch at the top
runs at 55% of its full-load power, and its trunk at the same share. The
branch and the trunk take 0.23 mW of the tile's 0.34 mW. In every used tile
the trunk runs at 96% to 99%.

6 Clock tree stage loop
=======================

The clock tree stage has no routes. Its wires are estimated from the
placement of ``5_2_cts.def`` of each level as Steiner trees with the
platform's wire RC, clock nets included, and written as SPEF. The same
simulation and analysis then run on the stage's netlists. The loop's
figures against the routed ones were printed as follows.

::

    Figure                       build/power/6_final   build/power/5_2_cts  Deviation
    full cells mW                             84.221                85.647      +1.7%
    partial cells mW                          39.710                40.555      +2.1%
    idle cells mW                              3.630                 3.950      +8.8%
    partial/full %                            47.151                47.351    +0.2 pt
    idle/full %                                4.310                 4.612    +0.3 pt
    full clock mW                             20.039                20.987      +4.7%
    partial clock mW                          11.483                12.126      +5.6%
    idle clock mW                              3.307                 3.626      +9.7%
    full top tree root mW                      2.858                 3.169     +10.9%
    partial top tree root mW                   2.858                 3.169     +10.9%
    idle top tree root mW                      2.858                 3.169     +10.9%
    top tree root buffers                        354                   354      +0.0%
    full u_tile0 trunk mW                      0.364                 0.380      +4.4%
    partial u_tile0 trunk mW                   0.361                 0.377      +4.4%

The loop reads the partial share within 0.2 points and overstates absolute
power. The cause is the wire capacitance. Over the top's nets that both
SPEFs contain, the estimate gives 1.19 times the extracted capacitance, and
1.31 times on the ``clk`` root's nets. A trial outside the repository that
estimated the top's wires from a global route of the same DEF took 3.5
minutes and gave 1.35 and 1.48 times, so the placement estimate was kept.
Routing and the ECO add 985 cells to the top and 185 to each tile, which
the loop does not see.

7 Failing inputs
================

The table stops with ``POWER ERROR`` and exit 1 on a missing section, an
unreadable line, a sum of rows more than 0.1% from the design's total, a
cell that fits no row and a tree cell off every clock branch. ``make
power-broken`` damages a copy of the routed run in each of these ways and
requires each failure::

    broken: missing section failed, as it must: POWER ERROR build/power/6_final/broken/full.power.rpt: no 'classes' section
    broken: unparsed line failed, as it must: POWER ERROR build/power/6_final/broken/partial.power.rpt: cannot read ' unreadable power row' in the instances section
    broken: clock branches against the clock group failed, as it must: POWER ERROR idle: the clock branches add up to 3.307 mW, the clock group to 1.000 mW
    broken: register of no unit failed, as it must: POWER ERROR register u_stray.register belongs to no unit by its name
    broken: tree buffer off the clock failed, as it must: POWER ERROR 125 tree cells of conv_tile are on no clock branch, first clkbuf_0__00001_
    broken: all 5 cases failed on their own message

8 Not checked
=============

- No design change was made. The partial target stays missed.
- The loop was compared on one design only. Its offsets will change with
  the floorplan and the tree.
- The wire estimate uses one RC per unit length for all layers, and was not
  calibrated against the extracted SPEF.
- Attribution by connectivity is a rule, not a measurement. The shares of
  small units (the channel scheduler, the stream ports) can move by a few
  tenths of a microwatt with the rule.
- ``power-broken`` is not part of the sign-off target.
- As before, only the typical corner was analysed, and the zero-delay
  simulation counts no glitches.
