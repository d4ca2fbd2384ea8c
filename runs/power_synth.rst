.. ----------------------------------------------------------------------------
.. power_synth.rst  Workload power of the synthesized netlists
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

7 Second run: clock gates on idle registers
============================================

7.1 Cause and fix
-----------------

The first run missed the partial-load target because registers that had no
work were clocked on every edge. The lanes' data path already followed the
schedule. The misses were the enable flops of every lane, the top's control
registers (requantizer token pipeline, scheduler plan registers, sequencer
counters, partial-sum traffic registers) and the flags behind the tile's
port registers. Their clock power was most of the 5.09 mW in idle, and the
enable flops alone took 1.22 mW.

Each of these registers now sits behind a clock gate that is open only for
edges at which the register can change. In the tile, ``ce_b`` and the lane
gate's enable flop sit behind a gate of their own lane, which is open while
``ce_a``, ``ce_b``, ``c3``, ``c4`` or the enable flop is set. The lane gate
still takes its enable straight from its enable flop. A gate per lane was
chosen over one per tile because in the partial load a tile gate stays open
for three of the four tiles almost all the time. ``ce_a`` and the other port
registers stay on the free-running clock. They must capture every change of
their pins, and no pin of the tile changes early enough to open a gate for
that edge. The flags behind the port registers and the tile's gate enables
sit behind one tile gate, opened around first and last taps, shifts and
threshold loads.

The top's units were gated as listed below. The gates are ``clock_gate``
wrappers with ``scan_en`` on their test enable.

===========  ========================================  ========================================================
Unit         Registers                                 Clocked
===========  ========================================  ========================================================
requantizer  walk position, tile position              while a tile waits for or is in requantization
requantizer  each of the seven token stages            to take a valid token or to drop its own
requantizer  parameter, pooled-sum and byte addresses  when a token needs them, and one edge after
chan_sched   plan state, counters, threshold loading   from PLAN's start to the edge after ``plan_done``
chan_sched   score capture, continue-word reads        while a compare or a fetch is in progress
psum_path    swap delays, pixel descriptors, window    from a swap on the tap bus to the end of its window
psum_path    memory port and field registers           for an access and two edges after it
sequencer    command state                             when a command starts, ends or changes state
sequencer    window slots, reload wait, pixel spacing  at window, pass and pixel events, and while a count runs
sequencer    ``en_lane``, tap flags, position fields   only at the taps where their value changes
act_feeder   pooled-sum staging                        while the gate pre-pass runs
act_feeder   tap flags and their four tile copies      only where their value changes
stream_in    header fields, payload position           when a header or payload beat is taken
===========  ========================================  ========================================================

In two places a register may now hold an older value than in the first
design. The tile's ``clear_4`` is read only together with ``first_4``, which
always opens its gate, and the fields of an empty token stage are read only
under that stage's valid, active or pool bits.

7.2 Run
-------

Both levels were synthesized from commit 6589d79 into a scratch folder, the
top with the same trial tile views as the first run, and the power script
was run on the two netlists with four threads::

    make synth LEVEL=conv_tile BUILD=build/powerfix/conv_tile THREADS=4
    make synth LEVEL=conv_top BUILD=build/powerfix/conv_top THREADS=4 conv_top_TILE_VIEWS=build/conv_top_trial/tileviews
    scripts/power/run_power.sh build/powerfix/conv_top/1_synth.v build/powerfix/conv_tile/1_synth.v build/powerfix/power

The script called the simulator through ``tools/simulate_activity.sh``,
which is now in the repository. The marks fell on the same cycles as in the
first run (2,854 to 81,426, 27,876 to 106,450 and 1,056 to 21,056), every
run ended in ``BENCH PASS``, and 212,002 pins took their activity from the
simulation. The script printed::

    Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
    full         78572     68.419   100.0%       71.891   140.310
    partial      78574     29.556    43.2%       44.406    73.962
    idle         20000      1.470     2.1%        0.702     2.172

    Check                          Share   Limit  Result
    idle target                     2.1%   15.0%  pass
    partial target                 43.2%   45.0%  pass
    idle budget                     2.1%    9.0%  within
    lane-independent budget         6.8%    9.7%  within

    POWER PASS

