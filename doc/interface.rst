.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and stream formats of Ondioline-CONV
.. ----------------------------------------------------------------------------

=================================
Ondioline-CONV Interface
=================================

This document gives everything that is seen at the ports and registers of
``conv_top`` and at the pins of the hardened tile ``conv_tile``. The function
behind them is in the specification (``doc/spec.rst``). Numbers given here are
the ones that verification uses. They hold for revision 2, the 125 MHz grade,
and for release 1.5 at 118 MHz alike, except for the clock periods, which
are revision 2's.

1 Top-level ports
=================

The ports of ``conv_top`` are grouped by interface in the table below. Every
output is driven from a flop. Input and output budgets count from the mean
clock arrival at the registers, with drivers of sg13g2_buf_4 strength and
20 fF loads.

==================  ====  =====  ==========  ===============================================
Port                Dir   Width  Clock       Budget and function
==================  ====  =====  ==========  ===============================================
clk                 in    1      --          core clock, 8.00 ns
axil_clk            in    1      --          AXI4-Lite clock, 16.00 ns, clk divided by two, rising edges aligned
rst_n               in    1      --          core reset, asynchronous, active low
axil_rst_n          in    1      --          AXI4-Lite reset, asynchronous, active low
s_axis_tdata        in    64     clk         stream in, 3.8 ns input delay
s_axis_tkeep        in    8      clk         byte enables of a beat, 3.8 ns
s_axis_tlast        in    1      clk         last beat of a packet, 3.8 ns
s_axis_tvalid       in    1      clk         3.8 ns
s_axis_tready       out   1      clk         4.2 ns output delay
m_axis_tdata        out   64     clk         result stream, 4.2 ns output delay
m_axis_tkeep        out   8      clk         always 0xFF
m_axis_tlast        out   1      clk         last beat of an output tile, 4.2 ns
m_axis_tvalid       out   1      clk         4.2 ns
m_axis_tready       in    1      clk         3.8 ns input delay
s_axil_awaddr       in    12     axil_clk    8.5 ns
s_axil_awvalid      in    1      axil_clk    8.5 ns
s_axil_awready      out   1      axil_clk    8.5 ns
s_axil_wdata        in    32     axil_clk    8.5 ns
s_axil_wstrb        in    4      axil_clk    8.5 ns
s_axil_wvalid       in    1      axil_clk    8.5 ns
s_axil_wready       out   1      axil_clk    8.5 ns
s_axil_bresp        out   2      axil_clk    always OKAY (0), 8.5 ns
s_axil_bvalid       out   1      axil_clk    8.5 ns
s_axil_bready       in    1      axil_clk    8.5 ns
s_axil_araddr       in    12     axil_clk    8.5 ns
s_axil_arvalid      in    1      axil_clk    8.5 ns
s_axil_arready      out   1      axil_clk    8.5 ns
s_axil_rdata        out   32     axil_clk    8.5 ns
s_axil_rresp        out   2      axil_clk    always OKAY (0), 8.5 ns
s_axil_rvalid       out   1      axil_clk    8.5 ns
s_axil_rready       in    1      axil_clk    8.5 ns
irq                 out   1      clk         level interrupt, 4.2 ns
scan_en             in    1      shift       scan shift enable, 10 ns
test_mode           in    1      --          static in each mode
scan_in             in    8      shift       chain inputs, 10 ns
scan_out            out   8      shift       chain outputs, 10 ns
==================  ====  =====  ==========  ===============================================

2 Registers
===========

The AXI4-Lite slave decodes a 12-bit byte address and answers every access
with OKAY. Each channel carries one transaction at a time. AW and W may arrive
in either order or together, and B follows both. A read and a write may be in
flight together and are independent. WSTRB selects the bytes written in the
read-write registers, and a CONTROL or STATUS write takes effect when WSTRB[0]
is set and is ignored, setting no flag, when it is clear. Unlisted addresses, addresses whose two low bits are not zero, and the
bits outside the listed fields read as zero and ignore writes. Every read-write register resets to zero.

The register map is listed below.

======  ==========  =======  ================================================================================
Offset  Name        Access   Fields
======  ==========  =======  ================================================================================
0x000   ID          RO       0x434E5601
0x004   CONTROL     WO       [1:0] command: 1 PLAN, 2 RUN (reads as 0)
0x008   STATUS      RO, W1C  [0] busy (RO), [1] done, [2] error, [3] reset
0x00C   IRQ_ENABLE  RW       [0] done, [1] error
0x010   LAYER       RW       [6:0] cin, [14:8] cout, [21:16] group, [24] k3, [25] gate_en, [26] signed_out
0x014   BANKS       RW       [1:0] param_slot, [5:4] pool_rd_bank, [9:8] pool_wr_bank, [20:16] pool_shift
0x018   GATE_THR    RW       [23:0] gate threshold, two's complement
0x01C   OUT_SIZE    RW       [7:0] out_w, [23:16] out_h
0x020   ACTIVE      RO       [6:0] number of active channels after the last PLAN
0x024   MASK_LO     RO       active flags of channels 31 to 0
0x028   MASK_HI     RO       active flags of channels 63 to 32
======  ==========  =======  ================================================================================

