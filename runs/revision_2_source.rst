.. ----------------------------------------------------------------------------
.. revision_2_source.rst  Revision 2 sources, testbench, names and CI
.. ----------------------------------------------------------------------------

=====================================================================
Run revision_2_source: release 1.5's function in the sources, 125 MHz
=====================================================================

Revision 2 is the 125 MHz grade of the block (``clk`` 8.00 ns,
``axil_clk`` 16.00 ns, scan shift 40 ns). This run prepares its sources,
testbench, constraints, names and CI. It changes no logic beyond release
1.5's and makes no layout. Release 1.5 (commit 9b9994f) stays the released
118 MHz part.

The record holds the fold of the ECO patches (commit 51a0546), the case
files written again by the folded model, the new reset cases of the
testbench, the bench's run count and seconds, mutants and coverage on the
folded RTL, the constraints at 8.00 ns, what left main, and CI on a clean
clone. The commits run from 51a0546 to 582603e.

1 The fold
==========

ECO signed_out's RTL, model and testbench patches and then ECO
config_window's were applied to the frozen sources of 9b9994f, in the order
that release 1.5's make applied them, and committed alone (51a0546). Every
file of ``rtl/``, ``model/`` and ``tb/`` then equals release 1.5's patched
copy, ``build/conv_top_config/source`` of the clean clone of 9b9994f that
run release_1_5 built. The table lists each file's MD5 sum beside that
copy's.

========================  ================================  ================================
File                      Folded (commit 51a0546)           Release 1.5 patched copy
========================  ================================  ================================
``model/conv_model.py``   f1b19815cfee84e1bf4956954ece40b0  f1b19815cfee84e1bf4956954ece40b0
``model/gen_cases.py``    71ca784825763d5f6d0553eee563d0a1  71ca784825763d5f6d0553eee563d0a1
``model/test_model.py``   3696e86d973296b57e364b8de59deac1  3696e86d973296b57e364b8de59deac1
``rtl/act_feeder.v``      b31c5664eb0dcf619b456e347f5c59b2  b31c5664eb0dcf619b456e347f5c59b2
``rtl/axil_regs.v``       a072158213d0fe5fa867aa6be05baefe  a072158213d0fe5fa867aa6be05baefe
``rtl/booth_encoder.v``   a06a377a1fb833652c1d2e34825b74ef  a06a377a1fb833652c1d2e34825b74ef
``rtl/chan_sched.v``      e9dc62c38091161758948ebf87be7efd  e9dc62c38091161758948ebf87be7efd
``rtl/clock_gate.v``      24991528f4f288e2cdcb52b5740346d9  24991528f4f288e2cdcb52b5740346d9
``rtl/conv_tile.v``       5341248ecf6750a2c3e4f818bbf82bca  5341248ecf6750a2c3e4f818bbf82bca
``rtl/conv_top.v``        f971b1cc7a7080d873b3baeafe2bedda  f971b1cc7a7080d873b3baeafe2bedda
``rtl/lane.v``            17a891824b3b73ae2d2d578a6e1531f1  17a891824b3b73ae2d2d578a6e1531f1
``rtl/psum_path.v``       7a2379b58e206f7dc672415e1893ae31  7a2379b58e206f7dc672415e1893ae31
``rtl/requantizer.v``     497686d3bf98066c5c7a3c6b862b3a96  497686d3bf98066c5c7a3c6b862b3a96
``rtl/reset_sync.v``      66225e041389615b19700ffe5b6c7c86  66225e041389615b19700ffe5b6c7c86
``rtl/sequencer.v``       bef9aede67c0cdd95a9f1aae7548d08d  bef9aede67c0cdd95a9f1aae7548d08d
``rtl/sram_256x48.v``     6402eeb9d98a4f6a9b3b02660d487717  6402eeb9d98a4f6a9b3b02660d487717
``rtl/sram_512x32.v``     318edbae761cabac99baa4a5e7ef885f  318edbae761cabac99baa4a5e7ef885f
``rtl/sram_512x64.v``     9592fe412d4408f0d5b915fefd2ca1ba  9592fe412d4408f0d5b915fefd2ca1ba
``rtl/sram_64x64.v``      ea41b900f75a7c2fcd3e6368a18ada48  ea41b900f75a7c2fcd3e6368a18ada48
``rtl/sram_dp_256x32.v``  cb4638e56be3c738ac7f635cecf0b5fe  cb4638e56be3c738ac7f635cecf0b5fe
``rtl/stream_in.v``       fc10ed1042e42c0b78cd221d08504adc  fc10ed1042e42c0b78cd221d08504adc
``rtl/stream_out.v``      0da3d3c3a31973dc3f7f524a72e7f5fb  0da3d3c3a31973dc3f7f524a72e7f5fb
``rtl/weight_feeder.v``   11c08759bc1bf563cd791829c80a0cb2  11c08759bc1bf563cd791829c80a0cb2
``tb/conv_tb.sv``         0608e371c4f1f4521d0b5a515c26f23b  0608e371c4f1f4521d0b5a515c26f23b
``tb/monitors.sv``        bad6282ae1ff445dbada743fb55e5c0c  bad6282ae1ff445dbada743fb55e5c0c
========================  ================================  ================================

