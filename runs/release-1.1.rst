release-1.1: release 1.1 from a clean checkout
==============================================

Release 1.1 was built from commit 0f72574 in a fresh clone with no ``build/`` folder, the
locked limits beside it, on this machine while other runs shared it. The commands were
those of the release notes, with eight cores for the sign-off command::

    make signoff SIGNOFF_JOBS=8
    signoff run signoff/cqm_rev2.toml --release -j 8 --out build/signoff/cqm_rev2-release
    make views

``make signoff`` took 74.6 minutes. It first rebuilt and signed off release 1.0 as
before: SIGNOFF PASS for ``cqm`` with 31 checks passed, the views of ``views/`` rebuilt
equal and the recorded figures matched, and the project's own scripts passed. Its netlist
and sign-off DEF were byte for byte those of release-1 and signoff-7. Then ``make
rev2-signoff`` made revision 2 from that database: the netlist change (the same 59 cells,
one splice and four cone copies, every reused net and 6,390 endpoints proved), the ECO
stage (``rev2 eco: done``), the post-route ECO stage (``eco: unchanged``), the views of
release 1.1, the whole sign-off of ``cqm_rev2`` and its own scripts. The revision 2
netlist, the reference netlist and the sign-off DEF were byte for byte those that
signoff-rev2-1 judged.

Whole runs
----------

.. code-block:: text

      SIGNOFF PASS cqm: 31 passed; not applicable: frozen, antenna, levels

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqm_rev2: 32 passed; not applicable: antenna, levels

Release bars
------------

The run with the release bars, in a folder of its own, passed every check again with
nothing open, and took 23.5 minutes. Its report marks the run as a release run with no
check left out. The rebuilt check found the six views built here equal to those committed
under ``views/1.1/``, and the record check every main figure within its band of the row
that signoff-rev2-1 wrote.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqm_rev2: 32 passed; not applicable: antenna, levels

``make views`` then found every view of release 1.0 up to date and rebuilt nothing.

Own checks
----------

The project's own scripts passed on both layouts. On the revision 2 layout: the acceptance
report (0 shapes in the reserved stripes, 533 trunk nets of 1,083 clock nets with 0 shapes
off M5 and M6 beyond pin access, 20,251 padded instances with 0 sides short), clock skew
52.6 ps (placement estimate) against 80 ps, SLVT share 0.09%, utilization 54.36% of the
final layout, the scan shift simulation through all eight chains (chain 3 with 858 flops)
and the four-state reset simulation on the synthesized and the final netlists. On the
release 1.0 layout the same scripts gave the figures of release-1, skew 45.1 ps among
them.

DRC draws over the change
-------------------------

The deck judges 40 of the die's 198 windows in a run, drawn by the run's seed. 52 windows
hold an added cell or a shape of a rerouted wire (``make rev2-drc-windows``, from the
stage's list of changes). The whole run's draw reached 17 of them. Which windows a seed
draws is known once its run has cut them, so further seeds were started and stopped after
cutting, and the six that, with the whole run's draw, reach the other 35 were run in full
(``make rev2-drc-seeds``, seeds 9, 10, 11, 12, 15 and 16). Each passed:

.. code-block:: text

   seed 9:  PASS  drc          3 of 3 items passed
   seed 10: PASS  drc          3 of 3 items passed
   seed 11: PASS  drc          3 of 3 items passed
   seed 12: PASS  drc          3 of 3 items passed
   seed 15: PASS  drc          3 of 3 items passed
   seed 16: PASS  drc          3 of 3 items passed
   windows that hold an added cell or a rerouted wire: 52, reached: 52, not reached: 0

These draws ran on the layout of signoff-rev2-1, which the release rebuilt byte for byte.

This tally first placed each window by the middle of its layer 1 shapes, which puts a
window that a macro mostly covers into the next cell. ``scripts/drc_windows.py`` now
places a window by its wires (M2 to M7 and their vias), and ``make rev2-drc-windows`` was
run again on the same seven draws, kept from the runs above: it moved two windows of seed
9 (window36 from 10,2 to 11,2 and window39 from 4,2 to 3,2), neither of which holds a
change, and gave the same table, 52 reached of 52.
Column c spans x = 9.456 c to 9.456 (c + 1) um and row r spans y = 9.671 r to
9.671 (r + 1) um. A window counts a net when a shape of its wiring lies in it.

=== ====== ===== ==== ==========================================
row column cells nets draws that judged it
=== ====== ===== ==== ==========================================
1   7      0     11   seed 11
1   8      0     5    whole run, seed 10, seed 11, seed 12, seed 15, seed 16
2   7      1     32   seed 15, seed 16, seed 9
2   8      7     48   whole run, seed 10, seed 11, seed 15, seed 9
2   9      0     20   seed 10
3   7      1     18   seed 11, seed 15, seed 9
3   8      4     47   seed 16
3   9      3     22   seed 16
4   7      1     17   whole run, seed 12
4   8      2     36   seed 15, seed 16
4   9      1     16   whole run, seed 10, seed 11, seed 12
4   10     0     1    seed 15, seed 16, seed 9
4   11     0     1    whole run, seed 11, seed 16, seed 9
5   0      0     1    seed 12, seed 16
5   1      0     1    seed 12
5   2      0     1    seed 15, seed 16, seed 9
5   3      0     1    whole run, seed 10
5   4      0     1    whole run, seed 15
5   5      0     2    seed 12, seed 9
5   6      0     4    whole run, seed 12, seed 9
5   7      3     32   seed 10, seed 11, seed 12, seed 15
5   8      7     39   seed 15, seed 9
5   9      0     9    seed 11
5   10     0     1    seed 10, seed 16
6   0      0     7    whole run, seed 10, seed 12
6   1      3     14   whole run, seed 11, seed 15
6   2      1     9    seed 12, seed 16
6   3      0     9    whole run, seed 10, seed 15
6   4      0     9    seed 10, seed 11, seed 12, seed 9
6   5      2     18   seed 12, seed 16, seed 9
6   6      3     27   seed 16
6   7      15    63   whole run, seed 10, seed 11, seed 15
6   8      4     31   seed 15
6   9      0     2    whole run, seed 11, seed 16
6   10     0     2    whole run
7   5      0     6    seed 12, seed 15, seed 9
7   6      2     19   whole run, seed 10
7   7      1     15   seed 10, seed 12, seed 9
7   8      2     8    seed 15
7   9      0     4    seed 10
7   10     1     6    seed 16
7   11     0     4    whole run
7   12     0     4    seed 11
8   6      0     1    seed 11, seed 12, seed 15, seed 16, seed 9
8   7      0     1    seed 10, seed 9
8   8      0     1    seed 10, seed 9
8   10     0     3    seed 10
8   12     0     4    whole run, seed 10
9   5      0     1    seed 12, seed 15
9   6      0     1    seed 11, seed 9
9   10     0     1    seed 11
9   12     0     3    seed 10, seed 16, seed 9
=== ====== ===== ==== ==========================================

Across the seven draws 135 of the 198 windows were reached. The other 63 hold no part of
the change, and their layout is that of release 1.0, whose draws are listed in release-1.
