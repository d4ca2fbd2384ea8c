.. ----------------------------------------------------------------------------
.. release_1_5.rst  Release 1.5 from a clean checkout
.. ----------------------------------------------------------------------------

============================
Run release_1_5: release 1.5
============================

Release 1.5 is commit 9b9994f. Its top is release 1.4's routed top after
the metal-only ECO ``config_window`` (``runs/eco_config_window.rst``), which
refuses configuration writes while a command is pending, and its tile is
release 1.4's spare tile. The run built every level from a clean clone of
that commit, ran the whole sign-off target and then the sign-off command's
release bars at the spare tile on both view sets and at the released top::

    git clone REPO release && cd release
    make signoff THREADS=4 SIGNOFF_JOBS=8
    make release-check SIGNOFF_JOBS=8

``make signoff`` took 132 minutes (00:29 to 02:41) and ended with the
power step's failure, the one open item; every other step passed. ``make
release-check`` (02:17 to 02:51) was started by hand once the sign-off
command's three whole runs had ended, beside the last project steps of
``make signoff``, in the same clone.The release bars gave SIGNOFF PASS at
``conv_tile_spare``, ``conv_tile_spare_kit`` and ``conv_top_config_kit``.
The spare tile has ``6_final.odb`` ca361cbf, ``6_final.def`` 90ab6da9 and
``6_final.gds`` 8a492f53, and the released top ``6_final.odb`` 9c2ce883,
``6_final.def`` 27b701ea and ``6_final.gds`` 2f092ac9, the same sums as a
build of the same layouts in the project's own build folder.

An earlier clean run of commit 72f630a (22:55 to 00:28) was stopped at its
drc step: the released top's sign-off and the release proof read the
patched RTL's synthesis, which no target of the release run made, so
``top_equivalence`` failed and sign-off's ``size``, ``equiv`` and
``gatesim`` checks of ``conv_top_config_kit`` stopped on the missing file.
Its other checks had passed, lvs among them. Commit 9b9994f makes the
synthesis part of the ECO's final target, and the release run above was
started again from a new clone; no step was run again by hand.

1 Sign-off target
=================

Each step is listed below with its result.

=================  =========  ==========================================================
Step               Result     Content
=================  =========  ==========================================================
tile_1_2_layout    pass       release 1.2's tile to filled GDS with its views on both
                              view sets
top_1_1_layout     pass       release 1.1's top to filled GDS
top_1_2_layout     pass       ECO signed_out on release 1.1's top
top_1_3_layout     pass       ECO kit_closure on release 1.2's top, GDS and views
tile_layout        pass       ECO spares on release 1.2's tile, GDS with fixed dates,
                              views on both sets
top_1_4_layout     pass       ECO spares on release 1.3's top, GDS, views, spare list
top_layout         pass       ECO config_window on release 1.4's top: patched RTL and
                              its synthesis, plan, reconnection, held routing, antenna,
                              final stage, fill, views, spare list; mask comparison with
                              release 1.4: 26 held layers equal
release_sums       pass       the layouts of releases 1.2, 1.3 and 1.4 equal to their
                              lists, an edited DEF failed against each
eco_broken         pass       every ECO's checks failed on their bad inputs; ECO
                              config_window's antenna loop ran one round on a copy with
                              a stub, a moved held wire, a changed Metal5 wire and the
                              window cases on release 1.4's RTL failed
handoff            pass       model checks; hand-off collected with both spare lists and
                              the change list; a short spare list failed
top_floorplan      pass       released top held to its floorplan, two bad copies failed
tile_equivalence   pass       spare tile equal to its RTL
top_equivalence    pass       released top equal to ECO config_window's patched RTL
tile_signoff       pass       SIGNOFF PASS conv_tile_spare, frozen check and goals met
tile_kit_signoff   pass       SIGNOFF PASS conv_tile_spare_kit, frozen check and goals met
top_kit_signoff    pass       SIGNOFF PASS conv_top_config_kit, frozen check and goals met
power              FAIL       partial load 45.9% of full against 45% (open item)
power_broken       pass       damaged power tables failed
shift_ports        pass       shift-mode port tables, a report without its section failed
clock_offset       pass       offset table on both view sets, a bad SPEF failed
tile_scan          pass       2 chains, a broken chain failed
top_scan           pass       8 of 8 chains with the traced chain list, a broken chain
                              failed alone
