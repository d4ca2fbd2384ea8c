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
Sign-off's testbench checks only the top's ports, so it cannot see the
tile's ``psum_out`` values. The model of the tile's shadow chain in the
monitor bench (section 6) catches the mutant, but sign-off's mutant check
does not run that bench.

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

The project's power script reports the partial load's power per tile
(``runs/checks.rst``, section 3.1) but sets no bound per tile, so it does
not catch the gate enable survivors either. The monitor bench does.


6 Monitor bench
===============

Four survivors of section 5 change nothing at the top's ports:
``pins_active``, its ``ctl_mode`` term, the window read enable and the
lane's ``c5`` flag. They are killed by the project's monitor bench
(``make monitors``), not by sign-off's bench. Sign-off's bench
(``tb/conv_tb.sv``, named in ``designs/conv_top.json``) may not reach
inside the design, so it sees only the ports, and sign-off's mutant check
runs that bench alone. Sign-off's own mutant figures (sections 1 and 5)
therefore keep these four as survivors, and they will stay survivors in
every later draw that holds them.

The monitors were first bound into sign-off's bench (commits 5f6eb9f and
03b42da). Its design check then failed::

   bench/inside: 8 places where the bench reaches inside the design: tb/conv_tb.sv:1917 bind sg13g2_slgcp_1, ...

The monitors now stand in ``tb/monitors.sv``, which no design description
lists. ``scripts/bench/run_monitors.sh`` compiles it beside the testbench
and runs the ten runs of ``designs/conv_top.json`` with their plusargs on
the RTL. A run passes only when the testbench prints ``BENCH PASS`` and the
monitors print ``MONITORS PASS`` with no ``MONITOR ERROR``. A monitor that
fails prints its first five messages and counts the rest, so one run shows
every monitor that a fault reaches. ``make ci`` runs ``make monitors`` and
``make monitors-broken`` (section 6.2). The only change to the testbench is an
event at each mark of the case file, which reaches nothing inside the
design, and sign-off's design and bench checks pass on it.

6.1 Checks
----------

The monitors are bound into ``conv_tile``, the five macro kinds,
``weight_feeder``, ``conv_top`` and the testbench. Each check is listed below
with its rule.

===============  ==================================================================  =============================
Check            Rule                                                                Source
===============  ==================================================================  =============================
tile-clock       The tile's clock pin rises at an edge exactly when one of its       specification, section 8.2
                 control pins was active in that cycle or in the 12 before, counted
                 from the last reset.
quiet-tile       From the edge that starts a RUN to the edge that completes it, no   specification, sections 3.2
                 lane at or above the scheduled count (the value ACTIVE reads) has   and 8.2
                 its en_lane bit set, and a tile that holds no scheduled lane has
                 no active control pin.
idle-clocks      No tile clock rises between marks 1 and 2 of the idle case, where   specification, sections 3 and
                 the engine waits with no command and no packet.                     8.2
partial-clocks   Tile 3's clock never rises during the layer 2 RUN of the partial    specification, section 8.2
                 case (marks 1 and 2), which schedules 40 channels. Tile 2's clock
                 rises there, the quiet-tile check judged tile 3 there, and sums of
                 stopped lanes reached the shadow-chain check.
memory-port      An enabled macro port reads or writes, never both and never in      specification, sections 4.6
                 test mode. A weight macro reads only for a tap that one of its      and 5
                 eight lanes takes.
shadow-chain,    A model of each tile from its pins holds every lane's accumulator,  interface document, section 6,
compare          shadow register and threshold, starting from the tile's reset       and specification, section 6.4
                 values. psum_out and cmp_below are compared with it in every
                 cycle, stopped lanes and the first swap after a reset included.
first-swap       Every tile whose swapped sums reached psum_out also showed there    specification, section 6.4
                 an accumulator's reset value from a first swap after a reset.
