release-1.3: release 1.3 from a clean checkout
==============================================

Release 1.3 was built from commit 129c92f in a fresh clone with no ``build/`` folder, the
locked limits beside it, on this machine while other runs shared it (two streams of DRC
draws of release 1.3). The commands were those of the release notes, with six cores for
each sign-off run of ``make signoff`` and eight for the run with the release bars::

    make signoff SIGNOFF_JOBS=6
    signoff run signoff/cqm_1ghz_spares.toml --release -j 8 --out build/signoff/cqm_1ghz_spares-release
    make views

``make signoff`` took 119.8 minutes and built and signed off all four levels, two jobs at a
time:

* release 1.0: synthesis, the layout to GDS, the post-route ECO (``eco: unchanged``), the
  views, the whole sign-off run of ``cqm`` and the project's own scripts, then revision 2
  (release 1.1) on that database with its ECO stage, views, whole sign-off run of
  ``cqm_rev2`` and own scripts;
* beside it, the 1 GHz grade from its own synthesis to its views, and then release 1.3
  from the grade's netlist: the layout to GDS, the post-route ECO (``eco: changed``, the 92
  swaps in place of eco-spares-2), the views, the whole sign-off run of
  ``cqm_1ghz_spares``, the flow's final timing against it, the own scripts and
  simulations;
* once revision 2 had built release 1.1's DEF, the grade's whole sign-off run of
  ``cqm_1ghz``, its final timing against it, and its own scripts and simulations.

The grade's netlist and DEF and release 1.3's DEF were byte for byte those of the working
layouts that signoff-spares-2 judged (``cmp`` of ``cqm_1ghz/synth/cqm.v``,
``cqm_1ghz/final/cqm.def`` and ``cqm_1ghz_spares/final/cqm.def``). Releases 1.0 and 1.1 had
not been built in the working tree in this session; the rebuilt check of each level's run
found the views built from those layouts equal byte for byte to the ones committed under
``views/`` and ``views/1.1/``, and its record check every main figure within its band. The
first 16 hex digits of each file's SHA-256, for later releases to compare:

================================= ================
file under ``build/``             SHA-256
================================= ================
``cqm/synth/cqm.v``               1b59a4849007a898
``cqm/final/cqm.def``             39a41109a9b18293
``rev2/final/cqm.def``            7a783eaca76bdcf1
``cqm_1ghz/synth/cqm.v``          ca55da9f455b085b
``cqm_1ghz/final/cqm.def``        079f4ba93128d526
``cqm_1ghz_spares/final/cqm.def`` cc12dddf00c26a2c
================================= ================

Whole runs
----------

.. code-block:: text

   SIGNOFF PASS cqm: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cqm_rev2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cqm_1ghz: 32 passed; not applicable: antenna, levels

   signoff 1.6d: cqm_1ghz_spares (block, asap7)
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cqm_1ghz_spares: 32 passed; not applicable: antenna, levels

Release 1.3's final timing agreed with its sign-off run in all eight figures within 1 ps,
and the comparison failed on both bad inputs. Its own scripts gave the figures of
signoff-spares-2: acceptance PASS with the single-pin reading of trunk shapes, skew
34.9 ps, SLVT share 1.08%, port cells 3.94 um at most, spare check 18.04 um, utilization
53.97%, scan shift through 8 chains in 904 cycles and the reset run. The other levels'
scripts gave the figures of their releases (skew 43.3, 44.0 and 55.2 ps; utilization
52.34% and 52.29%).

Release bars
------------

The run with the release bars, in a folder of its own, passed every check again with
nothing left out (``"release": true``, ``"not_run": []`` in its report) and took 27.0
minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1464 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 142 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.040738 hold_slack_ns=0.008315 timed_endpoints=30498 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cqm_1ghz_spares: 32 passed; not applicable: antenna, levels

Every figure equals that of signoff-spares-2. ``make views`` then found every view of
release 1.0 up to date and rebuilt nothing.

The first attempt
-----------------

A release run of commit d9b6fc3, the first with release 1.3, failed after 41.9 minutes.
``make signoff`` then ran two lines side by side, release 1.0 with revision 2 and the
grade with release 1.3, and two faults of that arrangement showed:

.. code-block:: text

   [ERROR ORD-0007] .../build/cqm/results/asap7/cqm/base/1_synth.odb does not exist.
   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/rev2/final/cqm.def
   SIGNOFF FAIL cqm_1ghz (not signed off): 30 passed; failed: frozen; not applicable: lock, antenna, levels

The parallel jobs reached the flow's own make call, which then started release 1.0's
synthesis and floorplan goals together, and the grade's frozen table reads release 1.1's
DEF, which the other line had not yet built. The clone also stood where the lock could not
be compared. Commit 129c92f runs every make call of a job one recipe at a time, starts the
grade's sign-off run only after revision 2, and the second run stood beside the locked
limits.
