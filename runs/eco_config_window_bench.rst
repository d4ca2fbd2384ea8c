.. ----------------------------------------------------------------------------
.. eco_config_window_bench.rst  Testbench and model of ECO config_window
.. ----------------------------------------------------------------------------

==============================================================
Run eco_config_window_bench: testbench and model of the window
==============================================================

ECO config_window refuses a write to LAYER, BANKS, GATE_THR or OUT_SIZE
that commits while a command waits for the TLAST of a WEIGHTS or PARAMS
packet (interface, sections 2 and 5, specification, section 6.2). The
model and the testbench take the new rule as two more patches in
``eco/config_window/``, which make applies after the RTL patch to ECO
signed_out's copy (``make config-eco-source``). The cases were written from
the interface document, not from the RTL patch. The sign-off command's
twelve runs stay as they were, and the new cases run inside three of them.

1 Model
=======

The model used to take a waiting command at its CONTROL write and stopped
on a configuration write before the packet's TLAST (a host error). It now
keeps the checked command waiting and takes it at the packet's TLAST, so a
PLAN sees the whole packet. A write to one of the four registers while the
command waits is refused and sets STATUS.error, STATUS reads busy, a second
CONTROL write is refused, and IRQ_ENABLE and STATUS keep their rules. A core
reset drops the waiting command and ends the window, and a register-side
reset drops it as well. Writes now take WSTRB for the read-write registers,
and CONTROL and STATUS only with WSTRB[0] set. The model's unit tests
(``model/test_model.py``, 28 tests) pass, and the patched generator writes
every case of ``tests/cases/signed_out`` byte for byte as committed.

2 Cases
=======

The new cases run in the three runs listed below. The ``+window=PART``
plusarg runs one part alone, which only the bad-input target uses.

====================  ======  ===============================================================  ===========
Run                   Part    Cases                                                            clk cycles
====================  ======  ===============================================================  ===========
edges, gaps=1         case    ``tests/cases/config_window/window``: a gated PLAN waiting in a  15,068
                              PARAMS packet and a RUN waiting in a packed WEIGHTS packet,
                              with 19 refused writes that cover every lane of every register
                              and WSTRB 0, read-backs, STATUS, irq, an IRQ_ENABLE write, a
                              refused CONTROL write and a cleared error in the window. The
                              PLAN's mask and the RUN's 512 beats are checked bit-exact, and
                              the RUN's window packet follows its TLAST at once.
signed_edges, gaps=1  edge    a second write behind a held B response and a second read        8,276
                              behind a held R response, a write of each register right
                              behind the accepted CONTROL write (4 trials), then each
                              register at every commit edge from 3 before to 3 after the
                              core takes the command (28 trials), WSTRB rotated over 0xF, 1,
                              2, 4, 8, 5 and 0xA
resets, seed=1        reset   rst_n alone with the write of each register at the edges from    4,042
                              one before to two after the synchronized reset asserts (16
                              trials), axil_rst_n alone in the window with a write offered
                              in the first cycle after it (2 trials)
resets, seed=1        parity  a core reset after one and after two accepted commands, with a   1,602
                              LAYER write at the first and second clk edge after the
                              synchronized reset asserts (4 trials), which must be taken
====================  ======  ===============================================================  ===========

In every trial the register's fields are complemented in the lanes that
WSTRB selects, and all four registers are read back. A write in the window
must leave every byte, set STATUS.error and leave the PLAN's schedule at the
configuration checked at its CONTROL write (cout 2). A write after the
window must change its lanes. The trials place each write by a measured
latency and check afterwards that it committed at the planned edge, so an
edge that is not reached stops the run. Each trial first writes the four
registers two lanes at a time, AW first and then W first, with the
complement in the lanes that a write leaves.

Three checks of the AXI4-Lite slave came with the cases and apply to every
run. The master now changes AW, W and AR payloads once they have been
taken, and the bench fails on an AW, W or AR taken while a write waits for
its B response or a read for its R response (interface, section 2: each
channel carries one transaction at a time).

The interface document gives neither the edge at which a write commits nor
the edge at which the core takes a waiting command. The bench takes the
commit at the ``axil_clk`` edge after the one that takes the later of AW
and W. With it, the window of a core reset ends where section 2 of the
interface document puts it (a write at the edge at which the synchronized
reset asserts is refused, one at the next edge is taken). With a commit at
the handshake's own edge the patched RTL would take that write. The bench
takes the command three ``clk`` edges after the edge that takes TLAST,
which is the boundary that the patched RTL shows in the edge trials. Both
figures belong in the interface document.

3 Release 1.4's RTL
===================

``make config-eco-bench-broken`` (``eco/config_window/bench.mk``) copies
ECO signed_out's patched sources to ``build/conv_top_config/broken_bench``,
applies every patch of the folder except ``rtl.patch``, and runs the three
parts that release 1.4 must fail, each alone, with the simulator of
``tools/``. It passes only when each fails on its own line::

   config-eco-bench: +test=edges +window=case failed, as it must
       BENCH FAIL: test=edges cycle 7572 time 64134.8 ns: operation 558: read of 010 gave 022f406f, expected 02104010
   config-eco-bench: +test=signed_edges +window=edge failed, as it must
       BENCH FAIL: test=signed_edges cycle 180 time 1524.6 ns: write to 010 right behind the CONTROL write: register 010 reads 0104027b, expected 01040204 after 063b7d7b with WSTRB 1 was refused
   config-eco-bench: +test=resets +window=reset failed, as it must
       BENCH FAIL: test=resets cycle 192 time 1626.2 ns: write to 010 at clk edge -1 from the core's reset: register 010 reads 063b7d7b, expected 01040204 after 063b7d7b with WSTRB f was refused

