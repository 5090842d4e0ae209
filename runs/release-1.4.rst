release-1.4: release 1.4 from a clean checkout
==============================================

Release 1.4 was built from commit 4549e0c in a fresh clone with no ``build/`` folder, the
locked limits beside it, on this machine while other runs shared it (DRC draws of release
1.4 and, during the release-bar run, continuous integration on a clone of a later
commit). The commands were those of the release notes, with six cores for each sign-off
run of ``make signoff`` and eight for the run with the release bars::

    make signoff SIGNOFF_JOBS=6
    signoff run signoff/cqm_rev3.toml --release -j 8 --out build/signoff/cqm_rev3-release
    make views

``make signoff`` took 67.2 minutes and built and signed off all five levels, two jobs at a
time:

* release 1.0 with its ECO, views, whole sign-off run of ``cqm`` and own scripts, then
  revision 2 (release 1.1) on that database with its whole sign-off run of ``cqm_rev2``;
* the 1 GHz grade from its synthesis to its views, then release 1.3 with its whole
  sign-off run of ``cqm_1ghz_spares``, final timing against it and its own scripts;
* release 1.4 from revision 3's synthesis to its views, and, once release 1.3's DEF was
  built, its whole sign-off run of ``cqm_rev3``, final timing against it, its own scripts
  and simulations, and the share check on release 1.3's routed DEF, which failed as it
  must;
* the grade's whole sign-off run of ``cqm_1ghz`` once revision 2 had built release 1.1's
  DEF.

.. code-block:: text

   SIGNOFF PASS cqm: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cqm_rev2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cqm_1ghz_spares: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cqm_1ghz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cqm_rev3: 32 passed; not applicable: antenna, levels

Every netlist and DEF was byte for byte that of its release. Release 1.4's netlist, built
here with eight synthesis threads, and its DEF equal those of the working layout that
signoff-rev3-1 judged, built with four, and the earlier levels' files equal the hashes in
the record of release 1.3. The rebuilt check of each level's run found its committed
views equal to the ones built. The first 16 hex digits of each file's SHA-256:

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
================================= ================

The own scripts of releases 1.0 to 1.3 listed their stripes' shortfall, 400 of 1,662 M6
and 640 of 2,659 M7 tracks (24.07%), with the reason given in ``flow/checks.mk``, and
passed on everything else. Release 1.4's final timing agreed with its sign-off run in all
eight figures within 1 ps and the comparison failed on both bad inputs; its acceptance
report passed with the stripes at 25.27% and 25.57%, skew, SLVT share, port cells, the
spare check, scan shift through 8 chains of 873 in 905 cycles and the reset run passed,
and the utilization was listed at 54.45%. The share check on release 1.3's DEF failed on
both layers:

.. code-block:: text

   M6: the stripes reserve 400 of the 1662 tracks over the die, 24.07%, below 25%
   M7: the stripes reserve 640 of the 2659 tracks over the die, 24.07%, below 25%

Release bars
------------

The run with the release bars, in a folder of its own, passed every check again with
nothing left out (``"release": true``, ``"not_run": []`` in its report) and took 12.3
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  bench        15 of 15 items passed, 371 s
   PASS  lvs          7 of 7 items passed, 249 s
   PASS  drc          3 of 3 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 77 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.034369 hold_slack_ns=0.008408 timed_endpoints=30538 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cqm_rev3: 32 passed; not applicable: antenna, levels

Every figure of its report equals that of signoff-rev3-1 but the simulation's run time.
``make views`` then found every view of release 1.0 up to date and rebuilt nothing.