The 25 sums are equal. The copy in the main build folder was older than
the release build's and differed in four files, so the release build's copy
is the reference.

2 Case files
============

``python3 model/gen_cases.py --out`` with the folded model wrote all twelve
cases (36 files) into a scratch folder, and each file equalled the
committed one byte for byte. The generator then named two build paths of
the ECO copies as the generator of four cases, so the next commit (df88937)
makes every case name ``python3 model/gen_cases.py``. The twelve files of
``idle``, ``signed``, ``signed_edges`` and ``window`` changed in that
header line only.

The cases stay in two folders, ``tests/cases/signed_out`` (eleven cases)
and ``tests/cases/config_window`` (``window``), as the testbench reads
them. The lock holds release 1.0's ``full``, ``partial`` and ``idle`` files
at ``tests/cases``, and one set there would replace release 1.0's ``idle``,
which differs from the folded one in the LAYER value that it reads back
(``0x033f7f7f`` against ``0x073f7f7f``, bit 26 being ``signed_out``). So
release 1.0's cases stay at ``tests/cases``, and ``signoff lock`` passes
(``0 of 13 locked files are missing or changed``). ``full`` and ``partial``
in ``tests/cases/signed_out`` are byte equal to the locked ones.

3 Reset cases of the window
===========================

Release 1.5 left three cases of interface section 2 and specification 6.2
untested. They were added to existing runs of ``tb/conv_tb.sv``, written
from the specification, with every reset held for its minimum length of
specification 6.2 (8 ``clk`` cycles, 4 ``axil_clk`` cycles) and an access
offered in the first cycle after each reset ends. The access must be taken
at the fourth or fifth edge after the release and its outcome is checked.

=====================================  ==========  =============================================================
Case (task)                            Run         What is checked
=====================================  ==========  =============================================================
Both resets in the configuration       resets      a PLAN waits in the window with its PARAMS packet open and a
window (``window_both_trial``, one                 refused write has set STATUS.error; after both resets the
trial each for LAYER, BANKS,                       write offered in the first cycle is taken and only its lanes
GATE_THR and OUT_SIZE)                             are set, a beat of unknown type offered in the same cycle
                                                   sets STATUS.error (the open packet was lost), the dropped
                                                   PLAN never runs, ACTIVE is 0, and a new PLAN schedules two
                                                   channels
Core reset inside the model-checked    edges       ``rst_n`` alone while a PLAN waits (operation 1000); the next
window case (``window`` case)                      PARAMS header is taken at the fourth edge, and the model
                                                   checks STATUS, the first write, ACTIVE, the new PLAN's mask
                                                   and the RUN's results with the parameters sent after it
Register-side reset inside the         edges       ``axil_rst_n`` alone while a RUN waits (operation 1215); the
model-checked window case                          LAYER write offered in the first cycle is taken, the open
                                                   WEIGHTS packet's TLAST starts nothing, and the RUN after it
                                                   is bit exact
Completion while the AXI4-Lite side    resets      ``axil_rst_n`` alone, ``rst_n`` alone and both swept from 16
is in reset (``completion_sweep``,                 ``clk`` edges before to 2 after the edge at which a PLAN's
57 trials)                                         completion would show; a completion inside ``axil_rst_n`` is
                                                   not reported and ``irq`` stays low with IRQ_ENABLE set
=====================================  ==========  =============================================================

