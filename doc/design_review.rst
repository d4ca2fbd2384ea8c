.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and how they are covered
.. ----------------------------------------------------------------------------

=================================
Ondioline-CONV Design Review
=================================

1 First review
==============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors, mode changes and its budgets.
Each finding below has its failing case, its severity, the fix now in the
specification, and the testbench run (``+test=NAME``) or flow run that covers
it. The state of each run is in ``runs/`` and ``signoff/pending``.

===  ========  ==============================================================  ==============================================================  ===============================
ID   Severity  Failing case                                                    Fix                                                             Covered by
===  ========  ==============================================================  ==============================================================  ===============================
D1   serious   A lane continues for pixel 3, stops for 4 and continues for     The continue bit travels beside the data; the gate is enabled   partial (alternating patterns,
               5; a gate switched at one stage loses products of 3 or          while any stage holds a continuing tap (spec 4.3)               bit-exact)
               three taps of 5
D2   serious   A stopped lane's frozen shadow register corrupts the chain      Shadow registers on one tile-level gate, enabled on swap and    partial (stopped lanes mid-chain),
               for the lanes behind it; pixel 63's sums stay in the chain      shift edges; drain marker at the end (spec 4.4)                 every run's last pixel
D3   serious   Output back-pressure or 27-cycle pixels let tile T+1 overwrite  Tile T+1's write of pixel p waits for the requantizer's read    backpressure (20,000 cycles),
               rows the requantizer has not read                               of pixel p of tile T (spec 4.5)                                 short (3-input layer, 3 tiles)
D4   serious   One 32-channel window cannot load during compute, yet a         Two 20-channel window slots; figure over consecutive tiles      workload (FIGURE pixel_cycles)
               figure counted after the load reads 288                         with loads inside the span (spec 4.7, 9)
D5   serious   A 64-input 3x3 layer needs 576 weight rows of 512               Reload mode above 512 taps, per group and tile (spec 3.3)       reload
D6   serious   A reset of one domain reaches the other's crossing registers    Crossing registers cleared synchronously from the timed         resets (every clk cycle of a
               untimed; a core reset invents a completion                      reset; both sides of the handshake cleared (spec 6.2)           crossing, alone and together)
D7   serious   40 + 1 groups give 9-cycle pixels and a 4-input 1x1 layer       Pixels stretched to at least 24 cycles (spec 4.4)               groups (40 + 1, 40 + 8),
               4-cycle pixels, too short for the shadow traffic                                                                                short (1x1, 4 inputs)
D8   serious   Metal1 rails and Metal5 stripes are parallel, so stock          Metal5 stripes over the rails with Via1-Via4 stacks in the      flow: early check and grid
               stripes miss the tile's rails; rotated SRAM stripes turn        tile; TopMetal1 stacks to rotated macros (spec 8.1)             check at both levels
D9   serious   2,200 flops at 63.5 um2 leave 6.3 um2 per other cell            Estimates re-derived; floorplan sized from the first            first synthesis records in runs/
                                                                               synthesis (spec 7.3)
D10  serious   Lanes at 39% leave under 10% of full load for the rest;         Capture registers gated per lane, idle macro enables off;       checks: routed top, idle 4.3%,
               per-macro capture gating keeps 320 flops toggling               lane-independent budget (spec 8.2)                              partial 46.7% of full (open)
D11  minor     At 12 lanes, channels 48 to 63 have no lane                     16 lanes, weight map per tile (spec 1)                          first synthesis record
D12  minor     An unscheduled lane keeps the gate score and threshold and      Continue word masked by the scheduled lanes (spec 4.6)          partial, edges (cout < 64)
               clocks in later passes
D13  minor     The parameter word has 8 shift bits, the formula 5              Bits 7 to 5 ignored (spec 2)                                    edges (shift 32 and more)
D14  minor     acc = 2^23-1, scale 65,535, shift 31 overflows 40 bits          41-bit signed intermediate (spec 3.6)                           edges
D15  minor     A divider that keeps dividing in shift mode shifts axil_clk     The clock unit bypasses its divider in shift (integration 1)    scan shift test at 40 ns: tile
               flops on every second pulse                                                                                                     and all eight top chains run
===  ========  ==============================================================  ==============================================================  ===============================

2 Second review
===============

A second reading of the plan and the requirements found the cases below.
Each is entered with its outcome on the design as built.

===  ========  ==============================================================  ==============================================================  ===============================
ID   Severity  Failing case                                                    Fix                                                             Covered by
===  ========  ==============================================================  ==============================================================  ===============================
R1   serious   The next layer's PLAN reads pooled sums while the last tile     RUN stays busy until its last result beat is accepted, and a    gatechain (next gate weights
               is still requantized, and rescheduling changes the lane map     command is accepted only when idle, so PLAN always follows      streamed during requantization)
               under the requantizer                                           the finished pooled sums (spec 3)
