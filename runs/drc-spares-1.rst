drc-spares-1: DRC draws on the layout of release 1.3
====================================================

The deck judges 40 of the die's 198 windows in a run, drawn by the run's seed, and which
windows a seed draws is known only once its run has cut them. Draws differ between layouts
of this die, so release 1.3 is searched on its own layout, the one of signoff-spares-2.
Each probe ran ``signoff run signoff/cqm_1ghz_spares.toml --only drc --seed N`` on a copy of
that layout, was stopped once its 40 window GDS files were complete, and its windows were
placed in the grid of 18 by 11 from their wires (``make spares-drc-search``,
``scripts/drc_seed_search.py``). A probe that cuts fewer windows, or a window that can't be
placed, fails the search rather than being listed. The 112 probes (the default draw and
seeds 1 to 111, two at a time on two threads each) took 92 to 135 s each. In 15 probes the
window cut last (``window39.gds``) lies, by its wires, one column west of where its layer 1
alone would put it; the search places it by its wires.

A search begun on layout-spares-6 before the port-margin ECO stage had probed the default
draw and seeds 1 to 13; it was stopped, and the search was made again on the layout after
that stage.

The tally (``make spares-drc-tally``, with ``SPARES_SIGNOFF`` at the folder of
signoff-spares-2, whose own draw counts as the default seed) chose 24 seeds whose full runs
reach every window that any of the 112 probes draws:

.. code-block:: text

   seeds searched: 111 (1 to 111)
   target windows: 198, drawn by a searched seed: 192, by none: 6
   chosen seeds: 1 47 59 6 98 107 3 49 96 19 32 65 9 30 109 4 24 35 37 38 43 52 67 71
   drawn by no searched seed: 0,0 0,1 0,2 17,2 3,3 17,3

Run in full (``make spares-drc-seeds``, four threads each, 16 to 18 minutes a run beside
the release run and the other streams):

.. code-block:: text

   seeds 1 3 4 6 9 19 24 32 35 37 38 43 47 49 52 59 65 67 71 96 98 107 109:
      PASS  drc  3 of 3 items passed

Seed 30, one of the 24 chosen, was not run: its two windows, 4,1 and 16,2, were drawn by
seed 71 and by the default draw. The tally (``make spares-drc-tally``,
``scripts/drc_seed_search.py judged``) held each of the 23 runs, and the whole sign-off
run's own draw as the default seed, to its probe: all 24 drew the windows of their probes,
and every run passed its three items (the GDS wires, the GDS cells and the deck):

.. code-block:: text

   targets judged by these runs: 192 of 198
   drawn by a searched seed, not run in full: none
   drawn by no searched seed: 0,0 0,1 0,2 17,2 3,3 17,3

So 192 of release 1.3's 198 windows were judged, every window that a searched seed draws.
The runs went in up to six streams; three seeds of one stream (32, 65 and 67) were stopped
once and run again from the start.

Six windows were drawn by none of the 112 probes. What the layout holds in each (``make
spares-drc-holds``, on the DEF of the searched layout):

====== ================= =================== ============================================
window x (um)            y (um)              holds
====== ================= =================== ============================================
0,0    0.00 to 9.46      0.00 to 9.67        macro bank[0] only
0,1    0.00 to 9.46      9.67 to 19.34       macro bank[0] only
0,2    0.00 to 9.46      19.34 to 29.01      macro bank[0] only
17,2   160.75 to 170.21  19.34 to 29.01      macro bank[7] only
3,3    28.37 to 37.82    29.01 to 38.68      macros bank[1] and bank[2], 4 logic cells, 77
                                             physical cells
17,3   160.75 to 170.21  29.01 to 38.68      macro bank[7], 81 physical cells
====== ================= =================== ============================================

All six lie over the macros at the die's west and east edges and between banks 1 and 2,
whose cell in the GDS is empty, so they hold little but the macros' pins, the supply and
the wires that cross them. None of them was judged by the deck, and the router's own check
found no violation on the whole layout. Seeds beyond 111 were not searched.
