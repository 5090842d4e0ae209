signoff-7: closure findings on the signed-off layout, SIGNOFF PASS
==================================================================

The layout of signoff-5 passed sign-off, but a reading of its constraints, floorplan,
scripts and checks found four things to fix before hand-off. The RTL did not change, and
synthesis gave the same netlist byte for byte. What moved the layout went into one new
layout, built by ``make final`` from the floorplan at commit 269da46 (10 min on four
threads), and judged by one whole sign-off run with ``--record`` from a clean clone of
commit ea07e11:

* ``scan_en`` is held at 0 in the functional constraints (commit 09c3d7f, design review
  L2). The flow has timed the shift mode beside the functional one since the clock tree,
  so its hold repair still sees the shift paths.
* The two macros beside the middle of the band face it, and global routing gets half the
  M5 room along each macro pin edge (commit 269da46, L3). The first detailed-routing call
  now closes. ``runs/route-2.rst`` gives the cause and the runs.
* The acceptance report takes the flow's definition of a clock trunk (commit d519a3d, L1).
* The locked limits now hold the outline as a goal on the die area, 18,100 to
  18,113 um2.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 40 of the die's 198 windows; --seed draws others
   PASS  goals        4 of 4 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goal on the die area read 18,107 um2 (170.208 x 106.380 um).

================================== ============== ==============
figure                             signoff-5      signoff-7
================================== ============== ==============
setup, func SS (ps)                +122.6         +185.4
hold, func FF (ps)                 +8.5           +4.9
hold, shift FF (ps)                +8.8           +5.0
setup, shift SS (ns)               +5.44          +5.46
port register skew, SS (ps)        19.5           19.3
clock-pin slew, TT (ps)            22.5           22.5
static IR drop, VDD / VSS          0.87 / 0.88%   0.87 / 0.88%
power, workload at TT (mW)         65.2           65.2
placed cells, macros included      43,455         43,378
cell area (um2)                    6,279          6,283
wire length (um)                   n/a            319,253
detailed-routing calls             2              1
timed endpoints                    37,574         30,266
line / branch coverage (%)         99.6 / 99.6    99.6 / 99.6
mutants caught, all / control      30/30, 20/20   30/30, 20/20
================================== ============== ==============

The worst setup path is still the port budget of ``credit_ready`` into the credit offer
register (``credit_count[6]``). The worst hold path in both modes runs from the input
``grant_data[36]`` into the grant register at the fast corner, where the block's side of
the port has 4.9 ps over the 8 ps uncertainty. The flow had aimed at 10 ps, so its
estimate of that path was about 5 ps kinder than sign-off's extraction. Hold in scan shift
is still repaired: the flow's hold repair loads both modes, and shift hold passed at every
corner (+5.0 ps at FF, +23.5 ps at SS on a QN to SI hop). The timed endpoints fell by
7,308 because the scan inputs of the functional mode are now constant.

The project's own scripts on the same layout all passed: the acceptance report under the
flow's trunk definition (0 shapes in the reserved stripes, 533 trunk nets of 1,083 clock
nets with 0 shapes off M5 and M6 beyond pin access, 20,221 padded instances), clock skew
45.1 ps slow and 25.6 ps fast against 80 ps (37.8 and 24.7 ps on signoff-5), SLVT share
0.09%, utilization at the floorplan 52.34%, and the scan shift simulation of all eight
chains and the four-state reset simulation on the final netlist.

``make eco`` on the same database, after the run, found nothing failing in either mode at
either corner and left the database and the sign-off files unchanged. The DRC deck judged
40 of the 198 windows. Further draws are in the release record.
