.. ----------------------------------------------------------------------------
.. flat_timing.rst  Flat timing run of the top with its tiles
.. ----------------------------------------------------------------------------

=========================================================
Run flat_timing: the routed top with its tiles linked in
=========================================================

1 Run
=====

The routed top netlist was timed with the routed tile netlist linked into
``u_tile0`` to ``u_tile3``. Each tile instance was annotated with the tile's
SPEF and the top with its own, both from the sign-off runs of the two levels.
The slow and fast corners were timed in the functional and shift modes, one
session each with propagated clocks, because with several corners loaded the
clock latencies of one session mix. The tile was then timed alone in the same
way against its own constraints, so that a path inside a tile can be compared
with the same path outside the top. The commands were::

   make flat-timing
   make flat-timing FLAT_FOLDER=build/flat/flow_cells FLAT_CELL_LIBS=$FLOW_HOME/platforms/ihp-sg13g2/lib
   make flat-timing-broken

The scripts were at commit 5ed7251. A whole run took 9 s with 2 threads a
session, and each flat session held 329,117 instances. The inputs below were
read, with the content stamps that the run recorded.

===============================  ================================================================
File                             sha256
===============================  ================================================================
``build/conv_top/6_final.v``     45e534e5e5870b42cb298f0749c7852f7c4cd5dc453c71032e016e9556776b5e
``build/conv_top/6_final.def``   50f45a9d0ff56064ebed8303d3814c2321444d18c520b26df6bfcbe754779e89
``build/conv_tile/6_final.v``    7dacb1149da99241dbeb98831b21cd4454410467540ec83f02368be7defbdf72
``build/conv_tile/6_final.def``  f4950272ce4fac84b9b71f6a62ced765332a896846fefe2af092ecc9040047c0
===============================  ================================================================

Both sign-off runs (``build/signoff/conv_top.full`` and
``build/signoff/conv_tile.full``) list the same DEF stamps among their inputs,
so their SPEFs were used. The corners were set up as follows.

======  =====================  =====================  ===========
Corner  Standard cells         SRAMs                  Capacitance
======  =====================  =====================  ===========
slow    ``slow_1p08V_125C``    ``slow_1p08V_125C``    x 1.12
fast    ``fast_1p32V_m40C``    ``fast_1p32V_m55C``    x 0.88
======  =====================  =====================  ===========

The SRAM views are the kit's for the five macros of the top. Sign-off's
corner SPEFs differ from its typical SPEF only in the capacitance unit, so
when a sign-off run has read another DEF the script extracts the layout
itself with OpenROAD and the flow's rules and scales it alike. Such a SPEF of
the top came out equal to sign-off's apart from its date line. The router's
own extraction left the tile's worst setup slack at the typical corner 6 ps
away from sign-off's, so it is not used.

2 Method
========

Each session reads the mode's SDC as sign-off does. It reads the SPEF before
the SDC, whose port budgets ask for clock arrivals, and again after it. The
SDC sets the clock uncertainties (0.25 ns setup, 0.05 ns hold) and the 5%
early and late derates on cells and nets. The session adds on-chip variation,
recovery and removal checks and gated-clock checks. The summary reads back the
constraints that the timer held and fails when a derate or an uncertainty is
below sign-off's.

A driver without parasitics passes only when nothing else is on its net. In
every session there were 41 such drivers, all unloaded: ``s_axil_wdata[31:26]``,
``A_DOUT[23:21]`` of the parameter SRAM and the 32 ``B_DOUT`` pins of the
pooled-sum SRAM's write port. The tile alone has ``act_valid`` and
``test_mode``.

The method was first checked on the tile alone with the cell views that
sign-off reads. It gave 0.5192 ns setup and 0.1455 ns hold at slow, and
0.0395 ns hold at fast, where the tile's sign-off gives 0.5206, 0.1455 and
0.0394 ns.

3 Totals
========

The worst slack and total negative slack of each session follow, beside the
top's own sign-off, which sees each tile only through its timing model.

======  =====  =========  =========  ========  ========  ========  ========
Corner  Mode   Setup WNS  Setup TNS  Sign-off  Hold WNS  Hold TNS  Sign-off
======  =====  =========  =========  ========  ========  ========  ========
slow    func   0.0137     0.0000     0.3824    0.2290    0.0000    0.2645
slow    shift  18.3571    0.0000     18.4165   0.3384    0.0000    0.4251
fast    func   2.9002     0.0000     2.9366    0.0708    0.0000    0.0920
fast    shift  19.2026    0.0000     19.1715   0.0755    0.0000    0.1171
======  =====  =========  =========  ========  ========  ========  ========