The fields have the following meaning.

============  ===========  ================================================================
Field         Range        Meaning
============  ===========  ================================================================
cin           1 to 64      input channels of the layer
cout          1 to 64      output channels; channels at or above cout are never active
group         1 to 40      input channels per group; the last group takes the rest
k3            0, 1         1 for a 3x3 kernel, 0 for 1x1
gate_en       0, 1         run the gate pre-pass in PLAN
signed_out    0, 1         1 for signed results of RUN, 0 for results clamped at zero
param_slot    0 to 3       parameter set used by PLAN (thresholds) and RUN (scale, shift)
pool_rd_bank  0 to 3       pooled-sum bank read by the gate pre-pass
pool_wr_bank  0 to 3       pooled-sum bank written by RUN
pool_shift    0 to 31      right shift of a pooled sum before it is saturated to INT8
out_w, out_h  1 to 255     output feature map size in pixels
============  ===========  ================================================================

STATUS.busy is set while a command is pending or running. STATUS.done sets when
a command completes. STATUS.done sets, and busy clears, within four ``clk``
cycles after a command completes, and STATUS.error within four ``clk`` cycles
after its cause. A core reset that falls within those cycles may leave the
flag clear. A PLAN completes within 720 ``clk`` cycles of its acceptance
(cin 64 with the gate pre-pass and every channel active). STATUS.error sets when a command is refused, a
configuration write is refused in the configuration window (below) or a stream
packet has an unknown type. STATUS.reset sets while the core is in reset and
the AXI4-Lite side is not. The three flags are cleared by writing 1 to them. A flag that sets in the
same cycle as its clearing write stays set.
The interrupt is ``irq = (done and IRQ_ENABLE[0]) or (error and
IRQ_ENABLE[1])``, driven from a ``clk`` flop. It follows a change of the
flags within four ``clk`` cycles.

A CONTROL write is accepted as a command when its code is 1 or 2, no command
is pending or running, the core is out of reset and the configuration is
valid: cin, cout and group within their ranges and out_w and out_h not zero.
Any other CONTROL write with WSTRB[0] set is refused and sets STATUS.error. Writes to LAYER,
BANKS, GATE_THR and OUT_SIZE while a command runs change only the registers,
because the core takes its own copy of the configuration when it accepts the
command.

A CONTROL write that arrives during a WEIGHTS or PARAMS packet is checked at
once but taken by the core only at the packet's TLAST (section 5). Between the
two the command is pending, and LAYER, BANKS, GATE_THR and OUT_SIZE are closed
to writes. This span is the configuration window, and it keeps the command's
copy equal to the configuration that was checked.

- The window opens at the ``axil_clk`` edge at which the accepted CONTROL write
  commits. It closes at the ``clk`` edge at which the core takes the command,
  which is the edge at which the core loads its copy of the configuration. The
  two clocks' rising edges are aligned, so every ``axil_clk`` edge is also a
  ``clk`` edge. The window holds every ``axil_clk`` edge after the opening edge
  up to and including the closing edge. A write commits at the ``axil_clk``
  edge after the one that takes the later of its AW and W, and a command that
  waits for a packet is taken at the third ``clk`` edge after the one that
  takes the packet's TLAST. Any other command, also one written during a
  WINDOW or unknown-type packet, is taken at the first ``clk`` edge after its
  commit, so its window holds no ``axil_clk`` edge.
- A write to LAYER, BANKS, GATE_THR or OUT_SIZE that commits at an edge of the
  window is refused, whatever its WSTRB: no byte of the register changes, B
  answers OKAY as for every write, and STATUS.error sets. A write that commits
  at the same edge at which the core takes the command is refused too. The
  command runs with the configuration that was checked at its CONTROL write.
  A write that commits at the first ``axil_clk`` edge after the closing edge
  changes the register, as during a running command.
- A read in the window returns the register's own value, which is the value
  that the command's copy takes.
- Writes to IRQ_ENABLE and STATUS keep their rules in the window. A CONTROL
  write in it is refused, since a command is pending (busy), and sets
  STATUS.error.
- The write is refused, not held. A held AXI4-Lite write would stall a host
  that writes the next layer's configuration before it starts the packet's
  transfer: the packet's TLAST would wait for the host and the host for B, and
  neither side could go on.
