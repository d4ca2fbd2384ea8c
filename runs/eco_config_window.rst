.. ----------------------------------------------------------------------------
.. eco_config_window.rst  Metal-only ECO config_window on release 1.4's top
.. ----------------------------------------------------------------------------

==================================================================
Run eco_config_window: configuration writes refused while pending
==================================================================

ECO config_window makes the top refuse a write to LAYER, BANKS, GATE_THR or
OUT_SIZE that commits while a command is pending, and set STATUS.error for
it (interface, section 2). It is a metal-only change of release 1.4's
routed top (``build/conv_top_spare/6_final.odb``, MD5 2a3e5e2d, DEF
e0c61be5): fifteen spare cells of ECO spares are reconnected, and no cell
is added, removed, moved or resized. The top merges release 1.4's spare
tile unchanged, and the tile is not touched. The ECO writes only into
``build/conv_top_config``.

This record holds ``make config-eco-final config-eco-masks
config-eco-broken THREADS=4`` in the main build at commits 14b498a to
72f630a and sign-off with ``--only`` on ``conv_top_config_kit`` at 14b498a.
The testbench and model patches are in run eco_config_window_bench
(``runs/eco_config_window_bench.rst``), the fill and mask comparison's own
cases in run eco_config_window_masks (``runs/eco_config_window_masks.rst``).
The figures of the released top are those of run release_1_5
(``runs/release_1_5.rst``).

1 Logic of the fix
==================

The RTL patch (``eco/config_window/rtl.patch``, on ECO signed_out's patched
copy) adds three terms to the register block:

- ``config_window = cmd_pending & sync_rst_n``, the window qualified by the
  core's synchronized reset (X2 of the design review, section 8);
- ``config_write = write_commit & ~config_window``, which takes the place of
  ``write_commit`` in the four registers' write decodes;
- ``config_refused``, a write of the four addresses in the window, which
  sets STATUS.error.

The layout reaches the same function with spare gates. The window is
rebuilt beside the register block from the two handshake flops
(``cmd_toggle``, ``cmd_seen``) and the synchronized reset (``_01396_``),
so the long ``cmd_pending`` net to the stream input is not touched. Its
complement gates each register's write decode, and the decodes together
with the window give the error flag a second set term.

2 Plan
======

The plan stage (``eco/config_window/plan.tcl``) counts the cut points in
release 1.4's routed netlist by the registers that each decode reaches. The
twelve field enables and IRQ_ENABLE share the clock gate
``u_config_gate``, so the gate's enable cannot be the cut. Each register's
write decode is a single net that reaches only that register's fields.

