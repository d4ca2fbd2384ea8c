.. ----------------------------------------------------------------------------
.. window_queue.rst  Testbench case for windows queued behind a RUN
.. ----------------------------------------------------------------------------

============================================================
Run window_queue: a window queued behind a RUN's last window
============================================================

A host may queue the next layer's packets on ``s_axis`` behind the running
RUN's (specification, section 3, step 5; interface document, section 5).
Before commit dfa0549 the sequencer took a WINDOW header whenever a slot
was free during a RUN, also when every remaining pass already had its
window and while the RUN finished. No pass read that window, the next RUN's
acceptance cleared the slots, and the next RUN never finished (STATUS.busy
stayed set). The fix holds the header while the current pass has its
window and is the RUN's last, and during the finish. This run adds a
testbench case that fails on the old condition and passes on the fix. The
RTL was not changed.

1 Failing input
===============

The fault shows with the input below, which is also the first part of the
new case.

==========  ======================================================================
Step        Host action
==========  ======================================================================
layer       PARAMS to slot 0, LAYER cin 8, cout 32, group 8, 1x1, gate off, PLAN,
            packed WEIGHTS of 8 rows
RUN A       OUT_SIZE 16x8 (two tiles), CONTROL = 2, windows of tiles 0 and 1
            (narrow, 100 payload beats each)
queued      right behind them on the stream, with no gap: the window of the next
            RUN B (an 8x8 map, one tile)
RUN B       after A's last beat and STATUS.done: OUT_SIZE 8x8, CONTROL = 2
==========  ======================================================================

On the old RTL the queued header is taken 1,323 cycles after it is offered,
at the end of A's first pass, into the slot that pass frees. RUN B then
waits for a window that will not come. The fixed RTL holds the header
through A's last pass and finish (10,625 cycles) and takes it 11 cycles
after RUN B's CONTROL write starts, and B's 512 beats match the model.

2 Case
======

The case is ``tests/cases/signed_out/queue`` (written by
``model/gen_cases.py``, 5 tiles, 2,560 beats) and runs after the groups
case in the run ``+test=groups``, so the bench keeps its twelve runs. A new
case operation (code 0x0A) offers the stream beats that follow it in the
background, while the host goes on with its registers. The generator gives
a queued window to the model when the host writes its RUN, so the model
takes every packet in the order the engine accepts it and needed no
change. A queued WINDOW header taken before the host has started to write
another RUN fails the run at once, and every queued header prints how long
it was held.

The queued packets and their hold times on the RTL of main are listed
below. Every RUN's results are checked bit-exact, so a WEIGHTS or PARAMS
packet taken too early would also fail the run.

=========  ========================  =================================================  ======
Operation  Packet                    Held behind                                        Cycles
=========  ========================  =================================================  ======
412        RUN B's narrow window     A's passes and finish, then RUN B's write           10,625
521        layer 2's WEIGHTS         B's pass, loads during B's finish                   1,527
714        layer 2's PARAMS, slot 0  the rest of B, whose results read slot 0            4,213
779        layer 2's wide window     the PLAN of layer 2 (outside a RUN)                 308
1093       layer 3's WEIGHTS         layer 2's pass, loads during its finish             1,543
1262       layer 3's wide window     arrives during layer 2's finish, then the PLAN      4,593
=========  ========================  =================================================  ======

Layer 2 is 1x1 with cin 24 in one wide group and layer 3 1x1 with cin 21.
Every layer schedules channels 0 to 31, so the packing of a WEIGHTS packet
does not depend on whether it loads before or after the next PLAN. Window
412 arrives while a narrow RUN's passes run, window 1262 while a wide RUN
finishes.

3 Before and after
==================

The sign-off bench (``signoff run ... --only bench``) was run on the RTL of
main, on a scratch copy with the sequencer of dfa0549's parent, and on two
scratch copies with the old condition for one window width only. Only the
groups run failed on each broken copy, with the lines below.

