.. ----------------------------------------------------------------------------
.. eco_config_window_masks.rst  Fill, masks and density of ECO config_window
.. ----------------------------------------------------------------------------

==============================================================================
Run eco_config_window_masks: fill, mask comparison and density of the ECO top
==============================================================================

ECO config_window changes release 1.4's routed top in Metal1 to Metal4 and
Via1 to Via3 alone. Its final GDS keeps release 1.4's metal fill, less the
squares that the new wires displace, and every other layer must stay as
release 1.4 has it. Three steps in ``eco/config_window/masks.mk`` follow the
ECO's merge: the fill (``config-eco-fill``), the mask comparison with
release 1.4 (``config-eco-masks``) and the kit's density rules
(``config-eco-density``).

The ECO's own layout was not yet built, so the steps ran on inputs made
from release 1.4's top (``build/conv_top_spare``, DEF e0c61be5, final GDS
40df912a), at commits c49272b to 5b7a5d2, with KLayout 0.30.12 and
THREADS=4. The ECO's GDS has not been through them.

1 Fill
======

``eco/config_window/fill.py`` takes the new merged GDS, release 1.4's
filled GDS and the new DEF. It copies the fill squares of release 1.4's top
cell on every layer. On Metal1 to Metal4 it first takes out every square
that reaches into the keep-out of the new drawn metal (the drawn, pin and
fill shapes of the merged layout, grown by the fill space), and then fills
only the area that those squares leave, grown by the gap between squares
and less the gap to the squares kept. The new squares follow the same
sizes, gaps and drop rule as ``flow/fill.py``, whose rule table the script
reads from that file. The GDS is written without time stamps.

The SRAMs and tiles are left out of the drawn metal. Their shapes lie
inside their outlines, which the fill area keeps 1.5 um away, and the fill
space of Metal1 to Metal4 is 0.45 um, so they cannot reach a square. The
script stops when a space exceeds that margin. The first version flattened
them (11.4 million Metal2 shapes) and took 8 min 14 s at the top, against
1 min 1 s without them.

The fill ran on two layouts, both made by ``make config-eco-fill-cases``:
release 1.4's merged GDS as it is, and a copy with 8 wires added, moved or
removed on Metal1 to Metal4 and one via on each of Via1 to Via3 in the
top's logic near (1000, 300) um. The table below gives the squares of each
metal.

=========  ==================  ==========================================
Metal      Release 1.4's own   With new wires
=========  ==================  ==========================================
Metal1     0 removed, 0 added  8 removed, 10 added, 13.96 um2 less fill
Metal2     0 removed, 0 added  15 removed, 10 added, 33.08 um2 less fill
Metal3     0 removed, 0 added  26 removed, 29 added, 35.76 um2 less fill
Metal4     0 removed, 0 added  34 removed, 37 added, 90.68 um2 less fill
=========  ==================  ==========================================

Metal5 (200,332 squares), TopMetal1 (15,018) and TopMetal2 (14,332) were
copied in both. No new square was dropped for its gap. Each fill took 59 to
77 s. The sums repeated: 191248e6 in three runs of release 1.4's own
layout and 6b6f7587 in three runs of the layout with new wires. A separate KLayout
session measured the fill of Metal1 to Metal4 within 100 um of the new
wires. No square was closer than 0.45 um to drawn metal, and no two closer
than their gap.

Release 1.4's filled GDS given in place of a merged one stops the fill
(``fill: ... already holds fill on 8/22 in conv_top``).

2 Mask comparison
=================

``eco/config_window/masks.py`` compares the final GDS with release 1.4's
on every layer and datatype that either holds, flattened, with the tiles'
and SRAMs' own shapes and the fill. Each layer is a task in one of four
processes, which read both files and compare them in KLayout's deep
regions. Texts are compared by string and place. Each text becomes a small
square that carries its string, and the squares are compared with their
strings. The names of layers and purposes come from the kit's layer table.

The ECO may change Metal1 to Metal4 and Via1 to Via3, in their drawing,
pin, filler, label and text purposes. Every other layer is held, and a
held layer with any area in the XOR or a text that differs fails. The
comparison also fails on a missing or unreadable file, a top cell that is
missing or not alone, unequal database units, a path of no width and a
layer that the kit does not name. The report goes to
``build/conv_top_config/reports/masks.txt``.

Release 1.4's top holds 45 layers, 26 of them held. Against the layout with
new wires the comparison passed with these layers changed.

================  ===========  ========  ===========
Layer             XOR (um2)    Polygons  Result
================  ===========  ========  ===========
Metal1.drawing    14.866       56        changed
Metal1.filler     21.119       19        changed
Metal2.drawing    15.750       11        changed
Metal2.filler     48.082       23        changed
Via1.drawing      0.036        1         changed
Via2.drawing      0.036        1         changed
Metal3.drawing    16.680       4         changed
Metal3.filler     58.408       52        changed
Via3.drawing      0.036        1         changed
Metal4.drawing    22.183       2         changed
Metal4.filler     161.882      68        changed
================  ===========  ========  ===========

