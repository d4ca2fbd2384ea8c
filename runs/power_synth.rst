.. ----------------------------------------------------------------------------
.. power_synth.rst  Workload power of the first synthesized netlists
.. ----------------------------------------------------------------------------

===========================================================
Run power_synth: workload power of the synthesized netlists
===========================================================

1 Run
=====

The standard-cell power of the idle, partial and full workloads was measured
on the first synthesized netlists of both levels, made from the RTL of commit
ed2ce63 (the content stamps of both netlists match that RTL)::

    scripts/power/run_power.sh build/conv_top/1_synth.v build/conv_tile/1_synth.v

The simulator ran the top's netlist with its four tile instances taken from
the tile's netlist, the kit's SRAM models (``FUNCTIONAL``) and zero-delay cell
models written from the typical Liberty. Each workload ran twice. The first
run is the whole bench case, which ended in ``BENCH PASS`` every time and gave
the cycles of marks 1 and 2. The second run recorded SAIF activity from a
quarter period before the rising edge of the mark 1 cycle to the same point
of the mark 2 cycle, and stopped there. OpenSTA then read the typical Liberty
of the cells and memories (``typ_1p20V_25C``), the top's functional SDC and the
activity, and reported the power.

The script calls the simulator through ``tools/simulate_activity.sh``, which
takes a file list, a top module, a SAIF file and the start of the window. That
command is not in the repository yet, and this run used the same command from
the build folder.

The windows below were taken from the bench's marks. In every window the
clock toggled exactly twice per cycle, and no clock time was unknown.

========  ==================  ========  ========  =======
Workload  Bench run           Mark 1    Mark 2    Cycles
========  ==================  ========  ========  =======
full      ``test=workload``   2,854     81,426    78,572
partial   ``test=partial``    27,876    106,450   78,574
idle      ``test=idle``       1,056     21,056    20,000
========  ==================  ========  ========  =======

Every standard-cell pin took its activity from the simulation (210,175 pins).
The 5,184 pins without it all belong to the sixteen memories, whose models are
not part of the recorded activity. The power tool propagated their input
activity from the driving cells.

2 Results
=========

The script printed the following table. Memory power rests on propagated pin
activity and is an estimate. Standard-cell power is the total less the
memories.

::

    Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
    full         78572     71.557   100.0%       71.891   143.448
    partial      78574     33.312    46.6%       44.406    77.717
    idle         20000      5.094     7.1%        0.702     5.796

    Check                          Share   Limit  Result
    idle target                     7.1%   15.0%  pass
    partial target                 46.6%   45.0%  FAIL
    idle budget                     7.1%    9.0%  within
    lane-independent budget        12.3%    9.7%  over

    POWER FAIL 1 target(s) missed

The lane-independent share is derived from two equations. With L the lanes'
power and F the rest at full load, the full load is L + F and the partial load
is 0.39 L + F (exactly 50/128), so F is (partial share - 0.390625) /
0.609375 of the full load.

The power groups of the standard cells are given below in mW.

=============  =======  =======  =====
Group          full     partial  idle
=============  =======  =======  =====
sequential     55.400   26.281   4.708
combinational  12.395    5.189   0.006
clock gates     3.764    1.841   0.381
=============  =======  =======  =====

3 Cause of the miss
===================

The partial load is 1.11 mW above 45% of the full load (32.20 mW). The split
by unit below was summed from each cell's power in mW.

=========================================  =======  =======  =====  ===============
Unit                                       full     partial  idle   partial / full
=========================================  =======  =======  =====  ===============
tiles                                      60.244   25.278   1.780  42.0%
weight feeder (capture, enables)            5.184    2.373   0.148  45.8%
sequencer                                   1.531    1.490   0.344  97.3%
requantizer                                 1.653    1.463   1.018  88.5%
activation feeder                           0.821    0.764   0.383  93.1%
partial-sum path                            0.811    0.713   0.538  87.9%
channel scheduler                           0.548    0.551   0.517  100.5%
stream ports, registers, resets, glue       0.766    0.680   0.366  88.8%
=========================================  =======  =======  =====  ===============

The lanes' data path follows the schedule as planned. The accumulators,
product, partial-product and weight registers run at 38.7% to 39.5% of their
full-load power. The misses lie elsewhere:

- Each lane's three enable flops (``ce_a``, ``ce_b`` and the enable flop of its
  clock gate) are clocked every cycle. These 192 flops take 1.215 mW in idle,
  1.311 mW in the partial load and 1.443 mW at full load, which is 1.7% of the
  full load in every workload and more than the 1.11 mW of the miss.
- The top's own units, apart from the weight feeder, take 5.66 mW in the
  partial load (7.9% of the full load) against 6.13 mW at full load. The
  sequencer's counters do not scale with the lanes, and the requantizer's
  token pipeline (0.53 mW) and most of the channel scheduler are clocked in
  idle as well.
- The shadow registers take 0.61 mW in the partial load against 0.81 mW at
  full load, because the swaps and shifts of every pixel are independent of
  the schedule.

The derived lane-independent part is 8.8 mW at full load, where the budget of
9.7% allows 6.9 mW. Idle alone (5.09 mW) is within its 9% budget and
consists almost entirely of clock power in flops that are not behind a gate.
No fix was made in this run.

4 Plan against measurement
==========================

The plan's figures are compared with this run below.

==================================  ======  ====================================
Figure                              Plan    Measured
==================================  ======  ====================================
lane activity in the partial load   39%     39.2% (accumulators), 42.0% (tiles)
lane-independent part               9.7%    12.3%
idle                                9%      7.1%
partial load                        45%     46.6%
==================================  ======  ====================================

5 Failing inputs
================

The script stops with an error on a bad input. A missing netlist, the tile's
netlist given as the top, a report with a power group removed and an activity
file cut after its header gave::

    POWER ERROR missing build/conv_top/1_synth_missing.v
    POWER ERROR build/conv_tile/1_synth.v has no module conv_top
    POWER ERROR build/power/bad_report/partial.power.rpt: power groups Clock not found
    POWER ERROR build/power/bad_report/idle.saif: clk toggled None times in a window of 20000 cycles

A power run with the activity read under a wrong scope annotated no pin and
gave ``no pin took its activity from the simulation``. Every case exited 1.

6 Not checked
=============

- The netlists have no clock tree and no parasitics, so clock buffers and
  wire capacitance are missing. Clock buffers run in every workload and will
  raise the lane-independent share on the routed top.
- Only the typical corner was analysed, and the zero-delay simulation counts
  no glitches.
- The tile's own functional SDC was not read. The tiles were analysed inside
  the top's hierarchy, where the top's clocks and case analysis reach them.
- The second run of each workload stops at mark 2, so the bench's checks after
  the window were only made in the first run.
- The requirement is measured on the routed top. This run is the check on
  the first synthesized netlists.