enable-register  In every cycle each weight macro's eight read enable registers      specification, section 4.6
                 hold that macro's en_lane bits of the cycle before, and zero from
                 a reset until the first edge after it.
enable-clock     The gate in front of a macro's read enable registers rises only     specification, section 4.6
                 at an edge where one of the macro's en_lane bits differs from the
                 cycle before.
binding          Every monitor is bound: 4 tiles, 17 macro ports (8 weight macros),  --
                 one schedule monitor and one read enable monitor.
===============  ==================================================================  =============================

The tile has no ``act_valid`` pin any more (specification, section 8.2), so
the model takes a tap only in the lanes whose en_lane bit is set for it. A
drain marker is a first flag whose tap has no enabled lane (design review,
R9), so it swaps the accumulators into the shadow registers and adds
nothing. The partial-clocks check used to need ``+strict_gating=1`` and is
now unconditional. The quiet-tile check takes the RUN's start, its
completion and the scheduled count from three nets between the top's units
(``run_start``, ``cmd_done`` and ``sched_n_active``).

At a reset the tile model takes the reset values of the specification
(section 6.4): accumulators, shadow registers and compare flags zero, and
thresholds unknown until loaded. ``psum_out`` and ``cmp_below`` are
therefore judged from the first cycle after a reset, and the first swap
after it must move zero into every shadow register, as must every later
swap of a lane that has taken no tap since the reset. Before that section
was written the model held every register unknown until written, and the
first swap after a reset was not judged. A sum of that kind is counted apart
from the swapped sums, so it does not count towards the stopped lanes that
the partial-clocks check asks for. The first-swap check guards against the
new comparison never running. It was seen to fail once, in a scratch copy
of the monitors whose model never marked a reset value, on the short run::

   MONITOR ERROR: cycle 33376 first-swap: tile 0: 7174 swapped sums reached psum_out, but no accumulator reset value did

The two read enable checks follow the per-macro gates of the specification's
section 4.6. They are bound into ``weight_feeder`` and read its registers
(``en_d1``) and the outputs of its eight gates (``enable_clk``) by name. The
expected register bits are built from ``en_lane`` alone, never from the
registers under test. A gate that opens in every cycle leaves the registers
right and costs power only, so the enable-clock check judges the gate's
output on its own. A gate that stays shut on a change leaves its registers
stale, which the enable-register check finds. The enable-clock check
therefore does not also ask the gate to open at every change.

In every run but idle each of the eight macros must have seen a change of
its ``en_lane`` bits and a rise of its gate, or both checks fail, so that a
check that judged nothing cannot pass. The idle case has no RUN and
``en_lane`` stays zero, so there the checks judge only that the registers
stay zero and the gates stay shut. The table below gives what the checks
judged in each run of run monitors_enable. Every gate rose exactly as often
as its macro's bits changed.

==============  ==============  ==============================================
Run             Cycles judged   Changes of en_lane, macros 0 to 7
==============  ==============  ==============================================
workload        81,476          2 in each
partial         106,500         614 620 621 620 254 2 2 2
idle            21,126          none
short           33,348          766 in each
groups          111,628         839 834 839 834 838 839 838 833
reload          91,248          391 391 382 385 367 388 379 355
edges           68,800          163 160 167 172 169 41 42 42
gatechain       40,830          138 138 138 136 6 6 6 6
backpressure    52,952          766 in each
resets          314,280         5632 in each
==============  ==============  ==============================================

The guard was seen to fail in two scratch copies of the monitors, one
without the idle exemption on the idle run and one that never judged a
cycle on the short run. Both failed on every macro, and their first
messages were these::

   MONITOR ERROR: cycle 21154 enable-register: macro 0: no change of its en_lane bits was judged
   MONITOR ERROR: cycle 21154 enable-clock: macro 0: its enable clock never rose while judged
   MONITOR ERROR: cycle 33376 enable-register: no cycle of the read enable registers was judged

6.2 Mutants
-----------

