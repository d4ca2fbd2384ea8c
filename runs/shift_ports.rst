.. ----------------------------------------------------------------------------
.. shift_ports.rst  Scan port timing of the top in shift mode
.. ----------------------------------------------------------------------------

=====================================================
Run shift_ports: scan and test ports in shift mode
=====================================================

1 Run
=====

The timing models of both levels carry the functional mode only, so the
scan and test ports of the top had no shift-mode figures for the chip. This
run timed them on the routed top under ``constraints/conv_top.shift.sdc``
and wrote the tables of ``doc/integration.rst``, section 6.4. The scripts
were at commit f9e0601, and the target ran with four threads::

   make shift-ports THREADS=4
   make shift-ports-broken

The layouts were those of run closure_signoff. Their ``6_final.odb`` files
have the MD5 sums that run release_1_0 gives (tile 629f7101, top 72321f97).
The tile's views came with them, and the top's views were written from them
with ``make views LEVEL=conv_top THREADS=4`` before the run. The target took
2 min 14 s for four sessions: the slow and fast corners, each on the tile's
models and then flat with the routed tile netlist and SPEF in the four
instances. Each session read the top's ``6_final.CORNER.spef``, and found 35
drivers without parasitics, all of them unconnected SRAM outputs.

2 Results
=========

The figures are in section 6.4 of the integration notes and are not
repeated here. The inputs' worst endpoints on the tile's models were the
following at both corners.

=========  ========  =======================================================  ========================================
Port       Clock     Setup or recovery endpoint                               Hold or removal endpoint
=========  ========  =======================================================  ========================================
scan_en    clk       ``u_weight_feeder.g_macro[2].g_byte[1].capture[5]`` SCE  ``u_stream_in.win_wide`` SCE
scan_en    axil_clk  a flop of ``u_axil_regs``, SCE                           a flop of ``u_axil_regs``, SCE
test_mode  clk       ``u_act_feeder.g_macro[0].capture[0]`` RESET_B           ``u_requantizer.total_shift[0]`` RESET_B
test_mode  axil_clk  a flop of ``u_axil_regs``, RESET_B                       a flop of ``u_axil_regs``, RESET_B
scan_in    clk       the tile's ``scan_in`` pin                               the tile's ``scan_in`` pin
=========  ========  =======================================================  ========================================

Timed flat, the ``scan_en`` setup time on ``clk`` ended instead at the test
enable of ``u_tile3/g_lane[9].u_lane.u_lane_gate.u_cell``, a lane clock
gate, and rose from 0.204 to 1.451 ns at the slow corner and from 0.118 to
0.613 ns at the fast one. The tile's models have no arcs from ``scan_en``,
so only flat timing sees these paths. Every other figure of the flat
sessions, the ``scan_in`` figures through the tile's models included, was
within 5 ps of the model-based one.

3 Bad inputs
============

Both scripts were run on bad inputs and exited 1, with the lines below.

================  ==========================================  ================================================================================
Script            Input                                       Output
================  ==========================================  ================================================================================
shift_table.tcl   the slow report without its outputs         ``SHIFT ERROR build/shift_ports/broken/slow.txt: no section 'outputs'``
                  section (``make shift-ports-broken``)
shift_ports.tcl   the tile's slow SPEF given for the top      ``SHIFT ERROR 8896 drivers are only partly annotated by
                                                              build/conv_tile/6_final.slow.spef``
================  ==========================================  ================================================================================

4 Not checked
=============

- The typical corner was not timed in shift mode.
- The figures leave out the driver's slew at each input and the clock
  uncertainty, as the model check does. The chip's own timing adds both.
- Only the shift mode was timed. Capture cycles, and the change of
  ``scan_en`` between shift and capture at speed, were not.
- The figures assume aligned edges at the two clock ports (section 1.2 of
  the integration notes). Their offset in shift was not timed.
