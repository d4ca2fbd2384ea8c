.. ----------------------------------------------------------------------------
.. flow_fold.rst  Both levels on one set of stage scripts
.. ----------------------------------------------------------------------------

================================================
Run flow_fold: both levels on one set of scripts
================================================

1 Run
=====

Until commit 896d279 the top ran scan, clock tree and routing through scripts
of its own, which repeated ``flow/scan.tcl``, ``flow/cts.tcl`` and
``flow/route.tcl`` with the top's additions. Commit 96fe93a folds them into
the generic scripts. Each difference between the levels is now a setting in
``flow/conv_tile.tcl`` or ``flow/conv_top.tcl``, in the section of its stage.
The settings are listed below.

=========  ======================  ==========================  ============================
Stage      Setting                 conv_tile                   conv_top
=========  ======================  ==========================  ============================
scan       ``scan_tiles``          none, chains start at the   four tiles, chains start at
                                   scan inputs                 the tile exits
scan       ``entry_gates``         1                           0
scan       ``scan_free_controls``  none                        ``scan_en``, ``test_mode``
tree       ``free_controls``       ``scan_en``, ``test_mode``  ``scan_en``
tree       ``hold_margin``         0.05 ns                     0.10 ns
tree       ``delayed_clock``       none                        ``axil_clk``
route      ``antenna_blocks``      none                        four tiles
route      ``route_hold_margin``   none                        0.15 ns
route      ``layer_adjustments``   0.65, 0.15, 0.15            0.50, 0.15, 0.10
=========  ======================  ==========================  ============================

The lockup latches, the synchronizer order and the fast views follow from
``scan_clocks``, ``synchronizers`` and ``LEVEL_FAST_LIBS``. The endpoint check
that passes input ports which drive nothing now serves both levels, in
``flow/common.tcl``. The clock tree stage also takes an optional script,
``flow(clock_structure)``, before the tree builder. It is unset at both
levels.

Two steps changed their order or reach. The top's scan stage used to read
its constraints with the case of ``scan_en`` dropped and lifted that of
``test_mode`` before its repair. It now reads them as the tile does and lifts
both before the repair, which therefore sees the same constraints. The
tile's clock tree stage now also reports the clock latencies, as the top's
did, which only reads the timer.

The layouts before the fold are those of a clean-checkout build of commit
896d279, whose layout inputs equal those of run release_signoff. Copies of
their DEF files and the MD5 sums of every database, netlist, SPEF, SDC, view
and GDS were kept. Both levels were then built again at commit 96fe93a in
the same build folder, with four threads::

   make final LEVEL=conv_tile THREADS=4
   make views LEVEL=conv_tile THREADS=4
   make final LEVEL=conv_top THREADS=4

The tile was built from its scan stage on. The top was built from its
floorplan on, because its settings file changed and every stage stamp
holds it. The tile's scan to GDS took 14.3 s. The top's floorplan to GDS
took 79.0 s, of which the clock tree stage took about 16 s and routing about
39 s. The tile's views were up to date.

2 Databases
===========

Every database and netlist came out the same. The MD5 sums of the main
files, cut to eight digits, are listed below. The other files written from
the floorplan on (40 of the tile, its views included, and 32 of the top)
have the same sums as well.

==============================  ==========  ==========  ==========  ==========
File                            conv_tile   conv_tile   conv_top    conv_top
                                before      after       before      after
==============================  ==========  ==========  ==========  ==========
``5_1_scan.def``                fafc06b8    fafc06b8    b389da5f    b389da5f
``5_1_scan.chains``             f8e692c8    f8e692c8    a943653f    a943653f
``5_2_cts.def``                 74cbfe6a    74cbfe6a    134c6528    134c6528
``5_2_cts.odb``                 86b499ec    86b499ec    b7bf1f60    b7bf1f60
``6_2_route.odb``               df77f30b    df77f30b    c9f96438    c9f96438
``6_final.def``                 0e3f1e9e    0e3f1e9e    050f64e2    050f64e2
``6_final.odb``                 af2f9787    af2f9787    e1de9954    e1de9954
``6_final.v``                   fef0217c    fef0217c    9b75221b    9b75221b
==============================  ==========  ==========  ==========  ==========

The GDS files differ, as those of any two merges do. The GDS files of the
build before the fold were not kept, so commit 896d279 was built again in a
scratch folder. Every other file of that build has the sums of the build
before the fold. Its GDS files differ from the new ones only in the dates of
the library and structure headers (BGNLIB and BGNSTR records), 61 records in
the tile and 380 in the top. KLayout's ``strmcmp`` finds each pair equal,
and it reports differences when given the tile's GDS against the top's.

3 Figures
=========

The figures of both builds, from the stage logs, are the same.

==========================  ====================  ====================
Figure                      conv_tile             conv_top
                            before / after        before / after
==========================  ====================  ====================
tree built, setup WNS       -1.937 / -1.937 ns    -8.673 / -8.673 ns
tree repaired, setup WNS    +0.423 / +0.423 ns    +0.792 / +0.792 ns
tree repaired, hold WNS     +0.050 / +0.050 ns    +0.100 / +0.100 ns
hold buffers                58 / 58               639 / 639
axil_clk delay buffers      none                  20 / 20
delay buffers taken out     none                  2 / 2
global route, hold WNS      +0.034 / +0.034 ns    +0.150 / +0.150 ns
signal wire, routed         572.9 / 572.9 mm      3,558.2 / 3,558.2 mm
routing violations          0 / 0                 0 / 0
final, setup WNS            +0.496 / +0.496 ns    +0.859 / +0.859 ns
final, hold WNS             +0.100 / +0.100 ns    +0.087 / +0.087 ns
cells, without fill         13,717 / 13,717       25,268 / 25,268
==========================  ====================  ====================

The stage reports changed only in their text. The scan report gives every
chain's latch count at both levels, the tile's clock tree report now carries
the clock latency report and the mean register latency, and the tile writes
``reports/endpoints.txt`` in every stage that reads its constraints.

4 Checks
========

The flow's own checks were run again. ``tests/cases/flow_cases.sh`` passed
all five cases. The unconstrained case now stops in the shared endpoint
check::

   untimed endpoints: cmp_below[0], cmp_below[10], ... cmp_below[9]
   Error: floorplan.tcl, 80 constraints leave gaps, listed above

The endpoint check now also fails when the timer reports unconstrained
endpoints but none can be read from its report, or when a line of that report
cannot be parsed. Both were seen failing in a session of the router in which
the timer's answer was replaced. The utilization, clock gating and hold buffer checks
passed at both levels with the figures of run release_signoff.

``make check-floorplan LEVEL=conv_top`` could not run before the fold,
because the top's settings file did not source in a plain Tcl shell. It now
runs and fails one item::

   FAIL  macro_orientation      20 macros, 20 in an orientation the settings don't allow

The SRAMs and tiles stand in R0, MX, MY, R90 and R270, all of which the
settings allow. The check compares the DEF names of these orientations (N,
FS, FN, W, E) with the settings' OpenDB names, so the fault is in the check,
which was not changed here. Continuous integration runs it on the tile
alone, which has no macros.

5 Not run
=========

Sign-off, equivalence, the scan shift simulations, flat timing, the
four-state simulation and the power script were not run again. Their inputs
are the netlists, databases and views of section 2, which are unchanged.
