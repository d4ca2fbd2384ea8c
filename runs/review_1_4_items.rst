.. ----------------------------------------------------------------------------
.. review_1_4_items.rst  GDS dates, power and clock offsets of release 1.4
.. ----------------------------------------------------------------------------

=======================================================================
Run review_1_4_items: GDS dates, power and clock offsets of release 1.4
=======================================================================

Release 1.4 (run release_1_4) left three points open: its GDS files carry
the time of writing, so ``runs/release_1_4.md5`` holds no GDS sum, the
0.008 mW of full-load power over release 1.3 was not traced past the
spares' leakage, and the 45 ps change of the clock offsets was not split
between the extraction and the clock leaf net that ECO spares rerouted.
This run closes all three. It worked in a build folder of its own that
holds copies of the layouts of run release_1_4's build (``build/conv_tile``,
``conv_top``, ``conv_top_signed``, ``conv_top_kit``, ``conv_tile_spare`` and
``conv_top_spare``), and read the power runs of runs release_1_3 and
release_1_4 as those runs left them.

1 GDS dates
===========

1.1 Cause and fix
-----------------

KLayout writes the time of writing into the BGNLIB record of a GDS file and
into the BGNSTR record of every cell. The spare tile of the project's own
build of release 1.4, for example, reads 2026-12-24 16:33:40 in all 63 of
them, so every build of the same layout gives other bytes. The flow's merge and fill scripts are frozen,
so ECO spares now runs ``eco/gds_dates.py`` after the fill of each level.
The script reads the whole file as GDS records first and then sets every
one of these dates to 1970-01-01 00:00:00 in place. The top's copy of the
platform, which carries the spare tile's layout into the top's merge, gets
the same rewrite, so a rebuild of the tile that gives the same GDS no
longer changes the stamp of the top's final stage. ECO config_window can
call the script alike.

1.2 Rebuilds
------------

The new script is an input of the final stage of both levels, so the
stamps of the other stages and of the starts stayed as they were. ``make
spare-eco-tile-final THREADS=4`` ran the tile's final stage alone
(``finish.tcl``, merge, fill and dates) in 28 s. ``make spare-eco-top-final
THREADS=4`` then rebuilt the top's platform copy, because the tile's GDS
was newer, and ran the top's final stage in 9 min 7 s, nearly all of it the
fill. No stage of ``build/conv_tile``, ``conv_top``, ``conv_top_signed`` or
``conv_top_kit`` ran. Each level was built a second time after its final
stamp was touched (28 s and 8 min 44 s).

The sums of the final layouts follow, with the sum of the GDS of run
release_1_4 after ``eco/gds_dates.py`` for comparison.

======================  ============  ============  ============  ============  ===========
Level                   ODB           DEF           GDS, first    GDS, second   GDS, run
                                                    build         build         release_1_4
======================  ============  ============  ============  ============  ===========
``conv_tile_spare``     ca361cbf      90ab6da9      8a492f53      8a492f53      8a492f53
``conv_top_spare``      2a3e5e2d      e0c61be5      cbad48d5      cbad48d5      cbad48d5
======================  ============  ============  ============  ============  ===========

The databases and DEFs are those of ``runs/release_1_4.md5``, all twelve
layouts of that list matched ``md5sum -c``, and ``make release-sums`` passed
against ``runs/release_1_2.md5`` (4 layouts) and ``runs/release_1_3.md5``
(8). The GDS of the project's own build of release 1.4 also gives 8a492f53
and cbad48d5 after the rewrite, so the four builds differ in their dates
alone. KLayout's layout comparison found the tile's GDS before and after the
rewrite equal. The full sums are 8a492f53ac107d7b86bd939a0eaede75 (tile)
and cbad48d508f9c93f5ae4b4b2a7cf3fc5 (top).

