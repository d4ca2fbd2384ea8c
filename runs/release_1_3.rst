.. ----------------------------------------------------------------------------
.. release_1_3.rst  Release 1.3 from a clean checkout
.. ----------------------------------------------------------------------------

============================
Run release_1_3: release 1.3
============================

Release 1.3 is commit e9a0b24. It closes timing of the top on the kit's own
standard-cell views by the timing ECO ``kit_closure`` on release 1.2's
routed top (``runs/eco_kit_closure.rst``). The run built every level from a
clean clone of that commit, ran the whole sign-off target, and then the
sign-off command's release bars at the tile on both view sets and at the
released top::

    git clone REPO release && cd release
    make signoff THREADS=4 SIGNOFF_JOBS=8
    make release-check SIGNOFF_JOBS=8

``make signoff`` took 96 minutes (10:14 to 11:50) and ``make
release-check`` 31 minutes (11:50 to 12:21). The tile, release 1.1's top and
release 1.2's ECO'd top came out with the MD5 sums of run release_1_2
(``6_final.odb`` 4c01f90d, 372c8e98 and 802c364e, ECO'd ``6_final.def``
5b798198), compared after ECO kit_closure had run. The released top has
``6_final.odb`` 1b289989 and ``6_final.def`` 001f3228.

1 Sign-off target
=================

Each step is listed below with its result.

=================  =========  ==========================================================
Step               Result     Content
=================  =========  ==========================================================
tile_layout        pass       RTL to filled GDS and the tile's views at three corners
top_1_1_layout     pass       release 1.1's top to filled GDS
top_1_2_layout     pass       ECO signed_out on release 1.1's top
top_layout         pass       ECO kit_closure on release 1.2's top, GDS and views
release_1_2_sums   pass       four layouts equal to run release_1_2, an edited DEF failed
eco_broken         pass       both ECOs' checks failed on each of their bad inputs
tile_kit_views     pass       the tile's models on the kit's views at three corners
handoff            pass       model checks of both tile model sets and the top, every
                              bit of every port; bad inputs failed; hand-off collected
top_floorplan      pass       released top held to its floorplan, two bad copies failed
tile_equivalence   pass       routed tile equal to its RTL
top_equivalence    pass       released top equal to the patched RTL
tile_signoff       pass       SIGNOFF PASS conv_tile
tile_kit_signoff   pass       SIGNOFF PASS conv_tile_kit
top_kit_signoff    pass       SIGNOFF PASS conv_top_kit, frozen check and goals met
power              FAIL       partial load 45.9% of full against 45% (open item)
power_broken       pass       five damaged power tables failed
shift_ports        pass       shift-mode port tables, a report without its section failed
clock_offset       pass       offset table on both view sets, a bad SPEF failed
tile_scan          pass       2 chains, a broken chain failed
top_scan           pass       8 of 8 chains with release 1.2's chain list, a broken
                              chain failed alone
fourstate          pass       patched RTL and both released netlists, bad inputs failed
antenna            pass       no marker at either level; the top without diodes failed
monitors           pass       ten runs with the monitor bench, eleven mutants failed
checks             pass       utilization, gating, hold buffers, IR drop of the tile and
                              the released top
flat_timing        pass       flat timing on the platform's views, bad inputs failed
flat_timing_kit    pass       flat timing on the kit's views, no negative slack
kit_timing         pass       no negative row on either view set; release 1.2's top
                              failed the same step, as it must
=================  =========  ==========================================================

The target ends with an error on the power step alone.

2 Figures
=========

The sign-off figures of the three levels are below.

==========================  ================  ================  ================
Figure                      conv_tile         conv_tile_kit     conv_top_kit
==========================  ================  ================  ================
cell views                  platform 0.1.3    kit 0.1.4         kit 0.1.4
setup slack, slow corner    +0.598 ns         +0.358 ns         +0.107 ns
hold slack, fast corner     +0.047 ns         +0.028 ns         +0.087 ns
die area                    379,021 um2       379,021 um2       6,977,502 um2
synthesized cells           11,547            11,547            13,801
mutants, control mutants    90%, 80%          90%, 80%          90%, 90%
IR drop, VDD                0.091%            0.092%            0.130%
==========================  ================  ================  ================

The ECO's frozen figures are 0 cells added, 0 removed, 4 resized, 1 moved
and 17 nets rerouted, each within its goal, and sign-off's setup slack meets
the goal of 0.05 ns. The kit-views release step gave the top's flat
figures before (release 1.2's top) and after the ECO, in ns::

   top with tiles, func, setup slow   platform 0.2786 -> 0.4448   kit -0.0769 -> 0.1067
   top with tiles, shift, setup slow  platform 18.3244 -> 18.3244  kit 18.2712 -> 18.2712
   top with tiles, hold fast          platform 0.1090 -> 0.1090   kit 0.0873 -> 0.0873
   tile alone, func, setup slow       platform 0.5976              kit 0.3574
   tile alone, hold fast              platform 0.0473              kit 0.0261

The power table of the released top's three workloads, by the same script,
bench and cases as run release_1_2::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     81.577   100.0%       71.891   153.468
   partial      78574     37.412    45.9%       44.406    81.818
   idle         20000      3.104     3.8%        0.702     3.805

These are release 1.2's figures to the last digit, well inside the
0.49-point spread of run power_recovery. Utilization is 58.3% routed,
98.8% of both levels' flops are gated, hold buffers are 3.96% of the top's
cell area and 1.39% with the tiles, and IR drop sums to 0.222% (VDD) and
0.180% (VSS) over both levels.

The clock offset table on the released top (section 1.1 of the integration
notes) allows ``axil_clk`` 0.197 ns later and 0.162 ns earlier than ``clk``
on the kit's views at the fast corner, and 0.228 and 0.188 ns on the
platform's.

3 Release bars
==============

``make release-check`` ran ``signoff run signoff/NAME.toml --release`` on
the same build::

   SIGNOFF PASS conv_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS conv_tile_kit: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS conv_top_kit: 31 passed; not applicable: lock, rebuilt, faults

The release bars do not judge the specification's power targets, so the
partial-load power stays open in ``signoff/pending``.

4 Not run
=========

The whole sign-off of release 1.1's top and release 1.2's ECO'd top was not
run again (``make signoff-earlier``); their figures stay those of run
release_1_2, and their layouts were compared by MD5 sum. The kit's global
density rules were not turned on, and the fill density of the ECO'd tops was
not measured again. A clean clone has no locked copy to compare, so the
lock check printed N/A. The final-stage refactor and two more bad inputs of
ECO kit_closure that came after this commit are not part of the release.
