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
==================  =======  =====================  ====================  ========================================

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
core reset pins follow the raw reset (``reset_sync``)     only the delay to the reset pins changes; ready and command
                                                          acceptance follow the synchronized reset
pooled-sum flag not reset (``sequencer``, earlier draw)   cleared when a PLAN is accepted, before anything reads it
========================================================  ==============================================================

The reset synchronizer survivor is a weakness of the testbench: no port shows
whether the asynchronous reset pins take the synchronized or the raw reset,
so a synchronizer bypass would pass the testbench. The crossings check of the
whole sign-off run judges that structure instead.
