layout-spares-1 to -6: the layouts of release 1.3
=================================================

Each run took the grade's netlist (synth-1ghz-1, byte for byte release 1.2's) through the
grade's stages in ``build/cqm_1ghz_spares`` with ``flow/spares_config.mk`` on four
threads, in release 1.2's outline, pins and macro places. The spare groups are made after
the last global placement and before the chains are stitched (``flow/spare_cells.tcl``).

========================= ================ ================ ================ ================ ================ ================
figure                    layout-spares-1  layout-spares-2  layout-spares-3  layout-spares-4  layout-spares-5  layout-spares-6
========================= ================ ================ ================ ================ ================ ================
spare groups / cells      65 / 1,040       65 / 1,040       65 / 1,040       57 / 912         57 / 912         57 / 912
placed utilization        54.07%           54.07%           54.07%           53.97%           53.97%           53.97%
M6 whole capacity         over the macros  macro band       macro band       macro band       band, M2/M4 in   band, M2/M4 in
                                                                                              south margin     south margin
last global route         226 tracks       0                0                2 edges full     0                0
overflow
detailed-routing calls    stopped          12, 9, 9, 9      12, 9, 9, 9      not run          30, 26, 26, 26   30, 26, 26, 26
nets routed afresh        n/a              n/a              7, 0 left        n/a              7, 0 left        7, 0 left
trunk shapes off M5/M6,   n/a              n/a              0                n/a              3 (one net)      0, after one net
single-pin reading                                                                                             routed afresh
reached                   detailed route   detailed route   GDS              global route     GDS              GDS
========================= ================ ================ ================ ================ ================ ================

layout-spares-1 gave M6 its whole global-routing capacity over the macros alone, where it
is the only horizontal layer, in regions that left the macros out. The edges where a
crossing net enters or leaves a macro then held three tracks, and the last global route
overflowed by 226 tracks, 225 of them on M6 at those edges. Global routes alone on the
same clock tree gave 19 tracks with the flow's adjustment and 221 with whole capacity over
the macros, and no overflow with M6 whole across the band from the die's south edge to
1 um above the macros (36.76 um), which is what ``flow/macro_route_capacity.tcl`` sets.
The run was stopped in detailed routing.

layout-spares-2 had no global-route overflow, but detailed routing left 12 and then 9
violations through all four calls, every one at a macro pin column: cut spacing on V4 and
V5 beside banks 3 and 6, an M6 short at bank 6 and M4 spacing against the supply at bank
1. Further calls go on from the router's own wires and did not move them. From
layout-spares-3 on, the nets that the remaining violations name are routed afresh, their
wires removed and the router called again (``flow/spares_post_detail_route_hook.tcl``):
seven nets, and no violation was left. The routed DEF passed the acceptance report with
the single-pin reading of clock trunk shapes, 0 shapes off M5 and M6 among 639 trunk nets.

layout-spares-3 held 65 groups, and its placed DEF read 54.07%, above the band of
52 +/- 2 points. In the two lower grid rows, columns 0, 2, 6 and 8 fall in the four
channels between the macro pairs, at the heights of the channels' own groups, so each
channel held four groups. From layout-spares-4 on, a grid point in a channel is left to
the channel's groups: 57 groups, 912 cells, and 53.97% on the placed DEF. The farthest
placed cell is 18.04 um from a group.

In layout-spares-4 two gcell edges stayed full, 29 tracks of 29, on M2 and M4 in the die's
south margin under bank 4 (x = 106.6 to 107.7 um). The read data of banks 5 to 7 cross
bank 4 to their multiplexer west of it, and some run under the macro in that margin.
Detailed routing now starts only with no overflow after the last repair
(``flow/spares_post_global_route_hook.tcl``), so the run stopped there. No cell stands in
the margin and the south pins are on M5, so from layout-spares-5 on M2 and M4 keep their
whole capacity below the core too, and the last global route had no overflow.

layout-spares-5 reached GDS, but the strict trunk reading failed on
``clknet_leaf_33_core_clk``, a leaf buffer's net that feeds 16 clock gates and another leaf
buffer:

.. code-block:: text

   clknet_leaf_33_core_clk: wire on M4 at (101.280, 67.776) to (101.400, 67.800), 0.678 um from the nearest pin
   clknet_leaf_33_core_clk: via on M4 at (101.365, 67.776) to (101.411, 67.800), 0.667 um from the nearest pin
   clknet_leaf_33_core_clk: via on M4 at (101.269, 67.776) to (101.315, 67.800), 0.670 um from the nearest pin

Two of the gates sit in the reserved M6 stripe from y = 65.28 to 67.84 um, with no M6
above them, and the router left an M4 jog of 0.67 um at the stripe's edge. From
layout-spares-6 on, the route stage reads the routed block with the acceptance report's
single-pin reading once the violations are closed, and routes afresh each trunk net that
it fails: one net, no violation, and the second reading passed. The flow's final timing of
layout-spares-5 was +19.2 ps of setup at SS and +8.3 ps of hold at FF.

The repair of the port paths after the tree (``flow/port_margin.tcl``) was the same in
layout-spares-4 to -6, whose placement and tree are one (ps, worst setup slack of each
group against the specification's budgets, with parasitics estimated from placement):

============================ ====== =====
port group                   before after
============================ ====== =====
north inputs                 19.3   46.2
north outputs                27.7   64.6
south inputs                 15.8   47.7
south outputs                29.6   53.0
AXI4-Lite inputs             416.9  406.9
AXI4-Lite outputs            426.6  426.6
clock phase and resets       196.3  196.5
============================ ====== =====

The route stage of layout-spares-6 took 4.1 minutes on four threads, global routing 1.0.

layout-spares-6 was built a second time, from the grade's synthesis in an empty ``build/``
folder (``make grade-synth spares-final``, 10.3 minutes from the floorplan to GDS on four
threads beside the grade's own layout), and a third time from the clock tree on, after the
port groups moved to ``flow/port_groups.tcl``. The third gave the second's DEF byte for
byte, and the views of the second equalled those first committed. The layout that release 1.3 signs off
is this one after the post-route ECO stage (eco-spares-2).