R2   serious   A reset that asserts asynchronously clears the synchronizer     Assertion and release pass through two flops; the timed reset   resets (assertion in every clk
               off the clock edge, and crossing registers sample it through    reaches crossing registers and the other domain one cycle       cycle of a crossing)
               data pins at different edges                                    before the asynchronous pins (spec 6.2)
R3   serious   An AXI4-Lite reset alone changes the configuration of a         The core copies the configuration when it accepts a command     resets (AXI reset during a RUN:
               running layer and drops its completion                          and runs from the copy; completion still reported (spec 6.2)    exact results, done reported)
R4   serious   Pooled sums include results at x or y beyond the feature map    Only pixels inside out_w x out_h are pooled (spec 3.7)          partial (12 x 12 map), gatechain
               when the map is not a multiple of 8                                                                                             (10 x 6 map)
R5   serious   The 9% idle budget leaves 0.7% of full load for all             Idle and lane-independent running power budgeted together at    power_synth: 46.6% before, 43.2%
               lane-independent power while running. Seen on the first         9.7%; idle registers of every unit and the lanes' enable        of full after the fix; routed top
               synthesized netlist: partial load 46.6% of full                 pipelines gated (spec 4.3, 8.2)                                 46.7% (clock tree, open)
===  ========  ==============================================================  ==============================================================  ===============================

3 Tile flag mask
================

The change reviewed in this section lets the first, last and mode flags of a
RUN reach only the tiles that hold a scheduled lane, so that the top-level
gate of every other tile stays shut, and it removes the tile's unread
``act_valid`` and ``test_mode`` pins. It was reviewed against the
specification by working cases through the changed RTL. The RTL with and
without the change was also simulated side by side on the testbench's ten
runs and on further cases written with the case generator (not committed).
Every masked partial-sum write, continue word and channel mask was compared
cycle by cycle, and they were equal in every run.

No fault in function was found in the cases below.

- Drain markers, including one held back by the output interlock after the
  tile's gate had closed. Its registered pin reopens the gate for the edge
  that takes it.
- The gate pre-pass on all four tiles, and a RUN right after a PLAN that
  added or removed tiles.
- Layers with gate_en off, with no active channel and with one lane, and
  schedules of 12, 17, 20, 23, 30, 40, 45 and 50 lanes that move lanes
  between tiles, in resident, reload and wide-window layers.
- The thresholds, cmp_below bits and shadow registers left in an unscheduled
  tile. They now differ from before, but the schedule masks the continue
  words and partial-sum writes, and the next pre-pass or base pass
  overwrites them before they are read.
- The 12-cycle drain count against the seven cycles in which the tile's own
  enables clear.
- Core and AXI4-Lite resets during a RUN with two tiles unscheduled, at every
  offset of the reset sweep (12 and 24 cycles), and a RUN in test mode.
