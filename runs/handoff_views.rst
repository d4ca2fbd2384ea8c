.. ----------------------------------------------------------------------------
.. handoff_views.rst  Hand-off views of both levels and their model check
.. ----------------------------------------------------------------------------

==================================================
Run handoff_views: views of both levels, checked
==================================================

1 Run
=====

The hand-off target was run on a fresh clone of commit fa1a4a6, with an
empty build folder and four threads::

   make handoff THREADS=4

It built both levels from their RTL to GDS, wrote the abstract and the
three timing models of each level, ran the model check and its bad inputs,
and collected 30 files in ``build/handoff``. It took 2 min 41 s, of which
the two layouts took about 1 min 40 s and the model check of both levels
45 s. The routed databases have the MD5 sums of run release_signoff (tile
``af2f9787...``, top ``e1de9954...``), so these views belong to the
signed-off layouts. Clones of commits 592c175 and 921d7bd, before the
fix of section 3, gave the same views to the byte.

===================  =======  =================================================
Step                 Result   Content
===================  =======  =================================================
tile views           pass     abstract, slow, typ and fast models
top views            pass     the same, new, on the tile's models
antenna step         pass     both abstracts checked against the database
model-check          pass     both levels, three corners
views-broken         pass     both bad inputs failed
collection           pass     30 files, every stage stamp matching the checkout
===================  =======  =================================================

2 Top views
===========

The top's abstract has 281 pins. The 279 signal pins are on Metal3 on the
west edge, and VDD and VSS are 31 TopMetal2 straps each. (This record first
said 32, the count of lines holding ``RECT`` in each pin, which includes its
``DIRECTION`` line. The grid and floorplan scripts are unchanged since, and
the abstract of run shift_ports has one rectangle per strap.) Its models read
the platform's standard cells, the kit's SRAM views and the routed tile's
models of the same corner, and took about 3 s a corner. The router warned
at every corner that a model cannot know that the tiles' two ``ctl_mode``
pins switch as one (``tools/README.rst``, section 4.6).

The models give this clock insertion at their clock pins, from the
earliest to the latest register, at the smallest input slew:

=========  ==========  ================  ================  ================
Level      Clock       slow (ns)         typ (ns)          fast (ns)
=========  ==========  ================  ================  ================
conv_tile  clk         1.066 to 1.195    0.656 to 0.734    0.426 to 0.476
conv_top   clk         2.815 to 3.320    1.723 to 2.049    1.117 to 1.334
conv_top   axil_clk    3.226 to 3.262    1.982 to 2.003    1.309 to 1.333
=========  ==========  ================  ================  ================

The top's clk spreads over 0.5 ns at the slow corner because the range
takes in the tiles' registers. In the routed top the clock reaches the
tiles' clock pins at 1.85 to 2.18 ns (slow, derated), and their own trees
add 1.07 to 1.20 ns.

3 Antenna areas
===============

The router's abstracts already carried per-layer antenna areas on every
pin that reaches a cell, which the step had been written to supply. Its
sums from the routed databases agreed with the router's largest value on
every pin, so both abstracts were kept as the router wrote them, with a
header line added::

   conv_tile: 279 signal pins, 278 areas as the flow gave them, 0 added from the database
   conv_tile: no cell inside on act_valid, test_mode
   conv_top: 279 signal pins, 277 areas as the flow gave them, 0 added from the database
   conv_top: no cell inside on s_axil_wdata[26], ..., s_axil_wdata[31]

Outside the target, the step was given the top's abstract with every
antenna statement removed. It added all 277 areas, each equal to the
router's to within 0.0005 um2. It was also given the abstract with the gate
area of ``axil_clk`` lowered by 0.1 um2, and stopped::

   PIN ANTENNA ERROR pin axil_clk: the flow's abstract gives a gate area of 0.2146 um2, the database sums to 0.3146 um2

The placed tile's abstract, which CI writes with ``VIEW_STAGE=4_3_detail``,
carries no antenna areas at all. There the step added 275 areas from the
database, and ``scan_in[1:0]`` reach no cell, since the chains are not yet
stitched. This case showed that the antenna abstract did not follow a view
session run from another stage, which commit fa1a4a6 mended.

The bad input of ``make views-broken`` is the platform's cell LEF without
the areas of ``sg13g2_buf_1``, and it failed as it must::

   PIN ANTENNA ERROR 2 placed pins have no antenna values in build/views_broken/sg13g2_stdcell.lef: sg13g2_buf_1/A, sg13g2_buf_1/X

4 Model check
=============

Each model was timed against its routed netlist on both end bits of every
bus and every single port. The table gives the largest figure by which a
model was easier and harder than its netlist.

