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