Every check is met in every session. The figures in this table are timed with
the kit's cell views. Section 6 explains why they lie below sign-off's, and
compares the run on the cell views that sign-off reads with the top's
sign-off.

4 Across the tile boundary
==========================

The worst slack of the paths that cross a tile's edge is given below, sorted
by where they start and end. No path runs from a tile to a port or from one
tile to another. The paths from ports are the scan inputs, whose chains start
inside the tiles.

======  =====  =====  ===========  ===========  ============
Corner  Mode   Check  Top to tile  Tile to top  Port to tile
======  =====  =====  ===========  ===========  ============
slow    func   setup  2.0606       2.5921       1.7833
slow    func   hold   0.6086       0.5572       0.7692
slow    shift  setup  34.8202      18.3571      27.1133
slow    shift  hold   0.6087       0.5571       0.7692
fast    func   setup  5.7509       3.4375       3.3861
fast    func   hold   0.1974       0.1835       0.2610
fast    shift  setup  38.0363      19.2026      28.7161
fast    shift  hold   0.1974       0.1835       0.2610
======  =====  =====  ===========  ===========  ============

At the slow corner the closest paths into the tiles are the recovery checks
from the core reset synchronizer, and the closest paths out are the tiles'
scan outputs into the top's lockup latches::

   2.0606  u_core_reset.release_pins$_DFF_P_/Q  ->  u_tile0/g_lane[3].u_lane.lane_enable$_DFF_PN0_/RESET_B
   2.5921  u_tile0/g_lane[7].u_lane.acc[14]$_DFFE_PN0P_/Q  ->  scan_lockup_0/D
   4.1475  u_tile0/g_lane[11].u_lane.below$_DFF_PN0_/Q  ->  u_chan_sched.word_data[11]$_DFF_PN0_/D

At the fast corner the closest holds are the weight bus into the lanes and
the shadow chain out to the partial-sum path::

   0.1974  u_weight_feeder.g_macro[6].g_byte[0].capture[0]$_DFF_PN0_/Q  ->  u_tile3/g_lane[0].u_lane.weight[0]$_DFF_PN0_/D
   0.1835  u_tile0/g_lane[8].u_lane.shadow[4]$_DFF_PN0_/Q  ->  u_psum_path.g_capture[0].value[28]$_DFF_PN0_/D

The weight path takes its hold margin from the tile's input buffer and one
hold buffer inside the tile::

      Cap      Slew     Delay      Time   Description
   0.0393    0.0899    0.1845    1.3040 v u_weight_feeder.g_macro[6].g_byte[0].capture[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.0083    0.0259    0.0714    1.3754 v u_tile3/input1494/X (sg13g2_buf_1)
   0.0041    0.0157    0.0427    1.4181 v u_tile3/hold2081/X (sg13g2_buf_1)
                                 1.4184   data arrival time
                                 1.2210   data required time
                                 0.1974   slack (MET)

The tile's own sign-off finds its worst hold (0.0394 ns at fast) on
``en_lane`` against a zero minimum input delay. In the top every path into a
tile holds by at least 0.1974 ns at that corner.

5 Inside the tiles
==================

The worst register-to-register slack inside a tile is compared below with the
tile alone, timed the same way, and with the tile's sign-off. The sign-off
columns give its register-to-register paths and all its paths, ports
included.

======  =====  =====  =======  =======  =======  ============  ============
Corner  Mode   Check  In top   Alone    Change   Sign-off reg  Sign-off all
======  =====  =====  =======  =======  =======  ============  ============
slow    func   setup  0.4245   0.4245   +0.0000  0.7565        0.5206
slow    func   hold   0.3507   0.3507   +0.0000  0.3838        0.1455
slow    shift  setup  31.9543  31.9543  +0.0000  32.2865       28.7357
slow    shift  hold   0.3508   0.3508   +0.0000  0.3838        0.1455
fast    func   setup  5.0383   5.0383   +0.0000  5.2189        1.8392
fast    func   hold   0.1114   0.1114   +0.0000  0.1303        0.0394
fast    shift  setup  36.5683  36.5683  +0.0000  36.7489       29.3677
fast    shift  hold   0.1114   0.1114   +0.0000  0.1303        0.0394
======  =====  =====  =======  =======  =======  ============  ============

No tile is worse inside the top than alone. The clock reaches each tile
through the top's tree, and its pessimism is removed on the common path, so
the four copies give the same worst paths to within a picosecond. The gap to the
sign-off columns comes from the cell views alone, as the next section shows.

6 Cell views
============

Sign-off's timing sessions read the standard cells from the flow's platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3 in the Liberty
header), while the kit holds revision 0.1.4. The layouts were built and
signed off on the former. The run was repeated on it, and the main figures
of the two runs are compared below.

