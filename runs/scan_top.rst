.. ----------------------------------------------------------------------------
.. scan_top.rst  Shift test of the top's eight scan chains
.. ----------------------------------------------------------------------------

==========================================
Run scan_top: shift through the top chains
==========================================

1 Run
=====

The routed top netlist was simulated in shift mode together with the routed
tile netlist, which stands for all four tile instances (``u_tile0`` to
``u_tile3``). Chain ``c`` runs from ``scan_in[c]`` into chain ``c mod 2`` of
tile ``c / 2``, out at that tile's ``scan_out``, then through a lockup latch
and the top's own flops to ``scan_out[c]``. Chains 0 and 5 also change from
``clk`` to ``axil_clk`` behind a second lockup latch.

Both clock ports ran at 40 ns with aligned rising edges, as the
specification's section 6.3 (Modes and scan) and section 1 (Clock unit) of
the integration notes require for shift. ``scan_en`` and ``test_mode`` were 1,
both resets were high from time 0 and every other input was idle. Every flop
and latch started at X. A pseudo-random bit was driven into each chain 10 ns after
every rising edge, and ``scan_out`` was sampled at the same point. The run
lasted 3,154 edges, which is 1,577 to fill the longest chain and 1,577 more to
flush that load out. The SRAMs ran on the kit's functional models and are on
no chain. Every flop output was delayed by 0.1 ns, as in the tile's shift
test, so that a flop on a later clock buffer cannot take its neighbour's new
value in the same time step.

The run was the top scan step of run freeze_signoff, on a clean clone of
commit 263eecb. The two runs used the rules of the make targets
``scan-shift-top`` and ``scan-broken-top`` with four threads, and together
took about 10 s. The inputs are listed below with their content stamps (MD5).

===================================  ========  ================
Input                                MD5       Written (UTC)
===================================  ========  ================
``build/conv_top/6_final.v``         9b75221b  2026-12-23 06:25
``build/conv_top/5_1_scan.chains``   a943653f  2026-12-23 06:23
``build/conv_tile/6_final.v``        fef0217c  2026-12-23 06:23
``build/conv_tile/5_1_scan.chains``  f8e692c8  2026-12-23 06:23
===================================  ========  ================

2 Chain lengths
===============

The expected length of every chain was counted in the netlists, not taken
from the chain files. From each scan input the trace follows buffers and
inverters to the one scan data pin that the net reaches: the scan input of a
flop, the data input of a latch or a tile's ``scan_in``. It enters the tile
netlist there and comes back at the tile's ``scan_out``. The cell kinds and
each latch's open level are read from the kit's typical Liberty, and every
clock pin is followed back to its port. The traced sequence must equal the
top's and the tile's chain files entry for entry, and every flop of both
netlists must be on a chain.

Each rising-edge flop adds one shift cycle. Every lockup latch is
``sg13g2_dllrq_1``, which is open while ``GATE_N`` is low, and its
``GATE_N`` is on ``clk`` without inversion. It holds the bit of the ``clk``
flop before it through the high phase and passes it at the falling edge,
before the next rising edge, so it adds no cycle. The trace reports this for
each of the ten latches, for example::

   chain 5: scan_lockup_6 (sg13g2_dllrq_1) is open while clk is low, after a rising-edge flop on clk: it adds no shift cycle
   chain 5: scan_lockup_7 (sg13g2_dllrq_1) is open while clk is low, after a rising-edge flop on clk, before flops on axil_clk: it adds no shift cycle

A chain passes when the one lag at which the last 256 samples repeat the
input equals the expected length, every sample from that edge on is right,
and no sample before it is known. No chain inverts. The results follow.

=====  =======  ==========  =========  =======  ========  ========  =======  ======
Chain  Tile     Tile flops  Top flops  Latches  Expected  Observed  Checked  Result
=====  =======  ==========  =========  =======  ========  ========  =======  ======
0      u_tile0  1,100       477        2        1,577     1,577     1,578    pass
1      u_tile0  1,100       477        1        1,577     1,577     1,578    pass
2      u_tile1  1,100       477        1        1,577     1,577     1,578    pass
3      u_tile1  1,100       477        1        1,577     1,577     1,578    pass
4      u_tile2  1,100       477        1        1,577     1,577     1,578    pass
5      u_tile2  1,100       477        2        1,577     1,577     1,578    pass
6      u_tile3  1,100       477        1        1,577     1,577     1,578    pass
7      u_tile3  1,100       477        1        1,577     1,577     1,578    pass
=====  =======  ==========  =========  =======  ========  ========  =======  ======

The ``axil_clk`` flops of chains 0 and 5 follow their second latch. The
other chains hold ``clk`` flops only.

3 Broken chains
===============

For ``scan-broken-top`` the data input of ``scan_lockup_7``, the latch at
chain 5's change to ``axil_clk``, was tied to its own output in the
simulated copy. Chain 5 failed and the other seven passed, as the target
requires::

   scan: chain 5 broken at scan_lockup_7 failed alone, as it must

On the earlier layout of commit baafd5f the chain was also broken once
inside the tile, at flop 500 of tile chain 1
(``g_lane[14].u_lane.row_carry[11]``). The tile netlist is shared by the four
instances, so chains 1, 3, 5 and 7 failed and chains 0, 2, 4 and 6 passed.

The other bad inputs below were each seen to fail once on that layout,
whose chains were 1,575 cycles long.

=========================================================  ======================================================
Bad input                                                  Failure
=========================================================  ======================================================
expected length 1,574 or 1,576 given to the testbench      chain 0 FAIL, wrong length (observed 1,575)
simulator told to start every register at 0                every chain FAIL, 1,574 known bits before edge 1,575
top chain file with one flop left out                      element 300 differs between netlist and chain file
tile chain file with two neighbours swapped                element 700 differs between netlist and chain file
top chain file with an unreadable line                     cannot read line 3,819
missing top netlist                                        missing file
top netlist with ``scan_lockup_7`` tied to its own output  net after the last ``clk`` flop reaches no scan input
simulator that exits at once                               fewer than 8 chains reported
simulator that outlasts the time limit                     timed out
=========================================================  ======================================================

4 Not tested
============

The cell models ran without their specify blocks and without delays from the
layout, so the clocks were ideal. Hold in shift across the lockup latches and
between the ``clk`` and ``axil_clk`` trees is therefore not shown here and
rests on sign-off's timing of the shift mode. The resets stayed high, so a
reset during shift was not tried. No capture cycle (``scan_en`` = 0) and no
test pattern was run, so the chains' functional inputs and the reset
synchronizer bypass under capture are untested. The clock unit's divider is
outside the design, and both clock ports were driven directly.
