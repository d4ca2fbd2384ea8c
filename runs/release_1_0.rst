.. ----------------------------------------------------------------------------
.. release_1_0.rst  Release 1.0 from a clean checkout
.. ----------------------------------------------------------------------------

============================
Run release_1_0: release 1.0
============================

Release 1.0 is commit ed8962d. The run built both levels from a clean clone
of that commit, ran the whole sign-off target, and then the sign-off
command's release bars at both levels::

    git clone REPO release && cd release
    make signoff THREADS=4 SIGNOFF_JOBS=8
    make release-check SIGNOFF_JOBS=8

``make signoff`` took 66 minutes (15:51 to 16:57). Its layouts have the
same MD5 sums as those of run closure_signoff (commit a45e9d6): the tile's
``6_final.odb`` 629f7101, the top's 72321f97. The later commits up to
ed8962d change the checks, the Makefile and documents, not the layouts.

1 Sign-off target
=================

Each step of ``make signoff`` is listed below with its result.

==================  =========  ==========================================================
Step                Result     Content
==================  =========  ==========================================================
tile_layout         pass       RTL to GDS and the tile's views at three corners
top_layout          pass       RTL to GDS on the tile's views, and the top's views
handoff             pass       both model checks pass, 30 files with MD5, run and commit
tile_signoff        pass       SIGNOFF PASS conv_tile, 27 checks, die-area goal met
top_signoff         pass       SIGNOFF PASS conv_top, 29 checks, die-area goal met
tile_equivalence    pass       routed tile equal to its RTL
top_equivalence     pass       routed top equal to its RTL
flat_timing         pass       FLAT PASS, four bad inputs failed
checks              pass       utilization, gating, hold buffers, IR drop
antenna             pass       no marker at either level; the top without its 1,147
                               diodes failed with 2,312 markers
power               FAIL       partial load 46.7% of full against 45% (open item)
power_broken        pass       five damaged power reports failed
kit_timing          pass       both levels meet on the kit's cell views
tile_scan           pass       2 chains of 1,100 flops, a broken chain failed
top_scan            pass       8 of 8 chains
fourstate           pass       every control output known from cycle 4
monitors            pass       ten runs with the monitor bench, five mutants failed
==================  =========  ==========================================================

The target therefore ends with an error, on the power step alone. Every
other project script passes.

2 Figures
=========

The sign-off figures equal those of run closure_signoff.

==========================  ================  ================
Figure                      conv_tile         conv_top
==========================  ================  ================
setup slack, slow corner    +0.710 ns         +0.735 ns
hold slack, fast corner     +0.090 ns         +0.101 ns
die area                    379,020 um2       6,977,500 um2
pixel cycles                288               288
==========================  ================  ================

The power table of the three workloads::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     84.266   100.0%       71.891   156.157
   partial      78574     39.374    46.7%       44.406    83.779
   idle         20000      3.240     3.8%        0.702     3.942

On the kit's standard-cell views, which are newer than the flow platform's
that sign-off reads, the worst slacks move as follows (a probe, not a
sign-off figure).

================================  =====  ==========  ========  =======  ==========
Level                             Mode   Check       Platform  Kit      Difference
================================  =====  ==========  ========  =======  ==========
top with tiles, all paths         func   setup slow  0.7345    0.3536   -0.3809
top with tiles, all paths         func   hold fast   0.0990    0.0747   -0.0243
tile alone, all paths             func   setup slow  0.7101    0.5169   -0.1932
tile alone, all paths             func   hold fast   0.0897    0.0708   -0.0189
================================  =====  ==========  ========  =======  ==========

3 Release bars
==============

``make release-check`` ran ``signoff run signoff/NAME.toml --release`` on
the same build at both levels, 20 minutes in all, and both verdicts were
SIGNOFF PASS::

   SIGNOFF PASS conv_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS conv_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release runs include the record check against the runs of ``make
signoff`` (15 and 16 items) and the die-area goals. The top's DRC left out
the kit's extra rules, as the command does at a release of over 10,000
cells, and said so. The release bars do not judge the specification's
power targets, so the partial-load power stays open in ``signoff/pending``
beside these verdicts: release 1.0 is signed off by the sign-off command at
both levels, and that one target of the specification is not met.

4 Not run
=========

Metal density was not checked at either level. The sign-off command's own
checks were not repeated outside it.
