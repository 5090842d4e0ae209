release-1: release 1.0 from a clean checkout
============================================

Release 1.0 was built from commit 249ae00 in a fresh clone with no ``build/`` folder, the
locked limits beside it, on this machine while other runs shared it. The commands were
those of the release notes, with eight cores for the sign-off command::

    make signoff SIGNOFF_JOBS=8
    signoff run signoff/cqm.toml --release -j 8 --out build/signoff/release
    make views

``make signoff`` took 47.5 minutes: synthesis, the layout from the floorplan to GDS, the
ECO stage, the views, the whole sign-off run and the project's own scripts. The route
stage closed in its first detailed-routing call (``call 1: 0 violations``), and the ECO
stage found nothing failing and left the layout unchanged (``eco: unchanged``).

Whole run
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqm: 31 passed; not applicable: frozen, antenna, levels

The rebuilt check found the LEF, both Liberty views, both constraint files and the scan
listing built here equal to those committed under ``views/``. The record check found every
main figure within its band of ``runs/signoff.csv``, which signoff-7 wrote. The netlist and
the sign-off DEF are byte for byte those that signoff-7 judged, and the GDS differs only in
the dates of its library and structure records, so the two runs judged one layout.

The project's own scripts passed on it: the acceptance report (0 shapes in the reserved
stripes, 533 trunk nets of 1,083 clock nets with 0 shapes off M5 and M6 beyond pin access,
20,221 padded instances), clock skew 45.1 ps against 80 ps, SLVT share 0.09%,
utilization 52.34% at the floorplan, the scan shift simulation of all eight chains and the
four-state reset simulation on the synthesized and the final netlists.

Release bars
------------

The run with the release bars, in a folder of its own, passed every check again with
nothing open, and took 27 minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqm: 31 passed; not applicable: frozen, antenna, levels

Its report marks the run as a release run with no check left out. ``make views`` then
found every view up to date and rebuilt nothing.

DRC draws
---------

The deck judges 40 of the die's 198 windows in a run, drawn by the run's seed. The layout
was judged under eighteen further seeds, 4 to 21 (``make drc-seeds``, each in a folder of
its own), on the snapshot that signoff-7 judged, which is this layout. Every draw passed:

.. code-block:: text

   seed 4 to 21: PASS  drc  3 of 3 items passed
                 note: the deck ran on 40 of the die's 198 windows; --seed draws others

The report does not say which windows a run judged. ``make drc-windows`` places each
window from the shapes of the GDS that the run keeps for it, in a grid of 18 by 11 windows
over the die. Of the grids of 198 windows tried (18 by 11, 11 by 18, 22 by 9, 9 by 22,
33 by 6 and 6 by 33), it is the only one in which every window of each run falls in a cell
of its own, and the tally fails on the others. With the default draw of signoff-7 and the
eighteen seeds, 159 of the 198 windows were reached and 39 were not checked (after the
first ten seeds the count had been 148):

====== =================================== ==============================
row    y (um)                              columns not checked
====== =================================== ==============================
0      0.00 to 9.67                        0 1 3 4 8 9 11 12 14 17
1      9.67 to 19.34                       0 1 2 3 13 14 16 17
2      19.34 to 29.01                      0 1 2 3 5 11 12 14 15 16 17
3      29.01 to 38.68                      0 1 2 3 5 17
4      38.68 to 48.35                      0
6      58.03 to 67.70                      17
8      77.37 to 87.04                      17
10     96.71 to 106.38                     10
====== =================================== ==============================

Column c spans x = 9.456 c to 9.456 (c + 1) um. Most of the windows not checked lie in the
macro band (rows 0 to 3, up to y = 35.76 um), where the draws seldom fell, and along the
west and east edges. No draw judged them, so their DRC rests on the router's own check,
which found no violation on the whole die.

Not checked
-----------

* 39 of the 198 DRC windows, listed above.
* The hand-off views in a chip-level run. ``make views-check`` read them alone with the
  kit's Liberty, and ``make views-timing`` compared them with sign-off (integration notes,
  Hand-off views).
