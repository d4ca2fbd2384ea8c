.. ----------------------------------------------------------------------------
.. eco_signed_out.rst  Functional ECO signed_out on release 1.1's top
.. ----------------------------------------------------------------------------

=========================================================
Run eco_signed_out: signed results by ECO on release 1.1
=========================================================

The classifier's last layer gives signed class scores, which the
requantizer's ReLU clamps to 0 to 127. LAYER bit 26 ``signed_out`` now lets
a RUN keep the sign, with results saturated to -128 to 127 (specification,
sections 3.6 and 3.7, interface sections 2, 4 and 5). The change was made as
a functional ECO on the routed top of release 1.1 (commit 1bc12e2), as a
chip team does after sign-off. Release 1.1's RTL, testbench, constraints
and flow scripts are unchanged, and make still rebuilds its layouts with
the MD5 sums of run release_1_1 (tile 4c01f90d, top 372c8e98). The change
is held in ``eco/signed_out/``: patches of the RTL, the model and the
testbench, which make applies to a copy under ``build/``, and the layout
script that places and routes the new logic into release 1.1's routed top.
The ECO'd top is signed off with ``signoff/conv_top_signed.toml``.

Run eco_signed_out is this ECO built with ``make eco-final THREADS=4`` in
the working checkout from the start database of run release_1_1's MD5 sum,
with the checks named below. Run release_1_2 rebuilt it from a clean clone
with the same MD5 sum of ``6_final.def`` (5b798198) and is where the
sign-off figures come from.

1 The patch
===========

The RTL patch touches three files. The AXI4-Lite side captures write-data
bit 26 and holds ``layer_signed_out``, which LAYER reads back, and the core
takes it into ``cfg_signed_out`` when it accepts a command. The
requantizer gets a second result path for negative sums beside the
released one. It shifts the complement of the sum, whose complement is the
arithmetic shift of the sum, and saturates at -128. Its seven-bit value
and a sign flag are registered beside the released result register, which
stays zero for a negative sum, so each result byte is the OR of the two
and bit 7 is the flag. The pooled update reads the released result
register, so it adds max(0, y) without a change. The review of the change
and of the ECO's plan is ``doc/design_review.rst``, section 5.

The patched top synthesizes as listed below, with the project's synthesis
script on the copy.

===========================  ============  ============
Figure                       Release 1.1   Patched
===========================  ============  ============
cells                        13,426        13,821
registers                    3,819         3,838
slack by the estimate (ns)   0.17          0.16
===========================  ============  ============

The 19 new registers are ``write_data[26]``, ``layer_signed_out`` and
``cfg_signed_out`` of ``u_axil_regs``, and ``negative``,
``negative_value[6:0]`` and the eight ``g_byte[b].value[7]`` of
``u_requantizer``. The 65 changed registers are the low seven bits of the
eight byte registers, the eight ``rq_data[8b+7]``, which release 1.1 holds
at a constant, and ``s_axil_rdata[26]``.

2 The ECO's flow
================

The layout script has a stage per step, each with its checkpoint in
``build/conv_top_signed``. Every stage counts what it added, removed,
resized and moved, and stops if a start cell moved or changed size.

1. ``1_patch`` reads the patched top's netlist and finds the new registers
   and the changed ones, those whose fan-in in the new netlist reaches a new
   register or an input that the start leaves unread. The 84 found match
   ``eco/signed_out/registers.txt``, and the stage stops on any difference.
   Their fan-in cones are copied whole into the start (446 gates and a tie
   cell), with boundary nets found by the register, port, macro and tile
   pins that both netlists share. 101 start nets gain loads. The 17 start
   gates that fed only the old data pins are swept.
2. ``2_scan`` swaps the new flops for their scan twins and stitches each
   into the nearest chain segment of its own clock. ``write_data[26]`` and
   ``layer_signed_out`` join chain 0's ``axil_clk`` segment, ``negative``
   and ``negative_value`` its ``clk`` segment, the eight byte bits chain 1
   and ``cfg_signed_out`` chain 2, so chains 0, 1 and 2 grow by 10, 8 and 1
   flops and no chain gains a clock change. Their clock, reset and scan-enable pins join tree leaves with spare
   fanout. The result gate's only leaf was full once ``negative`` joined it,
   so one clock buffer (``signed_out_tree_buffer_0``) drives the seven
   ``negative_value`` flops. ``s_axil_wdata[26]`` gets a port buffer beside
   its pin.
3. ``3_place`` takes out the fill cells, locks every start cell, lets the
   placer spread the new cells and legalizes them, then puts back each fill
   cell, with its own name, wherever no new cell landed. The slew,
   capacitance and fanout repair of the nets that gained loads adds 30
   buffers. No new cell moved more than 46.5 um in legalization.
4. ``4_route`` routes the touched nets incrementally.
5. ``5_repair`` repairs setup and hold on the extracted wires with new
   cells only, up to the start's own slack on those wires.
6. ``6_antenna`` checks antennas, and would repair and route again until
   none is left. None was found.
