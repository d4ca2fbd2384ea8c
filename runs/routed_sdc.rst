.. ----------------------------------------------------------------------------
.. routed_sdc.rst  Case analysis of the routed hand-off SDC
.. ----------------------------------------------------------------------------

=====================================================
Run routed_sdc: the routed SDC in the functional mode
=====================================================

1 Fault
=======

Each level hands off ``LEVEL.routed.sdc``, its functional constraints as
the final stage writes them after routing (``6_final.sdc``). The
functional mode holds ``scan_en`` at 0, and the top also holds
``test_mode`` at 0. From the scan stage on, the flow reads the mode
constraints without the ``set_case_analysis`` lines of the controls in
``flow(free_controls)`` (``scan_en`` at both levels), so that the shift
paths get hold repair with the functional ones. The final stage wrote its
SDC from those constraints, so both routed SDCs timed the functional mode
with ``scan_en`` free. A chip team reading them would see shift paths as
functional paths and could find violations that are not there.

2 Runs
======

Both levels were laid out from main at commit dfa0549, in an empty build
folder, with four threads::

   make final LEVEL=conv_tile THREADS=4
   make views LEVEL=conv_tile THREADS=4
   make final LEVEL=conv_top THREADS=4

The tile took 1 min 9 s, its views 7 s and the top 15 min 20 s, of which
the top's metal fill took about 13 min. Revision 2 runs through to the
final stage at both levels. Each level's ``6_final.sdc`` from that flow
was copied to ``build/before`` and the new check (section 3) run on the
copy::

   make handoff-sdc LEVEL=conv_tile HANDOFF_SDC=build/before/conv_tile.6_final.sdc
   make handoff-sdc LEVEL=conv_top HANDOFF_SDC=build/before/conv_top.6_final.sdc

Both failed::

   HANDOFF SDC FAIL conv_tile: build/before/conv_tile.6_final.sdc holds no case analysis, constraints/conv_tile.func.sdc holds 1
   HANDOFF SDC FAIL conv_tile: build/before/conv_tile.6_final.sdc misses port scan_en at 0 (constraints/conv_tile.func.sdc:26)
   HANDOFF SDC FAIL conv_tile: case analysis missing 1, extra 0, different 0

   HANDOFF SDC FAIL conv_top: build/before/conv_top.6_final.sdc misses port scan_en at 0 (constraints/conv_top.func.sdc:27)
   HANDOFF SDC FAIL conv_top: case analysis missing 1, extra 0, different 0

The tile's routed SDC held no ``set_case_analysis`` at all. The top's held
``test_mode`` at 0, which the flow never frees, and not ``scan_en``.

3 Fix
=====

The final stage now runs the mode constraints' ``set_case_analysis`` lines
again after its reports and only then writes ``6_final.sdc``, so the
routed SDC holds the mode's case analysis while the flow's repair and
figures stay those with ``scan_en`` free (commit f411b3a). The earlier
stages are unchanged, and the stage stamps reran the final stage alone:
40 s at the tile and 12 min 5 s at the top. Each routed SDC gained one
line and no other change::

   set_case_analysis 0 [get_ports {scan_en}]

``make handoff-sdc`` then passed at both levels::

   HANDOFF SDC PASS conv_tile: build/conv_tile_125/6_final.sdc holds the case analysis of constraints/conv_tile.func.sdc (port scan_en 0)
   HANDOFF SDC PASS conv_top: build/conv_top_125/6_final.sdc holds the case analysis of constraints/conv_top.func.sdc (port scan_en 0, port test_mode 0)

``scripts/handoff_sdc.tcl`` reads the mode constraints with the files they
source, and the routed SDC, command by command. It resolves every
``set_case_analysis`` to its value and its port or pin, and fails on one
that is missing, extra or different, on a routed SDC that holds none, on
mode constraints that hold none, on a command that it cannot read, and on
an object that it cannot resolve without the design. The sign-off
command's helper, which the mode constraints source, is not run, and the
check fails should it ever name a constant command. ``scripts/handoff.sh``
runs it on both levels' handed-off SDCs first among its contents checks.
``make handoff-sdc-broken`` runs it on excerpts of both routed SDCs
(``tests/cases/handoff_conv_*.routed.sdc``), which must pass, and on eight
bad copies, which must fail: no case analysis, ``scan_en`` at 1, an extra
port held, a cut line, a wildcard pattern, mode constraints without case
analysis, the tile's SDC checked as the top's, and the top's without
``scan_en``. It takes under a second and is part of ``make ci`` and of
``make signoff``'s hand-off step.

4 Before and after
==================

The table gives both levels before and after the fix. The slacks are the
final stage's own report at the slow corner (setup) and the fast corner
(hold), not sign-off.

==================================  =====================  =====================
Item                                conv_tile              conv_top
==================================  =====================  =====================
case analysis before                none                   ``test_mode`` 0
case analysis after                 ``scan_en`` 0          ``scan_en`` 0,
                                                           ``test_mode`` 0
``make handoff-sdc`` before         FAIL, 1 missing        FAIL, 1 missing
``make handoff-sdc`` after          PASS                   PASS
setup WNS, hold WNS (ns)            0.498, 0.061           0.261, 0.097
cells, fill cells                   14,117, 14,211         25,174, 186,001
==================================  =====================  =====================

The slacks and counts are the same before and after. At both levels the
routed database, DEF, netlist, GDS, ``6_3_eco.def`` and the final report
kept their MD5 sums (tile database ``dfddd67f...``, top database
``3ec233c0...``).

5 Not run
=========

``make handoff`` did not reach the collection on revision 2. The tile's
spare list stops it, because revision 2's layouts place no spare cells,
and with ``HANDOFF_SPARES=no`` the model check stops it, because the top's
slow model is 0.0716 ns harder than its netlist at ``s_axis_tdata[62]``
setup (limit 0.050 ns). ``scripts/handoff.sh`` was run on its own with
``HANDOFF_SPARES=no``. Its SDC check passed at both levels on the handed-off
files, and it then stopped on the top's model check. ``make handoff-broken
HANDOFF_SPARES=no`` saw the tile's routed SDC without its case analysis
fail, as it must, and stopped at the spares case for want of a spare list.
No sign-off run was made, and the check was not run on the routed SDCs of
earlier releases, whose final stages wrote them the same way.
