.. ----------------------------------------------------------------------------
.. closure_signoff.rst  Clean-checkout sign-off after the power attempts
.. ----------------------------------------------------------------------------

=====================================================
Run closure_signoff: both levels after the flag mask
=====================================================

The run rebuilt both levels from a clean clone of commit a45e9d6 and ran the
whole sign-off target on them::

    git clone REPO closure && cd closure
    make handoff THREADS=4
    make signoff THREADS=4 SIGNOFF_JOBS=8

The commit holds the RTL change of ``runs/power_closure.rst`` section 3 (no
flags for unscheduled tiles, no ``act_valid`` or ``test_mode`` pin on the
tile), the folded stage scripts (``runs/flow_fold.rst``) and the hand-off
views of both levels (``runs/handoff_views.rst``). Both levels were
synthesized again, so every stage of both layouts is new. ``make handoff``
built both layouts in 4 minutes, and ``make signoff`` then took 62 minutes.

1 Steps
=======

The target's summary is listed below.

==================  =========  ==========================================================
Step                Result     Content
==================  =========  ==========================================================
tile_layout         pass       RTL to GDS and the tile's views at three corners
top_layout          pass       RTL to GDS on the tile's views, and the top's views
handoff             pass       model check at three corners, 30 files collected
tile_signoff        pass       SIGNOFF PASS conv_tile, 27 checks, die-area goal met
top_signoff         pass       SIGNOFF PASS conv_top, 29 checks, die-area goal met
tile_equivalence    pass       routed tile equal to its RTL
top_equivalence     pass       routed top equal to its RTL
flat_timing         pass       FLAT PASS, four bad inputs failed
checks              pass       utilization, gating, hold buffers, IR drop
antenna             FAIL       both layouts pass; the bad input could not be made
power               FAIL       partial load 46.7% of full against 45%
tile_scan           pass       2 chains of 1,100 flops, a broken chain failed
top_scan            pass       8 of 8 chains
fourstate           pass       every control output known from cycle 4
==================  =========  ==========================================================

The antenna step checked both routed layouts with the strict deck, with no
marker at either level. Its bad input strips the diodes from the tile's GDS,
and the rebuilt tile needs none, so the strip stopped with ``STRIP ERROR no
antenna diodes in conv_tile`` and the step failed as a check that cannot run
must. The bad input now strips the 1,147 diodes beside the top's tile pins
(commit e988df7). Run on this build, it failed as it must::

   antenna: the top without its diodes failed, as it must: ANTENNA FAIL conv_top: 2312 markers

2 Figures
=========

The sign-off figures of both levels are given below.

==========================  ================  ================
Figure                      conv_tile         conv_top
==========================  ================  ================
setup slack, slow corner    +0.710 ns         +0.735 ns
hold slack, fast corner     +0.090 ns         +0.101 ns
die area                    379,020 um2       6,977,500 um2
cell area                   251,710 um2       441,090 um2
synthesized cells           11,547            13,374
pixel cycles                288               288
==========================  ================  ================

The project's checks gave the figures below.

==============================  ================  ================  ================  ==============
Check                           Tile              Top               Together          Target
==============================  ================  ================  ================  ==============
utilization, floorplan          62.6%             56.7%             --                62% / 56% +- 1
utilization, routed             68.4%             58.2%             --                70% / 62%
flops behind clock gates        99.0%             98.5%             98.8%             at least 90%
hold buffer area                0.78%             3.92%             1.74%             under 10%
static IR drop, VDD             0.107%            0.097%            0.204%            3% summed
static IR drop, VSS             0.094%            0.076%            0.170%            3% summed
==============================  ================  ================  ================  ==============

Flat timing across the tile boundary kept at least 1.189 ns of setup at the
slow corner and 0.238 ns of hold at the fast corner in the functional mode.
The power table of the three workloads::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     84.266   100.0%       71.891   156.157
   partial      78574     39.374    46.7%       44.406    83.779
   idle         20000      3.240     3.8%        0.702     3.942

The idle load is 3.8% of full (target 15%, design budget 9%), and the
lane-independent part 12.6% against its budget of 9.7%.

3 Not run
=========

The kit-timing probe, the power script's bad inputs and the monitor bench
were not part of the target at this commit. Metal density was not checked.
