.. ----------------------------------------------------------------------------
.. spec.rst  Specification of the Ondioline-CONV convolution engine
.. ----------------------------------------------------------------------------

==================================
Ondioline-CONV Specification
==================================

1 Design
========

Ondioline-CONV computes INT8 convolution layers for a low-power image
classifier, one 8 x 8 output tile at a time. Its MAC array has 64
output-channel lanes in four copies of one hardened tile. In every cycle one
activation byte is broadcast to all lanes and each lane takes its own weight
byte, so a 3x3 layer with 32 input and 64 output channels yields one output
pixel every 9 x 32 = 288 cycles, which is 2,304 ns at 125 MHz (8.00 ns).

Before each layer a gate pre-pass scores every output channel from the pooled
outputs of the previous layer and switches low-scoring channels off. The
channel scheduler packs the remaining channels into the lowest lanes, and
unscheduled lanes are not clocked. Within a layer, a lane whose partial sum
after the first input-channel group falls below its channel threshold skips
the remaining groups for that pixel. Gating saves power and never changes the
cycle count of a pass.

The design has two levels, whose module names are used unchanged in the RTL
and, with the suffix ``_125``, in the sign-off configurations, limits,
design descriptions and build folders of the 125 MHz grade.

=========  ===========  ===========================================================
Level      Module       Instances
=========  ===========  ===========================================================
top        conv_top     one
partition  conv_tile    u_tile0 (north-west), u_tile1 (north-east), u_tile2 (south-west), u_tile3 (south-east)
=========  ===========  ===========================================================

Tile t holds lanes 16t to 16t+15. The lane count per tile is the RTL parameter
``LANES`` and is 16. The weight memories deliver exactly 64 bytes a cycle and
a layer has at most 64 output channels, so 64 lanes are both necessary and
sufficient.

This specification describes revision 2, the 125 MHz speed grade. Release
1.5 (commit 9b9994f) is the same design at 118 MHz (8.47 ns). Revision 2
keeps its function, outlines, memories, lane count, pin plan and port delays
in ns, and holds the LAYER field ``signed_out``, the configuration window
and the spare cells in its base design. Revision 2 has not yet been laid
out. Figures measured on a layout in this document are therefore those of
the 118 MHz part, from run release_1_5 or from the earlier run named beside
them, and are marked so.

The files of revision 2 are listed below.

==============================================  ==================================  =================================
Item                                            Tile                                Top
==============================================  ==================================  =================================
locked limits                                   signoff/conv_tile_125.limits.toml   signoff/conv_top_125.limits.toml
sign-off, flow platform's cell views            signoff/conv_tile_125.toml          signoff/conv_top_125.toml
sign-off, kit's cell views (revision 0.1.4)     signoff/conv_tile_125_kit.toml      signoff/conv_top_125_kit.toml
design description                              designs/conv_tile_125.json          designs/conv_top_125.json
build folder                                    build/conv_tile_125                 build/conv_top_125
==============================================  ==================================  =================================

The ports, registers and stream formats are in the interface document
(``doc/interface.rst``), and integration notes in ``doc/integration.rst``.

2 Data formats
==============

Activations and weights are signed INT8. Each lane accumulates into a signed
24-bit accumulator that saturates at every addition to the range -2^23 to
2^23-1. Each output channel has a parameter word in the parameter memory:

=========  ======  ==========================================================
Field      Bits    Meaning
=========  ======  ==========================================================
threshold  47:24   signed; a lane continues past the base pass when its sum is not below it
shift      23:16   right shift of the requantizer; bits 7 to 5 are ignored
scale      15:0    unsigned multiplier of the requantizer
=========  ======  ==========================================================

Pooled sums are unsigned 32-bit values that wrap modulo 2^32.

3 Layer operation
=================

The engine reacts only to register commands and stream packets. A layer is
run by the host as follows.

1. PARAMS packets load the layer's parameter set into one of four slots.
2. If the layer has a gate, a WEIGHTS packet in identity layout loads the
   gate weights into rows 0 to cin-1, one row per input channel.
3. PLAN runs the gate pre-pass when gate_en is set and then schedules the
   channels (sections 3.1 and 3.2).
4. WEIGHTS packets in packed layout load the layer's weights (section 3.3),
   unless the layer is in reload mode.
5. RUN computes every output tile. For each tile and each input-channel group
   in turn the host sends a WINDOW packet, preceded in reload mode by that
   group's WEIGHTS packet.

RUN completes when the last result beat has been accepted on ``m_axis``, so
the next layer's PLAN always sees the finished pooled sums.

3.1 Gate pre-pass
-----------------

The pre-pass is a 1x1 pass of one pixel with cin taps over all 64 lanes, with
lane c standing for channel c. Tap i takes the activation
``a_i = min(127, pool[pool_rd_bank][i] >> pool_shift)`` and weight row i.
Each lane's score starts at zero and accumulates ``sat24(score + w * a_i)``
for i = 0 to cin-1 in that order. Every lane's threshold is the layer's gate
threshold. Channel c is active when c < cout and its score is not below the
gate threshold. Without gate_en, channel c is active when c < cout.

3.2 Scheduling
--------------

Lane k takes the k-th active channel in ascending order. The number of active
channels is n_active, and lanes at or above n_active are unscheduled and never
enabled. Each scheduled lane's threshold is loaded from the threshold field of
its channel in the parameter slot that PLAN was given. The active mask and
n_active are readable in the ACTIVE and MASK registers, and hold until the next
PLAN or a core reset, which leaves no channel active.

3.3 Weight layout and residency
-------------------------------

The weight memory has 512 rows of 64 lanes. Row r holds one tap's weights for
every lane. A packed WEIGHTS beat writes the active channels among its eight
into consecutive lanes after byte compaction and one rotation. Because the
packing is monotonic, the bytes land in at most two adjacent weight macros.