The model and its generator took a reset operation (``ConvEngine.reset``,
operation 0x09 whose auxiliary byte names the domain) with two unit tests
(30 pass), and the ``window`` case was written again by the generator. The
files of ``tests/cases/signed_out`` stayed byte equal, ``full``,
``partial`` and ``idle`` among them.

The requirements also ask for the resets alone and together, from a random
start state, and released in each cycle of a transfer between the clocks.
The bench already had, in the resets run, ``rst_n`` alone in a RUN, a
packet, a held beat and a quiet packet, ``axil_rst_n`` alone in a RUN and
with a held response, both resets after random traffic, each reset and both
asserted at twelve offsets around a RUN's CONTROL write
(``scenario_crossing``), the core reset at four offsets around a
configuration write's commit, and a probe of both ports in the first cycle
after each scenario's reset; the signed_edges run has ``axil_rst_n`` in a
RUN. Missing were each reset alone after random traffic, a release across
the command transfer and assertion and release across the completion
transfer. They were added to the resets run: random traffic before
``rst_n`` alone and before ``axil_rst_n`` alone (``scenario_random_start``,
rounds 1 and 2), ``rst_n`` released at six offsets around a PLAN's CONTROL
commit (``release_trial``, refused up to offset 0 and taken after it), and
the completion sweep above. RTL runs start with every flop at zero, so a
random start state is random traffic here; sign-off's gate simulation adds
random flop states from its random starts.

4 Seen to fail
==============

``make bench-broken`` (``tests/cases/bench_broken.sh``) copies ``rtl/`` into
``build/bench_broken/NAME`` for each of seven patches
(``tests/cases/bench_NAME.patch``, each a deliberate bad input of
``rtl/axil_regs.v``), runs sign-off's bench on the copy through a copy of
the design description and configuration under ``build/``, and fails unless
the run fails on the case's own line. All seven failed as they must, each on
the first failing line of its run (``THREADS=8``):

==================  ======  ==========================================================================================
Copy                Run     BENCH FAIL line
==================  ======  ==========================================================================================
reset_flag          resets  cycle 280: rst_n alone after random traffic: STATUS 00000004, expected 00000008 under
                            mask 00000009
layer_kept          resets  cycle 542: axil_rst_n alone after random traffic: register 010 reads 0000001f
completion_leak     resets  cycle 248094: axil_rst_n at clk edge -8 from a PLAN's completion: a completion inside
                            the reset was reported
release_accept      resets  cycle 254960: CONTROL write at clk edge -2 from the release of rst_n: STATUS 00000008,
                            expected 0000000c under mask 0000000f
both_keep           resets  cycle 260276: both resets in the window, then a write to 010: register 010 reads
                            01047d04, expected 00007d00
core_command        edges   cycle 83858: operation 1066: read of 008 gave 0000000d, expected 0000000c
axil_command        edges   cycle 84612: operation 1220: read of 010 gave 00000000, expected 02104010
==================  ======  ==========================================================================================

The script itself failed on its own bad inputs during its writing: once on
a broken copy that passed the bench, and once on a failing line that was not
the expected one.

5 Runs and seconds
==================

The bench keeps twelve runs, those of ``designs/conv_top_125.json``. The
final bench (582603e) includes the two case changes of section 6. Sign-off
holds the sum of the runs' times (``rtl_simulation_s``) against the design
description's 40 s. The figure varies by up to a quarter between identical
runs on this machine, so each is given as measured, with the load average.

============================================  ====  ===========  =============================  =========
Bench                                         -j    Load         Seconds                        Cycles
============================================  ====  ===========  =============================  =========
before the new cases (3d144fa)                12    0.9 to 1.9   30.1, 30.6, 38.3, 34.0         1,032,944
before the new cases (3d144fa)                4     2.8 to 3.6   35.5, 32.4
reset cases (d730b0b)                         4     2.8 to 3.6   30.4, 29.6                     984,402
reset cases (d730b0b)                         12    2.8 to 3.6   34.4, 31.4
reset cases (00efeea), beside a layout run    4     3.5 to 4.2   32.7
final (582603e), idle machine                 4     0.0 to 1.2   25.9, 26.2
final (582603e), idle machine                 12    1.2 to 1.5   27.9, 27.0
final (582603e), beside a layout of the top   4     2.4 to 2.8   25.9, 26.1
============================================  ====  ===========  =============================  =========

