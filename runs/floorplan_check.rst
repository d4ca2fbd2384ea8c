.. ----------------------------------------------------------------------------
.. floorplan_check.rst  The placed top held to its floorplan
.. ----------------------------------------------------------------------------

=============================================
Run floorplan_check: the placed top's targets
=============================================

1 Run
=====

The floorplan check (``scripts/check_floorplan.tcl``) was run on the placed
layouts (``4_3_detail``) of both levels, built from commit b9561b8, whose RTL,
constraints, flow scripts and settings are those of release 1.0 (ed8962d).
Make rebuilt no stage before the check.

2 Cause
=======

The check failed every macro of the top on its orientation::

   FAIL  macro_orientation      20 macros, 20 in an orientation the settings don't allow

DEF names orientations by compass (N, FS, W, E, FN), while the settings list
OpenDB's names (R0, MX, R90, R270, MY). The check now reads every orientation
into OpenDB's names and stops on a name that is neither.

Three items passed the top without judging it. The keep-outs were compared
with the settings' list, which is empty at both levels, because the top's
halos are made by its macro script at the floorplan. The macros were only
checked against the allowed orientations, never against their floorplan
places. A port of the pin bands that had no pin in the DEF was not counted.
The check now expects one blockage for each macro of the floorplan, widened
by the 10 um halo and cut at the core edge, and fails a blockage that is not
expected. A new item, ``macro_places``, fails a macro that placement moved,
lost, added, pushed out of the core or laid over another, and a level whose
settings place macros while its floorplan has none. ``macro_orientation``
also fails a macro turned from its floorplan orientation.

3 Results
=========

The table gives the items of the top before and after the change.

=====================  ===========================================  ============================================
Item                   Before                                       After
=====================  ===========================================  ============================================
keepouts               PASS, 20 blockages, 0 expected               PASS, 20 blockages for 20 expected
pin_sides              PASS, count not given                        PASS, 0 of 279 signal pins off the west edge
pin_order              PASS, missing ports not counted              PASS, 0 of the bands' 279 ports without a pin
macro_orientation      FAIL, 20 of 20 macros                        PASS, 0 not allowed, 0 turned
macro_places           not checked                                  PASS, 0 of 20 moved, missing or overlapping
verdict                ``FLOORPLAN FAIL: 1 of the checks failed``   ``FLOORPLAN PASS: 0 of the checks failed``
=====================  ===========================================  ============================================

The other eight items passed as before. Among them are the core of
2,924.64 x 2,339.82 um, a utilization of 56.7% as synthesized and 57.5% as
placed, and supply wiring up to TopMetal2. The tile passed all 13 items on
its placed and its global placement layouts.

4 Bad inputs
============

``make floorplan-broken`` checks two copies of the top's placed DEF, each of
which must fail on its own item and no other::

   FAIL  macro_orientation      20 macros, 0 in an orientation the settings don't allow, 1 turned from the floorplan: u_psum_path.g_macro\[1\].u_sram.u_macro R0 to MX
   FAIL  macro_places           20 macros in the floorplan (placed by flow/conv_top.macros.tcl), 1 moved: u_weight_feeder.g_macro\[3\].u_sram.u_macro by -10.00 0.00 um, 0 missing, 0 added, 0 outside the core, 0 overlapping

The target itself failed with the check of commit b9561b8, whose flipped copy
failed on all 20 macros. Copies run by hand failed as follows: an SRAM turned
to R180 on both parts of ``macro_orientation``, an SRAM moved 20 um north on
``macro_places`` (moved and outside the core), an SRAM moved onto its
neighbour on ``macro_places`` (moved and overlapping), a halo blockage
removed and a cell moved into a halo on ``keepouts``, the port ``irq``
removed on ``pin_order``, and an orientation named ``XX`` and a missing tile
abstract stopped the check with exit 1. These copies are not kept.

5 Not checked
=============

The check reads no scan chains, which are stitched after placement. The
25 um limit of the channels between tiles is checked by the macro script at
the floorplan, and the SRAMs' pin edges are set there by construction. The
placed check holds each macro to that floorplan's place and orientation. Continuous integration does not place the top,
so its check runs in ``make signoff`` alone (step ``top_floorplan``). A whole
``make signoff`` was not run here.
