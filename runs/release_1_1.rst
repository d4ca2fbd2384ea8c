.. ----------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

============================
Run release_1_1: release 1.1
============================

Release 1.1 is commit 1bc12e2. The run built both levels from a clean clone
of that commit, ran the whole sign-off target, and then the sign-off
command's release bars at both levels::

    git clone REPO release && cd release
    make signoff THREADS=4 SIGNOFF_JOBS=8
    make release-check SIGNOFF_JOBS=8

``make signoff`` took 84 minutes (22:58 to 00:22) and ``make
release-check`` 20 minutes. The layouts have the same MD5 sums as those of
attempt 3 in run power_recovery: the tile's ``6_final.odb`` 4c01f90d, the
top's 372c8e98. Against release 1.0 (commit ed8962d), the weight feeder's
RTL, both levels' clock tree settings and the metal fill of the GDS
changed (``runs/power_recovery.rst``, ``runs/density.rst``).

1 Sign-off target
=================

Each step of ``make signoff`` is listed below with its result.

==================  =========  ==========================================================
Step                Result     Content
==================  =========  ==========================================================
tile_layout         pass       RTL to filled GDS and the tile's views at three corners
top_layout          pass       RTL to filled GDS on the tile's views, and the top's views
top_floorplan       pass       placed top held to its floorplan, two bad copies failed
handoff             pass       both model checks pass, 30 files with MD5, run and commit
tile_signoff        pass       SIGNOFF PASS conv_tile, 27 checks, die-area goal met
top_signoff         pass       SIGNOFF PASS conv_top, 29 checks, die-area goal met
tile_equivalence    pass       routed tile equal to its RTL
top_equivalence     pass       routed top equal to its RTL
flat_timing         pass       flat timing met, four bad inputs failed
checks              pass       utilization, gating, hold buffers, IR drop
antenna             pass       no marker at either level; the top without its diodes
                               failed with 1,910 markers
power               FAIL       partial load 45.8% of full against 45% (open item)
power_broken        pass       five damaged power reports failed
kit_timing          pass       probe ran; the top misses setup on the kit's views
shift_ports         pass       shift-mode port tables, a report without its section failed
tile_scan           pass       2 chains of 1,100 flops, a broken chain failed
top_scan            pass       8 of 8 chains, a broken chain failed alone
fourstate           pass       every control output known, two bad inputs failed
monitors            pass       ten runs with the monitor bench, ten mutants failed
==================  =========  ==========================================================

The target therefore ends with an error, on the power step alone. Every
other project script passes. The mutant ``enable_rise`` was added to the
monitor bench after this commit and was run on its own (``runs/mutants.rst``,
section 6).

2 Figures
=========

The sign-off figures of both levels are below.

==========================  ================  ================
Figure                      conv_tile         conv_top
==========================  ================  ================
setup slack, slow corner    +0.598 ns         +0.274 ns
hold slack, fast corner     +0.047 ns         +0.112 ns
die area                    379,021 um2       6,977,502 um2
pixel cycles                288               288
mean clock latency          1.130 ns          2.961 ns
==========================  ================  ================

The power table of the three workloads::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     81.499   100.0%       71.891   153.390
   partial      78574     37.356    45.8%       44.406    81.762
   idle         20000      3.097     3.8%        0.702     3.799

Against release 1.0 the full load fell by 2.767 mW (3.3%), the partial load
by 2.018 mW (5.1%) and idle by 0.143 mW. The lane-independent part is 11.1%
of full against the budget of 9.7% (12.6% in release 1.0).

On the kit's standard-cell views, which are newer than the flow platform's
that sign-off reads, the worst slacks move as follows (a probe, not a
sign-off figure).

================================  =====  ==========  ========  ========  ==========
Level                             Mode   Check       Platform  Kit       Difference
================================  =====  ==========  ========  ========  ==========
top with tiles, all paths         func   setup slow  0.2739    -0.0815   -0.3554
top with tiles, all paths         func   hold fast   0.1090    0.0921    -0.0169
tile alone, register to register  func   setup slow  0.6833    0.3574    -0.3259
tile alone, register to register  func   hold fast   0.1090    0.0921    -0.0169
================================  =====  ==========  ========  ========  ==========

The top's miss lies on the requantizer's product path. In release 1.0 the
same probe left it 0.354 ns; the new clock trees took 0.461 ns of the top's
setup slack on the platform's views.

3 Release bars
==============

``make release-check`` ran ``signoff run signoff/NAME.toml --release`` on
the same build at both levels, and both verdicts were SIGNOFF PASS::

   SIGNOFF PASS conv_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS conv_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release runs include the record check against the runs of ``make
signoff`` and the die-area goals. The top's DRC left out the kit's extra
rules, as the command does at a release of over 10,000 cells. The release
bars do not judge the specification's power targets, so the partial-load
power stays open in ``signoff/pending`` beside these verdicts: release 1.1
is signed off by the sign-off command at both levels, and that one target of
the specification is not met.

4 Not run
=========

The kit's global density rules were not turned on, as ``runs/density.rst``
explains; the metal fill is in the GDS only, so extraction and timing do
not see it. A clean clone has no locked copy to compare, so the lock check
printed N/A. The sign-off command's own checks
were not repeated outside it.
