.. ----------------------------------------------------------------------------
.. release_1_4.rst  Release 1.4 from a clean checkout
.. ----------------------------------------------------------------------------

============================
Run release_1_4: release 1.4
============================

Release 1.4 is commit d63edb7, whose layout scripts are those of commit
15112ab. It puts spare cells into the base layers of
release 1.2's tile and release 1.3's top by ECO ``spares``
(``runs/eco_spares.rst``), so that a later logic fix changes only metal and
via masks. The run built every level from a clean clone of that commit, ran
the whole sign-off target, and then the sign-off command's release bars at
the spare tile on both view sets and at the released top::

    git clone REPO release && cd release
    make signoff THREADS=4 SIGNOFF_JOBS=8
    make release-check SIGNOFF_JOBS=8

``make signoff`` took 115 minutes (16:43 to 18:38) and ``make
release-check`` 31 minutes (18:24 to 18:55), started once the sign-off
command's whole runs had ended. The layouts of releases 1.2 and 1.3 came out
with the sums of ``runs/release_1_2.md5`` and ``runs/release_1_3.md5``
(twelve files, compared after ECO spares had run), and a copy with release
1.2's ECO'd DEF edited failed on that file alone against each list. The
spare tile has ``6_final.odb`` ca361cbf and ``6_final.def`` 90ab6da9, and
the released top ``6_final.odb`` 2a3e5e2d and ``6_final.def`` e0c61be5, the
same sums as a build of the same commit in the project's own build folder.

1 Sign-off target
=================

Each step is listed below with its result, those that were run again with
the result of the second run. Six steps failed in the run because the
spares' open outputs stopped the project's scripts, as section 2 describes. They were run again at commit d63edb7, in the same build
folder and with the same make arguments, after the scripts were mended.

=================  =========  ==========================================================
Step               Result     Content
=================  =========  ==========================================================
tile_1_2_layout    pass       release 1.2's tile to filled GDS with its views on both
                              view sets
top_1_1_layout     pass       release 1.1's top to filled GDS
top_1_2_layout     pass       ECO signed_out on release 1.1's top
top_1_3_layout     pass       ECO kit_closure on release 1.2's top, GDS and views
tile_layout        pass       ECO spares on release 1.2's tile, GDS, views on both sets
top_layout         pass       ECO spares on release 1.3's top, GDS, views, spare lists
release_sums       pass       twelve layouts equal to both lists, an edited DEF failed
                              against each
eco_broken         pass       every ECO's checks failed on each of their bad inputs
                              (34 cases), and ECO kit_closure's antenna loop ran
                              one round
handoff            pass       model checks of both tile model sets and the top, every
                              bit of every port; bad inputs failed; hand-off collected
                              with both spare lists (36 files)
top_floorplan      pass       released top held to its floorplan, two bad copies failed
tile_equivalence   pass       spare tile equal to its RTL
top_equivalence    pass       released top equal to the patched RTL
tile_signoff       pass       SIGNOFF PASS conv_tile_spare, frozen check and goals met
tile_kit_signoff   pass       SIGNOFF PASS conv_tile_spare_kit, frozen check and goals met
top_kit_signoff    pass       SIGNOFF PASS conv_top_spare_kit, frozen check and goals met
power              FAIL       partial load 45.9% of full against 45% (open item)
power_broken       pass       five damaged power tables failed
shift_ports        pass       shift-mode port tables, a report without its section failed
clock_offset       pass       offset table on both view sets, a bad SPEF failed
tile_scan          pass       2 chains, a broken chain failed
top_scan           pass       8 of 8 chains with the traced chain list, a broken chain
                              failed alone
fourstate          pass       patched RTL and both released netlists, bad inputs failed
antenna            pass       no marker at either level; the top without diodes failed
monitors           pass       ten runs with the monitor bench, eleven mutants failed
checks             pass       utilization, gating, hold buffers, IR drop of the spare
                              tile and the released top
flat_timing        pass       flat timing on the platform's views, bad inputs failed
flat_timing_kit    pass       flat timing on the kit's views, no negative slack
kit_timing         pass       no negative row on either view set; release 1.2's top
                              failed the same step, as it must
density            pass       35 windows of the top within limits, a window stripped of
                              its Metal4 fill failed; global minimums left to the chip
handoff_broken     pass       rerun only: the tile's spare list short of one spare
                              failed the hand-off
=================  =========  ==========================================================

2 Steps mended after the run
============================

The spare cells' outputs are open, so their pins drive no net. Three of the
project's scripts had not met such a pin before:

- The power table holds each level to 99% of drivers with parasitics and
  stopped on 418 of the top's 26,015 drivers without wires, 378 of them
  spare outputs. It also found the spare flops in no unit of the power
  breakdown. The open spare outputs are now counted apart, and the spares
  join each level's ``other`` group. The bad inputs of the power table
  failed with it, because they read the same report.
- The clock offset run bounds the drivers without parasitics at 100 and
  stopped on 413. Open spare outputs are now left out of that count, and
  the run prints how many.
- Flat timing looked up the net of each driver without wires, and a pin
  with no net gave two timer warnings each, 280 in the tile session, which
  fail the run. The kit-views step, which runs the same script, failed
  alike, and its probe of release 1.2's top also read the spare tile's
  parasitics for the tile of release 1.2. An open output is now taken as
  having nothing on its net, and the probe of release 1.2's top reads that
  tile's own wires.

None of these scripts is an input of a layout stage, and the layouts were
not built again. The hand-off's bad input (``make handoff-broken``) was
added after the run and ran with the reruns.

3 Figures
=========

The sign-off figures of the three levels are below, with release 1.3's
in parentheses.