The weights stay resident for all output tiles of a layer when the layer has
at most 512 taps (K x K x cin, so 3x3 layers up to 56 input channels). A larger
layer is in reload mode: each group of each output tile gets its own WEIGHTS
packet, sent after the RUN is accepted with its first row set to 0, and the
array stalls while it loads.

3.4 Passes, groups and taps
---------------------------

The layer's cin input channels are split into G = ceil(cin / group) groups.
Group g has Cg = group channels, except the last, which takes the remainder.
Each output tile needs one pass per group, and pass 0 is the base pass.

Within a pass the pixels run in raster order (pixel p = 8y + x). Each pixel
has T = K x K x Cg taps, ordered by kernel row ky, then kernel column kx, then
channel c. Tap (ky, kx, c) of group g reads:

============  ==================================================================
Item          Value
============  ==================================================================
weight row    resident: K*K*group*g + (ky*K + kx)*Cg + c; reload: (ky*K + kx)*Cg + c
window byte   3x3: ((y+ky)*10 + (x+kx))*Cg + c; 1x1: (y*10 + x)*Cg + c
============  ==================================================================

Each lane accumulates ``acc = sat24(acc + w * a)`` at every tap. The base pass
starts every sum from zero. A later pass continues from the sum that the
previous pass stored.

3.5 Threshold skip
------------------

At the end of the base pass of pixel p, lane k continues when it is scheduled
and its sum is not below its threshold (signed). The 64 bits form the pixel's
continue word. In every later pass a lane whose bit is clear is not clocked
and its stored sum is not rewritten, so its output is requantized from the
base sum. With one group there is no later pass.

3.6 Requantization
------------------

The requantizer walks the channels of each pixel in ascending order. A running
count of active channels gives each channel's lane. The result of an active
channel with final sum S is

::

   sh    = shift[4:0]
   round = (sh == 0) ? 0 : 2^(sh-1)
   v     = (S * scale + round) >>> sh        (41-bit signed intermediate)
   y     = min(127, max(0, v))               (signed_out clear)
   y     = min(127, max(-128, v))            (signed_out set)

and an inactive channel gives 0. The product and rounding term need 41 signed
bits at S = 2^23 - 1, scale = 65,535 and sh = 31.

``signed_out`` is LAYER bit 26 (interface document, section 2) in the copy of
the configuration that the RUN took when it was accepted. With it set, the
result byte is y in two's complement, so that the last layer of the
classifier can give signed class scores. With it clear, every result lies
in 0 to 127. The requantizer forms a negative result on a path of its own
beside the clamped one, and each result byte is the OR of the two with the
sign in bit 7.

3.7 Pooled sums
---------------

Every result of channel c, clamped below at zero, is added to
pool[pool_wr_bank][c] when its pixel lies inside the feature map. Output tile
t has column tx = t mod TX and row ty = t div TX, with TX = ceil(out_w / 8),
and pixel (x, y) of the tile counts when 8tx + x < out_w and 8ty + y < out_h. The first update of each channel in
a RUN (tile 0, pixel 0, always inside) overwrites the old value. An inactive
channel adds 0. Results outside the map are still sent on the stream.

A negative result of a RUN with ``signed_out`` set adds 0, and its first
update writes 0. A bank therefore holds the same sums whichever setting the
RUN had, and the gate pre-pass of a later PLAN reads a bank that a signed RUN
wrote exactly as section 3.1 gives.

3.8 Output tiles
----------------

A RUN computes NT = TX x TY output tiles in raster order, with
TY = ceil(out_h / 8). Each tile's results leave as 512 beats (section 4 of the
interface document).

4 Micro-architecture
====================

4.1 Units
---------

Each unit is one module in one file. SRAMs, clock gates and reset
synchronizers are used only through wrappers.

================  =====  ==========================================================================
Module            Level  Function
================  =====  ==========================================================================
lane              tile   weight register, operand isolation, radix-4 Booth partial products, 4-2
                         compressor tree, product register, saturating accumulator, shadow and
                         threshold registers, compare, lane clock gate and its enable pipeline
booth_encoder     tile   the broadcast activation as four radix-4 Booth digits, once per tile
conv_tile         tile   port registers, lane array, shadow and threshold chains, tile-level gates
weight_feeder     top    weight memories, packed writes, read addressing, per-lane capture registers
act_feeder        top    window memories, window addressing, pooled-sum source of the pre-pass,
                         activation and control pipeline to the tiles
psum_path         top    partial-sum memories, shadow-chain traffic, masked writes, interlock
requantizer       top    parameter and pooled-sum memories, requantization with clamped and signed
                         result paths, pooled update, result beats
chan_sched        top    mask, schedule, threshold loading, gate-bit memory, continue words
sequencer         top    commands, tile, pass, pixel and tap counters, window slots, stalls, drains
stream_in         top    AXI4-Stream input, packet decode, memory writes
stream_out        top    AXI4-Stream output with a two-entry skid buffer
axil_regs         top    AXI4-Lite slave, registers, configuration window, command handshake,
                         interrupt
clock_gate        both   wrapper of sg13g2_slgcp_1
reset_sync        top    reset synchronizer of one clock domain
sram_*            top    wrappers of the five macro kinds
================  =====  ==========================================================================

4.2 Array pipeline
------------------

The weight path sets the array's pipeline. A tap is issued into the
sequencer's edge-0 register and reaches the accumulator six edges later, the
architecture's limit, with one cycle for the accumulate-and-saturate loop.

====  ==========================================  ==========================
Edge  Register                                    Place
====  ==========================================  ==========================
0     tap register (weight row, window address)   sequencer, spine
1     SRAM address latch                          weight and window macros
2     weight capture register, activation stage   at the macros' pins
3     tile input register (per lane, gated)       tile pin edge
4     partial products compressed to two rows     lane
5     product register                            lane
6     accumulator                                 lane
====  ==========================================  ==========================