One run of the bench of d730b0b at ``-j 8`` under load took 43 s, and sign-off
printed its note that runs over 40 s slow gate simulation and mutants; the
bench check itself passed. Most of the time is the resets run (5.8 s of a
31.4 s sum), groups (4.8 s) and the workload (4.2 s). The new cases add
about 48,000 cycles to the edges run; the resets run became shorter
(319,911 to 263,815 cycles) because eleven whole-case replays after both
resets were replaced (section 6).

6 Mutants, coverage and the testbench diff
==========================================

``signoff run signoff/conv_top_125.toml --only bench,coverage,mutants -j 8``
on the folded RTL gave the same figures before and after the new cases:

==================  =====================  =====================
Figure              Before (3d144fa)       After (d730b0b)
==================  =====================  =====================
mutants, all        27 of 30 caught        27 of 30 caught
mutants, control    18 of 20 caught        18 of 20 caught
lines               99.749% (1588/1592)    99.749% (1588/1592)
branches            99.362% (623/627)      99.362% (623/627)
==================  =====================  =====================

The five survivors are release 1.4's and 1.5's (``runs/mutants.rst``,
section 5): a lane's ``below`` never reset, two terms of a tile clock
gate's ``pins_active``, a window macro's read enable and the reload
condition of ``weights_loaded``. None is in the register block or the
command handshake, and the draw held no ``core_busy`` mutant, so no test
was added for them. Two further draws with other seeds (``--seed 2`` and
``--seed 3``), not part of sign-off's default, caught 24 and 25 of 30
and failed the 85% bar. Each of their fourteen survivors was read against
the RTL and the specification. Two can change the ports, and the case
generator got a test for each (commits e778df4 and cd6d913, case files
written again by ``model/gen_cases.py``; the model did not change):

- ``lane.v`` 209, positive saturation giving 0 (seed 3): in the edges case
  channels 23, 39 and 54 copy channel 4, so a lane of each of tiles 1 to 3
  saturates upwards and falls back. On a copy with the mutant in tile 2's
  lane 7: ``BENCH FAIL: test=edges cycle 54812 time 438492.0 ns: output beat
  516 (tile 1 pixel 0 beat 4): got 00700c0015021b01 last 0, expected
  76700c0015021b01 last 0``.
- ``sequencer.v`` 863, ``slot_enable`` missing a RUN's accept (seed 2): the
  reload case sends one WEIGHTS row after the first RUN's last window and
  then a second reload RUN, which must wait for its own packet. On the
  mutant: ``BENCH FAIL: test=reload cycle 191553 time 1532420.0 ns: no
  transfer for 100000 cycles, at operation 10997 of reload``.

The other twelve were judged from the RTL to change nothing at the ports,
and none of them was simulated by hand:

==============================================  ==================================================================
Survivor                                        Why no port shows it
==============================================  ==================================================================
gate-bit memory clocked on the falling edge     inputs are set at rising edges and held; the word is taken two
(``sram_64x64.v`` 24)                           edges after the read, and reads are a pixel gap apart
tile 3 drain of 14 (``conv_top.v`` 570)         the tile clock stays open two cycles longer: power only
``compare_4`` stuck at 1 (``conv_tile.v`` 129)  the scheduler samples ``below`` at the eighth edge after issue,
                                                before the next pixel's compare lands
window macro 0 read enable stuck at 1           write-through only, as the default draw's macro 1
``field_load`` on writes (``psum_path.v`` 374)  the reload repeats the values just loaded
``flag_change`` term inverted                   the gate opens on the ``ctl_*`` terms the cycle after any change:
(``act_feeder.v`` 328)                          power only
``fetch_run_end`` stuck at 0 for ``step_last``  taken only for 3x3 kernels, where the run length is at least 2;
(``sequencer.v`` 563)                           only a group of 43 would wrap, and groups stop at 40
``schedule_load`` stuck at 1                    ACTIVE ends a PLAN at the same value; the specification does not
(``chan_sched.v`` 296)                          state ACTIVE during a PLAN, and the model refuses such a read
weight macro 3 enable stuck at 1                every tap reads with the enable already high; extra reads reach
(``sram_512x64.v`` 21)                          no lane
``ce_b`` never reset (``lane.v`` 92)            already in ``runs/mutants.rst``, section 5
``run_start`` stuck at 0 for ``read_pending``   ``read_pending`` is always low when a RUN starts
(``chan_sched.v`` 369)
``lane_enable`` inverted in ``pipe_enable``     the lane clock runs freely, and the valid flags still mark every
(``lane.v`` 80)                                 tap: power only
==============================================  ==================================================================

