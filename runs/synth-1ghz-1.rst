synth-1ghz-1: the 1 GHz grade's netlist
=======================================

The grade is synthesized from revision 2's RTL (``make grade-sources``, no patch of its own)
with ``constraints/cqm_1ghz/func.sdc`` (core_clk 1,000 ps). The libraries are those of
release 1.0 with the SLVT logic groups added (INVBUF, SIMPLE, AO and OA at SS). Flops stay
LVT and the instantiated clock gates RVT, since no SLVT sequential library is read. Beside
it, the reference netlist of revision 2 made at 1,250 ps with LVT logic alone:

====================== ===================== =====================
figure                 revision 2, 1,250 ps  grade, 1,000 ps
====================== ===================== =====================
cells, macros aside    39,077                39,116
of them SLVT           0                     1,446 (3.7%)
flops                  6,864                 6,864
cell area (um2)        7,610.5               7,616.7
WNS at SS (ps)         -36.7                 -123.2
TNS at SS (ps)         -92.9                 -7,978.7
====================== ===================== =====================

The synthesis estimate is pessimistic against the layout: release 1.0's netlist showed
-3.4 ps here and +185.4 ps at sign-off. Its worst paths start at ``credit_ready`` (into
``u_credit_pools.credit_count``, -123.2 ps), at the completion's port register into the
empty count and the history occupancy (-109.5 ps), and at ``grant_valid`` and the
``grant_data`` queue field into the eligibility flops (-72.0 ps), the paths that the plan
expects.

Synthesis chose SLVT for 3.7% of the cells, on these paths, and grew the area by 6 um2,
so it took the footprint-keeping swap rather than upsizing. The floorplan of the netlist
(``make grade-floorplan-checks``) measured inside the band:

.. code-block:: text

   PASS utilization: 52.29% of a 16930.5 um2 core, target 52% +/- 2 points
       standard cells               39607      5939.9
       padding, one site each side  20255       590.6
       taps and end caps             2595        75.7
       macros                           8      2247.2

Release 1.0's floorplan measured 52.34%, so the grade starts 8 um2 below it and keeps
the whole growth budget of about 280 um2 for the layout.