The edge-2 to edge-3 cycle is the only one spent on the bus between the
weight macros and the tiles (at most 1.4 mm). The activation path is delayed
to meet the weights at edge 3. The continue bits of a tap leave the edge-0
register directly for the tiles' ``en_lane`` pins, two cycles ahead of the
tap.

4.3 Lane clock gate
-------------------

A lane's continue bit travels down its pipeline beside the data, one flop per
stage. The lane's gate is enabled for an edge when any of its registers must
take a continuing tap at that edge, so the last taps of a continuing pixel
still reach the accumulator when the next pixel stops, and a restarting
pixel's first taps are not lost. Because the bits arrive two cycles ahead of
the tap, the OR of the stage bits is formed from registers only and feeds one
enable flop beside the gate, with no logic between that flop and the gate.
The gate sees less clock latency than the flops behind it, so the enable path
has the whole period less the subtree's insertion delay. The enable pipeline's
own flops (all but the pin register) sit behind a second, small gate per lane
that is open only while any of their bits is set, so an idle or unscheduled
lane clocks nothing but its pin register.

4.4 Shadow registers and partial sums
-------------------------------------

Each lane has a shadow register beside its accumulator. At the first tap of a
pixel the two are swapped with no idle cycle: the accumulator starts from the
shadow register, which holds the pixel's stored sum (or from zero in the base
pass), and the shadow register takes the finished sum of the previous pixel.
The shadow registers of a tile form two chains of eight lanes and sit on one
tile-level gate, enabled on swap and shift edges only, so a stopped lane's
frozen register can never corrupt its neighbours.

Between two swaps the partial-sum path shifts each chain eight times. The
previous pixel's sums leave, are written to the partial-sum memory with a bit
mask from that pixel's continue word, and the next pixel's stored sums are read
and enter. This needs eight writes and up to eight reads, so a pixel lasts at
least 24 cycles from its first tap to the next pixel's first tap, which
leaves eight cycles for the requantizer. The sequencer stretches shorter
pixels with bubbles, during which every lane's operands are held.

When the next pixel's first tap cannot follow the last tap at once, the
sequencer sends a drain marker (a first flag with no tap) in the next cycle.
It swaps the finished sums into the shadow registers so that they reach the
memory without waiting for the next pixel. Passes and tiles otherwise follow
each other with no bubble.

The partial-sum memory holds one output tile. Row ``8p + j`` holds in field f
(bits 24f+23 to 24f of the 192-bit row formed by the three macros, macro m
holding byte m of every field) the sum of lane 8f + j.

4.5 Requantizer overlap and interlock
-------------------------------------

The requantizer of tile T overlaps the passes of tile T+1. Tile T+1's write
of pixel p waits until the requantizer has read pixel p of tile T, and the
array stalls meanwhile, so a back-pressured output stream stalls the array
instead of losing sums. Requantizer reads take the memory in the cycles that
pass traffic leaves free. With m_axis_tready high the requantizer takes 68
``clk`` cycles a pixel, and up to 76 while tile T+1's base pass shares the
memory port, and tile T+1's passes slow to that pace wherever they would write
a pixel that it has not yet read.

4.6 Continue words
------------------

The base pass compares every lane's sum with its threshold at the end of each
pixel. The 64 results, masked by the scheduled lanes, are written to row p of
the gate-bit memory. In every later pass the word is read ahead of the pixel
and drives ``en_lane``. The weight capture registers are gated per lane by the
same bits, and a weight macro whose eight lanes are all stopped or
unscheduled is not enabled for that pixel.

The byte gates take ``en_lane`` one edge late from a register per lane. These
registers sit behind one gate per weight macro, which is opened only in a
cycle in which one of that macro's eight ``en_lane`` bits differs from its
register. They therefore always hold the previous cycle's bits, and are not
clocked while the continue bits stay put.

4.7 Window slots
----------------

The window memory has two slots of 2,048 bytes, one per macro, each holding a
10 x 10 window of up to 20 channels. While a pass reads one slot, the next
group's or next tile's window is written into the other, so a layer with groups
of up to 20 channels never waits for a window. A group of 21 to 40 channels
uses both slots as one window and waits for its load. Narrow windows
alternate between the slots, starting with slot 0 at each RUN and after each
wide window. A slot is full from its packet's TLAST until the pass that reads
it has read its last tap.

5 Memories
==========

All sixteen macros are kit SRAMs behind one wrapper per kind. The wrappers tie
the BIST inputs low and A_DLY high, and hold the enables low in test mode.

==============  ===============================  =====  ====================================================
Memory          Macro                            Count  Organization
==============  ===============================  =====  ====================================================
weights         RM_IHPSG13_1P_512x64_c2_bm_bist  8      row = tap; macro m byte j = lane 8m+j
partial sums    RM_IHPSG13_1P_512x64_c2_bm_bist  3      row = 8p + j; field f = lane 8f+j; macro m = byte m
window          RM_IHPSG13_1P_512x32_c2_bm_bist  2      slot s = macro s; byte address 4w + b
gate bits       RM_IHPSG13_1P_64x64_c2_bm_bist   1      row = pixel; bit k = lane k continues
parameters      RM_IHPSG13_1P_256x48_c2_bm_bist  1      row = 64 x slot + channel
pooled sums     RM_IHPSG13_2P_256x32_c2_bm_bist  1      row = 64 x bank + channel; port A reads, port B writes
==============  ===============================  =====  ====================================================

A macro port is enabled only in a cycle in which it is read or written, and a
write cycle never reads. The wrappers hold the read enable low whenever the
write enable is high, so the kit's write-through never passes a written word
to the read data. A weight macro is read only for a tap that one of its eight
lanes takes. It latches the tap's address in the cycle in which the tap's
en_lane bits are on the tile pins (sections 4.2 and 4.6).

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The AXI4-Lite interface and its registers run on ``axil_clk``, everything else
on ``clk``.

