.. ----------------------------------------------------------------------------
.. freeze_signoff.rst  Sign-off target on a clean checkout
.. ----------------------------------------------------------------------------

=================================================
Run freeze_signoff: both levels from a clean copy
=================================================

1 Run
=====

The sign-off target was run on a fresh clone of commit 263eecb, with an
empty build folder, four layout threads and eight sign-off jobs::

   make signoff THREADS=4 SIGNOFF_JOBS=8

It built the tile from its RTL to GDS and its hand-off views, then the top on
those views, ran the sign-off command's whole run on each level with
``--record``, and then the project's own scripts. The run started at
06:23 UTC and ended at 07:17 UTC. A clean clone has no locked copy to
compare, so ``lock`` was not applicable there. It was run alone in the main
checkout on the same configuration and passed at both levels. The steps and
their results follow.

================  =========  =================================================
Step              Result     Content
================  =========  =================================================
tile_layout       pass       tile to GDS, LEF and Liberty (slow, typ, fast)
top_layout        pass       top to GDS on the tile's views
tile_signoff      pass       SIGNOFF PASS conv_tile, 26 checks, 7.6 min
top_signoff       pass       SIGNOFF PASS conv_top, 29 checks, 25 min
tile_equivalence  pass       routed tile netlist equal to the RTL
top_equivalence   pass       routed top netlist equal to the RTL
flat_timing       pass       FLAT PASS, four bad inputs failed
checks            pass       utilization, clock gating, hold buffers, IR drop
power             FAIL       partial load 47.2% of full, limit 45%
tile_scan         pass       both tile chains, broken chain failed
top_scan          pass       all eight top chains, broken chain failed
fourstate         pass       RTL and tile netlist, two bad inputs failed
================  =========  =================================================

The target ends with an error because the power step fails. Its figure
stands in ``signoff/pending``.

2 Sign-off
==========

Both whole runs passed. Their last lines were::

   SIGNOFF PASS conv_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS conv_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

At both levels the ``grid`` check found the power grid of the
specification's section 8.1 connected (7 of 7 items) and ``ir`` found its
static drop within the limits (2 of 2 items). The slowest checks of the top
were::

   PASS  lvs          15 of 15 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  levels       1 of 1 items passed, 0 s

The main figures of both runs, as ``--record`` wrote them into
``runs/signoff.csv``, are listed below.

=================================  =================  =================
Figure                             conv_tile          conv_top
=================================  =================  =================
setup slack, slow corner           +0.527 ns          +0.896 ns
hold slack, fast corner            +0.100 ns          +0.089 ns
clock latency, slow corner         1.221 ns           3.277 ns
clock skew                         0.125 ns           0.389 ns
port skew                          0.076 ns           0.154 ns
synthesized cells                  11,623             13,244
placed cells, without fill         13,717             25,248
cell area                          252,104 um2        438,557 um2
die                                522.24 x 725.76    2,953.44 x 2,362.50
die area                           379,021 um2        6,977,502 um2
core area                          368,178 um2        6,843,131 um2
signal wire                        572.9 mm           3,558.2 mm
router and DRC violations          0                  0
static IR drop                     0.100%             0.105%
lines and branches covered         100%, 100%         99.6%, 98.9%
mutants killed                     90%                90%
pixel cycles                       288                288
=================================  =================  =================

3 Layout
========

Both levels took the same stages. The ECO reads the routed wires with both
corners loaded and sign-off's capacitance scale, so its slack came within a
few picoseconds of sign-off's::

   conv_tile  setup wns before 0.522 ns, after 0.528 ns at the slow corner
   conv_tile  hold wns before 0.038 ns, after 0.100 ns at the fast corner, margin 0.050 ns
   conv_tile  cells added 185, 1343 um2; cells resized 2
   conv_top   setup wns before 0.892 ns, after 0.897 ns at the slow corner
   conv_top   hold wns before -0.015 ns, after 0.087 ns at the fast corner, margin 0.050 ns
   conv_top   cells added 262, 1960 um2; cells resized 120

