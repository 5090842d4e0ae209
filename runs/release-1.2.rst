release-1.2: release 1.2 from a clean checkout
==============================================

Release 1.2 was built from commit 4cf5dac in a fresh clone with no ``build/`` folder, the
locked limits beside it, on this machine while other runs shared it (two streams of DRC
draws and the views timing runs of this day). The commands were those of the release
notes, with eight cores for the sign-off command::

    make signoff SIGNOFF_JOBS=8
    signoff run signoff/cqm_1ghz.toml --release -j 8 --out build/signoff/cqm_1ghz-release
    make views

``make signoff`` took 149.3 minutes and built and signed off all three levels in turn:

* release 1.0: synthesis, the layout to GDS, the post-route ECO (``eco: unchanged``), the
  views, the whole sign-off run of ``cqm`` and the project's own scripts;
* revision 2 (release 1.1) on that database: the netlist change, the ECO stage (``rev2 eco:
  done``), the post-route ECO (``eco: unchanged``), the views of release 1.1, the whole
  sign-off run of ``cqm_rev2`` and its own scripts;
* the 1 GHz grade from its own synthesis: sources, synthesis, the layout to GDS (``port cells:
  470 locked beside their pins``), the post-route ECO (``eco: unchanged``), the views of release 1.2, the whole sign-off run of
  ``cqm_1ghz``, the flow's final timing against it, and the own scripts and simulations.

The netlist and DEF of each level were byte for byte those of the working layouts that
release-1 / signoff-7, signoff-rev2-1 and signoff-1ghz-2 judged (``cmp`` of
``cqm/synth/cqm.v``, ``cqm/final/cqm.def``, ``rev2/final/cqm.def``,
``cqm_1ghz/synth/cqm.v`` and ``cqm_1ghz/final/cqm.def``).

Whole runs
----------

.. code-block:: text

   SIGNOFF PASS cqm: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cqm_rev2: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      6 of 6 items passed
   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqm_1ghz: 32 passed; not applicable: antenna, levels

The rebuilt check found the views built in each run equal to those committed under
``views/``, ``views/1.1/`` and ``views/1.2/``, and the record check every main figure
within its band of the level's recorded row. Every figure of the grade's report equals
that of signoff-1ghz-2 except the RTL simulation's run time: setup +15.762 ps at SS, hold
+8.675 ps at FF in both modes, scan shift setup +5.533 ns, skew 38.0 ps, port skew
16.1 ps, IR drop 1.098%, power 81.43 mW, 44,060 placed cells, 0 DRC violations.

Release bars
------------

The run with the release bars, in a folder of its own, passed every check again with
nothing left out (``"release": true``, ``"not_run": []`` in its report) and took 22.9
minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqm_1ghz: 32 passed; not applicable: antenna, levels

``make views`` then found every view of release 1.0 up to date and rebuilt nothing.

Own checks
----------

The project's own scripts passed on each layout in ``make signoff``. On the grade's:

.. code-block:: text

   8 agree within 1.0 ps, 0 do not          (the flow's final timing against sign-off)
   PASS reserved tracks: 0 signal or clock shapes and 0 supply shapes in the reserved stripes of M6 and M7, of 31696 shapes on those layers
   PASS clock trunk layers: 1137 clock nets, 581 trunk (37 feeding only clock gates) and 556 leaf, 0 trunk shapes off M5 and M6 beyond pin access (18284 pin access shapes within 0.500 um)
   PASS padding: 20188 padded instances (6860 scan flops, 13328 others with 5 or more signal pins), 0 sides closer than 0.054 um to another cell
   PASS clock skew: 55.2 ps worst of slow and fast, target 80 ps
   PASS vt share: 224 SLVT of 44060 standard-cell instances, 0.51% (at most 35%), LVT 43387, RVT 449
   PASS port cells: 471 ports, 0 failing, farthest 4.87 um
   PASS utilization: 52.29% of a 16930.5 um2 core, target 52% +/- 2 points
   scan shift: PASS, 8 chains, 890 shift cycles
   reset: PASS, 12 outputs known in all 400 cycles after 16 reset cycles   (synthesized and final netlists)

``make grade-final-timing-compare-fail`` failed, as it must, on its two bad inputs (7 and
6 of 8 figures agreeing). On release 1.0's layout the scripts gave skew 43.3 / 24.8 ps
(slow / fast) and SLVT 0.09%, and on release 1.1's 44.0 / 25.2 ps and 0.09%, with the
scan shift and reset simulations passing on both.

DRC draws
---------

The whole runs drew the deck's default windows. The further draws of the grade and of
release 1.0 (drc-1ghz-1, drc-1.0-2) ran on the layouts that this run rebuilt byte for
byte, and the tallies hold the default draw of signoff-1ghz-2 to its probe.