``make spare-eco-dates-broken``, part of ``make eco-broken``, gives the
script a DEF and the tile's GDS cut to half its length::

    spares: the date rewrite of the definition case failed, as it must: no GDS HEADER record at the start
    spares: the date rewrite of the cut case failed, as it must: without ENDLIB

Each file was left as it was.

2 Full-load power
=================

2.1 Method
----------

``make power-nets`` compares two finished power runs of the same workload.
It takes the rerouted start nets from the DEFs of both layouts (same pins,
other wires), the capacitance of every net from each run's own extraction,
split into ground, coupling to nets that only the later layout has (the tie
nets) and coupling to start nets, and the toggle count of each net from
the run's activity. For each net whose capacitance moved it estimates the
switching power as half of the change times V\ :sup:`2` (1.2 V) for each
toggle, and it sums the reported power of every instance by its role. The
runs of release 1.3 and 1.4 were taken from their own build folders as
``build/power/release_1_3`` and ``build/power/release_1_4``::

    make power-nets POWER_REFERENCE=release_1_3 POWER_STAGE=release_1_4
    make power-nets POWER_REFERENCE=release_1_3 POWER_STAGE=release_1_4 POWER_NETS_WORKLOAD=partial

Every changed net toggles the same number of times in both runs, so the
activity is that of the same simulation.

2.2 Result
----------

The standard cells take 81.5772 mW at full load in release 1.3 and 81.5845
mW in release 1.4, 7.3 uW more, which the power table rounds to 0.008 mW.
The nets that explain it are below, with tile nets counted once for each of
the four tile instances. The capacitance change (fF) and the estimated
power (uW) are each split into ground, coupling to the new nets and
coupling to start nets.

==================  =====  ========  ========  ========  ========  ========  ========  ========  ========
Nets                Count  C, all    C, to     C, to     C, to     P, all    P, to     P, to     P, to
                                     ground    new       start               ground    new       start
==================  =====  ========  ========  ========  ========  ========  ========  ========  ========
rerouted, top       20     8.470     3.320     4.879     0.273     0.020     0.015     0.003     0.002
rerouted, tiles     128    37.687    5.458     13.377    18.853    0.494     0.297     0.127     0.070
same wires, top     410    46.717    12.331    24.094    10.292    0.313     0.213     0.041     0.059
same wires, tiles   2420   288.649   41.465    230.836   16.355    6.079     0.526     4.862     0.691
all changed         2978   381.524   62.573    273.186   45.773    6.906     1.052     5.033     0.821
==================  =====  ========  ========  ========  ========  ========  ========  ========  ========

The estimate of 6.906 uW meets the reported switching change of 6.900 uW
to 6 nW. The instances, grouped by role, add up as below.

====================================  ========  ===========  ============  ===========  =========
Instances                             Count     Internal uW  Switching uW  Leakage uW   Total uW
====================================  ========  ===========  ============  ===========  =========
added cells (spares, new fill)        1,745     0.000        0.000         0.218        0.218
removed cells (fill)                  1,319     0.000        0.000         0.000        0.000
drivers of rerouted nets              148       0.008        0.514         0.000        0.522
drivers of changed nets, same wires   2,811     0.131        6.384         0.000        6.515
all other cells                       320,226   -0.004       0.007         0.000        0.003
design, standard-cell groups          --        0.144        6.900         0.218        7.262
====================================  ========  ===========  ============  ===========  =========

The rerouted start nets explain 0.52 uW of the 7.3 uW, 7%, and the
spares' leakage 0.22 uW. The rest is nets whose wires did not move: the
new tie nets run beside them, and the extraction gives them 273 fF of
coupling to the tie nets in all (61 fF in each tile, 29 fF in the top).
The timer grounds that coupling, and the tie nets never switch, so it adds
5.0 uW of switching power at full load. The ground capacitance of start
nets, which the new metal changes too, and their coupling to each other add
another 1.9 uW, and the drivers' internal power 0.14 uW. The tiles carry
6.57 uW of the 6.91 uW and the top 0.33 uW. Nothing is left unexplained
beyond the reports' rounding (4 nW between the instances and the groups).

