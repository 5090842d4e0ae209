drc-rev3-1: DRC draws on the layout of release 1.4
==================================================

The deck judges 40 of the die's 198 windows in a run, drawn by the run's seed, and which
windows a seed draws is known only once its run has cut them. Release 1.4 is searched on
its own layout, the one of signoff-rev3-1, as release 1.3 was (``make rev3-drc-search``,
``scripts/drc_seed_search.py``): each probe ran ``signoff run signoff/cqm_rev3.toml --only
drc --seed N`` on a copy of the layout, was stopped once its 40 window GDS files were
complete, and its windows were placed in the grid of 18 by 11 from their wires. The 112
probes (the default draw and seeds 1 to 111, two at a time on two threads each) took 55 to
70 s each. In 28 probes a window, by its wires, lies one column beside where its layer 1
alone would put it; the search places it by its wires.

Twelve of the seeds that release 1.3 ran in full were run first, beside the probes (1 47
59 6 98 107 3 49 96 19 32 65). With the sign-off run's own draw they judged 174 windows.
The tally then chose 16 seeds for the 19 windows that a probe draws and no run had judged
(``make rev3-drc-tally``, ``choose`` on those windows): 44 30 4 9 11 24 33 35 38 40 43 52 62
67 71 97. All 28 seeds were run in full (``make rev3-drc-seeds``, four threads each, 5 to
8 minutes a run beside the release run and each other):

.. code-block:: text

   seeds 1 3 4 6 9 11 19 24 30 32 33 35 38 40 43 44 47 49 52 59 62 65 67 71 96 97 98 107:
      PASS  drc  3 of 3 items passed

The tally held each of the 28 runs, and the whole sign-off run's own draw as the default
seed, to its probe: all 29 drew the windows of their probes, and every run passed its three
items (the GDS wires, the GDS cells and the deck):

.. code-block:: text

   targets judged by these runs: 193 of 198
   drawn by a searched seed, not run in full: none
   drawn by no searched seed: 0,0 0,1 0,2 17,2 17,3

The five windows that no probe draws lie over the outer macros (``make rev3-drc-holds``).
Four hold a macro and supply only; 17,3 also holds two logic cells and 81 physical cells
beside bank 7:

.. code-block:: text

   window  x (um)            y (um)           core %  placed %  macros  logic  physical  pins
   0,0        0.00 to    9.46    0.00 to   9.67     60       60       1      0         0  2: VDD, VSS
   0,1        0.00 to    9.46    9.67 to  19.34     77       77       1      0         0  2: VDD, VSS
   0,2        0.00 to    9.46   19.34 to  29.01     77       77       1      0         0  2: VDD, VSS
   17,2     160.75 to  170.21   19.34 to  29.01     77       76       1      0         0  2: VDD, VSS
   17,3     160.75 to  170.21   29.01 to  38.68     77       71       1      2        81  2: VDD, VSS

These five were never judged by the deck. Seeds beyond 111 were not searched.