Each mutant below is a patch in ``tests/cases`` that ``run_monitors.sh -p``
applies to a copy of ``rtl/`` in the build folder. Run monitors_reset
(commit 48a6319) took each through all ten runs. Items 6 to 8 are new and
change one reset value of the lane against the specification's section
6.4. The unchanged RTL passed all ten runs. Items 1 to 5 failed the same
checks as in the earlier run on commit fc25572, and item 4 failed more runs.
Items 9 and 10 break the gates of the read enable registers, and run
monitors_enable took each through all ten runs. That run was made on commit
5aaf24c with the per-macro gates of the specification's section 4.6 in
``rtl/weight_feeder.v`` as uncommitted edits, and on that RTL the unchanged
design passed all ten runs.

====  ==========================================================  ===========================  ==========================
Item  Mutant (patch ``tests/cases/monitors_NAME.patch``)          Checks failed                Runs failed
====  ==========================================================  ===========================  ==========================
1     ``pins_active`` stuck at 1 (``pins_active``)                tile-clock, idle-clocks,     10 of 10
                                                                  partial-clocks
2     ``ctl_mode`` term of ``pins_active`` stuck at 1             tile-clock, idle-clocks,     10 of 10
      (``mode_term``)                                             partial-clocks
3     window read enable stuck at 1, both macros                  memory-port                  9 of 10, not idle
      (``window_read``)
4     accumulator enable ``c5`` held at 1 (``lane_c5``)           shadow-chain                 9 of 10, not idle
                                                                                                (5 of 10 before)
5     tile flag mask removed (``flag_mask``)                      quiet-tile, partial-clocks   3 of 10: partial, edges,
                                                                                                gatechain
6     accumulator reset to 1 (``acc_reset``)                      shadow-chain                 9 of 10, not idle
7     shadow register reset to 1 (``shadow_reset``)               shadow-chain                 10 of 10
8     compare flag reset to 1 (``below_reset``)                   compare                      10 of 10
9     all eight read enable gates tied open (``enable_high``)     enable-clock                 10 of 10, and the
                                                                                               testbench passes all ten
10    macro 5's read enable gate tied shut (``enable_low``)       enable-register,             9 of 10, not idle
                                                                  enable-clock (never rose)
====  ==========================================================  ===========================  ==========================

The first messages were these::

   1, 2  cycle 28 tile-clock: tile 0 clock rose with no request since the last reset
   3     cycle 982 memory-port: u_act_feeder.g_macro[0].u_sram.u_macro reads in a write cycle
   4     cycle 1066 shadow-chain: tile 0 psum_out chain 0 reads ff8000, expected 000000,
         the reset value of lane 0's accumulator, which took no tap before its swap at
         cycle 1066
   5     cycle 1236 quiet-tile: tile 2 holds none of the 32 scheduled lanes, yet its pins
         show ctl_first ctl_mode=11
   5     cycle 106450 partial-clocks: tile 3 clock rose 40461 times during the layer 2
         RUN, which schedules none of its lanes
   6     cycle 1066 shadow-chain: tile 0 psum_out chain 0 reads 000001, expected 000000,
         the reset value of lane 0's accumulator, which took no tap before its swap at
         cycle 1066
   7     cycle 28 shadow-chain: tile 0 psum_out chain 0 reads 000001, expected 000000,
         the shadow register's reset value, from the reset that ended at cycle 19
   8     cycle 28 compare: tile 0 cmp_below[0] is 1, expected 0
   9     cycle 28 enable-clock: macro 0 enable clock rose with its en_lane bits
         unchanged at 00
   10    cycle 1061 enable-register: macro 5 read enable registers hold 00,
         expected ff, en_lane of the cycle before

The messages of items 3, 4, 6, 9 and 10 are from the short run, and those
of items 7 and 8 from the idle run. Before the reset values were stated the ``c5``
mutant failed only the partial, groups, reload, edges and gatechain runs,
which have lanes that stop and restart, and its first message in the partial
run was this::

   cycle 37658 shadow-chain: tile 1 psum_out chain 1 reads 00c62a, expected 000f71,
   the sum of lane 24 swapped at cycle 37658, a lane stopped in that pixel