KLayout's ``strmxor`` in deep mode on four threads (54 s) found the same
polygon counts on the same 11 layers. The report's last lines were::

    MASKS TIME conv_top: 78 s on 4 processes, the longest layer Metal1.drawing (shapes) 25 s
    MASKS PASS conv_top: 26 held layers equal, 11 of 19 other layers changed

A comparison takes 59 to 80 s and under 1 GB a process. Deep booleans
between the two layouts cost 15 to 25 s on eight to ten of the 45 layers,
against 0.5 s within one layout. Two earlier versions were slower. The
first compared texts in Python and took 89 s, 39 s of them on TEXT.drawing
alone (5.1 million texts). The second computed the added and removed area
with two more booleans across the layouts, which took Metal1.drawing to
101 s and the run to 115 s. The added area is now taken within the new
layout.

3 Failing inputs
================

``make config-eco-masks-broken`` compares release 1.4's GDS with itself and
with edited copies of it. The table below lists each case and the exit
status that it must and did give. The target took 4 min 25 s.

=======  =====================================================  ======
Case     Input                                                  Status
=======  =====================================================  ======
same     release 1.4's GDS                                      0
metal2   a Metal2 box of 0.2 x 5 um added at (1500, 300) um     0
metal5   a Metal5 wire of the top moved by 0.5 um               1
text     a TopMetal2 text added                                 1
unknown  a box on layer 255/0, which the kit does not name      1
missing  a file that does not exist                             1
top      top cell conv_tiles, which the GDS lacks               1
=======  =====================================================  ======

Each case printed the line that the target looks for (paths shortened)::

    MASKS PASS conv_top: 26 held layers equal, 0 of 19 other layers changed
    MASKS CHANGED conv_top: Metal2.drawing (10/0): 1.000 um2 in 1 polygons (1.000 added, 0.000 removed) ...
    MASKS FAIL conv_top: held layer Metal5.drawing (67/0) differs: 1.106 um2 in 5 polygons ...
    MASKS FAIL conv_top: held layer TopMetal2.text (134/25) differs: 1 texts differ, such as 'spare' ...
    MASKS ERROR conv_top: layers that the kit does not name: 255/0
    MASKS ERROR conv_top: missing .../masks_broken/none.gds
    MASKS ERROR conv_tiles: .../conv_top_spare/6_final.gds has no cell conv_tiles

The first version of the target stopped after the Metal2 case. The shell
of the make recipes runs with ``-e``, so the comparison's exit status of 1
ended the recipe before it was tested. The status is now taken with
``|| result=$?``. The project's ``density`` target reads its status in the
same way and prints no report when the check fails, though it still fails.

4 Density
=========

``make config-eco-density`` runs the project's density check on the ECO's
final GDS. It measured release 1.4's top as the reference (``make density
DENSITY_GDS=.../conv_top_spare/6_final.gds``, 8 min 42 s) and the layout
with new wires (``make config-eco-density
CONFIG_ECO_BUILD=.../fill_cases/wires``, 9 min 48 s). Both passed with 35
windows within their limits and Activ's global minimum left to the chip, as
in run release_1_4. The reference figures are below.

=========  =======  =====================  =======  ==========
Layer      Global   Lowest window (um)     Highest  Limits
=========  =======  =====================  =======  ==========
Activ      31.27%   29.91% (1600, 0)       34.90%   25 to 65%
Metal1     44.05%   41.05% (400, 800)      48.33%   25 to 75%
Metal2     44.91%   31.84% (400, 800)      59.41%   25 to 75%
Metal3     44.96%   32.73% (400, 800)      55.84%   25 to 75%
Metal4     42.90%   36.97% (400, 800)      48.31%   25 to 75%
Metal5     43.49%   26.12% (1200, 800)     60.11%   25 to 75%
=========  =======  =====================  =======  ==========

The new wires moved no figure in its second decimal. The largest change of
a window was 0.010 points of Metal4 in the window at (400, 0) um, which
holds the edits. The ECO keeps release 1.4's Metal5 and its fill, so the
Metal5 window at (1200, 800) um stays the closest to its limit, 1.1 points
above 25%.

5 Not run and open
==================

The steps have not run on the ECO's own merged GDS, which the ECO's final
stage will write. The make rule of the fill names
``build/conv_top_config/6_merged.gds`` as a file, so the final stage's rule
must name it as a target for make to rebuild it. The kit's DRC was not run
on any filled layout here.

These limits of the steps are known:

- The area that a moved or removed wire frees is not filled. Only the area
  of removed squares is filled again, so the fill of a metal is expected to
  fall, as it did on all four here.
- Two equal texts at one place count as one, and a shape of no area is not
  seen. A held layer whose shape count changes with equal geometry is
  printed as a note and passes.
- The fill takes macros and tiles as ``flow/fill.py`` does, as every
  instance of the top whose cell name is neither a kit cell nor a via.