=================================  ==========================================================================
RTL                                groups run
=================================  ==========================================================================
main (dfa0549)                     ``case queue complete, 2560 beats exact``, BENCH PASS, 16 of 16 items
sequencer before dfa0549           ``BENCH FAIL: test=groups cycle 113955 time 911640.0 ns: queued WINDOW
                                   header at operation 412 of queue taken after 1323 cycles, before the next
                                   RUN was written``
old condition, narrow windows      the same line as above
old condition, wide windows        ``BENCH FAIL: test=groups cycle 132074 time 1056592.0 ns: queued WINDOW
                                   header at operation 1262 of queue taken after 6 cycles, before the next
                                   RUN was written``
=================================  ==========================================================================

A scratch copy of the testbench that only printed the early header, run
on the old sequencer, showed that the hang itself ends within the
watchdog's 100,000 cycles and names the case::

   BENCH FAIL: test=groups cycle 223257 time 1786052.0 ns: no transfer for 100000 cycles, at operation 1080 of queue

``tests/cases/bench_window_queue.patch`` puts the old condition back, and
``make bench-broken`` requires the first line above. It passed with all
eight broken copies.

4 Bench time and sign-off figures
=================================

The groups run grew from 111,654 to 143,240 ``clk`` cycles. On a machine
shared with layout runs its run time went from 5.9 s to 6.9 s and the
twelve runs from 41.5 s to 44.5 s, against the 40 s that the sign-off
command aims at. No run was timed on an idle machine.

The last run on commit adadb55 was::

   signoff run signoff/conv_top_125.toml --only bench,coverage,mutants -j 4 --out build/fn

Its figures are listed below. The draw of mutants does not touch the
sequencer's window condition, so the figures equal those of run
revision_2_source.

==============================  ===================================================
Check                           Result
==============================  ===================================================
bench                           16 of 16 items, twelve runs in 41.5 s
coverage, lines                 99.75 % (1,589 of 1,593)
coverage, branches              99.36 % (625 of 629)
mutants, all modules            27 of 30 caught (90 %), one more proved equivalent
mutants, control logic          18 of 20 caught (90 %), three more proved equivalent
==============================  ===================================================

The survivors are those listed in run revision_2_source: the lane's
``below`` flag without reset, the tile clock's ``pins_active`` stuck at 1
(twice), a window macro's read enable stuck at 1, and the sequencer's
``weights_loaded`` clear on ``go_live && reload`` inverted.

5 Not run and open
==================

CI ran on a clean clone of commit 4913ef9 (the merged case, the routed SDC
check and the documents) with an empty HOME and passed in 21 min 26 s:
bench 16 of 16 with the twelve runs in 43 s, coverage 3 of 3, mutants 2 of
2 items in 939 s. Gate-level simulation of the case, the lock check and a
whole sign-off run were not run. Of the runs with the monitors bound, only the groups run
was run (it passed, with the queue case). The term of the fix that covers
a RUN before its first pass (one tile, one group) is reached only in the
four cycles after the RUN is accepted, where no second window header can
arrive, so no case can fail on it.

6 Other packets that meet a finishing RUN
=========================================

The other packet types were read in ``rtl/sequencer.v`` and
``rtl/stream_in.v`` for the same cause, a packet that a running command
takes although none of its passes uses it and that the next command then
drops. PARAMS headers are held until the command completes
(``params_allowed``). A resident WEIGHTS packet is held until the last pass
has read its last tap and then writes its rows, which the next command
reads from the memory; the case's operations 521 and 1093 load that way and
their layers' results are exact. A packet of unknown type is dropped by
definition.

A reload WEIGHTS packet that arrives when the RUN's last pass already has
its weights is held until that pass has read its last tap, and then writes
its rows as outside a RUN. The next reload RUN counts only packets accepted
after it, because the specification (section 3.3) has the host send each
reload packet after the RUN is accepted, so the rows are not lost but the
packet does not count for the next RUN's first pass. A host that queues a
reload layer's first WEIGHTS packet behind the previous RUN breaks that
rule, and its RUN waits for the packet to be sent again. This outcome is
the specified one (interface document, section 5), so the RTL was left as
it is and the case does not test it.