=========  ========  =========  ==========================================================
Clock      Period    Frequency  Source
=========  ========  =========  ==========================================================
clk        8.00 ns   125 MHz    the chip's clock unit
axil_clk   16.00 ns  62.5 MHz   the same unit, clk divided by two, rising edges aligned
=========  ========  =========  ==========================================================

Release 1.5 runs the same clocks at 8.47 ns and 16.94 ns. Every path of one
clock therefore loses 0.47 ns of setup slack in revision 2, so a path with
less than 0.47 ns of slack in release 1.5 must be made faster.

The two clocks are synchronous, so paths between them are timed as ordinary
paths (8.00 ns at worst) and need no synchronizer. The clock tree balances
``axil_clk``'s sinks to ``clk``'s insertion delay at the crossing registers.
Delay buffers at the ``axil_clk`` root set the balance at the clock tree
stage, and after detailed routing some are taken out again until the gap on
the extracted wires is under half a buffer.

The SRAMs are clocked ahead of the registers that take their read data. The
kit's Liberty gives a clock-to-output delay at the slow corner of 6.27 to
6.73 ns for the 512-word macros and 5.04 to 5.57 ns for the others. With the
5% late derate the slowest read takes 7.06 ns of the 7.75 ns that the period
leaves after the setup uncertainty, before any wire or capture setup. The
clock tree builder therefore takes the macro clock pins as sinks of its own
and clocks them ahead of the registers, by about 2 ns in release 1.5. In
revision 2 this lead must be at least 1.56 ns at every macro.

6.2 Resets
----------

Each clock has its own reset, ``rst_n`` and ``axil_rst_n``. Each reset passes
through two flops of its own domain on assertion and on release, so the
synchronized reset changes only on clock edges. This timed signal goes to the
registers that cross to the other clock, which are cleared synchronously, and
to the other domain. One cycle later it reaches the asynchronous reset pins of
the rest of its domain. Either reset clears both sides of the command
handshake, so no command or completion is invented and a command not yet
accepted is dropped.

What each reset alone does is listed below.

==============  =================================================================================
Reset           Effect
==============  =================================================================================
rst_n alone     Every ``clk`` register resets: the engine is idle, no channel is active, a stream
                packet in progress is lost, the output stream is emptied and m_axis_tvalid is low,
                s_axis_tready is low. A running command is aborted without completion, and a
                pending one is dropped: the configuration window ends at the ``clk`` edge at
                which the synchronized reset asserts (interface, section 2).
                Memories keep their contents and the configuration registers keep their values.
                STATUS.reset sets.
axil_rst_n      Every ``axil_clk`` register takes its reset value (configuration, flags and
alone           interrupt enables zero) and the AXI4-Lite outputs are low. A CONTROL write not yet
                accepted by the core is dropped and the configuration window ends. A running
                command continues with its own copy of
                the configuration and reports its completion in STATUS.done.
both            Everything above. The value of STATUS.reset afterwards is not specified.
==============  =================================================================================

Each reset must be held low for a minimum length, long enough to pass its
synchronizer, to be seen by the other domain, and to clear every pipeline and
handshake behind it.

============  ====================  ========  ==========================================================
Reset         Minimum low time      125 MHz   Derivation
============  ====================  ========  ==========================================================
rst_n         8 clk cycles          64 ns     2 synchronizer flops, 1 to the reset pins, 2 for one
                                              axil_clk edge to see it, and 3 cycles of margin
axil_rst_n    4 axil_clk cycles     64 ns     2 synchronizer flops, 1 to the reset pins, 1 of margin
============  ====================  ========  ==========================================================

No port accepts a transfer while the logic behind it is in reset. After a
reset rises, its domain's ports accept nothing for up to four cycles of that
domain's own clock. A completion that falls while the AXI4-Lite side is in
reset is not reported.

6.3 Modes and scan
------------------

The design has two modes, set by case analysis.

=======  ================  ========================================
Mode     Clocks            Held
=======  ================  ========================================
func     as in 6.1         scan_en = 0, test_mode = 0
shift    both at 40 ns     scan_en = 1, test_mode = 1
=======  ================  ========================================

Every flop is a scan flop. ``test_mode`` bypasses the reset synchronizers and
holds the SRAM enables low. In shift mode the chip's clock unit bypasses its
divider, so both clock ports run at 40 ns. Clock gates are sg13g2_slgcp_1 with
``scan_en`` on their test enable. The top has eight chains, and chains 2t and
2t+1 pass through tile t's two chains. A lockup latch sits wherever a chain
changes clock or crosses a tile boundary, and no chain ends on a
synchronizer's first stage.

6.4 Tile reset values
---------------------

A tile is reset by its ``rst_n`` pin, the core's synchronized reset. The
values that the tile's registers must hold after it are set by what the
first pixel after the reset must see and by what the tile's outputs show
before any pixel runs. The first pixel must receive only its own taps, and
no swap, shift, threshold load or compare may happen that its pins did not
request. Its sum starts from zero by its clear bit (section 3.4, and the
pre-pass of section 3.1 likewise), so it needs no stored value.

The first swap after a reset moves every lane's accumulator into its shadow
register, and from there the values leave on the chain. A lane that has
taken no tap since the reset, such as an unscheduled lane, moves the same
value again at every swap. The accumulator's value after reset must
therefore be defined, and it is zero, the sum of no taps.

The table below gives each group of tile registers and its value after a
reset. A group marked "any" is never seen at a pin or in a sum before it is
written, for the reason given.

