.. ----------------------------------------------------------------------------
.. conv_top_signoff.rst  Whole sign-off run of the routed top
.. ----------------------------------------------------------------------------

=================================
Run conv_top: whole sign-off
=================================

1 Run
=====

This record describes an earlier layout. The frozen design's whole runs of
both levels are recorded in ``runs/freeze_signoff.rst``.

The routed top of ``runs/conv_top_route.rst`` (commit fb3995b) was judged by
the whole sign-off run, with four jobs::

   signoff run signoff/conv_top.toml -j 4 --out build/signoff/conv_top.full

The tile's own whole run had passed on the same tile GDS and RTL, so the
check ``levels`` passed. The run failed four checks::

   FAIL  crossings    2 of 3 items passed, 106 s
   FAIL  lvs          14 of 15 items passed, 582 s
           fail gds/macros: 1 macros differ from their own GDS files: conv_tile
   FAIL  drc          3 of 6 items passed, 1391 s
           fail rule/M1.a: 7232 of '5.16. M1.a: Min. Metal1 width: 0.16 μm.' ...
           fail rule/M1.b: 56 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' ...
           fail rule/M1.d: 172288 of 'Min. Metal1 area (µm²) = 0.09' ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL conv_top (not signed off): 27 passed; failed: crossings, drc, lvs, record

Every failing item stands in ``signoff/pending`` with its figure.

2 Causes
========

The drc markers lie over the tiles, and lvs finds the tile's copy in the
top's GDS different from the tile's own GDS. The cell library of the GDS
merge renamed the tile's vias and emptied its kit cells, and the tiles in the
top's GDS came out without Activ and GatPoly. The library now keeps the
tile's cells as they are. A layer-by-layer comparison of the new copy with
the tile's GDS (Activ, GatPoly, Metal1 to Metal3 and their vias) found no
difference. lvs, run alone on the new GDS, passed all 15 items with the
tile as a black box that its own run passed. drc has not yet been run on it.

The crossing check finds the raw ``axil_rst_n`` at 94 registers of the
register block and at two of its clock gates::

   fail reset/rst_n: axil_rst_n reaches u_axil_regs.u_cfg_gate.u_cell.GATE, which is no flip-flop, ...
        axil_rst_n to u_axil_regs.cmd_code: stage 1 of 2 (u_axil_regs.cmd_code) must feed one flip-flop
        of its own clock and nothing else, and feeds u_axil_regs.cmd_code, u_axil_regs.cmd_plan, ...

Synthesis builds the test-mode select of the reset synchronizer from gates
that still read the raw reset in functional mode, where the other gates mask
it. The layout does not change that. The RTL must keep that select as one
mux cell.

The record check needs a passing run with ``--record``.

3 Figures
=========

The main figures of the run are listed below. Slack is the worst of each
kind over the functional and shift modes.

===============================  ==================================
Figure                           Value
===============================  ==================================
setup slack, slow corner         +0.245 ns
hold slack, fast corner          +0.037 ns
cells, synthesized               13,217
cell area                        468,170 um2
core and die                     6,934,800 and 7,070,100 um2
signal wire                      3,663.9 mm
router violations                0
antenna                          clean by the LEF's rules
power of the workload            150.5 mW
pixel cycles                     288
===============================  ==================================

Setup, hold, clocks, electrical, routing, antenna, grid, IR drop, power,
equivalence with the synthesized netlist and with the RTL, the gate-level
bench and the mutants passed.

4 Not checked
=============

The tile pins' antennas were not checked with the stricter antenna deck.
Metal density was not checked.

5 Checks run again on the corrected GDS
=======================================

After the merge fix (commit 797c066), lvs and drc were run again on their own
on the new GDS. lvs passed 15 of 15 items. drc found no marker::

   signoff run signoff/conv_top.toml --only drc -j 6 --out build/signoff_try/top_drc
   FAIL  drc          3 of 6 items passed, 1338 s
           fail pending/rule/M1.a: nothing fails under the pending row conv_top:drc:rule/M1.a: remove the row

The only failures were the three pending rows of the first run, which were
then removed. The whole run has not been repeated, so crossings and record
stay open.
