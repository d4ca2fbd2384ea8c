.. ----------------------------------------------------------------------------
.. fourstate.rst  Four-state reset run of conv_top
.. ----------------------------------------------------------------------------

=============================================
Run fourstate: known control outputs at reset
=============================================

1 Run
=====

``conv_top`` was simulated in four states with every flop, latch and SRAM
output register starting at X. Both clocks ran (``clk`` at 8.47 ns,
``axil_clk`` at half its rate with aligned rising edges). Both resets were
held low from time 0 for their minimum lengths of the specification's section
on resets (8 ``clk`` cycles and 4 ``axil_clk`` cycles, 67.76 ns each), then
released together in the middle of a ``clk`` cycle. Every other input stayed
at an idle value: valids low, readies high, ``scan_en`` and ``test_mode`` 0,
data 0. The run lasted 400 ``clk`` cycles after release. The SRAMs ran on the
kit's functional models and the clock gates on the kit's cell model.

Every control output was sampled in the middle of each ``clk`` cycle and
must be known from the fourth cycle after release to the end. Each tile's
``cmp_below`` and ``scan_out`` were watched as control outputs too, because
they steer the top. The run also fails when no watched output is unknown
before the first clock edge, which would mean that the simulator did not
start from X. Two threads were used. The commands were::

   make fourstate
   make fourstate-gates FOURSTATE_TOP_NETLIST=build/conv_top/5_2_cts.v
   make fourstate-broken

The RTL was at commit 6589d79 and the check at d63f4f3. The three runs
differ in what stands for the design, as listed below.

=======  =================================================================  ======
Run      Design                                                             Result
=======  =================================================================  ======
rtl      RTL of ``designs/conv_top.json``                                   PASS
netlist  top RTL with the routed tile (``build/conv_tile/6_final.v``)       PASS
gates    top after clock tree synthesis (``build/conv_top/5_2_cts.v``)      PASS
         with the routed tile
=======  =================================================================  ======

The tile netlist derives from the tile RTL of commit 69f21ea, which is
unchanged since. The top had no routed netlist when the runs were made, so
its clock tree netlist stood in. Each netlist flop drives its output through
a 0.1 ns delay, as in the scan shift test, so that a flop on a later clock
buffer cannot take its neighbour's new value in the same time step.

2 Results
=========

Every control output was known well inside the reset. The table gives the
last sample at which each output was unknown. Sample 0 is the release,
negative samples fall inside the reset, and sample -8 is the start before any
clock edge.

====================  =======  ======  =======  ======
Output                Kind     rtl     netlist  gates
====================  =======  ======  =======  ======
s_axis_tready         control  -8      -8       -6
m_axis_tvalid         control  -6      -6       -6
m_axis_tlast          control  -6      -6       -6
m_axis_tkeep          control  never   never    never
s_axil_awready        control  -4      -4       -4
s_axil_wready         control  -4      -4       -4
s_axil_bvalid         control  -4      -4       -4
s_axil_arready        control  -8      -8       -4
s_axil_rvalid         control  -8      -8       -8
irq                   control  -6      -6       -6
scan_out              control  never   never    -4
u_tileN.cmp_below     control  -6      -6       -6
u_tileN.scan_out      control  never   -6       -6
m_axis_tdata          data     -6      -6       -6
s_axil_rdata          data     -4      -4       -4
s_axil_bresp          data     never   never    never
s_axil_rresp          data     never   never    never
u_tileN.psum_out      data     -6      -6       -6
====================  =======  ======  =======  ======

The data outputs are known from the same cycles. In the RTL, ``scan_out``
and the tiles' ``scan_out`` are tied to 0, and the netlists drive them from
the last flop of each chain.

The RTL is more optimistic than the gates. ``s_axis_tready`` and
``s_axil_arready`` are cleared from the synchronized reset, which is still X
at the first clock edges. An ``if`` on an unknown condition takes its
``else`` branch in the RTL, so both outputs take a known value there, while
the mapped multiplexer gives X. The gate-level run shows them known two to
four cycles later, which is still inside the reset.

3 Bad inputs
============

Two broken copies were made under ``build/fourstate`` and both failed, as
they must. In the first, the reset assignment of ``m_axis_tlast`` was deleted
from a copy of ``rtl/stream_out.v``::

   <             m_axis_tlast <= 1'b0;
   fourstate: m_axis_tlast unknown at cycle 4 after release (101.640 ns)
   ERROR: scripts/fourstate/fourstate_tb.sv:226: fourstate: FAIL, 397 unknown control samples from cycle 4 to 400

That flop sits behind the output stage's clock gate, which stays closed while
the stream is idle, so the X it starts with is never replaced. In the second,
``RESET_B`` of lane 0's compare flop was tied high in a copy of the tile
netlist::

   remove_reset: RESET_B of \g_lane[0].u_lane.below$_DFF_PN0_ tied high
   fourstate: u_tile0.cmp_below unknown at cycle 4 after release (101.640 ns)
   ERROR: scripts/fourstate/fourstate_tb.sv:226: fourstate: FAIL, 1588 unknown control samples from cycle 4 to 400

The start check was also seen to fail once, by hand, with the simulator told
to start every register at 0::

   fourstate: 0 of 27 watched outputs unknown before the first clock edge
   ERROR: scripts/fourstate/fourstate_tb.sv:224: fourstate: no output was unknown at the start, so the run did not start from X

The table below compares the runs.

=====================================  ========  ==============================
Design                                 Result    Unknown control output
=====================================  ========  ==============================
RTL                                    PASS      none
RTL without m_axis_tlast reset         FAIL      m_axis_tlast, to the end
tile netlist                           PASS      none
tile netlist without lane 0 reset      FAIL      cmp_below of every tile
=====================================  ========  ==============================

4 Not checked
=============

The inputs stay idle, so no transfer, command or memory read follows the
reset, and X that reaches control logic only through traffic is not seen.
The resets were applied together only, not one domain alone, and were not
asserted in mid-traffic, which the testbench's reset runs cover. The top's
routed netlist has not been run, because it did not exist yet, and
``make fourstate-gates`` fails until it does. The check runs outside CI.