- A reset of either domain alone drops the pending command (specification,
  section 6.2) and ends the window. A core reset (``rst_n`` alone) ends it at
  the ``clk`` edge at which the core's synchronized reset asserts: a write that
  commits at that edge is refused, a write at any later edge changes the
  register, and the configuration registers keep their values. A register-side
  reset (``axil_rst_n`` alone) clears the registers to zero, and the slave
  accepts no write while that side is in reset. After either reset the window
  is closed until the next accepted CONTROL write, so the first write after the
  reset changes its register.

3 Stream input packets
======================

A packet on ``s_axis`` is a header beat followed by payload beats, and ends with
TLAST. A header that carries TLAST is an empty packet. The header's bits 63 to
60 give the type, as listed below.

=====  =======  ==================================================  ==============================================
Type   Name     Header fields                                       Payload
=====  =======  ==================================================  ==============================================
1      WEIGHTS  [8:0] first row, [16] identity                      eight beats per weight row
2      WINDOW   [0] wide                                            window bytes, eight per beat
3      PARAMS   [5:0] first channel, [9:8] slot                     one beat per channel
other  --       --                                                  accepted and dropped; STATUS.error sets
=====  =======  ==================================================  ==============================================

WEIGHTS. Beat b of a row carries channels 8b to 8b+7, channel 8b+i in byte i.
With identity set, byte i is written to lane 8b+i. Without it, the active
channels of the beat (after the last PLAN) are written in ascending order to
lanes P, P+1 and so on, where P is the number of active channels below 8b,
and the bytes of inactive channels are dropped. Lanes that a beat does not
write keep their contents. The row advances every eight beats, and beats past
row 511 are dropped. TKEEP is not used by WEIGHTS.

WINDOW. Byte n of the window is ``((wy * 10 + wx) * Cg + c)`` for window pixel
(wy, wx) of the 10 x 10 window and channel c of a group of Cg channels. Byte i
of payload beat k is window byte ``8k + i`` and is written only when TKEEP[i] is
set. A narrow window (wide = 0, at most 20 channels, 2,000 bytes) fills one slot
of 2,048 bytes. A wide window (21 to 40 channels) fills both slots as one
space of 4,096 bytes. Bytes past the space are dropped. The host sets wide
exactly when the group has more than 20 channels.

PARAMS. Bits 47 to 0 of each payload beat are the parameter word of one
channel, ``{threshold[23:0], shift[7:0], scale[15:0]}``. The channel advances
by one per beat, and beats past channel 63 are dropped. Only bits 4 to 0 of
shift are used.

4 Stream output
===============

Each output tile gives 64 pixels in raster order, and each pixel eight beats.
Beat b carries channels 8b to 8b+7, channel 8b+i in byte i. The byte's format
follows the RUN's copy of ``signed_out``, as listed below. An inactive channel
reads 0 in both formats.

==========  ===========  =========================================================
signed_out  Range        Byte
==========  ===========  =========================================================
0           0 to 127     unsigned value, bit 7 always 0
1           -128 to 127  two's complement
==========  ===========  =========================================================

TLAST is set on beat 7 of pixel 63 of every tile, and TKEEP is always 0xFF.
Pixels outside the feature map are sent like the others, and the host
discards them.

5 When requests meet
====================

The cases where requests can meet on one register, memory or port are listed
below with their outcome. Where no outcome is listed, the order is free and
either outcome is correct.

==========================================  ===================================================================
Requests                                    Outcome
==========================================  ===================================================================
Register write while a command runs         The register changes, the running command keeps its own copy.
LAYER write during a RUN with signed_out    The running RUN keeps the signed_out of its own copy for every
set or clear                                result beat, pooled update and its last tile. A read returns the
                                            written value at once. The next command accepted takes the new
                                            value.
RUN with signed_out set right after a RUN   Each RUN's results and pooled updates follow its own copy. The
with it clear, or the reverse               second RUN is accepted only after the first RUN's last beat, so
                                            no result of one is formatted by the other's setting. Either
                                            RUN's pooled updates add results clamped at zero (specification,
                                            section 3.7).
CONTROL write while busy                    Refused, STATUS.error sets, the running command is unaffected.
CONTROL write while the core is in reset    Refused, STATUS.error sets.
WEIGHTS packet during PLAN                  Held (header not accepted) until PLAN completes.
WEIGHTS packet during RUN, resident         Held until the RUN's last pass has read its last tap. It may then
                                            load while the last tile is still requantized.
WEIGHTS packet during RUN, reload           Held while a pass runs or while the next pass already has its weights.
                                            Only packets accepted after the RUN count for its passes. A packet
                                            that arrives when the last pass already has its weights is held
                                            until that pass has read its last tap, and then loads as outside a
                                            RUN.