The largest rerouted net is the tile's clock leaf ``clknet_leaf_7__00005_``
(4.878 to 5.028 fF, 0.024 uW in each tile). 57 of the 148 rerouted nets do
not toggle in the window, among them the top's clock leaf
``clknet_leaf_4__01211_``, whose clock gate stays closed at full load. At
partial load the cells take 3.3 uW more (37.412 to 37.415 mW), 3.05 uW of
it switching, of which 2.11 uW is coupling to the tie nets.

``make power-nets-broken`` gives the trace the later run's report without
the rows of ``u_tile3``, which fails::

    POWER ERROR build/power_nets_broken/full.power.rpt: the instances add up to 6.450282e-02 W, the design's cells to 8.158554e-02 W

2.3 Rerouted nets
-----------------

The DEFs show 20 rerouted start nets in the top and 32 in the tile, where
the route stage of ECO spares reported 19 and 27. The stage compares each
net's wire length, segment count and bounding box, so a wire that moves to
another track of the same length goes uncounted. Sign-off's frozen
figures, 128 and 72 nets rerouted, are the 108 and 40 tie nets plus the
DEF counts. The stage's report is only a figure of the record, and no check
reads it.

3 Clock offsets
===============

``make clock-offset-extracted`` times a routed top as ``make
clock-offset`` does, on parasitics that it extracts itself: by OpenROAD
from the DEF in a process of its own (``OFFSET_EXTRACTION=matched``), as
ECO kit_closure wrote release 1.3's SPEF, or by the router from the database
(``router``), as ECO spares wrote release 1.4's. ``OFFSET_WIRES_NETS``
first gives the nets named the wires of another DEF, and ``OFFSET_NETS``
prints the crossing slacks at one net's sinks. The matched extraction of
release 1.3's DEF equals that release's SPEF but for the date line, and the
router's extraction of release 1.4's database gives the total capacitance
of the stage's SPEF on every net but one, which differs by 0.01 aF.

The offsets that the crossings allow at the fast corner are below, in ns,
with the tile models named by the release of the tile they were made from.

=========================  =============  ==========  ============  ============  ============  ============
Top layout                 Extraction     Tile        Kit, later    Kit, earlier  Platform,     Platform,
                                          models                                  later         earlier
=========================  =============  ==========  ============  ============  ============  ============
release 1.3                release 1.3's  1.2         0.197         0.162         0.228         0.188
release 1.3                matched        1.2         0.197         0.162         0.228         0.188
release 1.3                router         1.2         0.152         0.207         0.183         0.231
release 1.4                release 1.4's  1.4         0.152         0.207         0.183         0.231
release 1.4                router         1.4         0.152         0.207         0.183         0.231
release 1.4                matched        1.4         0.197         0.162         0.228         0.188
release 1.4, leaf of 1.3   matched        1.4         0.197         0.162         0.228         0.188
release 1.4                matched        1.2         0.197         0.162         0.228         0.188
=========================  =============  ==========  ============  ============  ============  ============