=============================  ===========  ============================================================
Register group                 After reset  Reason
=============================  ===========  ============================================================
control pin registers (first,  clear        A set flag would start a swap, shift, load or compare that
last, mode, shift, load)                    no pin requested.
flag pipeline and tile gate    clear        As above, and every tile-level clock gate is shut until a
enables                                     pin is active (section 8.2).
lane enable pipeline (the      clear        No tap is in flight, so no product reaches an accumulator
continue bits from the                      before the first tap after the reset, and both lane gates
en_lane register to the                     are shut until the lane's en_lane bit is set.
accumulator, both gate
enables)
accumulators                   zero         Moved into the shadow registers by every swap until the
                                            lane takes a tap, as stated above.
shadow registers               zero         ``psum_out`` shows the shadow registers of lanes 0 and 8, so
                                            it reads zero until the first swap. Shifts follow swaps
                                            only, so the other lanes are overwritten by that swap
                                            before they could leave.
compare flags                  zero         ``cmp_below`` comes straight from them, so it reads zero (no
                                            lane below) until the first compare.
thresholds                     any          A compare reads a threshold only after one has been loaded.
                                            The pre-pass loads all 16 lanes of every tile. A tile with
                                            a scheduled lane has its lane 0 scheduled, because channels
                                            are packed into the lowest lanes, and lane 0 is reached
                                            only after 16 shifts, which load every lane. A core reset
                                            leaves no channel scheduled (section 3.2).
activation, weight, partial    any          Operand isolation holds the multiplier while no tap is in
product and product                         stage 3. The accumulator takes a product and its base
registers, accumulator base                 select only at the edge after the tap loaded them.
select
chain input register           any          Loaded at the edge before each shift or threshold load that
                                            reads it.
clear and compare bits of the  any          Taken with every pixel's first tap.
pixel
clock-gate latches             any          They have no reset. Each takes its enable, which is clear
                                            after reset, in the first low phase of ``clk``.
=============================  ===========  ============================================================

The RTL clears every tile register asynchronously to zero while ``rst_n`` is
low, which meets every row of the table.

7 Floorplan
===========

The floorplan follows the weight bus. It is sized from the first synthesis of
each level; the figures and the runs that made them are in section 7.3.

7.1 Top
-------

The top is a rectangle of aspect 1.25:1 at 56% starting utilization, counted
as standard-cell area plus macro and tile outline area over the core area.
The tiles stand 2 x 2 in the center around a vertical spine, with their pins
on the long edge facing the spine. Tiles 1 and 3 are tile 0 mirrored about the
vertical axis, and the channels between tiles 0 and 2 and between tiles 1 and
3 are plain and at most 25 um wide.

The spine holds the eight weight macros, rotated, in four columns of two.
Columns A and D face the tiles' pin edges across the west and east channels
and hold the near macros (macro 2t of tile t). Columns B and C face each other
across the center channel and hold the far macros (2t+1), whose buses cross
two columns on Metal5, which is free over the macros. The capture registers
sit at each macro's pins. The partial-sum macros stand in a row north of the
spine with their pins south, above the partial-sum path and the requantizer.
The window and gate-bit macros stand south of the spine with their pins north,
beside the activation feeder and the lane-enable registers. The west band holds
the parameter and pooled-sum macros, rotated with their pins east, and the
stream, AXI4-Lite and interrupt logic beside the west pins. Spare area goes to
the spine channels, where the weight bus runs.

7.2 Tile
--------

The tile is a rectangle of aspect 1.4:1 at 62% starting utilization, with its
long side facing the spine. All pins are on that edge, ordered by lane. The
lanes are horizontal strips stacked along the pin edge, lane k beside its own
pins, and the Booth encoder and control registers sit at mid-height beside
the pin edge. The tile routes signals on Metal1 to Metal4 and carries power on
Metal5.

Every tile input goes straight to a flop and every output comes straight
from one, so each path across the tile's edge has one part in the top and
one in the tile. The tile is closed alone against port budgets, which give
the top's part of the clk period. A budget counts from the mean clock
arrival at the tile's registers, and both levels time setup with 0.25 ns of
uncertainty, so at clk 8.00 ns the two parts of a path share 7.75 ns.

The top's part of an input path is the time by which the top's launching
register is clocked after the tile's mean, plus that register's
clock-to-output delay and the wires and buffers up to the tile pin. The
top's part of an output path is the wires and buffers from the tile pin to
the top's capturing register and its setup time, plus the time by which
that register is clocked before the tile's mean. The tile's part is what
remains. It must hold the tile's own path between its pin and its port
register, with the input or output buffer, hold buffers and the skew of
that register against the mean.

The figures below are the worst of each group over the four tiles, in ns.
They were measured at the slow corner in functional mode on the routed
layouts of release 1.5, in flat timing on the sign-off extraction with the
constraints at clk 8.00 ns. Wire and cell delays do not change with the
period, but the path into a scan lockup latch ends half a period after the
clock edge, so it is given at 8.00 ns. Each budget is set so that the worst
top part and the worst tile part under it keep margins of about the same
size. The reset path sets the input budget. The output budget stays at
5.5 ns, which leaves 1.27 ns to the top's worst output path and 1.04 ns to
the tile's.

==================  ===========================  =====  =====  =====  ======  ======  =====  ======
Group               Ports                        Clock  Path   Top    Budget  Top     Tile   Tile
                                                 term          part           margin  part   margin
==================  ===========================  =====  =====  =====  ======  ======  =====  ======
weights             w_data                       0.15   1.87   2.02   5.00    2.98    1.18   1.57
activation          act_data                     0.29   0.43   0.72   5.00    4.28    0.71   2.04
control             ctl_first, ctl_last,         0.19   2.11   2.30   5.00    2.70    0.69   2.06
                    ctl_mode, ctl_thr_load
