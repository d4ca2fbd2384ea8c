.. ----------------------------------------------------------------------------
.. density.rst  Metal fill and the kit's density rules at both levels
.. ----------------------------------------------------------------------------

=====================================================
Run density: metal fill and the kit's density rules
=====================================================

1 Run
=====

Both levels were copied from the project's build folder, and their final
stage was run again with the fill step of commit 6bd1c4e, on four
threads::

   make final LEVEL=conv_tile
   make final LEVEL=conv_top

The final stage now writes the merged layout to ``6_merged.gds`` and
``flow/fill.py`` writes ``6_final.gds`` from it with metal fill. The
database, DEF, netlist, constraints and SPEF of both levels kept their MD5
sums, so only the GDS changed. The stage took about 25 s in the tile and
8 min 33 s in the top, almost all of it in the fill. The kit's density deck was run on each GDS before and
after the fill with ``run_drc.py --density_only``, and sign-off's ``drc``
and ``lvs`` were run on the filled layouts::

   signoff run signoff/conv_tile.toml --only drc,lvs -j 4 --out build/signoff/conv_tile.fill
   signoff run signoff/conv_top.toml --only drc,lvs -j 4 --out build/density/so_top_final

The tile was also run once through sign-off with ``[decks] density =
true``, which reported the same global misses as the kit's deck below.

2 Before the fill
=================

Neither layout had metal fill, and no density rule had been run. Every
metal missed its global minimum at both levels, and the top missed the
minimum of 25% in 11 to 35 of its 800 um windows on each of Metal1 to
Metal5, 129 windows in all (as low as 2.9% on Metal4). The deck took 36 s
on the tile and 18 min on the top, and 39 s and 7 min after the fill.

3 Fill
======

The fill is squares on the kit's filler datatype (22). Metal1 to Metal5
take squares of 5, 3, 2, 1.4 and 1 um (4 um at most on Metal4 and Metal5),
0.45 um from drawn metal and 0.6 um apart (1.2 um on Metal4, 0.8 um on
Metal5). TopMetal1 and TopMetal2 take squares of 10, 8 and 5 um, 3 um from
drawn metal and from each other. The tile fills Metal1 to Metal5 over its
die, the top every metal outside the outlines of its SRAMs and tiles with
1.5 um to spare. Squares closer to another than the gap were dropped. They
are diagonal neighbours, each from its own free area, where two free areas
come together at a corner: 143 squares on the tile's Metal2, 55 on Metal3
and 93 on Metal4, and up to 543 a layer at the top.

Two attempts failed in sign-off's drc and were replaced before this run.
Fill that followed the free area's outline, cut by a 5 um grid, broke
MnFil.a1 (527 markers on Metal2 of the tile) and MnFil.b (253) where its
pieces narrowed at a corner. Squares that relied on the fill call's own
margin between sizes broke MnFil.b (29 on Metal2, 17 on Metal3, 6 on
Metal4), with squares down to 0.3 um apart. Each size now takes the squares
placed, widened by the gap, out of the free area, and the crowded squares
above are dropped. Which of the two cleared the markers was not
separated. A gap of 1.2 um on Metal5 left three
800 um windows over the top's SRAM spine at 23.6% to 24.2%, under their
minimum of 25%, so Metal5 now has a gap of 0.8 um.

4 Results
=========

The global densities of the tile, before and after the fill, are listed
below with the kit's limits.

=========  ==========  ==========  ==========  ===============
Layer      Limit       Before      After       Rule
=========  ==========  ==========  ==========  ===============
Activ      35 to 55%   36.82%      36.82%      AFil.g, g1
GatPoly    15% least   20.66%      20.66%      GFil.g
Metal1     35 to 60%   31.94%      39.92%      M1.j, k
Metal2     35 to 60%   9.58%       29.77%      M2.j (miss)
Metal3     35 to 60%   16.08%      29.30%      M3.j (miss)
Metal4     35 to 60%   5.34%       39.48%      M4.j, k
Metal5     35 to 60%   31.00%      54.59%      M5.j, k
TopMetal1  25 to 70%   0.00%       0.00%       TM1.c (miss)
TopMetal2  25 to 70%   0.00%       0.00%       TM2.c (miss)
=========  ==========  ==========  ==========  ===============

The tile is smaller than one 800 um window, so its window rules check
nothing. Its top metals are the top's, whose straps cross it. Metal2 and
Metal3 are crowded by via pads and wires: at the kit's least space of
0.42 um, 42.2% of the die is free Metal2 and 25.9% free Metal3 at least
1 um wide, and squares fill about half of that.

The top's figures follow. They include the tiles with their own fill.

=========  ==========  ==========  ==========  ===============
Layer      Limit       Before      After       Rule
=========  ==========  ==========  ==========  ===============
Activ      35 to 55%   31.24%      31.24%      AFil.g (miss)
GatPoly    15% least   24.03%      24.03%      GFil.g
Metal1     35 to 60%   25.06%      44.16%      M1.j, k
Metal2     35 to 60%   14.86%      46.07%      M2.j, k
Metal3     35 to 60%   18.17%      44.82%      M3.j, k
Metal4     35 to 60%   18.54%      42.57%      M4.j, k
Metal5     35 to 60%   12.88%      43.69%      M5.j, k
TopMetal1  25 to 70%   10.10%      29.49%      TM1.c, d
TopMetal2  25 to 70%   5.72%       25.48%      TM2.c, d
=========  ==========  ==========  ==========  ===============

After the fill every window rule of the top passes (AFil.g2 and g3, and
MnFil.h and k on Metal1 to Metal5).
The Activ minimum can't be met in the block: outside the cells and macros
there is room for about 110,000 um2 of Activ fill at the kit's spacing, and
35% needs 262,000 um2. The global rules are left to the chip
(``doc/integration.rst``, section 5.6), and both sign-off configurations
keep ``[decks] density`` off.

Sign-off's checks on the filled layouts, with density off, gave the results
below. The top's run took 29 min 41 s, its drc and lvs side by side, and
read the tile as a black box on the strength of the tile's run.

=========  =======  =======  ======================================================
Level      Check    Result   Time
=========  =======  =======  ======================================================
conv_tile  drc      pass     242 s, 862 KLayout rules, no marker
conv_tile  lvs      pass     143 s, 28,249 instances compared
conv_top   drc      pass     1,778 s, 862 KLayout rules, no marker
conv_top   lvs      pass     1,162 s, 211,747 instances compared
=========  =======  =======  ======================================================

5 Not checked
=============

The parasitics of sign-off and of the hand-off SPEF are extracted from the
database, which holds no metal fill, so the slack of both levels was not
timed with it. The rest of sign-off, the project's checks and the strict
antenna deck were not run again on the filled layouts. The fill keeps no
wider space to clock or other critical nets. Activ and GatPoly fill was not
tried.