fourstate          pass       patched RTL and both released netlists, bad inputs failed
antenna            pass       no marker at either level; the top without diodes failed
monitors           pass       ten runs with the monitor bench, the mutants failed
checks             pass       utilization, gating, hold buffers, IR drop of the spare
                              tile and the released top
flat_timing        pass       flat timing on the platform's views, bad inputs failed
flat_timing_kit    pass       flat timing on the kit's views, no negative slack
kit_timing         pass       no negative row on either view set; release 1.2's top
                              failed the same step, as it must
density            pass       35 windows of the released top within limits (lowest
                              Metal5 26.12%, Metal3 32.68%), global Metal3 44.95%
                              (release 1.4: 44.96%), a window stripped of its Metal4
                              fill failed; global minimums left to the chip
=================  =========  ==========================================================

2 Figures
=========

The sign-off figures of the three levels are below, with release 1.4's
in parentheses.

==========================  ====================  ====================  ====================
Figure                      conv_tile_spare       conv_tile_spare_kit   conv_top_config_kit
==========================  ====================  ====================  ====================
cell views                  platform 0.1.3        kit 0.1.4             kit 0.1.4
setup slack, slow corner    +0.597 ns (+0.597)    +0.358 ns (+0.358)    +0.107 ns (+0.107)
hold slack, fast corner     +0.047 ns (+0.047)    +0.028 ns (+0.028)    +0.085 ns (+0.087)
die area                    379,021 um2           379,021 um2           6,977,502 um2
cell area                   252,829 um2           252,829 um2           449,004 um2
cells added                 180 (goal 180)        180 (goal 180)        0 (goal 0)
cells removed, resized,     0, 0, 0               0, 0, 0               0, 0, 0
moved
nets rerouted               72 (goal 80)          72 (goal 80)          32 (goal 32)
mutants, control mutants    90%, 80%              90%, 80%              90%, 90%
IR drop, VDD                0.091%                0.092%                0.130%
==========================  ====================  ====================  ====================

The tile is release 1.4's, so its figures are unchanged. The top's frozen
check ran against release 1.4's DEF with ports, pins, pin order, outline,
clock tree, placement and base layers kept and Metal5, Via4 and the four
power masks held; it has no exception. The top's lvs passed, and its drc
ran the kit's main rules. Flat timing of the top with its routed tiles
gives setup +0.445 ns and hold +0.109 ns on the platform's views (as in
release 1.4) and +0.107 ns and +0.085 ns on the kit's. The clock offsets of
the released top, on the extraction that sign-off reads, are 0.197 ns later
and 0.163 ns earlier at the kit's fast corner, release 1.3's figures
(0.197 and 0.162 ns), where release 1.4's router extraction gave 0.152 and
0.207 ns (run review_1_4_items). Utilization, gating (98.8%), hold buffers
(3.96% of the top) and IR drop are those of release 1.4.

3 Layout sums
=============

The layouts of releases 1.2, 1.3 and 1.4 came out with the sums of their
lists (``runs/release_1_2.md5`` to ``runs/release_1_4.md5``), and a copy
with release 1.2's ECO'd DEF edited failed on that file alone against each
list. ``runs/release_1_5.md5`` holds the sums of the released tile and top:
database, DEF and, now that the GDS files carry fixed dates, GDS.

4 Power
=======

The power step ran the same script, testbench runs and cases on the
released netlists, with ECO config_window's patched testbench:

==========  =================  =================  ================
Workload    Release 1.5 (mW)   Release 1.4 (mW)   Share of full
==========  =================  =================  ================
full        81.592             81.585             100%
partial     37.421             37.415             45.9%
idle        3.106              3.104              3.8%
==========  =================  =================  ================

The fifteen used spares and 32 rerouted nets add 0.007 mW at full load.
Partial load stays at 45.9% of full against the specification's 45%, the
one open item (``signoff/pending``).

5 What failed or went unchecked
===============================

- Partial-load power, 45.9% of full against 45% (``signoff/pending``).
- The changed nets of ECO config_window were routed again whole rather than
  kept where their old wires still serve (``runs/eco_config_window.rst``,
  section 8). No held mask changed.
- ``make signoff-earlier``, which now includes release 1.4's top, was not
  run.
- The twelve bench runs can exceed the design description's 40 s on a
  loaded machine (run eco_config_window_bench); sign-off's bench check
  passed in this run and in CI.
- The kit's global density minimums are left to the chip, as in release
  1.4.
