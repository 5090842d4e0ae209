drc-bound-1: DRC draws on the layout of release 1.5
===================================================

The deck judges 40 of the die's 198 windows in a run, drawn by the run's seed, and which
windows a seed draws depends on the layout, so release 1.4's seeds were run first and the
search followed on release 1.5's own layout, the one of signoff-bound-1.

Release 1.4's 28 seeds were run in full on release 1.5's layout (``make bound-drc-seeds``,
four threads each, two or three runs at a time beside the release run, 6 to 8 minutes a
run). With the sign-off run's own draw they judged 188 windows, all passing. The search
then probed the default draw and seeds 1 to 111 on a copy of the layout (``make
bound-drc-search REV3_DRC_PARALLEL=5``, five probes at a time on two threads each, 55 to
65 s a probe), and the tally chose the fewest seeds for the five windows that a probe draws
and no full run had judged (16,1 2,3 3,3 17,7 10,10): 18, 31, 37, 46 and 94, which were run
in full, five at a time:

.. code-block:: text

   seeds 1 3 4 6 9 11 18 19 24 30 31 32 33 35 37 38 40 43 44 46 47 49 52 59 62 65 67 71 94
         96 97 98 107:
      PASS  drc  3 of 3 items passed

The tally held each of the 33 runs, and the whole sign-off run's own draw as the default
seed, to its probe: all 34 drew the windows of their probes, and every run passed its three
items (the GDS wires, the GDS cells and the deck):

.. code-block:: text

   targets judged by these runs: 193 of 198
   drawn by a searched seed, not run in full: none
   drawn by no searched seed: 0,0 0,1 0,2 17,2 17,3

The five windows that no probe draws are release 1.4's five, over the outer macros (``make
bound-drc-holds``). Four hold a macro and supply only; 17,3 also holds three logic cells and
78 physical cells beside bank 7:

.. code-block:: text

   window  x (um)            y (um)           core %  placed %  macros  logic  physical  pins
   0,0        0.00 to    9.46    0.00 to   9.67     60       60       1      0         0  2: VDD, VSS
   0,1        0.00 to    9.46    9.67 to  19.34     77       77       1      0         0  2: VDD, VSS
   0,2        0.00 to    9.46   19.34 to  29.01     77       77       1      0         0  2: VDD, VSS
   17,2     160.75 to  170.21   19.34 to  29.01     77       76       1      0         0  2: VDD, VSS
   17,3     160.75 to  170.21   29.01 to  38.68     77       71       1      3        78  2: VDD, VSS

These five were never judged by the deck. Seeds beyond 111 were not searched.