The parity part passes on release 1.4's RTL, which refuses no write, so
the target does not list it. The target's script was seen to fail when it
was given the patched RTL, on which the case part passes::

   config-eco-bench: ERROR +test=edges +window=case passed on build/conv_top_config/source

4 Sign-off checks
=================

The sign-off command ran on the patched RTL after ``make config-eco-synth
THREADS=4``::

   signoff run signoff/conv_top_config_kit.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci_config

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 582 s

Its figures are listed below beside a bench check of the patches' start,
ECO signed_out's testbench on the patched RTL (``--only bench``).

==========================  ============  ============
Figure                      Before        Window cases
==========================  ============  ============
bench runs                  12            12
clk cycles of all runs      1,003,968     1,032,944
rtl_simulation_s            26.7          32.3
line coverage               --            99.7%
branch coverage             --            99.4%
mutants caught              --            27 of 30
control mutants caught      --            18 of 20
==========================  ============  ============

The machine carried other jobs (load average 5 to 7 on 15 cores), so the
command's seconds measure the load more than the bench: bench checks of
the new cases gave from 31.1 s to 44.1 s in this run. Run one at a time,
alternating, the twelve runs of the old and new testbench took 27.2 s
against 28.4 s and 28.8 s against 29.2 s (the simulator's wall time), so the
new parts cost about 1 s. Added to the 33 to 36 s of earlier records, the
twelve runs stay under the command's 40 s.

The command's draw holds no mutant of the new logic. Its five survivors are
release 1.4's: ``below`` never reset in a lane, two terms of a tile clock
gate's ``pins_active``, a window macro's read enable and the reload
condition of ``weights_loaded``.

Three scratch draws (seeds 1 to 3) on a configuration that keeps every
module but ``axil_regs`` and ``conv_top`` free of mutants put 16 mutants on
the lines of the RTL patch with the final testbench. Fourteen were caught. The two survivors hold the
clock gate of the configuration registers open (``config_enable`` stuck at
1, and its reset term stuck at 1), which costs power only, since every
register keeps its value through its own write enable, and no port can
show it. Seven survivors of release 1.4's logic in ``axil_regs`` came up in
the draws. Each was put by hand into a copy of the patched RTL and run
against the final testbench, as listed below.

=======================================================  ==================================
Survivor                                                 Final testbench
=======================================================  ==================================
``write_addr`` taken in every capture cycle              caught (workload)
``s_axil_awready`` high while B waits                    caught (signed_edges)
``s_axil_wready`` high while B waits                     caught (signed_edges)
``s_axil_arready`` high while R waits                    caught (signed_edges)
``write_strb[0]`` set in a capture cycle without W       caught (resets)
``flag_reset`` cleared by a STATUS write without bit 3   caught (resets)
``cmd_run`` left out of ``cmd_starting``                 survives
=======================================================  ==================================

The last one lets a packet header start in the cycle in which the core
starts a RUN. The window case sends the RUN's window packet right after
TLAST and still passes with it. Two more survivors of release 1.4's logic
were left: ``cfg_cout`` never reset, and ``core_busy`` stuck at 1 in the
done toggle, which no case reaches with a completion in an AXI4-Lite reset.
The tile clock gates' terms in ``conv_top`` (drain counts, ``pins_active``,
``scan_en`` at a gate's test pin) survive as before, since they change
power only. The scratch configuration and draws are not committed.

5 What failed or went unchecked
===============================

- The first edge trials failed on the patched RTL at a write one ``clk``
  edge after TLAST, because the bench took the commit at the handshake and
  the command's taking at TLAST. The interface document gives neither edge
  (section 2), so the bench's two figures rest on the core reset's rule and
  on the patched RTL, and the document should state them.
- The bench reads "each channel carries one transaction at a time" as one
  write and one read in flight, and fails on a second AW or W before B.
- The case part has no reset in its window. The resets are in the timed
  trials only, which check the schedule of a PLAN without gate (ACTIVE,
  MASK_LO) and not the results of a RUN. Both resets together in the
  window were not tested.
- A completion that falls while the AXI4-Lite side is in reset must not be
  reported (specification, section 6.2). No case places a completion there.
- ``cmd_run`` left out of ``cmd_starting`` survives the final testbench.
- The command's seconds reached 44.1 s in one check under load (32.3 s in
  the last). Added to the 33 to 36 s of earlier records, the new parts
  leave about 3 to 6 s of the 40 s.
- Sign-off's gatesim check was not run. The twelve runs passed in the
  project's four-state simulator (``tools/simulate_gates.sh``) on the
  patched top's synthesized netlist with the tile's routed netlist, from an
  unknown start, with no random starts. The model's unit tests are not in
  CI, and the monitor bench still runs on release 1.1's RTL.
