.. ----------------------------------------------------------------------------
.. conv_tile_signoff.rst  Whole sign-off run of the routed tile
.. ----------------------------------------------------------------------------

=====================================
Run conv_tile: whole sign-off
=====================================

1 Run
=====

This record describes an earlier layout. The frozen design's whole runs of
both levels are recorded in ``runs/freeze_signoff.rst``.

The routed tile of ``runs/conv_tile_route.rst`` was judged by the whole
sign-off run, with four jobs::

   signoff run signoff/conv_tile.toml -j 4 --out build/signoff/conv_tile.full

The first run failed two checks. The structure check found two inputs that
the tile never reads, which the configuration now lists under ``[[allow]]``
with their reason (section 2). The record check found no row of the tile in
``runs/signoff.csv``. The second run was made with ``--record``, which wrote
that file, and passed::

   PASS  structure    7 of 7 items passed, 8 s
           note: unread inputs that are listed: 2
   PASS  slack        36 of 36 items passed, 124 s
   PASS  routing      6 of 6 items passed, 151 s
   PASS  lvs          9 of 9 items passed, 256 s
   PASS  clocks       10 of 10 items passed, 355 s
   PASS  drc          3 of 3 items passed, 407 s
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 745 s
   SIGNOFF PASS conv_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

A third run, made once the tile RTL had been committed as 69f21ea, judged
the same layout files against the committed RTL and the recorded figures::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS conv_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

No row of the tile stands in ``signoff/pending``.

2 Cause and fix
===============

``act_valid`` and ``test_mode`` reach no cell of the tile. The lane enables
already carry the valid bit of each tap, and no tile logic changes in test
mode, so both stay as ports for the top's common wiring and are listed as
unread inputs. Nothing in the layout or the limits was changed between the
two runs.

=========================  ==============  ==============
Check                      First run       Second run
=========================  ==============  ==============
structure                  FAIL, 5 of 6    PASS, 7 of 7
record                     ERROR, no row   N/A, written
verdict                    FAIL            PASS
=========================  ==============  ==============

3 Figures
=========

The main figures of the second run are listed below. Slack is the worst of
each kind over the functional and shift modes.

===============================  ==================================
Figure                           Value
===============================  ==================================
setup slack, slow corner         +0.521 ns (func)
hold slack, fast corner          +0.039 ns (func and shift)
hold slack, slow corner          +0.145 ns
clock latency, slow corner       1.221 ns (mean at the registers)
clock skew                       0.123 ns
port skew                        0.075 ns
clock slew                       52.5 ps
cells, placed                    13,532 (11,623 synthesized)
cell area                        250,761 um2, 68.1% of the core
signal wire                      570.5 mm, 99,561 vias
router violations, DRC           0, 0
power of the workload            16.44 mW (clock 3.46 mW)
static IR drop                   0.10% (1.18 mV)
mutants caught                   90% (control mutants 80%)
===============================  ==================================

4 Open items
============

Metal density was not checked, since the configuration does not ask for it.
The run must be repeated whenever the tile RTL or the flow changes the
layout.
