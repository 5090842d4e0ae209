drc-1ghz-1: DRC draws on the grade's layout
===========================================

The deck judges 40 of the die's 198 windows in a run, drawn by the run's seed. Which
windows a seed draws is known only once its run has cut them, so seeds were searched by
their cuts: each probe ran ``signoff run signoff/cqm_1ghz.toml --only drc --seed N`` on a
copy of layout-1ghz-3, was stopped once its 40 window GDS files were complete, and its
windows were placed in the grid of 18 by 11 from their wires (``make grade-drc-search``,
``scripts/drc_seed_search.py``). A probe that cuts fewer windows, or a window that can't be
placed, fails the search rather than being listed. The 48 probes (the default draw and
seeds 22 to 68, two at a time on two threads each) took 70 minutes.

Draws differ between layouts of this die: the first seven seeds run in full on the grade,
chosen from probes of release 1.0's layout, each drew one to four windows other than their
probes there, so the grade is judged by its own probes.

Run in full (``make grade-drc-seeds``, four threads each, 13 to 20 minutes a run), beside
the default draw of signoff-1ghz-2, 23 seeds in all:

.. code-block:: text

   seeds 22 24 25 27 31 33 34 35 37 38 42 44 46 48 50 53 54 58 64 65 67 68 71:
      PASS  drc  3 of 3 items passed

The last seven (37 38 54 64 65 67 68) reached the 9 windows that were still waiting (3,0
15,0 16,1 4,2 5,2 0,3 1,3 6,3 17,9). The tally (``make grade-drc-tally`` with
``GRADE_SIGNOFF`` at the folder of signoff-1ghz-2, ``scripts/drc_seed_search.py judged``)
held every full run, and the whole sign-off run's own draw as the default seed, to its probe:
all 24 drew the windows of their probes, where the seed was probed (seed 71 was not), and
all passed:

.. code-block:: text

   targets judged by these runs: 182 of 198
   drawn by a searched seed, not run in full: none
   drawn by no searched seed: 0,0 5,0 9,0 17,0 0,1 5,1 13,1 14,1 0,2 1,2 3,2 12,2 17,2 3,3 17,3 17,7

So 182 of the grade's 198 windows were judged, every window that a searched seed draws.

Seeds 69 to 111
---------------

The 16 windows left were searched further: seeds 69 to 111 were probed the same way (43
probes, two at a time on two threads, 110 to 150 s each; the search was given 50 minutes
and stopped before seed 112), and eight of the 16 were drawn by one of them. The seeds
that reach them were run in full as they were found (four threads, 12 to 17 minutes for
the DRC group, beside other runs): 75 (5,1), 76 (12,2), 79 (5,0), 97 (13,1 and 14,1),
102 (3,2), 107 (9,0) and 109 (17,7). Each drew the windows of its probe and passed. The tally on all 31
draws:

.. code-block:: text

   seeds 75 76 79 97 102 107 109:  PASS  drc  3 of 3 items passed
   targets judged by these runs: 190 of 198
   drawn by a searched seed, not run in full: none
   drawn by no searched seed: 0,0 17,0 0,1 0,2 1,2 17,2 3,3 17,3

Eight windows were drawn by none of the 91 probes (the default draw and seeds 22 to 111).
What the layout holds in each (``scripts/drc_seed_search.py holds`` on the grade's DEF):

====== ================= =================== ======================================
window x (um)            y (um)              holds
====== ================= =================== ======================================
0,0    0.00 to 9.46      0.00 to 9.67        macro bank[0] only
17,0   160.75 to 170.21  0.00 to 9.67        macro bank[7] only
0,1    0.00 to 9.46      9.67 to 19.34       macro bank[0] only
0,2    0.00 to 9.46      19.34 to 29.01      macro bank[0] only
1,2    9.46 to 18.91     19.34 to 29.01      macro bank[0], 39 logic cells
17,2   160.75 to 170.21  19.34 to 29.01      macro bank[7] only
3,3    28.37 to 37.82    29.01 to 38.68      macros bank[1] and bank[2], 3 logic cells
17,3   160.75 to 170.21  29.01 to 38.68      macro bank[7] only
====== ================= =================== ======================================

All eight lie over the macros at the die's west and east edges and between banks 1 and 2,
whose cell in the GDS is empty, so they hold little but the macros' pins, the supply and
the wires that cross them; 1,2 and 3,3 hold some logic. None of them was judged by the
deck, and the router's own check found no violation on the whole layout. Seeds beyond 111
were not searched.
