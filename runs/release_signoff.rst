.. ----------------------------------------------------------------------------
.. release_signoff.rst  Sign-off target on a clean checkout, second run
.. ----------------------------------------------------------------------------

===================================================
Run release_signoff: both levels from a clean copy
===================================================

1 Run
=====

The sign-off target was run on a fresh clone of commit 547acd6, with an
empty build folder, four layout threads and eight sign-off jobs::

   make signoff THREADS=4 SIGNOFF_JOBS=8

The RTL, constraints and flow are those of run freeze_signoff
(``runs/freeze_signoff.rst``). Since then the testbench has new reset
checks (``runs/mutants.rst``, section 4), the power script breaks its figures
down by level and class, and the target has two new steps: it collects the
hand-off views, and it runs the strict antenna check on both routed layouts.
The run started at 09:44 UTC and ended at 10:41 UTC. A clean clone has no
locked copy to compare, so ``lock`` was not applicable there.

================  =========  =================================================
Step              Result     Content
================  =========  =================================================
tile_layout       pass       tile to GDS, LEF and Liberty (slow, typ, fast)
top_layout        pass       top to GDS on the tile's views
handoff           pass       24 files of both levels in ``build/handoff``
tile_signoff      pass       SIGNOFF PASS conv_tile, 26 checks, 8 min
top_signoff       pass       SIGNOFF PASS conv_top, 29 checks, 22 min
tile_equivalence  pass       routed tile netlist equal to the RTL
top_equivalence   pass       routed top netlist equal to the RTL
flat_timing       pass       FLAT PASS, four bad inputs failed
checks            pass       utilization, clock gating, hold buffers, IR drop
antenna           pass       no marker at either level; the tile without its
                             diode failed with 10 markers
power             FAIL       partial load 47.2% of full, limit 45%
tile_scan         pass       both tile chains, broken chain failed
top_scan          pass       all eight top chains, broken chain failed
fourstate         pass       RTL and tile netlist, two bad inputs failed
================  =========  =================================================

The target ends with an error because the power step fails. Its figure
stands in ``signoff/pending``.

2 Same layouts, same figures
============================

Both levels were built again from their RTL and came out the same: the
routed databases have the same MD5 sums (tile ``af2f9787...``, top
``e1de9954...``) in this run and in a clean-clone run of commit 60a0679 made
earlier the same day, whose layouts the power breakdown and the antenna
probes of section 3 also read. Every figure
that sign-off recorded in ``runs/signoff.csv`` equals that of run
freeze_signoff, as do the project's checks and the power table:

=================================  =================  =================
Figure                             conv_tile          conv_top
=================================  =================  =================
setup slack, slow corner           +0.527 ns          +0.896 ns
hold slack, fast corner            +0.100 ns          +0.089 ns
synthesized cells                  11,623             13,244
cell area                          252,104 um2        438,557 um2
die area                           379,021 um2        6,977,502 um2
core area                          368,178 um2        6,843,131 um2
signal wire                        572.9 mm           3,558.2 mm
static IR drop, VDD / VSS          0.089% / 0.100%    0.079% / 0.105%
utilization, floorplan / routed    62.8% / 68.5%      56.6% / 58.2%
flops behind clock gates           99.0%              98.5%
hold buffer area                   0.70%              4.12%
pixel cycles                       288                288
=================================  =================  =================

The bench, coverage and mutant checks changed with the testbench. The top's
coverage was 99.6% of lines and 98.9% of branches, the tile's 100% of both.
The top's mutants were caught at 90% over all modules and 90% in control
logic, the tile's at 90% and 80%; the survivors are in
``runs/mutants.rst``, section 5.

3 Antennas
==========

The strict antenna check (``scripts/checks/antenna_strict.sh``) counts a
diode on a layer only where that layer or a lower one joins it. Both routed
layouts passed it with no marker::

   ANTENNA PASS conv_tile: no markers
   ANTENNA PASS conv_top: no markers
   antenna: the tile without its diodes failed, as it must: ANTENNA FAIL conv_tile: 10 markers

The top took 11 minutes on one core. Outside the target, the top's GDS of
commit 60a0679, the same layout, was also checked with its 1,160 diodes
removed from its top cell: 2,352 markers, at most 536 on one layer, from Metal3 to
TopMetal2. The diodes beside the tile pins therefore carry the top's
antenna protection, which sign-off's own deck does not show.

4 Power
=======

The power table equals that of run freeze_signoff, and its breakdown by
level and class is in ``runs/checks.rst``, section 3.1::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     84.221   100.0%       71.891   156.111
   partial      78574     39.710    47.2%       44.406    84.116
   idle         20000      3.630     4.3%        0.702     4.332

5 Not run
=========

Metal density was not checked at either level. The sign-off command's own
checks were not repeated outside it. Flat timing and the scan and
four-state figures are as in run freeze_signoff and are not repeated here.
