.. ----------------------------------------------------------------------------
.. power_recovery.rst  Partial-load power after release 1.0
.. ----------------------------------------------------------------------------

===================================================
Run power_recovery: partial-load power after 1.0
===================================================

Release 1.0 (commit ed8962d, run release_1_0) meets every sign-off bar, but
its partial load takes 46.7% of the full load against the specification's
45% (section 8.2), and the lane-independent part is 12.6% of full against
9.7%. This record gives the breakdown of that power on release 1.0's routed
layouts, the attempts made on it, and the spread of the figures between
builds.

The lanes run at 39% of their full-load work in the partial load. At the
release's full load of 84.27 mW, 45% leaves 37.92 mW for the partial load,
1.45 mW under its 39.37 mW. Power cut from every workload alike must come
to 2.64 mW for the same result, and to 4.09 mW for 44% (2.29 mW from the
partial load alone).

1 Where the partial load goes
=============================

Run power_table_1_0 is ``make power POWER_STAGE=6_final`` with the power
scripts of commit d446e56 on the routed layouts of run release_1_0 (both
``6_final.odb`` files with the MD5 sums that run gives, top 72321f97, tile
629f7101), at four threads. It reproduces the release figures exactly:
84.266 mW full, 39.374 mW partial (46.7%) and 3.240 mW idle (3.8%). The
clock arrivals below come from ``make probe
PROBE=scripts/timing/clock_arrivals.tcl`` on the same layouts, at the slow
corner with wires estimated from the placement.

1.1 Parts above their share
---------------------------

A part of the top is counted against the lanes' 39%. A tile is counted
against its own lanes' share of their full-load work, 62.5% in tiles 0 and
1, 31.25% in tile 2 and none in tile 3. The table lists what each part takes
in the partial load above that share, in mW.

=============================================  ======  ========  ==========
Part                                           Full    Partial   Above share
=============================================  ======  ========  ==========
top clock root (200 buffers)                   2.627   2.627     1.60
tiles 0 to 2, trunks (69 buffers each)         1.428   1.408     0.67
tiles 0 to 2, everything else                  50.67   28.10     1.70
weight feeder read-enable gate, branch, regs   0.819   0.770     0.45
weight feeder, the rest                        6.984   2.870     0.15
requantizer                                    1.607   1.257     0.63
activation feeder                              0.802   0.725     0.41
sequencer                                      0.490   0.479     0.29
partial-sum path                               0.761   0.536     0.24
stream ports, registers, scheduler, "other"    0.699   0.600     0.33
=============================================  ======  ========  ==========

The top's clock root is the largest single part, and the only one of the
top's parts that runs alike in all three workloads. The read-enable gate of
the weight feeder is the largest part that a register group explains: its
64 registers give the byte gates ``en_lane`` one edge late, sit along the
eight weight macros behind 61 buffers, and are clocked on every cycle of a
RUN whatever the continue bits do.

The script's list of gates whose branches run in the partial load at 90% or
more of the full load begins as follows (gate, buffers behind it, registers,
full, partial and idle mW).

::

    u_weight_feeder.u_enable_gate                                     61    64       0.819       0.770       0.002
    u_sequencer.u_position_gate                                       13    22       0.234       0.234       0.002
    u_sequencer.u_issue_gate                                           6    12       0.122       0.121       0.002
    u_psum_path.u_port_gate                                           17    37       0.113       0.104       0.002
    u_act_feeder.g_tile[1].u_act_gate                                  4     8       0.088       0.088       0.002
    g_tile_clock[0].u_gate                                            13     4       0.084       0.084       0.002

1.2 Inside the tile
-------------------

The tile's register groups are named in ``scripts/power/power_units.py``, and
flat logic joins the group that it feeds or is fed by. The table gives tile 0
and tile 2 in the full and partial loads, registers with their gates and
logic apart, in mW. Clock tree buffers are in the branch table below it.