=========  ======  =======  ================================  ==========================================
Level      Corner  Figures  Easier at most                    Harder at most
=========  ======  =======  ================================  ==========================================
conv_tile  slow    46       0.5 ps (``psum_out[47]`` early)   0.9 ps (``cmp_below[0]`` late)
conv_tile  typ     46       0.2 ps (``en_lane[15]`` setup)    0.6 ps (``psum_out[0]`` late)
conv_tile  fast    46       0.2 ps (``cmp_below[15]`` early)  0.7 ps (``scan_out[0]`` late)
conv_top   slow    74       1.0 ps (``s_axis_tlast`` hold)    38.4 ps (``s_axil_wvalid`` hold)
conv_top   typ     74       0.7 ps (``s_axil_araddr[11]``)    25.3 ps (``s_axil_wvalid`` hold)
conv_top   fast    74       0.5 ps (``s_axil_arvalid``)       16.3 ps (``s_axil_wvalid`` hold)
=========  ======  =======  ================================  ==========================================

Every other figure of the top was within 8 ps. Only two hold times stand
out, those of ``s_axil_wvalid`` and ``s_axil_awvalid`` on axil_clk::

   s_axil_awvalid  axil_clk  hold   2.6132   2.6423   +0.0291
   s_axil_wvalid   axil_clk  hold   2.5978   2.6362   +0.0384

In the netlist the worst hold path of ``s_axil_wvalid`` ends at
``u_axil_regs.write_data[11]`` with 2.598 ns. The model's falling-data hold
table gives 2.636 ns, more than any endpoint's. Even the largest required
time of all its endpoints less the earliest arrival gives only 2.618 ns, so
the cause was not traced. The model is harder than the netlist there, which
costs the parent margin and hides no miss. The check's first version used
one bound of 10 ps in both directions and failed on these two inputs. The
bounds were then set by direction, 5 ps easier and 50 ps harder
(``doc/integration.rst``, section 5.5), since an easier model can hide a
miss and a harder one cannot.

With the derate of the constraints left out of the model session, the
tile's slow model gave a latest arrival at ``cmp_below[0]`` of 1.7356 ns
against 1.8224 ns with it, while the setup time of ``w_data[0]`` stayed at
-0.3528 ns. The models' check arcs therefore already hold the 5% derate,
and their delay arcs take it from the parent, as the integration notes now
say.

The bad input of ``make views-broken`` is the tile's slow model filed as
its fast one. Every one of its 46 figures failed, for example::

   MODEL FAIL conv_tile fast: ctl_first clk setup differs by -0.2638 ns, the model is easier
   MODEL FAIL conv_tile fast: ctl_first clk hold differs by +0.4226 ns, the model is harder

5 Power from a clean checkout
=============================

On a fresh clone of commit 896d279, ``make power`` and ``make power
POWER_STAGE=6_final`` both stopped at once::

   make: *** No rule to make target 'build/conv_top/1_synth.v', needed by 'power'.  Stop.
   make: *** No rule to make target 'build/conv_top/6_final.v', needed by 'power'.  Stop.

The power target names the netlists as inputs, but no rule makes them:
they come out of the stages' rules, whose targets are ``1_synth.v`` of the
current level and the databases. After ``make final views LEVEL=conv_tile``
and ``make final LEVEL=conv_top`` (1 min 40 s), ``make power
POWER_STAGE=6_final`` took 14 min 21 s and reproduced the table of run
release_signoff to the last digit, with parasitics that it extracted
itself, since the clone had no sign-off run::

   Workload    Cycles   Cells mW  Of full  Memories mW  Total mW
   full         78572     84.221   100.0%       71.891   156.111
   partial      78574     39.710    47.2%       44.406    84.116
   idle         20000      3.630     4.3%        0.702     4.332

It ends with ``POWER FAIL 1 target(s) missed``, the open partial-load item
in ``signoff/pending``. Nothing else is missing, but the layouts must be
run first. The power script was not changed.

6 Not run and weaknesses
========================

The sign-off target was not run. Its hand-off step now runs the model
check and its bad inputs before collecting. The abstracts were read by the
antenna step and the models by OpenSTA, and no parent layout was built on
them. The top's own flow, sign-off, flat timing and power still read the
tile's abstract as the router wrote it, not the hand-off copy, whose
antenna areas are the same.

The models cover the functional mode alone, with no arcs from ``scan_en``
or ``test_mode``, and they carry none of the top's reset exceptions. The
antenna step checks each pin's total areas, and the split by layer is the
router's. Where the router gives none, the step writes the total on the
pin's own layer, which overstates the area joined at the lower layers of a
net that first climbs higher (the tile's ``clk`` is joined on Metal4).

The GDS writer stamps dates into the layout, and the top's copy of the
platform is remade by file times. In the copied build of this work, whose
files were older than the checkout, the top's final stage therefore ran
again. Its database, DEF, netlist, SDC and SPEF kept their sums, and the
GDS differed only in the date fields of its 6,723,181 records.