The extraction accounts for the whole change. On the same extraction the
16 crossing slacks of both view sets and corners of release 1.3's and 1.4's
tops agree to 0.1 ps (one slack, 2.7831 against 2.7830 ns on the router's),
and the tile models make no difference. Between the two extractions the
slacks move by 31 to 65 ps, always in the same sense: the router's gives
the ``clk`` to ``axil_clk`` paths about 45 ps less hold slack and more setup
slack, and the paths back the reverse, as if ``clk`` arrived later against
``axil_clk``.

The leaf net ``clknet_leaf_4__01211_`` drives eight flops of
``u_chan_sched.sched_mask``, none of them on a worst crossing path, so it
moves the table by 0.0 ps. The hold slacks of the crossings that start at
its sinks are below, with its typical capacitance.

==========================  ===========  ============  ==================  ==================
Top layout                  Extraction   Leaf C (fF)   Kit fast hold (ns)  Platform fast hold
                                                                           (ns)
==========================  ===========  ============  ==================  ==================
release 1.3                 matched      15.819        0.2026              0.2335
release 1.4                 matched      15.971        0.2037              0.2346
release 1.4, leaf of 1.3    matched      15.916        0.2036              0.2345
release 1.3                 router       16.156        0.1576              0.1868
release 1.4                 router       16.463        0.1588              0.1880
==========================  ===========  ============  ==================  ==================

The worst of them is ``sched_mask[50]`` to ``u_axil_regs.s_axil_rdata[18]``
in every row, 4 to 6 ps above the worst ``clk`` to ``axil_clk`` hold slack
(``sched_mask[8]``), which sets the later offset. ECO spares moved it by
1.1 ps, of which the leaf's own wires account for 0.1 ps and the rest of
the ECO's metal for 1.0 ps, and it moves 45 ps with the extraction like the
worst path. The leaf can therefore set the later offset only after a
change of a few picoseconds elsewhere, and it did not in either release.

The offsets of release 1.4's top with sign-off's extraction are release
1.3's, 0.197 ns later and 0.162 ns earlier on the kit's views. The figures
in integration notes section 10.4 (0.152 and 0.207 ns) describe the
router's extraction only. A top whose SPEF is written as ECO kit_closure
writes it keeps its offsets on sign-off's parasitics.

``make clock-offset-extracted-broken`` extracts the tile's DEF for the top,
which fails::

    clock offset: the top on the tile's extraction failed, as it must: OFFSET ERROR 16739 drivers have no parasitics

A net that the top lacks in ``OFFSET_NETS`` stopped the session with
``OFFSET ERROR no net no_such_net``.

4 Commands
==========

The runs took these commands, at the commits of this record and THREADS=4
for the layout stages and two threads for each timing session::

    make spare-eco-tile-final THREADS=4              # twice, the stamp touched between
    make spare-eco-top-final THREADS=4               # twice, the stamp touched between
    make spare-eco-dates-broken release-sums
    md5sum -c runs/release_1_4.md5
    make power-nets power-nets-broken POWER_REFERENCE=release_1_3 POWER_STAGE=release_1_4
    make power-nets POWER_REFERENCE=release_1_3 POWER_STAGE=release_1_4 POWER_NETS_WORKLOAD=partial
    make clock-offset OFFSET_TOP=build/conv_top_kit/6_final.v TILE_BUILD=build/conv_tile OFFSET_NETS=clknet_leaf_4__01211_
    make clock-offset OFFSET_TOP=build/conv_top_spare/6_final.v OFFSET_NETS=clknet_leaf_4__01211_
    make clock-offset-extracted OFFSET_EXTRACTION=matched|router ... OFFSET_NETS=clknet_leaf_4__01211_
    make clock-offset-extracted OFFSET_WIRES_FROM=build/conv_top_kit/6_final.def OFFSET_WIRES_NETS=clknet_leaf_4__01211_
    make clock-offset-extracted-broken

Release 1.3's rows take ``OFFSET_LAYOUT`` and ``OFFSET_NETLIST`` from
``build/conv_top_kit`` and ``TILE_BUILD=build/conv_tile``. The trace of a
power pair took 13 s, and each offset table 70 to 80 s.

5 Not run or open
=================

The power runs were not repeated, so the power figures are those that runs
release_1_3 and release_1_4 measured on their own builds. No sign-off run
was made, and the GDS with fixed dates went through no DRC or LVS, since
only the date fields changed. ``runs/release_1_4.md5`` stays as released.
The GDS sums above can join the sum list of the next release, once the
main build has run both final stages again, which the new input of their
stamps causes once (about 10 minutes). The two new bad inputs of the power
trace and the offset extraction are not steps of ``make signoff``. The
integration notes, section 10.4, still give the offsets of the router's
extraction for release 1.4.
