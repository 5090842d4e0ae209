drc-1.0-2: DRC windows of release 1.0, searched by seed
=======================================================

Release 1.0's record (release-1, DRC draws) gave 159 of the 198 windows judged by the
default draw and seeds 4 to 21, and 39 not judged. ``scripts/drc_windows.py`` places a
window from the middle of its layer 1, which puts a window that a macro mostly covers into
the next cell; placed from their wires instead (``scripts/drc_seed_search.py``), those
draws judged 162 windows, and 36 were not judged. Three windows of the old list had been
judged after all: 17,0 by seed 6, 3,2 by seed 9, and 11,2 by seeds 7, 9 and 19. Release
1.1's tally of the windows of its change used the same placement and misplaced two windows
of seed 9; ``scripts/drc_windows.py`` now places windows by their wires, and that tally,
run again, is still 52 of 52 (release-1.1, DRC draws over the change).

The seeds were searched by their cuts on a copy of the signed-off layout (``make drc-layout
drc-search``): each probe was stopped once its 40 windows were complete, and 66 probes
(the default draw and seeds 4 to 68, two at a time, 125 to 181 s each) failed none. Seed 9
drew the same windows on release 1.0's layout and release 1.1's, and the default draw and
seeds 10, 11, 12, 15 and 16 drew on 1.0 what they had drawn on 1.1; on the 1 GHz grade's
layout draws differ by one to four windows (drc-1ghz-1). Of the 36 windows, 21 are drawn by
some searched seed, and ``make drc-choose`` found 13 seeds the fewest that reach them.

All 13 were run in full, the first eight by ``make drc-full`` (four threads, 17 to 19
minutes each), and each drew exactly the windows of its probe:

====== ============ ================
seed   drc          windows judged
====== ============ ================
37     PASS 3 of 3  8,0 16,1 15,2
46     PASS 3 of 3  12,0 2,3 5,3
50     PASS 3 of 3  11,0 2,1 0,4
58     PASS 3 of 3  4,0 11,0 17,8
67     PASS 3 of 3  2,2 5,2
24     PASS 3 of 3  17,1
27     PASS 3 of 3  11,0 1,1
30     PASS 3 of 3  12,0 16,2
32     PASS 3 of 3  1,3
33     PASS 3 of 3  3,1
38     PASS 3 of 3  0,3
63     PASS 3 of 3  17,6
64     PASS 3 of 3  3,0
====== ============ ================

The last five (``signoff run signoff/cqm.toml --only drc --seed N -j 3`` on the same copy of
the layout, as ``make drc-full`` runs them but on three threads, 19 to 23 minutes each)
judged the windows that only they draw: 3,0 and 3,1, two macros only; 0,3, a macro, 3 logic
cells and the pins ``scan_out[6]`` and ``scan_out[7]``; 1,3, a macro and 34 logic cells;
17,6, 49 logic cells. ``make -f flow/drc_search.mk drc-tally`` then held every full run to
its probe (all 13 the same) and gave:

.. code-block:: text

   targets judged by these runs: 21 of 36
   with the 162 windows that the earlier draws judged: 183 of 198
   drawn by a searched seed, not run in full: none
   drawn by no searched seed: 0,0 1,0 9,0 14,0 0,1 13,1 14,1 0,2 1,2 12,2 14,2 17,2 3,3 17,3 10,10

That made 183 of the 198 windows judged on release 1.0, every draw passing.

Seeds 69 to 111
---------------

The 15 windows left were searched further: seeds 69 to 111 were probed on the same copy
(``make -f flow/drc_search.mk drc-search DRC_SEARCH_SEEDS=69-200 DRC_SEARCH_BUDGET=3000``,
43 probes, 100 to 150 s each; the budget stopped it before seed 112), and eight of the 15
were drawn by one of them. The seeds that reach them were run in full as they were found
(``signoff run signoff/cqm.toml --only drc --seed N -j 4`` on the copy, 12 to 17 minutes
for the DRC group, beside other runs): 71 (14,0), 76 (12,2 and 13,1), 82 (1,0), 94 (3,3),
97 (14,1), 98 (1,2) and 107 (9,0). Each drew the windows of its probe and passed, and the
tally on all 20 full runs beside the earlier draws gave:

.. code-block:: text

   seeds 71 76 82 94 97 98 107:  PASS  drc  3 of 3 items passed
   targets judged by these runs: 29 of 36
   with the 162 windows that the earlier draws judged: 191 of 198
   drawn by a searched seed, not run in full: none
   drawn by no searched seed: 0,0 0,1 0,2 14,2 17,2 17,3 10,10

So 191 of release 1.0's 198 windows are judged, every draw passing. The seven that no
searched seed draws (the default draw and seeds 4 to 111) hold, from ``make drc-holds``:
0,0 0,1 0,2 17,2 and 14,2, macros and die margin only; 17,3, a macro with fill and taps;
10,10, 9 logic cells and 18 north pins. None of them was judged by the deck. Seeds beyond
111 were not searched.

The search fails rather than lists a probe that cuts other than 40 windows, ends early or
times out, and a window that can't be placed; it was shown failing on a folder of 39
windows, a window without wires and a layout folder without its DEF.