It now also fails the workload, short, backpressure and resets runs. In
every run it fails first at the first swap after the power-on reset (cycle
1066 of the short run, 1240 of the partial run). With ``c5`` held at 1 a
lane accumulates at the clocked edges before its first product, and the
product register then holds ``16'h8000`` (section 5), so the lane's
accumulator is ``ff8000`` where the specification gives zero. Items 4 and 6
pass the idle run, which has no swap.

Item 5 is the RTL before the tile flag mask: tile 3's clock rose 40,461
times in the 78,574 cycles of the layer 2 RUN, the figure that an earlier
version of this record listed as a miss. The tile-clock check passes on it,
because the clock still follows the pins. With the mask in place tile 3's
clock does not rise in that RUN, and the quiet-tile check judges it in
78,527 of its cycles.

Item 9 is a power fault only. The registers load the same bits in every
cycle, the testbench passes all ten runs, and the enable-clock check alone
fails, from the first judged cycle on. Item 10 leaves macro 5's registers at
zero, so its byte gates never open and lanes 40 to 47 take zero weights. The
testbench fails too in those nine runs, and the guard of section 6.1 adds
one enable-clock message because macro 5's gate never rose. Item 10 passes
the idle run, where ``en_lane`` stays zero.

``make monitors-broken`` applies each patch again and runs the one run named
for it in the Makefile, which must fail on the checks named there. In run
monitors_enable it gave this::

   monitors: flag_mask failed the partial run on quiet-tile and partial-clocks, as it must
   monitors: pins_active failed the idle run on tile-clock and idle-clocks, as it must
   monitors: mode_term failed the idle run on tile-clock and idle-clocks, as it must
   monitors: window_read failed the short run on memory-port, as it must
   monitors: lane_c5 failed the partial run on shadow-chain, as it must
   monitors: acc_reset failed the short run on shadow-chain, as it must
   monitors: shadow_reset failed the idle run on shadow-chain, as it must
   monitors: below_reset failed the idle run on compare, as it must
   monitors: enable_high failed the short run on enable-clock, as it must
   monitors: enable_low failed the short run on enable-register, as it must

A later case, ``enable_rise``, opens the read enable gates on rising bits
only (``en_lane & ~en_d1`` in place of the XOR), so that a register never
clears after its lane stops. It is design review R10's copy, which passes
the testbench. In run monitors_rise (``make monitors-broken`` at the
release 1.1 candidate) it gave::

   monitors: enable_rise failed the partial run on enable-register, as it must

and every earlier case failed as listed above. It was run on the partial
run only.

Three reset survivors of section 5 were also applied by hand to a scratch
copy of the RTL in run monitors_reset and taken through all ten runs, and
two lane flags reset to 1 through the short run. None of these is in
``tests/cases``.

========================================================  ===========================================
Scratch variant                                           Result
========================================================  ===========================================
``below`` never reset (``lane``)                          10 of 10 failed on compare: ``cmp_below``
                                                          is unknown after reset, not zero
``c3``, ``c4``, ``ce_b`` never reset (``lane``)           all ten passed
``pixel_compare``, ``compare_4`` never reset              all ten passed
(``conv_tile``)
``c4`` reset to 1 (``lane``), short run only              failed on shadow-chain at cycle 1066,
                                                          ``ff8000`` in the first swap
``c3`` reset to 1 (``lane``), short run only              passed
========================================================  ===========================================