- The enable of the tile's gate, which gains no logic, because the masked
  flags are still flops in the activation feeder. Scan shift was checked by
  reading only (the tile's gates open on scan_en).

Nothing else in the RTL, constraints, sign-off configurations or scripts
reads the removed pins, apart from the flow setting of R8. In every run the
gate of a tile without a scheduled lane stayed shut for the whole RUN. In the
partial run tile 3's gate was open 59,594 cycles before the change and 130
after, all of them in PLAN. The change saves at most the 0.342 mW that tile 3
takes in the partial load of run release_signoff (``runs/checks.rst``
section 3.1), so partial-load power stays at about 46.7% of full against the
45% target.

Each fault found is listed below with its fix.

===  ========  ==============================================================  ==============================================================  ===============================
ID   Severity  Failing case                                                    Fix                                                             Covered by
===  ========  ==============================================================  ==============================================================  ===============================
R6   minor     Section 8.2 cites ``runs/power_units.rst`` for the unscheduled  Cite the testbench's partial run (tile 3's gate open 59,594     spec 8.2 (run power_closure)
               tile's clock being open about half of the partial load. No      cycles before the change, 130 after) and run release_signoff
               such record exists, before or after the change, so the figure   for the 0.342 mW (``runs/checks.rst`` section 3.1).
               names no run.
R7   minor     Nothing fails when the mask is lost. The RTL without it gives   A simulation check of the partial run that fails when the gate  monitor bench, partial run
               the same partial-sum writes, continue words and channel mask    of a tile without a scheduled lane opens during a RUN. On the   (quiet-tile, partial-clocks),
               in every cycle of all ten testbench runs, and the only figure   RTL without the mask it fails (tile 3 open 59,464 cycles).      ``runs/mutants.rst`` 6.2
               that moves, partial-load power, is already over its limit.
R8   minor     ``flow/conv_tile.tcl`` still lists test_mode in                 Drop test_mode from the setting and from both comments.         flow/conv_tile.tcl
               ``flow(free_controls)``, and its scan and clock tree comments
               say that the tile's test_mode is held or freed. The tile no
               longer has that port.
R9   minor     The tile pin table (interface 6) still gives ctl_first as the   State there that during a RUN the three flags stay low on a     interface 6
               first tap of every pixel, yet in the partial run tile 3 sees    tile without a scheduled lane, and that the tile treats a
               it low at every first tap of the RUN. Its drain marker is told  drain marker like a first tap whose en_lane bits are clear.
               by "no tap on the pins", which no tile pin shows any more.
===  ========  ==============================================================  ==============================================================  ===============================

4 Weight feeder read-enable gates
=================================

The change reviewed in this section concerns the weight feeder's 64
read-enable registers (``en_d1``, ``en_lane`` one edge late), which enable
the byte gates of the weight capture registers. They were clocked through one
gate, open while any ``en_lane`` or ``en_d1`` bit was set. Now each weight
macro's eight registers sit behind a gate of their own, opened only in a cycle
in which one of that macro's ``en_lane`` bits differs from its register
(specification 4.6). The change to ``rtl/weight_feeder.v`` and section 4.6,
applied to commit e0df2d9, was reviewed against sections 3 to 6 of the
specification, the interface document, the sequencer that makes ``en_lane``
and the top.

A register whose gate stays shut already holds the value that it would take,
so the registers hold the previous cycle's ``en_lane`` in every state, not
only from reset. The old gate kept this only from reset. After a scan shift
``en_d1_any`` could be clear while ``en_d1`` held ones, and with ``en_lane``
clear those ones stayed until the next tap and kept byte gates open. That
state is gone with the change.

The changed RTL passed the sign-off command's lock, design and bench groups
(``signoff run signoff/conv_top.toml --only lock,design,bench -j 4``). The
design and bench groups passed 14 of 14 items each, all ten testbench runs
ended in BENCH PASS, bit-exact against the model, with 288 pixel cycles, and
the verdict was SIGNOFF PARTIAL. The lock check was not applicable in this
checkout. ``make monitors`` passed all ten runs, and the four-state check of
the RTL found every control output known from cycle 4 to 400.

The RTL with and without the change was also simulated side by side on the
ten runs, with the unchanged feeder bound beside the changed one (not
committed). In every cycle after reset the new registers equalled the
previous cycle's ``en_lane`` and the old registers, and ``w_data`` was equal.
This comparison was seen to fail on two broken copies, one with the gate
opened only for rising bits (R10) and one only for falling bits, which also
fails the testbench.

The clock edges of the read-enable gates and registers in four of the runs
are given below.

=================  =======  ==========  ==========  ==============  ==============
Run                Cycles   Old gate    New gates   Old registers   New registers
=================  =======  ==========  ==========  ==============  ==============
workload           81,504   73,732      40          4,718,848       320
partial            106,528  92,377      2,759       5,912,128       22,072
short, gaps=1      33,376   6,018       6,152       385,152         49,216
resets, seed=1     314,308  14,083      45,080      901,312         360,640
=================  =======  ==========  ==========  ==============  ==============

In the short and resets runs ``en_lane`` clears in the bubbles between
pixels, so every new gate opens at each rise and fall. The eight together open
about as often as the old gate in the short run and 3.2 times as often in the
resets run, but their registers clock 7.8 and 2.5 times less often.

No fault in function was found in the cases below.

- Reset release, and core resets during a RUN at every offset of the reset
  sweep. The registers and ``en_lane`` are cleared by the same synchronized
  reset and leave it on the same edge. An AXI4-Lite reset alone reaches
  neither.
- Scan shift and capture. Every gate is open on ``scan_en``, and the first
  capture edge leaves ``en_lane`` in the registers whatever was shifted in.
  This was checked by reading only.
- A RUN in test mode (gatechain run). The gates do not see ``test_mode``.
- Stalls, bubbles, drain markers and the output interlock (short, groups and
  backpressure runs).
- Reload-mode weight writes (reload run). Writes take the macros' write path,
  which neither reads these registers nor changes ``en_lane``.
- The gate pre-pass of PLAN over all 64 lanes. In the partial run the gates
  of macros 5 to 7, whose lanes are unscheduled, opened five times, three of
  them in the unknown state before the first reset and two in the pre-pass.
- The first tap after RUN. Its ``en_lane`` bits open the gate for the edge
  that moves them into the registers, one edge before the capture.
- Other readers. Only the 64 byte gates read ``en_d1``. No constraint, scan
  or clock tree setting, sign-off configuration, monitor or script names
  ``u_enable_gate``, ``en_d1_any`` or ``en_d1``. The layout scripts find
  gates by cell, the clock tree stage gives a buffer to every gate that
  still drives flops directly after the tree is built, and the power table
  takes units from name prefixes.

The weight feeder was synthesized alone with and without the change by the
project's synthesis script, and timed at the slow corner with clocks
propagated through the gate cells and no tree (not committed). The figures
are given below.

==========================================  ============  ============
Figure                                      Before        After
==========================================  ============  ============
cells                                       2,314         2,406
clock gates                                 68            75
flops                                       866           865
area with macros (um2)                      1,257,954.7   1,259,248.3
worst read-enable gate setup slack (ns)     6.769         7.177
worst read-enable gate hold slack (ns)      0.409         0.722
==========================================  ============  ============

The new enable is an XOR, a four-input NOR and a four-input NAND, where the
old one was a 64-input OR. Each ``en_lane`` bit drives one XOR input in place
of one OR input, so its load does not grow. The new part of the path is that
``en_d1`` is launched behind the gate that it enables, so the path loses that
gate cell's delay (0.208 ns here) and the buffer after it from the period.
Timing after layout was not run.

The power given with the change (R11) is spent alike in the full and partial
loads, so the saving lowers both. Taken from both figures of release 1.0
(39.374 and 84.266 mW), 0.77 mW would leave the partial load at about 46.2%
of full, against 46.7% now and a target of 45%. Seven more gate cells clock
in every cycle, about 0.013 mW at the idle gate power of run power_units
(0.288 mW for 161 gates). This is an estimate. No routed power run was made,
and the power_partial item stays open.

Synthesis of the top, layout, the scan shift simulation, equivalence,
mutants, gate-level simulation and the power run were not run on the change.

The faults found are listed below with their fixes.

===  ========  ==============================================================  ==============================================================  ===============================
ID   Severity  Failing case                                                    Fix                                                             Covered by
===  ========  ==============================================================  ==============================================================  ===============================
R10  minor     Nothing fails when the read-enable registers stay set. With     A monitor check on each weight byte gate, that its clock rises  closed by the monitor bench's enable-register check, which
                                                                                                                                                   fails on this copy (make monitors-broken, enable_rise)
               the gate opened only for a rising bit (en_lane & ~en_d1 in      at an edge exactly when the lane's en_lane bit was set in the
               place of the XOR), a register never clears after its lane       cycle before. It must be seen to fail on the copy above.
               stops and the lane's byte gate captures in every later cycle.
               All ten testbench runs and the monitor bench pass on that
               copy, although w_data differs from the unchanged feeder in
               36,657 cycles of the partial run.
R11  minor     Section 10 of the specification still counts one change after   Enter the change and its reason in section 10 and the gates in  spec 8.2 and 10, run record
               the freeze, and section 8.2 does not name the read-enable       section 8.2, citing a run record that holds the branch split
               gates. The reason given with the change (0.494 mW in the old    of release 1.0's power table.
               gate's branch of 61 buffers and 0.276 mW in its 64 registers,
               in release 1.0's routed partial load) is in no record in
               runs/, so the figures name no run.
===  ========  ==============================================================  ==============================================================  ===============================

5 ECO signed_out
================

The change reviewed in this section adds the LAYER field ``signed_out``
(specification 3.6 and 3.7, interface sections 2, 4 and 5) as an ECO on the
routed top of release 1.1. The reviewer had no part in the change and was
given the requirements, the specification with the change and the draft RTL
patch, with the ECO's plan: the patched RTL synthesized, the changed
registers' fan-in cones copied into the routed database, new flops stitched
into the scan chains of their own clock, and the nets that gain loads
repaired and routed again. The cases were worked at pixel, output-tile,
layer, command and reset boundaries, in the result bytes, the pooled sums,
the register side, scan and the layout.

The patched RTL expression was compared with the formula of section 3.6 on
604,928 cases (every shift from 0 to 31, scales from 0 to 65,535, sums at
both 24-bit limits, both settings) with no difference. A scratch case with
signed results gave 5,632 beats bit-exact on the patched RTL and on its
synthesized netlist, with every byte lane and bit 7, -128, +127, zero,
inactive channels among active ones and pixels outside the map. Release
1.1's reset suite passed with a signed case. WSTRB, readback, a LAYER write
on the edge of the copy, back-to-back RUNs with the field set and clear, and
a PLAN that reads a bank written by a signed RUN showed no fault. The
scratch benches are not committed. Scan, test mode and the layout were
checked by reading only.

The plan of the ECO had been reviewed before the change, by reading the
specification, the RTL and the flow. Those findings are E1 to E5 below,
beside the reviewer's S1 to S8.

The faults found are listed below with their fixes.

===  ========  ==========================================================  ==========================================================  ==========================================
ID   Severity  Failing case                                                Fix                                                         Covered by
===  ========  ==========================================================  ==========================================================  ==========================================
S1   serious   A CONTROL write during a PARAMS packet is checked at once   Release 1.2 stated the window as a host rule. Release 1.5   ECO config_window (section 8,
               and accepted at the packet's TLAST. A LAYER write between   refuses a configuration write in the window and sets        ``runs/eco_config_window.rst``): its bench
               the two goes into the RUN's copy, so the RUN gives signed   STATUS.error (interface section 2) by a metal-only ECO on   cases, sign-off of conv_top_config_kit
               bytes where the model took the copy at the CONTROL write.   release 1.4's top that reconnects its spare cells.          and the equivalence proof (run
                                                                                                                                       release_1_5)
S2   serious   The idle case writes 0xFFFFFFFF to LAYER and reads back     The ECO's cases are regenerated by the patched generator    the ECO's bench runs every case of its own
               0x033F7F7F. The patched RTL reads 0x073F7F7F, so one case   into a folder of their own. Release 1.1's cases stay as     folder; conv_top keeps release 1.1's ten
               cannot serve the frozen bench and the ECO's.                they are. The idle readback is the one intended change.     runs (CI)
S3   minor     A second 40-bit shifter for negative sums adds about 395    Kept, so that the released result and pooled paths stay     power of the three workloads on the ECO'd
               cells, and it switches for every active channel, in         untouched in the ECO. The cost is measured.                 top (runs/eco_signed_out.rst)
               unsigned RUNs too.
S4   minor     Release 1.1's cases never set bit 26, so every mutant of    The new cases set it with negative, zero and both           mutants on the patched RTL (CI)
               the new logic survives them.                                saturation values.
S5   minor     The ECO's scan run must read its own chain list and         The ECO writes its own chain list; the axil_clk flops go    scan shift of the ECO'd top
               netlist; two new flops are on axil_clk.                     into axil_clk segments.
S6   minor     s_axil_wdata[26] joined straight to its capture flop holds  A port buffer beside the pin, and hold repair on the new     sign-off timing of conv_top_signed
               by about 0.02 ns at the fast corner, against the flow's     cells.
               0.1 ns margin (bit 25 has a delay cell).
S7   minor     Section 3.7 used y for a result and a pixel row in one      Reworded.                                                   specification 3.7
               sentence; "non-negative sums" says nothing of unsigned
               sums.
S8   minor     layer_signed_out breaks the column alignment of its block.  Left as it is, to keep the patch to the lines it changes.   none
E1   serious   s_axil_wdata[26] reaches no cell in release 1.1. The        A port buffer step in the ECO; the unread-input allow no    sign-off electrical and sdc checks of
               flow's port buffers are made at placement only, so the      longer names the bit.                                       conv_top_signed
               input would switch unbuffered, and the allow turns false.
E2   serious   Hold buffers added after antenna repair reroute nets that   Antenna check, repair and routing repeated after the last   sign-off antenna check and the strict
               nothing checks again.                                       routing until no violation is left.                         antenna check of the ECO'd top
E3   serious   Every new flop adds a clock, reset and scan-enable load to  New pins join leaf nets with spare fanout, and the nets     sign-off electrical check; frozen
               nets built to a fanout of 8.                                that gain loads are repaired.                               clock_tree with each added sink named
E4   serious   Setup repair that resizes start cells moves them in         Start cells held in every repair; cells_moved goal at 0.    frozen placement check and the
               legalization, and the frozen placement check fails.                                                                     cells_moved goal of conv_top_signed
E5   serious   CI kept coverage and mutants on the frozen RTL, so the      CI runs coverage and mutants on conv_top_signed.            CI (make ci-function)
               released RTL would have had neither.
===  ========  ==========================================================  ==========================================================  ==========================================

Every run named in the table passed in run release_1_2, apart from S1,
which no case covers, and S8, which needs none. The ECO'd top's sign-off
run ended in SIGNOFF PASS with its frozen check, and CI runs the coverage
and mutants of ``conv_top_signed``.

6 Timing ECO kit_closure
========================

Release 1.3 closes timing of the ECO'd top on the kit's own standard-cell
views (revision 0.1.4) as well as on the flow platform's (revision 0.1.3),
by the timing ECO ``kit_closure`` on release 1.2's routed top. The plan was
reviewed before the work against the sign-off command's documentation, the
project's make files and scripts, and both sets of cell views. Its findings
are V1 to V5 below. K1 to K3 are findings of the review of release 1.2's
records and layout. Each is listed with its fix and the run that covers it.

===  ========  ==========================================================  ==========================================================  ==========================================
ID   Severity  Failing case                                                Fix                                                         Covered by
===  ========  ==========================================================  ==========================================================  ==========================================
V1   serious   The model writer takes each clock-to-output arc from the    The kit models are held to their netlist at 5 ps on the     model check of the kit models; flat
               late arrival only. On the kit's views the early arrival is  late figures, and their early figures are reported as       timing of the top on the kit's views
               lower, so the kit models either fail the 5 ps check on      late-only. Hold across the tile boundary on the kit's       (run release_1_3)
               early figures or, with a wider bound, show hold at the      views is taken from flat timing of the top with the routed
               tile's outputs better than it is.                           tiles, which fails on any negative slack.
V2   serious   ``eco/*/eco.mk`` are read in sorted order and the last      The ECO's make file names every variable and target with    MD5 comparison of release 1.2's layouts
               assignment of a generic name wins, so a second ECO with     a prefix of its own. ``eco-broken`` runs both ECOs'         in the release run (run release_1_3)
               the same names would write into release 1.2's folder from   bad-input cases.
               release 1.1's start, and one ``eco-broken`` recipe would
               be dropped.
V3   serious   The release run's project checks read release 1.1's top.    The checks read the released top and the tile.              project checks of run release_1_3
               Dropping that top's whole run fails them, and keeping
               them measures a top that is not released.
V4   serious   The kit-views probe reports a negative slack and still      A release step on the released top fails on any negative    kit-views release step (run release_1_3)
               passes (run release_1_2 passed with a 0.077 ns miss).       row of the probe, on both view sets. It was seen to fail
                                                                           on release 1.2's top.
V5   minor     A time-out of the bench was suspected, since its twelve     No change. The limit near its edge is the count of twelve   sign-off bench of conv_top_kit
               runs take 33 to 36 s of the 40 s that the sign-off          runs, and the ECO adds no run.
               command aims at. That is a note of the command, not a
               limit.
K1   minor     Three checks of ECO signed_out (the fan-in cross-check of   Each gets a bad input in ``make eco-broken``, as does each  ``make eco-broken`` (run release_1_3)
               unchanged registers, the dead-gate check and the empty      check that ECO kit_closure adds.
               router report) were never seen to fail on a bad input.
K2   serious   The hand-off model check compares only the end bits of      Every bit of every port is compared, and a model with one   model check and ``make views-broken``
               each bus, so ``s_axil_wdata[26]``, the one port that ECO    middle bit's arc removed must fail.                         (run release_1_3)
               signed_out changed, was never compared with its netlist.
K3   minor     The first cell of ``s_axil_wdata[26]`` stands 119 um from   The cell is moved beside the pin, with the hold delay       frozen placement check of conv_top_kit
               its pin, and hold repair made it a delay cell. Every other  behind it.                                                  (except list); sign-off timing
               input's port buffer stands at its pin.
===  ========  ==========================================================  ==========================================================  ==========================================

Finding V1 was not borne out when measured: the kit-view models carry
early arrivals of their own, and they met their netlist within 0.5 ps on
early figures and 2.1 ps on late ones (model check of run release_1_3), so
their early figures are checked to the same bound rather than reported as
late-only. Every run named in the table passed in run release_1_3.

7 Spare cells, ECO spares
=========================

Release 1.4 puts clusters of spare cells into the base layers of the tile
and the top by the ECO ``spares`` on the released layouts, so that a later
fix changes only metal and via masks (specification, section 7.5). The plan
was reviewed before the work against the sign-off command's documentation,
the project's make files and scripts, and the kit's views. Its findings are
W1 to W4 below. L1 to L5 are findings of the review of release 1.3's records
and layout. Each is listed with its fix and the run that covers it.

===  ========  ==========================================================  ==========================================================  ==========================================
ID   Severity  Failing case                                                Fix                                                         Covered by
===  ========  ==========================================================  ==========================================================  ==========================================
W1   serious   Two tie cells for a cluster's 31 inputs put 16 loads on a   Four tie cells a cluster, with 8, 8, 8 and 7 loads. The     tie stage of ECO spares and its bad input
               tie net, against the library's default fanout limit of 8.   ECO's tie stage holds every tie net to eight loads by       in ``make eco-broken`` (run release_1_4)
               No check sees it, because the timer skips constant pins.    construction and stops on a ninth.
W2   serious   The top's scan trace, power, flat timing, four-state        One make variable (``TILE_BUILD``) names the tile's build   hand-off manifest and project checks of
               check, model check, hand-off and GDS merge named the tile   and views folder, and every step that reads the tile takes  run release_1_4
               of release 1.2, so release 1.4 would hand off a tile        it. Release 1.4 sets it to the spare tile.
               without spares beside a top that merges one with them.
W3   serious   A frozen start given as the router's database cannot be     Every frozen start is the level's DEF.                      sign-off of conv_tile_spare,
               opened by the sign-off command, so the tile                                                                             conv_tile_spare_kit and conv_top_spare_kit
               configurations would end in SIGNOFF FAIL.                                                                               (run release_1_4)
W4   serious   Only eight-digit prefixes of release 1.3's sums were        ``runs/release_1_3.md5`` holds the full sums of every       sums step of run release_1_4
               recorded, and L2 and L3 change the scripts that build       layout of release 1.3, from a clean build of e9a0b24, and
               that release, so a changed release 1.3 top would pass.      the release run compares it with release 1.2's list.
W5   minor     The spare flop, the tile's share and the setup goal were    The flop is the design's ``sg13g2_sdfrbpq_1``, the tile's   specification, section 7.5; sign-off
               left open in the plan.                                      share is held near 1% by its 70% placed ceiling, and the    configurations
                                                                           setup goal stands on the kit-view configurations only.
L1   minor     The README's contents table named only ECO signed_out       The table names all three ECOs.                             README
               under ``eco/``.
L2   minor     ECO kit_closure's final stage kept its own copy of ECO      One tracer, used by all three ECOs' final stages, each      ``make eco-broken`` (run release_1_4)
               signed_out's chain tracer.                                  seen to fail on a cut chain.
L3   minor     Three checks of ECO kit_closure were never seen to fail or  Each check is seen to fail on a bad input, and the loop     ``make eco-broken`` (run release_1_4)
               to run: the repair stage's check that only its sized cells  runs one round on a copy with an antenna violation.
               changed, its check for a new electrical violator, and the
               antenna stage's repair loop.
L4   minor     The top's platform GDS copy was made by date, against the   The copy is redone when its inputs' sums change.            release run from a clean clone (run
               rule that a stage is redone when its inputs change.                                                                     release_1_4)
L5   minor     The fill density of the ECO'd tops was not measured again   ``make density`` measures every window of the released      density step of run release_1_4
               after release 1.1.                                          top and the spare tile against the kit's density rules.
===  ========  ==========================================================  ==========================================================  ==========================================

Every run named in the table passed in run release_1_4. The project's
power, clock offset and flat timing scripts had not met an open output
before and stopped on the spares' in that run; they were mended and their
steps run again on the same build (``runs/release_1_4.rst``, section 2).

8 Configuration window, ECO config_window
=========================================

Release 1.5 closes S1 (section 5) by the metal-only ECO ``config_window``
on release 1.4's routed top: a write to LAYER, BANKS, GATE_THR or OUT_SIZE
while a command is pending is refused and sets STATUS.error (interface,
section 2). The plan was reviewed before the work against the register
block's RTL, the sign-off command's documentation, the spare cells' plan and
the project's make files. Its findings are X1 to X4 below. M1 to M5 are
findings of the review of release 1.4's records. Each is listed with its fix
and the run that covers it.

===  ========  ==========================================================  ==========================================================  ==========================================
ID   Severity  Failing case                                                Fix                                                         Covered by
===  ========  ==========================================================  ==========================================================  ==========================================
X1   serious   The bench already has the twelve runs that the sign-off     The new cases are folded into existing runs, and the run    bench check of conv_top_config_kit in CI
               command takes, so a patch that adds a run fails the bench   count and seconds are recorded.                             and run release_1_5
               check in CI and in the release run.
X2   serious   After a core reset that lands while a taken command's       The refusal is qualified by the core's synchronized reset,  bench cases at both toggle parities;
               toggles are both 1, ``cmd_seen`` clears one ``clk`` edge    as ``command_accepted`` is. The spare logic takes the same  equiv and rtl of conv_top_config_kit
               before ``cmd_toggle``, so a bare ``cmd_pending`` refuses a  term (``_01396_``, the synchronized reset).                 (run release_1_5)
               legal write at the next ``axil_clk`` edge.
X3   serious   A changed net with Metal5 wiring cannot be rerouted while   The plan stage reads the start wiring of every net that it  plan stage of run release_1_5; held-wire
               Metal5 is held, and the frozen layers check would then      touches and stops on a held-layer shape. The cut points     check and its bad input; frozen of
               fail.                                                       are the local decode nets, none of which has Metal5, so     conv_top_config_kit
                                                                           Metal5 and Via4 stay held.
X4   serious   The hand-off step reads the released top's views, which a   The ECO's final target builds the abstract, antenna areas   hand-off step of run release_1_5
               build folder with only the netlist, DEF, GDS, SPEF and SDC  and models, and the abstract must equal release 1.4's.
               lacks.
M1   serious   The released top's hand-off SPEF of release 1.4 is the      The released top's SPEF is written by the extraction that   clock offset step of run release_1_5;
               router's own extraction, and its clock offsets moved by up  sign-off reads. The offsets are measured on it and the      ``runs/review_1_4_items.rst``
               to 45 ps without the cause being separated.                 rerouted clock leaf net's share is measured apart.
M2   minor     The antenna and route stages of the three ECOs are near     The new ECO's route and antenna rounds use one shared       ``make eco-broken`` (run release_1_5)
               copies, ECO signed_out's antenna stage keeps the faults     stage (``eco/held_route.tcl`` and ``eco/held_wires.py``),
               found in kit_closure's, and release 1.4's record does not   and its loop is seen to run one round on a copy with a
               name the ECO whose loop ran.                                400 um stub. The earlier ECOs keep their own stages, so
                                                                           that their releases' layouts keep their sums. The loop
                                                                           that ran one round in release 1.4 is ECO kit_closure's;
                                                                           ECO signed_out's loop has not been run on a bad input.
M3   minor     Release 1.4's full-load power rose by 0.008 mW, of which    Traced to the rerouted start nets and the coupling to the   ``runs/review_1_4_items.rst``
               the spares' leakage is 0.2 uW, and the rest was not         tie nets.
               traced.
M4   minor     The GDS files of ECO spares differ from run to run by       The released GDS files carry fixed dates, so their sums     sums step of run release_1_5
               their dates, so no GDS sum is recorded.                     repeat and ``runs/release_1_5.md5`` holds them. No earlier
                                                                           database or DEF sum changes.
M5   minor     Release 1.4's clean-clone run was of 15112ab and six steps  Release 1.5's record is one uninterrupted ``make signoff``  ``runs/release_1_5.rst``
               were run again at d63edb7 in the same build folder.         and ``make release-check`` from a clean clone of the
                                                                           release commit.
===  ========  ==========================================================  ==========================================================  ==========================================

Every run named in the table passed in run release_1_5, a clean clone of
the release commit. ECO signed_out's antenna loop has still not been run on
a bad input, and the earlier ECOs keep their own route and antenna stages.

9 Speed grade 125 MHz, revision 2
=================================

Revision 2 is a new layout of both levels at 125 MHz (``clk`` 8.00 ns,
``axil_clk`` 16.00 ns) on release 1.5's outlines, with the function that
releases 1.2 and 1.5 added by ECO written into the sources (specification,
sections 1 and 10). The plan was reviewed before the work against the
sign-off command's documentation, release 1.5's sources and patches, the
constraints, the make files, the worst-path records and the kit's SRAM
Liberty at the slow corner. Its findings are Y1 to Y5 below, each fixed in
the plan, and Y6 to Y8 are its minor items. Each is listed with its fix and
the run that covers it. A run that has not been made yet is marked open.

===  ========  ==========================================================  ==========================================================  ==========================================
ID   Severity  Failing case                                                Fix                                                         Covered by
===  ========  ==========================================================  ==========================================================  ==========================================
Y1   serious   With the release 1.0 testbench locked, folding the ECO      The fold, the revision 2 names and CI on them land as one   run revision_2_source: CI of the fold's
               patches into ``tb/`` fails the lock. With the folded        step. The testbench is not locked while the sources are     landing and ``signoff lock`` on it
               testbench locked first, the unfolded sources fail it.       folded, and is locked with the case files that it reads
               After the fold the ECO targets of releases 1.2 to 1.5       before the timing work starts.
               apply their patches to sources that already hold them,
               so CI stops on a patch that does not apply.
Y2   serious   Sign-off looks for the lock beside the project's root, so   Release 2.0's clean clone is made where the lock is         open: release 2.0's sign-off report, with
               a clean clone elsewhere reports the lock check as not       compared, and its record shows the lock check passing.      the lock check passing
               applicable (runs release_1_4 and release_1_5). A release    A rebuild of release 1.5 from its commit states that its
               copy of a limits file with a wrong period would pass.       lock is not checked.
Y3   serious   The folded testbench reads ``tests/cases/signed_out`` and   Every case file that the testbench reads is locked with     open: ``signoff lock`` once the testbench
               ``tests/cases/config_window``, while the lock holds only    the testbench.                                              and every case file that it reads are
               release 1.0's case files. A model change with regenerated                                                               locked
               results and matching RTL would pass a locked bench.
Y4   serious   Release 1.5 lists three untested cases: both resets         The cases join existing testbench runs (still twelve,       run revision_2_source (bench on the RTL,
               together in the window, a reset inside the model-checked    within the design description's seconds) before the         each case seen to fail on a broken copy);
               window case, and a completion inside a register-side        testbench is locked, each seen to fail on a broken copy.    gate-level simulation at release 2.0
               reset. In an extra bench they would not run at a release
               or on netlists, and a locked testbench could never take
               them.
Y5   serious   Every path with less than 0.47 ns of slack at 8.47 ns       Both stages are split, with the requantizer's token chain   open: placed timing of the split at the
               fails at 8.00 ns. The requantizer issues one channel a      and busy term extended, each with its path and target       slow corner on both view sets
               cycle, so a multicycle path has no room, and two of its     slack in the record (specification, section 10).
               stages fall short on the kit's views: the scale products
               (+0.107 ns, run release_1_5) and the 41-bit three-input
               sum (+0.014 ns on an earlier layout, run flat_timing).
Y6   minor     The locked testbench counts exact edges in the register     No register is added on those paths. Their timing is met    bench check of the revision 2
               block and the command handshake (take, commit,              by placement and sizing alone (specification, section 10).  configurations (run revision_2_source)
               synchronizers, reset pins, recovery, interrupt latency).
               A register added there fails the bench.
Y7   minor     The outlines cannot grow: the die goals are locked at the   Revision 2 keeps both outlines (specification, section      the tile's floorplan check in CI (die
               present outlines, and the tile routed at 68.7% against      7.4), and the tile's timing repair must fit in the area     522.24 x 725.76 um, run revision_2_source);
               its 70% ceiling leaves about 4,900 um2 for repair.          that is left (specification, section 7.5).                  die-area goals and routed utilization open
Y8   minor     At 8.47 ns the SRAM read paths meet setup through a clock   The SRAMs stay sinks of the tree builder, and the lead      open: sign-off timing of revision 2's
               lead of about 2 ns at the macros. At 8.00 ns the slowest    must be at least 1.56 ns at every macro (specification,     clock tree at the slow corner
               read (6.73 ns at the slow corner, 7.06 ns with the 5%       section 6.1).
               derate) needs a lead of at least 1.56 ns.
===  ========  ==========================================================  ==========================================================  ==========================================

Y2, Y3, Y5, Y8 and the die-area goals and tile utilization of Y7 stay open until the runs
named in the table have been made.
