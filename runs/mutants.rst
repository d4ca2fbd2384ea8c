.. ----------------------------------------------------------------------------
.. mutants.rst  Mutant runs of the top-level testbench
.. ----------------------------------------------------------------------------

=====================================
Run mutants: the testbench's mutants
=====================================

1 Runs
======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs every testbench run on each. It was run on the top,
where the testbench stands::

   signoff run signoff/conv_top.toml --only mutants -j 4 --out build/mutants/run

The first run could not judge anything. The check writes the RTL back out
before it simulates it, and the byte compaction in ``weight_feeder`` and the
schedule prefixes in ``chan_sched`` came out as part-selects with a negative
start, which the simulator read as a shift, so every run failed with no
mutant on. Both modules were rewritten to write at constant indices (commit
ed2ce63), with the same function.

The table below gives the later runs.

==================  =======  =====================  ====================  ========================================
Run                 RTL      All modules (bar 85%)  Control (bar 70%)     Change before the run
==================  =======  =====================  ====================  ========================================
second              1c2f085  25 of 30 (83.3%)       passed                constant-index writes
third               6589d79  27 of 30 (90.0%)       19 of 20 (95.0%)      new cases and testbench checks
release_signoff     547acd6  27 of 30 (90.0%)       18 of 20 (90.0%)      reset synchronizer checks (section 4)
release_signoff,    547acd6  27 of 30 (90.0%)       16 of 20 (80.0%)      as above; the tile's own configuration
tile                                                                      draws from the tile's modules only
==================  =======  =====================  ====================  ========================================

Run release_signoff is the whole sign-off run of each level within the
sign-off target on a clean clone of commit 547acd6 (``runs/release_signoff.rst``).
Its survivors are listed in section 5.

2 Survivors and their tests
===========================

Each survivor of the second run got a test where one could show it. A check
was first seen to fail on each targeted mutant, applied by hand to a scratch
copy of the RTL.

========================================================  ==============================================================
Survivor                                                  Test added
========================================================  ==============================================================
gate threshold load ends early (``chan_sched``)           edges: a one-input gated PLAN right after a PLAN that left
                                                          every lane threshold at the maximum
pooled-sum write ignores ``test_mode``                    gatechain: a RUN in test mode, then the last gated PLAN
                                                          replayed; the schedule must not change
last-pixel flag one pixel early (``sequencer``)           short: a 1x1 layer with one-channel groups, three passes
PARAMS accepted while a command runs (``stream_in``)      short: a parameter set sent right after a PLAN command
packet type taken from a payload beat (``stream_in``)     short: unknown packets whose payload looks like PARAMS headers
========================================================  ==============================================================

3 Survivors left
================

The survivors below change nothing that the ports can show, so no test was
written for them. They were also run by hand through all ten testbench runs,
including the resets in mid-traffic, and every run passed.

========================================================  ==============================================================
Survivor                                                  Why no port shows it
========================================================  ==============================================================
lane's compare flop not reset (``lane``)                  the scheduler reads it only after a compare rewrites it
window macro 1 read enable stuck high (``sram_512x32``)   write-through only; a write always forces a re-read
reload settle wait removed (``sequencer``)                the pass starts up to 8 cycles sooner, after the last write
pooled-sum flag not reset (``sequencer``, earlier draw)   cleared when a PLAN is accepted, before anything reads it
========================================================  ==============================================================

4 Reset synchronizer tests
==========================

The third run's reset synchronizer survivor (``reset_sync``: the core's
reset pins follow the raw ``rst_n``) got tests afterwards (commits 9a1a67a
and 547acd6), all in the resets run and all resting on section 6.2 of the
specification: each reset passes two flops of its own domain on assertion
and on release, and reaches the reset pins one cycle later. The new checks:

- a result beat held under back-pressure stays on ``m_axis`` for the first
  two clk edges after ``rst_n`` falls and is gone after the third;
- inside a WEIGHTS packet with nothing on offer, ``s_axis_tready`` stays high
  for two clk edges after ``rst_n`` falls and is low after the third;
- a waiting AXI4-Lite read answer outlasts ``axil_rst_n``'s synchronizer, and
  ``irq`` falls only once the flags have cleared;
- after either reset rises, nothing is taken on the stream or on the
  AXI4-Lite port before the fourth edge of that domain's clock.

Each variant below was applied by hand to ``rtl/reset_sync.v`` in a scratch
copy of the repository and run through the bench check of the sign-off
command, which passed 13 of the 14 items each time and failed the resets
run with the message given. The unchanged RTL passed all 14.