=========  ======================  =========================================================
Cut        Net                     Registers reached (run eco_config_window)
=========  ======================  =========================================================
LAYER      ``_03805_``             22 (cin, cout, group, k3, gate_en)
BANKS      ``_03762_``             11 (param_slot, pool_rd_bank, pool_wr_bank, pool_shift)
GATE_THR   ``_03872_``             24 (gate_thr)
OUT_SIZE   ``_03703_``             16 (out_w, out_h)
signed     ``signed_out_01596``    1 (signed_out, ECO signed_out's own decode of LAYER)
error set  ``net12920``            1 (STATUS.error, the AND input of its set term)
=========  ======================  =========================================================

The six cuts cover all 74 configuration registers, and no decode reaches a
register outside them. The spares are then found by query from release
1.4's spare list: each group of gates takes the cluster nearest the cells
it joins that still holds the kinds it needs.

==========  =======  ========  ==============================================
Group       Cluster  Distance  Gates
==========  =======  ========  ==============================================
window      14       201 um    xor2, 2 nand2, 2 inv, mux2, a21oi, nor2
banks       18       461 um    nand2, inv
error       18       430 um    2 nor2, a21oi, mux2
signed      13       106 um    and2
==========  =======  ========  ==============================================

Every net that the change touches is routed again whole, so the plan stage
reads each one's start wiring and stops on a shape on a held layer (X3).
None of the 17 start nets has Metal5 or Via4: the taps are local nets of the
register block and the cuts are the local decodes, not the long nets from
the AXI4-Lite flops in the west (``_03702_`` and ``net4870`` have 502 um
and 545 um of Metal5). So Metal5 and Via4 stay held. Unused inputs of the
used spares stay tied (mux2 A1, a21oi B1, nor2 B), and no tie net gains a
load.

The change list (``build/conv_top_config/1_plan.txt``, written by the plan
stage and carried by the hand-off as ``conv_top.changes.txt``) has 57 pins
of 30 cells: 42 pins of the 15 spares and the 15 start loads moved from the
cut nets to the gated ones. Its lines are instance, cell, pin, old net and
new net.

3 Routing
=========

The router moves the wires of neighbours and clock trunks on a routed
database, and fixed wires do not stop it. The route stage therefore runs in
a session of its own in which every net outside the change list is made
special, with its wire copied into special boxes, and only the 32 changed
nets (17 start nets and 15 new ones) are routed, between Metal1 and
Metal4 (``eco/held_route.tcl``). Their wires are then encoded into the
connected database, and ``eco/held_wires.py`` compares the result with the
start DEF: every other net's wiring, the components, pins and special nets
must be equal, and no changed net may have a wire on a held layer.

::

    held: 25884 nets, the cells, pins and special nets equal the start; 32 changed
    nets route outside Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2

The first plans did not route clean. The pins of some spares are reached
only through tracks that held wires take, where release 1.4's tie wires had
joined them on Metal1 alone. Each attempt below was judged by the router's
report; the cells were chosen again, the logic stayed the same.

=======  =====================================================  ==========
Attempt  Cells that changed                                     Left
=======  =====================================================  ==========
1        and2 for LAYER and the error set term, o21ai for       4 violations
         OUT_SIZE
2        pins of both and2 swapped                              4
3        a21oi for OUT_SIZE, mux2 for the error set term        2
4        o21ai and nor2 for LAYER                               1
5        mux2 for LAYER, nand2 and inv for BANKS in cluster 18  0
=======  =====================================================  ==========

The changed nets take 7.9 mm of wire (Metal3 3,405 um, Metal4 4,420 um) and
440 vias. The longest is the window's complement to the signed decode in
cluster 13, about 1 mm west of the register block. The route takes 40 s on
four threads.

4 Antenna
=========

A metal-only change cannot add a diode. The antenna stage checks the
routed stage, and a net that breaks the rules goes back to the router,
which cures it with bridges in the metal layers, with every other net held.
The routed stage breaks no rule, so no round ran. The loop was seen to run
one round on a copy with a 400 um Metal1 stub on the window's complement at
its farthest gate (``make config-eco-antenna-broken``): one net broke the
rules, one round routed it again, and the copy came out clean with the held
wires equal to the start's.

5 Sign-off on the layout
========================

Sign-off ran with ``--only`` on the final layout (figures of run
eco_config_window):

==============================  ==========  ==========================================
Check                           Result      Figures
==============================  ==========  ==========================================
frozen                          pass        cells added, removed, resized, moved 0;
                                            nets rerouted 32
slack, electrical               pass        setup +0.107 ns (release 1.4: +0.107),
                                            hold +0.085 ns (+0.087), kit views
equiv, rtl, structure,          pass        rtl: 48 of 16,719 points rest on random
crossings                                   cycles (the requantizer's product)
==============================  ==========  ==========================================

The project's proof of the final netlist against the patched RTL
(``make release-equivalence``) gave EQUIVALENT. The flat timing of the top
with its routed tiles passed (setup and hold, run eco_config_window), and
the scan shift of all eight chains passed with the chains unchanged
(``make scan-shift-top``), chain 5 cut at a lockup latch failing alone. The
top's abstract equals release 1.4's byte for byte.

6 Fill and masks
================

The final GDS is merged as the top's own with release 1.4's spare tile and
then filled by the ECO's fill (``eco/config_window/fill.py``), which keeps
release 1.4's fill and refills only where the new wires displace squares:

=========  =======  =====  ===============
Layer      Removed  Added  Fill area
=========  =======  =====  ===============
Metal1     0        0      +0.00 um2
Metal2     31       33     -66.04 um2
Metal3     527      495    -1,312.16 um2
Metal4     364      281    -699.44 um2
Metal5 up  copied   --     unchanged
=========  =======  =====  ===============

The mask comparison with release 1.4's GDS (``make config-eco-masks``, 92 s
on four processes) finds all 26 held layers equal, every base layer among
them, and 10 of the 19 layers that may change changed, all within (20, 1008)
to (1034, 1543) um:

==================  ==========  ========  ==========  ==========
Layer               Changed     Polygons  Added       Removed
==================  ==========  ========  ==========  ==========
Metal1 drawing      5.4 um2     83        0.2 um2     5.1 um2
Metal2 drawing      124.3 um2   887       15.3 um2    109.0 um2
Metal2 fill         90.8 um2    57        12.4 um2    78.4 um2
Via1                2.4 um2     175       1.6 um2     0.8 um2
Via2                6.0 um2     234       3.6 um2     2.4 um2
Metal3 drawing      702.6 um2   1025      670.4 um2   32.3 um2
Metal3 fill         1765.2 um2  988       226.5 um2   1538.7 um2
Via3                7.3 um2     202       6.9 um2     0.4 um2
Metal4 drawing      906.1 um2   352       880.5 um2   25.5 um2
Metal4 fill         1109.1 um2  580       204.9 um2   904.3 um2
==================  ==========  ========  ==========  ==========

The removed drawn metal is the old wiring of the 17 start nets, which were
routed again. The comparison fails on a copy of release 1.4's GDS with one
Metal5 wire moved, one TopMetal2 text added or one shape on a layer that the
kit does not name (``make config-eco-masks-broken``). The density of every
window is measured by the release run's density step.

7 Testbench
===========

The bench cases, written from interface section 2, run inside three of the
twelve runs (edges, signed_edges, resets), so the bench still has twelve
runs (X1). Each part that release 1.4 must fail fails there on its own line
(``make config-eco-bench-broken``); the part with a core reset after an odd
and an even number of commands (X2) passes on release 1.4's RTL, which
refuses no write, and is listed as not seen failing there. Sign-off's bench,
coverage and mutant checks pass on the patched RTL: 12 runs in 31 s to 44 s
of the 40 s allowed on a loaded machine (27 s to 29 s alone), lines 99.7%,
branches 99.4%, mutants 27 of 30 caught, none of the survivors in the new
logic (run eco_config_window_bench).

8 Left open
===========

- A changed net is routed again whole, not kept where its old wires still
  serve with only a new branch added. The router cannot extend a held wire,
  so the 17 start nets lost their old wires, all on Metal1 to Metal4. The
  plan stage's held-layer check and the held-wire comparison show that no
  shape of a held mask moved.
- The spares' pins under held wires were found by routing, not by a pin
  access check in the plan stage.
- The twelve bench runs took up to 44 s on a loaded machine in the bench
  record's checks, over the design description's 40 s, and 27 s to 29 s
  alone. The margin depends on the load that runs beside the bench.
- The window's cases test no reset inside the model-checked case, not both
  resets together, and no completion inside a register-side reset (run
  eco_config_window_bench, section 5).