=========================  ============  ============  ============  ============
Group                      Tile 0 full   Tile 0 part.  Tile 2 full   Tile 2 part.
=========================  ============  ============  ============  ============
lane datapath, registers   7.821         5.085         7.820         2.530
lane datapath, logic       3.826         2.492         3.825         1.323
lane enables               0.400         0.266         0.400         0.195
weight capture             1.044         0.684         1.045         0.340
activation and Booth       0.082         0.082         0.082         0.079
control                    0.045         0.043         0.045         0.039
shadow chain               0.357         0.310         0.357         0.258
thresholds and compare     0.123         0.114         0.125         0.067
port buffers               0.254         0.165         0.257         0.093
=========================  ============  ============  ============  ============

Tile 0's lanes take 65.0% of their full-load register power for 62.5% of the
work, and tile 2's 32.3% for 31.25%. The difference is the pipeline drain at
each stop and restart of a continuing lane. The shadow chain shifts eight
times a pixel in both passes, whatever the continue bits, so it runs at 87%
in tile 0 and 72% in tile 2. Activation, control and thresholds together
take under 0.25 mW a tile. Among the tile's clock branches the trunk is the
part above share: its 69 buffers (16 of them sg13g2_buf_8) take 0.476 mW
whenever the tile's clock runs, 38 of them drive a single load and take
0.130 mW, and they pad the ungated port registers and the gates of short
branches to the deep shadow and threshold branches (384 registers each).

1.3 The top's clock root
------------------------

The root's 200 buffers split by what they reach and by how many loads each
drives, in mW, as follows.

==============================  =======  =======
Buffers                         Count    mW
==============================  =======  =======
own sinks only, several loads   96       1.687
own sinks only, single load     94       0.521
tile gates and own sinks        9        0.245
tile gates only                 1        0.006
==============================  =======  =======

On the estimated wires the tiles' clock pins are reached at 1.94 to
2.02 ns, and the tile's registers lie 1.24 to 1.39 ns (mean 1.30 ns) behind
its pin, so the tiles' registers arrive at about 3.28 ns. The top's own 3,654
registers on ``clk`` arrive at 3.15 to 3.36 ns (mean 3.29 ns), and its 158
gates at 1.57 to 2.98 ns, the earliest being the four tile gates. The top's
deepest gated branches thus end at the same time as the tiles, and no root
buffer exists only to delay the top's sinks to the tiles' insertion. The 94
single-load buffers (0.521 mW) are delay, not drive, and they delay the
top's shallow branches to its deepest ones. The root's 81 sg13g2_buf_8 cells
take 1.835 mW, of which 0.733 mW is their internal power, about 9 uW each
whatever they drive. Its 100 sg13g2_buf_2 and 19 sg13g2_buf_4 cells take
0.622 mW.

1.4 Requantizer and partial-sum path
------------------------------------

The requantizer walks all 64 channels of every pixel. Its arithmetic
registers (operands, products, rounding, totals) are clocked only for
scheduled channels and run at 62% to 65% of full. What runs for unscheduled
channels is the walk and the token pipeline (7 x 12 registers), about
0.15 mW of registers at 110% of full and 0.20 mW of their branches.
Requantizing scheduled channels alone would save at most 0.13 mW of the
partial load, under the spread between builds (section 5), so it was not
attempted. The partial-sum path's field and capture registers (384) follow
the chain traffic, which runs in every pass, and take 0.17 mW in the partial
load.

2 Attempt 1: read-enable registers and trunks (kept)
====================================================

Cause. Section 1 gives three parts that run whatever the schedule: the
weight feeder's read-enable gate, branch and registers (0.77 mW in the
partial load), the tile trunks (0.476 mW a tile, half of it in single-load
padding buffers), and the single-load padding of the top's clock root.

Fix. The RTL clocks each weight macro's eight read-enable registers behind a
gate of their own, opened only in a cycle in which one of its ``en_lane``
bits differs from its register (specification, sections 4.6 and 8.2; design
review, section 4, R10 and R11). The registers still hold the previous
cycle's bits, and the continue bits stay put for whole passes. The monitor
bench checks both rules (``runs/mutants.rst``, section 6). The tree builder's
skew bound went from 0.2 ns to 0.35 ns in the tile and to 0.4 ns at the top.
At the clock tree stage this took the tile's trunk from 69 to 33 buffers and
the top's root, on release 1.0's netlist, from 200 to 178.

