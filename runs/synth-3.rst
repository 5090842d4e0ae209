synth-3: netlist of the second review's changes, and a new outline
====================================================================

The cases R13, R15 and R16 of the second plan review changed the RTL (see the design
review in the documents): a second headroom compare and a select on each of the 192
eligibility bits for the last place below a limit, a shared phase flop, the 32-bit
ECC_HANDLE register with its read path, and the write and read flags that turn an access
cut short by a core reset into SLVERR. Synthesis with the unchanged script gave:

====================== ============ ============
figure                 synth-2      synth-3
====================== ============ ============
cells, macros aside    37,402       39,280
flops at scan size     6,827        6,863
cell area (um2)        7,288        7,629
WNS at SS (ps)         -18.7        -3.4
TNS at SS (ps)         -330.3       -3.4
====================== ============ ============

The worst path at synthesis runs from ``grant_data[56]`` through the queue decode into
``g_queue[0].eligible``, as before, with the last-place select at its end.

The first layout of this netlist kept the outline of the freeze, 166.752 by 104.220 um.
Its floorplan measured outside the band of the utilization script, and that run was
stopped during placement:

.. code-block:: text

   FAIL utilization: 54.60% of a 16227.0 um2 core, target 52% +/- 2 points
       standard cells: 39799 5949.7 um2
       padding, one site each side: 20209 589.3 um2

The outline follows the netlist at RTL freeze, and the commit with these changes is the
new freeze point, so ``make outline`` was run again on this netlist. It gave a die of
170.208 by 106.380 um at 1.6:1, 51.8% by its own count, and the floorplan of the next
run measured 52.34% (signoff-4).