The ten testbench runs of the top's sign-off configuration passed on the
RTL with ``FIGURE pixel_cycles 288``, and the RTL of both levels lints clean
with all warnings on. The ten runs were also repeated with a hash of every
wire of ``conv_top`` taken in every cycle, which covers all unit ports, the
four tiles' pins and the memories' controls. The RTL before and after this
change gave the same hashes in all ten runs, from one copy of the case
files. A trial copy that left ``en_lane`` set across bubbles changed the hash
within the first 7,000 cycles of the partial run, which then failed. Both
synthesized netlists were proven equal to their RTL by the equivalence
checker, with ``scan_en`` held at 0.

7.3 Results
-----------

The workload figures of the two runs are compared below. The memories'
power did not change, because no memory access moved.

==============================  ===========  ===========
Figure                          First run    Second run
==============================  ===========  ===========
full load, cells                71.557 mW    68.419 mW
partial load, cells             33.312 mW    29.556 mW
idle, cells                     5.094 mW     1.470 mW
partial load, share of full     46.6%        43.2%
idle, share of full             7.1%         2.1%
lane-independent part           12.3%        6.8%
flops behind clock gates        94.1%        98.8%
==============================  ===========  ===========

The share of gated flops counts a flop as gated when a clock gate drives its
clock pin, with the tile's netlist counted four times. 12,450 of 12,600
flops are gated. The 150 left are the tiles' port registers and
``act_enable`` (23 in each tile), the reset synchronizers, the valid and
handshake flops of the units and interfaces, and the command toggles that
cross between the clocks.

The unit split, summed from each cell's power as in section 3, is given
below in mW.

=========================================  =======  =======  =======  =======  =======
Unit                                       full     partial  partial  idle     idle
                                           after    before   after    before   after
=========================================  =======  =======  =======  =======  =======
tiles                                       60.371   25.278   24.768    1.779    0.865
weight feeder (capture, enables)             5.184    2.373    2.373    0.148    0.148
sequencer                                    0.365    1.490    0.365    0.344    0.034
requantizer                                  0.948    1.463    0.750    1.018    0.093
activation feeder                            0.506    0.764    0.436    0.383    0.060
partial-sum path                             0.401    0.713    0.306    0.538    0.029
channel scheduler                            0.024    0.551    0.025    0.517    0.016
stream ports, registers, resets, glue        0.621    0.680    0.535    0.367    0.225
=========================================  =======  =======  =======  =======  =======

The synthesis figures changed as follows. The added gates and their enable
logic cost 1,350 um2 of cell area in the tile (0.7%). The tile's core, sized
for 62% with 228,330 um2, is now filled to 62.8% by the cell area with scan
flops.

==============================  ==================  ==================
Figure                          Tile                Top
==============================  ==================  ==================
cells                           11,471 to 11,623    13,100 to 13,237
clock gates                     21 to 38            129 to 157
area with scan flops (um2)      229,838 to 231,166  3,312,400 to 3,313,908
setup slack by its estimate     +0.031 to +0.022    -0.481 to -0.499
==============================  ==================  ==================

The worst estimated paths are the ones of the first synthesis, the lane
accumulator in the tile and ``axil_rst_n`` to the register file's
configuration gate in the top. With ideal clocks, the enables of the new
gates have at least 3.08 ns of slack, the least at the input stream's
position gate.

7.4 What remains
----------------

The partial load is 43.2% of the full load, above the 43% aimed at to leave
room for the clock tree. The lane-independent part is now 4.64 mW at full
load. Its largest items are the shadow registers (0.48 mW, shifted in every
used tile whatever its lanes do), the tiles' ``ce_a`` port registers (0.41
mW), the weight feeder's ``en_d1`` registers (0.38 mW, clocked while any
lane is enabled), the activation registers of each used tile (0.32 mW), the
lane and pipeline gate cells (0.24 mW) and the tap position registers of
the sequencer (0.26 mW). A trial copy in which the weight feeder clocks
``en_d1`` only when ``en_lane`` differs from it gave 29.109 mW against
67.930 mW, or 42.9%. That change is not part of this run.

7.5 Not checked
---------------

- The netlists still have no clock tree and no parasitics. The clock tree
  now has 17 more gates in each tile and 28 more in the top, and its buffers
  will raise the lane-independent share.
- The lane gate's enable flop now sits behind its lane's pipeline gate, so
  its clock arrives later. That flop-to-gate path was timed only with ideal
  clocks.
- No scan shift simulation was run through the new gates.
- As in the first run, only the typical corner was analysed and the
  zero-delay simulation counts no glitches.