7. ``6_final`` puts back the remaining fill, traces the eight chains into
   ``6_final.chains``, refuses any new slew, capacitance or fanout
   violator, and writes the database, netlist, constraints and GDS with the
   top's metal fill.

The stages of run eco_signed_out are listed below. Slack is setup at the
slow corner and hold at the fast one. Up to ``3_place`` the wires are
estimated from placement, so those figures do not compare with the routed
ones.

==========  ======  =======  =====  ============  ===========  =============
Stage       Added   Removed  Fill   Nets          Setup (ns)   Hold (ns)
==========  ======  =======  =====  ============  ===========  =============
start       --      --       --     --            +0.151       +0.108
1_patch     466     17       0      557 touched   -0.580       -0.023
2_scan      2       0        0      596 touched   -0.219       -0.267
3_place     30      0        -533   627 touched   +0.100       -0.213
4_route     0       0        0      627 routed    +0.155       +0.068
5_repair    1       0        0      4 routed      +0.155       +0.108
6_antenna   0       0        0      0             +0.155       +0.108
6_final     0       0        +272   0             +0.155       +0.108
==========  ======  =======  =====  ============  ===========  =============

The start's slack is that of release 1.1's routed top on the flow's own
extraction. Each stage took under 10 s, and the GDS with its fill about
8.5 minutes. ``make eco-broken`` runs the register check without the
readback register, a broken chain, a start register moved by one site and
an empty list of the start's violators, and each fails on its own message.

3 Verification
==============

The patched model writes every case of the ECO into
``tests/cases/signed_out``, because release 1.1's idle case reads LAYER
back as 0x033F7F7F and the patched RTL gives 0x073F7F7F (design review S2).
Release 1.1's other eight cases come out byte-identical, and
``tests/cases`` is unchanged. Two new runs were written from the
specification. The signed run reaches -128 (74 times), other negative
results (2,682), zero (151) and +127 (590) on active channels of a gated
layer with inactive channels among them, rewrites LAYER during a signed RUN,
runs an unsigned RUN after a signed one and the reverse, and plans a layer
whose gate pre-pass reads a bank that a signed RUN wrote, with a gate
threshold that three wrong pooled updates would each move by at least 17
mask bits. The signed_edges run takes single taps through the saturation
limits, pulses ``axil_rst_n`` during a signed RUN and ends with a
one-channel layer. The bench now checks every LAYER readback against the
mask 0x073F7F7F, that an unsigned RUN never gives a byte with bit 7 set,
and that every signed RUN gives -128, +127 and another negative result.
Release 1.1's RTL fails the idle, signed and signed_edges runs with the
patched bench, and a copy that signs every RUN fails on its first
unsigned RUN.

The figures of the sign-off command on the patched RTL are listed below,
from run release_1_2's ``conv_top_signed`` run.

==========================  ============  ============
Figure                      Release 1.1   ECO'd top
==========================  ============  ============
bench runs                  10            12
line coverage               99.6%         99.7%
branch coverage             98.9%         99.4%
mutants killed              90%           90%
control mutants killed      90%           90%
==========================  ============  ============

The sign-off command's mutant draw holds no mutant of the new logic. Three
scratch draws restricted to ``requantizer``, ``axil_regs`` and
``conv_top`` put three mutants there (``negative_saturated`` twice and
``cfg_signed_out`` inverted), and all three were killed. One survivor of
release 1.1's logic came up in them, ``layer_cout[0]`` stuck at 0 in the
configuration check, which no case reached with a cout of 1. The
signed_edges run now ends with a one-channel layer, and it kills that
mutant. The scratch draws are not committed.

4 Sign-off and timing
=====================

The sign-off command's whole run on ``signoff/conv_top_signed.toml`` in run
release_1_2 ended in SIGNOFF PASS with all 30 checks that apply, the frozen
check and the ECO's goals among them::

   PASS  frozen       7 of 7 items passed, 182 s
           note: placement: frozen.except allows 17 changes
           note: clock_tree: frozen.except allows 20 changes
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS conv_top_signed: 30 passed; not applicable: lock, rebuilt, faults, record

The frozen check holds the ports, pins, pin order, outline, placement and
clock tree to release 1.1's routed top. Its figures and the ECO's goals are
listed below. The bounds and their reasons are in the configuration.

=================  ========  =====
Figure             Measured  Bound
=================  ========  =====
cells_added        499       550
cells_removed      17        34
cells_resized      0         0
cells_moved        0         0
nets_rerouted      859       1000
=================  ========  =====

The sign-off timing of release 1.1's top and of the ECO'd top, both from
run release_1_2, is listed below with the flat timing across the hierarchy
and the kit-views probe (a probe, not a sign-off bar).

===========================================  ============  ============
Figure (ns)                                  Release 1.1   ECO'd top
===========================================  ============  ============
setup slack, slow corner                     +0.274        +0.279
hold slack, fast corner                      +0.112        +0.111
port skew, clk                               0.122         0.137
flat setup slack, slow corner, func          +0.274        +0.279
flat hold slack, fast corner, func           +0.109        +0.109
kit views, setup slack, slow corner, func    -0.082        -0.077
===========================================  ============  ============

