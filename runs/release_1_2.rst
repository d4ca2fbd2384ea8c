.. ----------------------------------------------------------------------------
.. release_1_2.rst  Release 1.2 from a clean checkout
.. ----------------------------------------------------------------------------

============================
Run release_1_2: release 1.2
============================

Release 1.2 is commit 022379c. It adds the LAYER field ``signed_out`` as a
functional ECO on the routed top of release 1.1 (``runs/eco_signed_out.rst``).
The run built every level from a clean clone of that commit, ran the whole
sign-off target, and then the sign-off command's release bars at the tile,
release 1.1's top and the ECO'd top::

    git clone REPO release && cd release
    make signoff THREADS=4 SIGNOFF_JOBS=8
    make release-check SIGNOFF_JOBS=8

``make signoff`` took 90 minutes (04:56 to 06:26) and ``make
release-check`` 36 minutes (06:28 to 07:04). The tile and release 1.1's top
have the MD5 sums of run release_1_1 (``6_final.odb`` 4c01f90d and 372c8e98), so
the ECO started from release 1.1's routed top. The ECO'd top's
``6_final.def`` has the MD5 sum 5b798198 and its ``6_final.odb`` 802c364e,
as in run eco_signed_out.

1 Sign-off target
=================

Sign-off's three whole runs went one at a time while the project's checks
ran beside them. Each step is listed below with its result.

==================  =========  ==========================================================
Step                Result     Content
==================  =========  ==========================================================
tile_layout         pass       RTL to filled GDS and the tile's views at three corners
top_layout          pass       release 1.1's top to filled GDS, and its views
eco_layout          pass       the ECO on release 1.1's routed top, GDS and views
handoff             pass       both model checks pass, 30 files of the tile and the
                               ECO'd top with MD5, run and commit
top_floorplan       pass       placed top held to its floorplan, two bad copies failed
eco_floorplan       pass       ECO'd top held to release 1.1's floorplan
tile_equivalence    pass       routed tile equal to its RTL
top_equivalence     pass       release 1.1's routed top equal to its RTL
eco_equivalence     pass       ECO'd top equal to the patched RTL
flat_timing         pass       flat timing met, four bad inputs failed
eco_flat_timing     pass       flat timing of the ECO'd top met
tile_signoff        pass       SIGNOFF PASS conv_tile, 27 checks, die-area goal met
top_signoff         pass       SIGNOFF PASS conv_top, 29 checks, die-area goal met
eco_signoff         pass       SIGNOFF PASS conv_top_signed, 30 checks, frozen check,
                               die-area goal and the ECO's goals met
eco_power           FAIL       partial load 45.9% of full against 45% (open item)
eco_power_broken    pass       five damaged power reports failed
kit_timing          pass       probe ran; release 1.1's top misses setup on the kit's views
eco_kit_timing      pass       probe ran; the ECO'd top misses setup on the kit's views
shift_ports         pass       shift-mode port tables, a report without its section failed
eco_shift_ports     pass       shift-mode port tables of the ECO'd top
tile_scan           pass       2 chains of 1,100 flops, a broken chain failed
top_scan            pass       8 of 8 chains, a broken chain failed alone
eco_scan            pass       8 of 8 chains with the ECO's chain list, a broken chain
                               failed alone
fourstate           pass       every control output known, two bad inputs failed
eco_fourstate       pass       patched RTL and ECO'd netlist, every control output known
antenna             pass       no marker at either level; the top without its diodes
                               failed with 1,910 markers
eco_antenna         pass       no marker on the ECO'd top
monitors            pass       ten runs with the monitor bench, eleven mutants failed
checks              pass       utilization, gating, hold buffers, IR drop (tile and
                               release 1.1's top)
eco_ir              pass       IR drop of the tile and the ECO'd top
==================  =========  ==========================================================

The target therefore ends with an error, on the power step alone. Every
other project script passes. Release 1.1's top was not measured for power
in this run; its figures stay those of run release_1_1.

2 Figures
=========

The sign-off figures of the three levels are below.

==========================  ================  ================  ================
Figure                      conv_tile         conv_top          conv_top_signed
==========================  ================  ================  ================
setup slack, slow corner    +0.598 ns         +0.274 ns         +0.279 ns
hold slack, fast corner     +0.047 ns         +0.112 ns         +0.111 ns
die area                    379,021 um2       6,977,502 um2     6,977,502 um2
pixel cycles                288               288               288
synthesized cells           11,547            13,406            13,801
line, branch coverage       100%, 100%        99.6%, 98.9%      99.7%, 99.4%
mutants, control mutants    90%, 80%          90%, 90%          90%, 90%
IR drop, VDD                0.091%            0.129%            0.129%
==========================  ================  ================  ================

The ECO's frozen figures are 499 cells added, 17 removed, none resized or
moved, and 859 nets rerouted, each within its goal.

The power table of the ECO'd top's three workloads::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     81.577   100.0%       71.891   153.468
   partial      78574     37.412    45.9%       44.406    81.818
   idle         20000      3.104     3.8%        0.702     3.805

Against release 1.1's top the full load rose by 0.078 mW and the partial
load by 0.056 mW, most of it in the requantizer's second result path. The
lane-independent part is 11.2% of full against the budget of 9.7%.

On the kit's standard-cell views both tops miss setup at the slow corner on
the requantizer's product path, release 1.1's by 0.0815 ns and the ECO'd
one by 0.0769 ns (a probe, not a sign-off figure). Hold on the kit's views
is +0.092 ns at both.

3 Release bars
==============

``make release-check`` ran ``signoff run signoff/NAME.toml --release`` on
the same build at the three levels::

   SIGNOFF PASS conv_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS conv_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS conv_top_signed: 31 passed; not applicable: lock, rebuilt, faults

All three verdicts were SIGNOFF PASS, the ECO'd top's with its frozen check
and goals.

The release runs include the record check against the runs of ``make
signoff`` and the goals. The release bars do not judge the specification's
power targets, so the partial-load power stays open in ``signoff/pending``
beside these verdicts. Release 1.2 is signed off by the sign-off command at
every level, and that one target of the specification is not met.

4 Not run
=========

The kit's global density rules were not turned on (``runs/density.rst``),
and the density of the ECO'd top's fill was not measured again. A clean
clone has no locked copy to compare, so the lock check printed N/A. The
checks of utilization, clock gating and hold buffers ran on release 1.1's
top in this run; on the ECO'd top they ran in run eco_signed_out. The
sign-off command's own checks were not repeated outside it.