After the two tests, with ``-j 6``:

==============  =====================  ====================
Draw            All modules            Control
==============  =====================  ====================
default         27 of 30, pass         18 of 20
``--seed 2``    25 of 30, fails (26)   19 of 20
``--seed 3``    26 of 30, pass         18 of 20
==============  =====================  ====================

The default draw, which sign-off and CI use, still passes, with lines at
99.7% and branches at 99.4%. The seed 2 draw stays one short of its bar,
with five survivors that no port shows; a test could catch ``schedule_load``
only if the specification first stated ACTIVE during a PLAN. The new tests
reach a positive-saturation fault only in lanes 4, 23, 39 and 54, and a
leftover weight readiness only for a reload RUN after a reload RUN. Every
register-block mutant of the three draws (14) was caught. ``make
bench-broken`` still failed all seven copies on their own lines after the
change.

``git diff 51a0546 -- tb/conv_tb.sv`` adds 455 lines and removes 13. One
check changed: in ``scenario_crossing`` with both resets, the replay of the
whole case after the resets at offsets -6 to 4 is replaced by the next
scenario's model-checked PLAN, since after both resets every register is at
its reset value; the last offset (5) still replays, and the RUN's results
are no longer compared at the other eleven. The other removed lines are
structure: the default period (8.47 to 8.00 ns), the write order and stream
gap of the single access after a case reset (now offered in the first
cycle), and the random traffic moved into a task of its own, after which
the random stream's content differs. No other check was removed or
loosened.

7 Constraints at 125 MHz
========================

The four mode constraints of both levels source ``constraints/periods.sdc``,
which sets ``clk_period`` (8.00 ns), ``axil_clk_period`` (twice it),
``shift_period`` (40 ns) and the tile's port budgets. The top's reset
bound is ``set_max_delay $clk_period``. The stage stamps of the flow list
the file, so that a change of period reruns synthesis and layout.
``scripts/timing/period.sh`` prints a figure from it for the four-state,
scan and power benches, which no longer write a period of their own.

The tile's port budgets were derived again for 8.00 ns (specification,
section 7.2). Each path's top and tile parts were measured in flat timing
of release 1.5's routed layouts with the new constraints, at the slow
corner in functional mode, against 7.75 ns (8.00 ns less 0.25 ns of setup
uncertainty). Those layouts were built for 8.47 ns, so the parts must be
measured again on revision 2's layouts.

==============================  =========  ======  ==========  =========  ===========
Ports                           Top part   Budget  Top margin  Tile part  Tile margin
==============================  =========  ======  ==========  =========  ===========
``rst_n`` (sets inputs)         4.38 ns    5.00    0.62        2.12       0.63
``psum_in``                     3.70 ns    5.00    1.30        0.85       1.90
``scan_in``                     5.76 ns    6.25    0.49        0.75       0.75
``scan_out``                    4.23 ns    5.50    1.27        1.21       1.04
==============================  =========  ======  ==========  =========  ===========

Inputs go from 5.5 to 5.0 ns outside the tile and outputs stay at 5.5 ns.
``scan_in`` in functional mode gets 6.25 ns, since its path starts at the
top's own 3.8 ns port budget; the earlier 5.5 ns did not cover the 5.76 ns
measured. The top's port delays in ns are unchanged (locked limits).

The paths between ``clk`` and ``axil_clk`` are timed as ordinary paths at
the new periods. On release 1.5's routed top with the new constraints,
``u_core_reset.stable`` (``clk``, launched at 8.000 ns) to
``u_axil_regs.layer_signed_out`` (``axil_clk``, captured at 16.000 ns) has
1.137 ns of slack, and the reverse direction, captured at 8.000 ns, 1.964
ns. No multicycle path is set. The reset ports keep their
``set_max_delay`` and ``set_false_path -hold``, which reach only the first
flop of each port's own synchronizer.