A flag that is never reset starts unknown in the simulator and is written
by the lane's first clocked edge, so it can be seen only when a core reset
lands while a tap is in the lane. None of the 29 core resets that follow
power-on in the resets run does: a scratch probe of lane 0 of every tile
found its stage flags clear at each of them, because that run resets the
core during result output or near the start of a RUN. A stage flag reset to 1 in ``c3`` is hidden because the
operand registers are zero after reset, so the stray tap adds a product of
zero. The ``c4`` variant shows the stray tap, because the product register
is loaded from the reset partial-product rows.

In run monitors_enable one more variant was applied by hand to a scratch
copy of the RTL and taken through all ten runs. It is not in
``tests/cases``. Macro 2's registers were clocked at every edge of the
ungated clock and loaded ``en_lane`` through one more register, so they ran
one cycle late. It failed 9 of 10 runs (not idle) on enable-register, and on
enable-clock too, because macro 2's gate still opens on the difference
between ``en_lane`` and the late registers. The testbench passed the
workload and reload runs, which the monitors alone failed.

6.3 Run time
------------

The table below gives the wall time of the ten runs, each compiled and run
by the simulator at four threads, and of sign-off's bench check on the same
files. The machine was shared, with the load given.

=================================================  ===========  ===========
Run                                                Load         Time
=================================================  ===========  ===========
ten runs with the monitors (``make monitors``)     2.7          49.1 s
the same ten runs without ``tb/monitors.sv``       2.7          45.8 s
ten runs with the monitors (``make monitors``)     4.5          52.9 s
``make monitors-broken`` (five single runs)        4.5          24.1 s
sign-off's bench check, conv_top                   4.5          49 s, 36.0 s
                                                                simulation
ten runs with the monitors, run monitors_reset     4.1          58.9 s
``make monitors-broken``, eight single runs,       5.0          31.7 s
run monitors_reset
ten runs with the monitors, run monitors_enable    8.9          65.1 s
``make monitors-broken``, ten single runs,         8.7          38.4 s
run monitors_enable
=================================================  ===========  ===========

The monitors add about 7% to the simulation time. Sign-off's bench check
does not compile them. The three reset-value cases add about 7 s to
``make monitors-broken``. The cost of the read enable monitor alone was not
measured, and the load of run monitors_enable was about twice that of the
earlier runs.

6.4 What failed or went unchecked
---------------------------------

The monitor bench runs on the RTL only. The tile and memory monitors bind
to module names that the netlists keep, but the quiet-tile check reads nets
of the top's RTL, and no netlist was run here. The monitors do not count in
sign-off's mutant figures, and only the eight patches above and the scratch
variants of section 6.2 were run through them. The ``c5`` mutant and the
accumulator reset mutant pass the idle run, which has no swap.

Thresholds have no reset value in the specification, so a compare of a lane
whose threshold was not loaded since the reset is not judged. No run resets
the core while a tap is in the lanes, so the first swap after such a reset
is not exercised, and the never-reset stage flags of section 5 still pass
the monitor bench. Closing that gap needs a core reset in mid-pixel in the
resets run, which is sign-off's bench and was not changed here. The
first-swap check was seen to fail only in a scratch copy of the monitors,
not in ``make monitors-broken``. The schedule that the quiet-tile check uses
is the design's own count, which the testbench compares with the model
wherever a case reads ACTIVE.

The read enable checks bind to ``en_d1`` and ``enable_clk``, names of the
RTL that a netlist need not keep, and no netlist was run. The enable-clock
check sees the gate's output, not the clock of the registers. Registers
moved to the ungated clock that still load the right bits would pass both
checks, and the monitor bench cannot see that fault. The guard names the
idle case, as the partial-clocks check names its case. In the workload run
each macro's bits change twice, and in the partial run those of macros 5 to
7 change twice, so in those runs the checks mostly judge gates that stay
shut.

The monitors of commit 5aaf24c need the per-macro gates in the RTL. On the
RTL before them, with one gate opened while any lane is enabled, the short
run fails on enable-clock from cycle 1062 (``macro 0 enable clock rose with
its en_lane bits unchanged at ff``), so ``make monitors`` fails until those
gates are committed.
