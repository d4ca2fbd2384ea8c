.. ----------------------------------------------------------------------------
.. power_closure.rst  Three attempts at the partial-load power target
.. ----------------------------------------------------------------------------

===============================================
Run power_closure: partial-load power attempts
===============================================

The specification's partial-load target is 45% of the full load's
standard-cell power on the routed top (section 8.2). Run release_signoff
(commit 547acd6) measured 47.2%. Three attempts were made at the causes that
the power breakdown shows. The second is kept in the RTL and brings the
partial load to 46.7%. The target is still missed, and ``power_partial``
stays in ``signoff/pending``.

Every power figure below comes from ``make power POWER_STAGE=6_final`` on a
routed top and four routed tiles, with the testbench's activity over the
marked window of each workload, at the typical corner. Both levels were
rebuilt from RTL for each attempt that changed the RTL, in build folders of
their own.

1 Where the partial load's power goes
=====================================

A part whose power the partial load takes at more than the lanes' share of
their full-load work keeps the ratio up. The lanes run at 39% of their
full-load work in the partial load, and at 62.7% of their full-load clock
edges in tiles 0 and 1, for 62.5% of work (16 base-pass and 4 continuing
lanes of 32), so the lanes themselves scale with the schedule. Measured on
the layout of run release_signoff, the parts that do not are listed below,
with the power that the partial load takes above 39% of their full-load
power.

==============================================  ========  ========  ========  ==========
Part                                            Full mW   Part. mW  Idle mW   Above 39%
==============================================  ========  ========  ========  ==========
Top clock tree, ``clk`` port to first gates     2.858     2.858     2.858     1.743
Top clock tree behind the gates                 2.053     1.544     0.160     0.743
Top registers                                   7.220     3.956     0.310     1.140
Top logic                                       1.556     1.045     0.002     0.438
Tile 3, unscheduled                             17.499    0.342     0.002     --
Tiles 0 to 2 above their own lane share         --        --        --        2.20
==============================================  ========  ========  ========  ==========

The breakdown by top unit and by clock branch is in ``runs/power_units.rst``.
The top's clock tree has 354 buffers between the ``clk`` port and the first
clock gates, for 158 gates, 41 ungated registers, 17 SRAM clock pins and 10
lockup latches spread over the whole die. The tree builder reaches the gates
at 2.47 to 3.47 ns (slow corner) so that every register, inside the tiles
too, meets the tiles' insertion delay. Tile 3 has no scheduled lane in the
partial load, yet it kept its clock open about half the time (section 3).

2 Attempt 1: the top's clock distribution
=========================================

Cause. The root of the top's tree runs in every workload, and most of its
buffers delay the early branches towards the tiles' insertion delay.

Trials. The clock tree stage was rerun on the top's scan database with the
same tree settings and one change each, and the tree's power was summed by
part with the routed top's activity of each workload (slow corner, wires
estimated from the placement, so figures compare with each other only). The
trials were a clock entry at the middle of the south or north edge in place
of the west edge, a trunk of twelve buffers from the west pin towards the
die's center that takes the tiles' insertion once ahead of the top's
registers, a tree balanced at the gates' inputs without the insertion delay
of the tiles, and skew bounds from 0.1 to 0.4 ns in place of 0.2 ns.

==========================  ==========  =========  ======================  ======================  =====
Trial                       Root bufs   Latency    Full: root, gated mW    Partial: root, gated    Idle
==========================  ==========  =========  ======================  ======================  =====
as built                    354         3.48 ns    2.32, 1.51              2.32, 1.11              2.32
entry south                 225         3.05 ns    2.12, 2.06              2.12, 1.32              2.12
entry north                 352         3.06 ns    2.27, 1.51              2.27, 1.11              2.27
trunk of 12 buffers         425         4.57 ns    2.92 (root only)        --                      --
gates balanced alone        129         2.28 ns    1.47, 2.56              1.47, 1.56              1.47
skew bound 0.3 ns           220         2.69 ns    2.03, 2.02              2.03, 1.29              2.03
skew bound 0.4 ns           222         3.02 ns    2.02, 1.49              2.02, 1.08              2.02
==========================  ==========  =========  ======================  ======================  =====