Sign-off's early checks at 8.00 ns pass every ``sdc``, ``constrained`` and
``exceptions`` item of ``conv_tile_125`` and ``conv_tile_125_kit`` on the
tile after global placement and of ``conv_top_125`` on the synthesized top.
The worst paths by the project's own timing with ideal clocks, which early
runs do not report, are the tile's accumulator loop after global
placement (+1.129 ns at ``g_lane[3].acc[1]``), the top's synthesis estimate
in the requantizer (+0.106 ns), and, after global placement of the top
before repair, ``u_sequencer.swap_pending`` to ``state[2]`` at -1.243 ns
through a nor4 on a long unrepaired net. These are not yet bars.

8 What left main
================

Revision 2 builds only its own tile and top. The following left main and
still build at their release commits (README, section 3):

- the ECO folders ``eco/signed_out``, ``eco/kit_closure``, ``eco/spares``
  and ``eco/config_window`` with their patches, make files and stage
  scripts, and every ``eco-*``, ``kit-eco-*``, ``spare-eco-*`` and
  ``config-eco-*`` target;
- the sign-off configurations of releases 1.0 to 1.5 (``conv_tile``,
  ``conv_tile_kit``, ``conv_tile_spare``, ``conv_tile_spare_kit``,
  ``conv_top``, ``conv_top_signed``, ``conv_top_kit``,
  ``conv_top_spare_kit``, ``conv_top_config_kit``) and their design
  descriptions, ``make signoff-earlier``, the layout sums check of releases
  1.2 to 1.5 (``release-sums``), the ECO'd top's picture target and the
  ECO'd top's checks.