===========================================================  =============================================================
Variant                                                      First failure in the resets run
===========================================================  =============================================================
reset pins follow the raw reset, both instances              ``m_axis_tvalid dropped at clk edge 1 after rst_n fell,
                                                             before the reset passed its synchronizer``
synchronized reset follows the raw reset, both instances     ``stream probe taken at clk edge 2 after rst_n rose, before
                                                             the reset pins released at edge 3``
core synchronized reset asserted at once, released by flops  ``s_axis_tready dropped at clk edge 1 after rst_n fell,
                                                             before the reset passed its synchronizer``
AXI4-Lite synchronized reset follows the raw reset           ``AXI4-Lite probe taken at axil_clk edge 2 after axil_rst_n
                                                             rose, before the reset pins released at edge 3``
AXI4-Lite synchronized reset asserted at once                ``irq dropped at clk edge 2 after axil_rst_n fell, before the
                                                             reset passed its synchronizer``
AXI4-Lite reset pins follow the raw reset                    ``s_axil_rvalid dropped at clk edge 1 after axil_rst_n fell,
                                                             before the reset passed its synchronizer``
===========================================================  =============================================================

Before these tests the first variant passed the whole testbench. The
``s_axis_tready`` check assumes that ready stays high inside a packet that
nothing holds, as the table of meeting requests in the interface document
implies but does not state. The edge at which STATUS.reset sets, and whether
a CONTROL write near a reset is accepted, are not pinned by the
specification and are not checked at exact edges. ``rst_n`` is always
dropped halfway between two clock edges.

5 Survivors of run release_signoff
==================================

The draws of run release_signoff left the survivors below. All but one
are of kinds already listed in section 3, which change nothing that the
top's ports show: a register whose reset value is never read before it is
written, an enable that only spends power, a read enable of a
write-through memory, and the reload settle wait. No test was written for
them.

The ``c5`` survivor was worked through and probed in scratch runs of all ten
testbench runs with and without the mutant, applied to every lane. With
``c5`` held high a lane also accumulates at the clocked edges before its
first product: after reset the product register holds ``16'h8000`` once,
and a lane that restarts after stopped pixels reloads its accumulator from
the shadow register. In the probes 10,718 such writes changed the
accumulator, and the swapped sums differed in nine of the ten runs, but
every partial-sum memory write (data under its mask), every compare result
and every output beat was the same. The wrong sums leave the tile only in
swaps that the top discards: the first one after a RUN starts, and those
of pixels in which the lane was stopped, whose writes the continue mask
blocks. This rests on three properties of the top, not of the tile: a
lane's ``en_lane`` is the same for every tap of a pixel, first taps are at
least 24 cycles apart, and the partial-sum path masks or skips those writes.
The testbench checks only the top's ports, so it cannot see the tile's
``psum_out`` values; a checker of the tile's shadow chain with a model of
stopped lanes would catch the mutant, and there is none. This stays a
listed weakness of the testbench.

===========================================================================  ==========================================================
Survivor                                                                     Why no port shows it
===========================================================================  ==========================================================
``pixel_compare``, ``compare_4`` never reset (``conv_tile.v`` 119)           written by the first tap of every pixel before it is read
``c3``, ``c4``, ``ce_b`` never reset (``lane.v`` 92, 113, 170)               stage flags, written by the first tap before any is read
``c5`` stuck at 1 (``lane.v`` 189)                                           while ``c5`` is low the product is zero or the base is the
                                                                             shadow; the wrong sums reach only swaps that the top masks or
                                                                             never writes (below)
``below`` never reset (``lane.v`` 246)                                       the scheduler reads it only after a compare rewrites it
``pins_active`` or its ``ctl_mode`` term stuck at 1 (``conv_top.v`` 557)     the tile's clock gate stays open: power only
window macro 1 read enable stuck at 1 (``sram_512x32.v`` 22)                 write-through only; a write always forces a re-read
``go_live && reload`` inverted for ``weights_wait`` (``sequencer.v`` 732)    the reload settle wait is never loaded, as in section 3
===========================================================================  ==========================================================

The gate enable survivors are the one place where a test could see the
mutant without a port: the power run would show a tile clocked while it
has no scheduled lane. The project's power script reports the partial
load's power per tile (``runs/checks.rst``, section 3.1) but sets no bound
per tile, so it does not catch them either.