==============================  =========  ==========
Figure (ns)                     Kit 0.1.4  Flow 0.1.3
==============================  =========  ==========
setup WNS, slow, func           0.0137     0.3819
hold WNS, slow, func            0.2290     0.2654
hold WNS, fast, func            0.0708     0.0917
hold WNS, fast, shift           0.0755     0.1048
setup inside a tile, slow       0.4245     0.7558
hold inside a tile, fast        0.1114     0.1304
hold into a tile, fast          0.1974     0.2249
hold out of a tile, fast        0.1835     0.2137
==============================  =========  ==========

The worst setup path at slow runs inside the requantizer
(``u_requantizer.product_low[0]`` to ``u_requantizer.total[38]``). It loses
370 ps to the newer views, which leave it 14 ps of margin. Sign-off does not
see this, because it reads the older views.

With the flow's cell views the flat totals are compared below with the top's
sign-off. Where they differ by more than a picosecond, the last column gives
the cause.

======  =====  =====  ========  ========  ==============================
Corner  Mode   Check  Flat      Sign-off  Worst path and cause
======  =====  =====  ========  ========  ==============================
slow    func   setup  0.3819    0.3824    requantizer, same path
slow    func   hold   0.2654    0.2645    into an SRAM, same path
slow    shift  setup  18.4106   18.4165   tile scan output, model
slow    shift  hold   0.3838    0.4251    inside a tile, unseen
fast    func   setup  2.9500    2.9366    port paths, port reference
fast    func   hold   0.0917    0.0920    into an SRAM, same path
fast    shift  setup  19.2342   19.1715   tile scan output, model
fast    shift  hold   0.1048    0.1171    port paths, port reference
======  =====  =====  ========  ========  ==============================

The top's sign-off times a tile's scan output (``u_tile0/scan_out[0]`` into
``scan_lockup_0``) through the tile's timing model. The flat path is 6 ps
worse than the model at slow and 63 ps better at fast, in both modes. Hold
inside a tile cannot be seen by the top's sign-off at all.

The SDC counts port delays from the register nearest the mean clock arrival.
In the flat run that is a tile register
(``u_tile0/psum_capture[20]$_DFF_PN0_/CLK``), and in the top's sign-off a top
register, so port paths differ between the two by the shift of that mean.
At the fast corner the worst setup and hold paths of both runs are port
paths (``scan_out[0]``, ``s_axis_tdata[0]`` and ``s_axis_tdata[62]``), and
they differ by 12 to 13 ps.

7 Bad inputs
============

``make flat-timing-broken`` times three bad inputs at the slow corner in
functional mode, and each failed on its own check::

   flat-broken: missing-tile failed, as it must: slow_func.log: FLAT ERROR u_tile3 is not an instance of conv_top
   flat-broken: wrong-spef failed, as it must: FLAT ERROR build/signoff/conv_top.full/parasitics/slow_1p08V_125C.spef is the SPEF of conv_top, not of conv_tile
   flat-broken: partial-spef failed, as it must: FLAT ERROR build/flat/broken/partial-spef.run/slow_func.rpt: 27484 of 27525 unannotated drivers have loads, ...

The first is a copy of the top netlist without the instance ``u_tile3``, the
second gives the top's SPEF in place of the tile's, and the third cuts the
tile's SPEF after half of its nets. The summary's checks of a missing
section, a cut report and an unreadable figure were each seen to fail once on
an edited copy of a report.

8 Not modelled
==============

The following were not modelled or not run:

- Crosstalk. Coupling capacitance is grounded, as in sign-off.
- Coupling between the levels. The top's extraction sees each tile as a
  block and the tile's extraction sees none of the top's wires, so coupling
  between top wires over a tile and the tile's own wires is missing.
- The typical corner, which sign-off also times.
- Slew, capacitance and fanout limits, pulse width and clock checks, which
  sign-off judges at each level.
- Every list gives each endpoint's worst path only, so a second path to the
  same endpoint from another kind of start is not listed. Paths from a tile
  that leave it and return to the same tile would be listed with those from
  tile to tile, and none were found.
- The netlist and the DEF of a level are assumed to match. Both are written
  by the final stage together, and only the DEF's stamp is compared with
  sign-off's.