Result. The build of commit 501bdf4 (both levels from RTL, four threads,
placement seed 1) gives 81.623 mW full and 37.595 mW partial, 46.1%. The
read-enable registers leave the table of gates that run alike in both
loads, the weight feeder takes 6.262 and 2.572 mW in place of 7.803 and
3.640, and each tile's trunk 0.275 mW in place of 0.476. The routed top's
root grew from 200 to 232 buffers and 2.706 mW, so idle rose from 3.24 to
3.44 mW. Clock tree stage trials of the top at skew bounds of 0.2, 0.3, 0.4
and 0.5 ns on this netlist gave 246, 335, 232 and 230 root buffers, so the
bound alone does not shorten the root. Sign-off's slack, clocks and
electrical checks passed at both levels on this build (setup +0.598 ns and
hold +0.047 ns in the tile, +0.655 and +0.094 ns at the top).

3 Attempt 2: lane half gates in the tile (not kept)
===================================================

Cause. Tile 2 has no scheduled lane in its upper half in the partial load,
yet its trunk reaches the upper half's 16 gates and 8 ``en_lane`` pin
registers on every cycle, and so does every used tile during the continuing
pass while a half has no continuing lane.

Fix tried. Each half of the lane array sat behind a tile-level gate, opened
when an ``en_lane`` pin of the half differs from its pin register or any lane
of the half is busy. Every register behind it would keep its value while it
is shut, so the change is functionally neutral. The ten testbench runs were
not run on it, since the layout result decided against it first.

Result. Tile 2's trunk and half branches took 0.166 mW in the partial load
against 0.265 mW, but the lanes' clocks now passed two gates, and each
tile's lane datapath took 11.818 mW in place of 11.626 mW at full load. The
build gave 83.500 mW full and 38.124 mW partial (45.7%). The ratio fell only
because the full load rose by 1.88 mW, and the partial load rose by
0.53 mW, so the change was not kept.

4 Attempt 3: the top's leaf clusters (kept)
===========================================

Cause. The top's root ends on 232 sinks (165 gates, 17 SRAM clock pins, 50
registers) that lie apart across the die, and with clusters of at most
60 um most of them had a leaf buffer of their own.

Fix. Clusters of up to 150 um at the top, with the skew bound of 0.4 ns.
At the clock tree stage on attempt 1's netlist the root took 163 buffers
and the whole tree 1,032, against 232 and 1,436. The tile keeps 60 um,
because wider clusters there remove buffers of the lanes' gated branches,
which lowers the full load more than the partial one.

Result. The build of commit 4e62300 gives 81.499 mW full, 37.356 mW partial
(45.8%) and 3.10 mW idle (3.8%). The root has 163 buffers and takes
2.351 mW, and every unit branch of the top has fewer buffers. The tiles are
unchanged from attempt 1.

5 Spread between builds
=======================

Attempt 1 was built three times, with placement seeds 1, 2 and 3 in both
levels (``FLOW_SEED``). Builds at six and eight threads gave identical
databases, so the thread count was not used. The figures, in mW, are below.

==========================  ===============  ===============  ===============
Figure                      Seed 1           Seed 2           Seed 3
==========================  ===============  ===============  ===============
full load                   81.623           82.511           83.495
partial load                37.595           37.754           38.046
partial / full              46.06%           45.76%           45.57%
idle                        3.44             3.19             3.11
top clk root, buffers, mW   232, 2.706       222, 2.423       169, 2.374
weight feeder branches, mW  0.633            1.367            1.341
tile 0 lane branches, mW    2.522            2.599            2.971
==========================  ===============  ===============  ===============