enables             en_lane                      0.18   1.99   2.17   5.00    2.83    0.73   2.02
shadow chain in     psum_in, psum_shift          0.30   3.40   3.70   5.00    1.30    0.85   1.90
reset               rst_n                        0.23   4.15   4.38   5.00    0.62    2.12   0.63
scan chain in       scan_in                      --     5.76   5.76   6.25    0.49    0.75   0.75
shadow chain out    psum_out                     0.07   1.52   1.59   5.50    3.91    1.08   1.17
compare             cmp_below                    0.14   3.26   3.40   5.50    2.10    1.11   1.14
scan chain out      scan_out                     0.14   4.09   4.23   5.50    1.27    1.21   1.04
==================  ===========================  =====  =====  =====  ======  ======  =====  ======

The clock term is the launching register's lateness for an input and the
capturing register's earliness for an output. The path holds the rest of
the top's part. The top margin is the budget less the top's part, and the
tile margin is 7.75 ns less the budget less the tile's part.

The reset path is a recovery check, from the top's core reset synchronizer
through its buffer tree to every tile register. The chain inputs come
straight from the top's own scan ports, so their top part is the top's
functional budget on ``scan_in`` (3.8 ns) and 1.96 ns from the port to the
tile pin, and their budget is set apart from the others. The scan lockup
latches at the tile outputs open on the falling edge of ``clk``. In shift
mode the functional ports keep these budgets, and the scan ports take the
tester's 10 ns. Every minimum budget is 0 ns, because hold across the
tile's edge does not depend on the period and is checked in flat timing.

The constraints of both modes take these budgets from
``constraints/periods.sdc``, beside the clock periods, and the tile's
sign-off configurations state the same figures. The figures were taken
from layouts built for clk 8.47 ns, so they must be measured again on the
layouts of this clock before the budgets are frozen.

7.3 Sizes
---------

The plan's estimates (flops at 63.5 um2, other cells at 10 um2) are replaced
by the counts of the first synthesis of each level, recorded in the runs
named in the table. Every flop becomes a scan flop at the floorplan, and the
area with scan flops sizes the core.

=====================  ===============================  ======================================  ==================
Item                   Plan estimate                    First synthesis                         Run
=====================  ===============================  ======================================  ==================
tile cells             2,200 flops + 14,200 others      11,471 (2,200 flops, 21 clock gates)    conv_tile_place
tile cell area         282,000 um2                      197,883 um2, 229,838 um2 with scan      conv_tile_place
tile core at 62%       570 x 798 um                     512.64 x 718.20 um                      conv_tile_place
top cells (own logic)  2,800 flops + 12,700 others      13,080 (3,800 flops)                    conv_top_place
top cell area          305,000 um2                      328,477 um2 with scan                   conv_top_place
top core at 56%        3,045 x 2,436 um                 2,944.80 x 2,354.94 um                  conv_top_place
SRAM area              2,028,000 um2                    2,028,146 um2 (macro LEFs)              --
=====================  ===============================  ======================================  ==================

The outlines follow from these areas. The tile core holds 228,330 um2 of
cells with scan flops (the synthesis that sized it) at 62%, so 368,270 um2,
and at 1.4:1 it is 512.9 um wide, rounded to 512.64 x 718.20 um on the site
and row grid. The frozen tile RTL synthesizes to 229,838 um2 with scan
flops, which fills that core to 62.4%, inside the band of one point, so the
tile outline was kept at the freeze. The top core was first sized from
340,517 um2 of own cells with scan flops to 2,944.80 x 2,354.94 um. The
frozen top RTL synthesizes to 13,261 cells (3,816 flops), 287,496 um2 with
scan flops, which left that core at 55.3%. The top core was therefore sized
again from the frozen netlist: its own cells, the SRAMs (2,028,146 um2) and
four tile outlines (4 x 379,021 um2) at 56% give 6,842,350 um2, and at 1.25:1
it is 2,924.64 x 2,339.82 um (run freeze_signoff).

The tile's logic is smaller than planned because the lanes' multipliers and
accumulators map to about 9.7 um2 a cell, and 16 lanes per tile remain the
design point (section 1). The planned sizes in the limits (16,400 tile cells,
15,500 top cells) stay as the specification's reference for the size check.

7.4 Outlines and pins
---------------------

The outlines below are fixed from the frozen netlists, and revision 2 keeps
them: the die areas are goals of its locked limits. The die adds the core
margins of each level (4.80 x 3.78 um in the tile, 14.40 x 11.34 um at the
top) on every side.

=====  ======================  ==============  ======================  ==============  ===========
Level  Die                     Die area        Core                    Core area       Start
=====  ======================  ==============  ======================  ==============  ===========
tile   522.24 x 725.76 um      379,021 um2     512.64 x 718.20 um      368,178 um2     62.4%
top    2,953.44 x 2,362.50 um  6,977,502 um2   2,924.64 x 2,339.82 um  6,843,131 um2   56.0%
=====  ======================  ==============  ======================  ==============  ===========

Every pin of the tile is on its east edge on Metal3, in 17 equal bands from
south to north: lanes 0 to 7, the shared control band, and lanes 8 to 15.
Each lane band holds that lane's weight byte, enable and compare bit. The
partial-sum chain leaves at lanes 0 and 8 and enters at lanes 7 and 15. The
control band holds the activation byte, the control pins, the clock, reset
and scan pins. Tiles 1 and 3 are mirrored, so every tile's
pin edge faces the spine.

Every port of the top is on its west edge on Metal3, in eight equal bands
from south to north, listed below.

====  ==========================================================================
Band  Ports
====  ==========================================================================
1     scan_in[7:0], scan_out[7:0]
2     s_axis_tdata[31:0]
3     s_axis_tdata[63:32], s_axis_tkeep, s_axis_tlast, s_axis_tvalid, s_axis_tready
4     clk, rst_n, scan_en, test_mode, axil_rst_n, axil_clk
5     AXI4-Lite write address, write data and write response channels
6     AXI4-Lite read address and read data channels, irq
7     m_axis_tdata[31:0]
8     m_axis_tdata[63:32], m_axis_tkeep, m_axis_tlast, m_axis_tvalid, m_axis_tready
====  ==========================================================================