The worst setup path of both tops, and the one that misses on the kit's
views, runs from ``u_requantizer.operand_sum[5]`` to
``u_requantizer.product_high[30]``. The ECO does not touch it, and its
miss on the kit's views narrowed by 0.005 ns. The worst paths through the
new logic have 1.96 ns of setup slack (``negative_value``) and 0.14 ns of
hold slack (``cfg_signed_out``) on the flow's extraction. The new flop
``cfg_signed_out`` now sets the port skew of ``clk``. The hold repair
turned the port buffer of ``s_axil_wdata[26]`` into a delay cell. In shift
mode, the scan outputs of chains 0 and 1 now leave up to 0.64 ns earlier,
because the new flops moved their ends, and the setup slack of
``scan_en`` on ``axil_clk`` rose from -0.060 to +0.100 ns
(``doc/integration.rst``, section 8).

Equivalence of the ECO'd netlist with the patched RTL, the floorplan check,
the scan shift test through all eight chains with the ECO's chain list
(chains 0, 1 and 2 at 1,587, 1,585 and 1,579 cycles), the four-state check
of the patched RTL and of the ECO'd netlist, the strict antenna check (no
marker) and IR drop (0.220% on VDD and 0.178% on VSS with the tile, as in
release 1.1) all passed in run release_1_2. Utilization is 58.3%, clock
gating 98.8% of both levels' flops and hold buffers 3.96% of the top's cell
area (run eco_signed_out, ``make check-utilization-conv_top
check-gating-conv_top check-hold-conv_top`` on the ECO'd layout).


5 Power
=======

The three workloads were measured on the ECO'd top by the same script,
``make power`` with the ECO'd netlist, the patched testbench and the ECO's
cases (the eco_power step of run release_1_2), with the activity of the
ECO'd netlist's own simulation. The signed field is clear in all three, as
in release 1.1's workloads. Run eco_signed_out gave the same figures to the
last digit. They are listed below against release 1.1's (run
release_1_1).

============================  ============  ============  ==========
Figure                        Release 1.1   ECO'd top     Change
============================  ============  ============  ==========
full load (mW)                81.499        81.577        +0.078
partial load (mW)             37.356        37.412        +0.056
idle (mW)                     3.097         3.104         +0.007
partial load, of full         45.8%         45.9%         +0.1 points
idle, of full                 3.8%          3.8%          --
lane-independent, of full     11.1%         11.2%         +0.1 points
requantizer, full (mW)        1.558         1.628         +0.070
requantizer, partial (mW)     1.213         1.261         +0.048
clock root (mW)               2.477         2.484         +0.007
============================  ============  ============  ==========

The requantizer's second result path accounts for most of the change. Its
shifter switches for every active channel in unsigned RUNs too (design
review S3). Builds of one RTL with other placement seeds spread by 0.49
points of the partial-load ratio (run power_recovery), so the change of
0.1 points lies well inside the spread. ``power_partial`` stays in
``signoff/pending`` at 45.9%.


6 What failed or went unchecked
===============================

- The first placement put each new cell at the median of its pins. The
  cones then stacked in a crowded corner, legalization moved cells up to
  934 um, and the first routing ended at -5.67 ns of setup after 3.5
  minutes. Letting the placer spread the new cells among locked start cells
  cured it (largest move 46.5 um, routing in seconds).
- The first sweep counted the start's dead gates after the edit and kept the
  17 gates that fed only the old data pins. It now counts them before.
- The first sign-off run of the ECO'd top could not read its netlist: the
  port buffer, the tie cell and the tree buffer had nets of their own names.
  After the nets were renamed, the tree buffer step found its own leaf by
  the old name and added seven buffers, which the frozen clock_tree check
  failed. Both are fixed, and the frozen check passes with one.
- Fill cells taken out and not put back are not counted by the frozen
  check, so ``frozen.except`` does not name them.
- The first power run of the ECO'd top failed its idle workload on the
  frozen testbench, which reads LAYER back without bit 26 (design review
  S2). The power script now takes the patched testbench and the ECO's
  cases for the ECO'd top.
- The kit-views probe stopped when each view's sessions extracted their
  own SPEF, since it compared their paths. It now compares their content
  without the date line, and still fails on a SPEF that differs in one line.
- Design review S1 (a configuration write between a waiting CONTROL write
  and the command's acceptance) is stated as a host rule and not fixed in
  the RTL.
- The monitor bench runs on release 1.1's RTL only. The patched model's unit
  tests are not in CI. The twelve bench runs take 33 to 36 s together,
  close to the sign-off command's 40 s budget.
- Three of the ECO flow's own checks were not seen to fail on a bad input:
  the fan-in cross-check of unchanged registers, the dead-gate check and
  the check of an empty router report. Four others were (``make
  eco-broken``).
- The model check compares only the end bits of each bus, so
  ``s_axil_wdata[26]``, the one port that the ECO changed, was not
  compared with its netlist. Its port buffer stands about 119 um from the
  pin, which loads the chip's driver with 13.5 fF at the slow corner.
- The clock offset table of the integration notes and the density figures
  were not measured again on the ECO'd top.