The locked 118 MHz limits (``signoff/conv_tile.limits.toml`` and
``signoff/conv_top.limits.toml``) stay as copies of the lock, and every
record in ``runs/`` stays. ``make release-1.5`` clones the repository into
``build/release_1_5``, checks out 9b9994f and runs its ``make signoff``. It
ran once from the main checkout at acbaa3a (``THREADS=4 SIGNOFF_JOBS=8``)
in 121 minutes, beside other work. Its
summary passed every step but ``power`` (partial load 45.9% of full,
release 1.5's open item), and sign-off gave the same verdicts as run
release_1_5:

.. code-block:: text

   SIGNOFF PASS conv_tile_spare: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   SIGNOFF PASS conv_tile_spare_kit: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
   SIGNOFF PASS conv_top_config_kit: 30 passed; not applicable: lock, rebuilt, faults, record
   SUMS PASS 4 layouts match runs/release_1_2.md5
   SUMS PASS 8 layouts match runs/release_1_3.md5
   SUMS PASS 12 layouts match runs/release_1_4.md5

Release 1.5's own sums were not in its commit's list, so
``scripts/checks/layout_sums.sh runs/release_1_5.md5 build/release_1_5``
compared them afterwards: ``SUMS PASS 17 layouts match
runs/release_1_5.md5``, the GDS files among them. The lock check is not applicable in that folder, since no lock stands
beside its root, as the README says (design review Y2). The run's ``runs/signoff.csv`` in the
clone was not copied back, since its figures are release 1.5's.

The scripts that a later layout or metal ECO will use moved with their
function unchanged: the ECO procedures (``flow/eco/common.tcl``), the scan
chain tracer, the held-route step and the held-wire check, the mask
comparison with its GDS editor, the GDS date rewrite (``flow/eco``), and the
spare stages with their bad inputs (``flow/spares``). Only their banners and
the paths they source changed. ``flow/eco.mk`` runs those bad inputs that
need no layout session on release 1.5's rebuild; on the clean build of
9b9994f (linked as ``build/release_1_5``) at cfcea94:

.. code-block:: text

   masks: the same case ended with 0, as it must: MASKS PASS conv_top: 26 held layers equal, 0 of 19 other layers changed
   masks: the metal5 case ended with 1, as it must: MASKS FAIL conv_top: held layer Metal5.drawing (67/0) differs: ...
   masks: the text case ended with 1, as it must: MASKS FAIL conv_top: held layer TopMetal2.text (134/25) differs: ...
   masks: the unknown case ended with 1, as it must: MASKS ERROR conv_top: layers that the kit does not name: 255/0
   held: the DEF with a moved wire of _00001_ failed on that net, as it must
   dates: the rewrite of the definition case failed, as it must: no GDS HEADER record at the start
   dates: the rewrite of the cut case failed, as it must: without ENDLIB

After ``make release-1.5`` had rebuilt that folder, ``make eco-broken``
at 2f3b119 passed again on the rebuild's layouts.

``make masks`` on release 1.4's and 1.5's tops gave release 1.5's result
(26 held layers equal, 10 of 19 other layers changed) and ``make
held-wires`` its 32 changed nets outside the held layers. The spare stages'
bad inputs (``flow/spares/broken_*.tcl``) need a layout session on the
ECO's stages and did not run from their new place.

The kit-views release step lost its bad input, release 1.2's top, and takes
a copy of the probe's summary with the kit's slow-corner slack of the top
made negative, which must fail; on release 1.5's probe it failed on that
row (``KIT RELEASE FAIL 1 negative row``).

9 CI and the layout stages
==========================

``make ci`` on revision 2 runs sign-off's ``lock``, ``design`` and ``bench``
on ``conv_tile_125`` and ``conv_top_125`` with ``coverage`` and ``mutants``
on the top, ``lock`` and ``design`` on both kit configurations, the monitor
bench (twelve runs, now on the folded RTL) and its eleven mutants, the tile
through global placement with the floorplan check, sign-off's early run and
the equivalence proof, the top's synthesis on the placed tile's views with
sign-off's early run, and the tile's scan shift after stitching with one
chain broken halfway. In a clean clone of 582603e with an empty HOME,
``.ci/run`` passed in 12 min 19 s on a machine otherwise near idle (load
average about 2); an earlier clone of 00efeea passed in 13 min 22 s with
release 1.5's ``make signoff`` running beside it (load average 4 to 10).
The lock check is not applicable
there, since a clone has no lock beside its root (design review Y2).

``make flow-cases`` (the flow's bad inputs: an unconstrained endpoint, a
constraint that matches nothing, an illegal macro, an unconnected supply and
a pin off its edge) passed all five at revision 2's constraints.

As a check of the new folders and the stage stamps, ``make final views
kit-tile-views LEVEL=conv_tile`` and ``make final LEVEL=conv_top``
(``THREADS=4``) built both levels to GDS in ``build/conv_tile_125`` and
``build/conv_top_125`` at commit acbaa3a, with the constraints at 8.00 ns
and the release 1.5 floorplan and RTL pipeline. The router's own reports of
the final stage, on the flow platform's cell views and its own extraction,
give the tile +0.50 ns of setup and +0.06 ns of hold slack and the top
+0.28 ns and +0.11 ns. These are not sign-off figures: the kit's cell views
were about 0.34 ns slower on the top of release 1.5, no sign-off run was
made, and the requantizer split and the SRAM clock lead of design review Y5
and Y8 are not in this layout.

10 What failed or went unchecked
================================

- Revision 2 is not laid out: no sign-off run, slack, power or IR drop at
  125 MHz. ``make signoff`` of revision 2 has not run; its spare-list steps
  will fail until the flow places spare cells.
- The twelve runs take 26 to 28 s on an idle machine, but under heavier
  load they reached 32.7 s at ``-j 4`` and once 43 s at ``-j 8`` (d730b0b),
  over the design description's 40 s; sign-off's bench check passed in
  every run.
- The mutant draw with seed 2 catches 25 of 30 and fails its 85% bar; its
  five survivors were judged invisible at the ports from the RTL and were
  not simulated (section 6). Sign-off's default draw passes (27 of 30).
- The new cases ran on the RTL only; gate simulation of them comes with
  sign-off of revision 2's layouts.
- The packet-error transfer from ``clk`` to ``axil_clk`` is not swept
  against the resets; ``window_both_trial`` asserts both resets in one
  ``axil_clk`` phase only; the completion sweep accepts either outcome in
  the four to six cycles around each reset's edge and checks only that the
  outcome changes once.
- The spare stages' and the scan chain tracer's bad inputs
  (``flow/spares/broken_*.tcl``) need a layout session on ECO stages and did
  not run from their new place. The layout-free ones ran on release 1.5's
  clean build (section 8).
- ``make release-1.5`` exits with an error, because release 1.5's ``make
  signoff`` fails its power step as it did at release.
- The case folders were not made one set (section 2).
- ``duplicates`` on the change lists pairs that came with the fold (the
  testbench and generator of release 1.5) and with the moved ECO scripts,
  which repeat blocks of the flow's scan and ECO scripts; they were moved
  unchanged.