At the top the tree stage balanced ``axil_clk`` to ``clk`` with 20 delay
buffers on placement estimates. The extracted wires of the routed top showed
``clk`` 0.291 ns earlier than that, and two buffers were taken out again::

   crossing: clk 2.533 ns after axil_clk at the crossing registers, 0.025 ns with 20 buffers at the axil_clk root
   crossing: clk -0.291 ns after axil_clk on the routed wires, -0.032 ns with 2 buffers taken out, 0.131 ns each

4 Project checks
================

The project's checks of the targets that sign-off does not judge gave the
figures below. Together means the top with its four tiles.

==========================  ==========  ==========  ==============  ==============  =======
Check                       conv_tile   conv_top    Together        Target          Result
==========================  ==========  ==========  ==============  ==============  =======
utilization, floorplan      62.8%       56.6%       --              62% / 56% +- 1  pass
utilization, routed         68.5%       58.2%       --              70% / 62% max   pass
flops behind clock gates    99.0%       98.5%       98.8%           at least 90%    pass
hold buffer area            0.70%       4.12%       1.74%           under 10%       pass
static IR drop, VDD         0.089%      0.079%      0.168%          3% summed       pass
static IR drop, VSS         0.100%      0.105%      0.205%          3% summed       pass
idle power                  --          --          4.3% of full    15%             pass
partial-load power          --          --          47.2% of full   45%             FAIL
==========================  ==========  ==========  ==============  ==============  =======

The top's hold buffers are 1,655 cells (18,068 um2), of which 639 come from
the clock tree stage. The power run took the gate-level activity of the
testbench's three workloads on the routed netlists, with sign-off's typical
SPEF of each level::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     84.221   100.0%       71.891   156.111
   partial      78574     39.710    47.2%       44.406    84.116
   idle         20000      3.630     4.3%        0.702     4.332

   Check                          Share   Limit  Result
   idle target                     4.3%   15.0%  pass
   partial target                 47.2%   45.0%  FAIL
   idle budget                     4.3%    9.0%  within
   lane-independent budget        13.3%    9.7%  over

The partial load misses its target by 2.2 points. The lane-independent power
is 13.3% of full against its 9.7% budget, and most of it is the top's clock
tree, whose trunk runs in every workload (``runs/checks.rst``).

5 Flat timing and clocks
========================

The flat timing of the top with its four tiles read both sign-off runs'
SPEFs. Its worst setup slack at the slow corner, 0.755 ns, lies inside a
tile and equals that tile's register-to-register slack when timed alone.
Its worst hold slack agrees with the top's own sign-off to within 4 ps in
every session. The closest paths across a tile's edge were these.

======  =====  =====  ===========  ===========  ============
Corner  Mode   Check  Top to tile  Tile to top  Port to tile
======  =====  =====  ===========  ===========  ============
slow    func   setup  1.5180       2.6203       1.9224
fast    func   hold   0.1553       0.2334       0.3157
fast    shift  hold   0.1553       0.2334       0.3157
======  =====  =====  ===========  ===========  ============

The clock arrival at the registers of each group was measured in the same
sessions. At the slow corner the means were as follows, in ns.

=====================================  ==========  ==========
Group                                  Launch      Capture
=====================================  ==========  ==========
``clk`` to ``axil_clk`` crossings      3.5000      3.4427
``axil_clk`` to ``clk`` crossings      3.4503      3.4362
top into ``u_tile0``                   3.3813      3.5020
``u_tile0`` into the top               3.4940      3.4139
=====================================  ==========  ==========

The crossing registers of the two clocks lie within 0.06 ns of each other,
and the top's registers beside a tile within 0.12 ns of the tile's own port
registers. The spread of the port registers is 0.25 ns for ``clk`` and
0.02 to 0.03 ns for ``axil_clk`` at the top, and 0.13 ns in the tile.

6 Scan and four-state
=====================

Each of the top's eight chains shifted 1,577 cycles (1,100 tile flops, 477
top flops, one or two lockup latches) with both clocks at 40 ns, and a chain
broken at ``scan_lockup_7`` failed alone. Both tile chains passed 200 bits
intact. From an all-X start every control output of the RTL and of the top
with the routed tile netlist was known from cycle 4 to 400, and both broken
variants failed.

7 Not run
=========

Metal density was not checked at either level, and the stricter antenna deck
was not run on the top's GDS. The sign-off command's own checks were not
repeated outside it.
