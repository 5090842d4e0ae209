layout-bound-1: the layout of release 1.5
=========================================

Release 1.5's RTL (revision 3's copy with ``eco/bound/rtl.patch``) was synthesized with the
grade's libraries and constraints (``make bound-synth``) and laid out by ``make
bound-final`` in ``build/cqm_bound`` on four threads, with release 1.4's stages, hooks,
settings and stripes (``flow/rev3.mk`` run through ``flow/bound.mk``).

A first synthesis gated the write strobe itself with the refusal of a return. The strobe
reaches the write enables of every queue and port limit, and that netlist came out 1,191
cells and 118.7 um2 above release 1.4's. The refusal was moved onto the return's enable and
the write's acknowledge, which leaves the strobe as it was, and the netlist laid out here
has 76 cells and 8.9 um2 more than release 1.4's.

================================== ==========================================
figure                             layout-bound-1
================================== ==========================================
synthesis                          40,025 cells and 8 macros, 7,697.0 um2
                                   (release 1.4 39,949, 7,688.0 um2)
placed utilization, spares         54.46% (cells 6,371, padding 602, macros
counted                            2,247 um2 of 16,931)
setup at placement, ideal clocks   -10.6 ps, TNS -18.9 ps
port groups after the tree         north inputs 30.6 ps, south inputs 31.4 ps,
                                   south outputs 32.5 ps against 40; the rest
                                   41.98 ps or more
last global route overflow         none
detailed-routing calls             0 violations after the first
trunk shapes, single-pin reading   0 off M5 and M6, 581 trunk nets
flow's final setup                 +15.3 ps
spare groups                       56 groups, 896 cells
reached                            GDS
================================== ==========================================

The worst path at placement, -10.6 ps, ran from ``grant_data[57]`` into the eligibility
register of queue 12, and the repair after the tree closed it. The port repair after the
tree, threshold-voltage swaps against budgets widened by 40 ps, stopped 9.4 ps short on
the north inputs, where release 1.4's reached 54.4 ps; the post-route ECO stage, which
keeps the same margin, took every group to 40 ps or more (``runs/eco-bound-1.rst``).

The spare groups are made by rule after global placement (``flow/spare_cells.tcl``), from
the grid, the densest bins, the worst port paths and the AXI4-Lite slave. In release 1.5's
placement the counter bank's densest bin (68 named cells in 9 um) lies 1.6 um from a group
already made, under the 6 um that the rule keeps between groups, so no dense group is added
there, and release 1.5 has 56 groups and 896 cells against release 1.4's 57 and 912. Every
cell is within 18.21 um of a group (the target is 20 um).

The placed utilization is 54.46%, as release 1.4's 54.45%, and is listed as a miss of the
band of 52 +/- 2 by the checks with the same reason. The route closed in the router's first
call, with no net routed afresh. The acceptance report on the routed DEF, with the M6
stripes held to 42 tracks:

.. code-block:: text

   PASS reserved tracks: 0 signal or clock shapes and 0 supply shapes in the reserved
        stripes of M6 and M7, of 31113 shapes on those layers
   PASS clock trunk layers: 1197 clock nets, 581 trunk (120 feeding only clock gates) and
        616 leaf, 0 trunk shapes off M5 and M6 beyond pin access
   PASS padding: 20544 padded instances (6990 scan flops, 13554 others with 5 or more
        signal pins), 0 sides closer than 0.054 um to another cell