Result. No trial lowers the tree's partial-load power by more than
0.33 mW at this estimate, and most move power from the root into the gated
branches, which the partial load also runs (at 61% to 75% of the full
load). The trunk made the tree builder delay the tiles' gates as well, so
the root grew. Balancing at the gates' inputs alone leaves the registers
behind the gates 1.5 ns apart, and putting that delay back behind each of
the 158 gates would take more buffers than the shared root holds now. The
looser skew bounds pass the sign-off limit on port registers (0.3 ns from
the mean arrival) with little margin, and their gain lies within the spread
between two routed builds (below). Nothing of this attempt was kept.

3 Attempt 2: no flags for unscheduled tiles (kept)
==================================================

Cause. The activation feeder sent the first, last and mode flags to all four
tiles. The mode bits stay set through every base pass, and the top's gate of
each tile opens while any control pin is active, so the unscheduled tile 3
was clocked 59,594 of the 106,528 cycles of the partial case in RTL
simulation and took 0.342 mW.

Fix. The sequencer issues a tile mask with every tap and drain marker (every
tile in the gate pre-pass, else the tiles with a scheduled lane), and the
activation feeder clears each tile's flags outside it (specification, section
8.2; design review R6 to R9). The tile's unread ``act_valid`` and
``test_mode`` pins were removed at the same time. In RTL simulation tile 3's
gate is now open 130 cycles of the partial case, all in PLAN, and the full
case is unchanged. All ten testbench runs stay bit-exact.

4 Attempt 3: the weight feeder's gates at the root of their branches
====================================================================

Cause. The 64 byte gates of the weight capture registers stand along the
eight weight macros in the spine, so the root of the tree reaches all of
them.

Fix tried. One clock gate per weight macro, enabled while any of its eight
lanes is enabled, ahead of that macro's eight byte gates, so that the wire
along a macro whose lanes are all stopped stops at its root. The captured
values are the same by construction, and the ten testbench runs passed.

Result. The partial load fell by 0.10 mW and idle by 0.20 mW, while the
top's clock tree alone differs by 0.50 mW at full load between two routed
builds whose RTL differs only in the flag mask of attempt 2. The change was
not kept, since its effect cannot be told from the layout's spread.

5 Results
=========

The table gives the power by level and class for the three routed builds, in
mW, full and partial load.

==================  ==============  ==============  ==============
Level and class     release         attempt 2       attempt 3
==================  ==============  ==============  ==============
top tree            4.911  4.402    5.409  4.426    5.497  4.340
top gate            0.591  0.448    0.582  0.444    0.616  0.424
top register        7.220  3.956    7.216  3.912    7.208  3.919
top logic           1.556  1.045    1.583  1.084    1.580  1.086
tile 2, all         17.482 6.308    17.366 6.350    17.366 6.350
tile 3, all         17.499 0.342    17.382 0.002    17.382 0.002
cells, all          84.221 39.710   84.266 39.374   84.374 39.276
partial / full      47.2%           46.7%           46.5%
idle / full         4.3%            3.8%            3.6%
==================  ==============  ==============  ==============

The registers of the top's units, and their gates, changed by under
0.05 mW in any unit. The weight feeder's registers take 2.08 of 4.99 mW in
the partial load, the requantizer's 0.62 of 0.78 mW, because it still
requantizes every output channel, and the activation feeder and sequencer
run alike in both loads, as the specification's lane-independent budget
assumes.

The best routed figure is attempt 3's 46.5%, but attempt 2's 46.7% is the
design that stands, and it is the figure of the release run. Reaching 45%
needs about 1.4 mW less in the partial load at equal full load. The largest
part left is the top's clock tree (2.6 mW at its root in every workload); the
lane-independent part of the partial load is 12.6% of full against the
specification's budget of 9.7%.

6 Not run
=========

Attempt 1 was judged at the clock tree stage only; none of its trials was
routed or powered with a simulation of its own netlist. The repeatability
of the routed power figure was seen on two builds, not measured over more.