WINDOW packet outside a RUN                 Held until a RUN is accepted.
WINDOW packet with its slot full            Held until the pass that reads the slot has read its last tap.
WINDOW packet during a RUN whose passes     Held until the next RUN is accepted.
all have their windows
PARAMS packet during PLAN or RUN            Held until the command completes.
CONTROL write during a WEIGHTS or PARAMS    The command waits until the packet's TLAST, then is accepted.
packet
Configuration write while a command is      Refused, STATUS.error sets, the command keeps the configuration
pending                                     checked at its CONTROL write (section 2).
WEIGHTS or PARAMS header while a command    Held until the command has been accepted, then follows the rules above.
is pending                                  A header taken at the first ``clk`` edge after the CONTROL write
                                            commits goes first, and the command waits for its TLAST.
Pass writes, stored-sum reads and the       One port: pass traffic first, the requantizer in the free cycles.
requantizer on the partial-sum memory       Tile T+1 writes pixel p only after the requantizer has read pixel p
                                            of tile T. Results are never lost or overwritten early.
Pooled-sum read and write                   A channel is read and written at most once per 64 cycles, so a read
                                            never meets a write of its own address.
Pre-pass reads of pooled sums               PLAN runs only when no RUN is busy, so the pre-pass always sees the
                                            previous RUN's final pooled sums.
Window slot write and pass read             Different macros for narrow windows; a wide window is written only
                                            when no pass reads either slot.
PLAN while a RUN's requantizer still runs   Impossible: a RUN stays busy until its last beat is accepted.
==========================================  ===================================================================

6 Tile pins
===========

``conv_tile`` has the pins listed below (LANES = 16). Every input goes
straight into a flop and every output comes from one. A cycle number means
the cycle in which a value is on the pin, and E(n) is the rising edge that
ends cycle n.

==============  ====  =====  ===========================================================================
Pin             Dir   Width  Function and timing
==============  ====  =====  ===========================================================================
clk             in    1      core clock
rst_n           in    1      reset from the top's synchronizer, active low
scan_en         in    1      scan shift enable and clock-gate test enable
scan_in         in    2      scan chain inputs
scan_out        out   2      scan chain outputs
w_data          in    128    weight byte of lane k in bits 8k+7 to 8k, with the tap on act_data
act_data        in    8      broadcast activation of the tap
ctl_first       in    1      first tap of a pixel; with every en_lane bit of the tap clear, a drain marker
ctl_last        in    1      last tap of a pixel
ctl_mode        in    2      taken with ctl_first for the pixel: bit 0 clear, bit 1 compare
en_lane         in    16     continue bits of the tap that is on w_data two cycles later
psum_shift      in    1      shadow chain shift, one cycle ahead of its psum_in value
ctl_thr_load    in    1      threshold chain shift, one cycle ahead of its psum_in value
psum_in         in    48     chain h input in bits 24h+23 to 24h; threshold input in bits 23 to 0
psum_out        out   48     chain h output: the shadow register of lane 8h
cmp_below       out   16     lane's sum below its threshold at the end of the last compared pixel
==============  ====  =====  ===========================================================================

During a RUN the top holds ctl_first, ctl_last and ctl_mode low at every
tile that holds no scheduled lane, so such a tile sees no active control pin
and its clock stays stopped (specification, section 8.2). The tile treats a
drain marker like a first tap whose en_lane bits are all clear.

A tap on the pins in cycle n enters the tile's input registers at E(n), its
partial products at E(n+1), the product register at E(n+2) and the
accumulator at E(n+3). At E(n+3) a first tap also swaps every lane's
accumulator into its shadow register, and the lane starts its sum from the
shadow register, or from zero when the pixel's clear bit is set. After a last
tap, cmp_below is updated at E(n+4) when the pixel's compare bit is set. A
shadow shift whose psum_shift is in cycle m-1 and psum_in in cycle m happens
at E(m+1): lane 8h+j takes lane 8h+j+1, and lane 8h+7 takes the input, so
eight shifts read out lanes 8h to 8h+7 in that order and leave the first
value shifted in at lane 8h. The threshold chain shifts the same way over all
16 lanes, lane 15 taking psum_in bits 23 to 0. The top never places a shift on
a swap edge.

After ``rst_n`` rises, ``psum_out`` and ``cmp_below`` read zero, and each
accumulator holds zero until its lane takes a tap. The first swap after a
reset therefore moves zero into all shadow registers, and a later swap does
the same for a lane that has taken no tap since the reset. The values of the
tile's registers after a reset are given in section 6.4 of the specification.