The full load spreads by 1.87 mW, the partial load by 0.45 mW and the ratio
by 0.49 points. Most of it is the clock trees: the weight feeder's byte
branches and the lanes' branches, which follow the work, change by up to
0.73 and 0.45 mW, and the root by 0.33 mW. Attempt 3's gain over attempt 1
(0.24 mW of the partial load, 0.22 points) lies within this spread; it is
kept because its cause, fewer root buffers, holds at the clock tree stage
and in the routed build alike.

6 Before and after
==================

The table sets release 1.0 beside the three attempts, in mW, full and
partial load, as ``scripts/power/power_attempts.py`` prints them.

=================================  ==============  ==============  ==============  ==============
Row                                Release 1.0     Attempt 1       Attempt 2       Attempt 3
=================================  ==============  ==============  ==============  ==============
all standard cells                 84.266  39.374  81.623  37.595  83.500  38.124  81.499  37.356
partial / full                     46.73%          46.06%          45.66%          45.84%
idle                               3.240           3.439           3.135           3.102
clock root (clk and axil_clk)      2.627   2.627   2.819   2.819   2.515   2.515   2.477   2.477
weight feeder                      7.803   3.640   6.262   2.572   6.919   2.852   6.514   2.685
requantizer                        1.607   1.257   1.570   1.216   1.634   1.269   1.558   1.213
activation feeder                  0.802   0.725   0.760   0.693   0.805   0.737   0.765   0.698
partial-sum path                   0.761   0.536   0.756   0.530   0.776   0.543   0.739   0.518
sequencer                          0.490   0.479   0.483   0.471   0.492   0.486   0.473   0.463
tile 0                             17.363  11.584  17.063  11.316  17.399  11.515  17.064  11.316
tile 2                             17.366  6.351   17.067  6.089   17.404  6.075   17.067  6.088
tile 0 lane datapath               11.647  7.576   11.626  7.560   11.818  7.672   11.626  7.560
tile 0 shadow chain                0.357   0.310   0.356   0.309   0.323   0.289   0.356   0.309
tile 2 lane enables                0.400   0.195   0.397   0.194   0.411   0.144   0.397   0.194
top clk root, buffers              200             232             152             163
top clk root                       2.458   2.458   2.706   2.706   2.367   2.367   2.351   2.351
weight feeder branches             1.847   1.035   0.633   0.248   1.355   0.519   0.888   0.348
tile 0 trunk, buffers              69              33              9               33
tile 0 trunk                       0.476   0.474   0.275   0.273   0.066   0.066   0.275   0.273
tile 0 half gates' branches        --              --              0.228   0.218   --
tile 0 lane branches               2.517   1.578   2.522   1.581   2.679   1.680   2.522   1.581
=================================  ==============  ==============  ==============  ==============

7 Result and what limits it
===========================

The kept changes take the full load from 84.27 to 81.50 mW and the partial
load from 39.37 to 37.36 mW: 45.8% of full, against 45%, with idle at 3.8%.
The target is still missed, by 0.68 mW of the partial load, and with the
spread of section 5 the figure of one build can lie anywhere from about
45.6% to 46.1%. ``power_partial`` stays in ``signoff/pending``. The clean-clone build of
run release_1_1 (commit 1bc12e2) gave the same layouts as attempt 3 and the
same figures.

What is left above share is mostly fixed work and clock distribution: the
top's clock root (2.48 mW in every workload), the requantizer, activation
feeder, sequencer and partial-sum path (2.89 mW in the partial load, run
by every tap and pixel whatever the schedule), and the tile trunks
(0.27 mW a tile). The next step would be to cut the root's sinks, for
example by gating the weight feeder's 64 byte gates per macro, which
release 1.0's third attempt measured as within the spread, or to gate the
requantizer's walk per scheduled channel (at most 0.13 mW).

8 Not checked
=============

- Attempt 2 was judged by its layout alone; the testbench and the monitor
  bench were not run on it.
- The spread was measured on attempt 1 and not again on attempt 3.
- As before, only the typical corner was analysed, and the zero-delay
  simulation counts no glitches.
