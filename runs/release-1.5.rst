release-1.5: release 1.5 from a clean checkout
==============================================

Release 1.5 was built from commit f838a2f in a fresh clone with no ``build/`` folder, the
locked limits beside it, on this machine while DRC draws of release 1.5 shared it. The
commands were those of the release notes, with six cores for each sign-off run of ``make
signoff`` and eight for the run with the release bars::

    make signoff SIGNOFF_JOBS=6
    signoff run signoff/cqm_bound.toml --release -j 8 --out build/signoff/cqm_bound-release
    make views

``make signoff`` took 90.8 minutes and built and signed off all six levels, two jobs at a
time:

* release 1.0 with its ECO, views, whole sign-off run of ``cqm`` and own scripts, then
  revision 2 (release 1.1) on that database with its whole sign-off run of ``cqm_rev2``;
* the 1 GHz grade from its synthesis to its views, then release 1.3 with its whole
  sign-off run of ``cqm_1ghz_spares``, final timing against it and its own scripts;
* releases 1.4 and 1.5 from their synthesis to their views;
* once release 1.3's DEF was built, release 1.4's whole sign-off run of ``cqm_rev3``, its
  final timing, own scripts and simulations and the share check on release 1.3's DEF, and
  after it release 1.5's whole sign-off run of ``cqm_bound``, with its pins held to release
  1.4's DEF, and the same scripts;
* the grade's whole sign-off run of ``cqm_1ghz`` once revision 2 had built release 1.1's
  DEF.

.. code-block:: text

   SIGNOFF PASS cqm: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cqm_rev2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cqm_1ghz_spares: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cqm_1ghz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cqm_rev3: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cqm_bound: 32 passed; not applicable: antenna, levels

Every netlist and DEF was byte for byte that of its release. Release 1.5's netlist and DEF
equal those of the working layout that signoff-bound-1 judged, and the earlier levels'
files equal the hashes in the record of release 1.4. The rebuilt check of each level's run
found its committed views equal to the ones built. The first 16 hex digits of each file's
SHA-256:

================================= ================
file under ``build/``             SHA-256
================================= ================
``cqm/synth/cqm.v``               1b59a4849007a898
``cqm/final/cqm.def``             39a41109a9b18293
``rev2/final/cqm.def``            7a783eaca76bdcf1
``cqm_1ghz/synth/cqm.v``          ca55da9f455b085b
``cqm_1ghz/final/cqm.def``        079f4ba93128d526
``cqm_1ghz_spares/final/cqm.def`` cc12dddf00c26a2c
``cqm_rev3/synth/cqm.v``          6accce683f5896d7
``cqm_rev3/final/cqm.def``        6f029f9e857e9c27
``cqm_bound/synth/cqm.v``         c3f3efa66946bccb
``cqm_bound/final/cqm.def``       e28fcc3a3b5211d5
================================= ================

The own scripts of releases 1.0 to 1.3 listed their stripes' shortfall (24.07%) with its
reason and passed on everything else. For releases 1.4 and 1.5 final timing agreed with
the sign-off run in all eight figures within 1 ps, and the comparison failed on both bad
inputs; the acceptance report passed with the stripes at 25.27% and 25.57%, skew, SLVT
share (0.91% and 1.02%), port cells, the spare check, scan shift (905 and 906 cycles) and
the reset run passed, and the utilization was listed at 54.45% and 54.46%. The share
check on release 1.3's DEF failed on both layers in each:

.. code-block:: text

   M6: the stripes reserve 400 of the 1662 tracks over the die, 24.07%, below 25%
   M7: the stripes reserve 640 of the 2659 tracks over the die, 24.07%, below 25%

Release bars
------------

The run with the release bars, in a folder of its own, passed every check again with
nothing left out (``"release": true``, ``"not_run": []`` in its report) and took 13.5
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 168 s
   PASS  bench        15 of 15 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  drc          3 of 3 items passed, 687 s
   PASS  mutants      2 of 2 items passed, 703 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 97 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.037153 hold_slack_ns=0.007673 timed_endpoints=30566 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cqm_bound: 32 passed; not applicable: antenna, levels

Every figure of its report equals that of signoff-bound-1 but the simulation's run time.
``make views`` then found every view of release 1.0 up to date and rebuilt nothing.