7.5 Spare cells
---------------

Both levels carry spare cells in their base layers, so that a later logic fix
can be made in the metal layers alone. The spares stand in clusters of the
same 18 cells on a regular grid over each level's rows. In revision 2 the
layout flow places them as part of the base design. Release 1.4 and 1.5 had
the same clusters, added to finished layouts by ECO spares (integration
notes, section 8).

Each cluster holds the cells below. The widths are those of the platform's
cell LEF, at the row height of 3.78 um.

=================  =====  ===========  ==========
Cell               Count  Inputs tied  Width (um)
=================  =====  ===========  ==========
sg13g2_nand2_2     2      4            2.88
sg13g2_nor2_2      2      4            2.88
sg13g2_inv_2       2      2            1.92
sg13g2_buf_4       1      1            3.84
sg13g2_a21oi_2     1      3            3.84
sg13g2_o21ai_1     1      3            2.40
sg13g2_mux2_2      1      3            5.28
sg13g2_xor2_1      1      2            3.84
sg13g2_and2_2      1      2            2.88
sg13g2_or2_2       1      2            2.88
sg13g2_sdfrbpq_1   1      5            16.80
sg13g2_tielo       4      --           1.92
=================  =====  ===========  ==========

A cluster takes 64.80 um of row, or 244.94 um2. The flop is the design's
own scan flop, since the flow does not use sg13g2_dfrbp cells.

The number of clusters at each level was set from its standard-cell area at
release 1.3, about 1% in the tile and 1.5% in the top, and revision 2 keeps
these counts. The table below gives the counts and the grids of the 118 MHz
layouts (run eco_spares).

=====  ===========  ========  ==========  =====  ==========  ================
Level  Cell area    Clusters  Spare area  Share  Grid        Pitch
=====  ===========  ========  ==========  =====  ==========  ================
tile   250,380 um2  10        2,449 um2   0.98%  2 x 5       256.32 x 143.64 um
top    442,391 um2  27        6,613 um2   1.49%  9 x 6       324.96 x 389.97 um
=====  ===========  ========  ==========  =====  ==========  ================

In the 118 MHz layout the tile's cells and spares fill 252,829 um2 of its
368,178 um2 core, a routed utilization of 68.67% against the flow's ceiling
of 70% placed. That is the reason for the smaller share in the tile, and it
leaves about 4,900 um2 of the tile's core for the cells that revision 2's
timing repair adds. The top stands at 58.35%, counted with its SRAMs and
tiles.

The grid cuts the rows' extent into equal cells, and a cluster stands at the
same place in each cell, given in tenths of the pitch. Where that place falls
off the rows, the cell gets no cluster. Rows are cut under every SRAM and
tile and their 10 um halos, and in the plain channels between tiles 0 and 2
and between tiles 1 and 3, so no cluster stands there or in any other
keep-out or blockage. Of the grids with pitches between 1:2 and 2:1 that give
exactly the planned count, the one whose farthest unit is nearest to a
cluster is taken, where a unit's distance is the median over its cells of
the distance to the nearest cluster (x plus y). In the 118 MHz tile every
lane has half its cells within 123 um of a cluster. In the top the grid
keeps one column in the strip of port logic at the west edge, beside the
stream interfaces, the AXI4-Lite register block and its reset synchronizer,
and every unit has half its cells within 300 um of a cluster (the
requantizer, at 288 um, is the farthest). The sequencer's figure is 150 um.

Each cell of a cluster must stand within 60 um of its grid point (x plus y).
In run eco_spares the farthest cell stood 49.6 um from its point in the tile
and 50.1 um in the top.

All 31 inputs of a cluster are tied low by four sg13g2_tielo cells, which
carry 8, 8, 8 and 7 loads. The kit's Liberty gives the tie output no fanout
limit, so its default of 8 applies, and the timer skips constant pins and
would never report a ninth load. The pins are therefore assigned to the ties
by construction, and a cluster that would need a ninth load on a tie cell
stops the build. The flop's D, SCD, SCE, CLK and RESET_B are all low: it is
held in reset with a known 0 at its output, its clock pin is no clock sink,
so the clock tree does not change, and it is on no scan chain. Every output
stays open.

A metal-only change finds the spares in the list that each level hands off
(``spares.txt``: instance, cell, place, orientation and the tie net of each
input). It takes a spare beside the logic that it fixes, moves the spare's
inputs from their tie net to the functional nets, connects the output, and
routes only those nets again, so the base layers stay as they are. A change
that uses the flop must also give it a clock. Its CLK joins a clock leaf net
with room under the fanout limit of 8 and its RESET_B the domain's
synchronized reset, and that change must time the new sink at both corners
and name it in its own frozen table. The spare's tie cells stay in place with
fewer loads.

The spares add no pin to the tile. The top's GDS merges the tile with its
spares. The configuration window (interface, section 2) is part of the
register block's RTL in revision 2, so every spare of both levels is tied
in its base layout. Release 1.5 had used 15 of the top's spares for it.


8 Power
=======

8.1 Power grid
--------------

The tile's grid is its Metal1 rails and Metal5 stripes laid directly over
them. Both are horizontal and Metal5 carries no tile signal, so each rail is
joined to its stripe by Via1 to Via4 stacks at a fixed pitch along the rail,
sparse enough to leave Metal2 to Metal4 for signals. The tile's supply pins
are those Metal5 stripes. The top routes signals on Metal1 to Metal5 and power
on Metal5, TopMetal1 and TopMetal2. TopMetal1 crosses each tile's Metal5
stripes and joins them. The unrotated SRAMs' Metal4 supply stripes are joined
by Metal5 stripes across them, and the rotated SRAMs' (now horizontal) by
TopMetal1 stacks down to Metal4. The static IR-drop limit of 3% per rail is
shared as 2% at the top and 1% in the tile, because the drops of the levels
add.