==========================  ====================  ====================  ====================
Figure                      conv_tile_spare       conv_tile_spare_kit   conv_top_spare_kit
==========================  ====================  ====================  ====================
cell views                  platform 0.1.3        kit 0.1.4             kit 0.1.4
setup slack, slow corner    +0.597 ns (+0.598)    +0.358 ns (+0.358)    +0.107 ns (+0.107)
hold slack, fast corner     +0.047 ns (+0.047)    +0.028 ns (+0.028)    +0.087 ns (+0.087)
die area                    379,021 um2           379,021 um2           6,977,502 um2
cell area                   252,829 um2           252,829 um2           449,004 um2
cells added                 180 (goal 180)        180 (goal 180)        486 (goal 486)
cells removed, resized,     0, 0, 0               0, 0, 0               0, 0, 0
moved
nets rerouted               72 (goal 80)          72 (goal 80)          128 (goal 216)
mutants, control mutants    90%, 80%              90%, 80%              90%, 90%
IR drop, VDD                0.091%                0.092%                0.130%
==========================  ====================  ====================  ====================

The frozen check passed at all three with ``except = ["spare_*"]``, and
noted that the exception allowed 10 changes under ``clock_tree`` and
``logic`` in the tile and 27 in the top, one a spare flop. The top's drc
took 29 minutes and its lvs 15, with the tile taken as checked from the
spare tile's run. Utilization is 68.7% in the tile and 58.4% in the top
(routed), 98.8% of both levels' flops are gated (the 37 spare flops, whose
clocks are tied low, left out), hold buffers are 3.96% of the top's cell
area and 1.39% with the tiles (spares left out of the area), and IR drop
sums to 0.222% (VDD) and 0.180% (VSS) over both levels, with no spare
among the worst-drop cells.

The density of the released layouts, measured by ``make density``, is
below beside release 1.3's (run density_1_3). The spare tile has no 800 um
window inside its die.

=========  ===========  ===========  ===========  ===========  ======================
Layer      Tile, 1.3    Tile, 1.4    Top, 1.3     Top, 1.4     Lowest top window, 1.4
=========  ===========  ===========  ===========  ===========  ======================
Activ      36.79%       36.89%       31.23%       31.27%       29.91%
GatPoly    20.74%       20.61%       24.04%       23.99%       --
Metal1     40.15%       40.09%       44.08%       44.05%       41.05%
Metal2     30.12%       29.97%       44.97%       44.91%       31.84%
Metal3     29.30%       29.27%       44.99%       44.96%       32.73%
Metal4     39.65%       39.62%       42.91%       42.90%       36.97%
Metal5     54.59%       54.59%       43.49%       43.49%       26.12%
=========  ===========  ===========  ===========  ===========  ======================

Every window of the top is within its limits. The global minimums that the
block cannot meet alone (the top's Activ, the tile's Metal2, Metal3 and top
metals) stay with the chip, as in integration notes section 5.6.

The target ends with an error on the power step alone, whose partial load
is an open item.

4 Timing and power beside release 1.3
=====================================

The kit-views release step gave the released top's flat figures beside
release 1.2's top, in ns, which equal release 1.3's (run release_1_3) but
in the last digit::

   top with tiles, func, setup slow   platform 0.2786 -> 0.4448   kit -0.0769 -> 0.1067
   top with tiles, shift, setup slow  platform 18.3244 -> 18.3244  kit 18.2712 -> 18.2713
   top with tiles, hold fast          platform 0.1090 -> 0.1090   kit 0.0873 -> 0.0873
   tile alone, func, setup slow       platform 0.5970              kit 0.3575
   tile alone, hold fast              platform 0.0473              kit 0.0281

The power table of the released top's three workloads, by the same script,
bench and cases as run release_1_3::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     81.585   100.0%       71.891   153.475
   partial      78574     37.415    45.9%       44.406    81.821
   idle         20000      3.104     3.8%        0.702     3.806

Against release 1.3 the cells take 0.008 mW more at full load, 0.003 mW
more at partial load and the same at idle. The 1,206 spares of the block
(486 in the top, 180 in each tile) take 0.218 uW of leakage in every
workload and no internal or switching power, as their tied inputs never
change. The rest of the difference was not traced further. The only other
change to the layouts is the wires of the start nets that the router moved
while it routed the tie nets (19 in the top, 27 in each tile).

The clock offset table on the released top allows ``axil_clk`` 0.152 ns
later and 0.207 ns earlier than ``clk`` on the kit's views at the fast
corner, and 0.183 and 0.231 ns on the platform's, against 0.197 and 0.162
ns, and 0.228 and 0.188 ns, in run release_1_3. The released top's SPEF of
this run is the router's own extraction (as for release 1.2's layouts),
where release 1.3's top was extracted by OpenROAD in a process of its own,
which met sign-off's slack to 0.1 ps. The change of up to 45 ps in the
crossing slacks was not separated into the share of the extraction and
that of the rerouted clock leaf net ``clknet_leaf_4__01211_``.

5 Release bars
==============

``make release-check`` ran ``signoff run signoff/NAME.toml --release`` on
the same build::

   SIGNOFF PASS conv_tile_spare: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS conv_tile_spare_kit: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS conv_top_spare_kit: 31 passed; not applicable: lock, rebuilt, faults

The release bars do not judge the specification's power targets, so the
partial-load power stays open in ``signoff/pending``.

6 Not run
=========

The whole sign-off of the earlier releases' tile and tops was not run
again (``make signoff-earlier``); their figures stay those of their own
release runs, and their layouts were compared by MD5 sum. The kit's global
density rules were not turned on in sign-off. A clean clone has no locked
copy to compare, so the lock check printed N/A. The full sums of this
release's twelve layouts are in ``runs/release_1_4.md5``.