8.2 Clock gating and budgets
----------------------------

Each lane's flops sit behind its clock gate, as do the tile input registers,
the partial-sum path and every register file. The weight capture registers are
gated per lane by the continue bit, read ahead, and a weight macro whose eight
lanes are all stopped or unscheduled is not enabled. Operand isolation holds
each lane's multiplier inputs while the lane is off. A tile with no scheduled
lane clocks none of its activation, Booth, control or shadow registers.

Each tile's clock also passes a gate at the top. The gate opens while any
control pin of the tile (en_lane, ctl_first, ctl_last, ctl_mode, psum_shift,
ctl_thr_load) is active and for 12 cycles after. Every enable inside the tile
clears within seven cycles of its last active pin, so a tile whose pins are
quiet stops whole, clock tree and port registers included. The drain count
runs on the gated clock, because it changes only while the gate is open. The
gate was added at the RTL freeze, when the routed power run showed an
unscheduled tile's clock tree still taking 0.62 mW in the partial load.

The first, last and mode flags of a RUN reach only the tiles that hold a
scheduled lane. The sequencer issues with every tap and drain marker a tile
mask (every tile during the gate pre-pass, else each tile with a lane set in
the schedule), and the activation feeder clears each tile's copy of the
flags where the mask is clear. A tile without a scheduled lane therefore
sees no active control pin for the whole RUN, and its clock stays stopped.
Before this change its mode pins stayed set through every base pass and
held its clock open for about half of the partial load
(``runs/power_closure.rst``, section 3).
The tile has no ``act_valid`` or ``test_mode`` pin. ``en_lane`` carries the
valid of every tap, and no tile logic changes in test mode.

The weight feeder's read-enable registers, which give the byte gates
``en_lane`` one edge late, are clocked per weight macro and only when one of
its eight bits changes (section 4.6). The continue bits stay put through
whole passes, so these 64 registers and their clock branch, spread along the
eight macros, no longer run on every cycle of a RUN.

The power targets are for standard cells, measured on the routed top with the
testbench's activity, for three workloads on the 3x3 layer with 32 input and
64 output channels in two groups of 16.

========  =================================================================  ===========
Workload  Definition                                                         Target
========  =================================================================  ===========
full      all 64 channels scheduled, every lane continues past the base      reference
partial   40 channels scheduled, a quarter of the outputs continue            45% of full
idle      clocks running, engine waiting for a command                       15% of full
========  =================================================================  ===========

In the partial workload the lanes run at (40 + 10) / 128 = 39% of their
full-load activity. With L the lane power and F everything else at full load,
the partial load is about 0.39 L + F, and it stays within 45% of L + F when F
is at most 9.7% of the full load. Idle power and all lane-independent power
while running (sequencing, window reads, activation broadcast, Booth encoding,
shadow traffic, the clock tree) are therefore budgeted together at 9.7% of
full load. Idle alone has a design budget of 9% of full load, which is
reported beside the measured figures. Tiles without scheduled lanes are gated
whole (above) so that the lane-independent part scales with the schedule.

9 Throughput figure
===================

The testbench prints ``FIGURE pixel_cycles N`` in the full-load workload run,
which computes four consecutive output tiles of the reference layer in two
groups of 16. N is the number of cycles from the first result beat of the
second output tile to the first result beat of the fourth, divided by 64 times
the two tiles in between. In steady state the result beats keep a fixed
distance to the first tap of their tile, so N equals the cycles per pixel of
the array, with window loads, partial-sum traffic and requantization inside
the span. The limit is 288 cycles, or 2,304 ns at 8.00 ns, the goal
``pixel_time_ns`` of the top's locked limits.

10 RTL freeze
=============

The RTL was frozen with this revision of the specification, after the first
pass of both levels through layout and the whole sign-off run. The last two
changes came from that pass. The reset selects of ``reset_sync`` are kit mux
cells, which synthesis keeps whole, because the crossing check of the routed
top found the raw ``axil_rst_n`` at 94 registers once synthesis had merged
the select into their logic. Each tile's clock is gated at the top (section
8.2), from the routed power run. Both outlines (section 7.4) are fixed from
the frozen netlists. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and its commit gives that reason.

Two changes followed the freeze. The routed power run showed an unscheduled
tile clocked about half of the partial load, against section 8.2, so the
activation feeder now clears the flags of tiles without a scheduled lane,
and the tile's unread ``act_valid`` and ``test_mode`` pins were removed
(design review, section 3). The tile's outline did not change. The power
table of release 1.0 then showed the weight feeder's read-enable registers
and their clock branch taking 0.77 mW in the partial load, as much as in
the full load, so they are now clocked per weight macro on a change of its
continue bits only (sections 4.6 and 8.2, design review, section 4).

Releases 1.2 and 1.5 added the LAYER field ``signed_out`` (sections 3.6 and
3.7) and the configuration window (section 6.2, interface, section 2) as
ECOs on the frozen design (integration notes, section 8). Revision 2 holds
both in its own RTL, model and testbench, which equal release 1.5's patched
sources, and its layout builds them with the rest of the design.

Two rules bound the RTL changes of revision 2. The testbench counts exact
edges in the register block and the command handshake (the edges that take
and commit a write, the synchronizers, the reset pins, recovery and the
interrupt latency), so no register may be added on those paths. The
requantizer's scale products and its 41-bit sum are the top's two slowest
stages, and each is split in two, with the requantizer's token chain and
busy term extended by the added stages. The accumulate loop stays one
cycle, a weight read still reaches the accumulator six edges after its
address, and ``pixel_cycles`` stays at most 288. The split is not yet made
(design review, section 9, Y5).
